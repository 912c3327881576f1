# REGISTER BLOCK TEST
REG_BANK_BUILD := build/reg_bank
REG_BANK_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
REG_BANK_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
REG_BANK_SECONDS := 120

.PHONY: reg-bank-test reg-bank-test-bad

# Runs tests/reg_bank_tb.sv on the RTL tree $(1) in folder $(2). A run passes only with its pass
# line, a zero exit and no assertion of the RTL, so a build error or a time-out fails.
reg_bank_run = rm -rf $(2) && mkdir -p $(2) \
  && if ! iverilog -g2012 -s reg_bank_tb -o $(2)/reg_bank.vvp tests/reg_bank_tb.sv \
            $(addprefix $(1)/,$(REG_BANK_RTL)) $(REG_BANK_CELLS)/sg13g2_udp.v $(REG_BANK_CELLS)/sg13g2_stdcell.v \
            > $(2)/build.log 2>&1; then \
       grep -v "sorry: ifnone" $(2)/build.log | head -20; echo "reg_bank_tb: build failed, see $(2)/build.log"; false; \
     else \
       status=0; timeout $(REG_BANK_SECONDS) vvp -n $(2)/reg_bank.vvp > $(2)/sim.log 2>&1 || status=$$?; \
       grep -m 4 "^MISMATCH" $(2)/sim.log; grep -E -A 1 "^(BENCH ERROR|ERROR|FATAL)" $(2)/sim.log | head -8; \
       grep "^REG_BANK" $(2)/sim.log || echo "reg_bank_tb: no result (exit $$status), see $(2)/sim.log"; \
       [ $$status -eq 0 ] && ! grep -q -E "^(ERROR|FATAL)" $(2)/sim.log && grep -q "^REG_BANK PASS" $(2)/sim.log; \
     fi

reg-bank-test:
	@echo "reg_bank_tb on rtl/"
	@$(call reg_bank_run,.,$(REG_BANK_BUILD)/rtl)

# BAD CASES
# Each patch of tests/cases goes onto a copy of rtl/. The test must fail on the copy with the
# mismatch that the patch is made to cause, and with none in the other register or the
# acknowledge, nor an assertion of the RTL.
REG_BANK_BAD := reg_bank_conflict_drop event_timer_early
REG_BANK_REASON_reg_bank_conflict_drop := ^MISMATCH GATHER_CONFLICTS after a write with a conflict at \+0:
REG_BANK_OTHER_reg_bank_conflict_drop := EVENT_CYCLES_MAX
REG_BANK_REASON_event_timer_early := ^MISMATCH EVENT_CYCLES_MAX read, length [0-9]+, access at t\+3:
REG_BANK_OTHER_event_timer_early := GATHER_CONFLICTS

define reg_bank_bad
rm -rf $(REG_BANK_BUILD)/$(1) && mkdir -p $(REG_BANK_BUILD)/$(1) && cp -r rtl $(REG_BANK_BUILD)/$(1)/ \
  && { patch -s -p1 --no-backup-if-mismatch -d $(REG_BANK_BUILD)/$(1) < tests/cases/$(1).patch \
       || { echo "$(1): the patch does not apply to rtl/"; false; }; } \
  && echo "reg_bank_tb on rtl/ with tests/cases/$(1).patch" \
  && if ( $(call reg_bank_run,$(REG_BANK_BUILD)/$(1),$(REG_BANK_BUILD)/$(1)/sim) ); then \
       echo "$(1): the test passed"; false; fi \
  && { grep -q -E "$(REG_BANK_REASON_$(1))" $(REG_BANK_BUILD)/$(1)/sim/sim.log \
       || { echo "$(1): no mismatch of its own"; false; }; } \
  && { ! grep -q -E "^(MISMATCH ($(REG_BANK_OTHER_$(1))|ACKNOWLEDGE) |BENCH ERROR|ERROR)" $(REG_BANK_BUILD)/$(1)/sim/sim.log \
       || { echo "$(1): failed for another reason"; false; }; }
endef

reg-bank-test-bad:
	@$(foreach case,$(REG_BANK_BAD),$(call reg_bank_bad,$(case)) && ) echo "reg-bank-test-bad: each case failed for its own reason"
