# Proof result

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", type=Path)
    parser.add_argument("--expect", choices=["pass", "fail"], required=True)
    parser.add_argument("--property", help="assertion that must fail, for --expect fail")
    parser.add_argument("--bounded", type=int, metavar="STEPS",
                        help="judge a BMC run, which must check at least STEPS steps to pass")
    args = parser.parse_args()

    if not args.log.is_file():
        print(f"FAIL proof: no log {args.log}")
        return 1
    lines = args.log.read_text(errors="replace").splitlines()

    # read the verdict
    done = [m for m in (re.search(r"DONE \((\w+), rc=(\d+)\)", line) for line in lines) if m]
    if not done:
        print(f"FAIL proof: {args.log} has no DONE line")
        return 1
    status = done[-1].group(1)
    elapsed = [m.group(1) for m in (re.search(r"summary: Elapsed clock time .*\((\d+)\)", line) for line in lines) if m]
    seconds = elapsed[-1] if elapsed else "?"

    # collect counterexamples and their steps
    failures = []
    trace = None
    for line in lines:
        m = re.search(r"summary: counterexample trace(?: \[(\w+)\])?: (\S+)", line)
        if m:
            trace = (m.group(1), m.group(2))
            continue
        m = re.search(r"summary:\s+failed assertion (\S+) at (\S+)(?: step (\d+))?", line)
        if m and trace:
            failures.append({"kind": trace[0], "trace": trace[1], "name": m.group(1).replace("\\", ""),
                             "where": m.group(2), "step": m.group(3)})
    # A BMC summary gives no case, and leaves out the step when it is 0.
    if args.bounded is not None:
        for failure in failures:
            failure["kind"] = failure["kind"] or "bmc"
            failure["step"] = failure["step"] or "0"
    for failure in failures:
        step = f"step {failure['step']}" if failure["step"] else "induction step"
        print(f"counterexample [{failure['kind']}]: {failure['name']} at {failure['where']}, {step}, "
              f"trace {failure['trace']}")

    if args.bounded is not None:
        return judge_bounded(args, lines, status, seconds, failures)

    if args.expect == "pass":
        proved = any("successful proof by k-induction" in line for line in lines)
        if status == "PASS" and proved and not failures:
            print(f"PASS proof: k-induction holds, {seconds} s")
            return 0
        print(f"FAIL proof: status {status}, expected a pass by k-induction")
        return 1

    # A negative run passes only on a reachable counterexample of the property.
    if status != "FAIL":
        print(f"FAIL negative run: status {status}, expected FAIL with a counterexample")
        return 1
    hits = [f for f in failures if f["kind"] == "basecase" and f["step"]
            and (args.property is None or f["name"].endswith("." + args.property))
            and Path(f["trace"]).is_file()]
    if not hits:
        print(f"FAIL negative run: no counterexample trace for {args.property or 'any assertion'}")
        return 1
    first = min(hits, key=lambda f: int(f["step"]))
    print(f"PASS negative run: {first['name']} fails at step {first['step']}, {seconds} s")
    return 0


def judge_bounded(args, lines, status, seconds, failures):
    checked = [int(m.group(1)) for m in (re.search(r"Checking assertions in step (\d+)\.\.", line)
                                         for line in lines) if m]
    last = max(checked) if checked else None
    reached = f"steps 0 to {last}" if checked else "no step"

    # A pass must have checked every step of the bound.
    if args.expect == "pass":
        passed = any(re.search(r"engine_\d+: ##.*Status: passed", line) for line in lines)
        if status == "PASS" and passed and not failures and last is not None and last >= args.bounded - 1:
            print(f"PASS proof: bounded, no assertion fails in {reached} ({last + 1} steps), {seconds} s")
            return 0
        print(f"FAIL proof: status {status}, checked {reached}, expected a bounded pass over "
              f"{args.bounded} steps")
        return 1

    if status != "FAIL":
        print(f"FAIL negative run: status {status}, expected FAIL with a counterexample")
        return 1
    hits = [f for f in failures if f["kind"] in ("bmc", "basecase")
            and int(f["step"]) < args.bounded
            and (args.property is None or f["name"].endswith("." + args.property))
            and Path(f["trace"]).is_file()]
    if not hits:
        print(f"FAIL negative run: no counterexample trace for {args.property or 'any assertion'} "
              f"within {args.bounded} steps")
        return 1
    first = min(hits, key=lambda f: int(f["step"]))
    print(f"PASS negative run: {first['name']} fails at step {first['step']}, {seconds} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
