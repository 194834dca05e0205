#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# crossing_check.py: routed clock crossings against their bounds
# ----------------------------------------------------------------------------
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

SYNCHRONIZERS = ("rtl/fpga/dunbar_sync.sv", "rtl/fpga/dunbar_reset_sync.sv")
POINTER_SYNC = "rtl/fpga/dunbar_sync.sv"

# The first flop of each synchronizer, as the RTL signal it drives and the
# bit of that signal (None for every bit)
FIRST_FLOPS = {"rtl/fpga/dunbar_sync.sv": ("meta", None),
               "rtl/fpga/dunbar_reset_sync.sv": ("stages", 0)}
DATA_PORTS = ("DI", "M")

# The gray pointers of the crossing FIFOs pass through dunbar_sync. Their bits
# leave flops on one edge, so the skew between two bits is at most the larger
# arrival. Every arc into dunbar_sync is held below 10 ns, which bounds it.
SKEW_BOUND_NS = 10.0

EVENT = re.compile(r"^(posedge|negedge) (\S+)$")
ASYNC = "<async>"
LIBRARY = "/share/yosys/"


class CheckError(Exception):
    pass


def load_json(path):
    if not path.exists():
        raise CheckError(f"missing file {path}")
    try:
        return json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise CheckError(f"{path} is not JSON: {error}")


def clock_of(event):
    match = EVENT.match(event)
    return match.group(2) if match else None


def short_name(event):
    if event == ASYNC:
        return "pin"
    edge, clock = EVENT.match(event).groups()
    clock = clock.removeprefix("$glbnet$").removesuffix("$TRELLIS_IO_IN")
    return clock if edge == "posedge" else f"{clock} (negedge)"


def rtl_sources(cell):
    src = cell.get("attributes", {}).get("src", "")
    files = []
    for location in src.split("|"):
        path = location.rsplit(":", 1)[0]
        if path and LIBRARY not in path:
            files.append((path, location))
    return files


def synchronizer_of(cell):
    if cell.get("type") != "TRELLIS_FF":
        return None
    found = set()
    for path, _ in rtl_sources(cell):
        matched = [sync for sync in SYNCHRONIZERS if path.endswith(sync)]
        if not matched:
            return None
        found.update(matched)
    return found.pop() if len(found) == 1 else None


def first_flops(module):
    """Flops that drive the first stage signal of a synchronizer, found by the
    RTL name of the net, because a flop merged with another keeps that net
    but not a source list of the synchronizer alone"""
    stages = {}
    for name, net in module.get("netnames", {}).items():
        hdlname = net.get("attributes", {}).get("hdlname", "").split()
        for sync, (signal, bit) in FIRST_FLOPS.items():
            if hdlname and hdlname[-1] == signal:
                for index, value in enumerate(net.get("bits", [])):
                    if isinstance(value, int) and bit in (None, index):
                        stages[value] = (" ".join(hdlname[:-1]) or "(top)", sync)
    found = {}
    for name, cell in module["cells"].items():
        if cell.get("type") != "TRELLIS_FF":
            continue
        for value in cell.get("connections", {}).get("Q", []):
            instance, sync = stages.get(value, (None, None))
            if sync and any(path.endswith(sync) for path, _ in rtl_sources(cell)):
                found[name] = (instance, sync)
    return found


def periods(report):
    result = {}
    for clock, figures in report["fmax"].items():
        constraint = figures.get("constraint") if isinstance(figures, dict) else None
        if not isinstance(constraint, (int, float)) or constraint <= 0:
            raise CheckError(f"clock {clock} has no constraint in the fmax section")
        result[clock] = 1000.0 / constraint
    return result


def parse_arc(net, endpoint):
    delay = endpoint.get("delay")
    fields = (endpoint.get("cell"), endpoint.get("port"), endpoint.get("event"))
    if not all(isinstance(field, str) for field in fields) \
            or not isinstance(delay, list) or len(delay) != 2 \
            or not all(isinstance(value, (int, float)) for value in delay):
        return None
    if endpoint["event"] != ASYNC and clock_of(endpoint["event"]) is None:
        return None
    return {"net": net["net"], "launch": net["event"], "capture": endpoint["event"],
            "cell": endpoint["cell"], "port": endpoint["port"], "max": float(delay[1])}


def check(seed_dir):
    report = load_json(seed_dir / "report.json")
    routed = load_json(seed_dir / "routed.json")
    for section in ("fmax", "detailed_net_timings"):
        if section not in report:
            raise CheckError(f"report.json has no {section} section "
                             "(nextpnr needs --report with --detailed-timing-report)")
    modules = routed.get("modules", {})
    if len(modules) != 1:
        raise CheckError(f"routed.json holds {len(modules)} modules, expected one")
    module = next(iter(modules.values()))
    cells = module.get("cells")
    if not cells:
        raise CheckError("routed.json has no cells")
    clock_periods = periods(report)
    firsts = first_flops(module)
    if any(synchronizer_of(cell) for cell in cells.values()) and not firsts:
        raise CheckError("no synchronizer's first flop found by its signal name in routed.json")

    # Crossing arcs
    problems = []
    arcs = []
    pin_arcs = 0
    for net in report["detailed_net_timings"]:
        if not isinstance(net, dict) or not isinstance(net.get("event"), str) \
                or not isinstance(net.get("net"), str) or not isinstance(net.get("endpoints"), list):
            problems.append(f"unparsed net entry: {json.dumps(net)[:120]}")
            continue
        if net["event"] != ASYNC and clock_of(net["event"]) is None:
            problems.append(f"unparsed launch event '{net['event']}' on net {net['net']}")
            continue
        for endpoint in net["endpoints"]:
            arc = parse_arc(net, endpoint) if isinstance(endpoint, dict) else None
            if arc is None:
                problems.append(f"unparsed endpoint on net {net['net']}: {json.dumps(endpoint)[:120]}")
            elif arc["capture"] != arc["launch"]:
                arcs.append(arc)

    # Bounds
    groups = defaultdict(list)
    for arc in arcs:
        cell = cells.get(arc["cell"])
        target = f"{arc['cell']}.{arc['port']} on net {arc['net']}"
        if cell is None:
            problems.append(f"{target}: cell not in routed.json")
            continue

        # Arcs into an output pad leave the device and belong to the interface
        # budgets, so they are counted here but not judged
        if arc["capture"] == ASYNC:
            if cell.get("type") == "TRELLIS_IO":
                pin_arcs += 1
            else:
                problems.append(f"{target}: captured by no clock in a {cell.get('type')} cell")
            continue

        sync = synchronizer_of(cell)
        sources = rtl_sources(cell)
        arc["source"] = sources[0][1] if sources else "no source"
        # Cell names come from nets that synthesis picked, so the instance can
        # be the one the flop drives. The source column names the flop itself.
        arc["instance"] = arc["cell"].rsplit(".", 1)[0] if "." in arc["cell"] else "(top)"
        period = clock_periods.get(clock_of(arc["capture"]))
        if period is None:
            problems.append(f"{target}: clock of '{arc['capture']}' has no constraint in report.json")
            continue
        arc["bound"] = min(period, SKEW_BOUND_NS) if sync == POINTER_SYNC else period
        groups[(short_name(arc["launch"]), short_name(arc["capture"]), arc["instance"],
                arc["source"])].append(arc)
        if sync is None:
            problems.append(f"{target}: {short_name(arc['launch'])} to {short_name(arc['capture'])} "
                            f"into {cell.get('type')} at {arc['source']}, not a synchronizer")
        elif arc["max"] >= arc["bound"]:
            problems.append(f"{target}: {arc['max']:.2f} ns, over its {arc['bound']:.2f} ns bound")

    # Report
    rows = [(*key, len(group), max(arc["max"] for arc in group), min(arc["bound"] for arc in group))
            for key, group in sorted(groups.items())]
    widths = [max([len(title)] + [len(row[column]) for row in rows])
              for column, title in enumerate(("From", "To", "Receiving instance", "Source"))]
    print(f"Clock crossings of {seed_dir}")
    print()
    print(f"{'From':{widths[0]}}  {'To':{widths[1]}}  {'Receiving instance':{widths[2]}}  "
          f"{'Source':{widths[3]}}  Arcs  Max ns  Bound ns")
    for source, capture, instance, location, count, worst, bound in rows:
        print(f"{source:{widths[0]}}  {capture:{widths[1]}}  {instance:{widths[2]}}  "
              f"{location:{widths[3]}}  {count:4d}  {worst:6.2f}  {bound:8.2f}")
    print()
    # First flops. Every path from the first flop of a synchronizer is timed
    # in its own clock, and it may only reach the second flop of the same
    # synchronizer, because anything else would use a value that can still be
    # metastable. nextpnr reports only the last net of a path, so the sinks
    # are taken from the routed netlist.
    sinks = defaultdict(list)
    for name, cell in cells.items():
        directions = cell.get("port_directions", {})
        for port, bits in cell.get("connections", {}).items():
            if directions.get(port) not in ("input", "output", "inout"):
                problems.append(f"{name}.{port}: no port direction in routed.json")
            elif directions[port] != "output":
                for value in bits:
                    if isinstance(value, int):
                        sinks[value].append((name, port))
    first_paths = 0
    for name, (instance, sync) in sorted(firsts.items()):
        flop = cells[name]
        for value in flop["connections"].get("Q", []):
            for sink, port in sinks.get(value, []):
                first_paths += 1
                cell = cells[sink]
                second = cell.get("type") == "TRELLIS_FF" and port in DATA_PORTS and sink not in firsts \
                    and cell["connections"].get("CLK") == flop["connections"].get("CLK") \
                    and synchronizer_of(cell) == sync
                if not second:
                    problems.append(f"{name} leaves the first flop of synchronizer {instance} for "
                                    f"{sink}.{port} ({cell.get('type')}), not its second flop")

    judged = sum(len(group) for group in groups.values())
    print(f"crossing arcs: {judged} in {len(groups)} groups, {pin_arcs} more to output pins not judged")
    print(f"synchronizer first flops: {len(firsts)}, driving {first_paths} inputs")
    if all(arc["capture"] == ASYNC for arc in arcs):
        problems.append("no clock crossing found")
    return problems


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: crossing_check.py SEED_DIR")
    try:
        problems = check(Path(sys.argv[1]))
    except CheckError as error:
        problems = [str(error)]
    for problem in problems:
        print(f"FAIL {problem}")
    print(f"crossings: {'FAIL' if problems else 'PASS'}")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
