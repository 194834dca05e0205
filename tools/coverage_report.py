#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# coverage_report.py: merged line coverage of the RTL by file
# ----------------------------------------------------------------------------
import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
RECORD = re.compile(r"^(TN|SF|DA|BRDA|BRF|BRH|LF|LH|FN|FNDA|FNF|FNH):(.*)$")
LINE = re.compile(r"^(\d+),(\d+)(,.*)?$")
POINT = re.compile(r"^C '[^']*' \d+$")


class CoverageError(Exception):
    pass


def expected_cases(binary, suite):
    listing = subprocess.run([binary, "--list", "all"], stdout=subprocess.PIPE, text=True)
    if listing.returncode != 0:
        raise CoverageError(f"{binary} --list failed with exit code {listing.returncode}")
    names = [line.split()[0] for line in listing.stdout.splitlines()
             if len(line.split()) == 3 and line.split()[1] == suite]
    if not names:
        raise CoverageError(f"no cases listed for suite {suite}")
    return names


# verilator_coverage skips lines it cannot read, so every line is checked here
def check_data(path):
    if not path.exists():
        raise CoverageError(f"coverage file {path} missing")
    lines = path.read_text(errors="replace").splitlines()
    if not lines or not lines[0].startswith("# SystemC::Coverage"):
        raise CoverageError(f"coverage file {path} has no coverage header")
    for number, text in enumerate(lines[1:], 2):
        if not POINT.match(text):
            raise CoverageError(f"{path}:{number}: unparsed line: {text[:80]}")
    if len(lines) < 2:
        raise CoverageError(f"coverage file {path} holds no points")


def merge(files, prefix):
    merged = Path(str(prefix) + ".dat")
    info = Path(str(prefix) + ".info")
    for command in (["verilator_coverage", "--write", str(merged), *map(str, files)],
                    ["verilator_coverage", "--write-info", str(info), str(merged)]):
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        if result.returncode != 0:
            raise CoverageError(f"{' '.join(command[:3])} failed:\n{result.stdout.strip()}")
    return info


def repository_path(name):
    path = Path(name)
    if path.is_absolute():
        try:
            path = path.resolve().relative_to(ROOT)
        except ValueError:
            return None
    return path.as_posix()


# Every record of the lcov file must be known, so that nothing is dropped
def read_info(info):
    files = {}
    current = None
    for number, text in enumerate(info.read_text().splitlines(), 1):
        if text == "end_of_record":
            current = None
            continue
        match = RECORD.match(text)
        if not match:
            raise CoverageError(f"{info}:{number}: unparsed line: {text}")
        kind, value = match.groups()
        if kind == "SF":
            current = files.setdefault(value, {})
        elif kind == "DA":
            line = LINE.match(value)
            if current is None or not line:
                raise CoverageError(f"{info}:{number}: unparsed line: {text}")
            number_in_file, count = int(line.group(1)), int(line.group(2))
            current[number_in_file] = max(current.get(number_in_file, 0), count)
    return files


def ranges(numbers):
    spans = []
    for number in sorted(numbers):
        if spans and number == spans[-1][1] + 1:
            spans[-1][1] = number
        else:
            spans.append([number, number])
    return ", ".join(str(a) if a == b else f"{a}-{b}" for a, b in spans)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--binary", required=True)
    parser.add_argument("--suite", default="ci")
    parser.add_argument("--data", required=True)
    parser.add_argument("--extra", nargs="*", default=[])
    parser.add_argument("--sources", nargs="*", default=[])
    parser.add_argument("--merged", required=True)
    parser.add_argument("--minimum", type=float, default=90.0)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    # Inputs
    try:
        cases = expected_cases(args.binary, args.suite)
        files = [Path(args.data) / f"{name}.dat" for name in cases] + [Path(name) for name in args.extra]
        for path in files:
            check_data(path)
        info = merge(files, args.merged)
        by_source = read_info(info)
    except CoverageError as error:
        print(f"FAIL coverage: {error}")
        return 1

    # RTL files only
    rtl = {}
    for name, lines in by_source.items():
        path = repository_path(name)
        if path and path.startswith("rtl/"):
            rtl[path] = lines
    if not rtl:
        print(f"FAIL coverage: no RTL file in {info}")
        return 1

    rows = []
    for path, lines in sorted(rtl.items()):
        hit = sum(1 for count in lines.values() if count > 0)
        missed = [number for number, count in lines.items() if count == 0]
        rows.append((path, len(lines), hit, missed))
    found = sum(row[1] for row in rows)
    hit = sum(row[2] for row in rows)
    total = 100.0 * hit / found
    unpointed = sorted(set(args.sources) - set(rtl))

    # Report
    report = [f"Line coverage of {len(rows)} RTL files from {len(files)} coverage files "
              f"({len(cases)} {args.suite} cases, {len(args.extra)} extra)", ""]
    report.append(f"{'file':48} {'lines':>6} {'hit':>6} {'cover':>8}")
    for path, lines, lines_hit, _ in rows:
        report.append(f"{path:48} {lines:6} {lines_hit:6} {100.0 * lines_hit / lines:7.2f}%")
    report.append(f"{'total':48} {found:6} {hit:6} {total:7.2f}%")
    if unpointed:
        report += ["", "Sources with no line points in this build:"]
        report += [f"  {path}" for path in unpointed]
    report += ["", "Lines never reached:"]
    for path, _, _, missed in rows:
        if missed:
            report.append(f"  {path}: {ranges(missed)}")
    Path(args.report).write_text("\n".join(report) + "\n")

    table_end = 3 + len(rows) + 1
    print("\n".join(report[:table_end]))
    if unpointed:
        print(f"no line points: {' '.join(unpointed)}")
    passed = total >= args.minimum
    print(f"{'PASS' if passed else 'FAIL'} line coverage {total:.2f}% ({hit} of {found} lines), "
          f"minimum {args.minimum:g}%, report {args.report}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
