# ----------------------------------------------------------------------------
# gather.mk: gather unit lint, tests and out-of-context timing
# ----------------------------------------------------------------------------

GATHER_BUILD   := $(BUILD)/gather
GATHER_UNITS    = $(sort $(wildcard rtl/core/gather/*.sv)) rtl/core/lane/vcc_lane_bank_bits.sv
GATHER_RTL      = $(RTL_PKG) $(GATHER_UNITS)
GATHER_TOPS    := vcc_gather vcc_node_store vcc_gather_accum vcc_gather_slice
GATHER_LINT    := verilator --lint-only -Wall rtl/lint.vlt

.PHONY: gather-lint gather-test gather-ooc

# Every unit with both wrapper sets
gather-lint:
	for top in $(GATHER_TOPS); do \
	  $(GATHER_LINT) --top-module $$top $(GATHER_RTL) $(RTL_WRAP_ASIC) || exit 1; \
	  $(GATHER_LINT) --top-module $$top $(GATHER_RTL) $(RTL_WRAP_FPGA) || exit 1; \
	done

gather-test:
	python3 tb/gather/run_tests.py --build $(GATHER_BUILD)/sim

# ============================================================================
# Out-of-context slice
# ============================================================================

# The DP16KD model, switched on by its define, serves as the blackbox
# declaration, and synth_ecp5 checks its parameters against the installed
# cell library. The banks and
# accumulators keep their hierarchy, so the floorplan can find their cells.
GATHER_OOC     := $(GATHER_BUILD)/ooc
GATHER_FLOOR   ?= tb/gather/slice_floorplan.py
GATHER_NEXTPNR := nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
                  --placer static --freq 75 --threads 1

# nextpnr fails the run below 75 MHz. The summary is printed either way, and
# the target keeps the failure.
gather-ooc: $(GATHER_OOC)/slice.json
	rm -f $(GATHER_OOC)/report.json
	$(GATHER_NEXTPNR) --json $< --pre-place $(GATHER_FLOOR) \
	  --report $(GATHER_OOC)/report.json --detailed-timing-report \
	  --log $(GATHER_OOC)/nextpnr.log > /dev/null; status=$$?; \
	python3 tb/gather/slice_timing.py $(GATHER_OOC)/report.json && exit $$status

$(GATHER_OOC)/slice.json: $(GATHER_RTL) $(RTL_WRAP_FPGA)
	@mkdir -p $(@D)
	yosys -q -l $(GATHER_OOC)/yosys.log -p "\
	  read_slang --top vcc_gather_slice --best-effort-hierarchy -D VCC_DP16KD_MODEL \
	    --blackboxed-module DP16KD $(RTL_PKG) $(RTL_WRAP_FPGA) $(GATHER_UNITS); \
	  synth_ecp5 -top vcc_gather_slice -nowidelut -json $@.tmp; \
	  tee -q -o $(GATHER_OOC)/stat.txt stat"
	mv $@.tmp $@
