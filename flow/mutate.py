#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# mutate.py : planted-fault draws and runs
# ---------------------------------------------------------------------------
"""Draw faults into the fault table, or plant each one in a copy and run its check.

  mutate.py draw FILE CHECK [--seed N] [--count N]   append drawn rows to the table
  mutate.py run [ID ...]                             plant each row's fault, expect its check to fail
"""
import argparse
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE = ROOT / "tests" / "cases" / "faults.tsv"
HEADER = "id\tfile\tline\toperator\ttext\tcheck\n"

# fault operators: name, file kinds, pattern, replacement
OPERATORS = [
    ("eq_to_ne",    "vp",  r"==",                       "!="),
    ("ne_to_eq",    "vp",  r"!=",                       "=="),
    ("and_to_or",   "v",   r"&&",                       "||"),
    ("or_to_and",   "v",   r"\|\|",                     "&&"),
    ("lt_to_le",    "vp",  r"(?<![<=])<(?![<=])",       "<="),
    ("gt_to_ge",    "vp",  r"(?<![>=-])>(?![>=])",      ">="),
    ("bit_flip",    "v",   r"1'b[01]",                  None),
    ("const_plus",  "vp",  r"(?<![\w'.])\d+(?![\w'.])",  None),
    ("py_and_or",   "p",   r"\band\b",                  "or"),
    ("py_not_drop", "p",   r"\bnot\s+",                 ""),
    ("site_swap",   "l",   r'SITE "[A-Z]+\d+"',         None),
    ("iotype",      "l",   r"IO_TYPE=LVCMOS(18|25|33)",  None),
]


def kind_of(path):
    suffix = Path(path).suffix
    return {".v": "v", ".py": "p", ".lpf": "l"}.get(suffix)


def skip_line(kind, text):
    stripped = text.strip()
    if not stripped:
        return True
    if kind == "v" and (stripped.startswith("//") or stripped.startswith("`")):
        return True
    if kind == "p" and stripped.startswith("#"):
        return True
    if kind == "l" and stripped.startswith("#"):
        return True
    return False


def apply(operator, text, rng=None, lpf_sites=None):
    name, kinds, pattern, replacement = operator
    match = re.search(pattern, text)
    if not match:
        return None
    start, end = match.span()
    found = match.group(0)
    if name == "bit_flip":
        new = "1'b0" if found == "1'b1" else "1'b1"
    elif name == "const_plus":
        new = str(int(found) + 1)
    elif name == "site_swap":
        others = sorted(set(lpf_sites or []) - {found})
        if not others:
            return None
        new = others[0]
    elif name == "iotype":
        new = "IO_TYPE=LVCMOS33" if found != "IO_TYPE=LVCMOS33" else "IO_TYPE=LVCMOS25"
    else:
        new = replacement
    return text[:start] + new + text[end:]


def lpf_sites(lines):
    return [m.group(0) for line in lines for m in re.finditer(r'SITE "[A-Z]+\d+"', line)]


def read_table():
    if not TABLE.exists():
        return []
    rows = []
    for number, line in enumerate(TABLE.read_text().splitlines()[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 6:
            sys.exit(f"{TABLE}:{number}: expected 6 fields")
        rows.append(dict(zip(HEADER.strip().split("\t"), fields)))
    return rows


def draw(args):
    rows = read_table()
    rng = random.Random(args.seed)
    path = ROOT / args.file
    lines = path.read_text().splitlines()
    kind = kind_of(args.file)
    if kind is None:
        sys.exit(f"no operators for {args.file}")
    sites = lpf_sites(lines) if kind == "l" else None
    candidates = []
    for index, text in enumerate(lines):
        if skip_line(kind, text):
            continue
        for operator in OPERATORS:
            if kind in operator[1] and apply(operator, text, lpf_sites=sites) is not None:
                candidates.append((index, operator[0]))
    if len(candidates) < args.count:
        sys.exit("not enough lines to draw from")
    next_id = 1 + max([int(row["id"]) for row in rows] or [0])
    if not TABLE.exists():
        TABLE.write_text(HEADER)
    with TABLE.open("a") as table:
        for index, operator in rng.sample(candidates, args.count):
            text = lines[index].strip().replace("\t", " ")
            table.write(f"{next_id}\t{args.file}\t{index + 1}\t{operator}\t{text}\t{args.check}\n")
            print(f"drew {next_id}: {args.file}:{index + 1} {operator}")
            next_id += 1


def plant(row, tree):
    path = tree / row["file"]
    lines = path.read_text().splitlines(keepends=True)
    wanted = int(row["line"]) - 1
    matches = [i for i, line in enumerate(lines) if line.strip().replace("\t", " ") == row["text"]]
    if not matches:
        return f"line gone from {row['file']}"
    index = min(matches, key=lambda i: abs(i - wanted))
    operator = next((op for op in OPERATORS if op[0] == row["operator"]), None)
    if operator is None:
        return f"unknown operator {row['operator']}"
    sites = lpf_sites(lines) if kind_of(row["file"]) == "l" else None
    mutated = apply(operator, lines[index], lpf_sites=sites)
    if mutated is None or mutated == lines[index]:
        return "operator does not apply"
    lines[index] = mutated
    path.write_text("".join(lines))
    return None


def run(args):
    rows = read_table()
    if not rows:
        sys.exit(f"{TABLE}: no faults drawn")
    if args.ids:
        rows = [row for row in rows if row["id"] in args.ids]
    tracked = subprocess.run(["git", "ls-files"], cwd=ROOT, capture_output=True, text=True,
                             check=True).stdout.split()
    caught = missed = broken = 0
    for row in rows:
        tree = ROOT / "build" / "faults" / row["id"]
        shutil.rmtree(tree, ignore_errors=True)
        for name in tracked:
            target = tree / name
            target.parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(ROOT / name, target)
        problem = plant(row, tree)
        label = f"fault {row['id']} ({row['file']}:{row['line']} {row['operator']})"
        if problem:
            print(f"{label}: NOT PLANTED, {problem}")
            broken += 1
            continue
        log = tree / "fault-check.log"
        with log.open("w") as output:
            result = subprocess.run(row["check"], shell=True, cwd=tree, stdout=output,
                                    stderr=subprocess.STDOUT, timeout=1800)
        if result.returncode != 0:
            print(f"{label}: caught by '{row['check']}'")
            caught += 1
        else:
            print(f"{label}: MISSED by '{row['check']}' (log {log})")
            missed += 1
    print(f"planted faults: {caught} caught, {missed} missed, {broken} not planted")
    return 0 if missed == 0 and broken == 0 else 1


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    drawing = sub.add_parser("draw")
    drawing.add_argument("file")
    drawing.add_argument("check")
    drawing.add_argument("--seed", type=int, default=1)
    drawing.add_argument("--count", type=int, default=1)
    running = sub.add_parser("run")
    running.add_argument("ids", nargs="*")
    args = parser.parse_args()
    if args.command == "draw":
        draw(args)
    else:
        sys.exit(run(args))


if __name__ == "__main__":
    main()
