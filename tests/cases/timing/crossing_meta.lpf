# ----------------------------------------------------------------------------
# crossing_meta.lpf: pins and clocks of the crossing probe
# ----------------------------------------------------------------------------

# Clocks
FREQUENCY PORT "clk_a"      25.000 MHZ;
FREQUENCY PORT "clk_b"     100.000 MHZ;

# Clock pins
LOCATE COMP "clk_a"        SITE "A24";   # bank 1
IOBUF PORT "clk_a"         IO_TYPE=LVCMOS33;
LOCATE COMP "clk_b"        SITE "H2";    # bank 6
IOBUF PORT "clk_b"         IO_TYPE=LVCMOS33;

# Data
LOCATE COMP "q"            SITE "D5";    # bank 0
IOBUF PORT "q"             IO_TYPE=LVCMOS33;
