# RELEASE 1.1
# Two registers added after netlist freeze by a functional ECO on both routed revisions of
# release 1.0. The patch is applied to a copy of the RTL and bench, which is synthesised with
# the frozen settings, and each revision's round brings the changed cones into its database.
RELEASE11_SRC := build/release11
RELEASE11_PATCH := eco/release11.patch
RELEASE11_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(RELEASE11_SRC)/design.json'))['files']))")

.PHONY: release11-src release11-synth release11-bench

release11-src: $(RELEASE11_SRC)/design.json
release11-synth: build/$(BLOCK)_11/synth.v

# PATCHED COPY
# design.json names its files from the project's root, so the copy's own names are written in.
$(RELEASE11_SRC)/design.json: $(RELEASE11_PATCH) design.json $(RTL_FILES) tb/samoa_roi_tb.sv tb/samoa_roi_ref.sv
	rm -rf $(RELEASE11_SRC)
	mkdir -p $(RELEASE11_SRC)
	cp -a rtl tb design.json $(RELEASE11_SRC)/
	patch -p1 -s -d $(RELEASE11_SRC) < $(RELEASE11_PATCH)
	sed -i 's#"\(rtl\|tb\)/#"$(RELEASE11_SRC)/\1/#g' $(RELEASE11_SRC)/design.json

# PATCHED NETLIST
# The frozen synthesis script and settings, on the patched RTL.
build/$(BLOCK)_11/synth.v: $(RELEASE11_SRC)/design.json flow/lib/synth.tcl $(BLOCK_FLOW)
	mkdir -p build/$(BLOCK)_11
	RTL_FILES="$(RELEASE11_FILES)" BLOCK_BUILD=build/$(BLOCK)_11 \
	  $(FLOW_RUN) yosys -q -l build/$(BLOCK)_11/synth.log -c flow/lib/synth.tcl

release11-bench: $(RELEASE11_SRC)/design.json
	signoff run signoff/$(BLOCK)_11.toml --only lock,design,bench --out build/signoff/bench_11

# FUNCTIONAL ROUNDS
# One round on each routed revision of release 1.0, from the same patch.
RELEASE11_LIB := $(BACK_END_LIB) eco/lib.tcl eco/functional_lib.tcl eco/release11_round.tcl

# The conflict flag's cone is copied whole. With old nets reused in it, sign-off's equivalence
# check found its next state different from the patched netlist (runs/release11-eco.rst), although
# the reused nets agreed on both families of patterns.
RELEASE11_FULL_CONES := 'count_gather_conflict$$_DFF_PN0_'

build/$(BLOCK)_11/patch.tcl: build/$(BLOCK)_11/synth.v $(BLOCK_BUILD)/synth.v eco/functional_patch.py
	python3 eco/functional_patch.py $(BLOCK_BUILD)/synth.v build/$(BLOCK)_11/synth.v $(SLOW_LIB) $@.partial \
	  $(RELEASE11_FULL_CONES)
	mv $@.partial $@

define release11_round
$(1)/functional.odb $(1)/functional.def $(1)/functional.v $(1)/functional_slow.spef $(1)/functional_fast.spef &: \
    $(2) build/$(BLOCK)_11/patch.tcl $(SDC_FILE) $(RELEASE11_LIB)
	mkdir -p $(1)
	BLOCK_BUILD=$(1) ECO_START=$(2) START_PARASITICS=$(3) PATCH_FILE=build/$(BLOCK)_11/patch.tcl \
	  ROUND_NAME=functional CORE_PERIOD=$(4) $(OPENROAD) -log $(1)/functional.log eco/release11_round.tcl
endef
$(eval $(call release11_round,build/$(BLOCK)_11,$(BLOCK_BUILD)/final.odb,$(BLOCK_BUILD)/final,8.8496))
$(eval $(call release11_round,build/$(BLOCK)_eco_11,$(ECO_BUILD)/final.odb,$(ECO_BUILD)/$(ECO_LAST),$(ECO_PERIOD)))

# Two timing rounds, each on the extraction of the round before, at the revision's period.
define release11_timing
$(1)/$(3).odb $(1)/$(3).def $(1)/$(3).v $(1)/$(3)_slow.spef $(1)/$(3)_fast.spef &: \
    $(1)/$(4).odb $(SDC_FILE) $(RELEASE11_LIB) eco/release11_timing.tcl
	BLOCK_BUILD=$(1) ROUND_START=$(4) ROUND_NAME=$(3) CORE_PERIOD=$(2) \
	  $(OPENROAD) -log $(1)/$(3).log eco/release11_timing.tcl
endef
$(eval $(call release11_timing,build/$(BLOCK)_11,8.8496,timing,functional))
$(eval $(call release11_timing,build/$(BLOCK)_11,8.8496,timing_2,timing))
$(eval $(call release11_timing,build/$(BLOCK)_eco_11,$(ECO_PERIOD),timing,functional))
$(eval $(call release11_timing,build/$(BLOCK)_eco_11,$(ECO_PERIOD),timing_2,timing))

# GDS AND FINAL VIEWS
# The last round's database, DEF, netlist and GDS of each revision.
RELEASE11_BUILDS := build/$(BLOCK)_11 build/$(BLOCK)_eco_11
RELEASE11_LAST := timing_2

define release11_final
.SECONDARY: $(1)/$(RELEASE11_LAST).gds

$(1)/%.gds: $(1)/%.def flow/lib/stream.py
	$$(FLOW_RUN) klayout -zz -r flow/lib/stream.py -rd design=$$(DESIGN_TOP) \
	  -rd def_file=$$< -rd gds_out=$$@.partial \
	  -rd tech_file=$$(PLATFORM_DIR)/sg13g2.lyt -rd map_file=$$(PLATFORM_DIR)/sg13g2.map \
	  -rd lef_files="$$(TECH_LEF) $$(SC_LEF) $$(MACRO_LEF)" -rd gds_files="$$(SC_GDS) $$(MACRO_GDS)" \
	  2>&1 | tee $(1)/$$*_stream.log; test $$$${PIPESTATUS[0]} -eq 0
	mv $$@.partial $$@

$(1)/final.odb: $(1)/$(RELEASE11_LAST).odb
	cp $$< $$@
$(1)/final.def: $(1)/$(RELEASE11_LAST).def
	cp $$< $$@
$(1)/final.v: $(1)/$(RELEASE11_LAST).v
	cp $$< $$@
$(1)/final.gds: $(1)/$(RELEASE11_LAST).gds
	cp $$< $$@
endef
$(foreach build,$(RELEASE11_BUILDS),$(eval $(call release11_final,$(build))))

.PHONY: release11 release11-signoff release11-signoff-eco release11-views release11-views-eco

release11: $(foreach build,$(RELEASE11_BUILDS),$(addprefix $(build)/final.,odb def v gds))

# SIGN-OFF
release11-signoff: build/$(BLOCK)_11/final.odb build/$(BLOCK)_11/final.gds $(RELEASE11_SRC)/design.json
	$(SIGNOFF_LANE_113) signoff run signoff/$(BLOCK)_11.toml -j $(NUM_CORES) $(SIGNOFF_FLAGS) --out build/signoff/$(BLOCK)_11

release11-signoff-eco: build/$(BLOCK)_eco_11/final.odb build/$(BLOCK)_eco_11/final.gds $(RELEASE11_SRC)/design.json
	$(SIGNOFF_LANE_117) signoff run signoff/$(BLOCK)_eco_11.toml -j $(NUM_CORES) $(SIGNOFF_FLAGS) --out build/signoff/$(BLOCK)_eco_11

# HAND-OFF VIEWS
# As for the ECO revision, in a make of their own with the revision's folder as BLOCK_BUILD.
release11-views: build/$(BLOCK)_11/final.odb build/$(BLOCK)_11/final.gds
	$(MAKE) --no-print-directory views BLOCK_BUILD=build/$(BLOCK)_11 CORE_PERIOD= \
	  -o build/$(BLOCK)_11/final.odb -o build/$(BLOCK)_11/final.gds

release11-views-eco: build/$(BLOCK)_eco_11/final.odb build/$(BLOCK)_eco_11/final.gds
	$(MAKE) --no-print-directory views BLOCK_BUILD=build/$(BLOCK)_eco_11 CORE_PERIOD=$(ECO_PERIOD) \
	  -o build/$(BLOCK)_eco_11/final.odb -o build/$(BLOCK)_eco_11/final.gds

# OWN CHECKS OF THE RELEASE 1.1 REVISIONS
.PHONY: scan-shift-11 xcheck-11 clock-report-11 scan-shift-eco-11 xcheck-eco-11 clock-report-eco-11

scan-shift-11: build/$(BLOCK)_11/final.v
	SCAN_SHIFT_DIR=build/scan_shift_11 bash scripts/scan_shift.sh $<

xcheck-11: build/$(BLOCK)_11/final.v
	XCHECK_NETLIST=$< XCHECK_DIR=build/xcheck_11 bash scripts/xcheck.sh

clock-report-11: build/$(BLOCK)_11/final.odb
	$(FLOW_RUN) scripts/clock_report.tcl $< 2>&1 | tee build/$(BLOCK)_11/clock_report.log; test $${PIPESTATUS[0]} -eq 0

scan-shift-eco-11: build/$(BLOCK)_eco_11/final.v
	SCAN_SHIFT_DIR=build/scan_shift_eco_11 bash scripts/scan_shift.sh $<

xcheck-eco-11: build/$(BLOCK)_eco_11/final.v
	XCHECK_NETLIST=$< XCHECK_DIR=build/xcheck_eco_11 bash scripts/xcheck.sh

clock-report-eco-11: build/$(BLOCK)_eco_11/final.odb
	$(FLOW_RUN) scripts/clock_report.tcl $< 2>&1 | tee build/$(BLOCK)_eco_11/clock_report.log; test $${PIPESTATUS[0]} -eq 0

# WHOLE SIGN-OFF OF RELEASE 1.1
# Called by make signoff. Each revision is built, signed off, checked and given its views, and
# then signed off again with the release bars.
RELEASE11_CHECKS := scan-shift-11 xcheck-11 clock-report-11
RELEASE11_ECO_CHECKS := scan-shift-eco-11 xcheck-eco-11 clock-report-eco-11

define run_checks_in
for check in $(1); do \
  if $(MAKE) --no-print-directory $$check > $(2)/signoff_$$check.log 2>&1; then \
    echo "PASS  $$check"; \
  elif grep -q "^$$check[[:space:]]" signoff/pending; then \
    echo "OPEN  $$check, see $(2)/signoff_$$check.log"; \
  else \
    echo "FAIL  $$check, see $(2)/signoff_$$check.log"; \
    status=1; \
  fi; \
done
endef

.PHONY: signoff-release11 signoff-release11-eco

signoff-release11:
	status=0; \
	$(MAKE) --no-print-directory build/$(BLOCK)_11/final.odb build/$(BLOCK)_11/final.gds || status=1; \
	$(MAKE) --no-print-directory release11-signoff || status=1; \
	$(call run_checks_in,$(RELEASE11_CHECKS),build/$(BLOCK)_11); \
	$(MAKE) --no-print-directory release11-views || status=1; \
	$(SIGNOFF_LANE_113) signoff run signoff/$(BLOCK)_11.toml --release -j $(NUM_CORES) --out build/signoff/$(BLOCK)_11_release || status=1; \
	exit $$status

signoff-release11-eco:
	status=0; \
	$(MAKE) --no-print-directory build/$(BLOCK)_eco_11/final.odb build/$(BLOCK)_eco_11/final.gds || status=1; \
	$(MAKE) --no-print-directory release11-signoff-eco || status=1; \
	$(call run_checks_in,$(RELEASE11_ECO_CHECKS),build/$(BLOCK)_eco_11); \
	$(MAKE) --no-print-directory release11-views-eco || status=1; \
	$(SIGNOFF_LANE_117) signoff run signoff/$(BLOCK)_eco_11.toml --release -j $(NUM_CORES) --out build/signoff/$(BLOCK)_eco_11_release || status=1; \
	exit $$status
