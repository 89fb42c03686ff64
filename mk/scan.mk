# Scan shift through every chain of a stitched netlist, under Verilator.
# make scan-shift LEVEL=home_subbank (or home_slice, which also needs the
# partition's netlist). SCAN_ROOT holds the levels' databases, and
# SCAN_STAGE names the one to read: stitch (the default, as in CI) or final,
# the routed netlist with its clock tree and hold buffers.
# SCAN_BREAK=N ties the middle scan input of the chain on scan_in[N] low in a
# copy of the netlist, and that run must fail. A partition's chain then breaks
# in all eight instances.

SCAN_ROOT ?= build
SCAN_STAGE ?= stitch
SCAN_BREAK ?=
SCAN_MODELS := $(SCAN_ROOT)/scan_shift/cell_models.v
SCAN_NETLISTS_home_subbank := $(SCAN_ROOT)/home_subbank/scan_shift/$(SCAN_STAGE).v
SCAN_NETLISTS_home_slice := $(SCAN_ROOT)/home_slice/scan_shift/$(SCAN_STAGE).v $(SCAN_NETLISTS_home_subbank)

.PHONY: scan-shift

ifneq ($(filter scan-shift,$(MAKECMDGOALS)),)
ifeq ($(SCAN_NETLISTS_$(LEVEL)),)
$(error scan-shift needs LEVEL=home_subbank or LEVEL=home_slice)
endif
endif

scan-shift: $(SCAN_MODELS) $(SCAN_NETLISTS_$(LEVEL))
	SCAN_STAGE=$(SCAN_STAGE) tclsh scripts/scan_shift.tcl run $(LEVEL) $(SCAN_ROOT) $(SCAN_BREAK)

$(SCAN_MODELS): build/tech/asap7.tcl tb/cell_models.sv scripts/scan_shift.tcl
	tclsh scripts/scan_shift.tcl models $@

# In the flow's own build folder the stage is brought up to date first
ifeq ($(SCAN_ROOT),build)
build/%/$(SCAN_STAGE).odb: %-$(SCAN_STAGE) ;
endif

$(SCAN_ROOT)/%/scan_shift/$(SCAN_STAGE).v: $(SCAN_ROOT)/%/$(SCAN_STAGE).odb scripts/scan_shift_netlist.tcl
	@mkdir -p $(@D)
	SCAN_DB=$< SCAN_NETLIST=$@ openroad -no_init -no_splash -threads 4 -exit scripts/scan_shift_netlist.tcl > $(@D)/$(SCAN_STAGE).log 2>&1 \
	  || { tail -n 20 $(@D)/$(SCAN_STAGE).log; exit 1; }

.PHONY: scan-shift-home_subbank
scan-shift-home_subbank:
	$(MAKE) --no-print-directory scan-shift LEVEL=home_subbank
