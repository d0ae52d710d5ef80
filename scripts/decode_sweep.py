#!/usr/bin/env python3
"""Group table read-decode sweep"""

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

TABLE = "vrs_group_table.sv"
TILE = "vrs_tile.sv"
TOP = "huchen_vrs.sv"
PATCH = "tests/cases/faults/table_read_decode_stuck.patch"
PLUSARGS = "+test=reset_core"
MATCH = re.compile(r"\(i == (\d+) && k == (\d+)\)")
BENCH_LINE = re.compile(r"^(\[cycle \d+\]|ERROR cycle|BENCH (PASS|FAIL))")

print_lock = threading.Lock()


def say(text):
    with print_lock:
        print(text, flush=True)


class ScriptError(Exception):
    pass


def read_lines(path):
    with open(path) as handle:
        return handle.read().split("\n")


# Entries of the table as the tile sets them, and its read ports
def table_size(rtl):
    tile = "\n".join(read_lines(os.path.join(rtl, TILE)))
    group = re.search(r"\bparameter\s+int\s+GROUP_ENTRIES\s*=\s*(\d+)", tile)
    extra = re.search(r"\blocalparam\s+int\s+TABLE_ENTRIES\s*=\s*GROUP_ENTRIES\s*\+\s*(\d+)\s*;", tile)
    passed = re.search(r"vrs_group_table\s*#\s*\(\s*\.ENTRIES\s*\(\s*TABLE_ENTRIES\s*\)\s*\)", tile)
    if not (group and extra and passed):
        raise ScriptError(f"{TILE} does not give the table GROUP_ENTRIES plus a constant as ENTRIES")
    top = "\n".join(read_lines(os.path.join(rtl, TOP)))
    if re.search(r"\bvrs_tile\s*#", top):
        raise ScriptError(f"{TOP} overrides a parameter of vrs_tile")
    table = "\n".join(read_lines(os.path.join(rtl, TABLE)))
    ports = re.findall(r"for\s*\(\s*genvar\s+k\s*=\s*0\s*;\s*k\s*<\s*(\d+)\s*;\s*k\+\+\s*\)\s*begin\s*:\s*g_read\b", table)
    if len(ports) != 1:
        raise ScriptError(f"{TABLE} has {len(ports)} g_read loops, expected 1")
    return int(group.group(1)) + int(extra.group(1)), int(ports[0])


# The fault's one changed line and the text it gives the table
def read_patch(path, table_lines):
    lines = read_lines(path)
    hunks = [index for index, line in enumerate(lines) if line.startswith("@@")]
    if len(hunks) != 1 or not any(line == f"+++ b/rtl/{TABLE}" for line in lines):
        raise ScriptError(f"{path} is not one hunk of rtl/{TABLE}")
    header = re.match(r"^@@ -(\d+),(\d+) \+(\d+),(\d+) @@", lines[hunks[0]])
    if not header:
        raise ScriptError(f"{path}: unreadable hunk header {lines[hunks[0]]}")
    body = [line for line in lines[hunks[0] + 1:] if line]
    removed = [line[1:] for line in body if line.startswith("-")]
    added = [line[1:] for line in body if line.startswith("+")]
    if len(removed) != 1 or len(added) != 1:
        raise ScriptError(f"{path} changes {len(removed)} lines into {len(added)}, expected 1 into 1")

    # apply it with no fuzz, at an offset if the table has moved
    old = [line[1:] for line in body if line[0] in " -"]
    places = [start for start in range(len(table_lines) - len(old) + 1)
              if table_lines[start:start + len(old)] == old]
    if len(places) != 1:
        raise ScriptError(f"{path} applies at {len(places)} places in rtl/{TABLE}, expected 1")
    start = places[0]
    new = [line[1:] for line in body if line[0] in " +"]
    if (len(old), len(new)) != (int(header.group(2)), int(header.group(4))):
        raise ScriptError(f"{path}: the hunk's lines do not add up to its header {lines[hunks[0]]}")
    patched = table_lines[:start] + new + table_lines[start + len(old):]

    matches = MATCH.findall(added[0])
    if len(matches) != 1:
        raise ScriptError(f"{path}: the added line has {len(matches)} entry and port matches, expected 1")
    return removed[0], added[0], (int(matches[0][0]), int(matches[0][1])), patched


# Copy the table with the decode of one entry and port stuck at 1
def make_copy(name, entry, port, table_lines, removed, added, folder):
    hits = [index for index, line in enumerate(table_lines) if line == removed]
    if len(hits) != 1:
        raise ScriptError(f"{name}: the decode line occurs {len(hits)} times in {TABLE}, expected 1")
    line = MATCH.sub(f"(i == {entry} && k == {port})", added)
    lines = list(table_lines)
    lines[hits[0]] = line

    # see that the copy differs from the table in exactly one line
    changed = [number for number, (before, after) in enumerate(zip(table_lines, lines)) if before != after]
    if len(lines) != len(table_lines) or changed != hits:
        raise ScriptError(f"{name}: the edit changed {len(changed)} lines, expected 1")

    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, TABLE), "w") as handle:
        handle.write("\n".join(lines))
    return lines, hits[0] + 1


# Run the test once and judge it by the bench's own report
def run_test(command, files, top, log_path, timeout):
    start = time.monotonic()
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command + ["-f", files, "--top", top] + shlex.split(PLUSARGS),
                                       stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        except OSError as error:
            return "error", f"the simulator could not start: {error}", 0.0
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

    # Only the bench's BENCH FAIL in a run that ended by itself is a catch.
    # A hang, a crash or an exit without the bench's verdict is an error.
    if timed_out:
        return "error", f"the simulator was still running after {timeout:.0f} s", seconds
    if code < 0 or code > 1:
        return "error", f"the simulator ended with code {code}" + (f": {last}" if last else ""), seconds
    if not started:
        shown = first_error or last
        return "error", f"the bench did not start (exit code {code})" + (f": {shown}" if shown else ""), seconds
    if bench_failed:
        return "caught", first_error, seconds
    if code == 0 and last == "BENCH PASS":
        return "pass", "", seconds
    return "error", f"no verdict of the bench (exit code {code}): {first_error or last}", seconds


def file_list(path, models, sources, benches):
    with open(path, "w") as handle:
        handle.write("\n".join(os.path.abspath(name) for name in models + sources + benches) + "\n")
    return path


def copy_name(entry, port):
    return f"entry{entry}_port{port}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulate", required=True, help="simulator command; the file list, top and plusargs are added")
    parser.add_argument("--models", action="append", required=True, help="cell models the RTL needs")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--patch", default=PATCH, help="fault whose edit is swept")
    parser.add_argument("--out", default="build/decode_sweep")
    parser.add_argument("--jobs", type=int, default=1, help="copies simulated at once")
    parser.add_argument("--timeout", type=float, help="seconds for one run, by default the design's")
    parser.add_argument("--only", action="append", metavar="ENTRY:PORT", help="copy to run; can be repeated")
    parser.add_argument("--no-op-copy", action="store_true",
                        help="add a copy that matches the entry one past the table, which no slot reaches")
    arguments = parser.parse_args()
    started = time.monotonic()

    # read the design and check the inputs
    with open(arguments.design) as handle:
        design = json.load(handle)
    bench = design["bench"]
    timeout = arguments.timeout or float(bench["seconds"])
    missing = [path for path in arguments.models + design["files"] + bench["files"] + bench.get("data", [])
               + [arguments.patch] if not os.path.exists(path)]
    if missing:
        say(f"FAIL decode sweep: missing {' '.join(missing)} (run from the project root)")
        return 1
    rtl_folders = {os.path.dirname(path) for path in design["files"]}
    if len(rtl_folders) != 1:
        say(f"FAIL decode sweep: the RTL is spread over {' '.join(sorted(rtl_folders))}")
        return 1
    rtl = rtl_folders.pop()
    if os.path.join(rtl, TABLE) not in design["files"]:
        say(f"FAIL decode sweep: {TABLE} is not among the design's files")
        return 1
    if PLUSARGS not in bench["plusargs"]:
        say(f"FAIL decode sweep: the bench has no run {PLUSARGS}")
        return 1
    command = shlex.split(arguments.simulate)
    if not command or arguments.jobs < 1:
        say("FAIL decode sweep: --simulate needs a command and --jobs at least 1")
        return 1

    # size of the table and the fault's edit
    table_lines = read_lines(os.path.join(rtl, TABLE))
    try:
        entries, ports = table_size(rtl)
        removed, added, fault_copy, patched = read_patch(arguments.patch, table_lines)
    except ScriptError as error:
        say(f"FAIL decode sweep: {error}")
        return 1
    say(f"Table: {entries} entries, {ports} read ports; fault {arguments.patch} sticks entry {fault_copy[0]} "
        f"on port {fault_copy[1]}")
    say(f"Edit: {removed.strip()}")
    say(f"  to: {MATCH.sub('(i == ENTRY && k == PORT)', added).strip()}")

    # choose the copies
    copies = [(entry, port) for entry in range(entries) for port in range(ports)]
    if arguments.only:
        chosen = []
        for text in arguments.only:
            match = re.fullmatch(r"(\d+):(\d+)", text)
            if not match or (int(match.group(1)), int(match.group(2))) not in copies:
                say(f"FAIL decode sweep: no copy {text} (entries 0 to {entries - 1}, ports 0 to {ports - 1})")
                return 1
            chosen.append((int(match.group(1)), int(match.group(2))))
        copies = chosen
    if arguments.no_op_copy:
        copies.append((entries, 0))

    out = os.path.abspath(arguments.out)
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)

    # Freeze the RTL and the bench, because they may be edited while the
    # sweep runs and every run must see the same sources.
    frozen_rtl = os.path.join(out, "rtl")
    frozen_bench = os.path.join(out, "bench")
    os.makedirs(frozen_rtl)
    os.makedirs(frozen_bench)
    sources = []
    for path in design["files"]:
        copy = os.path.join(frozen_rtl, os.path.basename(path))
        shutil.copyfile(path, copy)
        sources.append(copy)
    benches = []
    for path in bench["files"]:
        copy = os.path.join(frozen_bench, os.path.basename(path))
        shutil.copyfile(path, copy)
        benches.append(copy)
        with open(copy, "rb") as handle:
            say(f"Bench {path}: sha256 {hashlib.sha256(handle.read()).hexdigest()[:16]}")
    if read_lines(os.path.join(frozen_rtl, TABLE)) != table_lines:
        say(f"FAIL decode sweep: {TABLE} changed while the sweep started")
        return 1
    say(f"Simulator: {arguments.simulate}")

    # make every copy before anything runs
    prepared = {}
    for entry, port in copies:
        name = copy_name(entry, port)
        folder = os.path.join(out, name)
        try:
            lines, number = make_copy(name, entry, port, table_lines, removed, added, folder)
        except ScriptError as error:
            say(f"FAIL decode sweep: {error}")
            return 1
        if (entry, port) == fault_copy and lines != patched:
            say(f"FAIL decode sweep: {name} differs from the table with {arguments.patch} applied")
            return 1
        table = os.path.join(folder, TABLE)
        files = [table if os.path.basename(path) == TABLE else path for path in sources]
        prepared[name] = file_list(os.path.join(folder, "files.f"), arguments.models, files, benches)
    say(f"Made {len(prepared)} copies, each changing line {number} of {TABLE} alone")
    if fault_copy in copies:
        say(f"Copy {copy_name(*fault_copy)} equals the table with the fault's patch applied")

    # the unmutated design must pass
    reference = os.path.join(out, "unmutated")
    os.makedirs(reference)
    reference_files = file_list(os.path.join(reference, "files.f"), arguments.models, sources, benches)
    result, detail, seconds = run_test(command, reference_files, bench["top"],
                                       os.path.join(reference, "run.log"), timeout)
    say(f"Unmutated design: {PLUSARGS} {result} in {seconds:.1f} s" + (f": {detail}" if detail else ""))
    if result != "pass":
        say(f"FAIL decode sweep: the unmutated design does not pass {PLUSARGS}")
        return 1

    # run the copies
    say(f"Sweeping {len(prepared)} copies, {arguments.jobs} at a time, time-out {timeout:.0f} s a run")
    done = [0]

    def sweep_run(name):
        result, detail, seconds = run_test(command, prepared[name], bench["top"],
                                           os.path.join(out, name, "run.log"), timeout)
        with print_lock:
            done[0] += 1
            shown = {"caught": "caught", "pass": "SURVIVED", "error": "ERROR"}[result]
            print(f"[{done[0]:3d}/{len(prepared)}] {name:<15} {shown:<8} {seconds:5.1f} s  {detail[:100]}", flush=True)
        return name, result, detail

    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(sweep_run, prepared))

    total = time.monotonic() - started
    caught = [name for name, result, _ in results if result == "caught"]
    survivors = [name for name, result, _ in results if result == "pass"]
    errors = [name for name, result, _ in results if result == "error"]
    say(f"Total {total:.1f} s")
    if errors:
        say(f"FAIL decode sweep: {len(caught)} of {len(results)} caught "
            f"(survivors: {', '.join(survivors) or 'none'}; errors: {', '.join(errors)})")
        return 1
    if survivors:
        say(f"FAIL decode sweep: {len(caught)} of {len(results)} caught (survivors: {', '.join(survivors)})")
        return 1
    say(f"PASS decode sweep: {len(caught)} of {len(results)} caught")
    return 0


if __name__ == "__main__":
    sys.exit(main())
