# Samoa-ROI build. Every result under build/ is made from committed files.

SHELL := /bin/bash
THREADS ?= 8

.PHONY: all bench xcheck proofs ci-bench ci-early ci-floorplan clean

all: place

include flow/flow.mk
include flow/views.mk
-include model/model.mk
include eco/eco.mk
include tests/reg_bank.mk
include tests/event_cases.mk
include tests/gate_duty/gate_duty.mk

bench:
	signoff run signoff/samoa_roi.toml --only lock,design,bench --out build/signoff/bench

# CONTINUOUS INTEGRATION
ci-bench:
	signoff run signoff/samoa_roi.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/ci

ci-early: $(BLOCK_BUILD)/place.odb
	signoff run signoff/samoa_roi.toml --early $(BLOCK_BUILD)/place.odb --out build/signoff/early

ci-floorplan: check-floorplan check-floorplan-bad

xcheck:
	bash scripts/xcheck.sh

# MUTANT PROOFS
# The surviving mutants that the pins cannot show. Each bad case must fail for its own reason.
proofs:
	mkdir -p build/proofs
	bash tests/cases/entry_count_cone.sh good
	! bash tests/cases/entry_count_cone.sh bad > build/proofs/entry_count_bad.log 2>&1
	grep -q "Assertion failed: selection is not empty" build/proofs/entry_count_bad.log
	bash tests/cases/held_set_proof.sh good order
	! bash tests/cases/held_set_proof.sh bad order > build/proofs/held_set_bad.log 2>&1
	grep -q "DONE (FAIL" build/proofs/held_set_bad.log
	bash tests/cases/held_set_proof.sh good filter
	! bash tests/cases/held_set_proof.sh bad filter > build/proofs/held_set_filter_bad.log 2>&1
	grep -q "basecase.*Assert failed in held_set_filter: claim_" build/proofs/held_set_filter_bad.log

scan-shift:
	bash scripts/scan_shift.sh

clean:
	rm -rf build/*
