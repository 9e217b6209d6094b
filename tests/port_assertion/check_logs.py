#!/usr/bin/env python3
"""Judges the three runs of the ingress port assertion testbench."""

import re
import sys
from pathlib import Path

MESSAGE = "s_axis_tvalid withdrawn before its beat was taken"

# Case, the stage at which the assertion must fire (None: it must not fire)
EXPECTED = {
    "functional": "functional",
    "shift": None,
    "shift_reset": "after the reset that follows the shift",
}


def judge(log_path, firing_stage):
    lines = log_path.read_text().splitlines()
    exit_lines = [line for line in lines if re.fullmatch(r"exit \d+", line)]
    if len(exit_lines) != 1:
        return "no exit status in the log"
    status = int(exit_lines[0].split()[1])
    stage = None
    fired_at = []
    for line in lines:
        if line.startswith("stage "):
            stage = line[len("stage "):]
        elif MESSAGE in line:
            fired_at.append(stage)
        elif fired_at and line.startswith("%Error") and line.endswith("Verilog $stop"):
            continue
        elif "%Error" in line or "Fatal" in line:
            return f"other error: {line.strip()}"
    if firing_stage is None:
        if fired_at:
            return f"assertion fired at stage '{fired_at[0]}'"
        if status != 0 or "done" not in lines:
            return f"run did not end normally (exit {status})"
        return None
    if not fired_at:
        return f"assertion did not fire (exit {status})"
    if fired_at[0] != firing_stage:
        return f"assertion fired at stage '{fired_at[0]}', expected '{firing_stage}'"
    if status == 0:
        return "assertion fired but the run exited 0"
    return None


def main():
    build = Path(sys.argv[1])
    failures = 0
    for test_case, firing_stage in EXPECTED.items():
        log_path = build / f"{test_case}.log"
        problem = judge(log_path, firing_stage) if log_path.exists() else "log missing"
        if problem:
            failures += 1
            print(f"FAIL  {test_case}: {problem}")
        else:
            expect = f"fires at stage '{firing_stage}'" if firing_stage else "stays quiet"
            print(f"PASS  {test_case}: assertion {expect}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
