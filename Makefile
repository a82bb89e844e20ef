# Foamflower-BPD build

PYTHON ?= python3
SIGNOFF ?= signoff
THREADS ?= 8

LEVELS := bpd_partition bpd_cluster

.PHONY: all model cases cases-check bench early ci signoff clean

all: place

# Run the reference model's self-tests and the schedule check
model:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/schedule.py

# Regenerate the bench cases from the reference model
cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

# Check that the committed cases equal a fresh generation
cases-check:
	rm -rf build/cases-check
	$(PYTHON) model/gen_cases.py --out build/cases-check
	diff -r tests/cases build/cases-check

# Run the sign-off function checks that need only the sources
bench:
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench --out build/signoff/$$level.bench || exit 1; \
	done

include flow.mk

clean:
	rm -rf build/*
