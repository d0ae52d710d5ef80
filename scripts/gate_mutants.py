#!/usr/bin/env python3
"""Clock gate enable mutants"""

import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import shlex
import shutil
import signal
import subprocess
import sys
import threading
import time

# Gate groups added in release 3.0 on registers that load on an enable. The
# group table's entry gates and the clock controller's gates are left out.
GROUPS = [
    ("block_fetch", "vrs_block_fetch", "g_entry[*].u_clock_gate",
     "command_valid & (write_pointer[INDEX_BITS-1:0] == INDEX_BITS'(index))"),
    ("tag_capture", "vrs_tag_capture", "g_entry[*].g_pixel[*].u_clock_gate", "load[index]"),
    ("pair_compare", "vrs_pair_compare", "g_hold[*].u_clock_gate", "load"),
    ("group_elect", "vrs_group_elect", "g_hold[*].u_clock_gate", "load"),
    ("writeback_queue", "vrs_writeback", "g_entry[*].u_clock_gate", "queue_load[k]"),
    ("writeback_address", "vrs_writeback", "u_address_gate", "write"),
    ("writeback_bank", "vrs_writeback", "g_bank[*].u_clock_gate", "bank_write[p]"),
    ("dealer", "vrs_dealer", "gen_entry[*].u_clock_gate", "load"),
    ("desc_in", "vrs_desc_in", "gen_entry[*].u_clock_gate", "accepted && write_pointer == 1'(entry)"),
    ("counters", "vrs_counters", "gen_counter[*].u_clock_gate", "!rst_n || clear_now[counter] || carry"),
]
FORCED = [("open", "1'b1"), ("closed", "1'b0")]
MUTANTS = [(f"{group}_{state}", module, path, expression, value)
           for group, module, path, expression in GROUPS for state, value in FORCED]

ENABLE = re.compile(r"^(\s*\.enable\s*\()(.*)(\)\s*,?\s*)$")
BENCH_LINE = re.compile(r"^(\[cycle \d+\]|ERROR cycle|BENCH (PASS|FAIL))")

print_lock = threading.Lock()


def say(text):
    with print_lock:
        print(text, flush=True)


class ScriptError(Exception):
    pass


# Name the generate blocks open at the end of the text, with [*] on a loop
def open_blocks(text):
    text = re.sub(r"//[^\n]*", "", text)
    stack = []
    previous = 0
    for token in re.finditer(r"\b(begin|end)\b(\s*:\s*(\w+))?", text):
        if token.group(1) == "begin":
            label = token.group(3)
            if label and re.search(r"\bfor\s*\([^;]*;[^;]*;[^)]*\)\s*$", text[previous:token.start()]):
                label += "[*]"
            stack.append(label)
        elif stack:
            stack.pop()
        previous = token.end()
    return [label for label in stack if label]


# Copy the RTL and force one gate's enable
def make_mutant(name, module, path, expression, value, rtl, folder):
    shutil.rmtree(folder, ignore_errors=True)
    copy = os.path.join(folder, "rtl")
    shutil.copytree(rtl, copy)
    source = os.path.join(copy, f"{module}.sv")
    if not os.path.exists(source):
        raise ScriptError(f"{name}: no {module}.sv in {rtl}")
    with open(source) as handle:
        lines = handle.read().split("\n")

    # find the one connection with this expression
    hits = [index for index, line in enumerate(lines)
            if (match := ENABLE.match(line)) and match.group(2).strip() == expression]
    if len(hits) != 1:
        raise ScriptError(f"{name}: {len(hits)} enable connections of ({expression}) in {module}.sv, expected 1")
    index = hits[0]

    # check the module and the instance around it
    text = "\n".join(lines)
    declared = re.search(r"^\s*module\s+(\w+)", text, re.M)
    if not declared or declared.group(1) != module:
        raise ScriptError(f"{name}: {module}.sv declares {declared.group(1) if declared else 'no module'}")
    opening = [number for number in range(index, max(index - 6, -1), -1)
               if re.match(r"^\s*vrs_clock_gate\s+\w+\s*\(", lines[number])]
    if not opening:
        raise ScriptError(f"{name}: line {index + 1} of {module}.sv is not in a clock gate instance")
    instance = re.match(r"^\s*vrs_clock_gate\s+(\w+)", lines[opening[0]]).group(1)
    found = ".".join(open_blocks("\n".join(lines[:opening[0]])) + [instance])
    if found != path:
        raise ScriptError(f"{name}: the gate at line {index + 1} of {module}.sv is {found}, expected {path}")

    # force it
    match = ENABLE.match(lines[index])
    lines[index] = match.group(1) + value + match.group(3)
    with open(source, "w") as handle:
        handle.write("\n".join(lines))

    # see that the copy differs from the RTL in exactly one line
    changed = []
    for file_name in sorted(name for name in os.listdir(rtl) if os.path.isfile(os.path.join(rtl, name))):
        with open(os.path.join(rtl, file_name)) as handle:
            before = handle.read().split("\n")
        with open(os.path.join(copy, file_name)) as handle:
            after = handle.read().split("\n")
        if len(before) != len(after):
            raise ScriptError(f"{name}: the edit changed the length of {file_name}")
        changed += [f"{file_name}:{number + 1}" for number, (old, new) in enumerate(zip(before, after)) if old != new]
    if len(changed) != 1:
        raise ScriptError(f"{name}: the edit changed {len(changed)} lines ({' '.join(changed)}), expected 1")
    return f"{module}.sv:{index + 1}: {lines[index].strip()}"


# Run one test and judge it by the bench's last line
def run_test(command, files, top, plusargs, log_path, timeout):
    start = time.monotonic()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command + ["-f", files, "--top", top] + shlex.split(plusargs),
                                   stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            code = process.wait(timeout=timeout)
            timed_out = False
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            code = process.wait()
            timed_out = True
    seconds = time.monotonic() - start
    with open(log_path, errors="replace") as log:
        lines = [line.rstrip() for line in log if line.strip()]
    last = lines[-1] if lines else ""
    first_error = next((line for line in lines if line.startswith(("ERROR", "BENCH FAIL"))),
                       next((line for line in lines if "error" in line.lower()), ""))
    bench_failed = any(line.startswith("BENCH FAIL") for line in lines)
    started = any(BENCH_LINE.match(line) for line in lines)

    # A hang of the design ends at the bench's watchdog, so a run that is
    # still going at the time-out is a fault of the simulator, not a catch.
    if timed_out:
        if bench_failed:
            return "fail", f"time-out after the bench failed: {first_error}", seconds
        return "error", f"the simulator was still running after {timeout} s", seconds
    if code < 0 or code > 1:
        return "error", f"the simulator ended with code {code}" + (f": {last}" if last else ""), seconds
    if not started:
        shown = first_error or last
        return "error", f"the bench did not start (exit code {code})" + (f": {shown}" if shown else ""), seconds
    if bench_failed:
        return "fail", first_error, seconds
    if code != 0:
        return "fail", f"exit code {code}: {first_error or last}", seconds
    if last != "BENCH PASS":
        return "fail", f"ended without BENCH PASS: {last}", seconds
    return "pass", "", seconds


def file_list(path, models, sources, benches):
    with open(path, "w") as handle:
        handle.write("\n".join(os.path.abspath(name) for name in models + sources + benches) + "\n")
    return path


def log_name(number, plusargs):
    words = re.sub(r"[^A-Za-z0-9]+", "_", plusargs.replace("+test=", "")).strip("_")
    return f"{number:02d}_{words}.log"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulate", required=True, help="simulator command; the file list, top and plusargs are added")
    parser.add_argument("--models", action="append", required=True, help="cell models the RTL needs")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--bench", action="append", help="testbench files, by default those of the design")
    parser.add_argument("--out", default="build/gate_mutants")
    parser.add_argument("--jobs", type=int, default=1, help="mutants simulated at once")
    parser.add_argument("--timeout", type=float, help="seconds for one run, by default the design's")
    parser.add_argument("--only", action="append", help="mutant to run; can be repeated")
    arguments = parser.parse_args()
    started = time.monotonic()

    # read the design and check the inputs
    with open(arguments.design) as handle:
        design = json.load(handle)
    bench = design["bench"]
    runs = bench["plusargs"]
    timeout = arguments.timeout or float(bench["seconds"])
    benches = arguments.bench or bench["files"]
    missing = [path for path in arguments.models + design["files"] + benches + bench.get("data", [])
               if not os.path.exists(path)]
    if missing:
        say(f"FAIL gate mutants: missing {' '.join(missing)} (run from the project root)")
        return 1
    rtl_folders = {os.path.dirname(path) for path in design["files"]}
    if len(rtl_folders) != 1:
        say(f"FAIL gate mutants: the RTL is spread over {' '.join(sorted(rtl_folders))}")
        return 1
    rtl = rtl_folders.pop()
    names = [mutant[0] for mutant in MUTANTS]
    unknown = [name for name in arguments.only or [] if name not in names]
    if unknown:
        say(f"FAIL gate mutants: no mutant {' '.join(unknown)} (mutants: {' '.join(names)})")
        return 1
    chosen = [mutant for mutant in MUTANTS if not arguments.only or mutant[0] in arguments.only]
    command = shlex.split(arguments.simulate)
    if not command or arguments.jobs < 1:
        say("FAIL gate mutants: --simulate needs a command and --jobs at least 1")
        return 1
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)

    # Freeze the testbench for this run, because it may be edited while the
    # mutants run and every run must see the same bench.
    frozen = os.path.join(out, "bench")
    shutil.rmtree(frozen, ignore_errors=True)
    os.makedirs(frozen)
    frozen_benches = []
    for path in benches:
        copy = os.path.join(frozen, os.path.basename(path))
        shutil.copyfile(path, copy)
        frozen_benches.append(copy)
        with open(copy, "rb") as handle:
            say(f"Bench {path}: sha256 {hashlib.sha256(handle.read()).hexdigest()[:16]}")
    say(f"Simulator: {arguments.simulate}")
    say(f"{len(runs)} runs, {len(chosen)} of {len(MUTANTS)} mutants, {arguments.jobs} at a time, "
        f"time-out {timeout:.0f} s a run")

    # make every mutant before anything runs
    prepared = {}
    for name, module, path, expression, value in chosen:
        folder = os.path.join(out, name)
        try:
            edit = make_mutant(name, module, path, expression, value, rtl, folder)
        except ScriptError as error:
            say(f"FAIL gate mutants: {error}")
            return 1
        sources = [os.path.join(folder, "rtl", os.path.relpath(source, rtl)) for source in design["files"]]
        prepared[name] = (folder, file_list(os.path.join(folder, "files.f"), arguments.models, sources, frozen_benches))
        say(f"Mutant {name}: {module} {path}: {edit}")

    # the unmutated design must pass every run
    reference_start = time.monotonic()
    reference = os.path.join(out, "unmutated")
    shutil.rmtree(reference, ignore_errors=True)
    os.makedirs(reference)
    reference_files = file_list(os.path.join(reference, "files.f"), arguments.models, design["files"], frozen_benches)

    def reference_run(number, plusargs):
        result, detail, seconds = run_test(command, reference_files, bench["top"], plusargs,
                                           os.path.join(reference, log_name(number, plusargs)), timeout)
        say(f"unmutated  run {number:2d}/{len(runs)}  {plusargs:<24} {result:<5} {seconds:6.1f} s  {detail}")
        return plusargs, result, detail

    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        outcomes = list(pool.map(reference_run, range(1, len(runs) + 1), runs))
    broken = [plusargs for plusargs, result, detail in outcomes if result != "pass"]
    if broken:
        say(f"FAIL gate mutants: the unmutated design fails {len(broken)} of {len(runs)} runs ({', '.join(broken)})")
        return 1
    reference_seconds = time.monotonic() - reference_start
    say(f"Unmutated design passed all {len(runs)} runs in {reference_seconds:.1f} s")

    # run each mutant until a run fails
    def mutant_runs(name):
        folder, files = prepared[name]
        mutant_start = time.monotonic()
        for number, plusargs in enumerate(runs, 1):
            result, detail, seconds = run_test(command, files, bench["top"], plusargs,
                                               os.path.join(folder, log_name(number, plusargs)), timeout)
            shown = {"pass": "pass", "fail": "CAUGHT", "error": "ERROR"}[result]
            say(f"{name:<26} run {number:2d}/{len(runs)}  {plusargs:<24} {shown:<6} {seconds:6.1f} s  {detail}")
            if result != "pass":
                return name, result, plusargs, detail, number, time.monotonic() - mutant_start
        return name, "survived", "", "", len(runs), time.monotonic() - mutant_start

    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(mutant_runs, prepared))

    # table of the mutants
    say("")
    say(f"{'Mutant':<26} {'Caught by':<24} {'Runs':>4} {'Seconds':>8}  First report")
    for name, result, plusargs, detail, count, seconds in results:
        caught_by = {"fail": plusargs, "survived": "SURVIVED", "error": f"ERROR in {plusargs}"}[result]
        say(f"{name:<26} {caught_by:<24} {count:>4} {seconds:8.1f}  {detail[:100]}")
    total = time.monotonic() - started
    say(f"Total {total:.1f} s, the unmutated design {reference_seconds:.1f} s of it")

    caught = [name for name, result, *_ in results if result == "fail"]
    survivors = [name for name, result, *_ in results if result == "survived"]
    errors = [name for name, result, *_ in results if result == "error"]
    if errors:
        say(f"FAIL gate mutants: {len(caught)} of {len(results)} caught "
            f"(survivors: {', '.join(survivors) or 'none'}; errors: {', '.join(errors)})")
        return 1
    if survivors:
        say(f"FAIL gate mutants: {len(caught)} of {len(results)} caught (survivors: {', '.join(survivors)})")
        return 1
    say(f"PASS gate mutants: {len(caught)} of {len(results)} caught")
    return 0


if __name__ == "__main__":
    sys.exit(main())
