#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# slice_timing.py: summary of the gather slice's critical path
# ----------------------------------------------------------------------------
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="nextpnr --report JSON")
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"slice_timing: no usable report: {error}")
        return 1

    clock = report["fmax"]["clk"]
    achieved = clock["achieved"]
    target = clock["constraint"]
    path = report["critical_paths"][0]["path"]
    logic = sum(step["delay"] for step in path if step["type"] == "logic")
    routing = sum(step["delay"] for step in path if step["type"] == "routing")
    levels = sum(1 for step in path if step["type"] == "logic")
    source = next(step["delay"] for step in path if step["type"] == "clk-to-q")

    print(f"Fmax {achieved:.2f} MHz against {target} MHz")
    print(f"critical path {1000 / achieved:.2f} ns: clock-to-out {source:.2f}, "
          f"{levels} LUT levels {logic:.2f}, routing {routing:.2f}")
    for step in path:
        print(f"  {step['type']:9} {step['delay']:5.2f}  {step['to']['loc']}  {step['to']['cell']}")
    return 0 if achieved >= target else 1


if __name__ == "__main__":
    sys.exit(main())
