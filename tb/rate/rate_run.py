#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# rate_run.py : full-length rate runs of both images
# ---------------------------------------------------------------------------

import argparse
import concurrent.futures
import contextlib
import datetime
import io
import os
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", ".."))
sys.path.insert(0, os.path.join(HERE, "..", "top"))
sys.path.insert(0, os.path.join(ROOT, "sw"))

import compare                                       # noqa: E402
import rate_figures                                  # noqa: E402
import run_case                                      # noqa: E402
from dyer.traffic import rate as rate_traffic        # noqa: E402

RUN_LIST = os.path.join(HERE, "rate_runs.txt")
BUILD = os.path.join(ROOT, "build", "rate")
MONITOR = os.path.join(HERE, "rate_top.v")

RUN_OPTIONS = ("--policy", "--service")
BUILD_JOBS = 3
WALKED_LIMIT = 1.4
FRAME_NUMBERS = 1 << 16
RANGES_SHOWN = 12
LINE_SHARE = 0.99


# ===========================================================================
# Run list
# ===========================================================================

def read_runs(path=RUN_LIST):
    """Runs: label, case, image, options, and 'pass' or 'miss' with the reason of a miss."""
    runs = []
    with open(path) as listing:
        for number, line in enumerate(listing, start=1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields, _, reason = line.partition("|")
            words = fields.split()
            if (len(words) < 4 or words[-1] not in ("pass", "miss")
                    or words[1] not in rate_traffic.CASES or words[2] not in ("inline", "sensor")):
                raise ValueError(f"{path}:{number}: expected 'LABEL CASE inline|sensor "
                                 "[OPTIONS] pass|miss [| reason]'")
            options = words[3:-1]
            for option in options[::2]:
                if option not in RUN_OPTIONS:
                    raise ValueError(f"{path}:{number}: option {option} not allowed")
            if len(options) % 2:
                raise ValueError(f"{path}:{number}: option without a value")
            if words[-1] == "miss" and not reason.strip():
                raise ValueError(f"{path}:{number}: a listed miss needs its reason")
            runs.append({"label": words[0], "case": words[1], "mode": words[2],
                         "options": dict(zip(options[::2], options[1::2])),
                         "expect": words[-1], "reason": reason.strip()})
    return runs


# ===========================================================================
# Build
# ===========================================================================

def build(inline, build_root):
    """Verilator build of the testbench with the rate monitor on top."""
    mode = "inline" if inline else "sensor"
    target = os.path.join(build_root, f"verilator_{mode}")
    binary = os.path.join(target, "Vrate_top")
    tb_files = [os.path.join(run_case.HERE, name) for name in run_case.TB_FILES] + [MONITOR]
    command = (["verilator"] + run_case.VERILATOR_FLAGS
               + ["--top-module", "rate_top", f"-GINLINE={1 if inline else 0}",
                  "-I" + run_case.HERE, "--Mdir", target, "-j", str(BUILD_JOBS),
                  "-o", "Vrate_top"]
               + run_case.library_flags(run_case.DESIGN_DIRS, "-y") + tb_files)
    files = (tb_files + [os.path.join(run_case.HERE, "tb_hooks.vh")]
             + run_case.design_files(run_case.DESIGN_DIRS))
    stamp = run_case.fingerprint(files, command)
    stamp_path = os.path.join(target, "fingerprint")
    if os.path.exists(binary) and os.path.exists(stamp_path):
        with open(stamp_path) as handle:
            if handle.read().strip() == stamp:
                return binary
    if os.path.isdir(target):
        shutil.rmtree(target)
    os.makedirs(target)
    log_path = os.path.join(target, "build.log")
    started = time.time()
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        completed = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=target)
    if completed.returncode != 0 or not os.path.exists(binary):
        raise RuntimeError(f"verilator build failed, see {log_path}")
    with open(stamp_path, "w") as handle:
        handle.write(stamp + "\n")
    print(f"rate: built {binary} in {time.time() - started:.0f} s", flush=True)
    return binary


# ===========================================================================
# One run
# ===========================================================================

def execute(run, settings, binary):
    """Traffic, simulation, comparison and figures of one run. Never raises."""
    label = run["label"]
    folder = os.path.join(settings.build_dir, label)
    case_folder = os.path.join(folder, "case")
    sim_folder = os.path.join(folder, "sim")
    result = {"label": label, "run": run, "problems": [], "misses": [], "figures": None,
              "log": ""}
    buffer = io.StringIO()
    started = time.time()
    try:
        with contextlib.redirect_stdout(buffer):
            if settings.reuse:
                simulated = time.time()
                code = compare.main([sim_folder, "--image-mode", run["mode"]])
                result["simulate_s"] = time.time() - simulated
            else:
                code = simulate(run, settings, binary, folder, result)
        result["log"] = buffer.getvalue()
        if code != 0:
            result["problems"].append("the simulation or the comparison with the model failed "
                                      f"(see {sim_folder})")
        analysed = time.time()
        figures = rate_figures.analyse(sim_folder, case_folder, run["mode"])
        result["analyse_s"] = time.time() - analysed
        result["figures"] = figures
        result["problems"] += figures["problems"]
        with open(os.path.join(folder, "causes.txt"), "w") as handle:
            handle.write("# dyer-ips rate causes 1\n# kind port frame released cause | "
                         "connection\n")
            for item in figures["causes"]:
                handle.write(f"{item['kind']} {item['port']} {item['frame']} "
                             f"{int(item.get('released', False))} {item['cause']} | "
                             f"{item['flow']}\n")
        judge(run, settings, figures, result)
    except Exception as error:
        # Whatever stops a run is one of its problems, so the other runs still finish.
        result["log"] = buffer.getvalue()
        result["problems"].append(f"{type(error).__name__}: {error}")
    result["wall_s"] = time.time() - started
    result["commit"] = settings.commit
    return result


def simulate(run, settings, binary, folder, result):
    case_folder = os.path.join(folder, "case")
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    generated = time.time()
    rate_traffic.generate(run["case"], case_folder, settings.duration_us, settings.seed,
                          run["mode"], run["options"].get("--policy", "open"),
                          run["options"].get("--service", "tcp/502"))
    result["generate_s"] = time.time() - generated
    options = run_case.case_parse([case_folder, "--image-mode", run["mode"],
                                   "--seed", str(settings.seed),
                                   "--output", os.path.join(folder, "sim"),
                                   "--build-dir", settings.build_dir,
                                   "--wall-limit", str(settings.wall_limit)])
    options.label = run["label"]
    simulated = time.time()
    code = run_case.run(options, binary)
    result["simulate_s"] = time.time() - simulated
    return code


def judge(run, settings, figures, result):
    """Checks of a finished run: problems fail it, misses are rate targets not met."""
    problems = result["problems"]
    misses = result["misses"]

    if max(figures["frames_listed"]) > FRAME_NUMBERS:
        problems.append(f"more than {FRAME_NUMBERS} frames on a port, so the monitor's frame "
                        "numbers wrap")
    if figures["duration_us"] < settings.duration_us * 0.999:
        problems.append(f"traffic lasted {figures['duration_us']:.1f} us, "
                        f"not {settings.duration_us} us")
    if not figures["alerts_equal"]:
        problems.append(f"alerts differ: {figures['alerts_hardware']} from the hardware, "
                        f"{figures['alerts_model']} from the single-lane model")
    low = [port for port in range(4) if figures["wire_load"][port] < LINE_SHARE]
    if low:
        problems.append(f"ports {low} below {LINE_SHARE:.0%} of line rate")
    unexplained = [item for item in figures["causes"] if "no cause seen" in item["cause"]]
    if unexplained:
        problems.append(f"{len(unexplained)} frames not released without a cause")
    late = sum(figures["late"])
    if late != figures["late_events"]:
        problems.append(f"{late} late frames counted, {figures['late_events']} late events")
    abandoned = sum(figures["abandoned"])
    if abandoned != figures["abandoned_events"]:
        problems.append(f"{abandoned} abandoned frames counted, "
                        f"{figures['abandoned_events']} abandoned events")

    if run["case"] == "deadline":
        if late == 0:
            misses.append("no verdict went late")
        closed = run["options"].get("--policy") == "closed"
        released = figures["late_released"]
        if closed and released:
            misses.append(f"{released} late frames released under fail-closed")
        if not closed and released != late:
            misses.append(f"{late - released} late frames not released under fail-open")
        return

    if figures["lost"]:
        misses.append(f"{figures['lost']} frames lost")
    if late:
        misses.append(f"{late} late verdicts")
    if abandoned:
        misses.append(f"{abandoned} frames abandoned")
    if figures["walked_ratio"] > WALKED_LIMIT:
        misses.append(f"walked {figures['walked_ratio']:.2f} times the arriving bytes, "
                      f"above {WALKED_LIMIT}")
    if run["case"] == "overload":
        moved = [move for move in figures["migration_list"]
                 if move["frames_before"] and move["jobs_after"]]
        if not moved:
            misses.append("no bucket moved in mid-connection")


# ===========================================================================
# Record
# ===========================================================================

def commit_text():
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT,
                              capture_output=True, text=True, check=True).stdout.strip()
        dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                               cwd=ROOT, capture_output=True, text=True, check=True).stdout
    except (OSError, subprocess.CalledProcessError):
        return "unknown"
    return head + (" with local changes" if dirty.strip() else "")


def megabytes(value, duration_us):
    return f"{value / duration_us:.1f} MB/s"


def per_port(values, form="{}"):
    return " / ".join(form.format(value) for value in values)


def run_table(result):
    figures = result["figures"]
    duration = figures["duration_us"]
    rows = [
        ("Traffic time", f"{duration:.1f} us, {figures['sim_time_us']:.0f} us simulated"),
        ("Frames sent, ports 0 to 3", per_port(figures["frames_sent"])),
        ("Port load, share of line rate", per_port(figures["wire_load"], "{:.3f}")),
        ("Arriving bytes", f"{sum(figures['arriving']):,} "
                           f"({megabytes(sum(figures['arriving']), duration)})"),
        ("Walked bytes", f"{figures['walked']:,} ({megabytes(figures['walked'], duration)})"),
        ("Walked ratio", f"{figures['walked_ratio']:.3f}"),
        ("Released bytes", f"{sum(figures['released']):,} "
                           f"({megabytes(sum(figures['released']), duration)})"),
        ("Released frames, ports 0 to 3", per_port(figures["released_frames"])),
        ("Late frames, ports 0 to 3", per_port(figures["late"])),
        ("Abandoned frames, ports 0 to 3", per_port(figures["abandoned"])),
        ("Frames lost", str(figures["lost"])),
        ("Drops and blocked, ports 0 to 3", per_port(
            [drop + blocked for drop, blocked in zip(figures["drops"], figures["blocked"])])),
        ("Migrations", str(figures["migrations"])),
        ("Victim-buffer stalls", f"{figures['victim_stalls']} "
                                 f"({figures['lookups']['victim_full_free']} for a free way)"),
        ("Alerts, hardware and model", f"{figures['alerts_hardware']} and "
                                       f"{figures['alerts_model']}, "
                                       f"{'equal' if figures['alerts_equal'] else 'DIFFERENT'}"),
        ("Alert records lost", str(figures["alerts_lost"])),
    ]
    lines = ["| Figure | Value |", "|---|---|"]
    lines += [f"| {name} | {value} |" for name, value in rows]

    window = figures["busy_window_us"]
    lines += ["", "Walked rate and busy share are taken over the time from traffic time zero to "
                  f"the last job result, {window:.1f} us. Busy counts the core cycles with a job "
                  "on the lane.",
              "", "| Lane | Jobs | Walked bytes | Walked rate | Busy | Peak backlog |",
              "|---|---|---|---|---|---|"]
    for lane in range(rate_figures.LANES):
        lines.append(f"| {lane} | {figures['lane_jobs'][lane]:,} | "
                     f"{figures['lane_walked'][lane]:,} | "
                     f"{megabytes(figures['lane_walked'][lane], window)} | "
                     f"{figures['lane_busy'][lane]:.0%} | "
                     f"{figures['lane_peak_backlog'][lane]:,} B |")

    stalls = figures["stalls"]
    if any(any(port) for port in stalls):
        lines += ["", "Receive stalls of 64 cycles or more, in core cycles (store full, "
                      "dispatcher, prefilter write, other), ports 0 to 3: "
                  + "; ".join(per_port(port, "{:,}") for port in stalls) + "."]
    lookups = figures["lookups"]
    lines += ["", f"Victims taken for a live way {lookups['taken_live']:,}, for a free way "
                  f"{lookups['taken_free']:,}. Lookups retried for a full victim buffer "
                  f"{lookups['victim_full']:,}, a victim of the way {lookups['way_victim']:,}, "
                  f"queue room {lookups['room']:,}, ports 0 to 3: "
                  f"{per_port(lookups['retry_ports'])}."]
    lines += ["", "Lookups retried while another port's frame in the same set was pending, ports 0 "
                  f"to 3: {per_port(lookups['pending_other'])}, while the port's own frame was "
                  f"pending: {per_port(lookups['pending_own'])}."]
    if lookups["free_buckets"]:
        common = sorted(lookups["free_buckets"].items(), key=lambda item: -item[1])[:8]
        lines += ["", "Stored buckets of the free ways in victim-buffer stalls (stalls): "
                  + ", ".join(f"{bucket} ({count})" for bucket, count in common) + "."]
    if figures["migration_list"]:
        lines += ["", "Frames before a move are those of the bucket that the dispatcher took "
                      "before it, jobs after are those handed to a lane after it.",
                  "", "| Time | Bucket | From lane | To lane | Frames before | Jobs after | "
                      "Connection |", "|---|---|---|---|---|---|---|"]
        for move in figures["migration_list"][:20]:
            lines.append(f"| {move['time_us']:.1f} us | {move['bucket']} | {move['from']} | "
                         f"{move['to']} | {move['frames_before']} | {move['jobs_after']} | "
                         f"{move['flow']} |")
        if len(figures["migration_list"]) > 20:
            lines.append(f"| {len(figures['migration_list']) - 20} more | | | | | | |")
        moves = {}
        for move in figures["migration_list"]:
            moves[move["bucket"]] = moves.get(move["bucket"], 0) + 1
        again = sorted((count, bucket) for bucket, count in moves.items() if count > 1)
        if again:
            lines += ["", "Buckets moved more than once (moves): " + ", ".join(
                f"{bucket} ({count})" for count, bucket in reversed(again)) + "."]
    groups = rate_figures.group_causes(figures["causes"])
    if groups:
        lines += ["", "Frames are given as PORT/FIRST-LAST. Where there are more than "
                      f"{RANGES_SHOWN} ranges, the full list is in causes.txt of the run.",
                  "", "| Kind | Cause | Frames, ports 0 to 3 | Connections | Frames |",
                  "|---|---|---|---|---|"]
        for group in groups:
            if len(group["ranges"]) > RANGES_SHOWN:
                ranges = "causes.txt"
            else:
                ranges = ", ".join(f"{port}/{first}" if first == last
                                   else f"{port}/{first}-{last}"
                                   for port, first, last in group["ranges"])
            lines.append(f"| {group['kind']} | {group['cause']} | "
                         f"{per_port(group['counts'])} | {group['flow']} | {ranges} |")
    return lines


def record(results, settings, command, path):
    lines = [f"# Rate runs, {settings.duration_us:g} us of traffic, seed {settings.seed}", "",
             f"Commit {settings.commit}, run on "
             f"{datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M} UTC with "
             f"`{command}` ({settings.jobs} runs side by side).", ""]
    if settings.reuse:
        lines += ["The run folders of an earlier run were compared with the model and judged "
                  "again, so the wall times are those of this pass.", ""]
    lines += ["| Run | Case | Image | Outcome | Listed | Wall time | Notes |",
              "|---|---|---|---|---|---|---|"]
    for result in results:
        run = result["run"]
        notes = "; ".join(result["problems"] + result["misses"]) or "every check met"
        lines.append(f"| {run['label']} | {run['case']} "
                     f"{' '.join(f'{key} {value}' for key, value in run['options'].items())} | "
                     f"{run['mode']} | {result['outcome']} | {run['expect']} | "
                     f"{result['wall_s']:.0f} s | {notes} |")
    for result in results:
        lines += ["", f"## {result['label']}", ""]
        if result["figures"] is None:
            lines.append("No figures: " + "; ".join(result["problems"]))
            continue
        lines += run_table(result)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ===========================================================================
# Main
# ===========================================================================

def outcome(result):
    if result["problems"] or result["figures"] is None:
        return "FAIL"
    return "miss" if result["misses"] else "pass"


def main(argv=None):
    parser = argparse.ArgumentParser(description="Full-length rate runs of both images.")
    parser.add_argument("runs", nargs="*", help="labels of tb/rate/rate_runs.txt (all)")
    parser.add_argument("--duration-us", type=float, default=10000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=int(os.environ.get("DYER_JOBS", "3")))
    parser.add_argument("--list", default=RUN_LIST, help="run list")
    parser.add_argument("--record", help="record file (default BUILD_DIR/record.md)")
    parser.add_argument("--wall-limit", type=int, default=14400, help="seconds per run")
    parser.add_argument("--build-dir", default=BUILD, type=os.path.abspath)
    parser.add_argument("--reuse", action="store_true",
                        help="compare and judge the run folders of an earlier run again")
    settings = parser.parse_args(argv)
    command = "tb/rate/rate_run.py " + " ".join(sys.argv[1:] if argv is None else argv)

    try:
        runs = read_runs(settings.list)
    except (OSError, ValueError) as error:
        print(f"rate: FAIL: {error}")
        return 1
    if settings.runs:
        unknown = set(settings.runs) - {run["label"] for run in runs}
        if unknown:
            print(f"rate: FAIL: unknown runs {sorted(unknown)}")
            return 1
        runs = [run for run in runs if run["label"] in settings.runs]
    settings.commit = commit_text()
    os.makedirs(settings.build_dir, exist_ok=True)

    # The image is compiled once here, because runs side by side would each miss the cache.
    binaries = {"inline": None, "sensor": None}
    if not settings.reuse:
        try:
            run_case.compiled_image(rate_traffic.RULES,
                                    os.path.join(settings.build_dir, "images"))
            for mode in sorted({run["mode"] for run in runs}):
                binaries[mode] = build(mode == "inline", settings.build_dir)
        except (OSError, RuntimeError) as error:
            print(f"rate: FAIL: {error}")
            return 1

    results = []
    workers = max(min(settings.jobs, len(runs)), 1)
    with concurrent.futures.ProcessPoolExecutor(max_workers=workers) as pool:
        futures = [pool.submit(execute, run, settings, binaries[run["mode"]]) for run in runs]
        for future in futures:
            result = future.result()
            result["outcome"] = outcome(result)
            print(result["log"], end="")
            for problem in result["problems"]:
                print(f"rate: {result['label']}: FAIL: {problem}")
            for miss in result["misses"]:
                print(f"rate: {result['label']}: target missed: {miss}")
            print(f"rate: {result['label']}: {result['outcome']} in {result['wall_s']:.0f} s",
                  flush=True)
            results.append(result)

    path = settings.record or os.path.join(settings.build_dir, "record.md")
    record(results, settings, command, path)
    print(f"rate: record written to {path}")

    failed = 0
    for result in results:
        run = result["run"]
        if result["outcome"] == "FAIL":
            failed += 1
        elif result["outcome"] != run["expect"]:
            print(f"rate: {result['label']}: {result['outcome']}, listed as {run['expect']}; "
                  "update the run list")
            failed += 1
        elif result["outcome"] == "miss":
            print(f"rate: {result['label']}: listed miss ({run['reason']})")
    print(f"rate: {len(results) - failed} of {len(results)} runs as listed, {failed} not")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
