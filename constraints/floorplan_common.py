# ----------------------------------------------------------------------------
# floorplan_common.py: cell map and region helpers for floorplans
# ----------------------------------------------------------------------------
# Read by the floorplan scripts with exec, inside nextpnr, which provides ctx.


def cell_map():
    """The design's cells by name."""
    # The cell map's iterator does not support a plain for loop, so step it.
    cells = {}
    iterator = iter(ctx.cells)
    while True:
        try:
            item = next(iterator)
        except StopIteration:
            return cells
        cells[item.first] = item.second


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
