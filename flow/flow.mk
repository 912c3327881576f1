BLOCK ?= samoa_roi
BLOCK_BUILD ?= build/$(BLOCK)
NUM_CORES := 8
# A core list (for example 0-7) pins the flow's tools to those cores.
FLOW_CPUS ?=
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

include flow/$(BLOCK)/config.mk

RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
FLOW_RUN := $(if $(FLOW_CPUS),taskset -c $(FLOW_CPUS))

# LIBRARIES
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
SC_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
MACRO_LEF := $(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef)
SLOW_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
FAST_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
MACRO_SLOW_LIB := $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
MACRO_FAST_LIB := $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
DONT_USE_CELLS := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
TIEHI_CELL_AND_PORT := sg13g2_tiehi L_HI
TIELO_CELL_AND_PORT := sg13g2_tielo L_LO
MIN_BUF_CELL_AND_PORTS := sg13g2_buf_1 A X

export BLOCK BLOCK_BUILD NUM_CORES PLATFORM_DIR DESIGN_TOP RTL_FILES SYNTH_PARAMETERS SDC_FILE
export TECH_LEF SC_LEF MACRO_LEF SLOW_LIB FAST_LIB MACRO_SLOW_LIB MACRO_FAST_LIB DONT_USE_CELLS
export TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT MIN_BUF_CELL_AND_PORTS
export SYNTH_KEEP_MODULES ABC_CLOCK_PERIOD_IN_PS ABC_SCRIPT ABC_DRIVER_CELL ABC_LOAD_IN_FF
export CORE_UTILIZATION CORE_HEIGHT BANK_GAP BANK_END_CLEARANCE TABLE_GAP TABLE_OFFSET BANK_FRONT_DEPTH BANK_HALO
export PLACE_DENSITY MACROS
export SYNTH_LIBERTY := $(SLOW_LIB)
export MACRO_LIBERTY := $(MACRO_SLOW_LIB)

OPENROAD := $(FLOW_RUN) openroad -no_init -threads $(NUM_CORES) -exit
FLOW_LIB := flow/lib/platform.tcl flow/lib/layer_rc.tcl flow/lib/checks.tcl flow/lib/scan.tcl flow/lib/netlist.tcl
BLOCK_FLOW := flow/$(BLOCK)/config.mk

.PHONY: synth floorplan place check-floorplan check-floorplan-bad

synth: $(BLOCK_BUILD)/synth.v
floorplan: $(BLOCK_BUILD)/floorplan.odb
place: $(BLOCK_BUILD)/place.odb

# SYNTHESIS
$(BLOCK_BUILD)/synth.v: $(RTL_FILES) flow/lib/synth.tcl $(BLOCK_FLOW)
	mkdir -p $(BLOCK_BUILD)
	$(FLOW_RUN) yosys -q -l $(BLOCK_BUILD)/synth.log -c flow/lib/synth.tcl

# FLOORPLAN, PINS, SCAN FLOPS AND GRID
$(BLOCK_BUILD)/floorplan.odb: $(BLOCK_BUILD)/synth.v $(SDC_FILE) $(FLOW_LIB) $(BLOCK_FLOW) \
    flow/$(BLOCK)/floorplan.tcl flow/$(BLOCK)/pins.tcl flow/$(BLOCK)/pdn.tcl
	$(OPENROAD) -log $(BLOCK_BUILD)/floorplan.log flow/$(BLOCK)/floorplan.tcl

# PLACEMENT
$(BLOCK_BUILD)/place.odb: $(BLOCK_BUILD)/floorplan.odb $(SDC_FILE) $(FLOW_LIB) flow/lib/place.tcl
	$(OPENROAD) -log $(BLOCK_BUILD)/place.log flow/lib/place.tcl

# FLOORPLAN CHECK
check-floorplan: $(BLOCK_BUILD)/place.odb
	$(FLOW_RUN) scripts/check_floorplan.tcl $(BLOCK_BUILD)/place.odb

# The check must report a moved bank, a pin on the wrong edge and a wire on TopMetal1.
check-floorplan-bad: $(BLOCK_BUILD)/place.odb
	GOOD_DB=$(BLOCK_BUILD)/place.odb BAD_DB=$(BLOCK_BUILD)/floorplan_bad.odb \
	  $(FLOW_RUN) openroad -no_init -exit tests/cases/floorplan_bad.tcl
	! $(FLOW_RUN) scripts/check_floorplan.tcl $(BLOCK_BUILD)/floorplan_bad.odb > $(BLOCK_BUILD)/floorplan_bad.log
	grep -q "MISS: bank 3 abuts" $(BLOCK_BUILD)/floorplan_bad.log
	grep -q "MISS: all .* signal pins" $(BLOCK_BUILD)/floorplan_bad.log
	grep -q "MISS: no signal or clock wire above" $(BLOCK_BUILD)/floorplan_bad.log
	grep "MISS" $(BLOCK_BUILD)/floorplan_bad.log

# BACK END
# Each stage starts from the database of the one before, so a changed netlist reruns from
# place.odb and a changed global route from groute.odb.
SC_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
MACRO_GDS := $(foreach macro,$(MACROS),$(SRAM_DIR)/gds/$(macro).gds)
BACK_END_LIB := $(FLOW_LIB) flow/lib/corners.tcl flow/lib/repair.tcl

.PHONY: cts groute route postroute final gds picture clock-report signoff

cts: $(BLOCK_BUILD)/cts.odb
groute: $(BLOCK_BUILD)/groute.odb
route: $(BLOCK_BUILD)/route.odb
postroute: $(BLOCK_BUILD)/postroute.odb
final: $(BLOCK_BUILD)/final.odb
gds: $(BLOCK_BUILD)/final.gds
picture: $(BLOCK_BUILD)/final.png

# CLOCK TREE AND TIMING REPAIR
$(BLOCK_BUILD)/cts.odb: $(BLOCK_BUILD)/place.odb $(SDC_FILE) $(BACK_END_LIB) flow/lib/cts.tcl flow/$(BLOCK)/clock.tcl
	$(OPENROAD) -log $(BLOCK_BUILD)/cts.log flow/lib/cts.tcl

# GLOBAL ROUTE, REPAIR AND ANTENNAS
$(BLOCK_BUILD)/groute.odb: $(BLOCK_BUILD)/cts.odb $(SDC_FILE) $(BACK_END_LIB) flow/lib/groute.tcl
	$(OPENROAD) -log $(BLOCK_BUILD)/groute.log flow/lib/groute.tcl

# DETAILED ROUTE
$(BLOCK_BUILD)/route.odb: $(BLOCK_BUILD)/groute.odb $(BACK_END_LIB) flow/lib/route.tcl
	$(OPENROAD) -log $(BLOCK_BUILD)/route.log flow/lib/route.tcl

# EXTRACTION AND TIMING REPAIR ON THE ROUTED WIRES
$(BLOCK_BUILD)/route_slow.spef $(BLOCK_BUILD)/route_fast.spef &: $(BLOCK_BUILD)/route.odb flow/lib/platform.tcl flow/lib/extract.tcl
	$(OPENROAD) -log $(BLOCK_BUILD)/extract.log flow/lib/extract.tcl

$(BLOCK_BUILD)/postroute.odb: $(BLOCK_BUILD)/route.odb $(BLOCK_BUILD)/route_slow.spef $(BLOCK_BUILD)/route_fast.spef \
    $(SDC_FILE) $(BACK_END_LIB) flow/lib/extract.tcl flow/lib/postroute.tcl flow/lib/postroute_round.tcl \
    flow/lib/postroute_lib.tcl
	$(OPENROAD) -log $(BLOCK_BUILD)/postroute.log flow/lib/postroute.tcl

# FILL, FINAL DATABASE AND DEF
$(BLOCK_BUILD)/final.odb $(BLOCK_BUILD)/final.def &: $(BLOCK_BUILD)/postroute.odb $(SDC_FILE) $(BACK_END_LIB) flow/lib/final.tcl
	$(OPENROAD) -log $(BLOCK_BUILD)/final.log flow/lib/final.tcl

# GDS
$(BLOCK_BUILD)/final.gds: $(BLOCK_BUILD)/final.def flow/lib/stream.py
	$(FLOW_RUN) klayout -zz -r flow/lib/stream.py -rd design=$(DESIGN_TOP) \
	  -rd def_file=$(BLOCK_BUILD)/final.def -rd gds_out=$@.partial \
	  -rd tech_file=$(PLATFORM_DIR)/sg13g2.lyt -rd map_file=$(PLATFORM_DIR)/sg13g2.map \
	  -rd lef_files="$(TECH_LEF) $(SC_LEF) $(MACRO_LEF)" -rd gds_files="$(SC_GDS) $(MACRO_GDS)" \
	  2>&1 | tee $(BLOCK_BUILD)/stream.log; test $${PIPESTATUS[0]} -eq 0
	mv $@.partial $@

# LAYOUT PICTURE
$(BLOCK_BUILD)/final.png: $(BLOCK_BUILD)/final.gds flow/lib/picture.py
	$(FLOW_RUN) klayout -zz -r flow/lib/picture.py -rd gds_file=$< -rd png_file=$@ \
	  -rd layers=$(PLATFORM_DIR)/sg13g2.lyp -rd width=1500 -rd height=320

# LAYER VALUES OF THE ESTIMATES
# fit-rc writes flow/lib/layer_rc.tcl from a routed layout, and fit-rc-check times the 100
# worst endpoints on the global route under those values against the extraction. Neither is
# part of the build, since every stage reads the fitted values.
.PHONY: fit-rc fit-rc-check

fit-rc: $(BLOCK_BUILD)/route.odb $(BLOCK_BUILD)/route_slow.spef
	$(OPENROAD) -log $(BLOCK_BUILD)/fit_rc.log flow/lib/fit_rc.tcl

fit-rc-check: $(BLOCK_BUILD)/groute.odb $(BLOCK_BUILD)/route_slow.spef
	$(OPENROAD) -log $(BLOCK_BUILD)/fit_rc_check.log flow/lib/fit_rc_check.tcl

# CLOCK SKEW, INSERTION DELAY AND UTILIZATION
clock-report: $(BLOCK_BUILD)/final.odb
	$(FLOW_RUN) scripts/clock_report.tcl $< 2>&1 | tee $(BLOCK_BUILD)/clock_report.log; test $${PIPESTATUS[0]} -eq 0

# SIGN-OFF
# Every stage is built again from the checkout, then the sign-off command and the project's
# own checks run on the 113 MHz layout, and again on the 117.5 MHz ECO revision that the rounds
# build from it. A check that fails stands as open when signoff/pending names it.
SIGNOFF_CHECKS := xcheck scan-shift check-floorplan clock-report pins-check pins-check-bad
ECO_CHECKS := scan-shift-eco xcheck-eco clock-report-eco eco-unchanged-check eco-unchanged-check-bad

define run_checks
for check in $(1); do \
  if $(MAKE) --no-print-directory $$check > $(BLOCK_BUILD)/signoff_$$check.log 2>&1; then \
    echo "PASS  $$check"; \
  elif grep -q "^$$check[[:space:]]" signoff/pending; then \
    echo "OPEN  $$check, see $(BLOCK_BUILD)/signoff_$$check.log"; \
  else \
    echo "FAIL  $$check, see $(BLOCK_BUILD)/signoff_$$check.log"; \
    status=1; \
  fi; \
done
endef

# The 113 MHz sign-off and the ECO rounds, which only read the 113 MHz database, run side by
# side, and the ECO revision's sign-off follows its last round. Both revisions are then held to
# the release bars. SIGNOFF_FLAGS=--record adds every run to runs/signoff.csv first.
SIGNOFF_FLAGS ?=

# A sign-off run holds 15 to 20 GB while its DRC runs, and four at once ran this machine's
# 47 GB out. The runs therefore queue in two lanes, one for each clock, while the rounds and
# views still run beside them.
SIGNOFF_LANE_113 := flock build/.signoff_lane_113
SIGNOFF_LANE_117 := flock build/.signoff_lane_117
.PHONY: signoff-base signoff-revision signoff-release signoff-release-base signoff-release-revision

signoff:
	rm -rf $(BLOCK_BUILD) $(ECO_BUILD)
	$(MAKE) --no-print-directory gds
	status=0; \
	$(MAKE) --no-print-directory --output-sync=target -j 2 signoff-base signoff-revision || status=1; \
	$(MAKE) --no-print-directory signoff-release || status=1; \
	exit $$status

signoff-base:
	status=0; \
	$(SIGNOFF_LANE_113) signoff run signoff/$(BLOCK).toml -j $(NUM_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(call run_checks,$(SIGNOFF_CHECKS)); \
	$(MAKE) --no-print-directory views || status=1; \
	exit $$status

signoff-revision:
	status=0; \
	$(MAKE) --no-print-directory eco || status=1; \
	$(MAKE) --no-print-directory eco-signoff || status=1; \
	$(call run_checks,$(ECO_CHECKS)); \
	$(MAKE) --no-print-directory eco-views || status=1; \
	exit $$status

# The two release runs take one lane each and run side by side.
signoff-release:
	$(MAKE) --no-print-directory --output-sync=target -j 2 signoff-release-base signoff-release-revision

signoff-release-base:
	$(SIGNOFF_LANE_113) signoff run signoff/$(BLOCK).toml -j $(NUM_CORES) --release --out build/signoff/$(BLOCK)_release

signoff-release-revision:
	$(SIGNOFF_LANE_117) signoff run signoff/$(BLOCK)_eco.toml -j $(NUM_CORES) --release -D block_build=$(BLOCK_BUILD) \
	  -D eco_start=$(ECO_START) -D eco_build=$(ECO_BUILD) --out build/signoff/$(BLOCK)_eco_release
