#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ooc_timing_test.py: out-of-context recipe against a stand-in nextpnr
# ----------------------------------------------------------------------------
import argparse
import os
import re
import shutil
import subprocess
from pathlib import Path

from timing_probes import run_cases

CASE_DIR = Path("tests/cases/ooc")
TIMEOUT = 120

# Each case gives the log and report that the stand-in writes, its exit
# status, whether the seed's log must then be in place, and a line expected
# of make lane-ooc. Only the routed case may pass.
CASES = {
    "routed": ("routed.log", "routed.json", 0, True, r"^seed1: PASS$"),
    "cut_route": ("cut_route.log", "routed.json", 0, True,
                  r"^  log did not finish normally, last error: ERROR: Failed to route design$"),
    "cut_route_exit": ("cut_route.log", None, 255, False,
                       r"^  nextpnr exited with an error, log left as .*seed1\.log\.tmp$"),
    "missing_clock": ("missing_clock.log", "routed.json", 0, True,
                      r"^  clk .* FAIL, no frequency line after routing in the log$"),
    "exit_status": ("routed.log", "routed.json", 1, False,
                    r"^  nextpnr exited with an error, log left as .*seed1\.log\.tmp$"),
    "slow": ("slow.log", "slow.json", 1, False, r"^  clk +72\.84 MHz  target   75\.00  FAIL$"),
    "stale_report": ("routed.log", "slow.json", 0, True,
                     r"^  clk .* FAIL, the log gives 89\.42 MHz, so the report is not this run's$"),
}


def run_case(name, work):
    log, report, status, kept, pattern = CASES[name]
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    # The netlist only has to be newer than its sources, so that make does
    # not synthesize it
    (work / "vcc_lane.json").write_text("{}\n")

    environment = dict(os.environ,
                       PATH=f"{(CASE_DIR / 'bin').resolve()}{os.pathsep}{os.environ['PATH']}",
                       OOC_STUB_LOG=str((CASE_DIR / log).resolve()),
                       OOC_STUB_REPORT=str((CASE_DIR / report).resolve()) if report else "",
                       OOC_STUB_EXIT=str(status))
    environment.pop("MAKEFLAGS", None)
    environment.pop("MFLAGS", None)
    command = ["make", "--no-print-directory", "lane-ooc", f"LANE_OOC={work}", "LANE_SEEDS=1"]
    try:
        result = subprocess.run(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=TIMEOUT)
        output, code = result.stdout, result.returncode
    except subprocess.TimeoutExpired:
        output, code = "", "timed out"
    (work / "make.out").write_text(output)

    faults = []
    expected = 0 if name == "routed" else 2
    if code != expected:
        faults.append(f"make exit {code}, expected {expected}, see {work / 'make.out'}")
    found = re.search(pattern, output, re.MULTILINE)
    if found:
        print(f"    {found.group(0).strip()}")
    else:
        faults.append(f"no line /{pattern}/")
    if (work / "seed1.log").exists() != kept:
        faults.append(f"seed1.log {'missing' if kept else 'left in place'} after exit {status}")
    if "yosys" in output:
        faults.append("the netlist was synthesized again")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("cases", nargs="*", default=list(CASES))
    args = parser.parse_args()

    run_cases(args.cases, CASES, lambda name: run_case(name, args.work.resolve() / name))


if __name__ == "__main__":
    main()
