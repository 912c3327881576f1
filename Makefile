# Samoa-ROI build. Every result under build/ is made from committed files.

SHELL := /bin/bash
THREADS ?= 8

.PHONY: all bench xcheck ci-bench ci-early ci-floorplan clean

all: place

include flow/flow.mk
include flow/views.mk
-include model/model.mk
include eco/eco.mk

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

scan-shift:
	bash scripts/scan_shift.sh

clean:
	rm -rf build/*
