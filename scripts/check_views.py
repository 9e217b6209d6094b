#!/usr/bin/env python3
"""Check the hand-off LEF and Liberty views as the SoC reads them, in a fresh OpenROAD session per corner."""

import argparse
import gzip
import os
import re
import subprocess
import sys
import tomllib

# The fast view's clock-to-output must stay below this share of the slow view's on every output
FAST_SHARE = 0.85


def liberty_header(path):
    opener = gzip.open if path.endswith(".gz") else open
    text = ""
    with opener(path, "rt") as source:
        for line in source:
            text += line
            if re.match(r"\s*cell\s*\(", line):
                break
    header = {}
    for key in ("nom_voltage", "nom_temperature"):
        match = re.search(key + r"\s*:\s*([-0-9.eE+]+)\s*;", text)
        header[key] = float(match.group(1)) if match else None
    match = re.search(r'comment\s*:\s*"mean clock arrival at the registers ([0-9.]+) ps"', text)
    header["mean_arrival"] = float(match.group(1)) if match else None
    return header


def port_budgets(limits):
    """Tcl list of {pattern input_min input_max output_min output_max} in ps for the functional mode."""
    entries = []
    for entry in limits.get("timing", {}).get("port", []):
        if "func" not in entry.get("modes", ["func"]):
            continue
        fields = [entry["name"]]
        for key in ("input_ns", "output_ns"):
            if key in entry:
                fields += [f"{value * 1000:g}" for value in entry[key]]
            else:
                fields += ["-", "-"]
        entries.append("{" + " ".join(fields) + "}")
    return " ".join(entries)


def functional_clock(limits):
    for clock in limits.get("timing", {}).get("clock", []):
        if "func" in clock.get("modes", ["func"]):
            hold, setup = clock["uncertainty_ns"]
            return clock["period_ns"] * 1000, hold * 1000, setup * 1000
    raise SystemExit("check_views: the limits give no functional clock")


def driver_and_load(limits):
    for entry in limits.get("timing", {}).get("port", []):
        if "func" in entry.get("modes", ["func"]) and "driver" in entry:
            return entry["driver"], entry["load_ff"]
    raise SystemExit("check_views: the limits give no port driver")


def read_summary(path):
    ports = {}
    done = False
    for line in open(path):
        fields = line.split()
        if fields == ["done"]:
            done = True
        elif fields and fields[0] == "output":
            ports[fields[1]] = float(fields[2])
    return ports if done else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--slow-liberty", required=True)
    parser.add_argument("--fast-liberty", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--die", required=True, help="width and height in um")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lefs", required=True)
    parser.add_argument("--slow-cells", required=True, help="the kit's Liberty files at the slow corner")
    parser.add_argument("--fast-cells", required=True, help="the kit's Liberty files at the fast corner")
    parser.add_argument("--pin-layers", required=True, help="horizontal and vertical pin layer")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", default="4")
    arguments = parser.parse_args()

    missing = [path for path in (arguments.lef, arguments.slow_liberty, arguments.fast_liberty, arguments.limits,
                                 arguments.config, arguments.tech_lef) if not os.path.isfile(path)]
    if missing:
        print(f"FAIL missing {', '.join(missing)}")
        print("View check: FAIL, views not checked")
        return 1

    os.makedirs(arguments.work, exist_ok=True)
    with open(arguments.limits, "rb") as source:
        limits = tomllib.load(source)
    with open(arguments.config, "rb") as source:
        config = tomllib.load(source)
    period, hold_uncertainty, setup_uncertainty = functional_clock(limits)
    driver, load = driver_and_load(limits)
    sources = config.get("power", {}).get("sources", {})
    failures = []

    corners = {
        "slow": (arguments.slow_liberty, arguments.slow_cells),
        "fast": (arguments.fast_liberty, arguments.fast_cells),
    }
    outputs = {}
    for corner, (liberty, cells) in corners.items():
        # Nominal conditions against the kit's own library of that corner
        block = liberty_header(liberty)
        kit = liberty_header(cells.split()[0])
        for key in ("nom_voltage", "nom_temperature"):
            if block[key] is None or block[key] != kit[key]:
                failures.append(f"{corner}: the view's {key} is {block[key]}, the kit's {corner} cells have {kit[key]}")
        if block["mean_arrival"] is None:
            failures.append(f"{corner}: the view gives no mean clock arrival at the registers")
        print(f"{corner}: {liberty}, {block['nom_voltage']} V, {block['nom_temperature']} C, "
              f"mean clock arrival at the registers {block['mean_arrival']} ps")

        summary = os.path.join(arguments.work, f"{corner}.summary")
        if os.path.exists(summary):
            os.remove(summary)
        environment = dict(os.environ,
                           VIEW_CHECK_CORNER=corner,
                           VIEW_CHECK_WORK=arguments.work,
                           VIEW_CHECK_SUMMARY=summary,
                           VIEW_CHECK_TECH_LEF=arguments.tech_lef,
                           VIEW_CHECK_CELL_LEFS=arguments.cell_lefs,
                           VIEW_CHECK_CELL_LIBERTY=cells,
                           VIEW_CHECK_LEF=arguments.lef,
                           VIEW_CHECK_LIBERTY=liberty,
                           VIEW_CHECK_DIE=arguments.die,
                           VIEW_CHECK_PIN_LAYERS=arguments.pin_layers,
                           VIEW_CHECK_SUPPLY_LAYER=limits["routing"]["top_supply_layer"],
                           VIEW_CHECK_SOURCES=" ".join(
                               name + " {" + " ".join("{" + " ".join(str(field) for field in point) + "}"
                                                      for point in points) + "}"
                               for name, points in sources.items()),
                           VIEW_CHECK_PERIOD=f"{period:g}",
                           VIEW_CHECK_UNCERTAINTY=f"{hold_uncertainty:g} {setup_uncertainty:g}",
                           VIEW_CHECK_BUDGETS=port_budgets(limits),
                           VIEW_CHECK_DRIVER=driver,
                           VIEW_CHECK_LOAD=f"{load:g}",
                           VIEW_CHECK_MEAN_ARRIVAL=str(block["mean_arrival"] or ""))
        log = os.path.join(arguments.work, f"{corner}.log")
        with open(log, "w") as output:
            result = subprocess.run(["openroad", "-no_splash", "-threads", arguments.threads, "-exit",
                                     os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_views.tcl")],
                                    env=environment, stdout=output, stderr=subprocess.STDOUT)
        # The session's own lines, without the readers' notes and the list of cells that have no LEF
        for line in open(log):
            if not line.startswith("[") and not re.match(r"\s+\S+$", line):
                print(line, end="")
        if result.returncode != 0:
            failures.append(f"{corner}: the OpenROAD session stopped with exit code {result.returncode} (see {log})")
            continue
        ports = read_summary(summary) if os.path.exists(summary) else None
        if ports is None:
            failures.append(f"{corner}: the session wrote no complete summary")
            continue
        outputs[corner] = ports

    # Fast clock-to-output against the slow one
    if "slow" in outputs and "fast" in outputs:
        slow, fast = outputs["slow"], outputs["fast"]
        if set(slow) != set(fast):
            failures.append("the slow and fast views time different outputs")
        shares = {name: fast[name] / slow[name] for name in slow if name in fast and slow[name] > 0}
        worst = max(shares, key=shares.get) if shares else None
        if worst is None:
            failures.append("no output has a clock-to-output delay in both views")
        else:
            print(f"clock-to-output, fast against slow: at most {shares[worst]:.2f} ({worst}: "
                  f"{fast[worst]:.1f} ps against {slow[worst]:.1f} ps)")
            slow_outputs = [name for name, share in shares.items() if share > FAST_SHARE]
            if slow_outputs:
                failures.append(f"{len(slow_outputs)} of {len(shares)} outputs: the fast view's clock-to-output is "
                                f"above {FAST_SHARE} of the slow view's, up to {shares[worst]:.2f} at {worst}")
    else:
        failures.append("clock-to-output not compared between the corners")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"View check: FAIL, {len(failures)} faults")
        return 1
    print("View check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
