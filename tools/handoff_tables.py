#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# handoff_tables.py: pin, bank and PLL tables of the hand-off
# ----------------------------------------------------------------------------
import argparse
import difflib
import re
import sys
import textwrap
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from pinplan import IODB, PACKAGE, load_pins, port_bits  # noqa: E402

LPF = "constraints/dunbar_top.lpf"
TOP = "rtl/fpga/dunbar_top.sv"
CLOCKS = "rtl/fpga/dunbar_clocks.sv"
PINS_RST = "doc/handoff/pins.rst"
PLLS_RST = "doc/handoff/plls.rst"

VCCIO = {"LVCMOS33": "3.3 V", "LVTTL33": "3.3 V", "LVCMOS25": "2.5 V",
         "LVCMOS18": "1.8 V", "LVCMOS15": "1.5 V", "LVCMOS12": "1.2 V"}

# EHXPLLL limits of the ECP5 family datasheet, in MHz
PFD_RANGE = (3.125, 400.0)
VCO_RANGE = (400.0, 800.0)
OUTPUT_MAX = 400.0

# Pins that reach each PLL site's CLKI on dedicated routing, by database
# function, as found by a search of nextpnr-ecp5's routing graph back from
# CLKI (five pips through the reference clock select). No pin reaches two
# sites, and every other input comes from the fabric or a global net.
DEDICATED_INPUTS = {
    "X1/Y4/EHXPLL_UL":    ("ULC_GPLL0T_IN", "ULC_GPLL1T_IN", "PCLKT7_0", "PCLKT7_1", "PCLKT0_0", "PCLKT0_1"),
    "X125/Y4/EHXPLL_UR":  ("URC_GPLL0T_IN", "URC_GPLL1T_IN", "PCLKT2_0", "PCLKT2_1", "PCLKT1_0", "PCLKT1_1"),
    "X2/Y94/EHXPLL_LL":   ("LLC_GPLL0T_IN", "PCLKT6_0", "PCLKT6_1"),
    "X124/Y94/EHXPLL_LR": ("LRC_GPLL0T_IN", "PCLKT3_0", "PCLKT3_1"),
}


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_lpf(path):
    """Sites, I/O types, frequencies and constraint groups of an LPF."""
    locate, io_type, frequency, group_of = {}, {}, {}, {}
    group = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        title = re.fullmatch(r"#\s+([A-Z][\w ]*)", line.strip())
        if title:
            group = title.group(1)
            continue
        statement = line.split("#", 1)[0].strip()
        if not statement:
            continue
        match = re.fullmatch(r'LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"\s*;', statement)
        if match:
            locate[match.group(1)] = match.group(2)
            group_of[match.group(1)] = group
            continue
        match = re.fullmatch(r'IOBUF\s+PORT\s+"([^"]+)"\s+IO_TYPE=(\w+)\s*;', statement)
        if match:
            io_type[match.group(1)] = match.group(2)
            continue
        match = re.fullmatch(r'FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([0-9.]+)\s+MHZ\s*;', statement)
        if match:
            frequency[match.group(2)] = (match.group(1), float(match.group(3)))
            continue
        raise InputError(f"{path}:{number}: not understood: {statement}")
    if not locate:
        raise InputError(f"{path}: no LOCATE statements")
    return locate, io_type, frequency, group_of


def module_text(path, module):
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    match = re.search(rf"\bmodule\s+{module}\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise InputError(f"{path}: no module {module}")
    return match.group(1)


def top_ports(path):
    """Direction and width of each synthesized port of the top module."""
    header = module_text(path, "dunbar_top").split(");", 1)[0]
    header = re.sub(r"`ifdef\s+SIMULATION.*?`endif", "", header, flags=re.S)
    ports = {}
    for match in re.finditer(r"\b(input|output|inout)\s+(?:logic|wire)?\s*"
                             r"(?:\[(\d+):(\d+)\])?\s*(\w+)", header):
        direction, high, low, name = match.groups()
        width = int(high) - int(low) + 1 if high else 1
        ports[name] = (direction, width)
    if not ports:
        raise InputError(f"{path}: no ports in dunbar_top")
    return ports


def connections(text):
    """Named port connections of an instance body, .port shorthand included."""
    result = {}
    for match in re.finditer(r"\.(\w+)\s*(?:\(\s*([^()]*?)\s*\))?\s*(?=[,)]|$)", text):
        port, net = match.groups()
        result[port] = port if net is None else net
    return result


def read_plls(clocks_path, top_path):
    """EHXPLLL instances with their parameters and top-level net names."""
    text = module_text(clocks_path, "dunbar_clocks")
    text = re.sub(r"`ifdef\s+SIMULATION.*?`else", "", text, flags=re.S)
    top_text = module_text(top_path, "dunbar_top")
    instance = re.search(r"\bdunbar_clocks\s+\w+\s*\((.*?)\);", top_text, re.S)
    if not instance:
        raise InputError(f"{top_path}: no dunbar_clocks instance")
    top_net = connections(instance.group(1))

    # A PLL output that reaches the logic through a global buffer takes the
    # name of the buffer's output, which is the constrained net
    buffered = {}
    for ports in re.findall(r"\bDCCA\s+\w+\s*\((.*?)\);", text, re.S):
        wiring = connections(ports)
        if "CLKI" in wiring and "CLKO" in wiring:
            buffered[wiring["CLKI"]] = wiring["CLKO"]

    plls = []
    pattern = re.compile(r"((?:\(\*[^*]*\*\)\s*)*)EHXPLLL\s*#\((.*?)\)\s*(\w+)\s*\((.*?)\);", re.S)
    for attributes, parameters, name, ports in pattern.findall(text):
        params = {key: value.strip('"') for key, value in
                  re.findall(r"\.(\w+)\s*\(\s*(\"[^\"]*\"|\d+)\s*\)", parameters)}
        attrs = dict(re.findall(r"(\w+)\s*=\s*\"([^\"]*)\"", attributes))
        wiring = connections(ports)
        buffer_input = {output: source for source, output in buffered.items()}.get(wiring.get("CLKI"))
        outputs = {port: buffered.get(net, net) if port.startswith("CLKO") else net
                   for port, net in wiring.items()}
        plls.append({"name": name, "params": params, "attrs": attrs,
                     "ports": {port: top_net.get(net, net) for port, net in outputs.items()},
                     "global_input": top_net.get(buffer_input, buffer_input)})
    if not plls:
        raise InputError(f"{clocks_path}: no EHXPLLL instance")
    return plls


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def simple_table(header, rows, wrap=None):
    """An RST simple table; the last column may wrap onto continuation lines."""
    lines_of = []
    for row in rows:
        cells = [str(cell) for cell in row]
        if wrap and len(cells[-1]) > wrap:
            items, parts, current = cells[-1].split(", "), [], ""
            for item in items:
                if current and len(current) + 2 + len(item) > wrap:
                    parts.append(current + ",")
                    current = item
                else:
                    current = f"{current}, {item}" if current else item
            parts.append(current)
            lines_of.append([cells[:-1] + [parts[0]]] +
                            [[""] * (len(cells) - 1) + [part] for part in parts[1:]])
        else:
            lines_of.append([cells])
    every = [header] + [line for lines in lines_of for line in lines]
    widths = [max(len(line[column]) for line in every) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def render(line):
        return "  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip()

    out = [rule, render(header), rule]
    out += [render(line) for lines in lines_of for line in lines]
    out.append(rule)
    return "\n".join(out)


def banner(name, description, sources):
    return "\n".join([
        ".. " + "-" * 76,
        f".. {name}: {description}",
        ".. " + "-" * 76,
        ".. Generated by tools/handoff_tables.py from",
        *[f"..   {source}" for source in sources],
        ".. make test compares this file with what the generator gives, so run make",
        ".. handoff-tables-update after a change to any of them.",
        "",
    ])


def section(title, intro, header, rows, wrap=None):
    """A numbered subsection holding one table and the sentence before it."""
    return "\n".join([title, "-" * len(title), "", textwrap.fill(intro, 78), "",
                      simple_table(header, rows, wrap), ""])


def bit_range(bits):
    indices = [int(re.search(r"\[(\d+)\]", bit).group(1)) for bit in bits]
    low, high = min(indices), max(indices)
    if len(indices) != high - low + 1:
        return ", ".join(str(index) for index in indices)
    return str(low) if low == high else f"{low} to {high}"


def side(info, extent):
    if info["row"] == 0:
        return "top"
    if info["col"] == 0:
        return "left"
    if info["col"] == extent["col"]:
        return "right"
    return "bottom"


def pin_tables(pins, lpf, ports):
    locate, io_type, frequency, group_of = lpf

    # Every synthesized port bit has a site, and every site a port bit
    bit_port = {}
    for port, (_, width) in ports.items():
        for bit in port_bits(port, width):
            bit_port[bit] = port
    for bit in bit_port:
        if bit not in locate:
            raise InputError(f"{bit}: no LOCATE")
        if locate[bit] not in pins:
            raise InputError(f"{bit}: {locate[bit]} is not a {PACKAGE} pin")
        if bit not in io_type:
            raise InputError(f"{bit}: no IO_TYPE")
        if io_type[bit] not in VCCIO:
            raise InputError(f"{bit}: IO_TYPE {io_type[bit]} has no VCCIO in this script")
    for bit in locate:
        if bit not in bit_port:
            raise InputError(f"{bit}: located but not a port of dunbar_top")
    sites = list(locate.values())
    for site in sorted({site for site in sites if sites.count(site) > 1}):
        raise InputError(f"site {site} used twice")

    extent = {"row": max(info["row"] for info in pins.values()),
              "col": max(info["col"] for info in pins.values())}
    order = {bit: index for index, bit in enumerate(locate)}
    used_by_site = {site: bit for bit, site in locate.items()}
    banks = sorted({info["bank"] for info in pins.values()})
    text = []

    # Banks
    rows = []
    for bank in banks:
        bank_pins = [name for name, info in pins.items() if info["bank"] == bank]
        used = [used_by_site[name] for name in bank_pins if name in used_by_site]
        standards = sorted({io_type[bit] for bit in used})
        voltages = sorted({VCCIO[standard] for standard in standards})
        if len(voltages) > 1:
            raise InputError(f"bank {bank}: standards {standards} need different VCCIO")
        groups = []
        for bit in sorted(used, key=order.get):
            group = bit_port[bit] if group_of[bit] == "Clock pins" else group_of[bit]
            if group not in groups:
                groups.append(group)
        sides = sorted({side(pins[name], extent) for name in bank_pins})
        rows.append([bank, ", ".join(sides), voltages[0] if voltages else "not set",
                     len(bank_pins), len(used), len(bank_pins) - len(used),
                     ", ".join(groups) if groups else "none"])
    text.append(section("1.1 Banks",
                        f"The banks of the {PACKAGE} package are given in the following "
                        "table, with the supply that the pins placed in each bank call for.",
                        ["Bank", "Side", "VCCIO", "Pins", "Used", "Free", "Signals"], rows))

    # Signals
    rows = []
    for port, (direction, width) in sorted(ports.items(), key=lambda item: min(
            order[bit] for bit in port_bits(item[0], item[1][1]))):
        bits = port_bits(port, width)
        by_bank = {}
        for bit in bits:
            by_bank.setdefault(pins[locate[bit]]["bank"], []).append(bit)
        if len(by_bank) == 1 or width == 1:
            where = ", ".join(str(bank) for bank in by_bank)
        else:
            where = ", ".join(f"{bank} (bits {bit_range(group)})" for bank, group in by_bank.items())
        standards = sorted({io_type[bit] for bit in bits})
        rows.append([port, direction, width, ", ".join(standards), group_of[bits[0]], where])
    text.append(section("1.2 Signals",
                        "The top-level signals are given in the following table in the "
                        "order of the constraints file.",
                        ["Signal", "Direction", "Width", "Standard", "Group", "Bank"], rows))

    # Clock pins
    rows = []
    for name, (kind, mhz) in frequency.items():
        if kind != "PORT":
            continue
        if name not in locate:
            raise InputError(f"{name}: FREQUENCY PORT without LOCATE")
        info = pins[locate[name]]
        rows.append([name, locate[name], info["bank"], info["function"] or "none",
                     f"{mhz:.3f} MHz", io_type[name]])
    if not rows:
        raise InputError("no FREQUENCY PORT statement")
    text.append(section("1.3 Clock pins",
                        "The clock inputs and their dedicated pin functions are given in "
                        "the following table.",
                        ["Signal", "Pin", "Bank", "Function", "Constraint", "Standard"], rows))

    # Pins
    rows = []
    for bit in sorted(locate, key=lambda bit: (pins[locate[bit]]["bank"], order[bit])):
        info = pins[locate[bit]]
        rows.append([locate[bit], info["bank"], bit, ports[bit_port[bit]][0],
                     info["function"] or ""])
    text.append(section("1.4 Pins",
                        "Every pin in use is given in the following table, by bank.",
                        ["Pin", "Bank", "Signal", "Direction", "Function"], rows))

    # Free pins
    rows = []
    for bank in banks:
        free = sorted((name for name, info in pins.items()
                       if info["bank"] == bank and name not in used_by_site),
                      key=lambda name: (pins[name]["row"], pins[name]["col"], pins[name]["pio"]))
        special = [f"{name} ({pins[name]['function']})" for name in free if pins[name]["function"]]
        plain = [name for name in free if not pins[name]["function"]]
        rows.append([bank, len(free), ", ".join(plain + special) or "none"])
    text.append(section("1.5 Free pins",
                        "The pins left free are given in the following table, pins with a "
                        "dedicated function last, with that function.",
                        ["Bank", "Free", "Pins"], rows, wrap=64))
    return "\n".join(text)


def pll_figures(pll, frequency):
    params, ports = pll["params"], pll["ports"]

    def number(key):
        if key not in params:
            raise InputError(f"{pll['name']}: no {key}")
        return int(params[key])

    source = ports.get("CLKI")
    if source not in frequency:
        raise InputError(f"{pll['name']}: CLKI net {source} has no FREQUENCY")
    f_in = frequency[source][1]
    feedback = params.get("FEEDBK_PATH", "CLKOP")
    feedback_output = {"CLKOP": "CLKOP", "INT_OP": "CLKOP", "CLKOS": "CLKOS", "INT_OS": "CLKOS",
                       "CLKOS2": "CLKOS2", "INT_OS2": "CLKOS2", "CLKOS3": "CLKOS3",
                       "INT_OS3": "CLKOS3"}.get(feedback)
    if feedback_output is None:
        raise InputError(f"{pll['name']}: feedback path {feedback} not handled")
    pfd = f_in / number("CLKI_DIV")
    vco = pfd * number("CLKFB_DIV") * number(f"{feedback_output}_DIV")
    if not PFD_RANGE[0] <= pfd <= PFD_RANGE[1]:
        raise InputError(f"{pll['name']}: PFD {pfd:.3f} MHz outside {PFD_RANGE}")
    if not VCO_RANGE[0] <= vco <= VCO_RANGE[1]:
        raise InputError(f"{pll['name']}: VCO {vco:.3f} MHz outside {VCO_RANGE}")

    outputs = []
    for output in ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3"):
        net = ports.get(output, "")
        enabled = params.get(f"{output}_ENABLE", "ENABLED" if output == "CLKOP" else "DISABLED")
        if not net or enabled != "ENABLED":
            continue
        divide = number(f"{output}_DIV")
        coarse = number(f"{output}_CPHASE")
        fine = int(params.get(f"{output}_FPHASE", "0"))
        mhz = vco / divide
        if mhz > OUTPUT_MAX:
            raise InputError(f"{pll['name']}: {output} {mhz:.3f} MHz above {OUTPUT_MAX}")

        # One coarse step is one VCO cycle, one fine step an eighth of it
        degrees = (coarse - (divide - 1) + fine / 8) * 360 / divide
        if net in frequency and abs(frequency[net][1] - mhz) > 0.001:
            raise InputError(f"{net}: FREQUENCY {frequency[net][1]} MHz, the PLL gives {mhz:.3f}")
        # An output used only as the feedback clock drives no logic
        if net not in frequency and net != ports.get("CLKFB"):
            raise InputError(f"{net}: no FREQUENCY constraint")
        outputs.append((output, net, divide, coarse, fine, mhz, degrees))
    return f_in, pfd, vco, feedback, outputs


def dynamic_phase(pll, vco, outputs):
    """Step and port nets of a PLL whose dynamic phase ports are enabled."""
    ports = pll["ports"]
    enabled = pll["params"].get("DPHASE_SOURCE", "DISABLED") == "ENABLED"
    step = ports.get("PHASESTEP", "")
    tied = not step or re.fullmatch(r"\d*'[bdh]\w+|\d+", step) is not None
    if enabled and tied:
        raise InputError(f"{pll['name']}: DPHASE_SOURCE ENABLED with PHASESTEP tied to '{step}'")
    if not enabled and not tied:
        raise InputError(f"{pll['name']}: PHASESTEP driven by {step} with DPHASE_SOURCE DISABLED")
    if not enabled:
        return None

    # A step is an eighth of the VCO period, so an output of divide N has 8N
    steps = ", ".join(f"{output} {8 * divide}" for output, _, divide, *_ in outputs)
    select = " ".join(ports.get(port, "open") for port in ("PHASESEL1", "PHASESEL0"))
    return [pll["name"], f"{1e6 / vco / 8:g}", steps, step, ports.get("PHASEDIR", "open"),
            select, ports.get("PHASELOADREG", "open")]


def input_path(pll, pins, locate):
    """Site and route of a PLL's input: a dedicated pin or a global net."""
    site = pll["attrs"].get("BEL")
    if site not in DEDICATED_INPUTS:
        raise InputError(f"{pll['name']}: no BEL attribute naming a PLL site")
    source = pll["ports"].get("CLKI")
    if pll["global_input"]:
        return site, f"global net from {pll['global_input']}"
    pin = locate.get(source)
    if pin is None:
        raise InputError(f"{pll['name']}: CLKI net {source} is neither a pin nor a global buffer output")
    function = pins[pin]["function"]
    if function not in DEDICATED_INPUTS[site]:
        raise InputError(f"{pll['name']}: pin {pin} ({function or 'no function'}) has no dedicated route to {site}")
    return site, f"dedicated from {pin} ({function})"


def pll_tables(plls, frequency, pins, locate):
    pll_rows, output_rows, site_rows, phase_rows = [], [], [], []
    for pll in plls:
        site_rows.append([pll["name"], *input_path(pll, pins, locate)])
        f_in, pfd, vco, feedback, outputs = pll_figures(pll, frequency)
        phase = dynamic_phase(pll, vco, outputs)
        if phase:
            phase_rows.append(phase)
        pll_rows.append([pll["name"], pll["ports"]["CLKI"], f"{f_in:.3f}", pll["params"]["CLKI_DIV"],
                         pll["params"]["CLKFB_DIV"], feedback, f"{pfd:.3f}", f"{vco:.3f}",
                         pll["ports"].get("LOCK", "none")])
        for output, net, divide, coarse, fine, mhz, degrees in outputs:
            output_rows.append([pll["name"], output, net, divide, coarse, fine,
                                f"{mhz:.3f}", f"{degrees:g}"])
    return "\n".join([
        "Each PLL is placed by its BEL attribute. The sites and the route of each",
        "input are given in the following table.",
        "",
        simple_table(["PLL", "Site", "Input path"], site_rows),
        "",
        "The PLLs are given in the following table, with the frequencies in MHz that",
        "their parameters give. The VCO runs at the input frequency divided by",
        "CLKI_DIV and multiplied by CLKFB_DIV and by the divide of the feedback output.",
        "",
        simple_table(["PLL", "Input", "Input MHz", "CLKI_DIV", "CLKFB_DIV", "Feedback",
                      "PFD", "VCO", "Lock"], pll_rows),
        "",
        "Their outputs are given in the following table. The phase is in degrees of",
        "the output period, and a coarse phase of one less than the divide is zero.",
        "",
        simple_table(["PLL", "Output", "Net", "DIV", "CPHASE", "FPHASE", "MHz", "Phase"],
                     output_rows),
        "",
        *(["The PLLs whose dynamic phase ports are enabled (DPHASE_SOURCE ENABLED) are",
           "given in the following table, with the nets on their ports. A step is an",
           "eighth of the VCO period, and each output's cycle holds eight steps for every",
           "VCO cycle of its divide.",
           "",
           simple_table(["PLL", "Step ps", "Steps a cycle", "PHASESTEP", "PHASEDIR",
                         "PHASESEL1 PHASESEL0", "PHASELOADREG"], phase_rows),
           ""] if phase_rows else
          ["No PLL has its dynamic phase ports enabled.", ""]),
    ])


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def generate(args):
    pins = load_pins(args.iodb)
    lpf = read_lpf(args.lpf)
    ports = top_ports(args.top)
    plls = read_plls(args.clocks, args.top)
    return {
        args.pins: banner("pins.rst", "pin and bank tables of dunbar_top",
                          [args.lpf, args.top, "the Trellis database (iodb.json)"]) + "\n" +
                   pin_tables(pins, lpf, ports),
        args.plls: banner("plls.rst", "PLL settings of dunbar_clocks",
                          [args.clocks, args.top, args.lpf]) + "\n" +
                   pll_tables(plls, lpf[2], pins, lpf[0]),
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--iodb", default=IODB)
    parser.add_argument("--lpf", default=LPF)
    parser.add_argument("--top", default=TOP)
    parser.add_argument("--clocks", default=CLOCKS)
    parser.add_argument("--pins", default=PINS_RST)
    parser.add_argument("--plls", default=PLLS_RST)
    mode = parser.add_mutually_exclusive_group(required=True)
    mode.add_argument("--write", action="store_true")
    mode.add_argument("--check", action="store_true")
    args = parser.parse_args()

    try:
        tables = generate(args)
    except (InputError, OSError, KeyError, ValueError) as error:
        print(f"handoff_tables: {error}")
        print("tables: 0 passed, 1 failed")
        return 1

    if args.write:
        for path, text in tables.items():
            Path(path).parent.mkdir(parents=True, exist_ok=True)
            Path(path).write_text(text)
            print(f"handoff_tables: wrote {path}")
        return 0

    passed = failed = 0
    for path, text in tables.items():
        committed = Path(path).read_text() if Path(path).exists() else ""
        if committed == text:
            passed += 1
            print(f"handoff_tables: {path} matches")
            continue
        failed += 1
        print(f"handoff_tables: {path} differs from the generator output")
        sys.stdout.writelines(difflib.unified_diff(
            committed.splitlines(True), text.splitlines(True), path, "generated", n=1))
    print(f"tables: {passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
