#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pnr_summary.py: clock results of several place-and-route seeds
# ----------------------------------------------------------------------------
import re
import sys
from pathlib import Path

# nextpnr prints one line per clock after routing
FMAX = re.compile(r"Max frequency for clock\s+'([^']+)':\s+([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)")


def final_fmax(log_text):
    results = {}
    for match in FMAX.finditer(log_text):
        results[match.group(1)] = (float(match.group(2)), match.group(3), float(match.group(4)))
    return results


def main():
    seeds = [Path(arg) for arg in sys.argv[1:]]
    if not seeds:
        sys.exit("usage: pnr_summary.py SEED_DIR...")
    passed = []
    for seed_dir in seeds:
        log = seed_dir / "pnr.log"
        if not log.exists():
            print(f"{seed_dir.name}: no log, counted as failed")
            passed.append(False)
            continue
        text = log.read_text(errors="replace")
        results = final_fmax(text)
        ok = bool(results) and all(status == "PASS" for _, status, _ in results.values()) \
            and (seed_dir / "routed.config").exists()
        passed.append(ok)
        print(f"{seed_dir.name}: {'PASS' if ok else 'FAIL'}")
        for clock, (fmax, status, target) in sorted(results.items()):
            print(f"  {clock:40} {fmax:8.2f} MHz  target {target:8.2f}  {status}")
    committed, others = passed[0], passed[1:]
    good = committed and any(others)
    print(f"{sum(passed)} passed, {len(passed) - sum(passed)} failed")
    sys.exit(0 if good else 1)


if __name__ == "__main__":
    main()
