#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# run_case.py : build, simulate and check one top-level case
# ---------------------------------------------------------------------------

import argparse
import concurrent.futures
import contextlib
import glob
import hashlib
import io
import os
import random
import shutil
import subprocess
import sys
import tempfile
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", ".."))
sys.path.insert(0, HERE)

import compare      # noqa: E402
import tbevents     # noqa: E402

BUILD = os.path.join(ROOT, "build", "tb")
CASES = os.path.join(ROOT, "tests", "cases", "traffic")
SW = os.path.join(ROOT, "sw")
COMPILER = os.path.join(SW, "dyer", "compiler")

# Short cases that CI runs side by side on one build: label, case, options
CI_LIST = os.path.join(os.path.dirname(os.path.abspath(__file__)), "ci_cases.txt")


def read_ci_cases(path=CI_LIST):
    """CI cases: label, case, options, and 'pass' or 'miss' with the reason of a listed miss."""
    cases = []
    with open(path) as listing:
        for number, line in enumerate(listing, start=1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields, _, reason = line.partition("|")
            words = fields.split()
            if len(words) < 3 or words[-1] not in ("pass", "miss"):
                raise ValueError(f"{path}:{number}: expected 'LABEL CASE [OPTIONS] pass|miss [| reason]'")
            if words[-1] == "miss" and not reason.strip():
                raise ValueError(f"{path}:{number}: a listed miss needs its reason")
            cases.append((words[0], words[1], words[2:-1], words[-1], reason.strip()))
    return cases


DESIGN_DIRS = ["rtl/shell", "rtl/core", "rtl/top", "tb/models"]
TB_FILES = ["tb_top.v", "rgmii_source.v", "rgmii_sink.v", "ft245_bridge.v", "hyperram_model.v"]

# Verilator warnings are the lint target's business, and the build must not stop on them.
VERILATOR_FLAGS = ["--binary", "--timing", "-O3", "--default-language", "1364-2005",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-assign", "fast",
                   "--x-initial", "unique"]


# ===========================================================================
# Build
# ===========================================================================

def design_files(design_dirs):
    files = []
    for folder in design_dirs:
        path = folder if os.path.isabs(folder) else os.path.join(ROOT, folder)
        files += sorted(glob.glob(os.path.join(path, "*.v")))
        files += sorted(glob.glob(os.path.join(path, "*.vh")))
    return files


def fingerprint(files, command):
    digest = hashlib.sha256(" ".join(command).encode())
    for path in files:
        digest.update(path.encode())
        with open(path, "rb") as handle:
            digest.update(handle.read())
    return digest.hexdigest()


def library_flags(design_dirs, option):
    flags = []
    for folder in design_dirs:
        path = folder if os.path.isabs(folder) else os.path.join(ROOT, folder)
        if os.path.isdir(path):
            flags += [option, path]
    return flags


def build(simulator, inline, design_dirs, threads, build_root=BUILD, coverage=False):
    tb_files = [os.path.join(HERE, name) for name in TB_FILES]
    mode = "inline" if inline else "sensor"
    if coverage and simulator != "verilator":
        raise RuntimeError("line coverage needs the Verilator build")
    if simulator == "verilator":
        target = os.path.join(build_root, f"verilator_{mode}" + ("_coverage" if coverage else ""))
        binary = os.path.join(target, "Vtb_top")
        command = (["verilator"] + VERILATOR_FLAGS + (["--coverage-line"] if coverage else [])
                   + ["--top-module", "tb_top", f"-GINLINE={1 if inline else 0}",
                      "-I" + HERE, "--Mdir", target, "-j", os.environ.get("DYER_JOBS", "0"),
                      "-o", "Vtb_top"]
                   + (["--threads", str(threads)] if threads > 1 else [])
                   # build options of a special run, such as the netlist smoke test
                   + os.environ.get("DYER_VERILATOR_FLAGS", "").split()
                   + library_flags(design_dirs, "-y")
                   + tb_files)
    else:
        target = os.path.join(build_root, f"icarus_{mode}")
        binary = os.path.join(target, "tb_top.vvp")
        command = (["iverilog", "-g2005", "-s", "tb_top", "-P",
                    f"tb_top.INLINE={1 if inline else 0}", "-I", HERE, "-Y", ".v",
                    "-o", binary]
                   + library_flags(design_dirs, "-y") + tb_files)

    files = tb_files + [os.path.join(HERE, "tb_hooks.vh")] + design_files(design_dirs)
    stamp = fingerprint(files, command)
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
        with open(log_path) as handle:
            tail = handle.read()[-3000:]
        raise RuntimeError(f"{simulator} build failed, see {log_path}\n{tail}")
    with open(stamp_path, "w") as handle:
        handle.write(stamp + "\n")
    print(f"run_case: built {binary} in {time.time() - started:.0f} s")
    return binary


# ===========================================================================
# Images compiled on demand
# ===========================================================================

def compiler_sources():
    return sorted(glob.glob(os.path.join(COMPILER, "*.py")))


def image_key(rules_path, sources):
    """Digest of a rule file and of the compiler sources that turn it into an image."""
    digest = hashlib.sha256()
    for path in [rules_path] + list(sources):
        with open(path, "rb") as handle:
            content = handle.read()
        digest.update(os.path.basename(path).encode() + b"\0")
        digest.update(len(content).to_bytes(8, "big") + content)
    return digest.hexdigest()[:16]


def compiled_image(rules_path, cache, sources=None, compiler=None):
    """Image of a rule file from the cache, compiled first if the cache has none for this
    rule file and compiler.

    The compiler writes under a temporary name in the cache folder, which is then renamed,
    so a run that finds the image always finds it whole. Two runs that miss at once both
    compile, and the later rename replaces an equal file.
    """
    given = sources
    sources = compiler_sources() if given is None else given
    if not sources:
        raise RuntimeError(f"no compiler sources in {COMPILER}")
    stem = os.path.basename(rules_path)
    if stem.endswith(".rules"):
        stem = stem[:-len(".rules")]
    key = image_key(rules_path, sources)
    image = os.path.join(cache, f"{stem}-{key}.tbl.json")
    if os.path.exists(image):
        return image

    os.makedirs(cache, exist_ok=True)
    handle, partial = tempfile.mkstemp(prefix=f".{stem}-{key}.", suffix=".tbl.json", dir=cache)
    os.close(handle)
    fill = partial[:-len(".tbl.json")] + ".fill.txt"
    command = (compiler or [sys.executable, "-m", "dyer.compiler"]) + [
        os.path.abspath(rules_path), "-o", partial, "--fill", fill]
    environment = dict(os.environ)
    environment["PYTHONPATH"] = SW + os.pathsep + environment.get("PYTHONPATH", "")
    print(f"run_case: compiling {os.path.relpath(rules_path, ROOT)} into {image}")
    started = time.time()
    try:
        completed = subprocess.run(command, env=environment, capture_output=True, text=True)
        if completed.returncode != 0 or os.path.getsize(partial) == 0:
            raise RuntimeError(f"compiling {rules_path} failed (exit {completed.returncode}): "
                               f"{completed.stderr.strip()[-500:]}")

        # A source edited during the compile would leave an image under the wrong key.
        if image_key(rules_path, compiler_sources() if given is None else given) != key:
            raise RuntimeError(f"{rules_path} or the compiler changed while compiling, "
                               "run again")
        if os.path.exists(fill):
            os.replace(fill, image[:-len(".tbl.json")] + ".fill.txt")
        os.replace(partial, image)
    finally:
        for path in (partial, fill):
            if os.path.exists(path):
                os.remove(path)
    print(f"run_case: compiled in {time.time() - started:.0f} s")
    return image


# ===========================================================================
# Case
# ===========================================================================

def find_case(name):
    for path in (name, os.path.join(CASES, name)):
        if os.path.isdir(path):
            return os.path.abspath(path)
    raise FileNotFoundError(f"no case folder {name!r} (looked in {CASES})")


def long_traffic(case):
    """Long variant of a case: its traffic_long.txt, or a sibling case NAME_long."""
    inside = os.path.join(case, "traffic_long.txt")
    if os.path.exists(inside):
        return inside
    name = os.path.basename(case)
    for sibling in (name + "_long", name.replace("_short", "_long")):
        path = os.path.join(os.path.dirname(case), sibling, "traffic.txt")
        if sibling != name and os.path.exists(path):
            return path
    raise FileNotFoundError(f"{case} has no long variant")


def find_image(case, traffic, given, cache=os.path.join(BUILD, "images")):
    """Initial image: the one given, the one that the case names, or the image of the rule
    file that the case names, compiled into the cache."""
    if given:
        return os.path.abspath(given)
    with open(traffic) as handle:
        for line in handle:
            if not line.startswith("#"):
                break
            fields = line.split()
            if len(fields) == 3 and fields[1] == "image":
                return os.path.normpath(os.path.join(case, fields[2]))
            if len(fields) == 3 and fields[1] == "rules":
                rules = os.path.normpath(os.path.join(case, fields[2]))
                if not os.path.isfile(rules):
                    raise FileNotFoundError(f"{traffic}: rule file {rules} is missing")
                return compiled_image(rules, cache)
    images = sorted(glob.glob(os.path.join(case, "*.tbl.json")))
    if len(images) == 1:
        return images[0]
    raise FileNotFoundError(f"{traffic}: no '# image <path>' or '# rules <path>' line and not "
                            "exactly one *.tbl.json in the case folder")


def plusargs(seed, manifest, options):
    draw = random.Random(seed)
    arguments = [f"+seed={draw.randrange(1, 1 << 31)}"]
    limit = options.ppm_limit * 1000
    for port in range(4):
        arguments.append(f"+rx{port}_ppb={draw.randint(-limit, limit)}")
        arguments.append(f"+rx{port}_drift={draw.choice((-1, 1)) * options.drift_ppb_us}")
        arguments.append(f"+rx{port}_phase={draw.randrange(8000)}")
    arguments.append(f"+ppb_limit={limit}")
    arguments.append(f"+host_ppb={draw.randint(-50000, 50000)}")
    arguments.append(f"+host_stall_rx={options.stall}")
    stall_tx = options.stall if options.stall_tx is None else options.stall_tx
    arguments.append(f"+host_stall_tx={stall_tx}")
    arguments.append(f"+host_stall_tx_max={options.stall_tx_max}")

    # Boot load at about 1.1 us per throttled write, then the traffic and the drain.
    boot_us = 200 + manifest["boot_writes"] * 11 // 10
    timeout_us = boot_us + manifest["end_ns"] // 1000 + 500 + manifest["end_ns"] // 2000
    arguments.append(f"+timeout_us={timeout_us}")
    if options.xcheck_us is not None:
        arguments.append(f"+xcheck_us={options.xcheck_us}")
    if options.xcheck_reset:
        arguments.append("+xcheck_reset")
    if options.capture_ring_log2 is not None:
        arguments.append(f"+capture_ring_log2={options.capture_ring_log2}")
    return arguments


def run(options, built=None):
    case = find_case(options.case)
    name = os.path.basename(case) + ("_long" if options.long else "")
    if options.image_mode == "sensor" and not name.endswith("_sensor"):
        name += "_sensor"
    traffic = os.path.join(case, "traffic.txt")
    if options.long:
        traffic = long_traffic(case)
        case = os.path.dirname(traffic)
    image = find_image(case, traffic, options.image, os.path.join(options.build_dir, "images"))
    label = getattr(options, "label", None) or name
    folder = options.output or os.path.join(options.build_dir, "runs",
                                            f"{name}_{options.simulator}")
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)

    manifest = tbevents.convert(case, traffic, image, folder, options.drain_us * 1000,
                                options.origin_margin_us * 1000,
                                options.full_boot or options.random_init)
    binary = built or build(options.simulator, options.image_mode == "inline", options.design,
                            options.threads, options.build_dir, options.coverage)

    seed = options.seed if options.seed is not None else sum(name.encode())
    arguments = plusargs(seed, manifest, options)
    if options.simulator == "verilator":
        command = [binary, f"+verilator+rand+reset+{2 if options.random_init else 0}",
                   f"+verilator+seed+{seed % 1000 + 1}"] + arguments
    else:
        command = ["vvp", "-n", binary] + arguments
    with open(os.path.join(folder, "command.txt"), "w") as handle:
        handle.write(" ".join(command) + "\n")
    started = time.time()
    with open(os.path.join(folder, "sim.log"), "w") as log:
        try:
            completed = subprocess.run(command, cwd=folder, stdout=log,
                                       stderr=subprocess.STDOUT, timeout=options.wall_limit)
            code = completed.returncode
        except subprocess.TimeoutExpired:
            code = "wall-clock limit"
    wall = time.time() - started
    try:
        status = compare.read_status(folder)
        simulated_us = status["sim_time_ps"] / 1e6
        print(f"run_case: {label}: {simulated_us:.1f} us simulated in {wall:.1f} s "
              f"({simulated_us / max(wall, 1e-9):.2f} us/s)")
    except (compare.RunError, KeyError) as error:
        print(f"run_case: {label}: no testbench status ({error}), simulator exit {code}")
    if code != 0:
        print(f"run_case: simulator exit {code}, see {folder}/sim.log")
        return 1

    result = compare.main([folder, "--image-mode", options.image_mode]
                          + (["--model", options.model] if options.model else [])
                          + (["--capture-drops", options.capture_drops]
                             if options.capture_drops else []))
    # The design's simulation assertions print lines that begin with ERROR
    assertions = design_errors(os.path.join(folder, "sim.log"))
    for line in assertions[:10]:
        print(f"run_case: design assertion: {line}")
    if assertions:
        print(f"run_case: {label}: {len(assertions)} design assertion messages")
        result = 1
    print(f"run_case: {label}: {'PASS' if result == 0 else 'FAIL'} ({folder})")
    return result


def design_errors(path):
    """Lines of the simulation log in which a design assertion reports an error."""
    with open(path, errors="replace") as log:
        return [line.strip() for line in log if line.startswith("ERROR")]


CASE_OPTIONS = ("--image-mode", "--seed", "--ppm-limit", "--drift-ppb-us", "--stall",
                "--stall-tx", "--stall-tx-max",
                "--drain-us", "--origin-margin-us", "--xcheck-us", "--capture-ring-log2",
                "--capture-drops")


def case_options(parser, case, long):
    """Options that the case itself gives on '# tb' comment lines of its traffic file."""
    traffic = long_traffic(case) if long else os.path.join(case, "traffic.txt")
    arguments = []
    if os.path.exists(traffic):
        with open(traffic) as handle:
            for line in handle:
                if not line.startswith("#"):
                    break
                if line.startswith("# mode "):
                    arguments += ["--image-mode", line.split()[2]]
                elif line.startswith("# tb "):
                    fields = line.split()[2:]
                    if not fields or fields[0] not in CASE_OPTIONS:
                        raise ValueError(f"{traffic}: option {line.strip()!r} not allowed")
                    arguments += fields
    known = parser.parse_args([case] + arguments)
    return {key: value for key, value in vars(known).items()
            if "--" + key.replace("_", "-") in CASE_OPTIONS and value is not None}


def make_parser():
    parser = argparse.ArgumentParser(description="Run one top-level case, or with --ci the "
                                                 "comparator self-test and the CI cases.")
    parser.add_argument("case", help="case name in tests/cases/traffic or a case folder")
    parser.add_argument("--long", action="store_true",
                        help="run the long variant (traffic_long.txt or the case NAME_long)")
    parser.add_argument("--image", help="initial table image")
    parser.add_argument("--image-mode", choices=("inline", "sensor"), default="inline")
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--design", nargs="+", default=DESIGN_DIRS,
                        help="folders holding the design and its simulation models")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--seed", type=int, help="seed of clock offsets and stalls")
    parser.add_argument("--ppm-limit", type=int, default=100)
    parser.add_argument("--drift-ppb-us", type=int, default=200)
    parser.add_argument("--stall", type=int, default=20, help="stall starts per 1,024 cycles")
    parser.add_argument("--stall-tx", type=int,
                        help="TXE# stall starts per 1,024 cycles, --stall if not given")
    parser.add_argument("--stall-tx-max", type=int, choices=range(1, 257), default=16,
                        metavar="CYCLES", help="longest TXE# stall, 16 by default")
    parser.add_argument("--drain-us", type=int, default=60)
    parser.add_argument("--origin-margin-us", type=int, default=2)
    parser.add_argument("--xcheck-us", type=int)
    parser.add_argument("--xcheck-reset", action="store_true",
                        help="check for unknown outputs from the end of the configuration reset")
    parser.add_argument("--capture-ring-log2", type=int, choices=range(5, 21),
                        help="capture ring of 2^N 64-bit words instead of 8 MB")
    parser.add_argument("--capture-drops", choices=("none", "some", "any"), default=None,
                        help="frames the ring must drop: none (default), some (at least one) "
                             "or any")
    parser.add_argument("--full-boot", action="store_true",
                        help="load the zero words of the initial image too")
    parser.add_argument("--random-init", action="store_true",
                        help="start Verilator's variables random (implies --full-boot)")
    parser.add_argument("--coverage", action="store_true",
                        help="build with Verilator line coverage, each run writes coverage.dat")
    parser.add_argument("--wall-limit", type=int, default=3600, help="seconds")
    parser.add_argument("--model", help="model command line")
    parser.add_argument("--output", help="run folder")
    parser.add_argument("--build-dir", default=BUILD, type=os.path.abspath,
                        help="folder of the simulator builds, compiled images and run folders")
    return parser


def case_parse(argv):
    """Options of the command line over those of the case over the defaults."""
    parser = make_parser()
    options = parser.parse_args(argv)
    parser.set_defaults(**case_options(parser, find_case(options.case), options.long))
    return parser.parse_args(argv)


def run_ci(argv):
    """Comparator self-test, then the CI cases side by side on one build per image."""
    passed = failed = missed = 0
    test = os.path.join(HERE, "test_compare.py")
    completed = subprocess.run([sys.executable, "-m", "pytest", "-q", "-p", "no:cacheprovider",
                                test])
    if completed.returncode == 0:
        passed += 1
    else:
        print("run_case: comparator self-test FAIL")
        failed += 1

    jobs = []
    binaries = {}
    expect = {}
    for label, name, extra, outcome, reason in read_ci_cases():
        expect[label] = (outcome, reason)
        try:
            options = case_parse([name] + extra + argv)
            options.label = label
            if options.output is None:
                options.output = os.path.join(options.build_dir, "runs", f"ci_{label}")
            mode = options.image_mode
            if mode not in binaries:
                binaries[mode] = build(options.simulator, mode == "inline", options.design,
                                       options.threads, options.build_dir, options.coverage)
            jobs.append((label, options, binaries[mode]))
        except (OSError, ValueError, RuntimeError) as error:
            print(f"run_case: {label}: FAIL: {error}")
            failed += 1

    # DYER_JOBS caps the cases run side by side on a shared machine
    workers = int(os.environ.get("DYER_JOBS", "0")) or len(jobs)
    with concurrent.futures.ProcessPoolExecutor(max_workers=max(min(workers, len(jobs)), 1)) as pool:
        futures = [(label, pool.submit(run_quietly, options, binary))
                   for label, options, binary in jobs]
        for label, future in futures:
            code, output = future.result()
            print(output, end="")
            outcome, reason = expect[label]
            if code == 0 and outcome == "pass":
                passed += 1
            elif code != 0 and outcome == "miss":
                print(f"run_case: {label}: listed miss ({reason})")
                missed += 1
            elif code == 0:
                print(f"run_case: {label}: FAIL: listed as a miss but passes; update the list")
                failed += 1
            else:
                failed += 1
    print(f"top: {passed} passed, {failed} failed, {missed} listed misses")
    return 0 if failed == 0 else 1


def run_quietly(options, binary):
    """run() with its output kept, so that cases run side by side print one after another."""
    buffer = io.StringIO()
    with contextlib.redirect_stdout(buffer):
        try:
            code = run(options, binary)
        except (OSError, RuntimeError, tbevents.TrafficError) as error:
            print(f"run_case: {options.case}: FAIL: {error}")
            code = 1
    return code, buffer.getvalue()


def main(argv=None):
    argv = sys.argv[1:] if argv is None else argv
    if argv and argv[0] == "--ci":
        return run_ci(argv[1:])
    try:
        return run(case_parse(argv))
    except (OSError, ValueError, RuntimeError, tbevents.TrafficError) as error:
        print(f"run_case: FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
