# Top-level targets; each area adds its own from mk/*.mk.

SHELL := /bin/bash
.DEFAULT_GOAL := help
THREADS ?= 8

include $(sort $(wildcard mk/*.mk))

.PHONY: help ci signoff-function

# Every CI step runs even when an earlier one fails, and the last line counts them.
CI_STEPS := signoff-function ci-flow early-home_subbank scan-shift-home_subbank early-home_slice xcheck reset-reach model-ref

help:
	@echo "make ci            checks run on every landing"
	@echo "make bench         testbench runs under Verilator"
	@echo "make model         Murphi models (outside CI)"
	@echo "make scan-shift LEVEL=home_subbank   scan shift through every chain of a stitched level"
	@echo "make reset-reach   no asynchronous reset reaches the data or enable of a flop that it does not reset"
	@echo "make LEVEL-STAGE   one flow stage of home_subbank or home_slice (synth to gds)"
	@echo "make handoff       views of both routed levels for the level above, in build/handoff"

signoff-function:
	signoff run signoff/home_slice.toml -j $(THREADS) --only $(CI_FUNCTION_CHECKS) --out build/signoff/ci_function

CI_FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

# CI builds the top on the placed partition's views
ci: export ABSTRACT_SOURCE := place
ci:
	@mkdir -p build/ci
	@passed=0; failed=0; for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step > build/ci/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); tail -n 3 build/ci/$$step.log; echo "ci: $$step passed"; \
	  else \
	    failed=$$((failed + 1)); tail -n 40 build/ci/$$step.log; echo "ci: $$step FAILED"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
