SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec

PYTHON ?= /usr/bin/python3
SIGNOFF ?= signoff
CONFIG = signoff/taveta_dmb.toml
FLOW = $(MAKE) --no-print-directory -f flow/Makefile
CI_ODB = build/flow-ci/results/asap7/taveta_dmb/base/3_3_place_gp.odb

.PHONY: all ci bench function model cases check-cases signoff
all: bench

# reference model and generated cases
model:
	$(PYTHON) tests/test_dmb_model.py

cases:
	$(PYTHON) tests/generate_cases.py

# the committed cases must be what the generator writes
check-cases:
	rm -rf build/cases
	mkdir -p build/cases
	cp -r tests/cases build/cases/committed
	$(PYTHON) tests/generate_cases.py
	diff -r build/cases/committed tests/cases
	echo "tests/cases matches its generator"

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench

function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage

# flow stages and the flow's own checks
.PHONY: synth floorplan place cts route final timing flow-ci check-floorplan check-constraints
synth floorplan place cts route final timing flow-ci check-floorplan check-constraints:
	$(FLOW) $@

early:
	$(SIGNOFF) run $(CONFIG) --early $(CI_ODB)

ci: model check-cases function flow-ci
	$(SIGNOFF) run $(CONFIG) --early $(CI_ODB)

signoff: final
	$(SIGNOFF) run $(CONFIG)
