#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# test_tools.py: decoder and command-line program tests
# ----------------------------------------------------------------------------
import argparse
import os
import re
import socket
import subprocess
import sys
import time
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

    # Self-test commands refuse bad options before the session starts
    for name, arguments in [("memtest pattern", ["memtest", "--pattern", "diagonal"]),
                            ("memtest count", ["memtest", "--count", "many"]),
                            ("memtest seed", ["memtest", "--seed"]),
                            ("sweep count", ["sweep", "--count", "-4"]),
                            ("link-test argument", ["link-test", "--fast"])]:
        result = run_host(host, *arguments)
        tally.check(f"host bad {name}", result.returncode == 2 and not result.stdout, result.stdout + result.stderr)


# ----------------------------------------------------------------------------
# Self-test commands on the RTL server with board faults
# ----------------------------------------------------------------------------

SHELL_VERSION = 0x00010003
STATUS_DONE = 1 << 1
STATUS_FAILED = 1 << 2
STATUS_FLAGS = 0x1F
PHASE_CONFIGURED = 18
PHASE_STEPS = 40
SERVER_START = 300
SHELL_REGISTERS = [(0x100, "SHELL_VERSION"), (0x101, "LINK_STATE"), (0x102, "HOST_LOCK_LOSSES"),
                   (0x103, "CORE_LOCK_LOSSES"), (0x104, "SDRAM_LOCK_LOSSES"), (0x108, "SDRAM_TEST_CONTROL"),
                   (0x109, "SDRAM_TEST_START"), (0x10A, "SDRAM_TEST_COUNT"), (0x10B, "SDRAM_TEST_SEED"),
                   (0x10C, "SDRAM_TEST_STATUS"), (0x10D, "SDRAM_TEST_MASK"), (0x10E, "SDRAM_TEST_ERRORS"),
                   (0x10F, "SDRAM_TEST_FIRST_ADDRESS"), (0x110, "SDRAM_TEST_EXPECTED"), (0x111, "SDRAM_TEST_READ"),
                   (0x112, "SDRAM_TEST_WRITE_CYCLES"), (0x113, "SDRAM_TEST_READ_CYCLES"), (0x118, "SDRAM_PHASE"),
                   (0x119, "SDRAM_PHASE_STEPS")]


class Server:
    """Vtb_top --serve with board faults. The words pass at once, because a
    sweep makes about a dozen register accesses a step, and at a 1 ms round
    trip each step would take over 10 ms of simulation."""

    def __init__(self, vtb, work, name, faults):
        self.socket = f"/tmp/dunbar-selftest-{os.getpid()}-{name}.sock"
        self.log = work / f"{name}.server.log"
        if os.path.exists(self.socket):
            os.unlink(self.socket)
        with open(self.log, "w") as log:
            self.process = subprocess.Popen([vtb, "--serve", self.socket, "--seed", "1", "--latency-us", "0", *faults],
                                            stdout=log, stderr=subprocess.STDOUT)
        deadline = time.monotonic() + SERVER_START
        while not self.listening():
            if self.process.poll() is not None:
                raise RuntimeError(f"server ended before opening its socket: {self.log.read_text()[-400:]}")
            if time.monotonic() > deadline:
                self.process.kill()
                raise RuntimeError(f"server did not open {self.socket} within {SERVER_START} s")
            time.sleep(0.05)

    def listening(self):
        probe = socket.socket(socket.AF_UNIX, socket.SOCK_STREAM)
        try:
            probe.connect(self.socket)
            return True
        except OSError:
            return False
        finally:
            probe.close()

    # The shutdown carries the server's end-of-run checks in its exit status
    def finish(self, host):
        subprocess.run([host, "--connect", self.socket, "shutdown"], stdout=subprocess.DEVNULL,
                       stderr=subprocess.DEVNULL, timeout=120)
        try:
            code = self.process.wait(timeout=60)
        except subprocess.TimeoutExpired:
            self.process.kill()
            self.process.wait()
            return False, "server still running after its shutdown"
        return code == 0, f"server exit {code}: {self.log.read_text()[-400:]}"


def run_sessions(tally, vtb, host, work, name, faults, sessions, timeout=900):
    """dunbar-host sessions in turn on a server of their own. None when the
    server could not start."""
    try:
        server = Server(vtb, work, name, faults)
    except RuntimeError as error:
        tally.check(f"{name} server", False, str(error))
        return None
    results = []
    for index, commands in enumerate(sessions):
        result = subprocess.run([host, "--connect", server.socket, *commands], stdout=subprocess.PIPE,
                                stderr=subprocess.PIPE, text=True, timeout=timeout)
        (work / f"{name}-{index}.out").write_text(result.stdout + result.stderr)
        results.append(result)
    clean, detail = server.finish(host)
    tally.check(f"{name} server end-of-run checks", clean, detail)
    return results


def run_session(tally, vtb, host, work, name, faults, commands):
    results = run_sessions(tally, vtb, host, work, name, faults, [commands])
    return results[0] if results else None


def register_lines(text):
    """Address, name and value of every register line (0x100 SHELL_VERSION 0x00010003)."""
    return [(int(address, 16), name, int(value, 0)) for address, name, value in
            re.findall(r"(?m)^0x([0-9a-f]{3}) ([A-Z0-9_]+) (0x[0-9a-fA-F]+|\d+)\b", text)]


def register_values(text):
    return {name: value for _, name, value in register_lines(text)}


def link_summary(text):
    """Failing bits, bits never 1 and bits never 0 of the link test, or None."""
    found = re.search(r"(?m)^link-test: \d+ words, failing bits (0x[0-9a-f]+), never 1 (0x[0-9a-f]+), "
                      r"never 0 (0x[0-9a-f]+)$", text)
    return tuple(int(value, 16) for value in found.groups()) if found else None


def memtest_expected(tally, name, result, mask, errors, first, expected, read):
    """The test ended done and failed, with the failing bits and first failure given."""
    text = result.stdout
    values = register_values(text)
    want = {"SDRAM_TEST_STATUS": STATUS_DONE | STATUS_FAILED, "SDRAM_TEST_MASK": mask, "SDRAM_TEST_ERRORS": errors,
            "SDRAM_TEST_FIRST_ADDRESS": first, "SDRAM_TEST_EXPECTED": expected, "SDRAM_TEST_READ": read}
    if "SDRAM_TEST_STATUS" in values:
        values["SDRAM_TEST_STATUS"] &= STATUS_FLAGS
    wrong = [f"{key} {hex(values[key]) if key in values else 'missing'}, expected {hex(value)}"
             for key, value in want.items() if values.get(key) != value]
    if result.returncode != 1:
        wrong.append(f"exit {result.returncode}")
    tally.check(name, not wrong, "; ".join(wrong) + ": " + text[-300:] + result.stderr[-300:])


def passing_centres(passing):
    """Centre of each longest circular run of passing steps, the step
    (length - 1) // 2 after its first. Every step passing is one run from
    step 0."""
    steps = len(passing)
    if all(passing):
        return {(steps - 1) // 2}
    runs = []
    for start in range(steps):
        if passing[start] and not passing[start - 1]:
            length = 0
            while passing[(start + length) % steps]:
                length += 1
            runs.append((length, start))
    if not runs:
        return set()
    longest = max(length for length, _ in runs)
    return {(start + (length - 1) // 2) % steps for length, start in runs if length == longest}


def selftest_tests(tally, vtb, host, work):
    # Clean board: the shell, the link and the memory pass
    results = run_sessions(tally, vtb, host, work, "clean", [],
                           [["shell", "reg", "read", "0x100"], ["link-test"],
                            ["memtest", "--count", "4096", "--pattern", "address",
                             "memtest", "--count", "1024", "--pattern", "walking",
                             "memtest", "--count", "2048", "--pattern", "random", "--seed", "0x2024"]])
    if results:
        shell, link, memory = results
        lines = register_lines(shell.stdout)
        values = register_values(shell.stdout)
        listed = [(address, name) for address, name, _ in lines]
        tally.check("shell every register", shell.returncode == 0 and listed[:len(SHELL_REGISTERS)] == SHELL_REGISTERS,
                    shell.stdout[:600] + shell.stderr)
        tally.check("shell SHELL_VERSION", values.get("SHELL_VERSION") == SHELL_VERSION, str(values.get("SHELL_VERSION")))
        tally.check("shell SDRAM_PHASE", values.get("SDRAM_PHASE") == PHASE_CONFIGURED, str(values.get("SDRAM_PHASE")))
        tally.check("reg read 0x100", len(lines) == len(SHELL_REGISTERS) + 1 and lines[-1][0] == 0x100 and
                    lines[-1][2] == SHELL_VERSION, shell.stdout[-300:])
        summary = link_summary(link.stdout)
        tally.check("link-test clean", link.returncode == 0 and summary == (0, 0, 0),
                    link.stdout[-600:] + link.stderr)
        statuses = [value for _, name, value in register_lines(memory.stdout) if name == "SDRAM_TEST_STATUS"]
        errors = [value for _, name, value in register_lines(memory.stdout) if name == "SDRAM_TEST_ERRORS"]
        done = len(statuses) == 3 and all((status & STATUS_FLAGS) == STATUS_DONE for status in statuses)
        tally.check("memtest clean", memory.returncode == 0 and done and errors == [0, 0, 0],
                    memory.stdout[-600:] + memory.stderr)

    # Bridge data lines, one direction each: bit 13 is zero in every answer
    # header, and bits 9 and 13 in every request header, so the session
    # still starts and only the echo sees the fault. Lines crossed in both
    # directions would cancel in an echo. A stuck line shows as never 1 or
    # never 0, crossed lines in the failing bits alone.
    for name, fault, expected in [("stuck", "stuck:13:0:fpga_to_host", (1 << 13, 1 << 13, 0)),
                                  ("swap", "swap:9:13:host_to_fpga", (1 << 9 | 1 << 13, 0, 0))]:
        result = run_session(tally, vtb, host, work, f"bridge-{name}", ["--bridge-fault", fault], ["link-test"])
        if result:
            summary = link_summary(result.stdout)
            tally.check(f"link-test {fault}", result.returncode == 1 and summary == expected,
                        f"exit {result.returncode}, failing, never 1 and never 0 "
                        f"{[hex(value) for value in summary] if summary else 'not printed'}, expected "
                        f"{[hex(value) for value in expected]}: {result.stderr[-300:]}")

    # SDRAM data line stuck low under walking ones: every 32nd word from
    # word 5 fails. Stuck high under address in data: bit 22 is zero in
    # every word below 4,096, so each of them fails.
    result = run_session(tally, vtb, host, work, "sdram-low", ["--sdram-fault", "stuck_dq:5:0"],
                         ["memtest", "--count", "1024", "--pattern", "walking"])
    if result:
        memtest_expected(tally, "memtest stuck_dq:5:0", result, 1 << 5, 32, 1 << 31 | 5, 1 << 5, 0)
    result = run_session(tally, vtb, host, work, "sdram-high", ["--sdram-fault", "stuck_dq:22:1"],
                         ["memtest", "--count", "4096", "--pattern", "address"])
    if result:
        memtest_expected(tally, "memtest stuck_dq:22:1", result, 1 << 22, 4096, 1 << 31, 0, 1 << 22)

    # Address line A0 tied low: A0 carries word address bit 11 in ACTIVATE
    # and bit 0 in READ and WRITE, so each group of words a, a + 1, a + 0x800
    # and a + 0x801 shares one location, which keeps the last one written.
    # The other three read it back, differing from their own in bits 0, 11
    # and 24 at most.
    result = run_session(tally, vtb, host, work, "sdram-address", ["--sdram-fault", "tied_address:0:0"],
                         ["memtest", "--count", "4096", "--pattern", "address"])
    if result:
        memtest_expected(tally, "memtest tied_address:0:0", result, 1 << 24 | 1 << 11 | 1, 3072, 1 << 31, 0,
                         1 << 24 | 1 << 11 | 1)

    # Sweep: one line a step, the centre of the longest passing run, and
    # the phase left there by --set. The server's chip model takes a missed
    # setup or hold as corrupted data, not as a failure of its own checks.
    result = run_session(tally, vtb, host, work, "sweep", ["--sdram-mode", "sweep"],
                         ["sweep", "--count", "256", "--set", "reg", "read", "0x118"])
    if result:
        steps = {int(step): verdict == "passed" for step, verdict in
                 re.findall(r"(?m)^sweep step +(\d+): (passed|failed)", result.stdout)}
        passing = [steps.get(step, False) for step in range(PHASE_STEPS)]
        centres = passing_centres(passing)
        printed = re.search(r"(?m)^sweep: longest passing run \d+ steps from step \d+, centre (\d+)", result.stdout)
        centre = int(printed.group(1)) if printed else None
        phase = re.search(r"(?m)^0x118 SDRAM_PHASE (0x[0-9a-fA-F]+)$", result.stdout)
        tally.check("sweep every step", result.returncode == 0 and sorted(steps) == list(range(PHASE_STEPS)),
                    result.stdout[-600:] + result.stderr)
        tally.check("sweep passes the configured phase", steps.get(PHASE_CONFIGURED, False), result.stdout[-600:])
        tally.check("sweep centre", centre in centres, f"printed {centre}, longest passing runs centred on {centres}")
        tally.check("sweep --set", phase is not None and int(phase.group(1), 16) == centre,
                    f"SDRAM_PHASE {phase.group(1) if phase else 'not read'}, centre {centre}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--trace")
    parser.add_argument("--host", required=True)
    parser.add_argument("--vcc-model")
    parser.add_argument("--cases")
    parser.add_argument("--work", required=True)
    parser.add_argument("--vtb", help="RTL server binary: run the self-test commands against it alone")
    args = parser.parse_args()
    if not args.vtb and not (args.trace and args.vcc_model and args.cases):
        parser.error("--trace, --vcc-model and --cases are needed unless --vtb is given")

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    for old in work.iterdir():
        if old.is_file():
            old.unlink()

    tally = Tally()
    if args.vtb:
        selftest_tests(tally, args.vtb, args.host, work)
    else:
        decoder_tests(tally, args.trace, Path(args.cases), work)
        host_tests(tally, args.host, args.vcc_model, work)
    print(f"{tally.passed} passed, {tally.failed} failed")
    return 1 if tally.failed or not tally.passed else 0


if __name__ == "__main__":
    sys.exit(main())
