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
# Interface strips
# ----------------------------------------------------------------------------
# The logic of each fast interface clock is held in a strip at the die edge
# beside its pins, with its side of the crossing FIFOs, whose blocks take
# the EBR sites nearest the strip. A cell belongs to a strip when every
# register that it feeds runs on one of the interface's clocks. Carry chains
# and RAM cells with their write ports are placed as one group, so a group
# goes into a strip whole or not at all. The strip is as wide as STRIP_ROOM
# times its LUT cells need at eight to a tile.
STRIP_ROOM = 3
SEQUENTIAL = {"TRELLIS_FF": "CLK", "IOLOGIC": "CLK", "SIOLOGIC": "CLK"}
PASSING    = ("TRELLIS_COMB", "TRELLIS_RAMW")
CHAIN_HEAD = "$nextpnr_CCU2C"


def ports_of(cell):
    return {str(item.first): item.second for item in stepped(cell.ports)}


def net_name(port):
    return str(port.net.name) if port.net is not None else None


def sink_clocks(cell):
    """Input ports of a clocked cell with the clock net of each."""
    ports = ports_of(cell)
    kind = str(cell.type)
    if kind == "DP16KD":
        sides = {name: "CLK" + name.rstrip("0123456789")[-1] for name in ports
                 if not name.startswith(("CLK", "DO"))}
        return {name: net_name(ports[clock]) if clock in ports else None for name, clock in sides.items()}
    if kind in SEQUENTIAL:
        clock = net_name(ports[SEQUENTIAL[kind]]) if SEQUENTIAL[kind] in ports else None
        return {name: clock for name, port in ports.items()
                if name != SEQUENTIAL[kind] and str(port.type).endswith("IN")}
    if kind == "TRELLIS_COMB" and "WCK" in ports and ports["WCK"].net is not None:
        clock = net_name(ports["WCK"])
        return {name: clock for name in ports if name.startswith(("WAD", "WD", "WRE"))}
    return {}


def unit_logic(port, prefixes):
    """The unit's LUT or RAM cell that drives a port, if any. Carry chains
    start from a cell that nextpnr adds and names itself."""
    driver = port.net.driver.cell if port.net is not None else None
    if driver is None or str(driver.type) not in PASSING \
            or not str(driver.name).startswith((*prefixes, CHAIN_HEAD)):
        return None
    return driver


def clock_side(prefixes, clocks):
    """Cells under the prefixes whose registers all run on the given clocks."""
    domains = {}

    def claim(cell, domain):
        stack = [cell]
        while stack:
            cell = stack.pop()
            seen = domains.setdefault(str(cell.name), set())
            if domain in seen:
                continue
            seen.add(domain)
            for port in ports_of(cell).values():
                if str(port.type).endswith("IN") and unit_logic(port, prefixes) is not None:
                    stack.append(unit_logic(port, prefixes))

    for name, cell in cells.items():
        for port, clock in sink_clocks(cell).items():
            if clock is None:
                continue
            # nextpnr renames a clock net that it promotes to a global
            domain = "inside" if clock.removeprefix("$glbnet$") in clocks else "outside"
            if name.startswith(prefixes) and str(cell.type) == "TRELLIS_FF":
                domains.setdefault(name, set()).add(domain)
            driver = unit_logic(ports_of(cell)[port], prefixes)
            if driver is not None:
                claim(driver, domain)

    group_of = {}

    def root(name):
        while group_of.get(name, name) != name:
            name = group_of[name]
        return name

    for name, cell in cells.items():
        if not name.startswith((*prefixes, CHAIN_HEAD)) or str(cell.type) not in PASSING:
            continue
        for port_name, port in ports_of(cell).items():
            if port_name == "FCI" or port_name.startswith(("WD", "WAD")):
                driver = unit_logic(port, prefixes)
                if driver is not None:
                    group_of[root(name)] = root(str(driver.name))
        if name.endswith("$CCU2_COMB1"):
            group_of[root(name)] = root(name[:-1] + "0")
        if "$RAMW_BLOCK" in name:
            group_of[root(name)] = root(name.split("$")[0] + "$RAMW_SLICE")

    members = {}
    for name in group_of:
        members.setdefault(root(name), {root(name)}).add(name)
    for group in members.values():
        union = set().union(*(domains.get(name, set()) for name in group))
        for name in group:
            domains[name] = union
    return sorted(name for name, seen in domains.items() if seen == {"inside"})


def hold_in_strip(region, prefixes, clocks, rows, edge):
    """Constrain one clock side to a strip at the left or right edge."""
    names = clock_side(prefixes, clocks)
    if not names:
        raise RuntimeError(f"floorplan: no cells of {sorted(clocks)} under {prefixes}")
    column = 2 if edge == "left" else X_LAST
    logic_rows = {ctx.getBelLocation(bel).y for bel in stepped(ctx.getBels())
                  if str(ctx.getBelType(bel)) == "TRELLIS_COMB" and ctx.getBelLocation(bel).x == column
                  and rows[0] <= ctx.getBelLocation(bel).y <= rows[1]}
    luts = sum(str(cells[name].type) == "TRELLIS_COMB" for name in names)
    width = -(-STRIP_ROOM * luts // (8 * len(logic_rows)))
    x0, x1 = (2, 1 + width) if edge == "left" else (X_LAST + 1 - width, X_LAST)
    banks = [x for pair in bank_columns for x in pair]
    if x1 >= min(banks) - 2 and x0 <= max(banks) + 2:
        raise RuntimeError(f"floorplan: strip {region} ({x0} to {x1}) reaches the bank regions")
    ctx.createRectangularRegion(region, x0, rows[0], x1, rows[1])
    for name in names:
        ctx.constrainCellToRegion(name, region)
    return len(names), luts, (x0, x1)


def fix_blocks(prefix, row, column):
    names = cells_of(prefix, "DP16KD")
    if len(names) != 2:
        raise RuntimeError(f"floorplan: {len(names)} blocks in {prefix}")
    fix(names, take("DP16KD", row, column, len(names)))


# Host bridge, pins in banks 6 and 7 on rows 11 to 77. Without the strip
# the parser sat at the edge and the request FIFO's write enable at column
# 27, and the host clock lost 7 ns to routing.
fix_blocks("bridge.to_core.", EBR_ROWS[1], 2)
fix_blocks("bridge.to_host.", EBR_ROWS[0], 2)
host = hold_in_strip("host", ("bridge.", "shell."), {"host_clock", "host_pin_clock"}, (11, 77), "left")

# Trace SDRAM side, beside banks 2 and 3. Without the strip lane 1 spread
# into rows 40 to 65 at the right edge, and the SDRAM controller's request
# compare lost 1.5 ns to detours. The strip starts at row 40 rather than at
# the first DQ pin on row 11, because the issue logic spread over the whole
# height of a strip from row 11 and lost 4.7 ns between rows 44 and 85. The
# DQ pins are one register stage from the strip. The shell port's SDRAM side
# joins the strip, because placed beside the bridge it took 4.4 ns across
# the die into the memory test's register decode. So does the SDRAM
# domain's reset release, whose flop sat at the die's centre and reached a
# preset synchronizer in the strip through 6 ns of route.
fix_blocks("trace.capture_fifo.", EBR_ROWS[1], X_LAST)
fix_blocks("trace.command_fifo.", EBR_ROWS[1], X_LAST)
fix_blocks("trace.record_fifo.", EBR_ROWS[2], X_LAST)
sdram = hold_in_strip("sdram", ("trace.", "shell.sdram_port.", "resets.sdram_"), {"sdram_clock", "sdram_clock_shifted"},
                      (40, 89), "right")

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
for region, (count, luts, (x0, x1)) in (("host", host), ("sdram", sdram)):
    print(f"floorplan: {count} cells ({luts} LUTs) in strip {region}, columns {x0} to {x1}")
