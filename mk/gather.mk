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

# ============================================================================
# SECDED decoder equivalence
# ============================================================================

# Both codes of the decoder are proved equal to a plain reference decoder by
# ABC's combinational equivalence check on a miter of the two. Undefined
# values become free inputs. A copy of the decoder that takes one stored
# bit's neighbour into the syndrome must be found different in both codes
# before the proof of the committed decoder counts.
SECDED_EQUIV   := $(GATHER_BUILD)/secded
SECDED_DECODE  := rtl/core/gather/vcc_secded_decode.sv

.PHONY: secded-equiv

define secded_prove
	@mkdir -p $(1)
	for code in 72 36; do \
	  yosys -q -l $(1)/yosys$$code.log -p "\
	    read_slang -G CODE=$$code --top vcc_secded_compare rtl/pkg/secded_pkg.sv $(2) \
	      tb/gather/secded_reference.sv; \
	    flatten; techmap; opt -fast; opt_clean -purge; setundef -anyseq; aigmap; \
	    write_aiger $(1)/miter$$code.aig" || exit 1; \
	  yosys-abc -c "read_aiger $(1)/miter$$code.aig; print_stats; &get; &cec -m" > $(1)/cec$$code.log || exit 1; \
	done
endef

secded-equiv: $(SECDED_DECODE) tb/gather/secded_reference.sv rtl/pkg/secded_pkg.sv
	@mkdir -p $(SECDED_EQUIV)/planted
	sed 's/word\[MEMBER\]/word[MEMBER ^ 1]/' $(SECDED_DECODE) > $(SECDED_EQUIV)/planted/vcc_secded_decode.sv
	! cmp -s $(SECDED_DECODE) $(SECDED_EQUIV)/planted/vcc_secded_decode.sv
	$(call secded_prove,$(SECDED_EQUIV)/planted,$(SECDED_EQUIV)/planted/vcc_secded_decode.sv)
	grep -q 'Networks are NOT EQUIVALENT' $(SECDED_EQUIV)/planted/cec72.log
	grep -q 'Networks are NOT EQUIVALENT' $(SECDED_EQUIV)/planted/cec36.log
	@echo "planted decoder found different in both codes"
	$(call secded_prove,$(SECDED_EQUIV)/committed,$(SECDED_DECODE))
	grep -h 'i/o =' $(SECDED_EQUIV)/committed/cec72.log $(SECDED_EQUIV)/committed/cec36.log
	grep -q 'Networks are equivalent' $(SECDED_EQUIV)/committed/cec72.log
	grep -q 'Networks are equivalent' $(SECDED_EQUIV)/committed/cec36.log
	@echo "PASS secded-equiv: both codes of the decoder equal the reference"
