#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run_cases.py: run testbench cases side by side and total them
# ----------------------------------------------------------------------------
import argparse
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path


def run_case(binary, name, seed, timeout):
    command = [binary, "--case", name, "--seed", str(seed)]
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout)
        output, code = result.stdout, result.returncode
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode(errors="replace") if isinstance(expired.stdout, bytes) \
            else (expired.stdout or "")
        output += f"FAIL {name}: timed out after {timeout} s\n"
        code = 124

    verdict = "FAIL"
    if code == 0 and f"PASS {name}" in output:
        verdict = "PASS"
    elif code == 3 and f"NOT BUILT {name}" in output:
        verdict = "NOT BUILT"
    elif f"FAIL {name}" not in output:
        output += f"FAIL {name}: exit code {code} with no verdict\n"
    return name, verdict, output


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--binary", required=True)
    parser.add_argument("--suite", default="ci")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--seed", type=int, nargs="+", default=[1])
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    if not Path(args.binary).exists():
        print(f"FAIL testbench binary {args.binary} missing")
        print("0 passed, 1 failed")
        return 1

    # Unbuilt cases are listed with every suite so that they are never dropped
    listing = subprocess.run([args.binary, "--list", "all"], stdout=subprocess.PIPE, text=True)
    fields = [line.split() for line in listing.stdout.splitlines()]
    if any(len(row) != 3 or not row[2].isdigit() for row in fields):
        print("FAIL case list has a line that is not name, suite and seed count")
        print("0 passed, 1 failed")
        return 1
    names = [row[0] for row in fields if row[1] in (args.suite, "unbuilt")]
    seed_limit = {row[0]: int(row[2]) for row in fields}
    if listing.returncode != 0 or not names:
        print("FAIL no cases listed")
        print("0 passed, 1 failed")
        return 1

    # A case runs on the first seeds of the list up to its own limit, and the
    # seed leads each line when there are several
    runs = [(name, seed) for position, seed in enumerate(args.seed) for name in names
            if position < seed_limit[name]]
    left_out = len(args.seed) * len(names) - len(runs)
    counts = {"PASS": 0, "FAIL": 0, "NOT BUILT": 0}
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [(seed, pool.submit(run_case, args.binary, name, seed, args.timeout))
                   for name, seed in runs]
        for seed, future in futures:
            name, verdict, output = future.result()
            if verdict == "NOT BUILT" and seed != args.seed[0]:
                continue
            counts[verdict] += 1
            if len(args.seed) > 1:
                output = "\n".join(f"seed {seed}: {line}" for line in output.rstrip().splitlines())
            print(output.rstrip(), flush=True)

    print(f"{counts['NOT BUILT']} not built")
    if left_out:
        print(f"{left_out} case runs left out by their seed limits")
    print(f"{counts['PASS']} passed, {counts['FAIL']} failed")
    return 0 if counts["FAIL"] == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
