#!/usr/bin/env python3
"""Planted-fault check: draws faults into a committed table and runs each against the checks."""
import argparse
import csv
import hashlib
import os
import random
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE = os.path.join(ROOT, "tests", "mutation", "table.csv")
FIELDS = ["id", "file", "line", "operator", "original", "check", "status"]

# fixed operator list: name, pattern, replacement, files it applies to
OPERATORS = {
    "eq_to_ne":     (r"(?<![=!<>])==(?!=)", "!=", "rtl"),
    "ne_to_eq":     (r"!=(?!=)", "==", "rtl"),
    "lt_to_le":     (r"(?<![<=])<(?![<=])", "<=", "rtl_cond"),
    "and_to_or":    (r"&&", "||", "rtl"),
    "or_to_and":    (r"\|\|", "&&", "rtl"),
    "invert_if":    (r"\bif \((.*)\)", r"if (!(\1))", "rtl"),
    "plus_to_minus": (r"(?<=[\w\)\]]) \+ (?=[\w\(])", " - ", "rtl"),
    "lpf_iotype":   (r"IO_TYPE=LVCMOS25", "IO_TYPE=LVCMOS33", "lpf"),
    "lpf_unlocate": (r"^LOCATE COMP .*;$", "", "lpf"),
}

RTL_FILES_GLOB = os.path.join("rtl", "core")
LPF_FILE = os.path.join("syn", "tm_fpga_top.lpf")


def read_table():
    if not os.path.exists(TABLE):
        return []
    with open(TABLE, newline="") as handle:
        return list(csv.DictReader(handle))


def write_table(rows):
    with open(TABLE, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def candidates(kind, prefixes=None):
    if kind == "lpf":
        files = [LPF_FILE]
    else:
        files = sorted(os.path.join(RTL_FILES_GLOB, name)
                       for name in os.listdir(os.path.join(ROOT, RTL_FILES_GLOB))
                       if name.endswith(".sv") and name not in ("tm_pkg.sv", "tm_chip.sv")
                       and not name.endswith("_pkg.sv")
                       and (not prefixes or any(name.startswith(prefix) for prefix in prefixes)))
    result = []
    for path in files:
        with open(os.path.join(ROOT, path)) as handle:
            lines = handle.read().split("\n")
        for number, text in enumerate(lines, 1):
            code = text.split("//")[0]
            if not code.strip():
                continue
            for name, (pattern, _, scope) in OPERATORS.items():
                if (scope == "lpf") != (kind == "lpf"):
                    continue
                if scope == "rtl_cond" and not re.search(r"\bif \(|\?", code):
                    continue
                if re.search(pattern, code):
                    result.append((path, number, name, text))
    return result


def draw(count, seed, kind, prefixes):
    rows = read_table()
    taken = {(row["file"], row["line"]) for row in rows}
    pool = [c for c in candidates(kind, prefixes) if (c[0], str(c[1])) not in taken]
    rng = random.Random(seed)
    next_id = max([int(row["id"]) for row in rows] + [0]) + 1
    for path, number, name, text in rng.sample(pool, count):
        check = "pins" if kind == "lpf" else "smoke"
        rows.append({"id": str(next_id), "file": path, "line": str(number), "operator": name,
                     "original": hashlib.sha256(text.encode()).hexdigest()[:16],
                     "check": check, "status": "drawn"})
        print(f"drew {next_id}: {path}:{number} {name}")
        next_id += 1
    write_table(rows)


def apply(row, tree):
    path = os.path.join(tree, row["file"])
    with open(path) as handle:
        lines = handle.read().split("\n")
    index = int(row["line"]) - 1
    if index >= len(lines) or hashlib.sha256(lines[index].encode()).hexdigest()[:16] != row["original"]:
        return "line gone"
    pattern, replacement, _ = OPERATORS[row["operator"]]
    code, sep, comment = lines[index].partition("//")
    mutated = re.sub(pattern, replacement, code, count=1, flags=re.M)
    if mutated == code:
        return "operator does not apply"
    lines[index] = mutated + sep + comment
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return None


def run(ids, build):
    rows = read_table()
    if not rows:
        print("mutation table is empty")
        return 1
    failures = 0
    for row in rows:
        if ids and row["id"] not in ids:
            continue
        if row["status"] == "equivalent":
            print(f"fault {row['id']}: listed as equivalent, skipped")
            continue
        if row["status"] == "gone":
            print(f"fault {row['id']}: its line is gone from the design, listed and skipped")
            continue
        tree = os.path.join(build, f"fault_{row['id']}")
        shutil.rmtree(tree, ignore_errors=True)
        shutil.copytree(ROOT, tree, ignore=shutil.ignore_patterns("build", ".git"), symlinks=False)
        os.makedirs(os.path.join(tree, "build"), exist_ok=True)
        problem = apply(row, tree)
        if problem:
            print(f"fault {row['id']}: cannot apply ({problem})")
            failures += 1
            continue
        if row["check"] == "pins":
            command = ["make", "-s", "check-pins"]
        else:
            command = ["make", "-s", "test-smoke"]
        result = subprocess.run(command, cwd=tree, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        with open(os.path.join(build, f"fault_{row['id']}.log"), "w") as handle:
            handle.write(result.stdout)
        if result.returncode == 0:
            print(f"fault {row['id']}: {row['file']}:{row['line']} {row['operator']} NOT caught by {row['check']}")
            failures += 1
        else:
            print(f"fault {row['id']}: {row['file']}:{row['line']} {row['operator']} caught by {row['check']}")
    print(f"{sum(1 for r in rows if (not ids or r['id'] in ids) and r['status'] not in ('equivalent', 'gone')) - failures} passed, {failures} failed")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    draw_parser = sub.add_parser("draw")
    draw_parser.add_argument("--count", type=int, default=1)
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("--kind", choices=["rtl", "lpf"], required=True)
    draw_parser.add_argument("--units", nargs="*", help="file name prefixes to draw from, e.g. tm_desc")
    run_parser = sub.add_parser("run")
    run_parser.add_argument("--build", default=os.path.join(ROOT, "build", "mutation"))
    run_parser.add_argument("ids", nargs="*")
    args = parser.parse_args()
    if args.command == "draw":
        draw(args.count, args.seed, args.kind, args.units)
        return 0
    os.makedirs(args.build, exist_ok=True)
    return run(args.ids, args.build)


if __name__ == "__main__":
    sys.exit(main())
