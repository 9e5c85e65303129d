#!/usr/bin/env python3
"""Scan shift simulation of the placed ctap: every chain must return its input after its listed length."""

import argparse
import hashlib
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

CHAINS = 8
MARGIN = 64
MEMORY_MODEL = Path("tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v")
TESTBENCH = Path("scripts/scan_sim_tb.sv")
NETLIST_SCRIPT = Path("scripts/write_netlist.tcl")
LANE_RESET = re.compile(r"^regs\.lane_reset\[(\d)\]")
SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__s(df|edf)")
SEQUENTIAL = re.compile(r"^sky130_fd_sc_hd__(s?e?df|dl[xr])")
BUFFER = re.compile(r"^sky130_fd_sc_hd__((clk)?buf|dlygate|dlymetal|clkdlybuf)")
INVERTER = re.compile(r"^sky130_fd_sc_hd__(clk)?inv_")
INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+|[^\s(){}]+)\s*\)")


class CheckError(Exception):
    pass


def read_chains(path):
    if not path.is_file():
        raise CheckError(f"chain list {path} is missing")
    chains = {}
    with open(path) as stream:
        lines = stream.read().splitlines()
    if not lines or lines[0].split() != ["chain", "order", "instance"]:
        raise CheckError(f"{path} does not start with the line 'chain order instance'")
    seen = set()
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
            raise CheckError(f"{path}:{number}: cannot read '{line}'")
        chain, order, name = int(fields[0]), int(fields[1]), fields[2]
        entries = chains.setdefault(chain, [])
        if order != len(entries):
            raise CheckError(f"{path}:{number}: chain {chain} order {order} follows order {len(entries) - 1}")
        if name in seen:
            raise CheckError(f"{path}:{number}: {name} is listed twice")
        seen.add(name)
        entries.append(name)
    if sorted(chains) != list(range(CHAINS)):
        raise CheckError(f"{path} lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    return [chains[index] for index in range(CHAINS)]


def run(command, log, timeout, environment=None):
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout,
                                    env=environment)
        except FileNotFoundError:
            raise CheckError(f"{command[0]} is not installed")
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} ran past {timeout} s, see {log}")
    if result.returncode != 0:
        with open(log) as stream:
            tail = stream.read().splitlines()[-15:]
        raise CheckError(f"{command[0]} ended with status {result.returncode}, see {log}:\n  " + "\n  ".join(tail))


def write_netlist(database, edit, work):
    if not database.is_file():
        raise CheckError(f"database {database} is missing")
    if edit is not None and not edit.is_file():
        raise CheckError(f"netlist edit {edit} is missing")
    netlist = work / "netlist.v"
    if netlist.exists():
        netlist.unlink()
    environment = dict(os.environ, NETLIST_DATABASE=str(database.resolve()), NETLIST_FILE=str(netlist.resolve()),
                       NETLIST_EDIT=str(edit.resolve()) if edit is not None else "")
    run(["openroad", "-no_init", "-exit", str(NETLIST_SCRIPT.resolve())], work / "write_netlist.log", 600,
        environment=environment)
    if not netlist.is_file():
        raise CheckError(f"openroad wrote no netlist, see {work / 'write_netlist.log'}")
    return netlist


def read_netlist(netlist):
    instances = {}
    text = netlist.read_text()
    for master, name, body in INSTANCE.findall(text):
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        instances[name.lstrip("\\")] = (master, pins)
    if not instances:
        raise CheckError(f"no cell instances found in {netlist}")
    return instances


def trace_chains(instances, chains):
    sinks = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            sinks.setdefault(net, []).append((name, pin))

    # shift inputs reached from a net through buffers and inverter pairs
    def shift_sinks(net):
        found = []
        pending = [(net, 0)]
        visited = set()
        while pending:
            net, inversions = pending.pop()
            if net in visited:
                continue
            visited.add(net)
            for name, pin in sinks.get(net, []):
                master, pins = instances[name]
                if pin == "SCD" and SCAN_FLOP.match(master):
                    found.append((name, inversions))
                elif pin == "A" and name.startswith("scan_out_gate_"):
                    found.append((name, inversions))
                elif pin == "A" and BUFFER.match(master) and "X" in pins:
                    pending.append((pins["X"], inversions))
                elif pin == "A" and INVERTER.match(master) and "Y" in pins:
                    pending.append((pins["Y"], inversions + 1))
        return found

    # a net and the nets that buffers drive from it, such as a port buffer in front of scan_out
    def buffered_nets(net):
        nets = [net]
        for current in nets:
            for name, pin in sinks.get(current, []):
                master, pins = instances[name]
                if pin == "A" and BUFFER.match(master) and pins.get("X") not in nets:
                    nets.append(pins["X"])
        return nets

    problems = []
    for index, listed in enumerate(chains):
        traced = []
        net = f"scan_in[{index}]"
        while True:
            found = shift_sinks(net)
            if len(found) != 1:
                names = ", ".join(name for name, _ in found) or "nothing"
                problems.append((index, f"after position {len(traced) - 1} the shift path reaches {names}"))
                break
            name, inversions = found[0]
            if inversions % 2:
                problems.append((index, f"the shift path into {name} is inverted"))
                break
            if name.startswith("scan_out_gate_"):
                if name != f"scan_out_gate_{index}":
                    problems.append((index, f"the chain ends at {name}"))
                elif f"scan_out[{index}]" not in buffered_nets(instances[name][1].get("X")):
                    problems.append((index, f"{name} does not drive scan_out[{index}]"))
                break
            if name in traced or len(traced) > len(instances):
                problems.append((index, f"the chain loops at {name}"))
                break
            traced.append(name)
            net = instances[name][1].get("Q")
            if net is None:
                problems.append((index, f"{name} has no Q connection"))
                break
        if not any(chain == index for chain, _ in problems):
            for position, (expected, actual) in enumerate(zip(listed, traced)):
                if expected != actual:
                    problems.append((index, f"position {position} is {actual} in the netlist, {expected} in the list"))
                    break
            else:
                if len(listed) != len(traced):
                    problems.append((index, f"{len(traced)} flops in the netlist, {len(listed)} in the list"))

    chained = {name for chain in chains for name in chain}
    loose = sorted(name for name, (master, _) in instances.items()
                   if SEQUENTIAL.match(master) and name not in chained)
    return problems, loose


def lane_reset_probe(instances, work):
    nets = {}
    for name, (master, pins) in instances.items():
        match = LANE_RESET.match(name)
        if match and "Q" in pins:
            nets[int(match.group(1))] = pins["Q"]
    if sorted(nets) != [0, 1, 2, 3]:
        raise CheckError(f"lane reset flops found in the netlist: {sorted(nets)}, not 0 to 3")
    parts = [f"dut.{nets[lane]} " for lane in (3, 2, 1, 0)]
    (work / "scan_probe.svh").write_text(f"assign lane_reset_probe = {{{', '.join(parts)}}};\n")


def lane_reset_positions(chains):
    positions = {}
    for index, chain in enumerate(chains):
        for order, name in enumerate(chain):
            match = LANE_RESET.match(name)
            if match:
                positions[int(match.group(1))] = (index, order)
    if sorted(positions) != [0, 1, 2, 3]:
        raise CheckError(f"lane reset flops found in the chain list: {sorted(positions)}, not 0 to 3")
    return positions


def build_stimulus(chains, positions, seed):
    lengths = [len(chain) for chain in chains]
    longest = max(lengths)
    generator = random.Random(seed)
    bits = [[] for _ in range(CHAINS)]
    reset_n = []
    segments = []

    def segment(name, cycles, level):
        start = len(reset_n)
        for index in range(CHAINS):
            bits[index].extend(generator.getrandbits(1) for _ in range(cycles))
        reset_n.extend([level] * cycles)
        segments.append((name, start, start + cycles))
        return start

    start = segment("0011", longest + MARGIN, 1)
    for index in range(CHAINS):
        for cycle in range(start, start + longest + MARGIN):
            bits[index][cycle] = (cycle - start) // 2 % 2
    segment("random", longest + MARGIN, 1)

    # the lane reset flops all hold 1 for a window long enough to shift every chain through once
    window = longest + MARGIN
    orders = [order for _, order in positions.values()]
    windows = []
    for name, level in (("DR-6 core_rst_n high", 1), ("DR-6 core_rst_n low", 0)):
        start = segment(name, max(orders) + window + 2 * MARGIN, level)
        first = start + MARGIN + max(orders)
        for chain, order in positions.values():
            for cycle in range(first, first + window):
                bits[chain][cycle - order] = 1
        windows.append((name, first, first + window))
    segment("flush", longest + MARGIN, 1)
    return bits, reset_n, segments, windows


def build_simulator(netlist, work, kit, threads):
    sources = [kit / "primitives.v", kit / "sky130_fd_sc_hd.v", MEMORY_MODEL, netlist, TESTBENCH]
    for path in sources:
        if not path.is_file():
            raise CheckError(f"{path} is missing")
    digest = hashlib.sha256()
    for path in sources + [work / "scan_probe.svh"]:
        digest.update(str(path.resolve()).encode() + b"\0" + path.read_bytes())
    binary = work / "obj" / "Vctap_scan_tb"
    stamp = work / "obj" / "inputs.sha256"
    if binary.is_file() and stamp.is_file() and stamp.read_text() == digest.hexdigest():
        return binary, False
    shutil.rmtree(work / "obj", ignore_errors=True)
    # unoptimized C++ builds in a third of the time and still shifts 10,000 cycles in about half a minute
    command = [
        "verilator", "--binary", "--timing", "-j", str(threads), "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "-DFUNCTIONAL", "-DUNIT_DELAY=", f"-I{work.resolve()}", "--top-module", "ctap_scan_tb",
        "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0", "-Mdir", str((work / "obj").resolve()),
    ] + [str(path.resolve()) for path in sources]
    run(command, work / "build.log", 3600)
    if not binary.is_file():
        raise CheckError(f"verilator built no simulator, see {work / 'build.log'}")
    stamp.write_text(digest.hexdigest())
    return binary, True


def simulate(binary, work, bits, reset_n):
    stimulus = work / "stimulus.txt"
    response = work / "response.txt"
    with open(stimulus, "w") as stream:
        for cycle, level in enumerate(reset_n):
            vector = "".join(str(bits[index][cycle]) for index in reversed(range(CHAINS)))
            stream.write(f"{level}{vector}\n")
    if response.exists():
        response.unlink()
    log = work / "simulation.log"
    run([str(binary.resolve()), f"+stimulus={stimulus.resolve()}", f"+response={response.resolve()}"], log, 3600)
    if f"SCAN DONE {len(reset_n)} cycles" not in log.read_text():
        raise CheckError(f"the simulation did not shift all {len(reset_n)} cycles, see {log}")
    outputs = []
    probes = []
    with open(response) as stream:
        for line in stream:
            scan_out, probe = line.split()
            outputs.append(scan_out[::-1])
            probes.append(probe)
    if len(outputs) != len(reset_n):
        raise CheckError(f"{response} has {len(outputs)} cycles, not {len(reset_n)}")
    return outputs, probes


def segment_of(segments, cycle):
    for name, start, end in segments:
        if start <= cycle < end:
            return name
    return "?"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", type=Path, default=Path("build/ctap/place.odb"))
    parser.add_argument("--chains", type=Path, default=Path("build/ctap/scan_chains.txt"))
    parser.add_argument("--edit", type=Path, help="odb script run on the database before the netlist is written")
    parser.add_argument("--work", type=Path, default=Path("build/checks/scan_sim"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()

    started = time.time()
    failed = False
    try:
        options.work.mkdir(parents=True, exist_ok=True)
        pdk = os.environ.get("PDK_ROOT")
        if not pdk:
            raise CheckError("PDK_ROOT is not set")
        kit = Path(pdk) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"

        chains = read_chains(options.chains)
        positions = lane_reset_positions(chains)
        netlist = write_netlist(options.database, options.edit, options.work)
        netlist_time = time.time() - started
        instances = read_netlist(netlist)
        problems, loose = trace_chains(instances, chains)
        lane_reset_probe(instances, options.work)

        mark = time.time()
        binary, built = build_simulator(netlist, options.work, kit, options.threads)
        build_time = time.time() - mark

        bits, reset_n, segments, windows = build_stimulus(chains, positions, options.seed)
        mark = time.time()
        outputs, probes = simulate(binary, options.work, bits, reset_n)
        simulation_time = time.time() - mark
    except CheckError as error:
        print(f"scan-sim FAIL: {error}")
        return 1

    total = len(reset_n)
    print(f"scan-sim: {options.database}, {options.chains}, {total} shift cycles at 40 ns, "
          f"scan_mode = scan_en = 1")
    print("scan-sim: cases " + ", ".join(f"{name} (cycles {start} to {end - 1})" for name, start, end in segments))
    for index, chain in enumerate(chains):
        length = len(chain)
        wrong = 0
        first = None
        checked = {}
        for cycle in range(total - length + 1):
            observed = outputs[cycle + length - 1][index]
            name = segment_of(segments, cycle)
            checked[name] = checked.get(name, 0) + 1
            if observed != str(bits[index][cycle]):
                wrong += 1
                if first is None:
                    first = (cycle, name, bits[index][cycle], observed)
        structure = [text for chain_index, text in problems if chain_index == index]
        counts = ", ".join(f"{name} {count}" for name, count in checked.items())
        if wrong == 0 and not structure:
            print(f"scan-sim chain {index}: PASS length {length}, {sum(checked.values())} bits returned intact ({counts})")
            continue
        failed = True
        if wrong:
            cycle, name, expected, observed = first
            print(f"scan-sim chain {index}: FAIL length {length}: {wrong} of {sum(checked.values())} bits wrong, "
                  f"first the bit shifted in at cycle {cycle} ({name}): expected {expected}, scan_out[{index}] "
                  f"gave {observed} at cycle {cycle + length - 1}")
        for text in structure:
            print(f"scan-sim chain {index}: FAIL netlist and list differ: {text}")

    if loose:
        failed = True
        print(f"scan-sim: FAIL {len(loose)} flops of the netlist are on no listed chain, first {loose[:5]}")

    for name, first, end in windows:
        held = sum(1 for cycle in range(first, end) if probes[cycle] == "1111")
        level = reset_n[first]
        if held == end - first and all(reset_n[cycle] == level for cycle in range(first, end)):
            print(f"scan-sim {name}: PASS lane reset flops all 1 for {held} shift cycles (cycles {first} to {end - 1})")
        else:
            failed = True
            print(f"scan-sim {name}: FAIL lane reset flops all 1 in {held} of {end - first} cycles of the window, "
                  "so the case did not run as listed")

    elapsed = time.time() - started
    build_text = f"{build_time:.0f} s build" if built else "simulator reused"
    print(f"scan-sim: netlist {netlist_time:.0f} s, {build_text}, simulation {simulation_time:.0f} s, "
          f"total {elapsed:.0f} s")
    print(f"scan-sim {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
