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

.PHONY: help bench test-model early ci signoff

help:
	@echo "make bench        testbench on the RTL through signoff (design, bench)"
	@echo "make test-model   reference model tests"
	@echo "make model        Murphi models of retransmission (outside CI)"
	@echo "make place        synthesis, floorplan and placement under build/flow"
	@echo "make early        signoff --early on the placed database"
	@echo "make ci           what CI runs"
	@echo "make views        clock trees, routing, GDS, ECO and hand-off views under build/flow and build/views"
	@echo "make signoff      everything from a clean checkout to GDS, then sign-off and the own checks"

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

test-model:
	$(TEST_PYTHON) -m pytest -q tests

early: place
	signoff run $(SIGNOFF_CONFIG) --early build/flow/3_place.odb

ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage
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
