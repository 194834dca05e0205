# ----------------------------------------------------------------------------
# floorplan_check.py: apply the floorplan to the packed design
# ----------------------------------------------------------------------------
# Run by nextpnr-ecp5 --run, in place of the normal flow. The fixed sites and
# regions that the floorplan hands to the placer are listed in the file named
# by FLOORPLAN_LISTING, so that the listing can be compared with the committed
# one.
import os
import re


class RegionLog:
    """The placer context, with region calls recorded on their way through."""

    def __init__(self, context):
        self.context = context
        self.boxes = {}
        self.members = {}

    def createRectangularRegion(self, name, x0, y0, x1, y1):
        self.boxes[name] = (x0, y0, x1, y1)
        self.context.createRectangularRegion(name, x0, y0, x1, y1)

    def constrainCellToRegion(self, cell, region):
        self.members[region] = self.members.get(region, 0) + 1
        self.context.constrainCellToRegion(cell, region)

    def __getattr__(self, name):
        return getattr(self.context, name)


def fixed_sites(cells):
    return {name: str(cell.attrs["BEL"]) for name, cell in cells.items() if "BEL" in cell.attrs}


# Synthesis numbers the cells it makes from one signal afresh whenever any
# part of the design changes, so a cell is listed by its RTL name alone
SYNTHESIZED = re.compile(r"(_TRELLIS_|_MULT18X18D|_DP16KD|\$).*$")


def rtl_name(name):
    return SYNTHESIZED.sub("", name)


ctx.pack()
regions = RegionLog(ctx)
plan = {"ctx": regions, "__name__": "floorplan"}
exec(open("constraints/floorplan_common.py").read(), plan)
before = fixed_sites(plan["cell_map"]())
exec(open("constraints/floorplan.py").read(), plan)

# Listing of what the floorplan added, so that sites fixed by the pin
# constraints are left to the pin check
lines = ["# fixed sites and regions, written by tools/floorplan_check.py"]
sites = sorted((rtl_name(name), site) for name, site in fixed_sites(plan["cell_map"]()).items()
               if before.get(name) != site)
lines += [f"site    {name} {site}" for name, site in sites]
for name, box in sorted(regions.boxes.items()):
    lines.append(f"region  {name} {' '.join(str(value) for value in box)} "
                 f"{regions.members.get(name, 0)} cells")
with open(os.environ.get("FLOORPLAN_LISTING", "floorplan.txt"), "w") as listing:
    listing.write("\n".join(lines) + "\n")
print(f"floorplan: {len(lines)} lines listed")
