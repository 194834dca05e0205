#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run_tests.py: build and run the gather testbenches on both wrapper sets
# ----------------------------------------------------------------------------
import argparse
import concurrent.futures
import filecmp
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
RESULT = re.compile(r"^(PASS|FAIL) (\S+)")
COUNTS = re.compile(r"^\d+ passed, \d+ failed$")


def sources(side, divider=None):
    wrappers = sorted((ROOT / "rtl/wrap" / side).glob("*.sv"))
    if divider:
        wrappers = [path for path in wrappers if path.name != "vcc_clock_div.sv"] + [divider]
    return ([ROOT / "rtl/lint.vlt"]
            + sorted((ROOT / "rtl/pkg").glob("*.sv"))
            + wrappers
            + sorted((ROOT / "rtl/core/gather").glob("*.sv"))
            + [ROOT / "rtl/core/lane/vcc_lane_bank_bits.sv"])


def build(bench, name, files, build_dir):
    target = build_dir / name
    # Loops are kept rolled and the C++ lightly optimized, because the
    # unrolled SECDED decoders otherwise make builds of several gigabytes
    command = ["verilator", "--binary", "--timing", "-j", "2", "-Wall",
               "-Wno-DECLFILENAME", "-Wno-UNUSEDSIGNAL", f"-I{ROOT / 'tb/gather'}",
               "--unroll-count", "4", "--unroll-stmts", "64", "--output-split", "20000",
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1",
               *map(str, files), str(ROOT / f"tb/gather/{bench}.sv"),
               "--top-module", bench, "--Mdir", str(target), "-o", bench]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        print(result.stdout[-3000:])
        return None
    return target / bench


def run(binary, *arguments):
    result = subprocess.run([str(binary), *arguments], stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True)
    return result.returncode, result.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=str(ROOT / "build/gather/sim"))
    args = parser.parse_args()
    build_dir = Path(args.build)
    build_dir.mkdir(parents=True, exist_ok=True)

    passed = 0
    failed = 0

    def record(ok, name, detail=""):
        nonlocal passed, failed
        print(f"{'PASS' if ok else 'FAIL'} {name}{': ' + detail if detail else ''}", flush=True)
        if ok:
            passed += 1
        else:
            failed += 1

    # Every build first, four at a time
    lockstep_sources = {
        "asic": sources("asic"),
        "fpga": sources("fpga"),
        "flop": sources("asic", ROOT / "tb/gather/flop_clock_div.sv"),
    }
    jobs = [(bench, f"{bench}_{side}", sources(side))
            for bench in ("tb_gather", "tb_node_store") for side in ("asic", "fpga")]
    jobs += [("tb_lockstep", f"tb_lockstep_{name}", files) for name, files in lockstep_sources.items()]
    jobs += [("tb_secded", "tb_secded", sources("asic"))]
    with concurrent.futures.ThreadPoolExecutor(max_workers=4) as pool:
        futures = {name: pool.submit(build, bench, name, files, build_dir) for bench, name, files in jobs}
        binaries = {name: future.result() for name, future in futures.items()}

    def report(binary, prefix, bench):
        if binary is None:
            record(False, f"{prefix}{bench}", "build failed")
            return
        code, output = run(binary)
        lines = output.splitlines()
        for line in lines:
            match = RESULT.match(line)
            if match:
                record(match.group(1) == "PASS", f"{prefix}{match.group(2)}")
            elif line.startswith("  "):
                print(line)
        if code != 0 or not any(COUNTS.match(line) for line in lines):
            record(False, f"{prefix}{bench}", f"ended without its counts (exit {code})")

    # Unit benches, each on both wrapper sets, and the decoders alone
    for bench in ("tb_gather", "tb_node_store"):
        for side in ("asic", "fpga"):
            report(binaries[f"{bench}_{side}"], f"{side}/", bench)
    report(binaries["tb_secded"], "", "tb_secded")

    # Lockstep of the two wrapper sets, and of a flop-made divider that it must catch
    traces = {}
    for name in lockstep_sources:
        binary = binaries[f"tb_lockstep_{name}"]
        trace = build_dir / f"lockstep_{name}.txt"
        trace.unlink(missing_ok=True)
        if binary is not None:
            run(binary, f"+trace={trace}")
        traces[name] = trace if trace.exists() and trace.stat().st_size > 0 else None

    if traces["asic"] and traces["fpga"]:
        same = filecmp.cmp(traces["asic"], traces["fpga"], shallow=False)
        cycles = sum(1 for _ in traces["asic"].open())
        record(same, "lockstep_asic_fpga", f"{cycles} cycles" if same else "traces differ")
    else:
        record(False, "lockstep_asic_fpga", "no trace")
    if traces["flop"] and traces["fpga"]:
        differ = not filecmp.cmp(traces["flop"], traces["fpga"], shallow=False)
        record(differ, "lockstep_catches_flop_divider", "" if differ else "flop-made divider not caught")
    else:
        record(False, "lockstep_catches_flop_divider", "no trace")

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
