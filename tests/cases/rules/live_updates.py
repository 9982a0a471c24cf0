#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# live_updates.py : one-rule changes of every group, compiled live
# ---------------------------------------------------------------------------

import argparse
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(HERE)))
RULES = os.path.join(HERE, "ics512.rules")
KINDS = ("literal", "offset", "added")
NEW_SID = 3000000

CONTENT = re.compile(r'content:"((?:[^"\\]|\\.)*)"')
SAFE = "0123456789ABCDEFGHIJKLMNOPQRSTUVWXYZabcdefghijklmnopqrstuvwxyz"


def read_rules(path):
    rules = {}
    order = []
    with open(path) as handle:
        for line in handle:
            match = re.search(r"sid:(\d+);", line)
            if match:
                rules[int(match.group(1))] = line.rstrip("\n")
                order.append(int(match.group(1)))
    return rules, order


def other_byte(text):
    """The literal with its last byte replaced by a neighbouring one."""
    if text.endswith("|"):
        start = text.rindex("|", 0, len(text) - 1)
        values = text[start + 1:-1].split()
        values[-1] = f"{int(values[-1], 16) ^ 1:02X}"
        return text[:start + 1] + " ".join(values) + "|"
    last = text[-1]
    if last in SAFE:
        return text[:-1] + SAFE[(SAFE.index(last) + 1) % len(SAFE)]
    return text + "X"


def changed_literal(line):
    matches = list(CONTENT.finditer(line))
    if not matches:
        return None
    last = matches[-1]
    return line[:last.start(1)] + other_byte(last.group(1)) + line[last.end(1):]


def changed_offset(line):
    # The last offset moves one byte later, or else the last distance does.
    for option in ("offset", "distance"):
        matches = list(re.finditer(rf"\b{option}:(\d+);", line))
        if matches:
            last = matches[-1]
            value = int(last.group(1)) + 1
            if option == "offset" and value > 2000:
                value -= 2
            return line[:last.start(1)] + str(value) + line[last.end(1):]
    return None


def added_rule(line, sid):
    line = changed_literal(line)
    if line is None:
        return None
    line = re.sub(r"sid:\d+;", f"sid:{sid};", line)
    return re.sub(r'msg:"', 'msg:"Added ', line, count=1)


def variants(image_path, rules_path):
    with open(image_path) as handle:
        image = json.load(handle)
    rules, order = read_rules(rules_path)
    members = {}
    for rule in image["rules"]:
        groups = rule["group"] if isinstance(rule["group"], list) else [rule["group"]]
        for group in groups:
            members.setdefault(group, []).append(rule["sid"])
    out = []
    for group in sorted(members):
        sids = sorted(members[group], key=order.index)
        for kind in KINDS:
            text = list(rules[sid] for sid in order)
            made = None
            for sid in sids:
                line = rules[sid]
                if kind == "literal":
                    made = changed_literal(line)
                elif kind == "offset":
                    made = changed_offset(line)
                else:
                    made = added_rule(line, NEW_SID + group)
                if made is not None:
                    break
            if made is None:
                out.append((group, kind, None, None))
                continue
            if kind == "added":
                text.insert(order.index(sid) + 1, made)
            else:
                text[order.index(sid)] = made
            out.append((group, kind, sid, "\n".join(text) + "\n"))
    return out


def compile_one(folder, base, group, kind, text):
    stem = os.path.join(folder, f"g{group:02d}_{kind}")
    with open(stem + ".rules", "w") as handle:
        handle.write(text)
    command = [sys.executable, "-m", "dyer.compiler", stem + ".rules", "-o", stem + ".tbl.json",
               "--base", base]
    environment = dict(os.environ, PYTHONPATH=os.path.join(ROOT, "sw"))
    done = subprocess.run(command, capture_output=True, text=True, env=environment)
    if done.returncode == 0:
        with open(stem + ".tbl.json") as handle:
            fill = json.load(handle)["fill"]
        new = [g for g in fill["group_detail"] if g["group"] in fill["base"]["groups_new"]]
        written = sum(g["entries"] if g.get("new_entries") is None else g["new_entries"]
                      for g in new)
        shared = sum(g.get("shared_states", 0) for g in new)
        return "fits", (f"new groups {[g['group'] for g in new]}, {written} entries written, "
                        f"{shared} states shared")
    if done.returncode == 1 and done.stderr.startswith("error:"):
        return "refused", done.stderr.strip().splitlines()[-1][len("error: "):]
    return "crash", (done.stderr.strip().splitlines() or ["no output"])[-1]


def main(argv=None):
    parser = argparse.ArgumentParser(description="Compile one-rule changes of every group of "
                                     "the 512-rule set against its running image.")
    parser.add_argument("base", help="image of ics512.rules that is running")
    parser.add_argument("folder", help="scratch folder for the rule files and images")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--groups", help="comma-separated group numbers, all by default")
    args = parser.parse_args(argv)

    os.makedirs(args.folder, exist_ok=True)
    cases = variants(args.base, RULES)
    if args.groups:
        wanted = {int(n) for n in args.groups.split(",")}
        cases = [case for case in cases if case[0] in wanted]
    runnable = [case for case in cases if case[3] is not None]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda case: compile_one(args.folder, args.base, *case[:2],
                                                         case[3]), runnable))
    outcome = {case[:2]: result for case, result in zip(runnable, results)}

    counts = {}
    for group, kind, sid, _ in cases:
        state, detail = outcome.get((group, kind), ("n/a", "no such rule in the group"))
        counts.setdefault(kind, {}).setdefault(state, 0)
        counts[kind][state] += 1
        print(f"{group:5d}  {kind:8s}  {sid or '-':>8}  {state:8s}  {detail}")
    for kind in KINDS:
        print(f"{kind:8s}  " + "  ".join(f"{state} {number}"
                                         for state, number in sorted(counts[kind].items())))
    return 1 if any("crash" in c for c in counts.values()) else 0


if __name__ == "__main__":
    sys.exit(main())
