#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pnr_summary.py: timing and crossing results of place-and-route seeds
# ----------------------------------------------------------------------------
import argparse
import json
import re
import sys
from pathlib import Path

from crossing_check import rtl_sources, short_name

# nextpnr prints one line per clock after placement as an estimate, and
# again after the router's last line for the routed design
FMAX = re.compile(r"Max frequency for clock\s+'([^']+)':\s+([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)")
ROUTED = re.compile(r"^Info: (Routing complete\.|Router2 time )", re.MULTILINE)
HOLD = re.compile(r"^Info: (\d+) Hold/min time violations?", re.MULTILINE)
HOLD_PATH = re.compile(r"^ERROR: Hold/min time violation for", re.MULTILINE)
COUNTS = re.compile(r"^(\d+) warnings?, (\d+) errors?\s*$", re.MULTILINE)
FINISHED = "Program finished normally."
VERDICT = re.compile(r"^crossings: (PASS|FAIL)", re.MULTILINE)
EVENT = re.compile(r"^posedge (\S+)$")


def routed_fmax(log_text):
    routed = list(ROUTED.finditer(log_text))
    if not routed:
        return {}
    results = {}
    for match in FMAX.finditer(log_text, routed[-1].end()):
        results[match.group(1)] = (float(match.group(2)), match.group(3), float(match.group(4)))
    return results


def hold_violations(log_text):
    counts = [int(match.group(1)) for match in HOLD.finditer(log_text)]
    return max(counts + [len(HOLD_PATH.findall(log_text))])


def crossing_verdict(seed_dir):
    report = seed_dir / "crossings.txt"
    if not report.exists():
        return "not run (no crossings.txt)", False
    verdicts = VERDICT.findall(report.read_text(errors="replace"))
    if not verdicts:
        return "no verdict in crossings.txt", False
    return verdicts[-1], verdicts[-1] == "PASS"


def cell_sources(seed_dir):
    routed = seed_dir / "routed.json"
    try:
        modules = json.loads(routed.read_text()).get("modules", {})
    except (OSError, json.JSONDecodeError):
        return {}
    sources = {}
    for module in modules.values():
        # A flop is named by the RTL signal that it drives where one survives
        signals = {}
        for net in module.get("netnames", {}).values():
            name = net.get("attributes", {}).get("hdlname")
            for index, bit in enumerate(net.get("bits", [])):
                if name and isinstance(bit, int):
                    signals[bit] = ".".join(name.split()) + (f"[{index}]" if len(net["bits"]) > 1 else "")
        for name, cell in module.get("cells", {}).items():
            locations = rtl_sources(cell)
            source = locations[0][1] if locations else "library cell"
            driven = [signals[bit] for port in ("Q", "F") for bit in cell.get("connections", {}).get(port, [])
                      if bit in signals]
            sources[name] = f"{source}, drives {driven[0]}" if driven else source
    return sources


# The names are printed whole, because synthesis names a cell after a chain
# of the nets around it, and a shortened name can point at the wrong flop
def worst_paths(seed_dir):
    report = seed_dir / "report.json"
    if not report.exists():
        return None, "no report.json"
    try:
        paths = json.loads(report.read_text()).get("critical_paths")
    except json.JSONDecodeError as error:
        return None, f"report.json is not JSON: {error}"
    if not isinstance(paths, list):
        return None, "report.json has no critical_paths section"
    sources = cell_sources(seed_dir)
    lines = []
    for path in paths:
        steps = path.get("path") if isinstance(path, dict) else None
        if not steps or not isinstance(path.get("from"), str) or path.get("from") != path.get("to"):
            continue
        if not EVENT.match(path["from"]):
            return None, f"unparsed clock event '{path['from']}' in critical_paths"
        try:
            total = sum(float(step["delay"]) for step in steps)
            levels = sum(step["type"] == "logic" for step in steps)
            start, end = steps[0]["from"], steps[-1]["to"]
            ends = [(start["cell"], start["port"]), (end["cell"], end["port"])]
        except (KeyError, TypeError, ValueError):
            return None, f"unparsed path of {path['from']} in critical_paths"
        lines.append(f"  worst path of {short_name(path['from'])}: {total:.2f} ns, {levels} logic levels")
        for label, (cell, port) in zip(("from", "to"), ends):
            lines.append(f"    {label:4} {cell}.{port}")
            lines.append(f"         at {sources.get(cell, 'source not known, no routed.json')}")
    if not lines:
        return None, "no clock path in critical_paths"
    return lines, None


def summarize(seed_dir, margin):
    log = seed_dir / "pnr.log"
    if not log.exists():
        print(f"{seed_dir.name}: FAIL")
        print("  no pnr.log")
        return False
    text = log.read_text(errors="replace")
    lines = text.strip().splitlines()
    finished = bool(lines) and lines[-1].endswith(FINISHED)
    counts = COUNTS.findall(text)
    errors = int(counts[-1][1]) if counts else 0
    # A clock must beat its constraint by the margin as well
    results = {clock: (fmax, status if fmax >= target * (1 + margin / 100) else "FAIL", target)
               for clock, (fmax, status, target) in routed_fmax(text).items()}
    clocks_met = bool(results) and all(status == "PASS" for _, status, _ in results.values())
    routed = (seed_dir / "routed.config").exists()
    crossings, crossings_met = crossing_verdict(seed_dir)

    # nextpnr prints the hold line only when it finds violations, so its
    # absence reads as none only in a log that finished normally
    holds = hold_violations(text)
    if not finished:
        hold = "not known, run did not finish"
    elif holds:
        hold = f"{holds} violation{'s' if holds > 1 else ''}"
    else:
        hold = "no violation reported"

    paths, path_problem = worst_paths(seed_dir)

    ok = finished and errors == 0 and holds == 0 and clocks_met and routed and crossings_met \
        and paths is not None
    print(f"{seed_dir.name}: {'PASS' if ok else 'FAIL'}")
    for clock, (fmax, status, target) in sorted(results.items()):
        print(f"  {clock:40} {fmax:8.2f} MHz  target {target * (1 + margin / 100):8.2f}  {status}")
    if not results:
        print("  no clock results after routing")
    print(f"  hold: {hold}")
    print("\n".join(paths) if paths else f"  worst paths: not known, {path_problem}")
    print(f"  crossings: {crossings}")
    print(f"  errors: {errors}, routed.config {'written' if routed else 'missing'}, "
          f"{'finished normally' if finished else 'did not finish'}")
    return ok


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--margin", type=float, default=0.0, metavar="PERCENT",
                        help="frequency margin above every clock constraint")
    parser.add_argument("seeds", nargs="+", type=Path, metavar="SEED_DIR")
    args = parser.parse_args()
    passed = [summarize(seed_dir, args.margin) for seed_dir in args.seeds]

    # The committed seed comes first and must pass with one of the others
    committed, others = passed[0], passed[1:]
    good = committed and (any(others) or not others)
    print(f"{sum(passed)} passed, {len(passed) - sum(passed)} failed")
    sys.exit(0 if good else 1)


if __name__ == "__main__":
    main()
