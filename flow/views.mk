# HAND-OFF VIEWS
VIEWS_DIR := $(BLOCK_BUILD)/views
VIEW_CORNERS := slow typ fast
TYP_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
MACRO_TYP_LIB := $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
VIEW_LIBS_slow := $(SLOW_LIB) $(MACRO_SLOW_LIB)
VIEW_LIBS_typ := $(TYP_LIB) $(MACRO_TYP_LIB)
VIEW_LIBS_fast := $(FAST_LIB) $(MACRO_FAST_LIB)

VIEW_GDS := $(VIEWS_DIR)/$(DESIGN_TOP).gds
VIEW_SPEF := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN_TOP)_$(corner).spef)
VIEW_LIB := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN_TOP)_$(corner).lib)
VIEW_LAYOUT := $(VIEWS_DIR)/$(DESIGN_TOP).lef $(VIEWS_DIR)/$(DESIGN_TOP).v \
  $(VIEWS_DIR)/$(DESIGN_TOP)_power.v $(VIEWS_DIR)/$(DESIGN_TOP).sdc
VIEW_SHIFT_SDC := $(VIEWS_DIR)/$(DESIGN_TOP)_shift.sdc

# An empty CORE_PERIOD must not reach the SDC, which would read it as the period.
VIEWS_RUN := $(if $(CORE_PERIOD),CORE_PERIOD=$(CORE_PERIOD),env -u CORE_PERIOD)

.PHONY: views views-period views-source

views: $(BLOCK_BUILD)/views_check.log

# The period is kept in a file, so that views built for the other period are rebuilt.
$(BLOCK_BUILD)/views_period: views-period
	@mkdir -p $(VIEWS_DIR)
	@echo "$(or $(CORE_PERIOD),8.8496)" | cmp -s - $@ || echo "$(or $(CORE_PERIOD),8.8496)" > $@

# The database and GDS are named by their checksums, so that the ECO revision's views, whose
# make keeps its final.odb and final.gds as old files, are rebuilt when a round changes them.
VIEW_SOURCE := $(BLOCK_BUILD)/views_source

$(VIEW_SOURCE): $(BLOCK_BUILD)/final.odb $(BLOCK_BUILD)/final.gds views-source
	@mkdir -p $(VIEWS_DIR)
	@md5sum $(BLOCK_BUILD)/final.odb $(BLOCK_BUILD)/final.gds | cmp -s - $@ || \
	  md5sum $(BLOCK_BUILD)/final.odb $(BLOCK_BUILD)/final.gds > $@

# GDS
$(VIEW_GDS): $(BLOCK_BUILD)/final.gds $(VIEW_SOURCE)
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# PARASITICS
$(VIEW_SPEF) &: $(BLOCK_BUILD)/final.odb $(VIEW_SOURCE) flow/lib/views_spef.tcl
	mkdir -p $(VIEWS_DIR)
	$(OPENROAD) -log $(BLOCK_BUILD)/views_spef.log flow/lib/views_spef.tcl || { rm -f $(VIEW_SPEF); exit 1; }

# TIMING MODELS
$(VIEWS_DIR)/$(DESIGN_TOP)_%.lib: $(VIEWS_DIR)/$(DESIGN_TOP)_%.spef $(VIEW_SOURCE) $(SDC_FILE) \
    $(BLOCK_BUILD)/views_period flow/lib/checks.tcl flow/lib/views_liberty.tcl
	$(VIEWS_RUN) VIEW_CORNER=$* VIEW_LIBS="$(VIEW_LIBS_$*)" \
	  $(OPENROAD) -log $(BLOCK_BUILD)/views_$*.log flow/lib/views_liberty.tcl || { rm -f $@; exit 1; }

# ABSTRACT, NETLISTS AND CONSTRAINTS
$(VIEW_LAYOUT) &: $(VIEW_SOURCE) $(VIEWS_DIR)/$(DESIGN_TOP)_slow.spef $(VIEWS_DIR)/$(DESIGN_TOP)_fast.spef \
    $(SDC_FILE) $(BLOCK_BUILD)/views_period flow/lib/platform.tcl flow/lib/checks.tcl flow/lib/views_abstract.tcl
	$(VIEWS_RUN) $(OPENROAD) -log $(BLOCK_BUILD)/views_abstract.log flow/lib/views_abstract.tcl || { rm -f $(VIEW_LAYOUT); exit 1; }

# SHIFT MODE CONSTRAINTS
$(VIEW_SHIFT_SDC): $(VIEW_SOURCE) $(VIEWS_DIR)/$(DESIGN_TOP)_slow.spef $(VIEWS_DIR)/$(DESIGN_TOP)_fast.spef \
    $(SDC_FILE) flow/lib/platform.tcl flow/lib/checks.tcl flow/lib/views_sdc_shift.tcl
	$(OPENROAD) -log $(BLOCK_BUILD)/views_sdc_shift.log flow/lib/views_sdc_shift.tcl || { rm -f $@; exit 1; }

# READ-BACK
# Every view must exist and read back in a fresh session.
$(BLOCK_BUILD)/views_check.log: $(VIEW_GDS) $(VIEW_SPEF) $(VIEW_LIB) $(VIEW_LAYOUT) $(VIEW_SHIFT_SDC) $(VIEW_SOURCE) \
    flow/lib/platform.tcl flow/lib/checks.tcl flow/lib/views_check_netlist.tcl flow/lib/views_check_block.tcl \
    flow/lib/views_check_shift.tcl
	rm -f $@
	for view in $(VIEW_GDS) $(VIEW_SPEF) $(VIEW_LIB) $(VIEW_LAYOUT) $(VIEW_SHIFT_SDC); do \
	  test -s $$view || { echo "views: $$view is missing or empty"; exit 1; }; \
	done
	cmp $(BLOCK_BUILD)/final.gds $(VIEW_GDS)
	$(VIEWS_RUN) VIEW_LIBS="$(VIEW_LIBS_typ)" \
	  $(OPENROAD) -log $(BLOCK_BUILD)/views_check_netlist.log flow/lib/views_check_netlist.tcl
	$(OPENROAD) -log $(BLOCK_BUILD)/views_check_block.log flow/lib/views_check_block.tcl
	VIEW_LIBS="$(VIEW_LIBS_typ)" \
	  $(OPENROAD) -log $(BLOCK_BUILD)/views_check_shift.log flow/lib/views_check_shift.tcl
	cat $(BLOCK_BUILD)/views_check_netlist.log $(BLOCK_BUILD)/views_check_block.log \
	  $(BLOCK_BUILD)/views_check_shift.log > $@

# PINS AGAINST RELEASE 1.1
# The neighbors' abstract must not change, so the outline and every pin shape of the abstract
# must equal release 1.1's. The bad case moves one pin by a track and must fail.
.PHONY: pins-check pins-check-bad

pins-check: $(VIEWS_DIR)/$(DESIGN_TOP).lef
	python3 scripts/lef_pins.py $< > $(BLOCK_BUILD)/pins.txt
	grep -v '^#' tests/cases/release11_pins.txt | diff - $(BLOCK_BUILD)/pins.txt

pins-check-bad: $(VIEWS_DIR)/$(DESIGN_TOP).lef
	sed '0,/RECT  2389.34 0 2389.54 0.72/s//RECT  2389.82 0 2390.02 0.72/' $< > $(BLOCK_BUILD)/pins_bad.lef
	python3 scripts/lef_pins.py $(BLOCK_BUILD)/pins_bad.lef > $(BLOCK_BUILD)/pins_bad.txt
	! grep -v '^#' tests/cases/release11_pins.txt | diff - $(BLOCK_BUILD)/pins_bad.txt > $(BLOCK_BUILD)/pins_bad.diff
	grep -q "PIN clk INPUT Metal2 2389.82" $(BLOCK_BUILD)/pins_bad.diff
