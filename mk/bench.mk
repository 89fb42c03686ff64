# Testbench of home_slice under Verilator, and the four-state check under Icarus.

FLOW_HOME ?= /opt/orfs/flow
BENCH_DIR := build/tb
BENCH_JOBS ?= 3
KIT_SEQ := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

RTL_FILES := rtl/home_pkg.sv rtl/reset_sync.sv rtl/clock_gate.sv rtl/clock_reset.sv rtl/ram_256x128.sv \
  rtl/ram_64x256.sv rtl/sb_inq.sv rtl/sb_lookup.sv rtl/sb_txn.sv rtl/sb_data.sv rtl/sb_outq.sv \
  rtl/home_subbank.sv rtl/ingress.sv rtl/egress.sv rtl/lite_regs.sv rtl/home_slice.sv
SRAM_MODELS := tb/models/fakeram_256x128.sv tb/models/fakeram7_64x256.sv
CELL_MODELS := tb/cell_models.sv
BENCH_FILES := tb/bench_pkg.sv tb/axil_master.sv tb/home_slice_tb.sv
# The credits test runs inside the resets run, because sign-off takes twelve runs at most.
BENCH_RUNS := workload directed "random +seed=1" "random +seed=2 +sets=2 +tags=12 +mask=0f" \
  "random +seed=3 +hash=1 +mask=03" resets axil hash waymask deadlock races waitorder

VERILATOR_FLAGS := --binary --timing -j $(BENCH_JOBS) -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  --timescale 1ns/1ps --top-module home_slice_tb --output-split-cfuncs 1000

.PHONY: bench bench-build bench-run bench-workload-8 bench-wait-8 xcheck

# Icarus takes the kit's own models. The kit ships only the regular-threshold ones, and the
# low-threshold cells behave the same.
$(BENCH_DIR)/kit_cells.v: $(KIT_SEQ)
	@mkdir -p $(BENCH_DIR)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(BENCH_DIR)/rtl/bench: $(RTL_FILES) $(SRAM_MODELS) $(CELL_MODELS) $(BENCH_FILES)
	@mkdir -p $(BENCH_DIR)/rtl
	verilator $(VERILATOR_FLAGS) --Mdir $(BENCH_DIR)/rtl/obj -o ../bench -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  $(CELL_MODELS) $(SRAM_MODELS) $(RTL_FILES) $(BENCH_FILES) > $(BENCH_DIR)/rtl/build.log 2>&1 \
	  || { tail -20 $(BENCH_DIR)/rtl/build.log; exit 1; }

$(BENCH_DIR)/entries8/bench: $(RTL_FILES) $(SRAM_MODELS) $(CELL_MODELS) $(BENCH_FILES)
	@mkdir -p $(BENCH_DIR)/entries8
	verilator $(VERILATOR_FLAGS) -DHOME_TXN_ENTRIES=8 --Mdir $(BENCH_DIR)/entries8/obj -o ../bench -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  $(CELL_MODELS) $(SRAM_MODELS) $(RTL_FILES) $(BENCH_FILES) > $(BENCH_DIR)/entries8/build.log 2>&1 \
	  || { tail -20 $(BENCH_DIR)/entries8/build.log; exit 1; }

bench-build: $(BENCH_DIR)/rtl/bench

# Every run, as signoff makes them; a run passes only when its last line is BENCH PASS.
bench: $(BENCH_DIR)/rtl/bench
	@failed=0; for run in $(BENCH_RUNS); do \
	  name=$$(echo "$$run" | tr ' +=' '__-'); \
	  $(BENCH_DIR)/rtl/bench +test=$$run +period_ns=1.25 > $(BENCH_DIR)/rtl/run_$$name.log 2>&1; \
	  last=$$(grep -v '^- \|^FIGURE\|^$$' $(BENCH_DIR)/rtl/run_$$name.log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(BENCH_DIR)/rtl/run_$$name.log; then echo "pass  $$run"; \
	  else echo "FAIL  $$run: $$(grep -m1 'BENCH FAIL' $(BENCH_DIR)/rtl/run_$$name.log)"; failed=1; fi; \
	  grep '^FIGURE' $(BENCH_DIR)/rtl/run_$$name.log || true; \
	done; exit $$failed

# make bench-run TEST="random +seed=4"
bench-run: $(BENCH_DIR)/rtl/bench
	$(BENCH_DIR)/rtl/bench +test=$(TEST) +period_ns=1.25

bench-workload-8: $(BENCH_DIR)/entries8/bench
	$(BENCH_DIR)/entries8/bench +test=workload +period_ns=1.25 | tee $(BENCH_DIR)/entries8/run_workload.log
	@grep -v '^- \|^FIGURE\|^$$' $(BENCH_DIR)/entries8/run_workload.log | tail -1 | grep -qx "BENCH PASS"

bench-wait-8: $(BENCH_DIR)/entries8/bench
	$(BENCH_DIR)/entries8/bench +test=waitorder +period_ns=1.25 | tee $(BENCH_DIR)/entries8/run_waitorder.log
	@grep -v '^- \|^FIGURE\|^$$' $(BENCH_DIR)/entries8/run_waitorder.log | tail -1 | grep -qx "BENCH PASS"
	@! grep -q "BENCH FAIL" $(BENCH_DIR)/entries8/run_waitorder.log

XCHECK_DUT ?= $(RTL_FILES)

xcheck: $(BENCH_DIR)/kit_cells.v
	@mkdir -p $(BENCH_DIR)/xcheck
	iverilog -g2012 -o $(BENCH_DIR)/xcheck/xcheck.vvp -s xcheck_tb $(BENCH_DIR)/kit_cells.v $(SRAM_MODELS) \
	  $(XCHECK_DUT) tb/xcheck_tb.sv > $(BENCH_DIR)/xcheck/build.log 2>&1 || { tail -20 $(BENCH_DIR)/xcheck/build.log; exit 1; }
	vvp -n $(BENCH_DIR)/xcheck/xcheck.vvp > $(BENCH_DIR)/xcheck/run.log 2>&1; tail -3 $(BENCH_DIR)/xcheck/run.log
	@grep -qx "XCHECK PASS" $(BENCH_DIR)/xcheck/run.log && ! grep -q "XCHECK FAIL" $(BENCH_DIR)/xcheck/run.log
