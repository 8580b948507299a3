#!/usr/bin/env python3
import argparse
import glob
import os
import re
import subprocess
import sys

CHAINS = 16
CLOCK_PORTS = ("core_clk", "ring_clk")
SPARE = re.compile(r"spare_[a-z0-9_]+$")
PATTERN = [0, 1, 1, 0, 1, 0, 0, 1]
SCRIPT_DIR = os.path.dirname(os.path.abspath(__file__))


def fail(message):
    print(f"SCAN FAIL: {message}")
    sys.exit(1)


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"{command[0]} stopped with exit code {result.returncode}, see {log}")


# netlist source
# the chains are stitched at global placement, so only that database and later
# ones count, and a written netlist only when it is the newest of them
def stage_of(path):
    match = re.match(r"(\d+)_(\d+)?", os.path.basename(path))
    return (int(match.group(1)), int(match.group(2) or 9)) if match else (0, 0)


def newest_source(results):
    candidates = []
    for path in glob.glob(os.path.join(results, "*.odb")) + glob.glob(os.path.join(results, "*.v")):
        if "failed" in path or stage_of(path) < (3, 3):
            continue
        candidates.append(path)
    if not candidates:
        fail(f"no stitched netlist in {results}: neither 3_3_place_gp.odb nor a later database or netlist exists")
    return max(candidates, key=os.path.getmtime)


def write_netlist(odb, out):
    netlist = os.path.join(out, "netlist.v")
    env = dict(os.environ, SCAN_ODB=odb, SCAN_NETLIST=netlist)
    log = os.path.join(out, "write_netlist.log")
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-exit", "-no_splash", "-threads", "4",
                                 os.path.join(SCRIPT_DIR, "write_netlist.tcl")],
                                stdout=handle, stderr=subprocess.STDOUT, env=env)
    if result.returncode != 0 or not os.path.exists(netlist):
        fail(f"openroad could not write a netlist from {odb}, see {log}")
    return netlist


# netlist parsing
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\].,;:={}]")


def tokens_of(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    return TOKEN.findall(text)


def net_reference(tokens, position):
    name = tokens[position]
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        name += "[" + tokens[position + 1] + "]"
        position += 3
    return name, position


def parse_directions(paths):
    outputs = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\bmodule\s+(\S+?)\s*(?:#\s*\(.*?\))?\s*\((.*?)\bendmodule", text, re.S):
            name, body = match.groups()
            ports = set()
            for declaration in re.finditer(r"\boutput\b\s*(?:wire|reg)?\s*(?:\[[^\]]*\])?\s*([^;)]*)", body):
                for port in declaration.group(1).split(","):
                    port = port.strip()
                    if re.fullmatch(r"[A-Za-z_]\w*", port):
                        ports.add(port)
            outputs[name] = ports
    return outputs


def parse_netlist(path, outputs):
    with open(path) as handle:
        tokens = tokens_of(handle.read())
    inputs = set()
    alias = {}
    drivers = {}
    instances = {}
    position = tokens.index(";", tokens.index("module")) + 1
    while position < len(tokens):
        word = tokens[position]
        if word == "endmodule":
            break
        if word in ("input", "output", "wire", "inout"):
            statement_end = tokens.index(";", position)
            names = tokens[position + 1:statement_end]
            width = None
            if names and names[0] == "[":
                width = (int(names[1]), int(names[3]))
                names = names[5:]
            for name in names:
                if name == ",":
                    continue
                if word == "input":
                    if width:
                        low, high = sorted(width)
                        inputs.update(f"{name}[{bit}]" for bit in range(low, high + 1))
                    else:
                        inputs.add(name)
            position = statement_end + 1
        elif word == "assign":
            target, position = net_reference(tokens, position + 1)
            source, position = net_reference(tokens, position + 1)
            alias[target] = source
            position += 1
        else:
            cell, name = word, tokens[position + 1]
            position += 3
            pins = {}
            while tokens[position] == ".":
                pin = tokens[position + 1]
                position += 3
                if tokens[position] == "{":
                    bits = []
                    position += 1
                    while tokens[position] != "}":
                        net, position = net_reference(tokens, position)
                        bits.append(net)
                        if tokens[position] == ",":
                            position += 1
                    position += 1
                    for bit, net in enumerate(reversed(bits)):
                        pins[f"{pin}[{bit}]"] = net
                elif tokens[position] != ")":
                    net, position = net_reference(tokens, position)
                    pins[pin] = net
                position += 1
                if tokens[position] == ",":
                    position += 1
            position += 2
            if cell not in outputs:
                fail(f"cell {cell} of instance {name} has no model")
            instances[name] = (cell, pins)
            for pin, net in pins.items():
                if pin.split("[")[0] in outputs[cell]:
                    drivers[net] = (name, pin)
    return inputs, alias, drivers, instances


# chain tracing
# each chain is walked back from its scan_out port, because every net has one
# driver. Buffers pass the bit on, inverters and the flops' QN invert it.
def is_flop(cell):
    return re.match(r"(SDF|DFF)", cell) is not None


def trace_back(net, alias, drivers, instances, stop):
    parity = 0
    seen = set()
    while True:
        while net in alias:
            net = alias[net]
        if net in seen:
            return None, parity, f"loop at net {net}"
        seen.add(net)
        if stop(net):
            return net, parity, None
        if net not in drivers:
            return net, parity, f"net {net} has no driver"
        name, pin = drivers[net]
        cell, pins = instances[name]
        if re.match(r"(BUF|HB|CKBUF)", cell):
            net = pins.get("A")
        elif re.match(r"(INV|CKINV)", cell):
            net = pins.get("A")
            parity ^= 1
        else:
            return net, parity, (name, cell, pins)


def trace_chain(index, inputs, alias, drivers, instances):
    flops = []
    parity = 0
    net = f"scan_out[{index}]"
    while True:
        net, inverted, stopped = trace_back(net, alias, drivers, instances,
                                                    lambda name: name in inputs)
        parity ^= inverted
        if stopped is None:
            if net != f"scan_in[{index}]":
                return None, f"chain {index} starts at port {net}, not at scan_in[{index}]"
            break
        if isinstance(stopped, str):
            return None, f"chain {index}: {stopped}"
        name, cell, pins = stopped
        if not cell.startswith("SDFH") or "SI" not in pins:
            return None, f"chain {index} passes through {name} ({cell})"
        if name in (flop for flop, _ in flops):
            return None, f"chain {index} loops at {name}"
        flops.append((name, cell))
        parity ^= 1
        net = pins["SI"]
    flops.reverse()
    return (flops, parity), None


def clock_of(name, alias, drivers, instances):
    net = instances[name][1].get("CLK")
    while True:
        net, _, stopped = trace_back(net, alias, drivers, instances,
                                                  lambda name: name in CLOCK_PORTS)
        if stopped is None:
            return net
        if isinstance(stopped, str):
            return "none"
        gate, cell, pins = stopped
        if not cell.startswith("ICG"):
            return f"{gate} ({cell})"
        net = pins.get("CLK")


# simulation models
# cell functions come from the kit's typical Liberty of each Vt. Yosys writes
# its flops with non-blocking assignments, so a zero-delay clock tree does not
# race. The Liberty gives the clock gates no function, so each gets a latch
# model here.
ICG_MODEL = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enabled;
  always @(CLK or ENA or SE)
    if (!CLK)
      enabled <= ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
"""


def write_models(out, flow_home, netlist_text):
    libraries = []
    for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
        for vt in ("RVT", "LVT", "SLVT"):
            found = glob.glob(f"{flow_home}/platforms/asap7/lib/NLDM/asap7sc7p5t_{group}_{vt}_TT_nldm_*.lib*")
            if len(found) != 1:
                fail(f"expected one typical {group} {vt} Liberty, found {len(found)}")
            libraries.append(found[0])
    cells = os.path.join(out, "cells.v")
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {' '.join(libraries)}; write_verilog -noattr {cells}"],
        os.path.join(out, "cells.log"))
    gates = os.path.join(out, "clock_gates.v")
    with open(gates, "w") as handle:
        for name in sorted(set(re.findall(r"\b(ICG\w+_ASAP7_75t_\w+)\s", netlist_text))):
            handle.write(ICG_MODEL.format(name=name))
    return [cells, gates]


# test mode with scan_en low and the clocks running: the ready outputs follow
# core_rst_n both ways before any register could
def test_mode_ready(netlist, models, out):
    simulation = os.path.join(out, "test_mode_sim")
    run(["iverilog", "-g2012", "-s", "test_mode_tb", "-o", simulation,
         os.path.join(SCRIPT_DIR, "test_mode_tb.v"), netlist] + models,
        os.path.join(out, "test_mode_compile.log"))
    log = os.path.join(out, "test_mode.log")
    run(["vvp", "-n", simulation], log)
    with open(log) as handle:
        lines = handle.read().splitlines()
    failures = [line for line in lines if line.startswith("TEST_MODE FAIL")]
    if failures:
        return (f"the ready outputs do not follow core_rst_n without a register in test mode ({len(failures)} "
                f"check{'s' if len(failures) > 1 else ''} failed), first {failures[0][len('TEST_MODE FAIL: '):]}")
    if "TEST_MODE PASS" not in lines:
        return f"the test mode simulation gave no verdict, see {log}"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", default="build/flow/results/asap7/amboseli_dpd/base")
    parser.add_argument("--source", help="a netlist (.v) or database (.odb); default: the newest stitched one")
    parser.add_argument("--out", default="build/checks/scan")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--test-mode-only", action="store_true",
                        help="only the ready outputs in test mode, on a netlist with or without chains")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    for stale in ("netlist.v", "sim", "sim.log", "test_mode_sim", "test_mode.log"):
        if os.path.exists(os.path.join(arguments.out, stale)):
            os.remove(os.path.join(arguments.out, stale))

    source = arguments.source or newest_source(arguments.results)
    if not os.path.exists(source):
        fail(f"{source} does not exist")
    print(f"SCAN: source {source}")
    netlist = write_netlist(source, arguments.out) if source.endswith(".odb") else source
    with open(netlist) as handle:
        netlist_text = handle.read()

    models = write_models(arguments.out, arguments.flow_home, netlist_text)
    memories = sorted(glob.glob("models/*.v"))
    if arguments.test_mode_only:
        ready = test_mode_ready(netlist, models + memories, arguments.out)
        if ready:
            fail(f"{netlist}: {ready}")
        print("SCAN PASS: the ready outputs follow core_rst_n in test mode without a register")
        return
    outputs = parse_directions(models + memories)
    inputs, alias, drivers, instances = parse_netlist(netlist, outputs)

    # chains
    chains = []
    problems = []
    for index in range(CHAINS):
        chain, problem = trace_chain(index, inputs, alias, drivers, instances)
        if problem:
            problems.append(problem)
            chains.append(None)
            continue
        flops, parity = chain
        clocks = sorted({clock_of(name, alias, drivers, instances) for name, _ in flops})
        chains.append((flops, parity, clocks))
        print(f"FIGURE scan_chain_{index}_length {len(flops)}")
        print(f"SCAN: chain {index}: {len(flops)} registers, clock {' '.join(clocks)}, "
              f"{'inverting' if parity else 'not inverting'}, first {flops[0][0] if flops else '-'}, "
              f"last {flops[-1][0] if flops else '-'}")
        if not flops:
            problems.append(f"chain {index} has no register")
            continue
        if len(clocks) != 1 or clocks[0] not in CLOCK_PORTS:
            problems.append(f"chain {index} is clocked from {', '.join(clocks)}")
        if re.search(r"stage1\W*", flops[-1][0]):
            problems.append(f"chain {index} ends on a synchroniser's first stage, {flops[-1][0]}")

    chained = {name for chain in chains if chain for name, _ in chain[0]}
    flops = [name for name, (cell, _) in instances.items() if is_flop(cell)]

    # spare registers stay off the chains
    spares = [name for name in flops if SPARE.match(name)]
    print(f"FIGURE scan_spare_registers {len(spares)}")
    print(f"SCAN: {len(spares)} spare registers, named spare_*, are kept off the chains")
    for name in spares:
        if name in chained:
            problems.append(f"spare register {name} is on a chain")
    flops = [name for name in flops if not SPARE.match(name)]
    unchained = [name for name in flops if name not in chained]
    print(f"FIGURE scan_registers {len(flops)}")
    print(f"FIGURE scan_unchained_registers {len(unchained)}")
    if unchained:
        problems.append(f"{len(unchained)} registers are on no chain, such as {unchained[0]}")
    lengths = [len(chain[0]) for chain in chains if chain]
    if lengths:
        print(f"FIGURE scan_chain_length_max {max(lengths)}")
        print(f"FIGURE scan_chain_length_min {min(lengths)}")

    # stimulus, the same stream on every chain
    longest = max(lengths or [1])
    stream = [0] * 16 + PATTERN + [0] * 8 + [1] + [0] * (longest + 16)
    with open(os.path.join(arguments.out, "stimulus.hex"), "w") as handle:
        for bit in stream:
            handle.write(f"{0xffff if bit else 0:04x}\n")

    # shift simulation
    simulation = os.path.join(arguments.out, "sim")
    run(["iverilog", "-g2012", "-s", "scan_tb", "-o", simulation,
         os.path.join(SCRIPT_DIR, "scan_tb.v"), netlist] + models + memories,
        os.path.join(arguments.out, "compile.log"))
    log = os.path.join(arguments.out, "sim.log")
    run(["vvp", "-n", simulation, f"+stimulus={os.path.join(arguments.out, 'stimulus.hex')}",
         f"+cycles={len(stream)}"], log)
    observed = []
    with open(log) as handle:
        for line in handle:
            if line.startswith("SCAN_OUT "):
                observed.append(line.split()[2])
    if len(observed) != len(stream):
        fail(f"the simulation gave {len(observed)} of {len(stream)} cycles, see {log}")

    # comparison
    # the lag and polarity are found from the output stream alone, then held
    # to the traced length and inversion
    for index in range(CHAINS):
        column = [cycle[CHAINS - 1 - index] for cycle in observed]
        found = None
        for lag in range(1, len(stream)):
            for polarity in (0, 1):
                if all(column[cycle] == str(stream[cycle - lag] ^ polarity)
                       for cycle in range(lag, len(stream))):
                    found = (lag, polarity)
                    break
            if found:
                break
        shifted = f"shifts with lag {found[0]}{', inverted' if found[1] else ''}" if found else "shows no shifted copy of the pattern"
        print(f"SCAN: chain {index} {shifted}")
        if chains[index] is None:
            continue
        flops, parity, _ = chains[index]
        if found != (len(flops), parity):
            problems.append(f"chain {index} traced as {len(flops)} registers "
                            f"{'inverting' if parity else 'not inverting'}, but {shifted}")

    print(f"FIGURE scan_chains_failed {len(problems)}")
    for problem in problems:
        print(f"SCAN: {problem}")
    ready = test_mode_ready(netlist, models + memories, arguments.out)
    print(f"SCAN: test mode: {ready or 'the ready outputs follow core_rst_n without a register'}")
    if problems:
        fail(f"{netlist} has {len(problems)} scan problem{'s' if len(problems) > 1 else ''}")
    if ready:
        fail(f"{netlist}: {ready}")
    print(f"SCAN PASS: {CHAINS} chains shift from scan_in to scan_out, {sum(lengths)} registers, "
          "and the ready outputs follow core_rst_n in test mode")


if __name__ == "__main__":
    main()
