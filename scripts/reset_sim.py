#!/usr/bin/env python3
"""Four-state reset simulation of ctap in Icarus: no control output may be unknown once reset has acted."""

import argparse
import json
import os
import subprocess
import sys
import time
from pathlib import Path

MEMORY_MODEL = Path("tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v")
TESTBENCH = Path("scripts/reset_sim_tb.sv")
RESULT_LINES = ("core_rst_n released", "checking from", "checked ", "st_data unknown", "X at", "X read",
                "no acknowledge", "ID reads", "in reset at")


class CheckError(Exception):
    pass


def run(command, log, timeout):
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
        except FileNotFoundError:
            raise CheckError(f"{command[0]} is not installed")
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} ran past {timeout} s, see {log}")
    if result.returncode != 0:
        with open(log) as stream:
            tail = stream.read().splitlines()[-15:]
        raise CheckError(f"{command[0]} ended with status {result.returncode}, see {log}:\n  " + "\n  ".join(tail))
    return log.read_text()


def simulate(name, design_files, kit, work, plusargs):
    sources = [kit / "primitives.v", kit / "sky130_fd_sc_hd.v", MEMORY_MODEL] + design_files + [TESTBENCH]
    for path in sources:
        if not path.is_file():
            raise CheckError(f"{path} is missing")
    program = work / f"{name}.vvp"
    if program.exists():
        program.unlink()
    # unit delay on the flops keeps clock-gated flops from racing their ungated neighbours
    run(["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "ctap_reset_tb", "-o", str(program)]
        + [str(path) for path in sources], work / f"{name}.compile.log", 600)
    if not program.is_file():
        raise CheckError(f"iverilog wrote no program, see {work / f'{name}.compile.log'}")
    output = run(["vvp", "-n", str(program)] + plusargs, work / f"{name}.log", 900)
    lines = output.splitlines()
    if "RESET PASS" in lines and "RESET FAIL" not in lines:
        return True, lines
    if "RESET FAIL" in lines:
        return False, lines
    raise CheckError(f"the {name} simulation ended without a result, see {work / f'{name}.log'}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", action="store_true", help="also simulate the RTL of design.json")
    parser.add_argument("--netlist", type=Path, action="append", default=[])
    parser.add_argument("--work", type=Path, default=Path("build/checks/reset_sim"))
    parser.add_argument("--plusargs", default="", help="passed to every run, such as +reset_cycles=0")
    options = parser.parse_args()

    runs = []
    failed = False
    try:
        options.work.mkdir(parents=True, exist_ok=True)
        pdk = os.environ.get("PDK_ROOT")
        if not pdk:
            raise CheckError("PDK_ROOT is not set")
        kit = Path(pdk) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
        if options.rtl:
            with open("design.json") as stream:
                runs.append(("rtl", [Path(path) for path in json.load(stream)["files"]]))
        for netlist in options.netlist:
            runs.append((netlist.stem, [netlist]))
        if not runs:
            raise CheckError("nothing to simulate")
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"reset-sim FAIL: {error}")
        return 1

    plusargs = options.plusargs.split()
    for name, files in runs:
        started = time.time()
        label = " ".join(str(path) for path in files) if name != "rtl" else "RTL of design.json"
        try:
            passed, lines = simulate(name, files, kit, options.work, plusargs)
        except CheckError as error:
            print(f"reset-sim {name}: FAIL {error}")
            failed = True
            continue
        for line in lines:
            if line.startswith(RESULT_LINES):
                print(f"  {line}")
        verdict = "PASS" if passed else "FAIL"
        print(f"reset-sim {name}: {verdict} {label}, {time.time() - started:.0f} s")
        failed |= not passed

    print(f"reset-sim {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
