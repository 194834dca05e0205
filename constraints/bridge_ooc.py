# ----------------------------------------------------------------------------
# bridge_ooc.py: clocks and I/O flops for the bridge placed alone
# ----------------------------------------------------------------------------
# Run by nextpnr-ecp5 --pre-pack, which provides ctx.

# Host and core clocks, each a third above its own rate
ctx.addClock("host_clk", 133.33)
ctx.addClock("host_pin_clk", 133.33)
ctx.addClock("core_clk", 66.67)

# An out-of-context run has no pads, so an I/O flop cannot be packed into
# IOLOGIC. The attribute is dropped and the flops are placed in the fabric,
# which keeps every path to and from them timed.
for name, cell in ctx.cells:
    if "syn_useioff" in cell.attrs:
        cell.unsetAttr("syn_useioff")
