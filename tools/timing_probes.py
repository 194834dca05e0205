#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# timing_probes.py: route small probes and judge the sign-off checks
# ----------------------------------------------------------------------------
import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

PROBE_DIR = Path("tests/cases/timing")
NEXTPNR = ["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "8", "--placer", "static"]
TIMEOUT = 300

# Each probe names its top level, the exit status expected of nextpnr, and
# the checks with the exit status and a line expected of each
PROBES = {
    "hold_skew": ("hold_skew", 1, [
        ("nextpnr", r"^Info: 1 Hold/min time violations", 1),
        ("summary", r"^  hold: 1 violation$", 1),
    ]),
    "crossing_plain": ("crossing_plain", 0, [
        ("crossings", r"^FAIL .* clk_a to clk_b into TRELLIS_FF at .*crossing_plain\.sv.*not a synchronizer$", 1),
        ("summary", r"^  crossings: FAIL$", 1),
    ]),
    "crossing_sync": ("crossing_sync", 0, [
        ("crossings", r"^crossings: PASS$", 0),
        ("summary", r"^crossing_sync: PASS$", 0),
    ]),
    "crossing_meta": ("crossing_meta", 0, [
        ("crossings", r"^FAIL .* leaves the first flop of synchronizer receiver for .*, not its second flop$", 1),
        ("summary", r"^  crossings: FAIL$", 1),
    ]),
    "crossing_slow": ("crossing_slow", 0, [
        ("crossings", r"^FAIL .*over its 5\.00 ns bound$", 1),
        ("summary", r"^  crossings: FAIL$", 1),
    ]),
    "crossing_skew": ("crossing_slow", 0, [
        ("crossings", r"^FAIL .*over its 10\.00 ns bound$", 1),
        ("summary", r"^  crossings: FAIL$", 1),
    ]),
}


def describe(status):
    return f"exit {status}" if isinstance(status, int) else status


def run(command, output):
    print("  " + shlex.join(command), flush=True)
    try:
        with open(output, "w") as stream:
            return subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT,
                                  timeout=TIMEOUT).returncode
    except subprocess.TimeoutExpired:
        return "timed out"
    except OSError as error:
        return f"not run ({error.strerror})"


def route(probe, work, cells, lut4):
    work.mkdir(parents=True, exist_ok=True)
    for old in work.iterdir():
        old.unlink()
    top = PROBES[probe][0]
    source = PROBE_DIR / f"{top}.sv"
    netlist = work / "netlist.json"
    status = {}

    # Synthesis as in the device flow
    status["yosys"] = run(["yosys", "-q", "-l", str(work / "synth.log"), "-p",
                           "read_verilog -lib +/ecp5/cells_sim.v; "
                           f"read_slang --top {top} {cells}/cells_bb.v {lut4} "
                           f"rtl/fpga/dunbar_sync.sv {PROBE_DIR / 'delay_chain.sv'} {source}; "
                           f"synth_ecp5 -top {top} -json {netlist}"], work / "yosys.out")
    if status["yosys"] != 0:
        return status

    # nextpnr exits 1 on a hold violation with the log still finished, so the
    # log, not the status alone, tells that from a crash
    status["nextpnr"] = run(NEXTPNR + ["--lpf", str(PROBE_DIR / f"{probe}.lpf"), "--json", str(netlist),
                                       "--report", str(work / "report.json"), "--detailed-timing-report",
                                       "--write", str(work / "routed.json"),
                                       "--textcfg", str(work / "routed.config"),
                                       "--log", str(work / "pnr.log")], work / "nextpnr.out")
    status["crossings"] = run(["python3", "tools/crossing_check.py", str(work)], work / "crossings.txt")
    status["summary"] = run(["python3", "tools/pnr_summary.py", str(work)], work / "summary.txt")
    return status


def judge(probe, work, status):
    outputs = {"nextpnr": work / "pnr.log", "crossings": work / "crossings.txt",
               "summary": work / "summary.txt"}
    _, pnr_exit, checks = PROBES[probe]
    faults = []
    if status.get("yosys") != 0:
        return [f"synthesis {describe(status.get('yosys'))}, see {work / 'synth.log'}"]

    log = outputs["nextpnr"].read_text(errors="replace") if outputs["nextpnr"].exists() else ""
    if log.rstrip().endswith("Program finished normally."):
        print(f"    {'nextpnr':10} {describe(status.get('nextpnr'))}  finished normally")
    else:
        faults.append(f"nextpnr did not finish ({describe(status.get('nextpnr'))}), see {outputs['nextpnr']}")
    if status.get("nextpnr") != pnr_exit:
        faults.append(f"nextpnr {describe(status.get('nextpnr'))}, expected exit {pnr_exit}")

    for check, pattern, expected in checks:
        output = outputs[check]
        text = output.read_text(errors="replace") if output.exists() else ""
        found = re.search(pattern, text, re.MULTILINE)
        if status.get(check) != expected:
            faults.append(f"{check} {describe(status.get(check))}, expected exit {expected}, see {output}")
        if found:
            print(f"    {check:10} {describe(status.get(check))}  {found.group(0).strip()}")
        else:
            faults.append(f"{check} did not print /{pattern}/, see {output}")
    return faults


# Each case is judged by check, which returns its faults
def run_cases(names, known, check):
    passed = failed = 0
    for name in names:
        if name not in known:
            sys.exit(f"unknown case {name}")
        print(name, flush=True)
        faults = check(name)
        for fault in faults:
            print(f"    FAIL {fault}")
        print(f"{name}: {'FAIL' if faults else 'as expected'}", flush=True)
        failed += bool(faults)
        passed += not faults
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, type=Path)
    parser.add_argument("--cells", required=True, help="Yosys ECP5 cell library folder")
    parser.add_argument("--lut4", required=True, help="LUT4 declaration for read_slang")
    parser.add_argument("probes", nargs="*", default=list(PROBES))
    args = parser.parse_args()

    run_cases(args.probes, PROBES,
              lambda probe: judge(probe, args.build / probe,
                                  route(probe, args.build / probe, args.cells, args.lut4)))


if __name__ == "__main__":
    main()
