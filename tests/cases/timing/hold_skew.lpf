# ----------------------------------------------------------------------------
# hold_skew.lpf: pins and clock of the hold probe
# ----------------------------------------------------------------------------

# Clocks
FREQUENCY PORT "clk"       25.000 MHZ;

# Clock pin
LOCATE COMP "clk"          SITE "A24";   # bank 1
IOBUF PORT "clk"           IO_TYPE=LVCMOS33;

# Data
LOCATE COMP "d"            SITE "B4";    # bank 0
IOBUF PORT "d"             IO_TYPE=LVCMOS33;
LOCATE COMP "q"            SITE "D5";    # bank 0
IOBUF PORT "q"             IO_TYPE=LVCMOS33;
