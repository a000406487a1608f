# lanark_atx: RTL to GDS in ASAP7
SHELL := /bin/bash
.DEFAULT_GOAL := help

SIGNOFF_CONFIG := signoff/lanark_atx.toml
THREADS ?= 4
TEST_PYTHON ?= /usr/bin/python3

export TMPDIR := /tmp

-include flow/flow.mk
-include flow/backend.mk
-include model/murphi/model.mk
-include scripts/checks.mk

.PHONY: help bench bench-depth test-model early ci signoff

help:
	@echo "make bench        testbench on the RTL through signoff (design, bench)"
	@echo "make bench-depth  the window-row replay run of the testbench at a table depth of 32"
	@echo "make test-model   reference model tests"
	@echo "make model        Murphi models of retransmission (outside CI)"
	@echo "make place        synthesis, floorplan and placement under build/flow"
	@echo "make early        signoff --early on the placed database"
	@echo "make ci           what CI runs"
	@echo "make views        clock trees, routing, GDS, ECO, threshold round and hand-off views under build/flow and build/views"
	@echo "make signoff      everything from a clean checkout to GDS, then sign-off and the own checks"

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

# the row-being-filled replay needs a table deeper than the design's own 8 entries, so this run
# builds the bench with a depth of 32 outside sign-off, whose runs keep the design as it stands
bench_depth_dir := build/bench_depth32
bench_rtl = $(shell $(TEST_PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

bench-depth:
	@mkdir -p $(bench_depth_dir)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module lanark_atx_tb --timescale 1ns/1ps \
		-j $(THREADS) --x-initial unique --x-assign unique --Mdir $(bench_depth_dir)/obj +define+BENCH_LUT_DEPTH=32 \
		$(bench_rtl) tb/lanark_atx_ref_pkg.sv tb/lanark_atx_tb.sv tb/macros/*.v tb/cells/asap7_cells.v \
		> $(bench_depth_dir)/build.log 2>&1 || { tail -20 $(bench_depth_dir)/build.log; exit 1; }
	$(bench_depth_dir)/obj/Vlanark_atx_tb +test=window_row +period_ns=1 > $(bench_depth_dir)/window_row.log 2>&1; \
	status=$$?; tail -5 $(bench_depth_dir)/window_row.log; \
	test $$status -eq 0 && test "$$(grep -v '^- ' $(bench_depth_dir)/window_row.log | tail -1)" = "BENCH PASS" \
		&& ! grep -q "BENCH FAIL\|%Error" $(bench_depth_dir)/window_row.log

test-model:
	$(TEST_PYTHON) -m pytest -q tests

early: place
	signoff run $(SIGNOFF_CONFIG) --early build/flow/3_place.odb

ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage
	$(MAKE) bench-depth
	$(TEST_PYTHON) -m pytest -q tests
	$(MAKE) place check-floorplan
	signoff run $(SIGNOFF_CONFIG) --early build/flow/3_place.odb

# the own checks run after a failing sign-off too, and the target fails if either did
SIGNOFF_FLAGS ?=
signoff: views
	signoff run $(SIGNOFF_CONFIG) -j 8 $(SIGNOFF_FLAGS); status=$$?; \
	$(MAKE) -k checks; checks=$$?; \
	echo "signoff exit $$status, own checks exit $$checks"; \
	test $$status -eq 0 -a $$checks -eq 0
