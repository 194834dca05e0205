# ----------------------------------------------------------------------------
# floorplan_common.py: cell map and region helpers for floorplans
# ----------------------------------------------------------------------------
# Read by the floorplan scripts with exec, inside nextpnr, which provides ctx.


def stepped(container):
    """The items of a nextpnr container, which a plain for loop cannot walk."""
    items = []
    iterator = iter(container)
    while True:
        try:
            items.append(next(iterator))
        except StopIteration:
            return items


def cell_map():
    """The design's cells by name."""
    return {item.first: item.second for item in stepped(ctx.cells)}


def hold_in_region(cells, region, box, prefixes):
    """Constrain every cell under each prefix to a new rectangle; the count held."""
    ctx.createRectangularRegion(region, *box)
    held = 0
    for prefix in prefixes:
        names = [name for name in cells if name.startswith(prefix)]
        if not names:
            raise RuntimeError(f"floorplan: no cells in {prefix}")
        for name in names:
            ctx.constrainCellToRegion(name, region)
        held += len(names)
    return held
