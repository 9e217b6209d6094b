#!/usr/bin/env python3
"""Four-state Icarus run of snowstorm_che: no control output unknown after reset."""

import argparse
import json
import os
import sys
import time

from scan_shift import CannotRun, cell_models, check_icarus, run

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
PROJECT = os.path.dirname(SCRIPTS)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", help="netlist to run; the RTL of design.json if absent")
    parser.add_argument("--also", action="append", default=[], help="another top-level module to compile in")
    parser.add_argument("--build", required=True, help="work folder")
    parser.add_argument("--timeout", type=int, default=1800, help="time-out of each tool in seconds")
    arguments = parser.parse_args()
    build = os.path.abspath(arguments.build)

    start = time.time()
    design = "the RTL"
    try:
        check_icarus()
        os.makedirs(build, exist_ok=True)
        cells, macro, _ = cell_models(build)
        command = ["iverilog", "-g2012", "-gsupported-assertions", "-o",
                   os.path.join(build, "x_check.vvp"), "-s", "x_check_tb"]
        for path in arguments.also:
            if not os.path.isfile(path):
                raise CannotRun(f"{path} is missing")
            command += ["-s", os.path.splitext(os.path.basename(path))[0], os.path.abspath(path)]
        if arguments.netlist:
            if not os.path.isfile(arguments.netlist):
                raise CannotRun(f"netlist {arguments.netlist} is missing")
            design = os.path.basename(arguments.netlist)
            command.append(os.path.abspath(arguments.netlist))
        else:
            description = json.load(open(os.path.join(PROJECT, "design.json")))
            command += [f"-I{os.path.join(PROJECT, folder)}" for folder in description["inc"]]
            command += [os.path.join(PROJECT, path) for path in description["files"]]
        command += [os.path.join(SCRIPTS, "x_check_tb.sv"), cells, macro]
        run(command, os.path.join(build, "compile.log"), arguments.timeout)

        # From the project's root, where the testbench finds its case file
        log = os.path.join(build, "x_check.log")
        os.chdir(PROJECT)
        run(["vvp", "-n", os.path.join(build, "x_check.vvp")], log, arguments.timeout)
    except CannotRun as reason:
        print(f"X check: FAILED, cannot run: {reason}")
        return 1

    seconds = time.time() - start
    lines = open(log).read().splitlines()
    verdicts = [line for line in lines if line.startswith("X CHECK ")]
    if len(verdicts) != 1:
        print(f"X check: FAILED, cannot run: no verdict in {log}")
        return 1
    errors = [line for line in lines if line.startswith("ERROR:")]
    if errors:
        print(f"X check: FAILED on {design}, an assertion failed: {errors[0][len('ERROR: '):]}, see {log}")
        return 1
    if verdicts[0].startswith("X CHECK FAIL"):
        for line in lines:
            if line.startswith("cycle "):
                print(line)
        print(f"X check: FAILED on {design}, {verdicts[0][len('X CHECK FAIL: '):]}, see {log}")
        return 1
    print(f"X check: passed on {design}, {verdicts[0][len('X CHECK PASS: '):]}, {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
