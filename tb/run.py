#!/usr/bin/env python3
# Testbench runner

import argparse
import concurrent.futures
import json
import os
import shlex
import subprocess
import sys
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "tb"
KIT_CELLS = "tb/kit_cells.v"
RUN_SECONDS = 300
FAIL_WORDS = ("BENCH FAIL", "%Error", "$error", "Assertion failed", "%Fatal")


def read_config(path):
    # Take the included files' tables too, as sign-off adds them up
    config = tomllib.loads((ROOT / path).read_text())
    includes = config.get("include", [])
    if isinstance(includes, str):
        includes = [includes]
    for include in includes:
        for key, value in read_config(include).items():
            if isinstance(value, list) and isinstance(config.get(key), list):
                config[key] = value + config[key]
            else:
                config.setdefault(key, value)
    return config


def load_design(path, signoff, extra):
    design = json.loads((ROOT / path).read_text())
    bench = design["bench"]
    models = []
    if signoff != "none":
        config = read_config(signoff)
        models = [model for macro in config.get("macro", []) for model in macro.get("model", [])]
        if extra:
            benches = config.get("extra_bench", [])
            if not benches:
                raise SystemExit(f"run: FAIL, {signoff} lists no extra bench")
            bench = benches[0]
    elif extra:
        raise SystemExit("run: FAIL, --extra-bench needs a sign-off configuration")
    # The sign-off bench supplies kit cells itself; these runs take the bench's own models
    files = [KIT_CELLS] + models + design["files"] + bench["files"]
    includes = design.get("inc") or []
    includes += bench.get("inc") or []
    missing = [name for name in files if not (ROOT / name).exists()]
    if missing:
        raise SystemExit(f"run: missing source files: {' '.join(missing)}")
    period = design["clocks"][0]["period_ns"]
    return {
        "top": bench["top"],
        "files": files,
        "includes": includes,
        "plusargs": bench["plusargs"],
        "timescale": bench.get("timescale") or "1ns/1ps",
        "period": period,
    }


def run_name(plusargs):
    return plusargs.replace("+", "").replace(" ", ",")


def build_verilator(design, jobs):
    out = BUILD / "verilator"
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", design["timescale"], "--top-module", design["top"],
               "-Mdir", str(out), "--build-jobs", str(jobs), "-o", "bench"]
    command += [f"-I{ROOT / name}" for name in design["includes"]]
    command += [str(ROOT / name) for name in design["files"]]
    print(f"run: building the bench with Verilator in {out.relative_to(ROOT)}", flush=True)
    start = time.time()
    log = BUILD / "verilator_build.log"
    with log.open("w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(log.read_text()[-4000:])
        raise SystemExit(f"run: FAIL, the Verilator build failed (log {log.relative_to(ROOT)})")
    print(f"run: built in {time.time() - start:.0f} s", flush=True)
    return [str(out / "bench")]


def four_state_command(design):
    simulator = os.environ.get("SIM4")
    if not simulator:
        raise SystemExit("run: FAIL, set SIM4 to the four-state simulator's command (see tools/)")
    file_list = BUILD / "four_state.f"
    lines = [f"+incdir+{ROOT / name}" for name in design["includes"]]
    lines += [str(ROOT / name) for name in design["files"]]
    file_list.write_text("\n".join(lines) + "\n")
    return shlex.split(simulator) + ["--timescale", design["timescale"], "-f", str(file_list),
                                     "--top", design["top"]]


def judge(output, messages, returncode):
    lines = [line for line in output.splitlines() if line.strip()]
    words = [word for word in FAIL_WORDS if word in output or word in messages]
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if returncode != 0:
        return f"exit code {returncode}"
    if words:
        return "printed " + ", ".join(words)
    if not verdicts or verdicts[-1] != "BENCH PASS":
        return "no BENCH PASS"
    # Only the simulator's own closing lines may follow the verdict
    after = lines[lines.index(verdicts[-1]) + 1:]
    if any(not line.startswith("- ") for line in after):
        return "lines after BENCH PASS"
    return None


def run_one(command, design, plusargs):
    name = run_name(plusargs)
    log = BUILD / "runs" / f"{name}.log"
    arguments = command + shlex.split(plusargs) + [f"+period_ns={design['period']}"]
    start = time.time()
    try:
        result = subprocess.run(arguments, cwd=ROOT, capture_output=True, text=True, timeout=RUN_SECONDS)
        problem = judge(result.stdout, result.stderr, result.returncode)
        output = result.stdout + result.stderr
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode(errors="replace") if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        problem = f"timed out after {RUN_SECONDS} s"
    log.write_text(output)
    figures = [line for line in output.splitlines() if line.startswith("FIGURE ")]
    return name, problem, time.time() - start, figures, log


def main():
    parser = argparse.ArgumentParser(
        description="Build the top-level testbench with Verilator and run every run that design.json lists.",
        epilog="Four-state runs use the simulator command in SIM4 (see tools/), which takes a file list "
               "with -f, the top with --top and plusargs as +WORD.")
    parser.add_argument("--design", default="design.json", help="design description (default design.json)")
    parser.add_argument("--signoff", default="signoff/dpa_top.toml",
                        help="configuration whose macro models are simulated (default signoff/dpa_top.toml)")
    parser.add_argument("--extra-bench", action="store_true",
                        help="run the first extra bench of the configuration in place of the design's bench")
    parser.add_argument("--out", default="build/tb", help="build folder (default build/tb)")
    parser.add_argument("--four-state", action="store_true", help="run in the four-state simulator of SIM4")
    parser.add_argument("--jobs", type=int, default=3, help="runs and build jobs at once (default 3)")
    parser.add_argument("--no-build", action="store_true", help="reuse the last Verilator build")
    parser.add_argument("runs", nargs="*", help="run names or plusargs to run (default: all)")
    options = parser.parse_args()

    global BUILD
    BUILD = ROOT / options.out
    design = load_design(options.design, options.signoff, options.extra_bench)
    (BUILD / "runs").mkdir(parents=True, exist_ok=True)
    if options.four_state:
        command = four_state_command(design)
    elif options.no_build:
        command = [str(BUILD / "verilator" / "bench")]
    else:
        command = build_verilator(design, options.jobs)

    selected = design["plusargs"]
    if options.runs:
        selected = [entry for entry in selected
                    if any(want in (entry, run_name(entry)) or want in entry for want in options.runs)]
        if not selected:
            raise SystemExit("run: FAIL, no run matches " + " ".join(options.runs))

    failures = 0
    start = time.time()
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        futures = [pool.submit(run_one, command, design, entry) for entry in selected]
        for future in concurrent.futures.as_completed(futures):
            name, problem, seconds, figures, log = future.result()
            verdict = "PASS" if problem is None else f"FAIL ({problem}, log {log.relative_to(ROOT)})"
            print(f"run: {name}: {verdict} in {seconds:.1f} s", flush=True)
            for figure in figures:
                print(f"run:   {figure}")
            failures += problem is not None
    passed = len(selected) - failures
    print(f"run: {len(selected)} runs in {time.time() - start:.1f} s")
    print(f"{passed} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
