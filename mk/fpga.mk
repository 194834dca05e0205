# ----------------------------------------------------------------------------
# fpga.mk: FPGA synthesis, pack, place and route, bitstream
# ----------------------------------------------------------------------------

FPGA_BUILD   := $(BUILD)/fpga
FPGA_TOP     := dunbar_top
FPGA_LPF     := constraints/$(FPGA_TOP).lpf
FPGA_PLAN    := constraints/floorplan.py
FPGA_PLAN_IN := $(FPGA_PLAN) constraints/floorplan_common.py
FPGA_SEED    := $(shell cat constraints/nextpnr.seed)
FPGA_SEEDS   := $(FPGA_SEED) 2 3 4
FPGA_DEVICE  := --85k --package CABGA554 --speed 8
FPGA_SOURCES  = $(RTL_PKG) $(RTL_CORE) $(RTL_WRAP_FPGA) $(RTL_FPGA)
NEXTPNR      := nextpnr-ecp5 $(FPGA_DEVICE) --lpf $(FPGA_LPF)

# A stage reruns when the hash of its inputs changes, not their dates,
# because the build directory outlives checkouts.
define input_hash
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: fpga-synth fpga-pins fpga-pack fpga-pnr fpga-bit fpga-seeds FORCE
FORCE:

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
fpga-synth: $(FPGA_BUILD)/$(FPGA_TOP).json

$(FPGA_BUILD)/synth.sha: FORCE
	$(call input_hash,$(FPGA_SOURCES) mk/fpga.mk)

# The hierarchy is read so that the modules marked keep_hierarchy (the gather
# banks and the lanes' result bits) stay whole, which holds their logic depth
# and gives the floorplan stable cell names.
$(FPGA_BUILD)/$(FPGA_TOP).json: $(FPGA_BUILD)/synth.sha $(DP16KD_DECL)
	yosys -q -l $(FPGA_BUILD)/synth.log -p "\
	  read_verilog -lib +/ecp5/cells_sim.v; \
	  read_slang --top $(FPGA_TOP) --best-effort-hierarchy $(ECP5_CELLS)/cells_bb.v $(DP16KD_DECL) \
	    $(FPGA_SOURCES); \
	  synth_ecp5 -top $(FPGA_TOP) -nowidelut -json $@.tmp; \
	  tee -q -o $(FPGA_BUILD)/synth_stat.txt stat"
	mv $@.tmp $@

# ---------------------------------------------------------------------------
# Pins and pack
# ---------------------------------------------------------------------------
fpga-pins: $(FPGA_BUILD)/$(FPGA_TOP).json
	python3 tools/pinplan.py --check $< $(FPGA_LPF)

fpga-pack: fpga-pins $(FPGA_BUILD)/pack.log $(FPGA_BUILD)/floorplan.log

$(FPGA_BUILD)/pack.sha: $(FPGA_BUILD)/$(FPGA_TOP).json FORCE
	$(call input_hash,$(FPGA_BUILD)/$(FPGA_TOP).json $(FPGA_LPF) mk/fpga.mk)

$(FPGA_BUILD)/pack.log: $(FPGA_BUILD)/pack.sha
	$(NEXTPNR) --json $(FPGA_BUILD)/$(FPGA_TOP).json --pack-only --log $@.tmp
	mv $@.tmp $@

# The floorplan is applied to the packed design, so that a renamed block
# fails here rather than an hour into place and route. Its fixed sites and
# regions must also equal the committed listing, which make
# floorplan-listing rewrites after an intended change.
FPGA_PLAN_LIST := tests/cases/floorplan/$(FPGA_TOP).txt

$(FPGA_BUILD)/floorplan.sha: $(FPGA_BUILD)/$(FPGA_TOP).json FORCE
	$(call input_hash,$(FPGA_BUILD)/$(FPGA_TOP).json $(FPGA_LPF) $(FPGA_PLAN_IN) $(FPGA_PLAN_LIST) \
	  tools/floorplan_check.py mk/fpga.mk)

$(FPGA_BUILD)/floorplan.log: $(FPGA_BUILD)/floorplan.sha
	FLOORPLAN_LISTING=$(FPGA_BUILD)/floorplan.txt \
	  $(NEXTPNR) --json $(FPGA_BUILD)/$(FPGA_TOP).json --run tools/floorplan_check.py > $@.tmp 2>&1 \
	  || { tail -5 $@.tmp; exit 1; }
	grep "^floorplan: [0-9]* blocks fixed" $@.tmp
	diff $(FPGA_PLAN_LIST) $(FPGA_BUILD)/floorplan.txt > $(FPGA_BUILD)/floorplan.diff \
	  || { echo "FAIL floorplan: sites or regions differ from $(FPGA_PLAN_LIST)"; head -10 $(FPGA_BUILD)/floorplan.diff; exit 1; }
	mv $@.tmp $@

.PHONY: floorplan-listing
floorplan-listing: $(FPGA_BUILD)/$(FPGA_TOP).json
	@mkdir -p $(dir $(FPGA_PLAN_LIST))
	FLOORPLAN_LISTING=$(FPGA_PLAN_LIST) \
	  $(NEXTPNR) --json $< --run tools/floorplan_check.py > $(FPGA_BUILD)/floorplan-listing.log 2>&1 \
	  || { tail -5 $(FPGA_BUILD)/floorplan-listing.log; exit 1; }

# ---------------------------------------------------------------------------
# Place and route
# ---------------------------------------------------------------------------
# One directory per seed, so fpga-seeds can run them side by side
fpga-pnr: $(FPGA_BUILD)/seed-$(FPGA_SEED)/crossings.txt

# Pattern stamps and routed results would otherwise count as intermediate
# files and be deleted
.PRECIOUS: $(FPGA_BUILD)/seed-%/pnr.sha $(FPGA_BUILD)/seed-%/routed.config \
           $(FPGA_BUILD)/seed-%/crossings.sha

$(FPGA_BUILD)/seed-%/pnr.sha: $(FPGA_BUILD)/$(FPGA_TOP).json FORCE
	$(call input_hash,$(FPGA_BUILD)/$(FPGA_TOP).json $(FPGA_LPF) $(FPGA_PLAN_IN) mk/fpga.mk)

# The floorplan fixes the banks, node store, lane and bridge FIFO blocks and
# holds the bridge's host-clock logic at the left edge before the static
# placer runs. router2 stalls near 500 overused wires on this placement, where
# router1 finishes. The results of the last run are removed first, so that a
# run that stops early leaves none behind to be read as its own.
$(FPGA_BUILD)/seed-%/routed.config: $(FPGA_BUILD)/seed-%/pnr.sha
	rm -f $@ $(@D)/crossings.txt
	$(NEXTPNR) --json $(FPGA_BUILD)/$(FPGA_TOP).json --placer static --seed $* \
	  --pre-place $(FPGA_PLAN) \
	  --report $(@D)/report.json --detailed-timing-report \
	  --write $(@D)/routed.json --textcfg $@.tmp --log $(@D)/pnr.log
	python3 tools/placement_png.py $(@D)/routed.json $(@D)/placement.png
	mv $@.tmp $@

# ---------------------------------------------------------------------------
# Clock crossings
# ---------------------------------------------------------------------------
$(FPGA_BUILD)/seed-%/crossings.sha: $(FPGA_BUILD)/seed-%/routed.config FORCE
	$(call input_hash,$(@D)/report.json $(@D)/routed.json tools/crossing_check.py)

# A failing check keeps its report for pnr_summary and drops the stamp, so
# that the next make runs it again
$(FPGA_BUILD)/seed-%/crossings.txt: $(FPGA_BUILD)/seed-%/crossings.sha
	python3 tools/crossing_check.py $(@D) > $@.tmp || { cat $@.tmp; mv $@.tmp $@; rm $<; exit 1; }
	mv $@.tmp $@

# Every seed is reported, so a failing one does not stop the others. nextpnr
# uses one core, so the four seeds run side by side. Each clock must run 10%
# above its constraint, and a PLL that its input pin reaches on dedicated
# routing must be routed that way.
fpga-seeds: $(FPGA_BUILD)/$(FPGA_TOP).json
	-$(MAKE) -k -j4 $(foreach seed,$(FPGA_SEEDS),$(FPGA_BUILD)/seed-$(seed)/crossings.txt)
	python3 tools/pll_inputs.py $(foreach seed,$(FPGA_SEEDS),$(FPGA_BUILD)/seed-$(seed)); \
	  plls=$$?; python3 tools/pnr_summary.py --margin 10 $(foreach seed,$(FPGA_SEEDS),$(FPGA_BUILD)/seed-$(seed)) \
	  && exit $$plls

# ---------------------------------------------------------------------------
# Host interface budget
# ---------------------------------------------------------------------------
# The budget is read from a routed seed by nextpnr's own timing model. It is
# not part of fpga-seeds, so give the seeds in HOST_SEEDS.
HOST_SEEDS ?= $(FPGA_SEED)

.PHONY: host-budget
host-budget: $(HOST_SEEDS:%=$(FPGA_BUILD)/seed-%/host_budget.txt)

$(FPGA_BUILD)/seed-%/host_budget.txt: $(FPGA_BUILD)/seed-%/routed.config tools/host_budget.py
	HOST_BUDGET=$@.tmp nextpnr-ecp5 $(FPGA_DEVICE) --json $(@D)/routed.json --run tools/host_budget.py \
	  > $(@D)/host_budget.log 2>&1 || { grep -h "host_budget\|^host budget" $@.tmp $(@D)/host_budget.log; exit 1; }
	mv $@.tmp $@
	cat $@

# ---------------------------------------------------------------------------
# Bitstream
# ---------------------------------------------------------------------------
fpga-bit: $(FPGA_BUILD)/$(FPGA_TOP).bit

$(FPGA_BUILD)/$(FPGA_TOP).bit: $(FPGA_BUILD)/seed-$(FPGA_SEED)/routed.config
	ecppack --compress $< $@

# ---------------------------------------------------------------------------
# Bridge lint and testbench
# ---------------------------------------------------------------------------
BRIDGE_SOURCES = rtl/pkg/vcc_pkg.sv rtl/fpga/dunbar_shell_pkg.sv rtl/wrap/asic/vcc_sram_1r1w.sv \
                 $(addprefix rtl/fpga/,dunbar_sync.sv dunbar_reset_sync.sv dunbar_io_reg.sv \
                   dunbar_async_fifo.sv dunbar_host_phy.sv dunbar_host_stream.sv \
                   dunbar_host_link.sv dunbar_host_bridge.sv)
FPGA_LINT      = verilator --lint-only -Wall -DSIMULATION rtl/lint.vlt

.PHONY: fpga-lint fpga-tb

# Case files are read into bridge_tb.cpp
BRIDGE_TB_CASES = tb/fpga/bridge_flow_cases.cpp tb/fpga/bridge_order_cases.cpp

fpga-lint:
	$(FPGA_LINT) --top-module dunbar_host_bridge $(BRIDGE_SOURCES)
	$(FPGA_LINT) --top-module dunbar_top $(RTL_PKG) $(RTL_CORE) $(RTL_WRAP_ASIC) $(RTL_FPGA)

$(FPGA_BUILD)/tb/Vdunbar_host_bridge: $(BRIDGE_SOURCES) tb/fpga/bridge_tb.cpp $(BRIDGE_TB_CASES)
	@mkdir -p $(@D)
	verilator --cc --exe --build -j 2 -O2 -DSIMULATION -GCHIP_RESET_CYCLES=64 --public-flat-rw \
	  -Wno-fatal -Wno-lint -Wno-style -Mdir $(FPGA_BUILD)/tb --top-module dunbar_host_bridge \
	  $(BRIDGE_SOURCES) tb/fpga/bridge_tb.cpp -o Vdunbar_host_bridge > $(FPGA_BUILD)/tb.log

fpga-tb: $(FPGA_BUILD)/tb/Vdunbar_host_bridge
	$<

# ---------------------------------------------------------------------------
# Out-of-context seeds
# ---------------------------------------------------------------------------
# A seed's log is moved into place only when nextpnr exits with 0, so a run
# that fails or stops is routed again by the next make. Its log is left as
# seedN.log.tmp for the summary, and the report of an earlier run is removed
# first so that it is never read as this run's.
define ooc_route
	rm -f $@ $@.tmp $(@:.log=.json)
	nextpnr-ecp5 $(FPGA_DEVICE) --out-of-context --placer static --seed $* --json $< \
	  --report $(@:.log=.json) --detailed-timing-report --log $@.tmp --quiet $(1)
	mv $@.tmp $@
endef

# Every seed is routed and reported, so a failing one does not stop the
# others. The summary judges each clock by its routed frequency alone.
define ooc_seeds
	-$(MAKE) -k $(addsuffix .log,$(1))
	python3 tools/ooc_timing.py $(2) $(1)
endef

# The lane's recipe is run with a stand-in nextpnr that writes the logs and
# reports of tests/cases/ooc, and only the routed one may pass
.PHONY: ooc-timing-test
ooc-timing-test: $(DP16KD_DECL)
	python3 tools/ooc_timing_test.py --work $(BUILD)/ooc-timing-test

# ---------------------------------------------------------------------------
# Bridge out of context
# ---------------------------------------------------------------------------
BRIDGE_OOC         := $(FPGA_BUILD)/bridge-ooc
BRIDGE_SEEDS       ?= 1 2
BRIDGE_OOC_SOURCES  = rtl/pkg/vcc_pkg.sv \
                      $(addprefix rtl/wrap/fpga/,vcc_sram_1r1w.sv vcc_ebr_array.sv vcc_ebr_tile.sv) \
                      $(filter rtl/fpga/%,$(BRIDGE_SOURCES))

.PHONY: fpga-bridge-ooc

$(BRIDGE_OOC)/bridge.json: $(BRIDGE_OOC_SOURCES) mk/fpga.mk | $(DP16KD_DECL)
	@mkdir -p $(@D)
	yosys -q -l $(@D)/yosys.log -p "\
	  read_verilog -lib +/ecp5/cells_sim.v; \
	  read_slang --top dunbar_host_bridge $(ECP5_CELLS)/cells_bb.v $(DP16KD_DECL) $(BRIDGE_OOC_SOURCES); \
	  synth_ecp5 -top dunbar_host_bridge -nowidelut -json $@.tmp; \
	  tee -q -o $(@D)/stat.txt stat"
	mv $@.tmp $@

$(BRIDGE_OOC)/seed%.log: $(BRIDGE_OOC)/bridge.json constraints/bridge_ooc.py
	$(call ooc_route,--threads 1 --pre-pack constraints/bridge_ooc.py)

# Each clock a third above its rate, as in the constraint script
fpga-bridge-ooc: $(BRIDGE_OOC)/bridge.json
	$(call ooc_seeds,$(BRIDGE_SEEDS:%=$(BRIDGE_OOC)/seed%),\
	  --clock host_pin_clk=133.33 --clock host_clk=133.33 --clock core_clk=66.67)

# ---------------------------------------------------------------------------
# Trace SDRAM side out of context
# ---------------------------------------------------------------------------
SDRAM_OOC         := $(FPGA_BUILD)/sdram-ooc
SDRAM_SEEDS       ?= 1 2
SDRAM_OOC_SOURCES  = rtl/pkg/vcc_pkg.sv \
                     $(addprefix rtl/wrap/fpga/,vcc_sram_1r1w.sv vcc_ebr_array.sv vcc_ebr_tile.sv) \
                     $(addprefix rtl/fpga/,dunbar_sync.sv dunbar_reset_sync.sv dunbar_io_reg.sv \
                       dunbar_async_fifo.sv dunbar_sdram.sv dunbar_sdram_lane.sv dunbar_trace.sv)

.PHONY: sdram-ooc

$(SDRAM_OOC)/trace.json: $(SDRAM_OOC_SOURCES) mk/fpga.mk | $(DP16KD_DECL)
	@mkdir -p $(@D)
	yosys -q -l $(@D)/yosys.log -p "\
	  read_verilog -lib +/ecp5/cells_sim.v; \
	  read_slang --top dunbar_trace --best-effort-hierarchy $(ECP5_CELLS)/cells_bb.v $(DP16KD_DECL) $(SDRAM_OOC_SOURCES); \
	  synth_ecp5 -top dunbar_trace -nowidelut -json $@.tmp; \
	  tee -q -o $(@D)/stat.txt stat"
	mv $@.tmp $@

$(SDRAM_OOC)/seed%.log: $(SDRAM_OOC)/trace.json constraints/sdram_ooc.py
	$(call ooc_route,--threads 1 --pre-pack constraints/sdram_ooc.py)

# Run with -j2 to place the seeds side by side
sdram-ooc: $(SDRAM_OOC)/trace.json
	$(call ooc_seeds,$(SDRAM_SEEDS:%=$(SDRAM_OOC)/seed%),--clock sdram_clk=177.78 --clock core_clk=66.67)
