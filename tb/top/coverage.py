#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# coverage.py : line coverage of the RTL by the testbenches
# ---------------------------------------------------------------------------

import argparse
import concurrent.futures
import glob
import os
import re
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", ".."))
sys.path.insert(0, HERE)

import run_case     # noqa: E402

PROCEDURAL = re.compile(r"^\s*(always|initial)\b", re.MULTILINE)

# Unit testbenches that pass under Verilator as they are: name, sources, include folder.
# tb_host and tb_abandon fail under Verilator and are left to Icarus.
SHELL_BENCHES = ["tb/models/*.v", "tb/unit/shell/rgmii_source.v", "tb/unit/shell/rgmii_sink.v",
                 "tb/unit/shell/ft_bridge_model.v", "tb/unit/shell/rx_checker.v",
                 "tb/unit/shell/reg_responder.v", "tb/unit/shell/record_source.v",
                 "tb/unit/shell/tx_driver.v", "rtl/shell/*.v"]
RELEASE = ["rtl/core/frame_store.v", "rtl/core/release_queue.v"]
UNIT_BENCHES = [
    ("tb_rx",          ["tb/unit/shell/tb_rx.v"] + SHELL_BENCHES,    "tb/unit/shell"),
    ("tb_tx",          ["tb/unit/shell/tb_tx.v"] + SHELL_BENCHES,    "tb/unit/shell"),
    ("tb_reset",       ["tb/unit/shell/tb_reset.v"] + SHELL_BENCHES, "tb/unit/shell"),
    ("tb_frame_store", ["tb/unit/store/tb_frame_store.v", "rtl/core/frame_store.v"], None),
    ("tb_release",     ["tb/unit/store/tb_release.v"] + RELEASE
                       + ["rtl/core/release_tx.v", "rtl/core/release_results.v"], None),
    ("tb_capture",     ["tb/unit/store/tb_capture.v"] + RELEASE
                       + ["rtl/core/capture_writer.v"], None),
    ("tb_alert",       ["tb/unit/store/tb_alert.v", "rtl/core/alert_collector.v",
                        "rtl/core/alert_fifo.v"], None),
    ("tb_regs",        ["tb/unit/store/tb_regs.v", "rtl/core/regs.v", "rtl/core/counters.v"],
                       None),
    ("tb_core",        ["tb/unit/store/tb_core.v", "rtl/core/*.v"], None),
]


def rtl_files():
    return sorted(glob.glob(os.path.join(ROOT, "rtl", "*", "*.v")))


def read_info(path):
    """Hit count of every line that verilator_coverage reports, per source file."""
    lines = {}
    current = None
    with open(path) as handle:
        for number, text in enumerate(handle, start=1):
            text = text.strip()
            if text.startswith("SF:"):
                current = lines.setdefault(os.path.realpath(text[3:]), {})
            elif text.startswith("DA:"):
                if current is None:
                    raise ValueError(f"{path}:{number}: DA line outside a file record")
                line, count = text[3:].split(",")[:2]
                current[int(line)] = max(current.get(int(line), 0), int(count))
            elif text == "end_of_record":
                current = None
            elif text and not text.startswith(("TN:", "BRDA:", "BRF:", "BRH:", "LF:", "LH:")):
                raise ValueError(f"{path}:{number}: unparsed line {text!r}")
    return lines


def tabulate(lines, files):
    """Rows (file, hit, found) for every RTL file, and the files that have procedural code
    but no coverage point in any run."""
    rows = []
    unmeasured = []
    for path in files:
        counts = lines.get(os.path.realpath(path))
        if counts:
            rows.append((os.path.relpath(path, ROOT),
                         sum(1 for count in counts.values() if count > 0), len(counts)))
            continue
        with open(path) as handle:
            if PROCEDURAL.search(handle.read()):
                unmeasured.append(os.path.relpath(path, ROOT))
    return rows, unmeasured


def uncovered(lines, path):
    counts = lines.get(os.path.realpath(path), {})
    return sorted(line for line, count in counts.items() if count == 0)


# ===========================================================================
# Runs
# ===========================================================================

def run_cases(build_dir, cases):
    arguments = ["--coverage", "--build-dir", build_dir]
    if cases is None:
        return run_case.run_ci(arguments)
    failed = 0
    for label, name, extra, outcome, _ in run_case.read_ci_cases():
        if label in cases:
            options = run_case.case_parse([name] + extra + arguments)
            options.output = os.path.join(build_dir, "runs", f"ci_{label}")
            options.label = label
            failed += run_case.run(options) != 0
    return 1 if failed else 0


def run_unit(build_dir, name, patterns, include):
    """Build one unit testbench with line coverage and run it. Returns (name, error or None)."""
    folder = os.path.join(build_dir, "units", name)
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)
    sources = []
    for pattern in patterns:
        found = sorted(glob.glob(os.path.join(ROOT, pattern)))
        if not found:
            return name, f"no file {pattern}"
        sources += found
    command = (["verilator", "--binary", "--timing", "--default-language", "1364-2005",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--coverage-line", "--top-module", name,
               "-j", "1", "--Mdir", "obj", "-o", name]
               + (["-I" + os.path.join(ROOT, include)] if include else []) + sources)
    with open(os.path.join(folder, "build.log"), "w") as log:
        if subprocess.run(command, cwd=folder, stdout=log, stderr=subprocess.STDOUT).returncode:
            return name, f"does not build, see {folder}/build.log"
    log_path = os.path.join(folder, "run.log")
    try:
        with open(log_path, "w") as log:
            code = subprocess.run([os.path.join(folder, "obj", name)], cwd=folder, stdout=log,
                                  stderr=subprocess.STDOUT, timeout=1800).returncode
    except subprocess.TimeoutExpired:
        return name, "time-out"
    with open(log_path) as handle:
        text = handle.read()
    if code != 0 or not re.search(r"^PASS\b", text, re.MULTILINE) or "FAIL" in text:
        return name, f"fails (exit {code}), see {log_path}"
    return name, None


def run_units(build_dir):
    workers = int(os.environ.get("DYER_JOBS", "0")) or 3
    failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=workers) as pool:
        for name, error in pool.map(lambda bench: run_unit(build_dir, *bench), UNIT_BENCHES):
            print(f"coverage: unit {name}: {'FAIL: ' + error if error else 'pass'}")
            failed += error is not None
    return 1 if failed else 0


def collect(build_dir, labels):
    data = []
    paths = [(label, os.path.join(build_dir, "runs", f"ci_{label}", "coverage.dat"))
             for label in labels]
    paths += [(name, os.path.join(build_dir, "units", name, "coverage.dat"))
              for name, *_ in UNIT_BENCHES]
    for label, path in paths:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            raise FileNotFoundError(f"no coverage data from {label} ({path})")
        data.append(path)
    return data


def merge(tool, data, stem):
    """Merged data and its line counts per file, or an error message."""
    merged = stem + ".dat"
    info = stem + ".info"
    for command in ([tool, "--write", merged] + data,
                    [tool, "--write-info", info, merged]):
        completed = subprocess.run(command, capture_output=True, text=True)
        if completed.returncode != 0:
            return None, (f"{' '.join(command[:3])} exit {completed.returncode}: "
                          f"{completed.stderr.strip()[-500:]}")
    try:
        return read_info(info), None
    except (OSError, ValueError) as error:
        return None, str(error)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Line coverage of rtl/ by the top-level CI "
                                                 "cases in both images and the unit testbenches "
                                                 "that run on Verilator, merged.")
    parser.add_argument("--build-dir", default=os.path.join(ROOT, "build", "coverage"),
                        type=os.path.abspath)
    parser.add_argument("--minimum", type=float, default=90.0, help="percent of RTL lines")
    parser.add_argument("--cases", nargs="+", help="labels of ci_cases.txt (default every one)")
    parser.add_argument("--report-only", action="store_true",
                        help="merge the data of an earlier run without running anything")
    parser.add_argument("--list", action="store_true", help="print the lines never reached")
    options = parser.parse_args(argv)

    tool = shutil.which("verilator_coverage")
    if tool is None:
        print("coverage: FAIL: verilator_coverage not found")
        return 1
    labels = [label for label, *_ in run_case.read_ci_cases()
              if options.cases is None or label in options.cases]
    if options.cases and len(labels) != len(options.cases):
        print(f"coverage: FAIL: unknown case in {options.cases}")
        return 1

    # Simulations
    started = time.time()
    status = 0
    if not options.report_only:
        if run_cases(options.build_dir, options.cases):
            print("coverage: FAIL: a top-level case failed")
            status = 1
        print(f"coverage: top-level cases done in {time.time() - started:.0f} s")
        if run_units(options.build_dir):
            print("coverage: FAIL: a unit testbench failed")
            status = 1
        print(f"coverage: unit testbenches done in {time.time() - started:.0f} s")

    # Merge, top level alone and with the unit testbenches
    try:
        data = collect(options.build_dir, labels)
    except FileNotFoundError as error:
        print(f"coverage: FAIL: {error}")
        return 1
    top, error = merge(tool, data[:len(labels)], os.path.join(options.build_dir, "top"))
    if error is None:
        lines, error = merge(tool, data, os.path.join(options.build_dir, "merged"))
    if error is not None:
        print(f"coverage: FAIL: {error}")
        return 1

    # Report
    rows, unmeasured = tabulate(lines, rtl_files())
    top_rows = {name: file_hit for name, file_hit, _ in tabulate(top, rtl_files())[0]}
    if not rows:
        print("coverage: FAIL: no line of rtl/ in the merged data")
        return 1
    found = sum(row[2] for row in rows)
    hit = sum(row[1] for row in rows)
    top_hit = sum(top_rows.values())
    print(f"{'File':<34} {'Lines':>6} {'Top':>6} {'All':>6} {'Cover':>7}")
    for name, file_hit, file_found in rows:
        print(f"{name:<34} {file_found:>6} {top_rows.get(name, 0):>6} {file_hit:>6} "
              f"{100.0 * file_hit / file_found:>6.1f}%")
        if options.list and file_hit < file_found:
            missed = uncovered(lines, os.path.join(ROOT, name))
            print("    not reached: " + " ".join(str(line) for line in missed))
    total = 100.0 * hit / found
    print(f"{'total':<34} {found:>6} {top_hit:>6} {hit:>6} {total:>6.1f}%")
    print(f"coverage: top level alone {100.0 * top_hit / found:.1f}% ({len(labels)} runs), "
          f"with {len(UNIT_BENCHES)} unit testbenches {total:.1f}%")
    for name in unmeasured:
        print(f"coverage: FAIL: {name} has procedural code but no coverage point")
    if unmeasured:
        status = 1
    if total < options.minimum:
        print(f"coverage: FAIL: {total:.1f}% of RTL lines, below {options.minimum:.0f}%")
        status = 1
    print(f"coverage: {'PASS' if status == 0 else 'FAIL'} ({total:.1f}% of {found} lines, "
          f"{time.time() - started:.0f} s)")
    return status


if __name__ == "__main__":
    sys.exit(main())
