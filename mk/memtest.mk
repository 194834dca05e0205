# ----------------------------------------------------------------------------
# memtest.mk: SDRAM memory test bench and its out-of-context sources
# ----------------------------------------------------------------------------

# The SDRAM side now holds the memory test, which imports the shell package
SDRAM_OOC_SOURCES := rtl/fpga/dunbar_shell_pkg.sv $(SDRAM_OOC_SOURCES) rtl/fpga/dunbar_sdram_test.sv

$(SDRAM_OOC)/trace.json: rtl/fpga/dunbar_shell_pkg.sv rtl/fpga/dunbar_sdram_test.sv mk/memtest.mk
