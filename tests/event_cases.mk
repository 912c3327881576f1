# EVENT DATA CASES
EVENT_CASES_RTL := rtl
EVENT_CASES_BUILD := build/event_cases
EVENT_CASES := 1 1b 2 2b 3 4 5 5b 5c
EVENT_CASES_FILES = $(notdir $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"))
EVENT_CASES_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
EVENT_CASES_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
EVENT_CASES_SECONDS := 300

.PHONY: event-cases event-cases-bad event-cases-netlist

# Runs the cases $(3) of tests/event_cases_tb.sv on the design files $(1) in folder $(2). A case passes
# only with its pass line, a zero exit and no assertion of the RTL, so a build error or a
# time-out fails. The bench comes first so that its timescale also covers the RTL files.
event_cases_run = rm -rf $(2) && mkdir -p $(2) \
  && if ! iverilog -g2012 -DFUNCTIONAL -s event_cases_tb -o $(2)/event_cases.vvp tests/event_cases_tb.sv \
            $(1) \
            $(EVENT_CASES_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
            $(EVENT_CASES_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
            $(EVENT_CASES_SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
            $(EVENT_CASES_CELLS)/sg13g2_udp.v $(EVENT_CASES_CELLS)/sg13g2_stdcell.v \
            > $(2)/build.log 2>&1; then \
       grep -v "sorry: ifnone" $(2)/build.log | head -20; echo "event_cases_tb: build failed, see $(2)/build.log"; false; \
     else \
       failed=0; \
       for case in $(3); do \
         log=$(2)/case_$$case.log; start=$$SECONDS; status=0; \
         timeout $(EVENT_CASES_SECONDS) vvp -n $(2)/event_cases.vvp +case=$$case > $$log 2>&1 || status=$$?; \
         grep "^MISMATCH" $$log; grep -E -A 1 "^(BENCH ERROR|ERROR|FATAL)" $$log | head -8; \
         seconds=$$((SECONDS - start)); \
         if [ $$status -eq 0 ] && ! grep -q -E "^(ERROR|FATAL)" $$log && grep -q "^EVENT_CASE $$case PASS" $$log; then \
           grep "^EVENT_CASE $$case PASS" $$log | sed "s/$$/ ($$seconds s)/"; \
         else \
           failed=$$((failed + 1)); \
           if grep -q "^EVENT_CASE $$case PASS" $$log && [ $$status -ne 0 ]; then \
             echo "EVENT_CASE $$case FAIL: the bench passed, but the exit was $$status ($$seconds s)"; \
           elif grep -q "^EVENT_CASE $$case PASS" $$log; then \
             echo "EVENT_CASE $$case FAIL: the bench passed, but an assertion of the RTL failed ($$seconds s)"; \
           elif grep -q "^EVENT_CASE $$case FAIL" $$log; then \
             grep "^EVENT_CASE $$case FAIL" $$log | sed "s/$$/ ($$seconds s)/"; \
           else \
             echo "EVENT_CASE $$case FAIL: no result (exit $$status, $$seconds s), see $$log"; \
           fi; \
         fi; \
       done; \
       [ $$failed -eq 0 ] || { echo "event_cases_tb: $$failed of $(words $(3)) cases failed, logs in $(2)"; false; }; \
     fi

event-cases:
	@echo "event_cases_tb on $(EVENT_CASES_RTL)/"
	@$(call event_cases_run,$(addprefix $(EVENT_CASES_RTL)/,$(EVENT_CASES_FILES)),$(EVENT_CASES_BUILD),$(EVENT_CASES))

# NETLISTS
# The same cases on the final netlist of each revision, outside CI.
EVENT_CASES_NETLISTS := $(BLOCK_BUILD)/final.v $(ECO_BUILD)/final.v

event-cases-netlist: $(EVENT_CASES_NETLISTS)
	@$(foreach netlist,$(EVENT_CASES_NETLISTS),echo "event_cases_tb on $(netlist)" \
	  && $(call event_cases_run,$(netlist),$(EVENT_CASES_BUILD)/$(notdir $(patsubst %/,%,$(dir $(netlist)))),$(EVENT_CASES)) && ) true

# BAD CASES
# Each patch of tests/cases takes one mend out of a copy of rtl/. Every case that the patch
# names must then fail on its own check of the event, not on a build error, a time-out or an
# assertion of the RTL.
EVENT_CASES_BAD := event_case_t0_bound event_case_stale_copy event_case_tag_keep event_case_age_fixed event_case_settling
EVENT_CASES_OF_event_case_t0_bound := 1 1b
EVENT_CASES_OF_event_case_stale_copy := 2 2b
EVENT_CASES_OF_event_case_tag_keep := 3
EVENT_CASES_OF_event_case_age_fixed := 4
EVENT_CASES_OF_event_case_settling := 5 5c

define event_cases_bad
rm -rf $(EVENT_CASES_BUILD)/$(1) && mkdir -p $(EVENT_CASES_BUILD)/$(1) && cp -r rtl $(EVENT_CASES_BUILD)/$(1)/ \
  && { patch -s -p1 --no-backup-if-mismatch -d $(EVENT_CASES_BUILD)/$(1) < tests/cases/$(1).patch \
       || { echo "$(1): the patch does not apply to rtl/"; false; }; } \
  && echo "event_cases_tb on rtl/ with tests/cases/$(1).patch" \
  && if ( $(call event_cases_run,$(addprefix $(EVENT_CASES_BUILD)/$(1)/rtl/,$(EVENT_CASES_FILES)),$(EVENT_CASES_BUILD)/$(1)/sim,$(EVENT_CASES_OF_$(1))) ); then \
       echo "$(1): every case passed"; false; fi \
  && for case in $(EVENT_CASES_OF_$(1)); do \
       log=$(EVENT_CASES_BUILD)/$(1)/sim/case_$$case.log; \
       grep -q "^EVENT_CASE $$case FAIL" $$log || { echo "$(1): case $$case did not fail on its own check"; exit 1; }; \
       ! grep -E "^(ERROR|FATAL)" $$log | grep -q -v "tests/event_cases_tb.sv" \
         || { echo "$(1): case $$case failed for another reason"; exit 1; }; \
     done
endef

event-cases-bad:
	@$(foreach case,$(EVENT_CASES_BAD),$(call event_cases_bad,$(case)) && ) echo "event-cases-bad: each mend taken out fails its cases"
