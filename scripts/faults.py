#!/usr/bin/env python3
"""Planted faults: draw rows into faults/table.csv, and check that CI catches each."""
import argparse
import csv
import pathlib
import random
import re
import shutil
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parent.parent
TABLE = ROOT / "faults" / "table.csv"
FIELDS = ["id", "file", "anchor", "operator", "check", "drawn_with_seed", "status"]

# Each operator turns the anchor line into a faulty one, or returns None if it
# does not apply to that line.
OPERATORS = {
    "equal-to-unequal": lambda s: _swap(s, r"==", "!="),
    "unequal-to-equal": lambda s: _swap(s, r"!=", "=="),
    "and-to-or": lambda s: _swap(s, r"&&", "||"),
    "or-to-and": lambda s: _swap(s, r"\|\|", "&&"),
    "drop-negation": lambda s: _swap(s, r"!(?!=)", ""),
    "less-to-less-equal": lambda s: _swap(s, r"(?<![<=])<(?![<=])", "<="),
    "constant-plus-one": lambda s: _bump(s),
    "lpf-frequency-half": lambda s: _lpf_frequency(s),
    "lpf-lvds-to-lvcmos": lambda s: _swap(s, r"IO_TYPE=LVDS", "IO_TYPE=LVCMOS25"),
    "flow-allow-fail": lambda s: _swap(s, r"--placer static", "--placer static --timing-allow-fail"),
}

# Operators that may be drawn for each kind of file.
KINDS = {
    ".sv": ["equal-to-unequal", "unequal-to-equal", "and-to-or", "or-to-and", "drop-negation",
            "less-to-less-equal", "constant-plus-one"],
    ".lpf": ["lpf-frequency-half", "lpf-lvds-to-lvcmos"],
    ".sh": ["flow-allow-fail"],
}


def _swap(line, pattern, replacement):
    new, count = re.subn(pattern, replacement, line, count=1)
    return new if count and new != line else None


def _bump(line):
    match = re.search(r"(?<![\w'.])(\d+)(?![\w'.])", line.split("//")[0])
    if not match:
        return None
    value = int(match.group(1))
    return line[:match.start(1)] + str(value + 1) + line[match.end(1):]


def _lpf_frequency(line):
    match = re.search(r"FREQUENCY\s+(PORT|NET)\s+\"[^\"]+\"\s+([\d.]+)\s+MHz", line, re.IGNORECASE)
    if not match:
        return None
    value = float(match.group(2))
    return line[:match.start(2)] + f"{value / 2:g}" + line[match.end(2):]


def read_table():
    if not TABLE.exists():
        sys.exit(f"faults: {TABLE} is missing")
    with TABLE.open() as f:
        rows = list(csv.DictReader(f))
    for row in rows:
        if set(row) != set(FIELDS):
            sys.exit(f"faults: bad row {row}")
        if row["status"] != "live" and not row["status"].startswith(("equivalent: ", "logic deleted: ")):
            sys.exit(f"faults: {row['id']} has status {row['status']!r}, not live, equivalent or logic deleted with a reason")
    return rows


def apply(row, tree):
    path = tree / row["file"]
    lines = path.read_text().split("\n")
    hits = [i for i, line in enumerate(lines) if line.strip() == row["anchor"]]
    if len(hits) != 1:
        raise RuntimeError(f"{row['id']}: anchor found {len(hits)} times in {row['file']}")
    faulty = OPERATORS[row["operator"]](lines[hits[0]])
    if faulty is None:
        raise RuntimeError(f"{row['id']}: operator {row['operator']} does not apply to its anchor")
    lines[hits[0]] = faulty
    path.write_text("\n".join(lines))


def run(args):
    rows = [r for r in read_table() if r["status"] == "live"]
    if len(rows) < 3:
        sys.exit("faults: the table needs at least three live rows")
    kinds = {pathlib.Path(r["file"]).suffix for r in rows}
    if not kinds & {".lpf", ".sh"}:
        sys.exit("faults: the table needs a row in constraints or flow settings")
    build = pathlib.Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    caught = missed = 0
    for row in rows:
        if args.only and row["id"] not in args.only:
            continue
        tree = pathlib.Path(tempfile.mkdtemp(prefix=f"fault-{row['id']}-", dir=build))
        shutil.copytree(ROOT, tree, dirs_exist_ok=True,
                        ignore=shutil.ignore_patterns(".git", "build"))
        try:
            apply(row, tree)
        except RuntimeError as error:
            print(f"{row['id']}: ERROR {error}")
            missed += 1
            continue
        log = build / f"{row['id']}.log"
        with log.open("w") as out:
            result = subprocess.run(["make", "-C", str(tree), row["check"], f"BUILD={tree}/build"],
                                    stdout=out, stderr=subprocess.STDOUT)
        if result.returncode != 0:
            print(f"{row['id']}: caught by {row['check']} ({row['operator']} in {row['file']})")
            caught += 1
        else:
            print(f"{row['id']}: MISSED by {row['check']} ({row['operator']} in {row['file']}), log {log}")
            missed += 1
        shutil.rmtree(tree, ignore_errors=True)
    print(f"{caught} passed, {missed} failed")
    return 1 if missed else 0


def draw(args):
    rows = read_table() if TABLE.exists() else []
    rng = random.Random(args.seed)
    files = [ROOT / f for f in args.files]
    next_id = max([int(r["id"][1:]) for r in rows] + [0]) + 1
    added = 0
    attempts = 0
    while added < args.count and attempts < 1000:
        attempts += 1
        path = rng.choice(files)
        operators = KINDS.get(path.suffix, [])
        lines = path.read_text().split("\n")
        counts = {}
        for line in lines:
            counts[line.strip()] = counts.get(line.strip(), 0) + 1
        candidates = []
        for line in lines:
            text = line.strip()
            if not text or text.startswith("//") or text.startswith("#") or counts[text] != 1:
                continue
            # a width in a declaration is mostly truncated back, so no fault
            if re.match(r"(logic|wire|reg|input|output|inout)\b", text) and "=" not in text:
                continue
            for op in operators:
                if OPERATORS[op](line) is not None:
                    candidates.append((text, op))
        if not candidates:
            continue
        anchor, op = rng.choice(candidates)
        rows.append({"id": f"F{next_id}", "file": str(path.relative_to(ROOT)), "anchor": anchor,
                     "operator": op, "check": args.check, "drawn_with_seed": str(args.seed),
                     "status": "live"})
        next_id += 1
        added += 1
    TABLE.parent.mkdir(exist_ok=True)
    with TABLE.open("w", newline="") as f:
        writer = csv.DictWriter(f, fieldnames=FIELDS)
        writer.writeheader()
        writer.writerows(rows)
    print(f"faults: drew {added} rows into {TABLE}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command")
    parser.add_argument("--build", default=str(ROOT / "build" / "faults"))
    parser.add_argument("--only", nargs="*")
    d = sub.add_parser("draw")
    d.add_argument("--seed", type=int, required=True)
    d.add_argument("--count", type=int, default=1)
    d.add_argument("--check", required=True, help="make target that must fail on the fault")
    d.add_argument("files", nargs="+")
    args = parser.parse_args()
    if args.command == "draw":
        return draw(args)
    return run(args)


if __name__ == "__main__":
    sys.exit(main())
