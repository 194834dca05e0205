# ----------------------------------------------------------------------------
# sources.mk: RTL source lists shared by lint, simulation and synthesis
# ----------------------------------------------------------------------------

RTL_PKG        := rtl/pkg/vcc_pkg.sv rtl/pkg/secded_pkg.sv
RTL_CORE       := $(sort $(wildcard rtl/core/lane/*.sv rtl/core/gather/*.sv rtl/core/ctrl/*.sv)) rtl/core/vcc_core.sv
RTL_WRAP_ASIC  := $(sort $(wildcard rtl/wrap/asic/*.sv))
RTL_WRAP_FPGA  := $(sort $(wildcard rtl/wrap/fpga/*.sv))
RTL_FPGA       := $(sort $(wildcard rtl/fpga/*.sv))
