#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# mutate.py: planted faults that the checks must catch
# ----------------------------------------------------------------------------
import argparse
import collections
import concurrent.futures
import difflib
import fnmatch
import hashlib
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE = ROOT / "tests" / "mutations.tsv"
COLUMNS = ["id", "file", "fingerprint", "operator", "site", "check", "original", "mutated", "note"]

# A line that moved or was rewritten is followed when it is at least this
# similar to the original and the same operator still applies at its site.
FOLLOW_RATIO = 0.75

# ============================================================================
# Pools and checks
# ============================================================================

# Each pool lists the files a draw may pick from, the make targets that judge
# a fault there and those that must still pass for it to count as built, both
# by the first matching path prefix. The first target that exists is used, and
# for a build target the first that also passes on the unchanged tree.
# A file without both is not drawn, because a fault that breaks its compile
# would look caught and one that no check runs could not be caught.
POOLS = {
    # The host library shares the RTL's operators, which are C-like
    "rtl": {
        "globs":   ["rtl/core/**/*.sv", "rtl/wrap/fpga/*.sv", "rtl/fpga/*.sv", "host/*.cpp"],
        "checks":  [("rtl/core/ctrl/", ["core-test", "tb"]),
                    ("rtl/core/lane/", ["lane-test", "tb"]),
                    ("rtl/core/gather/", ["gather-test", "tb"]),
                    ("rtl/core/", ["core-test", "tb"]),
                    ("rtl/fpga/dunbar_host_", ["fpga-tb", "tb"]),
                    ("rtl/", ["tb-first", "tb"]),
                    ("host/", ["host-unit", "host-test"])],
        "build":   [("rtl/core/lane/", ["lane-lint", "lint"]),
                    ("rtl/core/gather/", ["gather-lint", "lint"]),
                    ("rtl/core/", ["core-lint", "lint", "fpga-lint"]),
                    ("rtl/fpga/", ["fpga-lint", "tb-build"]),
                    ("rtl/", ["lint"]),
                    ("host/", ["host-lib"])],
        "comment": "//",
    },
    "constraints": {
        "globs":   ["constraints/*.lpf", "constraints/*.pdc"],
        "checks":  [("constraints/", ["fpga-pins", "fpga-check-constraints"])],
        "build":   None,
        "comment": "#",
    },
    # Flow settings that CI runs. The out-of-context scripts and the place
    # and route rules run only outside CI, so no CI check could catch a
    # fault in them, and they are not drawn.
    "flow": {
        "globs":   ["constraints/floorplan*.py"],
        "checks":  [("constraints/floorplan", ["fpga-pack"])],
        "build":   None,
        "comment": "#",
    },
}


def pool_files(name, root):
    files = set()
    for glob in POOLS[name]["globs"]:
        files.update(str(found.relative_to(root)) for found in root.glob(glob) if found.is_file())
    return sorted(files)


def pool_of(path):
    for name in ("flow", "constraints"):
        if any(fnmatch.fnmatch(path, glob) for glob in POOLS[name]["globs"]):
            return name
    return "rtl"


def by_prefix(path, table, targets):
    for prefix, candidates in table:
        if path.startswith(prefix):
            return first_target(candidates, targets)
    return None


def build_target(path, targets):
    """The target that must pass for a fault in path to count as built."""
    pool = POOLS[pool_of(path)]
    if pool["build"] is None:
        return ""
    return by_prefix(path, pool["build"], targets)


def check_target(path, targets):
    return by_prefix(path, POOLS[pool_of(path)]["checks"], targets)


def make_targets(root):
    return set(make_rules(root))


def make_rules(root):
    """Each target of mk/*.mk with the plain names among its prerequisites."""
    rules = {}
    for makefile in sorted((root / "mk").glob("*.mk")):
        for line in makefile.read_text().splitlines():
            match = re.match(r"^([A-Za-z0-9_.\- ]+?)\s*:(?!=)(.*)", line)
            if match:
                for target in match.group(1).split():
                    rules.setdefault(target, []).extend(
                        name for name in match.group(2).split() if re.fullmatch(r"[\w.\-]+", name))
    return rules


def first_target(candidates, targets):
    for target in candidates:
        if target in targets:
            return target
    return None


# ============================================================================
# Operators
# ============================================================================

def split_comment(line, marker):
    position = line.find(marker)
    if position < 0:
        return line, ""
    return line[:position], line[position:]


def bracket_spans(code):
    spans, depth, start = [], 0, 0
    for index, char in enumerate(code):
        if char == "[":
            if depth == 0:
                start = index
            depth += 1
        elif char == "]" and depth:
            depth -= 1
            if depth == 0:
                spans.append((start, index))
    return spans


def inside(spans, index):
    return any(start <= index <= end for start, end in spans)


def matching_paren(code, open_index):
    depth = 0
    for index in range(open_index, len(code)):
        if code[index] == "(":
            depth += 1
        elif code[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    return None


def op_negate_if(code):
    for match in re.finditer(r"\bif\s*\(", code):
        open_index = match.end() - 1
        close_index = matching_paren(code, open_index)
        if close_index is None:
            continue
        condition = code[open_index + 1:close_index]
        yield code[:open_index + 1] + "!(" + condition + ")" + code[close_index:]


COMPARE_SWAP = {"==": "!=", "!=": "==", ">=": "<", "<": ">=", ">": "<="}
COMPARE_RE = re.compile(r"(?<![=!<>])(==|!=|>=)(?!=)|(?<![<\-=])<(?![<=])|(?<![>\-=])>(?![>=])")


def op_swap_compare(code):
    for match in COMPARE_RE.finditer(code):
        token = match.group(0)
        yield code[:match.start()] + COMPARE_SWAP[token] + code[match.end():]


LITERAL_RE = re.compile(r"(?<![\w'$.])(\d+)'([dDhHbB])([0-9a-fA-F_]+)|(?<![\w'$.])(\d+)(?![\w'.])")


def op_off_by_one(code):
    spans = bracket_spans(code)
    for match in LITERAL_RE.finditer(code):
        if inside(spans, match.start()):
            continue
        if match.group(1):
            width, base, digits = int(match.group(1)), match.group(2).lower(), match.group(3).replace("_", "")
            if width == 1:
                continue
            radix = {"d": 10, "h": 16, "b": 2}[base]
            value = int(digits, radix)
            value = value - 1 if value > 0 else value + 1
            if value >= (1 << width):
                continue
            text = {"d": str(value), "h": format(value, "x"), "b": format(value, "b")}[base]
            replacement = f"{width}'{match.group(2)}{text}"
        else:
            value = int(match.group(4))
            replacement = str(value - 1 if value > 0 else value + 1)
        yield code[:match.start()] + replacement + code[match.end():]


OPERAND = r"!?[A-Za-z_][\w]*(?:\.[A-Za-z_]\w*)*(?:\[[^\[\]]*\])*"
DROP_RE = re.compile(r"\s*(\|\||&&)\s*" + OPERAND + r"(?=\s*(?:\)|;|\|\||&&|\?|,|$))")


def op_drop_term(code):
    for match in DROP_RE.finditer(code):
        yield code[:match.start()] + code[match.end():]


def op_swap_logic(code):
    for match in re.finditer(r"\|\||&&", code):
        other = "&&" if match.group(0) == "||" else "||"
        yield code[:match.start()] + other + code[match.end():]


def op_flip_bit(code):
    for match in re.finditer(r"1'b([01])", code):
        yield code[:match.start()] + "1'b" + ("0" if match.group(1) == "1" else "1") + code[match.end():]


def op_slow_clock(code):
    for match in re.finditer(r"(\bFREQUENCY\s+(?:PORT|NET)\s+\"[^\"]+\"\s+)([0-9.]+)(\s*MHZ)", code, re.I):
        value = float(match.group(2)) / 2
        yield code[:match.start(2)] + f"{value:g}" + code[match.end(2):]
    for match in re.finditer(r"(-period\s+)([0-9.]+)", code):
        value = float(match.group(2)) * 2
        yield code[:match.start(2)] + f"{value:g}" + code[match.end(2):]
    for match in re.finditer(r"(ctx\.addClock\(\s*\"[^\"]+\"\s*,\s*)([0-9.]+)", code):
        value = float(match.group(2)) / 2
        yield code[:match.start(2)] + f"{value:g}" + code[match.end(2):]


def op_io_type(code):
    for match in re.finditer(r"IO_TYPE\s*=\s*LVCMOS33", code):
        yield code[:match.start()] + "IO_TYPE=LVCMOS25" + code[match.end():]


def op_swap_boolean(code):
    for match in re.finditer(r"\b(and|or)\b", code):
        other = "or" if match.group(1) == "and" else "and"
        yield code[:match.start()] + other + code[match.end():]


def op_drop_constraint(code):
    if re.match(r"\s*(LOCATE|IOBUF|FREQUENCY|create_clock|set_false_path|MULTICYCLE|BLOCK)\b", code):
        yield "# " + code


OPERATORS = {
    "rtl": {
        "negate_if": op_negate_if,
        "swap_compare": op_swap_compare,
        "off_by_one": op_off_by_one,
        "drop_term": op_drop_term,
        "swap_logic": op_swap_logic,
        "flip_bit": op_flip_bit,
    },
    "constraints": {
        "slow_clock": op_slow_clock,
        "io_type": op_io_type,
        "drop_constraint": op_drop_constraint,
    },
    "flow": {
        "off_by_one": op_off_by_one,
        "swap_compare": op_swap_compare,
        "swap_boolean": op_swap_boolean,
    },
}


def mutants_of(line, pool, operator):
    code, comment = split_comment(line, POOLS[pool]["comment"])
    if not code.strip():
        return []
    return [mutated + comment for mutated in OPERATORS[pool][operator](code)]


# A fault that no operator makes is written by hand as one edit of one line.
# It follows its line as the operators do, by making the same edit there.
BY_HAND = "by_hand"


def hand_edit(original, mutated):
    """The text that the edit replaces and its replacement, each widened to
    whole words."""
    start = 0
    while start < min(len(original), len(mutated)) and original[start] == mutated[start]:
        start += 1
    end = 0
    while (end < min(len(original), len(mutated)) - start
           and original[len(original) - 1 - end] == mutated[len(mutated) - 1 - end]):
        end += 1
    while start > 0 and re.match(r"\w", original[start - 1]):
        start -= 1
    while end > 0 and re.match(r"\w", original[len(original) - end]):
        end -= 1
    return original[start:len(original) - end], mutated[start:len(mutated) - end]


def whole_matches(code, text):
    """Where text starts in code without cutting a word at either end."""
    pattern = (r"(?<!\w)" if re.match(r"\w", text) else "") + re.escape(text) + \
              (r"(?!\w)" if re.search(r"\w$", text) else "")
    return [match.start() for match in re.finditer(pattern, code)]


def tokens(code):
    return [(match.group(0), match.start(), match.end()) for match in re.finditer(r"\w+|\S", code)]


def row_mutants(row, line, pool):
    if row["operator"] != BY_HAND:
        return mutants_of(line, pool, row["operator"])
    code, comment = split_comment(line, POOLS[pool]["comment"])
    old, new = hand_edit(row["original"], row["mutated"])
    if not old:
        return []
    places = whole_matches(code, old)
    if len(places) == 1:
        return [code[:places[0]] + new + code[places[0] + len(old):] + comment]

    # Renamed signals: the edited tokens are matched one to one with those of
    # the line, and the new names are used in the replacement too
    start = row["original"].find(old)
    before = tokens(row["original"])
    after = tokens(code)
    edited = [index for index, (_, first, last) in enumerate(before)
              if first < start + len(old) and last > start]
    place, renames = {}, {}
    matcher = difflib.SequenceMatcher(None, [text for text, _, _ in before], [text for text, _, _ in after],
                                      autojunk=False)
    for tag, i1, i2, j1, j2 in matcher.get_opcodes():
        if tag in ("equal", "replace") and i2 - i1 == j2 - j1:
            for offset in range(i2 - i1):
                place[i1 + offset] = j1 + offset
                if tag == "replace":
                    renames[before[i1 + offset][0]] = after[j1 + offset][0]
    if not edited or any(index not in place for index in edited):
        return []
    first, last = place[edited[0]], place[edited[-1]]
    if last - first != edited[-1] - edited[0]:
        return []
    if any(not re.fullmatch(r"\w+", name) for name in renames):
        return []
    replacement = re.sub(r"\w+", lambda match: renames.get(match.group(0), match.group(0)), new)
    return [code[:after[first][1]] + replacement + code[after[last][2]:] + comment]


# ============================================================================
# Table
# ============================================================================

def normalize(line, pool):
    code, _ = split_comment(line, POOLS[pool]["comment"])
    return " ".join(code.split())


def fingerprint(line, pool):
    return hashlib.sha1(normalize(line, pool).encode()).hexdigest()[:12]


def escape(text):
    return text.replace("\\", "\\\\").replace("\t", "\\t")


def unescape(text):
    return re.sub(r"\\(.)", lambda match: "\t" if match.group(1) == "t" else match.group(1), text)


def read_table():
    if not TABLE.exists():
        return []
    rows = []
    for line in TABLE.read_text().splitlines()[1:]:
        if line.strip():
            fields = [unescape(field) for field in line.split("\t")]
            fields += [""] * (len(COLUMNS) - len(fields))
            rows.append(dict(zip(COLUMNS, fields)))
    return rows


def write_table(rows):
    TABLE.parent.mkdir(parents=True, exist_ok=True)
    lines = ["\t".join(COLUMNS)]
    for row in rows:
        lines.append("\t".join(escape(str(row[column])) for column in COLUMNS))
    TABLE.write_text("\n".join(lines) + "\n")


# ============================================================================
# Locating a row's line
# ============================================================================

def locate(row, root):
    """Find the row's line in the tree under root and the text to put there."""
    pool = pool_of(row["file"])
    site = int(row["site"])
    files = pool_files(pool, root)
    ordered = ([row["file"]] if row["file"] in files else []) + [f for f in files if f != row["file"]]

    # Same text, in its own file or moved to another
    for path in ordered:
        lines = (root / path).read_text().splitlines()
        for number, line in enumerate(lines):
            if fingerprint(line, pool) == row["fingerprint"]:
                how = "found" if path == row["file"] else "moved"
                return found_line(row, pool, path, number, line, site, how)

    # Rewritten: the most similar line at which the operator still applies
    target = normalize(row["original"], pool)
    best = None
    for path in ordered:
        for number, line in enumerate((root / path).read_text().splitlines()):
            text = normalize(line, pool)
            if not text or len(row_mutants(row, line, pool)) <= site:
                continue
            ratio = difflib.SequenceMatcher(None, target, text).ratio()
            if ratio >= FOLLOW_RATIO and (best is None or ratio > best[0]):
                best = (ratio, path, number, line)
    if best:
        return found_line(row, pool, best[1], best[2], best[3], site, "followed")
    return None


def found_line(row, pool, path, number, line, site, how):
    if line == row["original"]:
        return path, number, row["mutated"], how
    mutants = row_mutants(row, line, pool)
    if len(mutants) <= site:
        return None
    return path, number, mutants[site], how


# ============================================================================
# Copies of the tree
# ============================================================================

# Copies hold the commit that was HEAD when the command started, so edits that
# are not committed, and commits made meanwhile, never reach a draw or a run.
COMMIT = None


def head_commit():
    global COMMIT
    if COMMIT is None:
        COMMIT = subprocess.run(["git", "rev-parse", "HEAD"], cwd=ROOT, check=True, text=True,
                                stdout=subprocess.PIPE).stdout.strip()
    return COMMIT


def copy_tree(dest):
    if dest.exists():
        shutil.rmtree(dest)
    dest.mkdir(parents=True)
    archive = subprocess.run(["git", "archive", "--format=tar", head_commit()], cwd=ROOT,
                             check=True, stdout=subprocess.PIPE).stdout
    subprocess.run(["tar", "-x", "-C", str(dest)], input=archive, check=True)


def snapshot():
    tree = work_root() / "head"
    copy_tree(tree)
    return tree


def apply_row(row, dest):
    copy_tree(dest)
    place = locate(row, dest)
    if place is None:
        return None
    path, number, mutated, how = place
    lines = (dest / path).read_text().split("\n")
    lines[number] = mutated
    (dest / path).write_text("\n".join(lines))
    return path, number, how


def work_root():
    build = os.environ.get("BUILD", "build")
    root = Path(build)
    if not root.is_absolute():
        root = ROOT / root
    return root / "mutants"


def run_make(tree, target, timeout, jobs):
    env = {key: value for key, value in os.environ.items()
           if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES", "BUILD")}
    start = time.monotonic()
    try:
        result = subprocess.run(["make", f"-j{jobs}", "-C", str(tree), target, "BUILD=build"],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                env=env, timeout=timeout, text=True)
        code, output = result.returncode, result.stdout
    except subprocess.TimeoutExpired as expired:
        code = 124
        output = (expired.stdout or b"").decode(errors="replace") + "\ntimed out\n"
    (tree / "check.log").write_text(output)
    return code, time.monotonic() - start


# ============================================================================
# Commands
# ============================================================================

def region_lines(lines, region):
    """Numbers of the lines in a region: each line that matches its first
    expression, or with a second, every line from one that matches the first
    to the next that matches the second."""
    start = re.compile(region[0])
    end = re.compile(region[1]) if len(region) == 2 else None
    numbers, open_from = set(), None
    for number, line in enumerate(lines):
        if open_from is None and start.search(line):
            open_from = number
        if open_from is not None:
            numbers.add(number)
            if end is None or (number > open_from and end.search(line)):
                open_from = None
    return numbers


def candidate_sites(pool, targets, root, within=None, region=None):
    sites = []
    for path in pool_files(pool, root):
        if within and not fnmatch.fnmatch(path, within):
            continue
        if build_target(path, targets) is None or check_target(path, targets) is None:
            continue
        lines = (root / path).read_text().splitlines()
        prints = collections.Counter(fingerprint(line, pool) for line in lines)
        allowed = region_lines(lines, region) if region else range(len(lines))
        for number, line in enumerate(lines):
            if number not in allowed:
                continue
            if not normalize(line, pool) or prints[fingerprint(line, pool)] > 1:
                continue
            for operator in sorted(OPERATORS[pool]):
                for site, mutated in enumerate(mutants_of(line, pool, operator)):
                    sites.append((path, number, line, operator, site, mutated))
    return sites


def builds(row, targets, jobs):
    target = build_target(row["file"], targets)
    if target == "":
        return True
    if target is None:
        return False
    tree = work_root() / "draw"
    if apply_row(row, tree) is None:
        return False
    code, _ = run_make(tree, target, 1200, jobs)
    return code == 0


def usable_targets(head, jobs):
    """The make targets that exist, less build targets that already fail."""
    targets = make_targets(head)
    needed = sorted({target for pool in POOLS.values() if pool["build"]
                     for _, candidates in pool["build"] for target in candidates} & targets)
    tree = work_root() / "draw"
    copy_tree(tree)
    for target in needed:
        code, _ = run_make(tree, target, 1200, jobs)
        if code != 0:
            print(f"make {target} fails on the unchanged tree and is not used")
            targets.discard(target)
    return targets


def command_draw(args):
    for region in getattr(args, "region", None) or []:
        if len(region) not in (2, 3):
            sys.exit(f"mutate: --region takes a file pattern and one or two expressions, not {region}")
        for expression in region[1:]:
            re.compile(expression)
    rows = read_table()
    head = snapshot()
    targets = usable_targets(head, args.jobs)
    taken = {(row["file"], row["fingerprint"], row["operator"], row["site"]) for row in rows}
    number = max([int(row["id"][1:]) for row in rows] + [0])
    rng = random.Random(args.seed)

    # With --within, one RTL row is drawn from the files of each pattern, and
    # with --region, one from the lines of each region
    regions = getattr(args, "region", None) or []
    wanted = [("constraints", args.constraints, None, None), ("flow", args.flow, None, None)]
    if args.within or regions:
        wanted += [("rtl", 1, pattern, None) for pattern in args.within or []]
        wanted += [("rtl", 1, region[0], region[1:]) for region in regions]
    else:
        wanted.append(("rtl", args.count - args.constraints - args.flow, None, None))
    chosen_check = getattr(args, "check", None)
    if chosen_check and chosen_check not in targets:
        sys.exit(f"mutate: no make target {chosen_check}")
    added = []
    for pool, count, within, region in wanted:
        if count <= 0:
            continue
        sites = candidate_sites(pool, targets, head, within, region)
        if not sites:
            where = f" in {within}" if within else ""
            where += f" on lines matching {' to '.join(region)}" if region else ""
            sys.exit(f"mutate: no {pool} line{where} has a fault, a check "
                     f"and a passing build target in mk/*.mk")
        rng.shuffle(sites)
        drawn_lines = set()
        for path, line_number, line, operator, site, mutated in sites:
            if count == 0:
                break
            key = (path, fingerprint(line, pool), operator, str(site))
            if key in taken or (path, line_number) in drawn_lines:
                continue
            check = check_target(path, targets) if pool != "rtl" or not chosen_check else chosen_check
            row = {"id": f"M{number + 1:03d}", "file": path, "fingerprint": key[1],
                   "operator": operator, "site": str(site), "check": check,
                   "original": line, "mutated": mutated, "note": ""}
            if not builds(row, targets, args.jobs):
                print(f"skipped {path}:{line_number + 1} {operator}: does not build")
                continue
            number += 1
            taken.add(key)
            drawn_lines.add((path, line_number))
            added.append(row)
            count -= 1
            print(f"{row['id']}  {path}:{line_number + 1}  {operator}  ->  {check}")
        if count:
            sys.exit(f"mutate: only {len(sites)} sites in {pool}, {count} rows short")
    write_table(rows + added)


def command_add(args):
    pool = pool_of(args.file)
    if pool != "rtl":
        sys.exit(f"mutate: {args.file} is not an RTL file")
    head = snapshot()
    if args.file not in pool_files(pool, head):
        sys.exit(f"mutate: {args.file} is not in the RTL files at {head_commit()[:7]}")
    lines = (head / args.file).read_text().splitlines()
    matches = [number for number, line in enumerate(lines) if re.search(args.line, line)]
    if len(matches) != 1:
        sys.exit(f"mutate: {len(matches)} lines of {args.file} match {args.line}, not one")
    line = lines[matches[0]]
    prints = collections.Counter(fingerprint(other, pool) for other in lines)
    if prints[fingerprint(line, pool)] > 1:
        sys.exit(f"mutate: line {matches[0] + 1} of {args.file} is not the only one with its text")

    code, comment = split_comment(line, POOLS[pool]["comment"])
    old, new = args.replace
    places = whole_matches(code, old)
    if len(places) != 1:
        sys.exit(f"mutate: line {matches[0] + 1} holds {old!r} {len(places)} times, not once")
    mutated = code[:places[0]] + new + code[places[0] + len(old):] + comment
    probe = {"operator": BY_HAND, "original": line, "mutated": mutated}
    if row_mutants(probe, line, pool) != [mutated]:
        sys.exit(f"mutate: the edit of line {matches[0] + 1} cannot be found again on its own")

    # Hand-written faults are checked against the operators, so that one
    # that an operator makes is drawn instead
    for operator in OPERATORS[pool]:
        if mutated in mutants_of(line, pool, operator):
            sys.exit(f"mutate: the operator {operator} makes this fault, so it is drawn")

    targets = usable_targets(head, args.jobs)
    check = args.check or check_target(args.file, targets)
    if check not in targets:
        sys.exit(f"mutate: no make target {check}")
    rows = read_table()
    number = max([int(row["id"][1:]) for row in rows] + [0]) + 1
    row = {"id": f"M{number:03d}", "file": args.file, "fingerprint": fingerprint(line, pool),
           "operator": BY_HAND, "site": "0", "check": check,
           "original": line, "mutated": mutated, "note": args.note}
    if not builds(row, targets, args.jobs):
        sys.exit(f"mutate: {args.file}:{matches[0] + 1} does not build with the edit")
    write_table(rows + [row])
    print(f"{row['id']}  {args.file}:{matches[0] + 1}  {BY_HAND}  ->  {check}")


def command_apply(args):
    row = find_row(args.id)
    dest = Path(args.dest) if args.dest else work_root() / row["id"]
    place = apply_row(row, dest)
    if place is None:
        sys.exit(f"mutate: {row['id']}: line not found")
    path, number, how = place
    print(f"{dest}  {path}:{number + 1}  ({how})")


def find_row(identifier):
    for row in read_table():
        if row["id"] == identifier:
            return row
    sys.exit(f"mutate: no row {identifier}")


def judge(row, baseline, timeout, jobs):
    if row["note"].startswith("equivalent"):
        return row, "equivalent", ""
    if baseline.get(row["check"], 1) != 0:
        return row, "missed", f"make {row['check']} fails without the fault"
    tree = work_root() / row["id"]
    place = apply_row(row, tree)
    if place is None:
        return row, "missed", "line not found"
    path, number, how = place

    # The mutated file is newer than every output of the baseline, so make
    # rebuilds exactly what the fault touches.
    baseline_build = work_root() / f"baseline-{row['check']}" / "build"
    if baseline_build.is_dir():
        shutil.copytree(baseline_build, tree / "build", symlinks=True)
    code, seconds = run_make(tree, row["check"], timeout, jobs)
    where = f"{path}:{number + 1} {how}, make {row['check']} exit {code}, {seconds:.0f} s"
    return row, ("caught" if code != 0 else "missed"), where


def command_run(args):
    rows = [row for row in read_table() if not args.ids or row["id"] in args.ids]
    if not rows:
        print("0 passed, 1 failed")
        print("mutate: the table has no rows")
        return 1

    print(f"tree {head_commit()}", flush=True)

    # Each check first runs on the unmutated tree, because a check that
    # already fails would count every fault as caught.
    # A check that makes another check of the run first (fpga-pack makes
    # fpga-pins) starts from that one's baseline build, so that the design
    # is synthesized once.
    baseline = {}
    checks = sorted({row["check"] for row in rows if not row["note"].startswith("equivalent")})
    rules = make_rules(ROOT)
    after = {check: next((other for other in rules.get(check, []) if other in checks), None)
             for check in checks}
    order = sorted(checks, key=lambda check: after[check] is not None)
    with concurrent.futures.ThreadPoolExecutor(args.parallel) as pool:
        jobs = {}
        for check in order:
            jobs[check] = pool.submit(baseline_run, check, args.timeout, args.jobs, jobs.get(after[check]),
                                      after[check])
        for check in checks:
            baseline[check] = jobs[check].result()
            print(f"baseline  make {check}: exit {baseline[check]}", flush=True)

    passed = failed = 0
    with concurrent.futures.ThreadPoolExecutor(args.parallel) as pool:
        jobs = [pool.submit(judge, row, baseline, args.timeout, args.jobs) for row in rows]
        for job in jobs:
            row, verdict, detail = job.result()
            print(f"{row['id']}  {verdict:10}  {row['file']}  {row['operator']}  {detail}", flush=True)
            if verdict == "caught":
                passed += 1
            elif verdict == "missed":
                failed += 1
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


def baseline_run(check, timeout, jobs, first=None, first_check=None):
    if first is not None:
        first.result()
    tree = work_root() / f"baseline-{check}"
    copy_tree(tree)
    first_build = work_root() / f"baseline-{first_check}" / "build"
    if first_check and first_build.is_dir():
        shutil.copytree(first_build, tree / "build", symlinks=True)
    code, _ = run_make(tree, check, timeout, jobs)
    return code


def command_drop(args):
    rows = read_table()
    row = find_row(args.id)
    head = snapshot()
    if locate(row, head) is not None and builds(row, usable_targets(head, args.jobs), args.jobs):
        sys.exit(f"mutate: {row['id']} still builds and its line is present, so it stays")
    write_table([other for other in rows if other["id"] != row["id"]])
    print(f"dropped {row['id']}")


def command_equivalent(args):
    if args.region and len(args.region) > 2:
        sys.exit(f"mutate: --region takes one or two expressions, not {len(args.region)}")
    rows = read_table()
    row = next((other for other in rows if other["id"] == args.id), None)
    if row is None:
        sys.exit(f"mutate: no row {args.id}")
    row["note"] = f"equivalent: {args.reason}"
    write_table(rows)
    print(f"{row['id']} marked equivalent, drawing a replacement from the same file")
    pool = pool_of(row["file"])
    region = [[row["file"]] + args.region] if args.region and pool == "rtl" else None
    command_draw(argparse.Namespace(seed=args.seed, count=1, constraints=int(pool == "constraints"),
                                    flow=int(pool == "flow"),
                                    within=[row["file"]] if pool == "rtl" and not region else None,
                                    region=region, check=args.check, jobs=args.jobs))


def command_list(args):
    head = snapshot()
    for row in read_table():
        place = locate(row, head)
        state = f"{place[0]}:{place[1] + 1} {place[3]}" if place else "not found"
        print(f"{row['id']}  {row['operator']:16} {row['check']:24} {state}  {row['note']}")


def main():
    parser = argparse.ArgumentParser(description="Draw, apply and run planted faults.")
    commands = parser.add_subparsers(dest="command", required=True)

    draw = commands.add_parser("draw", help="append rows drawn from a seed")
    draw.add_argument("--seed", type=int, required=True)
    draw.add_argument("--count", type=int, default=3)
    draw.add_argument("--constraints", type=int, default=1)
    draw.add_argument("--flow", type=int, default=0)
    draw.add_argument("--within", action="append",
                      help="draw one RTL row from the files matching this pattern (repeatable)")
    draw.add_argument("--region", action="append", nargs="+", type=str, metavar="PATTERN",
                      help="draw one RTL row from the files matching the first pattern, on lines that "
                           "match the expression that follows, or from a line matching it to the next "
                           "line matching a second expression (repeatable)")
    draw.add_argument("--check", help="judge the drawn RTL rows with this make target")
    draw.add_argument("--jobs", type=int, default=4)
    draw.set_defaults(handler=command_draw)

    add = commands.add_parser("add", help="append a fault that no operator makes, written by hand")
    add.add_argument("--file", required=True)
    add.add_argument("--line", required=True, help="an expression that matches the line and no other")
    add.add_argument("--replace", nargs=2, required=True, metavar=("OLD", "NEW"),
                     help="the text that the fault replaces, once on the line, and its replacement")
    add.add_argument("--check", help="the make target that judges the fault")
    add.add_argument("--note", required=True, help="what the fault is and why no operator makes it")
    add.add_argument("--jobs", type=int, default=4)
    add.set_defaults(handler=command_add)

    apply = commands.add_parser("apply", help="make a mutated copy of the tree")
    apply.add_argument("id")
    apply.add_argument("--dest")
    apply.set_defaults(handler=command_apply)

    run = commands.add_parser("run", help="run each row's check on its mutated copy")
    run.add_argument("ids", nargs="*")
    run.add_argument("--parallel", type=int, default=4)
    run.add_argument("--jobs", type=int, default=2)
    run.add_argument("--timeout", type=int, default=1800)
    run.set_defaults(handler=command_run)

    drop = commands.add_parser("drop", help="remove a row that no longer builds or whose line is gone")
    drop.add_argument("id")
    drop.add_argument("--jobs", type=int, default=4)
    drop.set_defaults(handler=command_drop)

    equivalent = commands.add_parser("equivalent", help="mark a row equivalent and draw another")
    equivalent.add_argument("id")
    equivalent.add_argument("--reason", required=True)
    equivalent.add_argument("--seed", type=int, required=True)
    equivalent.add_argument("--region", nargs="+", metavar="EXPRESSION",
                            help="draw the replacement from these lines of the row's file, as draw --region")
    equivalent.add_argument("--check", help="judge the replacement with this make target")
    equivalent.add_argument("--jobs", type=int, default=4)
    equivalent.set_defaults(handler=command_equivalent)

    listing = commands.add_parser("list", help="show each row and where its line is now")
    listing.set_defaults(handler=command_list)

    args = parser.parse_args()
    return args.handler(args) or 0


if __name__ == "__main__":
    sys.exit(main())
