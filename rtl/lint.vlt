// ----------------------------------------------------------------------------
// lint.vlt: Verilator lint waivers
// ----------------------------------------------------------------------------
`verilator_config

// Package constants are shared, so a unit leaves most of them unused
lint_off -rule UNUSEDPARAM -file "*rtl/pkg/*"
lint_off -rule UNUSEDPARAM -file "*rtl/fpga/dunbar_shell_pkg.sv"
