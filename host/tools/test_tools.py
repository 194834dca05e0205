#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# test_tools.py: decoder and command-line program tests
# ----------------------------------------------------------------------------
import argparse
import re
import subprocess
import sys
from pathlib import Path

PERIOD = 20
RECORD = 1 << 32
TRIGGER = 1 << 33
START = 1 << 34
END = 1 << 35


class Tally:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail=""):
        if ok:
            self.passed += 1
            print(f"PASS {name}")
        else:
            self.failed += 1
            print(f"FAIL {name}" + (f": {detail}" if detail else ""))


# ----------------------------------------------------------------------------
# Decoder
# ----------------------------------------------------------------------------

def read_vcd(path):
    """Signal values at every step time, by scope-qualified name."""
    codes = {}
    scopes = []
    changes = []
    time = 0
    in_header = True
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if in_header:
            if words[0] == "$scope":
                scopes.append(words[2])
            elif words[0] == "$upscope":
                scopes.pop()
            elif words[0] == "$var":
                codes[words[3]] = ".".join(scopes[1:] + [words[4]])
            elif words[0] == "$enddefinitions":
                in_header = False
            continue
        if words[0].startswith("#"):
            time = int(words[0][1:])
        elif words[0] in ("$dumpvars", "$end"):
            continue
        elif words[0].startswith("b"):
            changes.append((time, codes[words[1]], words[0][1:]))
        else:
            changes.append((time, codes[words[0][1:]], words[0][0]))
    return changes, time


def values_at(changes, time):
    values = {}
    for when, name, value in changes:
        if when > time:
            break
        values[name] = value
    return values


def expected_values(line):
    """Signals that a record or entry line must give, from its bits alone."""
    expected = {}
    if not re.fullmatch(r"[0-9a-fA-F]{8,9}", line):
        expected["error"] = "1"
        return expected
    value = int(line, 16)
    if len(line) == 9 and not value & RECORD:
        expected["record"] = "x" * 32
        if value & (START | END):
            expected["capture"] = format(value & 15, "04b")
        expected["start"] = "1" if value & START else "0"
        expected["end"] = "1" if value & END else "0"
        expected["error"] = "0" if value & (START | END | TRIGGER) else "1"
        return expected
    record = value & 0xFFFFFFFF
    expected["record"] = format(record, "032b")
    if record & 7 == 7 and not record & 0xF8:
        expected["pose_mark"] = "1"
        expected["error"] = "0"
        expected["pose_sequence"] = format(record >> 8, "024b")
        expected["bank3.grant"] = "x"
        return expected
    codes = [record >> (3 * bank) & 7 for bank in range(8)]
    if record == 0xDEADDEAD or max(codes) > 5 or (len(line) == 9 and value & (START | END)):
        expected["error"] = "1"
        return expected
    expected["error"] = "0"
    expected["pose_mark"] = "0"
    for bank, code in enumerate(codes):
        expected[f"bank{bank}.grant"] = "1" if code else "0"
        expected[f"bank{bank}.conflict"] = "1" if code == 5 else "0"
        expected[f"bank{bank}.lane"] = "zz" if code == 0 else "xx" if code == 5 else format(code - 1, "02b")
    for lane in range(4):
        expected[f"lane{lane}.state"] = format(record >> (24 + 2 * lane) & 3, "02b")
    return expected


def check_vcd(tally, name, trace_path, listing_path, vcd_path):
    lines = [line.strip() for line in trace_path.read_text().splitlines()]
    lines = [line for line in lines if line and not line.startswith("#")]
    triggers = [line.rstrip().endswith("trigger") for line in listing_path.read_text().splitlines()
                if not line.startswith("#")]
    changes, end = read_vcd(vcd_path)
    problems = []
    if end != PERIOD * len(lines):
        problems.append(f"VCD ends at {end} ns, expected {PERIOD * len(lines)}")
    for step, line in enumerate(lines):
        values = values_at(changes, step * PERIOD)
        expected = expected_values(line)
        expected["trigger"] = "1" if triggers[step] else "0"
        for signal, value in expected.items():
            if values.get(signal) != value:
                problems.append(f"step {step} {signal} is {values.get(signal)}, expected {value}")
    tally.check(f"trace {name} VCD", not problems, "; ".join(problems[:3]))


def decoder_tests(tally, trace, cases, work):
    manifest = [line.split() for line in (cases / "cases.txt").read_text().splitlines()
                if line.strip() and not line.startswith("#")]
    if not manifest:
        tally.check("trace cases listed", False, f"no case in {cases / 'cases.txt'}")
    for name, status in manifest:
        trace_path = cases / f"{name}.trace"
        listing_path = work / f"{name}.lst"
        vcd_path = work / f"{name}.vcd"
        result = subprocess.run([trace, "--vcd", str(vcd_path), "--listing", str(listing_path), str(trace_path)],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        tally.check(f"trace {name} exit {status}", result.returncode == int(status),
                    f"exit {result.returncode}: {result.stdout.strip()}")

        expected = (cases / f"{name}.lst").read_text()
        if int(status) == 1 and not expected:
            tally.check(f"trace {name} no listing", not listing_path.exists() or not listing_path.read_text())
            continue
        got = listing_path.read_text() if listing_path.exists() else ""
        tally.check(f"trace {name} listing", got == expected, first_difference(expected, got))
        if vcd_path.exists():
            check_vcd(tally, name, trace_path, cases / f"{name}.lst", vcd_path)
        else:
            tally.check(f"trace {name} VCD", False, "no VCD written")

    # Usage errors
    result = subprocess.run([trace, "--period", "0", str(cases / "cycle.trace")], capture_output=True)
    tally.check("trace bad period refused", result.returncode == 2)
    result = subprocess.run([trace, str(work / "missing.trace")], capture_output=True, text=True)
    tally.check("trace missing file refused", result.returncode == 1 and "cannot read" in result.stderr)


def first_difference(expected, got):
    expected_lines, got_lines = expected.splitlines(), got.splitlines()
    for number, (want, have) in enumerate(zip(expected_lines, got_lines), 1):
        if want != have:
            return f"line {number}: expected '{want}', got '{have}'"
    return f"{len(got_lines)} lines, expected {len(expected_lines)}"


# ----------------------------------------------------------------------------
# Command-line program on the model transport
# ----------------------------------------------------------------------------

def run_host(host, *arguments):
    return subprocess.run([host, "--model", *arguments], stdout=subprocess.PIPE, stderr=subprocess.PIPE,
                          text=True, timeout=300)


def host_tests(tally, host, vcc_model, work):
    result = run_host(host, "reg", "read", "ID", "reg", "read", "0x001")
    tally.check("host reg read", result.returncode == 0 and result.stdout.split("\n")[:2] ==
                ["0x000 ID 0x564f5843", "0x001 VERSION 0x00010001"], result.stdout + result.stderr)

    # Margins set at the start and by command, the rest at their reset value
    result = run_host(host, "--margin", "3=0x100", "margin", "5", "0x7ff", "margins")
    expected = [f"LINK_MARGIN{link} {value}" for link, value in
                enumerate(["0xc00", "0xc00", "0xc00", "0x100", "0xc00", "0x7ff", "0xc00", "0xc00"])]
    tally.check("host margins", result.returncode == 0 and result.stdout.splitlines()[1:] == expected,
                result.stdout + result.stderr)

    # A usage error runs nothing, a library error stops the session
    result = run_host(host, "reg", "read", "ID", "reg", "raed", "1")
    tally.check("host bad command", result.returncode == 2 and not result.stdout and "raed" in result.stderr,
                result.stderr)
    result = run_host(host, "margin", "8", "0")
    tally.check("host bad link", result.returncode == 2 and not result.stdout, result.stderr)
    result = run_host(host, "reg", "read", "0x029", "reg", "read", "ID")
    tally.check("host library error", result.returncode == 1 and "BAD_ADDRESS" in result.stderr and
                "ID" not in result.stdout, result.stdout + result.stderr)
    result = run_host(host, "trace", "read", str(work / "model.trace"))
    tally.check("host readback refused", result.returncode == 1 and not (work / "model.trace").exists(),
                result.stderr)

    # Map and pose files of one scene from the model, then a damaged pose file.
    # The poses are drawn clear of the scene, so no result may carry an error.
    scene = work / "model.map"
    poses = work / "model.poses"
    results = work / "model.results"
    subprocess.run([vcc_model, "map-file", "7", str(scene)], check=True)
    subprocess.run([vcc_model, "pose-file", "7", "12", str(poses)], check=True)
    result = run_host(host, "map", str(scene), "poses", str(poses), str(results))
    lines = results.read_text().splitlines() if results.exists() else []
    well_formed = len(lines) == 12 and all(re.fullmatch(r"[0-9a-f]{8} [0-9a-f]{8}", line) for line in lines)
    words = [[int(field, 16) for field in line.split()] for line in lines] if well_formed else []
    in_order = [sequence for sequence, _ in words] == list(range(words[0][0], words[0][0] + 12)) if words else False
    clean = all(word >> 8 & 0xFF == 0 and word >> 16 & 0xFF == 1 and word >> 24 == 0 for _, word in words)
    tally.check("host map and poses", result.returncode == 0 and well_formed and in_order and clean,
                result.stdout + result.stderr + "\n".join(lines[:3]))
    damaged = work / "damaged.poses"
    text = poses.read_text().splitlines()
    text[3] = " ".join(text[3].split()[:79])
    damaged.write_text("\n".join(text) + "\n")
    result = run_host(host, "poses", str(damaged), str(work / "damaged.results"))
    tally.check("host damaged pose file", result.returncode == 1 and ":4: 79 words" in result.stderr, result.stderr)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--trace", required=True)
    parser.add_argument("--host", required=True)
    parser.add_argument("--vcc-model", required=True)
    parser.add_argument("--cases", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    for old in work.iterdir():
        if old.is_file():
            old.unlink()

    tally = Tally()
    decoder_tests(tally, args.trace, Path(args.cases), work)
    host_tests(tally, args.host, args.vcc_model, work)
    print(f"{tally.passed} passed, {tally.failed} failed")
    return 1 if tally.failed or not tally.passed else 0


if __name__ == "__main__":
    sys.exit(main())
