# Top-level targets; each area adds its own from mk/*.mk.

SHELL := /bin/bash
.DEFAULT_GOAL := help
THREADS ?= 8

include $(sort $(wildcard mk/*.mk))

.PHONY: help ci signoff-function

help:
	@echo "make ci            checks run on every landing"
	@echo "make bench         testbench runs under Verilator"
	@echo "make model         Murphi models (outside CI)"
	@echo "make signoff       every level from a clean checkout to GDS, then sign-off"

signoff-function:
	signoff run signoff/home_slice.toml --only lock,design,bench,mutants --out build/signoff/ci_function
