# ----------------------------------------------------------------------------
# timing.mk: probes that the routed sign-off checks must judge
# ----------------------------------------------------------------------------

PROBE_BUILD := $(BUILD)/timing-probes
LUT4_DECL   := $(BUILD)/lut4.v

.PHONY: timing-probes

# The probes instantiate LUT4 with INIT, which read_slang takes only from a
# declaration it parses, so the port and parameter lines are copied from the
# installed cell library
$(LUT4_DECL): $(ECP5_CELLS)/common_sim.vh
	@mkdir -p $(@D)
	awk '/^module LUT4\(/ {print "(* blackbox *)"; print; getline; print; print "endmodule"; exit}' $< > $@.tmp
	grep -q "parameter \[15:0\] INIT" $@.tmp
	mv $@.tmp $@

# Each probe is placed and routed on the full device in a few seconds
timing-probes: $(LUT4_DECL)
	python3 tools/timing_probes.py --build $(PROBE_BUILD) --cells $(ECP5_CELLS) --lut4 $(LUT4_DECL)
