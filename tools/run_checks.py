#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run_checks.py: run make check targets and total their counts
# ----------------------------------------------------------------------------
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time
from pathlib import Path

COUNT_LINE = re.compile(r"^(?:\w+:\s*)?(\d+) passed, (\d+) failed(?:, (\d+) skipped)?\s*$")


def last_counts(text):
    found = None
    for line in text.splitlines():
        match = COUNT_LINE.match(line.strip())
        if match:
            found = (int(match.group(1)), int(match.group(2)))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logs", default="build/ci")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--parallel", type=int, default=1)
    parser.add_argument("targets", nargs="+",
                        help="make targets, longest first; TARGET:BUILD waits for the build target BUILD, "
                             "which runs once beside the others and is not counted")
    args = parser.parse_args()

    logs = Path(args.logs)
    logs.mkdir(parents=True, exist_ok=True)
    jobs = os.environ.get("CHECK_JOBS", "4")

    def run_target(target):
        start = time.monotonic()
        log = logs / f"{target}.log"
        try:
            result = subprocess.run(
                ["make", f"-j{jobs}", target],
                stdout=subprocess.PIPE,
                stderr=subprocess.STDOUT,
                text=True,
                timeout=args.timeout,
            )
            output = result.stdout
            code = result.returncode
        except subprocess.TimeoutExpired as expired:
            output = (expired.stdout or b"").decode(errors="replace") + "\ntimed out\n"
            code = 124
        log.write_text(output)
        return output, code, time.monotonic() - start

    # Builds that several targets share run once, so that two makes never
    # write the same files at the same time
    names = [target.split(":")[0] for target in args.targets]
    needs = {target.split(":")[0]: target.split(":")[1:] for target in args.targets}
    builds = sorted({build for wanted in needs.values() for build in wanted})
    builder = concurrent.futures.ThreadPoolExecutor(max_workers=max(1, len(builds)))
    built = {build: builder.submit(run_target, build) for build in builds}

    def run_after_builds(target):
        for build in needs[target]:
            built[build].result()
        return run_target(target)

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.parallel) as pool:
        futures = {pool.submit(run_after_builds, target): target for target in names}

        total_passed = 0
        total_failed = 0
        for future in concurrent.futures.as_completed(futures):
            target = futures[future]
            output, code, seconds = future.result()
            counts = last_counts(output)
            if counts is None:
                # A target without a count line counts as one check, judged by exit code
                counts = (1, 0) if code == 0 else (0, 1)
            passed, failed = counts
            # A failed exit, or a count line with nothing run, is never a pass
            if failed == 0 and (code != 0 or passed == 0):
                failed = 1
            total_passed += passed
            total_failed += failed
            state = "ok" if code == 0 and failed == 0 else "FAIL"
            print(f"{state:4}  {target:28} {passed:6} passed {failed:4} failed  {seconds:7.1f} s", flush=True)
            if state == "FAIL":
                tail = "\n".join(output.splitlines()[-25:])
                print(f"---- last lines of {logs / (target + '.log')}\n{tail}\n----", flush=True)

    for build in builds:
        output, code, seconds = built[build].result()
        print(f"{'ok' if code == 0 else 'FAIL':4}  {build:28} {'build':>6}              {seconds:7.1f} s", flush=True)
    builder.shutdown()

    print(f"{total_passed} passed, {total_failed} failed")
    return 0 if total_failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
