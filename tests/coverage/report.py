#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
RECORD = re.compile(r"^C '(.*)' (\d+)$")


def read_points(paths):
    """Sum every point over its instances, keyed by file, line, column, type and arm."""
    points = collections.Counter()
    spans = {}
    for path in paths:
        with open(path) as data:
            for text in data:
                match = RECORD.match(text.rstrip("\n"))
                if not match:
                    continue
                fields = dict(item.split("\x02", 1) for item in match.group(1).split("\x01") if "\x02" in item)
                if fields.get("t") not in ("line", "branch", "expr"):
                    continue
                name = fields["f"]
                if os.path.isabs(name):
                    name = os.path.relpath(name, ROOT)
                if not name.startswith("rtl/"):
                    continue
                key = (name, int(fields["l"]), int(fields.get("n", 0)), fields["t"], fields.get("o", ""))
                points[key] += int(match.group(2))
                spans[key] = expand(fields.get("S", fields["l"]))
    return points, spans


def expand(span):
    lines = set()
    for part in span.split(","):
        if "-" in part:
            first, last = part.split("-")
            lines.update(range(int(first), int(last) + 1))
        elif part:
            lines.add(int(part))
    return lines


def is_branch(key):
    # The arms of an if, of a conditional operator and of a case are branches.
    # Verilator gives the type branch to the outer if's arms and to the
    # operator's, and the type line to case arms, else-if arms and to the arms
    # of an if inside a loop.
    return key[3] == "branch" or key[4] in ("case", "elsif", "if", "else")


def read_exclusions(path):
    entries = []
    if not path:
        return entries
    with open(path) as listing:
        for number, text in enumerate(listing, 1):
            text = text.strip()
            if not text or text.startswith("#"):
                continue
            parts = [part.strip() for part in text.split("|")]
            if len(parts) != 3 or not all(parts):
                sys.exit(f"FAIL {path}:{number}: expected FILE | SOURCE LINE | REASON")
            entries.append(tuple(parts))
    return entries


def excluded_lines(entries):
    lines = set()
    stale = []
    for name, source, reason in entries:
        try:
            with open(os.path.join(ROOT, name)) as rtl:
                texts = [text.strip() for text in rtl]
        except OSError:
            texts = []
        found = [number for number, text in enumerate(texts, 1) if text == source]
        if not found:
            stale.append(f"{name} | {source}")
        for number in found:
            lines.add((name, number))
            # An entry naming a function takes its whole body.
            if source.startswith("function "):
                while number < len(texts) and not texts[number - 1].startswith("endfunction"):
                    number += 1
                    lines.add((name, number))
    return lines, stale


def percent(hit, total):
    return 100.0 * hit / total if total else 100.0


def cell(hit, total, width):
    if not total:
        return f"{'-':>{width}} {'-':>6}"
    return f"{hit:>{width // 2}}/{total:<{width - width // 2 - 1}} {percent(hit, total):6.1f}"


def main():
    parser = argparse.ArgumentParser(description="Line and branch coverage of the RTL")
    parser.add_argument("data", nargs="+", help="coverage files, summed")
    parser.add_argument("--exclude", help="exclusion list")
    parser.add_argument("--min", type=float, default=90.0, help="least percentage of lines and of branches")
    parser.add_argument("--missed", help="write every missed line and branch to this file")
    args = parser.parse_args()

    for path in args.data:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            print(f"FAIL no coverage data in {path}")
            return 1
    points, spans = read_points(args.data)
    if not points:
        print("FAIL the coverage data holds no point of the RTL")
        return 1

    excluded, stale = excluded_lines(read_exclusions(args.exclude))
    for entry in stale:
        print(f"WARN exclusion matches no line: {entry}")

    # Lines take the highest count of any point whose statements cover them.
    line_counts = collections.defaultdict(int)
    terms = {key: count for key, count in points.items()
             if key[3] == "expr" and (key[0], key[1]) not in excluded}
    points = {key: count for key, count in points.items() if key[3] != "expr"}
    for key, count in points.items():
        for number in spans[key]:
            if (key[0], number) not in excluded:
                line_counts[(key[0], number)] = max(line_counts[(key[0], number)], count)
    branches = {key: count for key, count in points.items()
                if is_branch(key) and (key[0], key[1]) not in excluded}

    with open(os.path.join(ROOT, "design.json")) as design:
        files = json.load(design)["files"]
    rows = []
    totals = [0, 0, 0, 0, 0, 0]
    for name in files:
        lines = [count for (file, _), count in line_counts.items() if file == name]
        arms = [count for key, count in branches.items() if key[0] == name]
        rows_of_terms = [count for key, count in terms.items() if key[0] == name]
        figures = [sum(1 for c in lines if c), len(lines), sum(1 for c in arms if c), len(arms),
                   sum(1 for c in rows_of_terms if c), len(rows_of_terms)]
        totals = [a + b for a, b in zip(totals, figures)]
        rows.append((os.path.basename(name)[:-3], figures))

    print(f"{'module':<20} {'lines':>13} {'%':>6}  {'branches':>11} {'%':>6}  {'expression terms':>16} {'%':>6}")
    for module, figures in rows + [("total", totals)]:
        if figures[1] == 0 and figures[5] == 0:
            print(f"{module:<20} {'no points':>13}")
            continue
        print(f"{module:<20} {cell(figures[0], figures[1], 13)}  {cell(figures[2], figures[3], 11)}"
              f"  {cell(figures[4], figures[5], 16)}")
    line_figure = percent(totals[0], totals[1])
    arm_figure = percent(totals[2], totals[3])
    print(f"excluded source lines: {len(excluded)}")

    if args.missed:
        with open(args.missed, "w") as missed:
            for (name, number), count in sorted(line_counts.items()):
                if not count:
                    missed.write(f"line   {name}:{number}\n")
            for key, count in sorted(branches.items()):
                if not count:
                    missed.write(f"branch {key[0]}:{key[1]} {key[4]}\n")
            for key, count in sorted(terms.items()):
                if not count:
                    missed.write(f"term   {key[0]}:{key[1]} {key[4]}\n")

    failed = False
    for label, figure in (("lines", line_figure), ("branches", arm_figure)):
        if figure < args.min:
            print(f"FAIL {label} {figure:.1f}% below {args.min:g}%")
            failed = True
    if failed:
        return 1
    print(f"PASS lines {line_figure:.1f}% and branches {arm_figure:.1f}% reach {args.min:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
