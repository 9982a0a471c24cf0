#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# planted.py : runs the unit tests on copies of the RTL with planted faults
# ---------------------------------------------------------------------------

import concurrent.futures
import os
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
BUILD = os.environ.get("BUILD", os.path.join(ROOT, "build", "flow", "planted"))

# file, original text, faulty text, cases expected to catch it. A fault with
# a list of edits applies all of them. A case may name its seeds
# (case:seed,seed), as in run.sh.
FAULTS = [
    # no wait for a rollback copy at the hand-off, no move back at a restore
    ("flow_table.v", ["res_hold  <= ho_rollback || ",
                      "if (rest_now && restore_hot[i] && inf_valid[i]) begin"],
     ["res_hold  <= ", "if (1'b0) begin"], "rollback"),
    # a bad frame end leaves the tentative insert in place
    ("flow_table.v", "end else if (fe_insert) begin", "end else if (1'b0) begin", "r7 random"),
    # an eviction does not move the lanes holding jobs of the entry
    ("flow_table.v", "if (take_now && redirect_hot[i]) begin", "if (1'b0) begin", "r7 dense"),
    # a restore does not move the lanes back to the table
    ("flow_table.v", "if (rest_now && restore_hot[i] && inf_valid[i]) begin", "if (1'b0) begin",
     "rollback random"),
    # an insert ignores an older incarnation of its way
    ("flow_table.v", "wire        retry_now = (need_now && !new_vic_ok) || way_vic_q;",
     "wire        retry_now = (need_now && !new_vic_ok);", "generation"),
    # the lane service ignores the set lock
    ("flow_table.v", ["wire pg_cancel = pg_locked || (vram_busy && pg_vic);", "inf_valid[l] && !set_locked[l];"],
     ["wire pg_cancel = vram_busy && pg_vic;", "inf_valid[l];"], "dense random"),
    # new jobs of a moving bucket bypass the side queue
    ("dispatcher.v",
     "wire       moving    = (fence || q_rd[SIDE] != q_wr[SIDE]) && side_bucket == cur_bucket && cur_side_ok;",
     "wire       moving    = 1'b0;", "migration"),
    # a move starts while side-queue jobs are still running
    ("dispatcher.v", "q_rd[SIDE] == q_wr[SIDE] && q_fin[SIDE] == q_wr[SIDE] &&",
     "q_rd[SIDE] == q_wr[SIDE] &&", "migration"),
    # jobs of the old epoch are never counted down
    ("dispatcher.v", "old_count <= old_count - 11'd1;", "old_count <= old_count;", "swap"),
    # a job that ends in the cycle of a swap is counted with the new epoch
    ("dispatcher.v", ["end_bank  <= inf_bank[end_lane];", "if (end_bank != bank && old_count != 11'd0)"],
     ["end_bank  <= inf_bank[end_lane] ^ bank;", "if (end_bank && old_count != 11'd0)"], "swaps"),
    # the lanes field of the descriptors is ignored
    ("dispatcher.v", "if (prep_step[2]) prep_mask <= prep_select ? lanes_mem[{bank, prep_first}] : 8'hff;",
     "if (prep_step[2]) prep_mask <= 8'hff;", "partial:1"),
    # the lane mask is taken from g0 even when its descriptor is not valid
    ("dispatcher.v", "prep_first  <= g0_ok ? g0 : g1;", "prep_first  <= prep_gsel_ok[0] ? g0 : g1;", "partial:1"),
    # the bucket map's lane is used when the mask does not hold it
    ("dispatcher.v", "cur_lane <= cur_range[map_lane] ? map_lane : cur_bucket[2:0];",
     "cur_lane <= map_lane;", "partial:1"),
    # the marker of an eviction is taken from the signature's bucket
    ("flow_table.v",
     "way_bucket[read_way]  <= {a_rdata[HEAD+44 +: 5] ^ a_rdata[HEAD+60 +: 5], a_rdata[EB +: 3]};",
     "way_bucket[read_way]  <= a_rdata[HEAD+41 +: 8] ^ a_rdata[HEAD+57 +: 8];", "partial:1"),
    # a hit never rewrites the stored bucket bits
    ("flow_table.v", "a_be   = {31'd0, lk_select} << TOP_BYTE;", "a_be   = 32'd0;", "partial:1"),
    # migration ignores the lane ranges
    ("dispatcher.v", ["search_range  <= lane_range[max_lane];",
                      "pass_range  <= lane_range[max_lane] & ~(8'd1 << max_lane);"],
     ["search_range  <= 8'hff;", "pass_range  <= ~(8'd1 << max_lane);"], "partial:1"),
    # a clear write empties only the job's own slot
    ("flow_table.v", "case ({pg_clear, pg_k})", "case ({1'b0, pg_k})", "clear"),
    # a clear write drops the blocked mark
    ("flow_table.v", "pg_word = {5'd0, |(pg_hot & saved_dir), 48'd0};", "pg_word = 54'd0;", "clear"),
    # a clear write of a job whose entry is in the victim buffer is lost
    ("flow_table.v", "vram_we_slot = pg_clear ? (pg_k[1] ? 4'b1100 : 4'b0011) : (4'd1 << pg_k);",
     "vram_we_slot = 4'd1 << pg_k;", "clear"),
    # a lookup does not wait for queue room
    ("dispatcher.v", "room_early <= room_need && (wait_mine || !wait_block);", "room_early <= 1'b1;", "room lane_full:1"),
    # a hit does not wait for queue room
    ("flow_table.v", ["((eng == E_LOOK) && (stage == 4'd7) && (hit || !lk_room)) ||",
                      "                    if (!lk_room) begin\n",
                      "                    if (hit && lk_room) begin"],
     ["((eng == E_LOOK) && (stage == 4'd7) && (hit || (!lk_room && !hit))) ||",
      "                    if (!lk_room && !hit) begin\n",
      "                    if (hit) begin"],
     "lane_full:1"),
    # the backlog and the bucket loads count payload bytes only
    ("dispatcher.v", "localparam [11:0] JOB_COST = 12'd48;", "localparam [11:0] JOB_COST = 12'd0;",
     "lane_move:1"),
    # a miss copies its replacement way into a victim that is in use
    ("flow_table.v", "vram_we_all = free_ok_q && !hit;", "vram_we_all = !hit;", "full"),
    # the back stage's steps start five cycles late
    ("dispatcher.v", ["reg  [3:0]  step;", "step <= {step[2:0], take};"],
     ["reg  [3:0]  step;\n    reg  [4:0]  step_late;",
      "step_late <= {step_late[3:0], take};\n        step <= {step[2:0], step_late[4]};"],
     "r7"),
    # the intake reads its bucket in the cycle of the marker read
    ("dispatcher.v", "wire intake_read = step[0];", "wire intake_read = step[0] || ev_req;", "r7"),
    # the lookup is requested in the first cycle of the prep, before the set test is registered
    ("dispatcher.v", "assign lk_req = prep_ready && prep_go && back == B_IDLE;",
     "assign lk_req = (prep_ready || prep_step[0]) && prep_go && back == B_IDLE;", "random dense"),
    # the registered write pointer does not follow the intake's writes
    ("dispatcher.v", "wr_q       <= job_write ? wr_q + 6'd1 : q_wr[job_queue];",
     "wr_q       <= q_wr[job_queue];", "r7"),
    # the free victim is not searched for
    ("flow_table.v", "free_vic_q <= free_vic;", "free_vic_q <= 3'd0;", "r7 random"),
    # the flags of a read stay in flight
    ("flow_table.v", "rd_valid   <= s1_valid;", "rd_valid   <= s1_valid || rd_valid;", "dense"),
    # the hand-off commits a job, read ahead or not, to a lane that holds one
    ("dispatcher.v", "wire             lane_free = !hot_busy && hot_ready;", "wire             lane_free = 1'b1;",
     "dense"),
    # the back stage leaves the lookup before its result
    ("dispatcher.v", "                if (lk_done) begin\n                    if (lk_retry) begin",
     "                if (lk_done || step[3]) begin\n                    if (lk_retry) begin", "r7"),
    # the bucket map is written with the second job, so a frame with one job never writes it
    ("dispatcher.v", "end else if (job_write && cur_made == 2'd0) begin",
     "end else if (job_write && cur_made == 2'd1) begin", "r7"),
    # a swap does not wait for the frames in the prep and back stages
    ("dispatcher.v", "wire swap_now   = intake == I_RUN && swap_ready && pipe_empty;",
     "wire swap_now   = intake == I_RUN && swap_ready;", "swaps"),
    # a frame end goes to the flow table before the frame's lookup
    ("dispatcher.v", "table_fe_valid[i] <= (fe_stored[i] && !(look_done && cur_end && cur_port == i[1:0])) || fe_arriving[i];",
     "table_fe_valid[i] <= fe_valid[i] || fe_stored[i];", "rate_hit:1"),
    # a picked frame stays in the pick pool, so its port's frame is dispatched twice
    ("dispatcher.v", "dq_busy[cand_port]  <= 1'b1;", "dq_busy[cand_port]  <= 1'b0;", "r7"),
    # a head is picked without waiting for the earlier frames of its set
    ("dispatcher.v", "(~head_inspect | (((head_ok & ~pend_q) | next_match) & ~wait_room))", "(~head_inspect | ((~pend_q | next_match) & ~wait_room))",
     "order:1"),
    # a head is picked, and looked up, while its port has a frame pending
    ("dispatcher.v", ["(~head_inspect | (((head_ok & ~pend_q) | next_match) & ~wait_room))", "(|(serve_match[4*s +: 4] & pend_fall))) && !pend_q[s];"],
     ["(~head_inspect | ((head_ok | next_match) & ~wait_room))", "(|(serve_match[4*s +: 4] & pend_fall)));"], "partial:1"),
    # a head whose ticket came up before it became the head is never found
    ("dispatcher.v", "if (head_known[i] && probe_found && probe_hit && probe_for == i[1:0])",
     "if (1'b0)", "random"),
    # two frames of a set taken in one cycle draw the same ticket
    ("dispatcher.v", "wire [3:0] grant  = offer & ~{|offer[2:0], |offer[1:0], offer[0], 1'b0};",
     "wire [3:0] grant  = offer;", "order:1 random"),
    # a full queue still takes descriptors
    ("dispatcher.v", "dq_room[i] <= !held_next[i][QB];", "dq_room[i] <= 1'b1;", "queue_full:1"),
    # frame ends held for their records are passed on with the arriving frame's error bit
    ("dispatcher.v", "table_fe_err[i]   <= fe_stored[i] ? fe_bad[{i[1:0], dq_frame[i][QB-1:0]}] : fe_err[i];",
     "table_fe_err[i]   <= fe_err[i];", "random dense"),
    # the engine as before: no frame end in the first cycle after an unlock, insert lock
    # released in stage 11, so inserts miss the line rate
    ("flow_table.v", ["                end else if (fe_any) begin\n                    fe_cur <= fe_port;",
                      "((eng == E_LOOK) && (stage == 4'd10)) ||",
                      "                    lk_done <= 1'b1;\n                    lock    <= 1'b0;\n"
                      "                    eng     <= E_IDLE;\n                    stage   <= 4'd0;",
                      "vic_live[new_vic]   <= old_valid;\n                        end\n                    end\n                end\n"],
     ["                end else if (fe_any && !gap) begin\n                    fe_cur <= fe_port;",
      "((eng == E_LOOK) && (stage == 4'd11)) ||",
      "                    lk_done <= 1'b1;",
      "vic_live[new_vic]   <= old_valid;\n                        end\n                    end\n                end\n"
      "                if (stage == 4'd11) begin\n                    lock  <= 1'b0;\n"
      "                    eng   <= E_IDLE;\n                    stage <= 4'd0;\n                end\n"],
     "line_insert:1"),
    # a set's next frame is not picked before the frame ahead of it has ended
    ("dispatcher.v", "(~head_inspect | (((head_ok & ~pend_q) | next_match) & ~wait_room))", "(~head_inspect | ((head_ok & ~pend_q) & ~wait_room))",
     "set_rate_hit:1"),
    # a next frame picked early is looked up without waiting for its ticket
    ("dispatcher.v", "assign lk_req = prep_ready && prep_go && back == B_IDLE;",
     "assign lk_req = prep_ready && back == B_IDLE;", "set_line:1"),
    # a next frame picked early stays in prep when the frame ahead of it retries
    ("dispatcher.v", ["wire flush_prep   = look_retried && prep_busy && prep_inspect && !head_ok[prep_port];",
                      "wire flush_pick   = look_retried && pick && head_inspect[cand_port] && !head_ok[cand_port];"],
     ["wire flush_prep   = 1'b0;", "wire flush_pick   = 1'b0;"], "set_line3_insert:1 set_rate_insert:1"),
    # a frame end goes to the flow table only after the frame's dispatch record
    ("dispatcher.v", "releasing[e]   = (look_done && cur_port == e[1:0]) || (leave_prep && prep_port == e[1:0]);",
     "releasing[e]   = (rec_valid[e] && rec_inspected[e]) || (leave_prep && prep_port == e[1:0]);",
     "set_rate_hit:1"),
    # the frame ends go ahead of a lookup of another set
    ("flow_table.v", "assign lk_ready = (eng == E_IDLE) && !gap && !(fe_any && busy_q);",
     "assign lk_ready = (eng == E_IDLE) && !gap && !fe_any;", "rate_hit:1"),
    # descriptor queues of 16 frames
    ("dispatcher.v", "localparam QB = 5;", "localparam QB = 4;", "wire_order:1"),
    # a victim drains in the cycle after it is taken, before its pending flag is valid
    ("flow_table.v", ["drain_now <= ((eng == E_FE) && !fe_bad[fe_cur] && pend_hasvic[fe_cur]) ||",
                      "if (drain_now && fe_vic_hot[i]) vic_state[i] <= V_DRAIN;",
                      "if (vic_state[i] == V_DRAIN && !vic_pending[i] && vic_young[i] == 2'd0)"],
     ["drain_now <= take_now || 1'b0 &&", "if (drain_now && new_vic == i[2:0]) vic_state[i] <= V_DRAIN;",
      "if (vic_state[i] == V_DRAIN && !vic_pending[i])"], "r7"),
    # the pending frame's record keeps the victim of an earlier frame end
    ("flow_table.v", "fe_vic    <= pend_vic[fe_cur];", "fe_vic    <= fe_vic;", "r7 rollback"),
    # the hand-off ignores the set lock
    ("flow_table.v", "res_hold  <= ho_rollback || (lock && ho_index[9:2] == lock_set) || (eng == E_INIT);",
     "res_hold  <= ho_rollback || (eng == E_INIT);", "dense random"),
    # the access ignores a lock taken in the cycle of its grant
    ("flow_table.v", "(grant_fields[21] && lock_rest) || (grant_fields[22] && lock_look);",
     "(grant_fields[21] && lock_rest);", "dense random"),
    # the replacement ignores the blocked flags
    ("flow_table.v", "lowest = among[w];", "lowest = 1'b1;", "spill"),
    # an insert never takes the marks of its spill word
    ("flow_table.v", "spill_hit   <= spill_q[33:0] == req_sig[33:0] && (|spill_q[35:34]);",
     "spill_hit   <= 1'b0;", "spill"),
    # a verdict written to a drained victim is lost
    ("flow_table.v", "wire       sp_push = (sp_commit && sp_live && (|sp_new)) || (sp_lane && sp_new != sp_old);",
     "wire       sp_push = sp_commit && sp_live && (|sp_new);", "spill"),
    # lane writes go ahead while port A reads the ways of their set
    ("flow_table.v", ["(fw_req[l] && !busy_fw[l] && !set_wlocked[l])",
                      "hold_now[l]  = inf_set[l] == lock_set && (look_copy || (look_read && !lane_read[l]));",
                      "hold_look[l] = look_same[l] && !lane_read[l];"],
     ["(fw_req[l] && !busy_fw[l])", "hold_now[l]  = inf_set[l] == lock_set && look_copy;",
      "hold_look[l] = 1'b0;"],
     "set_line_two:1 dense"),
    # a lookup takes the frame end of a bad frame with it
    ("dispatcher.v", "prep_end  <= fe_wait[prep_port] != {(QB+1){1'b0}} && !fe_bad[{prep_port, prep_frame[QB-1:0]}];",
     "prep_end  <= fe_wait[prep_port] != {(QB+1){1'b0}};", "rollback random r7"),
    # the dispatcher passes on a frame end that the lookup took
    ("dispatcher.v", "(fe_stored[i] && !(look_done && cur_end && cur_port == i[1:0]))", "fe_stored[i]",
     "rate_hit:1"),
    # a victim of an insert that took its frame end is freed before its pending flag is valid
    ("flow_table.v", "if (vic_state[i] == V_DRAIN && !vic_pending[i] && vic_young[i] == 2'd0)",
     "if (vic_state[i] == V_DRAIN && !vic_pending[i])", "set_rate_insert:1 line_insert:1"),
    # the grant's tree prefers the upper half of each node
    ("flow_table.v", "if (!any[m]) node[m*GRANT_W +: GRANT_W]", "if (any[m+width]) node[m*GRANT_W +: GRANT_W]",
     "random"),
    # the marker request comes a stage early
    ("flow_table.v", "ev_due <= !rst && (eng == E_LOOK) && (stage == 4'd5);",
     "ev_due <= !rst && (eng == E_LOOK) && (stage == 4'd4);", "r7"),
    # the registered set index misses the signature's upper byte
    ("dispatcher.v", "prep_set            <= pick_entry[77:70] ^ pick_entry[93:86];",
     "prep_set            <= pick_entry[77:70];", "random"),
    # an uninspected frame leaves its prep steps running
    ("dispatcher.v", "prep_step[1]                   <= 1'b0;", "", "random"),
]


def run_fault(number, name, good, bad, cases):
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
        return False, "fault %d: line not found in %s" % (number, name)
    for old, new in edits:
        text = text.replace(old, new)
    open(path, "w").write(text)
    env = dict(os.environ, CASES=cases, SEEDS="1 2", BUILD=os.path.join(work, "out"))
    run = subprocess.run(["sh", os.path.join(tb, "run.sh")], env=env,
                         stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    summary = [line for line in run.stdout.splitlines() if line.startswith("FAIL")][:2]
    if run.returncode != 0:
        return True, "fault %d (%s): caught: %s" % (number, name, " | ".join(summary))
    return False, "fault %d (%s): NOT caught by %s" % (number, name, cases)


def main():
    # faults side by side, JOBS at a time
    jobs = int(os.environ.get("JOBS", "1"))
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        results = list(pool.map(lambda item: run_fault(item[0], *item[1]), enumerate(FAULTS, 1)))
    failed = 0
    for caught, text in results:
        print(text)
        failed += 0 if caught else 1
    print("%d faults, %d not caught" % (len(FAULTS), failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
