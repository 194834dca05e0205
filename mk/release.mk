# ----------------------------------------------------------------------------
# release.mk: full-size runs of a release, outside CI
# ----------------------------------------------------------------------------

RELEASE_LOGS ?= $(BUILD)/release
RELEASE_RUNS ?= fpga-seeds rate-run rate-top tb-long tb-coverage tb-netlist lane-fault \
                sdram-ooc tb-trace-load lane-ooc fpga-bridge-ooc host-rate tb-sweep tb-memtest-full

.PHONY: release-runs

# The routed seeds run four nextpnr processes and the simulations about eight
# more, so the list fits the machine's cores. The top-level testbench that
# several runs share is built first, because two runs building it at once
# corrupt it. The protocol models run alone before the others, because the
# trace model passed its five-minute limit on the loaded machine. The
# bitstream is packed from the committed seed, and the host interface budget
# taken from the four seeds, once their routes have finished.
release-runs:
	$(MAKE) model-lib tb-build
	@status=0; \
	python3 tools/run_checks.py --timeout 900 --logs $(RELEASE_LOGS) model || status=1; \
	SDRAM_SEEDS="1 2 3 4" LANE_SEEDS="1 2 3" CHECK_JOBS=4 python3 tools/run_checks.py --parallel 9 --timeout 10800 --logs $(RELEASE_LOGS) \
	  $(RELEASE_RUNS) || status=1; \
	python3 tools/run_checks.py --timeout 600 --logs $(RELEASE_LOGS) fpga-bit || status=1; \
	HOST_SEEDS="1 2 3 4" python3 tools/run_checks.py --timeout 600 --logs $(RELEASE_LOGS) host-budget || status=1; \
	exit $$status
