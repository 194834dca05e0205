# ----------------------------------------------------------------------------
# slice_floorplan.py: nextpnr pre-place floorplan for the gather slice
# ----------------------------------------------------------------------------
# Run by nextpnr-ecp5 --pre-place, which provides ctx.

BANKS = 8
LANES = 4
ROWS = (70, 82)
BLOCKS_PER_ROW = 4

# EBR sites
sites = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "DP16KD":
        location = ctx.getBelLocation(bel)
        if location.y in ROWS:
            sites.setdefault(location.y, []).append((location.x, str(bel)))

# The middle run of sites in each row, four a bank from left to right
width = BANKS * BLOCKS_PER_ROW
chosen = {}
for row in ROWS:
    row_sites = sorted(sites[row])
    start = (len(row_sites) - width) // 2
    chosen[row] = row_sites[start:start + width]

exec(open("constraints/floorplan_common.py").read())
cells = cell_map()

columns = []
for bank in range(BANKS):
    prefix = f"gather.g_bank[{bank}].unit."
    placed = []
    for column in range(8):
        row = ROWS[column // BLOCKS_PER_ROW]
        x, bel = chosen[row][bank * BLOCKS_PER_ROW + column % BLOCKS_PER_ROW]
        name = f"{prefix}memory.array.g_row[0].g_column[{column}].tile.ebr"
        cells[name].setAttr("BEL", bel)
        placed.append(x)
    columns.append((min(placed), max(placed)))

    # Decode and arbiter logic between the two rows, under its own blocks
    region = f"bank{bank}"
    ctx.createRectangularRegion(region, min(placed) - 1, ROWS[0] + 1, max(placed) + 1, ROWS[1] - 1)
    for name, cell in cells.items():
        if name.startswith(prefix) and cell.type != "DP16KD":
            ctx.constrainCellToRegion(name, region)

# Accumulator bits
# Each lane's pair of sticky bits for a bank is held in a region around the
# bank, wider and taller than its logic region so that legalisation has room.
bits = 0
for bank in range(BANKS):
    low, high = columns[bank]
    prefixes = [f"g_lane[{lane}].accum.g_slot[{slot}].g_bank[{bank}].u_bits."
                for lane in range(LANES) for slot in range(2)]
    bits += hold_in_region(cells, f"bits{bank}", (low - 2, ROWS[0] - 5, high + 2, ROWS[1] + 5), prefixes)

print("floorplan: bank columns", columns)
print(f"floorplan: {bits} accumulator cells beside their banks")
