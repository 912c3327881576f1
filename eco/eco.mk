# ECO REVISION AT 117.5 MHZ
# Timing ECO rounds on the routed 113 MHz database. ECO_START is that database, and its own
# build stays as the flow left it.
ECO_BUILD ?= build/$(BLOCK)_eco
ECO_START ?= $(BLOCK_BUILD)/final.odb
ECO_PERIOD := 8.5106
ECO_ROUNDS := round1
ECO_LAST := $(lastword $(ECO_ROUNDS))
ECO_LIB := $(BACK_END_LIB) eco/lib.tcl
ECO_RUN := BLOCK_BUILD=$(ECO_BUILD) ECO_START=$(ECO_START) CORE_PERIOD=$(ECO_PERIOD) $(OPENROAD)

.PHONY: eco eco-start $(addprefix eco-,$(ECO_ROUNDS)) eco-signoff eco-views

eco: $(addprefix $(ECO_BUILD)/final.,odb def v gds)
eco-start: $(ECO_BUILD)/start_slow.spef
$(addprefix eco-,$(ECO_ROUNDS)): eco-%: $(ECO_BUILD)/%.gds

# START: CELLS AND PARASITICS OF THE 113 MHZ DATABASE
$(ECO_BUILD)/start_cells.txt $(ECO_BUILD)/start_slow.spef $(ECO_BUILD)/start_fast.spef &: $(ECO_START) \
    $(SDC_FILE) $(ECO_LIB) eco/start.tcl
	mkdir -p $(ECO_BUILD)
	$(ECO_RUN) -log $(ECO_BUILD)/start.log eco/start.tcl

# ROUNDS
# Each round starts from the database and parasitics of the one before. A round is written
# from the paths of the database that it starts on, so a new start needs new rounds.
ECO_INPUTS_round1 := $(ECO_START) $(ECO_BUILD)/start_cells.txt $(ECO_BUILD)/start_slow.spef $(ECO_BUILD)/start_fast.spef

define eco_round
$(ECO_BUILD)/$(1).odb $(ECO_BUILD)/$(1).def $(ECO_BUILD)/$(1).v $(ECO_BUILD)/$(1)_slow.spef $(ECO_BUILD)/$(1)_fast.spef &: \
    $(ECO_INPUTS_$(1)) $(SDC_FILE) $(ECO_LIB) eco/$(1).tcl
	$(ECO_RUN) -log $(ECO_BUILD)/$(1).log eco/$(1).tcl
endef
$(foreach round,$(ECO_ROUNDS),$(eval $(call eco_round,$(round))))

# GDS
.SECONDARY: $(foreach round,$(ECO_ROUNDS),$(ECO_BUILD)/$(round).gds)

$(ECO_BUILD)/%.gds: $(ECO_BUILD)/%.def flow/lib/stream.py
	$(FLOW_RUN) klayout -zz -r flow/lib/stream.py -rd design=$(DESIGN_TOP) \
	  -rd def_file=$< -rd gds_out=$@.partial \
	  -rd tech_file=$(PLATFORM_DIR)/sg13g2.lyt -rd map_file=$(PLATFORM_DIR)/sg13g2.map \
	  -rd lef_files="$(TECH_LEF) $(SC_LEF) $(MACRO_LEF)" -rd gds_files="$(SC_GDS) $(MACRO_GDS)" \
	  2>&1 | tee $(ECO_BUILD)/$*_stream.log; test $${PIPESTATUS[0]} -eq 0
	mv $@.partial $@

# FINAL VIEWS
# The last round's database, DEF, netlist and GDS.
define eco_final
$(ECO_BUILD)/final.$(1): $(ECO_BUILD)/$(ECO_LAST).$(1)
	cp $$< $$@
endef
$(foreach view,odb def v gds,$(eval $(call eco_final,$(view))))

# SIGN-OFF
eco-signoff: $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.gds
	$(SIGNOFF_LANE_117) signoff run signoff/$(BLOCK)_eco.toml -j $(NUM_CORES) $(SIGNOFF_FLAGS) -D block_build=$(BLOCK_BUILD) -D eco_start=$(ECO_START) \
	  -D eco_build=$(ECO_BUILD) --out build/signoff/$(BLOCK)_eco

# HAND-OFF VIEWS
# The views are made in a make of their own with the revision's folder as BLOCK_BUILD. There the
# flow's rules would build final.odb and final.gds again from synthesis, so both are kept as
# they are (-o), and the views follow their checksums instead.
eco-views: $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.gds
	$(MAKE) --no-print-directory views BLOCK_BUILD=$(ECO_BUILD) CORE_PERIOD=$(ECO_PERIOD) \
	  -o $(ECO_BUILD)/final.odb -o $(ECO_BUILD)/final.gds

# OWN CHECKS OF THE REVISION
.PHONY: scan-shift-eco xcheck-eco clock-report-eco eco-unchanged-check eco-unchanged-check-bad

# The four-state reset run on the revision's netlist. It failed, as it must, on a copy whose
# evt_valid flip-flop had its reset tied off and its D pin on its own Q.
xcheck-eco: $(ECO_BUILD)/final.v
	XCHECK_NETLIST=$< XCHECK_DIR=build/xcheck_eco bash scripts/xcheck.sh

scan-shift-eco: $(ECO_BUILD)/final.v
	SCAN_SHIFT_DIR=build/scan_shift_eco bash scripts/scan_shift.sh $<

clock-report-eco: $(ECO_BUILD)/final.odb
	$(FLOW_RUN) scripts/clock_report.tcl $< 2>&1 | tee $(ECO_BUILD)/clock_report.log; test $${PIPESTATUS[0]} -eq 0

# Where no round changes a cell, the revision's layout is its start, and signoff's frozen check
# stops there, so this check stands in. It counts the touched instances against 4% and holds
# the database, DEF and netlist to the start's. The bad case reads a report of no change and
# moves one cell in a copy of the start's DEF, so it fails whatever the rounds did.
ECO_START_VIEWS := $(ECO_START) $(ECO_BUILD)/final.odb $(basename $(ECO_START)).def $(ECO_BUILD)/final.def \
  $(basename $(ECO_START)).v $(ECO_BUILD)/final.v

eco-unchanged-check: $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.def $(ECO_BUILD)/final.v
	python3 scripts/eco_touched.py $(ECO_BUILD)/$(ECO_LAST)_changes.rpt $(ECO_START_VIEWS)

eco-unchanged-check-bad: $(basename $(ECO_START)).def
	mkdir -p $(ECO_BUILD)
	sed '0,/ + PLACED ( \([0-9]*\) /s// + PLACED ( 1\1 /' $< > $(ECO_BUILD)/unchanged_bad.def
	! python3 scripts/eco_touched.py tests/cases/eco_no_change.rpt \
	  $< $(ECO_BUILD)/unchanged_bad.def > $(ECO_BUILD)/unchanged_bad.log 2>&1
	grep -q "differs from" $(ECO_BUILD)/unchanged_bad.log

# REPEATABILITY
# The rounds again from the same 113 MHz database in a folder of their own, at the same thread
# count, and the last round's DEF compared with the first build's.
ECO_REPEAT_BUILD := build/$(BLOCK)_eco_repeat
.PHONY: eco-repeat

eco-repeat: $(ECO_BUILD)/$(ECO_LAST).def
	rm -rf $(ECO_REPEAT_BUILD)
	$(MAKE) --no-print-directory ECO_BUILD=$(ECO_REPEAT_BUILD) $(ECO_REPEAT_BUILD)/$(ECO_LAST).def
	cmp $(ECO_BUILD)/$(ECO_LAST).def $(ECO_REPEAT_BUILD)/$(ECO_LAST).def
