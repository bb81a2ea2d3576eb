#!/usr/bin/env python3
"""Run the bench on RTL mutants, each a small edit of one rule in a copy of rtl/."""

import argparse
import concurrent.futures
import csv
import pathlib
import re
import shutil
import subprocess
import sys
import time

# name, file, text as written, text of the mutant, rule that it breaks
MUTANTS = [
    ("urgent_read_ignored", "quad_arbiter.sv",
     "if (collector_urgent[group] != '0) begin", "if (1'b0) begin",
     "an ALU read with no spare grant edge goes first (7-cycle bound)"),
    ("aged_sfu_read_ignored", "quad_arbiter.sv",
     "end else if (sfu_aged[group] != '0) begin", "end else if (1'b0) begin",
     "an SFU read is sampled by the eighth edge after acceptance"),
    ("first_tier_words_ignored", "quad_arbiter.sv",
     "end else if ((wb_request[group] & wb_first) != '0) begin", "end else if (1'b0) begin",
     "waited and overflowing staged words go ahead of reads (8-cycle bound)"),
    ("read_and_write_in_one_cycle", "quad_arbiter.sv",
     "        wb_grant[group] = oldest_slot(wb_request[group]);\n",
     "        wb_grant[group] = oldest_slot(wb_request[group]);\n"
     "        collector_grant[group] = oldest_collector(collector_request[group], int'(collector_oldest));\n",
     "one access per bank group per cycle"),
    ("aged_rank_never_high", "quad_arbiter.sv",
     "rank_high[slot] = wb_rank[slot] >= 4'd6;", "rank_high[slot] = wb_rank[slot] >= 4'd15;",
     "staged words age into the top tier"),
    ("merge_data_dropped", "quad_staging.sv",
     "| (merge_data[merge_group_q[slot]] & thread_bits(gap_mask[slot]));", ";",
     "a partly masked word is merged with the old register"),
    ("later_beat_masks_ignored", "quad_staging.sv",
     "assign beat_threads = THREADS'(beat_mask) << (8 * beat_group);",
     "assign beat_threads = THREADS'(8'hFF) << (8 * beat_group);",
     "every beat's thread mask"),
    ("newer_word_does_not_take_threads", "quad_staging.sv",
     "assign final_mask = finish_mask & ~yield_mask;", "assign final_mask = finish_mask;",
     "writes to one register retire in arrival order"),
    ("bypass_off", "quad_bypass.sv",
     "if (!hit[8*part + lane]) begin", "if (1'b1) begin",
     "a result is read by ops accepted 3 edges after it (bypass)"),
    ("bypass_ignores_mask", "quad_bypass.sv",
     "slot_tag[slot] == sample_tag ? slot_mask[slot] : '0;", "slot_tag[slot] == sample_tag ? '1 : '0;",
     "bypass takes only the staged word's threads"),
    ("sfu_operand_credit_extra", "quad_sfu_sender.sv",
     "credits_q <= 5'(SFU_FIFO_OPS);", "credits_q <= 5'(SFU_FIFO_OPS) + 5'd1;",
     "SFU FIFO op credits"),
    ("load_credit_extra", "top_load_return.sv",
     "localparam logic [1:0] FULL_CREDITS = 2'(STAGING_WORDS);",
     "localparam logic [1:0] FULL_CREDITS = 2'(STAGING_WORDS) + 2'd1;",
     "load staging credits"),
    ("sfu_result_credit_extra", "sfu_result_return.sv",
     "localparam logic [1:0] FULL_CREDITS = 2'(STAGING_WORDS);",
     "localparam logic [1:0] FULL_CREDITS = 2'(STAGING_WORDS) + 2'd1;",
     "SFU result staging credits"),
    ("collector_overbooked", "quad_op_input.sv",
     "&& collectors_available > 2'(held_alu) &&", "&& collectors_available >= 2'(held_alu) &&",
     "op_ready only when a collector is free (7-cycle bound)"),
    ("quadrant_enable_ignored", "quad_op_input.sv",
     "assign ready_idle = op_enable && ", "assign ready_idle = ",
     "a quadrant disabled in CTRL takes no op"),
    ("op_ready_high_in_reset", "quad_op_input.sv",
     "      port_ready_q <= 1'b0;\n", "      port_ready_q <= 1'b1;\n",
     "op_ready low during rst_n"),
    ("alu_count_lost_reset", "smrf_quad.sv",
     "      alu_outstanding_q <= '0;\n", "      alu_outstanding_q <= 6'd8;\n",
     "ALU beats are dropped while no op is outstanding, also after rst_n"),
    ("load_wake_lost", "top_clock_control.sv",
     "sched_wake[q] || load_wake[q] ||", "sched_wake[q] ||",
     "a load wakes a closed quadrant"),
    ("enable_change_no_wake", "top_clock_control.sv",
     "\n             || enable_wake[q];", ";",
     "a CTRL change reaches a closed quadrant"),
    ("sfu_result_no_wake", "top_clock_control.sv",
     "sfu_op_accepted || sfu_rsp_valid ||", "sfu_op_accepted ||",
     "an SFU result wakes the SFU partition"),
    ("quadrant_result_no_wake", "top_clock_control.sv",
     "load_wake[q] || sfu_result_wake[q]", "load_wake[q]",
     "an SFU result wakes a closed quadrant"),
    ("gating_always_on", "top_clock_control.sv",
     "{PARTITIONS{!gating_enable || (release_count != 3'd0)}}", "{PARTITIONS{release_count != 3'd0}}",
     "CTRL bit 4 at 0 keeps every root open"),
    ("idle_close_after_one", "top_clock_control.sv",
     "localparam logic [2:0] IDLE_CYCLES = 3'd4;", "localparam logic [2:0] IDLE_CYCLES = 3'd1;",
     "roots close after 4 idle cycles"),
    ("ring_request_not_aborted", "top_ring_node.sv",
     "assign abort = request && !core_running && !skid_valid;", "assign abort = 1'b0;",
     "a local access cut by rst_n is still answered"),
    ("load_ready_high_in_reset", "top_load_return.sv",
     "      mem_ld_ready <= 1'b0;\n", "      mem_ld_ready <= 1'b1;\n",
     "mem_ld_ready low during rst_n"),
    ("issue_counter_double_step", "top_registers.sv",
     "counters[c] <= counters[c] + 32'd1;", "counters[c] <= counters[c] + 32'd2;",
     "ISSUE and SFU_ISSUE count ops"),
]


def judge(log_text, status):
    lines = [line for line in log_text.splitlines() if line.strip() and not line.startswith("- ")]
    if status != 0 or not lines or lines[-1].strip() != "BENCH PASS":
        return False
    return not re.search(r"BENCH FAIL|%Error|Assertion failed|\$error|ProcAssertFail", log_text)


def run_bench(simulator, sources, run, period, log_path, timeout):
    plusargs = ["+" + part for part in run.split(",")] + [f"+period_ns={period}"]
    start = time.time()
    try:
        result = subprocess.run(simulator + sources + plusargs, capture_output=True, text=True, timeout=timeout)
        text = result.stdout + result.stderr
        status = result.returncode
    except subprocess.TimeoutExpired:
        text = f"timed out after {timeout} s\n"
        status = -1
    log_path.write_text(text)
    return judge(text, status), time.time() - start, status == -1


def run_mutant(name, sources, args):
    """Runs in order until one fails. Returns (verdict, run that failed or '', seconds)."""
    folder = args.out / name
    start = time.time()
    for run in args.runs:
        log_path = folder / (run.replace("=", "-").replace(",", "_") + ".log")
        passed, _, timed_out = run_bench(args.simulator, sources, run, args.period, log_path, args.timeout)
        if not passed:
            return ("hung" if timed_out else "killed"), run, time.time() - start
    return "survived", "", time.time() - start


def mutant_sources(sources, rtl_copy):
    return [str(rtl_copy / pathlib.Path(s).name) if s.startswith("rtl/") else s for s in sources]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--period", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=120)
    parser.add_argument("--sources", required=True, help="bench sources, RTL under rtl/")
    parser.add_argument("--only", default="", help="comma-separated mutant names")
    parser.add_argument("runs", nargs="+")
    argv = sys.argv[1:]
    if "--" not in argv:
        sys.exit("mutants.py: no simulator command after --")
    split = argv.index("--")
    args = parser.parse_args(argv[:split])
    args.simulator = argv[split + 1:]
    if not args.simulator:
        sys.exit("mutants.py: no simulator command after --")
    sources = args.sources.split()
    chosen = [m for m in MUTANTS if not args.only or m[0] in args.only.split(",")]
    shutil.rmtree(args.out, ignore_errors=True)
    args.out.mkdir(parents=True)

    # every run must pass with no mutant in
    clean = args.out / "clean"
    clean.mkdir()
    failed_clean = []
    for run in args.runs:
        passed, seconds, _ = run_bench(args.simulator, sources, run, args.period,
                                       clean / (run.replace("=", "-").replace(",", "_") + ".log"), args.timeout)
        print(f"clean RTL  {run:40s} {'pass' if passed else 'FAIL'}  {seconds:5.1f} s", flush=True)
        if not passed:
            failed_clean.append(run)
    if failed_clean:
        print("mutants: the clean RTL fails " + " ".join(failed_clean) + ", so no mutant is judged")
        return 1

    # copies of rtl/ with one edit each
    jobs = {}
    unapplied = []
    for name, file_name, original, mutated, _ in chosen:
        rtl_copy = args.out / name / "rtl"
        shutil.copytree("rtl", rtl_copy)
        path = rtl_copy / file_name
        text = path.read_text() if path.exists() else ""
        if text.count(original) != 1:
            unapplied.append(name)
            continue
        path.write_text(text.replace(original, mutated))
        jobs[name] = mutant_sources(sources, rtl_copy)

    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(run_mutant, name, jobs[name], args): name for name in jobs}
        for future in concurrent.futures.as_completed(futures):
            results[futures[future]] = future.result()

    with open(args.out / "mutants.csv", "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["mutant", "file", "rule", "verdict", "run", "seconds"])
        for name, file_name, _, _, rule in chosen:
            verdict, run, seconds = results.get(name, ("not applied", "", 0.0))
            writer.writerow([name, file_name, rule, verdict, run, f"{seconds:.1f}"])
            print(f"{name:36s} {verdict:12s} {run:34s} {seconds:5.1f} s")

    survivors = [name for name, (verdict, _, _) in results.items() if verdict == "survived"]
    caught = len(results) - len(survivors)
    print(f"{caught} of {len(chosen)} mutants caught, {len(survivors)} survived, {len(unapplied)} not applied")
    if unapplied:
        print("not applied (text not found exactly once): " + " ".join(unapplied))
    return 1 if survivors or unapplied else 0


if __name__ == "__main__":
    sys.exit(main())
