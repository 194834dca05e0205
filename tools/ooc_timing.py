#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ooc_timing.py: routed clock results of out-of-context seeds
# ----------------------------------------------------------------------------
import argparse
import json
import re
import sys
from pathlib import Path

from pnr_summary import COUNTS, FINISHED, hold_violations, routed_fmax

ERROR = re.compile(r"^ERROR: .*$", re.MULTILINE)

# The log prints the report's frequency to two decimals
ROUNDING = 0.006


def clock_target(text):
    name, _, mhz = text.partition("=")
    try:
        return name, float(mhz)
    except ValueError:
        raise argparse.ArgumentTypeError(f"'{text}' is not CLOCK=MHZ") from None


def read_report(path):
    try:
        report = json.loads(path.read_text())
    except OSError:
        return None, f"no report {path}"
    except json.JSONDecodeError as error:
        return None, f"{path} is not JSON: {error}"
    if not isinstance(report, dict) or not isinstance(report.get("fmax"), dict):
        return None, f"{path} has no fmax section"
    return report, None


def cell_counts(report):
    used = []
    for cell, counts in sorted((report or {}).get("utilization", {}).items()):
        if isinstance(counts, dict) and counts.get("used"):
            used.append(f"{cell} {counts['used']}/{counts.get('available', '?')}")
    return ", ".join(used) if used else "not known"


def judge_clock(clock, target, report, logged):
    entry = report["fmax"].get(clock) if report else None
    if not isinstance(entry, dict) or not isinstance(entry.get("achieved"), (int, float)):
        return None, "FAIL, no routed frequency in the report"
    achieved = float(entry["achieved"])
    constraint = float(entry.get("constraint", 0.0))
    if clock not in logged:
        return achieved, "FAIL, no frequency line after routing in the log"
    if abs(logged[clock][0] - achieved) > ROUNDING:
        return achieved, f"FAIL, the log gives {logged[clock][0]:.2f} MHz, so the report is not this run's"
    if achieved < max(target, constraint):
        return achieved, "FAIL"
    if constraint < target - ROUNDING:
        return achieved, f"PASS, constrained at {constraint:.2f} MHz"
    return achieved, "PASS"


def summarize(stem, targets):
    log = Path(f"{stem}.log")
    failed_log = Path(f"{stem}.log.tmp")
    name = Path(stem).name

    # Only a run that nextpnr ended with 0 has its log moved into place
    if log.exists():
        text, exited = log.read_text(errors="replace"), True
    elif failed_log.exists():
        text, exited = failed_log.read_text(errors="replace"), False
    else:
        print(f"{name}: FAIL")
        print(f"  no log, neither {log} nor {failed_log}")
        return False

    lines = text.rstrip().splitlines()
    finished = bool(lines) and lines[-1].endswith(FINISHED)
    counts = COUNTS.findall(text)
    errors = ERROR.findall(text)
    error_count = int(counts[-1][1]) if counts else len(errors)
    holds = hold_violations(text)
    report, report_problem = read_report(Path(f"{stem}.json"))
    logged = routed_fmax(text)

    problems = []
    if not exited:
        problems.append(f"nextpnr exited with an error, log left as {failed_log}")
    if not finished:
        problems.append("log did not finish normally" + (f", last error: {errors[-1]}" if errors else ""))
    if error_count:
        problems.append(f"{error_count} error{'s' if error_count > 1 else ''} in the log")
    if holds:
        problems.append(f"{holds} hold violation{'s' if holds > 1 else ''}")
    if report_problem:
        problems.append(report_problem)

    results = {clock: judge_clock(clock, target, report, logged) for clock, target in targets}
    for clock in sorted(set(report["fmax"]) - set(results) if report else ()):
        problems.append(f"clock {clock} has no target")

    ok = not problems and all(verdict.startswith("PASS") for _, verdict in results.values())
    print(f"{name}: {'PASS' if ok else 'FAIL'}")
    for clock, target in targets:
        achieved, verdict = results[clock]
        figure = f"{achieved:8.2f} MHz" if achieved is not None else f"{'not known':>12}"
        print(f"  {clock:14} {figure}  target {target:7.2f}  {verdict}")
    print(f"  cells: {cell_counts(report)}")
    for problem in problems:
        print(f"  {problem}")
    return ok


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--clock", type=clock_target, action="append", required=True, metavar="CLOCK=MHZ",
                        help="a clock that must be routed at or above its target")
    parser.add_argument("seeds", nargs="+", metavar="STEM", help="seed's log and report path without suffix")
    args = parser.parse_args()

    passed = [summarize(stem, args.clock) for stem in args.seeds]
    print(f"{sum(passed)} passed, {len(passed) - sum(passed)} failed")
    sys.exit(0 if all(passed) else 1)


if __name__ == "__main__":
    main()
