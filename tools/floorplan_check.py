# ----------------------------------------------------------------------------
# floorplan_check.py: apply the floorplan to the packed design
# ----------------------------------------------------------------------------
# Run by nextpnr-ecp5 --run, in place of the normal flow.

ctx.pack()
exec(open("constraints/floorplan.py").read())
