# ----------------------------------------------------------------------------
# host_budget.py: host FIFO interface timing budget of a routed design
# ----------------------------------------------------------------------------
# Run by nextpnr-ecp5 --json routed.json --run, with HOST_BUDGET naming the
# report to write. Routing delays are those of nextpnr's model, I/O cell
# figures come from the Trellis timing database.
import json
import os

TIMING_DB = "/usr/local/share/trellis/database/ECP5/timing/speed_8/cells.json"
REPORT = os.environ.get("HOST_BUDGET", "")
if not REPORT:
    raise RuntimeError("host_budget: set HOST_BUDGET to the report path")

# Assumed figures in ns, not taken from the device or the design
PERIOD          = 10.0
CHIP_OUT        = (1.0, 7.0)   # DATA, BE, RXF_N, TXE_N valid after CLK
CHIP_SETUP      = 1.0          # DATA, BE, RD_N, WR_N, OE_N
CHIP_HOLD       = 1.0
CHIP_RELEASE    = 7.0          # DATA released after the edge that samples OE_N high
BOARD_CLOCK     = (0.3, 0.6)   # chip CLK pin to FPGA pin
BOARD_SIGNAL    = (0.3, 0.6)
PLL_PHASE_ERROR = 0.3          # static phase offset and jitter, either way

# Every margin must keep a tenth of the period
BAR = 0.1 * PERIOD

# ---------------------------------------------------------------------------
# Trellis figures
# ---------------------------------------------------------------------------
cells_db = json.load(open(TIMING_DB))


def io_path(cell_type, from_pin, to_pin):
    for entry in cells_db[cell_type]:
        if entry["type"] == "IOPath" and entry["from_pin"] == from_pin and entry["to_pin"] == to_pin:
            return (entry["rising"][0] / 1000.0, entry["rising"][2] / 1000.0)
    raise RuntimeError(f"host_budget: no {cell_type} path {from_pin} to {to_pin} in the timing database")


def setup_hold(cell_type, pin):
    for entry in cells_db[cell_type]:
        if entry["type"] == "SetupHold" and entry["pin"] == pin:
            return (entry["setup"][2] / 1000.0, entry["hold"][2] / 1000.0)
    raise RuntimeError(f"host_budget: no {cell_type} setup for {pin} in the timing database")


PAD_IN     = io_path("PIO:IOTYPE=LVCMOS33", "PAD", "PADDI")
PAD_OUT    = io_path("PIO:IOTYPE=LVCMOS33", "PADDO", "PAD")
PAD_ENABLE = io_path("PIO:IOTYPE=LVCMOS33", "PADDT", "PAD")
IN_SETUP, IN_HOLD = setup_hold("IOLOGIC:MODE=IREG", "DI")
IN_CLOCK_TO_Q = io_path("IOLOGIC:MODE=IREG", "CLK", "INFF")
OUT_CLOCK_TO_Q = io_path("IOLOGIC:MODE=OREG", "CLK", "IOLDO")
ENABLE_CLOCK_TO_Q = io_path("IOLOGIC:MODE=TSREG", "CLK", "IOLTO")
OUT_SETUP, _ = setup_hold("IOLOGIC:MODE=OREG", "TXDATA0")
LUT_DELAY = {"F": io_path("SLOGICB", "A0", "F0")[1], "OFX": io_path("SLOGICB", "A0", "OFX0")[1]}

# ---------------------------------------------------------------------------
# Routed delays
# ---------------------------------------------------------------------------
def route_delay(net, cell, port):
    """Minimum and maximum delay of the routed arc to one sink, pip by pip."""
    pips = {str(item.first): item.second.pip for item in stepped(net.wires)}
    wire = str(ctx.getBelPinWire(cell.bel, port))
    low = high = 0
    steps = 0
    while True:
        if wire not in pips:
            raise RuntimeError(f"host_budget: {net.name} does not reach {cell.name}.{port}")
        pip = pips[wire]
        if pip is None or str(pip) == "":
            break
        delay = ctx.getPipDelay(pip)
        low += delay.minDelay()
        high += delay.maxDelay()
        wire = str(ctx.getPipSrcWire(pip))
        steps += 1
        if steps > 1000:
            raise RuntimeError(f"host_budget: loop in the routing of {net.name}")
    return (low / 1000.0, high / 1000.0)


def stepped(container):
    # nextpnr's containers do not support a plain for loop, so step them
    items = []
    iterator = iter(container)
    while True:
        try:
            items.append(next(iterator))
        except StopIteration:
            return items


def net_on(cell, port):
    ports = {str(item.first): item.second for item in stepped(cell.ports)}
    return ports[port].net if port in ports else None


def port_net(cell, port):
    net = net_on(cell, port)
    if net is None:
        raise RuntimeError(f"host_budget: {cell.name}.{port} is not connected")
    return net


def users(net):
    return [(user.cell, str(user.port)) for user in stepped(net.users)]


def span(values):
    return (min(value[0] for value in values), max(value[1] for value in values))


# Host and board pins, each with its PIO and I/O register cell
pins = {}
board_pins = {}
for item in stepped(ctx.cells):
    cell = item.second
    if cell.type == "TRELLIS_IO" and net_on(cell, "B") is not None:
        port = str(net_on(cell, "B").name)
        if port.startswith("host_"):
            pins[port] = cell
        elif port.startswith("trigger_") or port.startswith("led"):
            board_pins[port] = cell
if "host_clk" not in pins:
    raise RuntimeError("host_budget: no host_clk pin in the design")


def iologic_on(pio, pio_port, iologic_port):
    net = net_on(pio, pio_port)
    if net is None:
        return None
    if pio_port == "O":
        for cell, port in users(net):
            if cell.type in ("IOLOGIC", "SIOLOGIC") and port == iologic_port:
                return cell
        return None
    driver = net.driver.cell
    if driver is not None and driver.type in ("IOLOGIC", "SIOLOGIC") and str(net.driver.port) == iologic_port:
        return driver
    return None


# ---------------------------------------------------------------------------
# Clock from the host_clk pin to the I/O registers
# ---------------------------------------------------------------------------
clock_pin = pins["host_clk"]
pin_net = port_net(clock_pin, "O")
# RESET_N is a pulse of 1,024 core cycles, and SIWU_N, WAKEUP_N and GPIO
# hold constant levels, so none of them has a relation to CLK
UNTIMED = ("host_reset_n", "host_siwu_n", "host_wakeup_n", "host_gpio")
register_clocks = {}
for port, pio in pins.items():
    if port.startswith(UNTIMED):
        continue
    for pio_port, iologic_port in (("O", "PADDI"), ("IOLDO", "IOLDO"), ("IOLTO", "IOLTO")):
        iologic = iologic_on(pio, pio_port, iologic_port)
        if iologic is not None:
            clock_net = port_net(iologic, "CLK")
            register_clocks[str(iologic.name)] = (iologic, clock_net)

clock_nets = {str(net.name) for _, net in register_clocks.values()}
if len(clock_nets) != 1:
    raise RuntimeError(f"host_budget: host I/O registers on {len(clock_nets)} clock nets: {sorted(clock_nets)}")
global_net = next(iter(register_clocks.values()))[1]
buffer = global_net.driver.cell
if buffer is None or buffer.type != "DCCA":
    raise RuntimeError(f"host_budget: {global_net.name} is not driven by a global buffer")
buffer_input = port_net(buffer, "CLKI")
source = buffer_input.driver.cell

branch = span([route_delay(global_net, iologic, "CLK") for iologic, _ in register_clocks.values()])
clock_lines = [("Pad to PADDI, LVCMOS33", PAD_IN, "Trellis")]
if source is not None and str(source.name) == str(clock_pin.name):
    to_buffer = route_delay(pin_net, buffer, "CLKI")
    clock_lines.append(("Pin to global buffer", to_buffer, "routed"))
    clock_lines.append(("Global buffer to I/O registers", branch, "routed"))
    insertion = (PAD_IN[0] + to_buffer[0] + branch[0], PAD_IN[1] + to_buffer[1] + branch[1])
    clock_source = "pin through the global network"
elif source is not None and source.type == "EHXPLLL":
    pll = source
    if str(port_net(pll, "CLKI").name) != str(pin_net.name):
        raise RuntimeError("host_budget: the host PLL is not fed by the host_clk pin")
    to_pll = route_delay(pin_net, pll, "CLKI")

    # Feedback through a global buffer of its own, back to CLKFB
    feedback_net = port_net(pll, "CLKFB")
    feedback_buffer = feedback_net.driver.cell
    if feedback_buffer is None or feedback_buffer.type != "DCCA":
        raise RuntimeError(f"host_budget: PLL feedback {feedback_net.name} is not on a global buffer")
    feedback_output = str(port_net(feedback_buffer, "CLKI").driver.port)
    io_output = str(buffer_input.driver.port)
    feedback = route_delay(port_net(feedback_buffer, "CLKI"), feedback_buffer, "CLKI")
    feedback = tuple(feedback[index] + route_delay(feedback_net, pll, "CLKFB")[index] for index in (0, 1))
    io_branch = route_delay(buffer_input, buffer, "CLKI")
    io_branch = (io_branch[0] + branch[0], io_branch[1] + branch[1])

    # Output phases from the divider settings, in VCO cycles
    def parameter(name):
        params = {str(item.first): str(item.second) for item in stepped(pll.params)}
        text = params.get(name, "0").strip()
        return int(text, 2) if len(text) > 8 and set(text) <= {"0", "1"} else int(text)

    # FPHASE steps an eighth of a VCO cycle
    def lag(output):
        return parameter(output + "_CPHASE") - (parameter(output + "_DIV") - 1) + parameter(output + "_FPHASE") / 8.0

    vco_period = PERIOD * parameter("CLKI_DIV") / (parameter("CLKFB_DIV") * parameter(feedback_output + "_DIV"))
    offset = ((lag(io_output) - lag(feedback_output)) * vco_period) % PERIOD
    if offset > PERIOD / 2:
        offset -= PERIOD
    clock_lines.append(("Pin to PLL CLKI", to_pll, "routed"))
    clock_lines.append((f"{io_output} to I/O registers", io_branch, "routed"))
    clock_lines.append((f"{feedback_output} to CLKFB", feedback, "routed"))
    clock_lines.append((f"{io_output} phase from {feedback_output}", (offset, offset), "PLL setting"))
    clock_lines.append(("PLL phase error", (-PLL_PHASE_ERROR, PLL_PHASE_ERROR), "assumed"))
    insertion = (PAD_IN[0] + to_pll[0] + io_branch[0] - feedback[1] + offset - PLL_PHASE_ERROR,
                 PAD_IN[1] + to_pll[1] + io_branch[1] - feedback[0] + offset + PLL_PHASE_ERROR)
    clock_source = f"PLL {pll.bel}, feedback from {feedback_output} through the global network"
else:
    raise RuntimeError(f"host_budget: host I/O clock comes from {source.type if source else 'nothing'}")

# ---------------------------------------------------------------------------
# Pin groups
# ---------------------------------------------------------------------------
def group(prefixes):
    return [pio for port, pio in sorted(pins.items()) if any(port.startswith(p) for p in prefixes)]


def input_figures(pios):
    arcs = []
    for pio in pios:
        iologic = iologic_on(pio, "O", "PADDI")
        if iologic is None:
            raise RuntimeError(f"host_budget: input {pio.name} has no I/O register")
        arcs.append(route_delay(port_net(pio, "O"), iologic, "PADDI"))
    return span(arcs)


def output_figures(pios, pio_port, iologic_port):
    arcs = []
    for pio in pios:
        iologic = iologic_on(pio, pio_port, iologic_port)
        if iologic is None:
            raise RuntimeError(f"host_budget: {pio.name}.{pio_port} has no I/O register")
        arcs.append(route_delay(port_net(pio, pio_port), pio, pio_port))
    return span(arcs)


data_pins = group(["host_data", "host_be"])
flag_pins = group(["host_rxf_n", "host_txe_n"])
strobe_pins = group(["host_rd_n", "host_wr_n", "host_oe_n"])

routes = {
    "data in": input_figures(group(["host_data"])),
    "flags in": input_figures(flag_pins),
    "data out": output_figures(data_pins, "IOLDO", "IOLDO"),
    "data enable": output_figures(data_pins, "IOLTO", "IOLTO"),
    "strobes out": output_figures(strobe_pins, "IOLDO", "IOLDO"),
}

# ---------------------------------------------------------------------------
# Loop from the RXF_N and TXE_N registers to the strobe registers
# ---------------------------------------------------------------------------
strobe_registers = {str(iologic_on(pio, "IOLDO", "IOLDO").name) for pio in strobe_pins}


def loop_arrival(net, start, seen):
    """Latest arrival at a strobe register input, through LUTs only."""
    latest = None
    for cell, port in users(net):
        arc = route_delay(net, cell, port)[1]
        if str(cell.name) in strobe_registers:
            arrival = start + arc
        elif cell.type == "TRELLIS_COMB" and port in ("A", "B", "C", "D", "M", "FXA", "FXB", "FCI"):
            arrival = None
            for out_port in ("F", "OFX", "FCO"):
                out_net = net_on(cell, out_port)
                if out_net is not None:
                    key = (str(cell.name), out_port)
                    if key in seen:
                        continue
                    seen.add(key)
                    delay = LUT_DELAY.get(out_port, LUT_DELAY["OFX"])
                    found = loop_arrival(out_net, start + arc + delay, seen)
                    seen.discard(key)
                    if found is not None and (arrival is None or found > arrival):
                        arrival = found
        else:
            arrival = None
        if arrival is not None and (latest is None or arrival > latest):
            latest = arrival
    return latest


loop = {}
for pio in flag_pins:
    iologic = iologic_on(pio, "O", "PADDI")
    arrival = loop_arrival(port_net(iologic, "INFF"), IN_CLOCK_TO_Q[1], set())
    if arrival is None:
        raise RuntimeError(f"host_budget: {pio.name} reaches no strobe register")
    loop[str(net_on(pio, "B").name)] = arrival

# ---------------------------------------------------------------------------
# Margins
# ---------------------------------------------------------------------------
def input_margins(route):
    setup = (PERIOD + BOARD_CLOCK[0] + insertion[0]
             - (CHIP_OUT[1] + BOARD_SIGNAL[1] + PAD_IN[1] + route[1] + IN_SETUP))
    hold = (CHIP_OUT[0] + BOARD_SIGNAL[0] + PAD_IN[0] + route[0]
            - (BOARD_CLOCK[1] + insertion[1] + IN_HOLD))
    return setup, hold


def output_arrival(clock_to_q, route, pad):
    early = BOARD_CLOCK[0] + insertion[0] + clock_to_q[0] + route[0] + pad[0] + BOARD_SIGNAL[0]
    late = BOARD_CLOCK[1] + insertion[1] + clock_to_q[1] + route[1] + pad[1] + BOARD_SIGNAL[1]
    return early, late


def output_margins(clock_to_q, route, pad):
    early, late = output_arrival(clock_to_q, route, pad)
    return PERIOD - late - CHIP_SETUP, early - CHIP_HOLD


margins = [
    ("DATA, BE in (read)", input_margins(routes["data in"])),
    ("RXF_N, TXE_N in", input_margins(routes["flags in"])),
    ("DATA, BE out (write)", output_margins(OUT_CLOCK_TO_Q, routes["data out"], PAD_OUT)),
    ("RD_N, WR_N, OE_N out", output_margins(OUT_CLOCK_TO_Q, routes["strobes out"], PAD_OUT)),
]

# Bus turnaround, times at the FPGA pins from the edge that releases or drives
release = output_arrival(ENABLE_CLOCK_TO_Q, routes["data enable"], PAD_ENABLE)
turn_to_read = 2 * PERIOD + CHIP_OUT[0] + BOARD_SIGNAL[0] - release[1]
turn_to_write = 2 * PERIOD + release[0] - CHIP_RELEASE - BOARD_SIGNAL[1]

loop_slack = {name: PERIOD - arrival - OUT_SETUP for name, arrival in loop.items()}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
def pair(values):
    return f"{values[0]:6.3f} to {values[1]:6.3f} ns"


lines = [f"host clock: {clock_source}"]
for label, values, origin in clock_lines:
    lines.append(f"  {label:36s} {pair(values)}  {origin}")
lines.append(f"  {'Insertion delay, pin to I/O register':36s} {pair(insertion)}")
lines.append("I/O cells (Trellis, speed 8)")
lines.append(f"  {'Input register setup, hold':36s} {IN_SETUP:6.3f}, {IN_HOLD:.3f} ns")
lines.append(f"  {'Output register clock to IOLDO':36s} {OUT_CLOCK_TO_Q[1]:6.3f} ns")
lines.append(f"  {'Enable register clock to IOLTO':36s} {ENABLE_CLOCK_TO_Q[1]:6.3f} ns")
lines.append(f"  {'PADDO to pad, LVCMOS33':36s} {pair(PAD_OUT)}")
lines.append(f"  {'PADDT to pad, LVCMOS33':36s} {pair(PAD_ENABLE)}")
lines.append("Routed arcs between pad and I/O register")
for label, values in routes.items():
    lines.append(f"  {label:36s} {pair(values)}")
lines.append(f"Margins at 100 MHz (setup, hold), each at least {BAR:.2f} ns")
failed = []
for label, (setup, hold) in margins:
    lines.append(f"  {label:36s} {setup:6.2f} {hold:6.2f} ns")
    if setup < BAR or hold < BAR:
        failed.append(label)
lines.append(f"  {'Turnaround to read (OE_N low)':36s} {turn_to_read:6.2f} ns")
lines.append(f"  {'Turnaround to write (OE_N high)':36s} {turn_to_write:6.2f} ns")
for label, value in (("turnaround to read", turn_to_read), ("turnaround to write", turn_to_write)):
    if value < BAR:
        failed.append(label)
for name, slack in sorted(loop_slack.items()):
    lines.append(f"  {name + ' register to strobe register':36s} {slack:6.2f} ns")
    if slack < BAR:
        failed.append(name + " loop")
lines.append("Board pins, core clock at the I/O register to pad")
for port, pio in sorted(board_pins.items()):
    iologic = iologic_on(pio, "IOLDO", "IOLDO")
    if iologic is None:
        lines.append(f"  {port:36s} no output register")
        continue
    route = route_delay(port_net(pio, "IOLDO"), pio, "IOLDO")
    lines.append(f"  {port:36s} {pair((OUT_CLOCK_TO_Q[0] + route[0] + PAD_OUT[0], OUT_CLOCK_TO_Q[1] + route[1] + PAD_OUT[1]))}")
lines.append("host budget: " + ("FAIL " + ", ".join(failed) if failed else "PASS"))

with open(REPORT, "w") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join(lines))
if failed:
    raise RuntimeError(f"host_budget: margin below {BAR:.2f} ns in " + ", ".join(failed))
