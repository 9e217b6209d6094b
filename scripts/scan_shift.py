#!/usr/bin/env python3
"""Scan shift simulation of every chain of a stitched snowstorm_che netlist."""

import argparse
import glob
import os
import re
import subprocess
import sys
import time

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
CHAINS = 8


class CannotRun(Exception):
    pass


class ChainFault(Exception):
    pass


def blocks(text, keyword):
    """Name and body of each Liberty group of one kind, by brace matching."""
    for match in re.finditer(keyword + r"\s*\(([^)]*)\)\s*\{", text):
        depth = 1
        position = match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            if not brace:
                raise CannotRun(f"unbalanced Liberty group {match.group(1)}")
            depth += 1 if brace.group(0) == "{" else -1
            position = brace.end()
        yield match.group(1).strip(), text[match.end():position - 1]


def verilog_expression(expression, cell):
    result = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"[^\w\s~&|^()]", result) or re.search(r"\w\s+[\w(~]", result):
        raise CannotRun(f"unread Liberty function {expression} of {cell}")
    return result


def liberty_flops(path):
    """Flop models from the Liberty functions: the next state is taken at the clock edge, 10 ps later."""
    models = {}
    text = open(path).read()
    for cell, body in blocks(text, r"\bcell"):
        groups = list(blocks(body, r"\bff"))
        if len(groups) != 1 or re.search(r"\b(clear|preset)\s*:", groups[0][1]):
            continue
        states, ff = groups[0]
        state, inverse = [name.strip() for name in states.split(",")]
        clock = re.search(r'clocked_on\s*:\s*"([^"]*)"', ff).group(1)
        edge = "negedge" if clock.startswith("!") else "posedge"
        following = verilog_expression(re.search(r'next_state\s*:\s*"([^"]*)"', ff).group(1), cell)
        inputs = []
        outputs = []
        for pin, pin_body in blocks(body, r"\bpin"):
            direction = re.search(r"direction\s*:\s*(\w+)", pin_body).group(1)
            if direction == "input":
                inputs.append(pin)
            elif direction == "output":
                function = re.search(r'function\s*:\s*"([^"]*)"', pin_body).group(1)
                outputs.append((pin, verilog_expression(function, cell)))
        ports = ", ".join([pin for pin, _ in outputs] + inputs)
        lines = [f"module {cell} ({ports});"]
        lines += [f"  output {pin};" for pin, _ in outputs]
        lines += [f"  input {pin};" for pin in inputs]
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        lines.append(f"  always @({edge} {clock.lstrip('!')}) {state} <= #0.01 {following};")
        lines += [f"  assign {pin} = {function};" for pin, function in outputs]
        lines.append("endmodule")
        models[cell] = "\n".join(lines)
    return models


def cell_models(build):
    """Kit cell models for every Vt flavour, with flops from the Liberty functions.

    The kit ships Verilog for RVT only, which has the same functions as LVT and SLVT. Its flop models take
    three times longer in Icarus than a model of the Liberty function, and they have no clock-to-output
    delay, so that behind a zero-delay clock tree a flop could take its neighbour's new value in the same
    edge.
    """
    flow = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    kit = os.path.join(flow, "platforms/asap7/verilog")
    sources = sorted(glob.glob(os.path.join(kit, "stdcell/asap7sc7p5t_*.v")))
    sources.append(os.path.join(kit, "stdcell/empty.v"))
    ram = os.path.join(kit, "fakeram_256x64.v")
    liberty = [os.path.join(flow, f"platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_{flavour}_TT_nldm_220123.lib")
               for flavour in ("RVT", "LVT", "SLVT")]
    for path in sources + [ram] + liberty:
        if not os.path.isfile(path):
            raise CannotRun(f"kit file {path} is missing")

    flops = {}
    for path in liberty:
        flops.update(liberty_flops(path))
    if len(flops) < 30:
        raise CannotRun(f"only {len(flops)} flop models read from the Liberty files")

    primitives = {}
    modules = {}
    for path in sources:
        text = open(path).read()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+).*?^endmodule", text, re.S | re.M):
            for flavour in ("R", "L", "SL"):
                name = match.group(1).replace("_ASAP7_75t_R", "_ASAP7_75t_" + flavour)
                modules[name] = match.group(0).replace("_ASAP7_75t_R", "_ASAP7_75t_" + flavour)
    if len(modules) < 600:
        raise CannotRun(f"only {len(modules)} cell models found in {kit}/stdcell")
    modules.update(flops)

    cells = os.path.join(build, "cells.v")
    with open(cells, "w") as file:
        file.write("\n".join(["`timescale 1ns/10ps"] + list(primitives.values()) + list(modules.values())) + "\n")

    # Icarus rejects the macro's timing placeholders, which these runs have no use for. The model ORs a write
    # into the old word, which from an unknown power-up state reads back unknown, where the macro replaces it.
    text = open(ram).read()
    text = re.sub(r"^\s*specify.*?endspecify\s*$", "", text, flags=re.S | re.M)
    text, writes = re.subn(r"mem\[addr_in\] <= \(wd_in\) \| \(mem\[addr_in\]\);", "mem[addr_in] <= wd_in;", text)
    if writes != 1:
        raise CannotRun(f"the write of {ram} is not the one expected")
    macro = os.path.join(build, "fakeram_256x64.v")
    with open(macro, "w") as file:
        file.write("`timescale 1ns/10ps\n" + text)

    outputs = {}
    for body in list(modules.values()) + [text]:
        name = re.search(r"module\s+(\w+)", body).group(1)
        pins = set()
        for declaration in re.findall(r"^\s*output\s+(?:reg\s+)?(?:\[[^\]]*\]\s*)?([^;]+);", body, re.M):
            pins.update(pin.strip() for pin in declaration.split(","))
        outputs[name] = pins
    return cells, macro, outputs


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def read_netlist(path):
    if not os.path.isfile(path):
        raise CannotRun(f"netlist {path} is missing")
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"(?m)^\s*//.*$", "", text)
    if len(re.findall(r"(?m)^\s*module\b", text)) != 1:
        raise CannotRun(f"{path} does not hold exactly one flat module")

    instances = {}
    aliases = {}
    statements = text.split(";")
    owners = [None] * len(statements)
    identifier = r"(\\\S+|[A-Za-z_][\w$]*)"
    for index, statement in enumerate(statements):
        statement = statement.strip()
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if not statement or re.match(r"(module|input|output|inout|wire|supply[01])\b", statement):
            continue
        if statement.startswith("assign"):
            match = re.match(r"assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)$", statement)
            if not match:
                raise CannotRun(f"unread statement in {path}: {statement[:80]}")
            aliases[plain(match.group(1))] = plain(match.group(2))
            continue
        match = re.match(r"([A-Za-z_]\w*)\s+" + identifier + r"\s*\((.*)\)$", statement, re.S)
        if not match:
            raise CannotRun(f"unread statement in {path}: {statement[:80]}")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+|[^)\s]*)\s*\)", match.group(3)):
            pins[pin] = plain(net)
        instances[plain(match.group(2))] = (match.group(1), pins)
        owners[index] = plain(match.group(2))
    return instances, aliases, statements, owners


def drivers_of(instances, aliases, outputs):
    drivers = {}
    for name, (cell, pins) in instances.items():
        if cell not in outputs:
            raise CannotRun(f"no model for cell {cell} of {name}")
        for pin, net in pins.items():
            if pin in outputs[cell] and net:
                drivers[net] = (name, pin)
    for net, source in aliases.items():
        drivers[net] = (None, source)
    return drivers


def shift_cone(instances, drivers, outputs):
    """Cells that can change a scan flop or scan_out while scan_en is high.

    That is the fan-in of every scan flop's clock, scan enable and scan input, of the clock gates' clock and
    test enable, of the banks' clock and chip enable, and of scan_out. The scan flop takes SI whatever D is
    while SE is high, so the functional logic is left out to shorten the run. An unknown SE or clock still
    reaches the flops.
    """
    pending = [f"scan_out[{chain}]" for chain in range(CHAINS)]
    for name, (cell, pins) in instances.items():
        if is_scan_flop(cell):
            pending += [pins.get("CLK", ""), pins.get("SE", ""), pins.get("SI", "")]
        elif cell.startswith("ICG"):
            pending += [pins.get("CLK", ""), pins.get("SE", "")]
        elif cell.startswith("fakeram"):
            pending += [pins.get("clk", ""), pins.get("ce_in", "")]
    kept = {name for name, (cell, _) in instances.items() if is_scan_flop(cell) or re.match("(ICG|fakeram)", cell)}
    seen = set()
    while pending:
        net = pending.pop()
        if not net or net in seen or net not in drivers:
            continue
        seen.add(net)
        name, pin = drivers[net]
        if name is None:
            pending.append(pin)
            continue
        if name in kept:
            continue
        kept.add(name)
        cell, pins = instances[name]
        pending += [input_net for input_pin, input_net in pins.items() if input_pin not in outputs[cell]]
    return kept


def write_shift_netlist(path, statements, owners, kept):
    with open(path, "w") as file:
        file.write(";".join(statement for statement, owner in zip(statements, owners)
                            if owner is None or owner in kept))


def is_scan_flop(cell):
    return cell.startswith("SDFH")


def walk_back(net, drivers, instances, through_gate=False):
    """Follows a scan path back through buffers and inverters to a scan flop or a port.

    From a scan_out port it also passes the AND gate whose other input is scan_en (through_gate), by its A pin.
    """
    inversions = 0
    for _ in range(1000):
        if net not in drivers:
            return None, net, inversions
        name, pin = drivers[net]
        if name is None:
            net = pin
            continue
        cell, pins = instances[name]
        if is_scan_flop(cell):
            return name, net, inversions
        if re.match(r"(BUF|HB)", cell):
            net = pins.get("A", "")
        elif cell.startswith("INV"):
            inversions += 1
            net = pins.get("A", "")
        elif through_gate and cell.startswith("AND2"):
            flop, enable, enable_inversions = walk_back(pins.get("B", ""), drivers, instances)
            if flop is not None or enable != "scan_en" or enable_inversions % 2:
                raise ChainFault(f"the scan path to {net} passes through {name} ({cell}), not gated by scan_en")
            through_gate = False
            net = pins.get("A", "")
        else:
            raise ChainFault(f"the scan path to {net} passes through {name} ({cell})")
    raise ChainFault(f"the scan path to {net} does not end")


def trace_chains(instances, drivers):
    chains = []
    for chain in range(CHAINS):
        flops = []
        name, net, _ = walk_back(f"scan_out[{chain}]", drivers, instances, through_gate=True)
        while name is not None:
            flops.append(name)
            if len(flops) > len(instances):
                raise ChainFault(f"chain {chain} loops")
            name, net, _ = walk_back(instances[name][1].get("SI", ""), drivers, instances)
        if net != f"scan_in[{chain}]":
            if not flops:
                raise ChainFault(f"scan_out[{chain}] is not driven by a chain")
            raise ChainFault(f"chain {chain} starts at {net or 'an open SI'}, not at scan_in[{chain}]")
        chains.append(list(reversed(flops)))
    return chains


def read_chains(path):
    """Chain order as the flow writes it: a line for each scan flop, its chain and name, in shift order."""
    if not os.path.isfile(path):
        raise CannotRun(f"chain file {path} is missing")
    chains = [[] for _ in range(CHAINS)]
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 2 or not words[0].isdigit() or int(words[0]) >= CHAINS:
            raise CannotRun(f"{path}:{number} is not a line of chain and flop")
        chains[int(words[0])].append(plain(words[1]))
    for chain, flops in enumerate(chains):
        if not flops:
            raise CannotRun(f"{path} has no flop in chain {chain}")
    return chains


def write_chains(path, chains, source):
    with open(path, "w") as file:
        file.write(f"# scan chains of {source}, written by scripts/scan_shift.py: chain, then flop in shift order\n")
        for chain, flops in enumerate(chains):
            for name in flops:
                file.write(f"{chain} {name}\n")


def inversions(chains, instances, drivers):
    """Inversion from scan_in to each flop's QN, and to scan_out, counting the cells on each link."""
    states = []
    outs = []
    for chain, flops in enumerate(chains):
        parity = 0
        state = []
        for name in flops:
            if name not in instances or not is_scan_flop(instances[name][0]):
                raise CannotRun(f"chain {chain} names {name}, which is not a scan flop of the netlist")
            _, _, link = walk_back(instances[name][1].get("SI", ""), drivers, instances)
            parity ^= (link + 1) & 1
            state.append(parity)
        _, _, link = walk_back(f"scan_out[{chain}]", drivers, instances, through_gate=True)
        outs.append(parity ^ (link & 1))
        states.append(state)
    return states, outs


def write_header(path, chains, states, outs):
    longest = max(len(flops) for flops in chains)
    lines = [f"localparam int MAX_LENGTH = {longest};"]
    lines.append("localparam bit [7:0] OUT_INVERTED = 8'b" + "".join(str(bit) for bit in reversed(outs)) + ";")

    # Icarus takes no unpacked array parameters, so the per-chain figures are functions
    lines.append("function automatic int chain_length(int chain);")
    lines.append("  case (chain)")
    for chain, flops in enumerate(chains):
        lines.append(f"    {chain}: return {len(flops)};")
    lines.append("    default: return 0;")
    lines.append("  endcase")
    lines.append("endfunction")
    lines.append("function automatic logic [MAX_LENGTH-1:0] state_inverted(int chain);")
    lines.append("  case (chain)")
    for chain, state in enumerate(states):
        value = sum(bit << position for position, bit in enumerate(state))
        lines.append(f"    {chain}: return {longest}'h{value:x};")
    lines.append("    default: return '0;")
    lines.append("  endcase")
    lines.append("endfunction")

    # Sampled once a cycle: a continuous concatenation would be rebuilt at every flop's change
    lines.append("function automatic logic [MAX_LENGTH-1:0] chain_state(int chain);")
    lines.append("  case (chain)")
    for chain, flops in enumerate(chains):
        terms = [f"dut.\\{name} .QN" for name in reversed(flops)]
        if len(flops) < longest:
            terms.insert(0, f"{longest - len(flops)}'d0")
        lines.append(f"    {chain}: return {{" + ",\n      ".join(terms) + "};")
    lines.append("    default: return '0;")
    lines.append("  endcase")
    lines.append("endfunction")
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


def check_icarus():
    """Icarus 12 shows s_axis_tready unknown in the RTL where version 13 and Verilator agree on a value."""
    try:
        banner = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout
    except FileNotFoundError:
        raise CannotRun("iverilog is not installed")
    match = re.search(r"Icarus Verilog version (\d+)", banner)
    if not match or int(match.group(1)) < 13:
        raise CannotRun(f"Icarus 13 or later is needed, {banner.splitlines()[0] if banner else 'no version'} found")


def run(command, log, timeout):
    with open(log, "w") as file:
        try:
            result = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT, timeout=timeout)
        except FileNotFoundError:
            raise CannotRun(f"{command[0]} is not installed")
        except subprocess.TimeoutExpired:
            raise CannotRun(f"{os.path.basename(command[0])} ran past {timeout} s")
    if result.returncode != 0:
        raise CannotRun(f"{os.path.basename(command[0])} stopped with status {result.returncode}, see {log}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="scan-stitched netlist")
    parser.add_argument("--chains", help="chain order, a line of chain and flop for each flop in shift order; "
                        "traced from the netlist if absent")
    parser.add_argument("--build", required=True, help="work folder")
    parser.add_argument("--timeout", type=int, default=1800, help="simulation time-out in seconds")
    arguments = parser.parse_args()

    start = time.time()
    try:
        check_icarus()
        os.makedirs(arguments.build, exist_ok=True)
        cells, macro, outputs = cell_models(arguments.build)
        instances, aliases, statements, owners = read_netlist(arguments.netlist)
        drivers = drivers_of(instances, aliases, outputs)
        try:
            if arguments.chains:
                chains = read_chains(arguments.chains)
                source = "order from " + os.path.basename(arguments.chains)
            else:
                chains = trace_chains(instances, drivers)
                source = "order traced from the netlist"
            states, outs = inversions(chains, instances, drivers)
        except ChainFault as fault:
            print(f"Scan shift: FAILED, {fault} in {os.path.basename(arguments.netlist)}")
            return 1

        scan_flops = {name for name, (cell, _) in instances.items() if is_scan_flop(cell)}
        chained = [name for flops in chains for name in flops]
        if len(set(chained)) != len(chained):
            raise CannotRun("a flop stands twice in the chain order")
        missing = scan_flops - set(chained)

        write_chains(os.path.join(arguments.build, "chains.txt"), chains, os.path.basename(arguments.netlist))
        write_header(os.path.join(arguments.build, "scan_shift_chains.svh"), chains, states, outs)
        kept = shift_cone(instances, drivers, outputs)
        netlist = os.path.join(arguments.build, "shift_netlist.v")
        write_shift_netlist(netlist, statements, owners, kept)
        simulation = os.path.join(arguments.build, "scan_shift.vvp")
        compile_log = os.path.join(arguments.build, "compile.log")
        run(["iverilog", "-g2012", "-o", simulation, "-s", "scan_shift_tb", "-I", arguments.build,
             os.path.join(SCRIPTS, "scan_shift_tb.sv"), netlist, cells, macro],
            compile_log, arguments.timeout)
        log = os.path.join(arguments.build, "scan_shift.log")
        run(["vvp", "-n", simulation], log, arguments.timeout)
    except CannotRun as reason:
        print(f"Scan shift: FAILED, cannot run: {reason}")
        return 1

    seconds = time.time() - start
    lines = open(log).read().splitlines()
    verdicts = [line for line in lines if line.startswith("SCAN SHIFT ")]
    if len(verdicts) != 1:
        print(f"Scan shift: FAILED, cannot run: no verdict in {log}")
        return 1
    lengths = [len(flops) for flops in chains]
    if verdicts[0].startswith("SCAN SHIFT FAIL"):
        faults = [line for line in lines if line.startswith("chain ") and "misses" not in line]
        for line in faults[1:]:
            print(line)
        print(f"Scan shift: FAILED {verdicts[0][len('SCAN SHIFT FAIL '):]} of "
              f"{os.path.basename(arguments.netlist)} ({source}), {faults[0] if faults else 'see ' + log}")
        return 1
    if missing:
        print(f"Scan shift: FAILED, {len(missing)} scan flops are in no chain, for example {sorted(missing)[0]}")
        return 1
    edges = verdicts[0].split()[-2]
    print(f"Scan shift: passed, {CHAINS} chains of {min(lengths)} to {max(lengths)} flops ({len(chained)} in all, "
          f"{source}) returned the pattern after their lengths over {edges} cycles at 10 ns, "
          f"{os.path.basename(arguments.netlist)} ({len(kept)} of {len(instances)} cells simulated), {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
