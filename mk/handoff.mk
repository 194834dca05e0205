# ----------------------------------------------------------------------------
# handoff.mk: generated hand-off tables and interface request cases
# ----------------------------------------------------------------------------

HANDOFF_BUILD := $(BUILD)/handoff

.PHONY: handoff-tables handoff-tables-update interface-cases

# The committed tables must match what the generator gives from the
# committed constraints, top level and PLL instances
handoff-tables:
	python3 tools/handoff_tables.py --check

handoff-tables-update:
	python3 tools/handoff_tables.py --write

# TRACE_CONTROL requests against the capture states of the interface table
TRACE_CONTROL_SOURCES := rtl/pkg/vcc_pkg.sv rtl/core/trace/vcc_trace_record.sv \
                         rtl/core/trace/vcc_trace_capture.sv tb/core/tb_trace_control.sv

$(HANDOFF_BUILD)/tb_trace_control/tb_trace_control: $(TRACE_CONTROL_SOURCES)
	@mkdir -p $(@D)
	verilator --binary --timing -j 2 --top-module tb_trace_control -o tb_trace_control \
	  -Mdir $(@D) $(TRACE_CONTROL_SOURCES)

interface-cases: $(HANDOFF_BUILD)/tb_trace_control/tb_trace_control
	$< | tee $(HANDOFF_BUILD)/tb_trace_control.log
	grep -qE '^[1-9][0-9]* passed, 0 failed' $(HANDOFF_BUILD)/tb_trace_control.log
