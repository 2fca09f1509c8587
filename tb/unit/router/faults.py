#!/usr/bin/env python3

import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]

# file, original text, faulty text, what the testbench must notice
FAULTS = {
    "router": [
        ("router/gw_router_lane.sv",
         "assign sel = slot_parity ^ (^hit.sig[10:2]);",
         "assign sel = ^hit.sig[10:2];",
         "hit sent to the wrong unit"),
        ("router/gw_router_lane.sv",
         "push_beat[1].payload[0] = hit_beat.payload[0] | lost[1];",
         "push_beat[1].payload[0] = hit_beat.payload[0];",
         "END to unit 1 without lost"),
        ("router/gw_router_lane.sv",
         "overflow <= drop;",
         "overflow <= 1'b0;",
         "drop without overflow_strobe"),
        ("router/gw_router.sv",
         "localparam int CONTROL_RESERVE = 4;",
         "localparam int CONTROL_RESERVE = 0;",
         "no places kept for control beats"),
        ("router/gw_router_lane.sv",
         "assign crowded = sel ? push_crowded[1] : push_crowded[0];",
         "assign crowded = 1'b0;",
         "hit held instead of dropped"),
        ("router/gw_router_session.sv",
         "end else if (cleared_units == 2'b11) begin",
         "end else if (cleared_units != 2'b00) begin",
         "session before both clears"),
        ("router/gw_router_session.sv",
         "if (session_lost || !cleared_seen) begin",
         "if (!scan_enable) begin",
         "session survives a chain reset"),
        ("router/gw_router.sv",
         "assign scan_flush = scan_rst | ~scan_active;",
         "assign scan_flush = scan_rst;",
         "queues kept across sessions"),
    ],
    "verdict": [
        ("verdict/gw_verdict_lane.sv",
         "class_better[unit] <= !match_valid || beat_match[unit].index < match_index;",
         "class_better[unit] <= !match_valid || beat_match[unit].index > match_index;",
         "event from a later match"),
        ("verdict/gw_verdict_lane.sv",
         "if (late_frame && flag_policy && !error && !was_blocked && !match_valid) causes[CAUSE_LATE] = 1'b1;",
         "if (late_frame && flag_policy && !error && !was_blocked && !match_valid) causes[CAUSE_STASH_FULL] = 1'b1;",
         "LATE cause missing"),
        ("verdict/gw_verdict_lane.sv",
         "if (late_frame && flag_policy && !error && !was_blocked && !match_valid) causes[CAUSE_LATE] = 1'b1;",
         "if (late_frame && !error && !was_blocked && !match_valid) causes[CAUSE_LATE] = 1'b1;",
         "late frame flagged under a clear policy"),
        ("verdict/gw_verdict_lane.sv",
         "if (mark_block) pending_blocked[i] <= 1'b1;",
         "if (mark_block) pending_blocked[i] <= 1'b0;",
         "frames in flight not blocked"),
        ("verdict/gw_verdict_lane.sv",
         "|| ((flagged || unscanned) && flag_policy);",
         "|| (flagged && flag_policy);",
         "unscanned frames pass a set policy"),
        ("verdict/gw_verdict_lane.sv",
         "assign late_issue = take && (class_late_match[pick] || class_late_flag[pick]);",
         "assign late_issue = take && class_late_flag[pick];",
         "late match ignored"),
        ("verdict/gw_verdict_lane.sv",
         "class_late_flag[unit] <= late && awaited && beat.kind == RESULT_DONE && done_result.causes != '0;",
         "class_late_flag[unit] <= 1'b0;",
         "late DONE causes ignored"),
        ("verdict/gw_verdict_lane.sv",
         "? (records_full || used[BUFFER_LOG2])",
         "? (used[BUFFER_LOG2])",
         "record limit ignored"),
        ("verdict/gw_verdict_lane.sv",
         "leave_valid <= frame_released && tx_entry_late;",
         "leave_valid <= 1'b0;",
         "late records that left the buffer not counted"),
        ("verdict/gw_verdict_lane.sv",
         "late_strobe <= decided && verdict_due != '0;",
         "late_strobe <= 1'b0;",
         "late frames not counted"),
        ("verdict/gw_verdict_lane.sv",
         "assign skip[unit] = class_valid[unit] && class_passed[unit];",
         "assign skip[unit] = 1'b0;",
         "record of a result that never came kept"),
        ("verdict/gw_verdict_lane.sv",
         "else expired <= outcome_valid && (now - outcome_time) >= {8'd0, deadline};",
         "else expired <= outcome_valid && (now - outcome_time) >= {9'd0, deadline[7:1]};",
         "deadline at half its value"),
        ("verdict/gw_verdict_report.sv",
         "assign record_ok = key[25:10] == seq && scan_active;",
         "assign record_ok = scan_active;",
         "late result taken for a reused record"),
        ("verdict/gw_verdict_lane.sv",
         "assign drop = error || was_blocked || match_valid || !outcome_stored",
         "assign drop = late_frame || error || was_blocked || match_valid || !outcome_stored",
         "late frames dropped under a clear policy"),
        ("verdict/gw_verdict_lane.sv",
         "if (late_frame && flag_policy && !error && !was_blocked && !match_valid) causes[CAUSE_LATE] = 1'b1;",
         "if (1'b0) causes[CAUSE_LATE] = 1'b1;",
         "late frames pass a set policy"),
        ("verdict/gw_verdict_report.sv",
         "late_block_valid[lane] <= job_event[lane];",
         "late_block_valid[lane] <= 1'b0;",
         "late match does not block"),
        ("verdict/gw_verdict_report.sv",
         "assign late_drop = !record_ok || (job_event[lane] && !new_block);",
         "assign late_drop = !record_ok;",
         "event for every late MATCH"),
        ("verdict/gw_verdict_lane.sv",
         "job_causes <= picked_done ? picked_causes : 8'(1 << CAUSE_LATE);",
         "job_causes <= 8'(1 << CAUSE_LATE);",
         "late DONE causes reported as LATE"),
        ("verdict/gw_verdict_lane.sv",
         "assign was_blocked = head_blocked || pending_blocked[head];",
         "assign was_blocked = (head_blocked || pending_blocked[head]) && !late_frame;",
         "blocked flow ignored for late frames"),
        ("verdict/gw_verdict_lane.sv",
         "assign records_full = 7'(stored_frames) + held_late >= 7'd32;",
         "assign records_full = 7'(stored_frames) + held_late >= 7'd33;",
         "record limit of 33"),
        ("verdict/gw_verdict_lane.sv",
         "assign records_full = 7'(stored_frames) + held_late >= 7'd32;",
         "assign records_full = 7'(stored_frames) + held_late >= 7'd31;",
         "record limit of 31"),
        ("verdict/gw_verdict_lane.sv",
         "assign was_blocked = head_blocked || pending_blocked[head];",
         "assign was_blocked = head_blocked || pending_blocked[head]"
         " || (res_valid[0] && res_beat[0].kind == RESULT_MATCH && beat_seq[0] != head_seq"
         " && pending_slot[head + 1'b1] == head_slot)"
         " || (res_valid[1] && res_beat[1].kind == RESULT_MATCH && beat_seq[1] != head_seq"
         " && pending_slot[head + 1'b1] == head_slot);",
         "block raised when the MATCH arrives"),
        ("verdict/gw_verdict_lane.sv",
         "class_current[unit] <= info_present && distance == '0;",
         "class_current[unit] <= info_present && (distance == '0"
         " || (beat.kind == RESULT_MATCH && !distance[15]));",
         "MATCH of a later frame gathered for the waiting one"),
        ("verdict/gw_verdict_lane.sv",
         "if (head_dropped && (head_chained || head_no_slot)) causes[CAUSE_QUEUE_OVERFLOW] = 1'b1;",
         "if (1'b0) causes[CAUSE_QUEUE_OVERFLOW] = 1'b1;",
         "dropped frame not flagged QUEUE_OVERFLOW"),
    ],
}

TOPS = {"router": "tb_router", "verdict": "tb_verdict"}


# Cases listed in tests/listed_misses.txt fail on the design as it is, so they
# are excused as in the unit's sim target. Otherwise every fault would count
# as caught by them.
def listed_cases(unit):
    path = ROOT / "tests" / "listed_misses.txt"
    prefix = f"{unit}_unit."
    return [line.split()[0][len(prefix):] for line in path.read_text().splitlines() if line.startswith(prefix)]


def main():
    unit = sys.argv[1]
    out = pathlib.Path(sys.argv[2]).resolve()
    bench = ROOT / "tb" / "unit" / unit / f"{TOPS[unit]}.sv"
    listed = listed_cases(unit)
    missed = 0
    for number, (name, before, after, what) in enumerate(FAULTS[unit]):
        work = out / f"fault_{number}"
        shutil.rmtree(work, ignore_errors=True)
        shutil.copytree(ROOT / "rtl", work / "rtl")
        target = work / "rtl" / name
        text = target.read_text()
        if text.count(before) != 1:
            print(f"fault {number}: line not found in {name}")
            missed += 1
            continue
        target.write_text(text.replace(before, after))
        sources = [work / "rtl" / "gw_pkg.sv"] + sorted((work / "rtl" / "lib").glob("*.sv"))
        sources += sorted((work / "rtl" / unit).glob("*.sv")) + [bench]
        build = subprocess.run(
            ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint",
             "-Wno-style", f"-I{bench.parent}", "--top-module", TOPS[unit], "-Mdir", str(work / "obj")]
            + [str(s) for s in sources],
            capture_output=True, text=True)
        if build.returncode != 0:
            print(f"fault {number}: does not build")
            missed += 1
            continue
        run = subprocess.run([str(work / "obj" / f"V{TOPS[unit]}"), "+seed=1"]
                             + [f"+listed_miss={case}" for case in listed],
                             capture_output=True, text=True)
        caught = "PASS" not in run.stdout
        first = next((l for l in run.stdout.splitlines() if ("ERROR" in l or "FAIL" in l)
                      and not any(f"case {case}:" in l for case in listed)), "")
        print(f"fault {number} ({what}): {'caught' if caught else 'MISSED'}  {first.strip()}")
        missed += not caught
        shutil.rmtree(work / "obj", ignore_errors=True)
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
