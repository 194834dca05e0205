# ----------------------------------------------------------------------------
# sources.mk: RTL source lists shared by lint, simulation and synthesis
# ----------------------------------------------------------------------------

RTL_PKG        := rtl/pkg/vcc_pkg.sv rtl/pkg/secded_pkg.sv
RTL_CORE       := $(sort $(wildcard rtl/core/lane/*.sv rtl/core/gather/*.sv rtl/core/ctrl/*.sv rtl/core/trace/*.sv)) rtl/core/vcc_core.sv
RTL_WRAP_ASIC  := $(sort $(wildcard rtl/wrap/asic/*.sv))
RTL_WRAP_FPGA  := $(sort $(wildcard rtl/wrap/fpga/*.sv))
# The shell package comes ahead of the modules that import it
RTL_FPGA       := rtl/fpga/dunbar_shell_pkg.sv $(filter-out rtl/fpga/dunbar_shell_pkg.sv,$(sort $(wildcard rtl/fpga/*.sv)))

# Some areas read this file ahead of the top Makefile's own include
ifndef DP16KD_DECL

# read_slang takes parameters only from primitives it parses itself, so
# DP16KD's declaration comes from the installed cell library as source. The
# input mux parameters are left out, because nextpnr rejects their defaults
# when they appear on an instance.
ECP5_CELLS     := $(shell yosys-config --datdir 2>/dev/null)/ecp5
DP16KD_DECL    := $(BUILD)/dp16kd.v

$(DP16KD_DECL): $(ECP5_CELLS)/cells_sim.v
	@mkdir -p $(@D)
	awk '/^\(\* blackbox \*\)$$/ {held = $$0; next} \
	     held != "" && /^module DP16KD\(/ {print held; keep = 1} {held = ""} \
	     keep && /parameter [A-Z0-9]+MUX / {next} \
	     keep {print} keep && /^endmodule/ {exit}' $< > $@

endif
