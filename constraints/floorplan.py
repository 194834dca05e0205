# ----------------------------------------------------------------------------
# floorplan.py: block sites for the full device
# ----------------------------------------------------------------------------
# Run by nextpnr-ecp5 --pre-place, which provides ctx.

LANES = 4
BANKS = 8

# Device grid of the LFE5U-85F
X_LAST     = 124
Y_LAST     = 93
X_MIDDLE   = 63
Y_MIDDLE   = 46
EBR_ROWS   = (22, 46, 70, 82)
MULT_ROWS  = (10, 34, 58)
BANK_X     = (31, 93)

# ----------------------------------------------------------------------------
# Sites
# ----------------------------------------------------------------------------
sites = {"DP16KD": {}, "MULT18X18D": {}}
site_x = {}
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    if kind in sites:
        location = ctx.getBelLocation(bel)
        sites[kind].setdefault(location.y, []).append((location.x, str(bel)))
        site_x[str(bel)] = location.x
for rows in sites.values():
    for row in rows.values():
        row.sort()

exec(open("constraints/floorplan_common.py").read())
cells = cell_map()

used = set()


def take(kind, row, centre, count):
    """The free sites of a row nearest to a column, left to right."""
    free = [site for site in sites[kind][row] if site[1] not in used]
    free.sort(key=lambda site: abs(site[0] - centre))
    chosen = sorted(free[:count])
    if len(chosen) < count:
        raise RuntimeError(f"floorplan: {count} {kind} sites wanted on row {row}")
    used.update(bel for _, bel in chosen)
    return [bel for _, bel in chosen]


def fix(names, bels):
    if len(names) != len(bels):
        raise RuntimeError(f"floorplan: {len(names)} cells for {len(bels)} sites")
    for name, bel in zip(names, bels):
        if name not in cells:
            raise RuntimeError(f"floorplan: no cell {name}")
        cells[name].setAttr("BEL", bel)


def cells_of(prefix, kind):
    return sorted(name for name, cell in cells.items()
                  if name.startswith(prefix) and cell.type == kind)


# ----------------------------------------------------------------------------
# Occupancy banks and node store
# ----------------------------------------------------------------------------
# Two columns of banks, even banks on the left and odd banks on the right,
# one pair on each EBR row. Each lane then reaches half of its banks on its
# own side, and no part of the die carries the whole crossbar. With all
# eight banks in the middle rows, the router stalled on the crossbar.
bank_columns = []
for bank in range(BANKS):
    prefix = f"core.u_gather.g_bank[{bank}].unit."
    blocks = [f"{prefix}memory.array.g_row[0].g_column[{column}].tile.ebr" for column in range(8)]
    bels = take("DP16KD", EBR_ROWS[bank // 2], BANK_X[bank % 2], 8)
    fix(blocks, bels)
    bank_columns.append((min(site_x[bel] for bel in bels), max(site_x[bel] for bel in bels)))

node_blocks = cells_of("core.u_node_store.", "DP16KD")
if len(node_blocks) != 16:
    raise RuntimeError(f"floorplan: {len(node_blocks)} node store blocks")
fix(node_blocks, take("DP16KD", EBR_ROWS[1], X_MIDDLE, 16))

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------
# One quarter of the die for each lane, lanes 0 and 1 on rows 2 to 44. The
# lane logic itself is left to the placer, because region constraints made
# legalisation run for more than 45 minutes.
quarters = [
    (2, 2, X_MIDDLE - 1, Y_MIDDLE - 2),
    (X_MIDDLE, 2, X_LAST, Y_MIDDLE - 2),
    (2, Y_MIDDLE + 1, X_MIDDLE - 1, Y_LAST),
    (X_MIDDLE, Y_MIDDLE + 1, X_LAST, Y_LAST),
]
for lane in range(LANES):
    prefix = f"core.g_lane[{lane}].u_lane."
    x0, y0, x1, y1 = quarters[lane]
    centre = (x0 + x1) // 2
    if lane < 2:
        span_row, other_row, queue_row = MULT_ROWS[1], MULT_ROWS[0], EBR_ROWS[0]
    else:
        span_row, other_row, queue_row = MULT_ROWS[2], MULT_ROWS[2], EBR_ROWS[3]

    for unit, kind, row in (("u_span.", "MULT18X18D", span_row),
                            ("u_transform.", "MULT18X18D", other_row),
                            ("u_cull.", "MULT18X18D", other_row),
                            ("u_queue.", "DP16KD", queue_row)):
        names = cells_of(prefix + unit, kind)
        if not names:
            raise RuntimeError(f"floorplan: no {kind} in {prefix}{unit}")
        fix(names, take(kind, row, centre, len(names)))

# ----------------------------------------------------------------------------
# Lane accumulator bits
# ----------------------------------------------------------------------------
# Each lane's sticky hit and error bits of a bank end the gather read path.
# They are kept in a region around their bank, so that the wire across the
# die to the lane is on the registered side.
bits = 0
for bank in range(BANKS):
    x0, x1 = bank_columns[bank]
    row = EBR_ROWS[bank // 2]
    prefixes = [f"core.g_lane[{lane}].u_lane.g_slot[{slot}].g_bank[{bank}].u_bits."
                for lane in range(LANES) for slot in range(2)]
    bits += hold_in_region(cells, f"bank{bank}", (x0 - 2, row - 5, x1 + 2, row + 5), prefixes)

print(f"floorplan: {len(used)} blocks fixed")
print(f"floorplan: {bits} accumulator cells beside their banks")
