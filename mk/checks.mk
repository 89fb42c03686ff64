# CHECK_ROOT holds each level's build folder. CHECK_LIMIT is in seconds.
CHECK_ROOT ?= build
CHECK_OUT ?= build/checks
CHECK_THREADS ?= 4
CHECK_LIMIT ?= 7200
CHECK_LEVELS := home_subbank home_slice
OPENROAD_CHECK := openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit

.PHONY: vt-share stage-margins rc-correlation flat-timing ir-partitions reset-reach signoff

ifneq ($(filter vt-share stage-margins rc-correlation,$(MAKECMDGOALS)),)
ifneq ($(words $(LEVEL)) $(filter $(LEVEL),$(CHECK_LEVELS)),1 $(LEVEL))
$(error $(filter vt-share stage-margins rc-correlation,$(MAKECMDGOALS)) needs LEVEL=home_subbank or LEVEL=home_slice)
endif
endif

# A check passes only when its tool exits 0 and its last line is NAME: PASS.
# Output goes to the terminal and to a log; a tool that stops early, or runs
# past CHECK_LIMIT seconds, gets a FAIL line of its own.
# $(call run_check,NAME,LOG,COMMAND)
define run_check
@mkdir -p $(dir $(2))
@set -o pipefail; { timeout $(CHECK_LIMIT) bash -c '$(3)'; } 2>&1 | tee $(2); status=$$?; \
  last=$$(tail -n 1 $(2)); \
  if [ $$status -eq 0 ] && [ "$$last" = "$(1): PASS" ]; then exit 0; fi; \
  case "$$last" in "$(1): FAIL"*) ;; *) echo "$(1): FAIL (stopped with status $$status, see $(2))" | tee -a $(2);; esac; \
  exit 1
endef

# VT MIX
vt-share:
	$(call run_check,vt-share,$(CHECK_OUT)/$(LEVEL)/vt_share.log,\
	  CHECK_LEVEL=$(LEVEL) CHECK_ROOT=$(CHECK_ROOT) $(OPENROAD_CHECK) scripts/vt_share.tcl)

# STAGE MARGINS
stage-margins:
	$(call run_check,stage-margins,$(CHECK_OUT)/$(LEVEL)/stage_margins.log,\
	  tclsh scripts/stage_margins.tcl $(LEVEL) $(CHECK_ROOT))

# RC CORRELATION
# One session on the global-route estimates, then one on the extraction,
# which compares the two.
rc-correlation:
	$(call run_check,rc-correlation,$(CHECK_OUT)/$(LEVEL)/rc_correlation.log,\
	  export CHECK_LEVEL=$(LEVEL) CHECK_ROOT=$(CHECK_ROOT) CHECK_OUT=$(CHECK_OUT)/$(LEVEL); \
	  CHECK_PHASE=estimate $(OPENROAD_CHECK) scripts/rc_correlation.tcl && \
	  CHECK_PHASE=extracted $(OPENROAD_CHECK) scripts/rc_correlation.tcl)

# FLAT TIMING
flat-timing:
	$(call run_check,flat-timing,$(CHECK_OUT)/flat_timing/flat_timing.log,\
	  CHECK_ROOT=$(CHECK_ROOT) CHECK_OUT=$(CHECK_OUT)/flat_timing CHECK_THREADS=$(CHECK_THREADS) \
	  tclsh scripts/flat_timing.tcl)

# RESET REACH
# Works on the RTL of the whole slice. RESET_REACH_CASE=tests/cases/NAME.sv
# checks module NAME, read beside the RTL, in place of the top.
RESET_REACH_CASE ?=
RESET_REACH_OUT := $(CHECK_OUT)/reset_reach$(if $(RESET_REACH_CASE),/$(basename $(notdir $(RESET_REACH_CASE))))
reset-reach: CHECK_LIMIT := 300
reset-reach:
	$(call run_check,reset-reach,$(RESET_REACH_OUT)/reset_reach.log,\
	  CHECK_OUT=$(RESET_REACH_OUT) RESET_REACH_CASE=$(RESET_REACH_CASE) \
	  yosys -q -l $(RESET_REACH_OUT)/yosys.log -c scripts/reset_reach.tcl)

# PARTITION CURRENT IN THE TOP'S GRID
# Needs both levels' sign-off output (power figures) and ngspice. One
# session writes the grid netlists, then the solver runs on them.
SIGNOFF_ROOT ?= build/signoff
ir-partitions:
	$(call run_check,ir-partitions,$(CHECK_OUT)/home_slice/ir_partitions.log,\
	  export CHECK_ROOT=$(CHECK_ROOT) CHECK_OUT=$(CHECK_OUT)/home_slice/ir SIGNOFF_ROOT=$(SIGNOFF_ROOT); \
	  CHECK_PHASE=netlist $(OPENROAD_CHECK) scripts/ir_partitions.tcl && \
	  CHECK_PHASE=solve tclsh scripts/ir_partitions.tcl)

# WHOLE SIGN-OFF
# Every level is rebuilt to GDS and its hand-off views are written, then it
# is judged by the signoff command and our own checks. Every step runs even
# when an earlier one fails. A signoff run counts only with the verdict
# SIGNOFF PASS.
# The partition is judged while the top is built, and the top's own checks
# run beside its signoff run. The IR check reads that run's power figures,
# so it follows it. Each step leaves its result in NAME.status, and a step
# that never finished counts as failed.
SIGNOFF_LOGS := $(CHECK_OUT)/signoff

# Plain make rather than $(MAKE): make runs a line that names $(MAKE) even
# under -n, and make -n signoff must only list the steps.
SIGNOFF_MAKE := make --no-print-directory

signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@rm -f $(SIGNOFF_LOGS)/*.status
	@step() { \
	  name=$$1; shift; echo "=== $$name started $$(date +%T)"; \
	  echo started > $(SIGNOFF_LOGS)/$$name.status; \
	  if "$$@" > $(SIGNOFF_LOGS)/$$name.log 2>&1; then \
	    echo passed > $(SIGNOFF_LOGS)/$$name.status; \
	    tail -n 3 $(SIGNOFF_LOGS)/$$name.log; echo "signoff: $$name passed $$(date +%T)"; \
	  else \
	    echo failed > $(SIGNOFF_LOGS)/$$name.status; \
	    tail -n 20 $(SIGNOFF_LOGS)/$$name.log; echo "signoff: $$name FAILED $$(date +%T)"; \
	  fi; \
	}; \
	judge() { \
	  signoff run signoff/$$1.toml --out build/signoff/$$1 && \
	    python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["verdict"] != "PASS")' build/signoff/$$1/report.json; \
	}; \
	level_checks() { \
	  for check in vt-share stage-margins rc-correlation scan-shift; do \
	    step $$check-$$1 $(SIGNOFF_MAKE) $$check LEVEL=$$1 SCAN_STAGE=final; \
	  done; \
	}; \
	step gds-home_subbank $(SIGNOFF_MAKE) home_subbank-gds home_subbank-abstract; \
	step handoff-home_subbank $(SIGNOFF_MAKE) handoff-home_subbank; \
	{ step signoff-home_subbank judge home_subbank; level_checks home_subbank; } & \
	subbank=$$!; \
	step gds-home_slice $(SIGNOFF_MAKE) home_slice-gds; \
	step handoff-home_slice $(SIGNOFF_MAKE) handoff-home_slice; \
	wait $$subbank; \
	{ step signoff-home_slice judge home_slice; step ir-partitions $(SIGNOFF_MAKE) ir-partitions; } & \
	level_checks home_slice; \
	step flat-timing $(SIGNOFF_MAKE) flat-timing; \
	wait; \
	passed=$$(grep -lx passed $(SIGNOFF_LOGS)/*.status | wc -l); \
	failed=$$(grep -Lx passed $(SIGNOFF_LOGS)/*.status | wc -l); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0 -a $$passed -gt 0
