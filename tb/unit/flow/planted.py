#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# planted.py : runs the unit tests on copies of the RTL with planted faults
# ---------------------------------------------------------------------------

import os
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
BUILD = os.environ.get("BUILD", os.path.join(ROOT, "build", "flow", "planted"))

# file, original text, faulty text, cases expected to catch it. A fault with
# a list of edits applies all of them.
FAULTS = [
    # no wait for a rollback copy at the hand-off, no move back at a restore
    ("flow_table.v", ["res_hold  <= ho_rollback || ",
                      "if (inf_isvic[i] && inf_ref[i][2:0] == pend_vic[rest_port]) begin"],
     ["res_hold  <= ", "if (1'b0) begin"], "rollback"),
    # a bad frame end leaves the tentative insert in place
    ("flow_table.v", "                end else if (pend_insert[fe_cur]) begin",
     "                end else if (1'b0) begin", "r7 random"),
    # an eviction does not move the lanes holding jobs of the entry
    ("flow_table.v", "if (inf_valid[i] && !inf_isvic[i] && inf_ref[i] == {lock_set, choice}) begin",
     "if (1'b0) begin", "r7 dense"),
    # a restore does not move the lanes back to the table
    ("flow_table.v", "if (inf_isvic[i] && inf_ref[i][2:0] == pend_vic[rest_port]) begin",
     "if (1'b0) begin", "rollback random"),
    # an insert ignores an older incarnation of its way
    ("flow_table.v", ["if ((need_victim && !new_vic_ok) || way_vic_q) begin",
                      "if (stage == 4'd10 && !((need_victim && !new_vic_ok) || way_vic_q)) begin"],
     ["if (need_victim && !new_vic_ok) begin",
      "if (stage == 4'd10 && !(need_victim && !new_vic_ok)) begin"], "generation"),
    # the lane service ignores the set lock
    ("flow_table.v", ["wire pg_cancel = set_locked[pg_lane] || (vram_busy && pg_vic);",
                      "inf_valid[l] && !set_locked[l];"],
     ["wire pg_cancel = vram_busy && pg_vic;", "inf_valid[l];"], "dense random"),
    # new jobs of a moving bucket bypass the side queue
    ("dispatcher.v", "wire       moving    = (fence || q_rd[SIDE] != q_wr[SIDE]) && side_bucket == cur_bucket;",
     "wire       moving    = 1'b0;", "migration"),
    # a move starts while side-queue jobs are still running
    ("dispatcher.v", "q_rd[SIDE] == q_wr[SIDE] && q_fin[SIDE] == q_wr[SIDE] &&",
     "q_rd[SIDE] == q_wr[SIDE] &&", "migration"),
    # jobs of the old epoch are never counted down
    ("dispatcher.v", "                old_count <= old_count - 11'd1;",
     "                old_count <= old_count;", "swap"),
]


def main():
    failed = 0
    for number, (name, good, bad, cases) in enumerate(FAULTS, 1):
        work = os.path.join(BUILD, "fault%d" % number)
        rtl = os.path.join(work, "rtl", "core")
        tb = os.path.join(work, "tb", "unit", "flow")
        os.makedirs(rtl, exist_ok=True)
        os.makedirs(tb, exist_ok=True)
        for src in ("flow_ram.v", "flow_table.v", "dispatcher.v"):
            shutil.copy(os.path.join(ROOT, "rtl", "core", src), rtl)
        for src in ("tb_flow.v", "gen.py", "check.py", "run.sh"):
            shutil.copy(os.path.join(HERE, src), tb)
        path = os.path.join(rtl, name)
        text = open(path).read()
        edits = list(zip(good, bad)) if isinstance(good, list) else [(good, bad)]
        if any(text.count(old) != 1 for old, _ in edits):
            print("fault %d: line not found in %s" % (number, name))
            failed += 1
            continue
        for old, new in edits:
            text = text.replace(old, new)
        open(path, "w").write(text)
        env = dict(os.environ, CASES=cases, SEEDS="1 2", BUILD=os.path.join(work, "out"))
        run = subprocess.run(["sh", os.path.join(tb, "run.sh")], env=env,
                             stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        summary = [line for line in run.stdout.splitlines() if line.startswith("FAIL")][:2]
        if run.returncode != 0:
            print("fault %d (%s): caught: %s" % (number, name, " | ".join(summary)))
        else:
            print("fault %d (%s): NOT caught by %s" % (number, name, cases))
            failed += 1
    print("%d faults, %d not caught" % (len(FAULTS), failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
