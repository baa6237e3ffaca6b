#!/usr/bin/env python3
# Line coverage report
import argparse
import glob
import importlib.util
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

# The release requires 90 % of the RTL lines from the top-level testbench
TARGET = 90.0


def load_units(root):
    spec = importlib.util.spec_from_file_location("units", os.path.join(root, "syn", "units.py"))
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module.UNITS


def case_sets(root):
    sets = {}
    for name in ("ci", "ci_b", "full"):
        listed = subprocess.run(["bash", os.path.join(root, "tests", "top", "run.sh"), "--list", name],
                                capture_output=True, text=True)
        if listed.returncode or not listed.stdout.split():
            sys.exit(f"coverage: tests/top/run.sh --list {name} failed")
        sets[name] = listed.stdout.split()
    return sets


def unit_benches(root):
    folder = os.path.join(root, "tests", "unit")
    return sorted(name for name in os.listdir(folder) if os.path.exists(os.path.join(folder, name, "run.sh")))


def row_of_files(root):
    # Give each RTL file to the first unit that lists it, the rest to their folder
    owner = {}
    rows = []
    for name, unit in load_units(root).items():
        rows.append(name)
        for path in unit["files"]:
            owner.setdefault(path, name)
    for path in sorted(glob.glob(os.path.join(root, "rtl", "**", "*.sv"), recursive=True)):
        path = os.path.relpath(path, root)
        if path in owner or path.startswith("rtl/sim/"):
            continue
        folder = os.path.basename(os.path.dirname(path))
        owner[path] = folder
        if folder not in rows:
            rows.append(folder)
    return owner, rows


def merge(files, output):
    # Merge with verilator_coverage, which sums each point over the runs
    result = subprocess.run(["verilator_coverage", "--write", output, *files], capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(output):
        raise RuntimeError(f"verilator_coverage --write failed: {result.stderr.strip()}")
    return read_points(output)


def read_points(path):
    # Sum each point over its instances
    points = {}
    for text in open(path, errors="replace"):
        if text.startswith("#") or not text.strip():
            continue
        match = re.match(r"C '(.*)' (\d+)$", text.rstrip("\n"))
        if not match:
            raise RuntimeError(f"{path}: unparsed line {text.strip()[:80]!r}")
        keys = dict(item.split("\x02", 1) for item in match.group(1).split("\x01") if item)
        if keys.get("t") not in ("line", "branch"):
            raise RuntimeError(f"{path}: point of type {keys.get('t')!r}, build with --coverage-line only")

        # Leave out a branch without statements, such as an implied else, because it spans no
        # line, and the arms of a conditional operator, which lie inside a line that runs either way
        if "S" not in keys or keys.get("o", "").startswith("cond_"):
            continue
        point = (keys["f"], keys["l"], keys.get("n"), keys["t"], keys.get("o"), keys["S"])
        points[point] = points.get(point, 0) + int(match.group(2))

    # Count a line as covered only when every point spanning it was hit
    lines = {}
    for (source, _, _, _, _, span), count in points.items():
        hits = lines.setdefault(source, {})
        for part in span.split(","):
            first, _, last = part.partition("-")
            for number in range(int(first), int(last or first) + 1):
                hits[number] = min(hits.get(number, count), count)
    return lines


def check_data(path, problems):
    # Refuse a missing, empty or cut file, which verilator_coverage would take without a word
    if not os.path.exists(path):
        problems.append(f"missing data file {path}")
        return False
    if os.path.getsize(path) == 0:
        problems.append(f"empty data file {path}")
        return False
    with open(path, errors="replace") as handle:
        text = handle.read()
    lines = text.split("\n")
    if not lines[0].startswith("# SystemC::Coverage"):
        problems.append(f"no coverage header in {path}")
        return False
    if not text.endswith("\n"):
        problems.append(f"data file {path} ends inside a line, so it was cut")
        return False
    points = 0
    for number, text in enumerate(lines[1:], 2):
        if not text.strip():
            continue
        if not re.match(r"C '.*' \d+$", text):
            problems.append(f"unparsed line {number} in {path}: {text[:60]!r}")
            return False
        points += 1
    if points == 0:
        problems.append(f"no coverage points in {path}")
        return False
    return True


def tally(lines, root, owner):
    # Key the lines by path in the checkout, without the models and the testbench
    files, outside, models = {}, set(), set()
    for source, hits in lines.items():
        # Verilator keeps a path as given, relative to the checkout it was built from
        if not os.path.isabs(source):
            source = os.path.join(root, source)
        path = os.path.relpath(os.path.realpath(source), os.path.realpath(root))
        if path.startswith("rtl/sim/"):
            models.add(path)
        elif path not in owner:
            outside.add(path)
        else:
            files[path] = hits
    return files, outside, models


def sum_rows(files, owner, coverable=None):
    # Sum each row, over the coverable lines of the other side too where given
    rows = {}
    for path in set(files) | set(coverable or {}):
        hits = files.get(path, {})
        lines = set(hits) | set((coverable or {}).get(path, {}))
        total, hit = rows.get(owner[path], (0, 0))
        rows[owner[path]] = (total + len(lines), hit + sum(1 for number in lines if hits.get(number, 0) > 0))
    return rows


def percent(total, hit):
    return 100.0 * hit / total if total else 0.0


def ranges(numbers):
    groups = []
    for number in numbers:
        if groups and number == groups[-1][1] + 1:
            groups[-1][1] = number
        else:
            groups.append([number, number])
    return groups


def main():
    parser = argparse.ArgumentParser(description="Per-unit line coverage of the top-level and unit testbenches")
    parser.add_argument("top", help="folder with one CASE.dat per top-level case")
    parser.add_argument("--cases", default="full",
                        help="comma-separated case sets of tests/top/run.sh or case names (default full)")
    parser.add_argument("--units", help="folder with the unit testbenches' BENCH.dat or BENCH_*.dat files")
    parser.add_argument("--no-units", action="store_true", help="report the unit testbenches as not run")
    parser.add_argument("--root", default=ROOT, help="checkout that the data was built from")
    parser.add_argument("--out", help="folder for the merged data and the uncovered lines (default: the top folder)")
    args = parser.parse_args()
    if not args.units and not args.no_units:
        parser.error("give --units FOLDER, or --no-units to leave the unit testbenches out")
    root = os.path.abspath(args.root)
    out = os.path.abspath(args.out or args.top)
    os.makedirs(out, exist_ok=True)
    problems = []

    # List the expected top-level data
    sets = case_sets(root)
    cases = []
    for item in args.cases.split(","):
        for name in sets.get(item, [item]):
            if name not in cases:
                cases.append(name)
    print(f"coverage: {len(cases)} top-level cases expected in {args.top}", flush=True)
    top_data = [os.path.join(args.top, f"{name}.dat") for name in cases]
    top_data = [path for path in top_data if check_data(path, problems)]

    # List the expected unit data
    unit_data = []
    if args.units:
        for bench in unit_benches(root):
            found = sorted(glob.glob(os.path.join(args.units, f"{bench}.dat")) +
                           glob.glob(os.path.join(args.units, f"{bench}_*.dat")))
            if not found:
                problems.append(f"no data file for unit testbench {bench} in {args.units}")
            unit_data += [path for path in found if check_data(path, problems)]
        print(f"coverage: {len(unit_data)} unit testbench data files in {args.units}", flush=True)

    # Merge each side
    owner, names = row_of_files(root)
    top_files, outside, models, unit_files = {}, set(), set(), {}
    try:
        if top_data:
            print(f"coverage: merging {len(top_data)} top-level data files", flush=True)
            top_files, outside, models = tally(merge(top_data, os.path.join(out, "top.dat")), root, owner)
        if unit_data:
            print(f"coverage: merging {len(unit_data)} unit testbench data files", flush=True)
            unit_files = tally(merge(unit_data, os.path.join(out, "units.dat")), root, owner)[0]
    except (RuntimeError, OSError, ValueError) as error:
        problems.append(str(error))
    top_rows = sum_rows(top_files, owner)
    unit_rows = sum_rows(unit_files, owner, top_files) if unit_files else {}
    unit_only = {owner[path] for path in unit_files}

    # Print the table
    header = f"{'Unit':<12} {'Top-level lines':>16} {'Top-level':>10} {'Unit tests':>16} {'Unit tests':>10}"
    print(header)
    print("-" * len(header))
    low = []
    # A row whose files hold only instances and declarations has no line to cover
    procedural = re.compile(r"\b(always\w*|initial|function|task)\b")
    wiring = set()
    for name in names:
        paths = [path for path, row in owner.items() if row == name]
        if paths and not any(procedural.search(open(os.path.join(root, path)).read()) for path in paths):
            wiring.add(name)

    for name in names:
        total, hit = top_rows.get(name, (0, 0))
        if total == 0 and name in wiring:
            top_text, top_percent = "wiring only", ""
        elif total == 0:
            problems.append(f"unit {name} has no top-level data")
            top_text, top_percent = "no data", ""
        else:
            top_text, top_percent = f"{hit}/{total}", f"{percent(total, hit):.1f} %"
            if percent(total, hit) < TARGET:
                low.append(name)
        if not args.units:
            unit_text, unit_percent = "not run", ""
        elif name in unit_only:
            unit_total, unit_hit = unit_rows[name]
            unit_text, unit_percent = f"{unit_hit}/{unit_total}", f"{percent(unit_total, unit_hit):.1f} %"
        else:
            unit_text, unit_percent = "no testbench", ""
        print(f"{name:<12} {top_text:>16} {top_percent:>10} {unit_text:>16} {unit_percent:>10}")
    total = sum(value[0] for value in top_rows.values())
    hit = sum(value[1] for value in top_rows.values())
    print("-" * len(header))
    unit_total = sum(value[0] for value in unit_rows.values())
    unit_hit = sum(value[1] for value in unit_rows.values())
    unit_text = f"{unit_hit}/{unit_total}" if unit_rows else "not run" if not args.units else "no data"
    unit_percent = f"{percent(unit_total, unit_hit):.1f} %" if unit_rows else ""
    print(f"{'total':<12} {f'{hit}/{total}':>16} {f'{percent(total, hit):.1f} %':>10} {unit_text:>16} "
          f"{unit_percent:>10}")
    if models:
        print(f"coverage: left out {len(models)} simulation models under rtl/sim")
    if outside:
        print(f"coverage: left out {len(outside)} testbench files outside rtl: {', '.join(sorted(outside))}")
    if low:
        print(f"coverage: under {TARGET:.0f} %: {', '.join(low)}")

    # Write the uncovered lines of each file with their text
    missed = {path: sorted(number for number, count in hits.items() if count == 0) for path, hits in top_files.items()}
    if top_files:
        listing = os.path.join(out, "uncovered.txt")
        with open(listing, "w") as handle:
            handle.write("Lines that the top-level testbench never hit. "
                         "A line marked u was hit by a unit testbench.\n\n")
            for path in sorted(missed, key=lambda path: (names.index(owner[path]), path)):
                if not missed[path]:
                    continue
                source = open(os.path.join(root, path), errors="replace").read().split("\n")
                handle.write(f"{path} ({owner[path]}, {len(missed[path])} lines)\n")
                for first, last in ranges(missed[path]):
                    for number in range(first, last + 1):
                        text = source[number - 1].rstrip() if number <= len(source) else ""
                        mark = "u" if unit_files.get(path, {}).get(number, 0) > 0 else " "
                        handle.write(f"{mark} {number:5d}  {text}\n")
                    handle.write("\n")
        print(f"coverage: uncovered lines in {listing}")

    # Judge the total
    if top_rows and percent(total, hit) < TARGET:
        problems.append(f"total top-level line coverage {percent(total, hit):.1f} % is under {TARGET:.0f} %")
    for problem in problems:
        print(f"coverage: FAIL {problem}")
    print(f"coverage: {'failed' if problems else 'passed'}, {hit} of {total} lines, "
          f"{percent(total, hit):.1f} %")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
