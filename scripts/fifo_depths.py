#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

KIT_CELLS = "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
MEMORY_MODEL = Path("tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v")
DEPTH_LINE = re.compile(r"^(\s*localparam int FIFO_DEPTH = )\d+;$", re.MULTILINE)
RUN_SECONDS = 120


class CheckError(Exception):
    pass


def execute(command, log, timeout, cwd=None):
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
        except FileNotFoundError:
            raise CheckError(f"{command[0]} is not installed")
        except subprocess.TimeoutExpired:
            raise CheckError(f"{Path(command[0]).name} ran past {timeout} s, see {log}")
    return result.returncode


# the copy differs from the RTL in the package's FIFO_DEPTH alone
def copy_rtl(files, depth, folder):
    folder.mkdir(parents=True, exist_ok=True)
    copies = []
    changed = 0
    for path in files:
        text = path.read_text()
        text, count = DEPTH_LINE.subn(rf"\g<1>{depth};", text)
        changed += count
        copy = folder / path.name
        copy.write_text(text)
        copies.append(copy)
    if changed != 1:
        raise CheckError(f"FIFO_DEPTH is set {changed} times in the RTL, expected once")
    return copies


def build(design, copies, kit, folder, threads):
    bench = design["bench"]
    objects = folder / "obj"
    if objects.exists():
        shutil.rmtree(objects)
    sources = [kit / "primitives.v", kit / "sky130_fd_sc_hd.v", MEMORY_MODEL] + copies
    sources += [Path(path) for path in bench["files"]]
    for path in sources:
        if not path.is_file():
            raise CheckError(f"{path} is missing")
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", bench["top"], "--Mdir", str(objects), "-o", "bench", "-j", str(threads)]
    command += [f"-I{path}" for path in bench.get("inc", [])]
    command += [str(path) for path in sources]
    log = folder / "build.log"
    if execute(command, log, 1800) != 0 or not (objects / "bench").is_file():
        tail = log.read_text().splitlines()[-10:]
        raise CheckError(f"the bench did not build, see {log}:\n  " + "\n  ".join(tail))
    return objects / "bench"


# Verilator's own report lines start with a dash, and the bench's verdict is the last line before them
def verdict(log):
    lines = [line for line in log.read_text().splitlines() if line.strip() and not line.startswith("- ")]
    failed = any(word in line for line in lines for word in ("BENCH FAIL", "%Error", "Assertion failed"))
    last = lines[-1] if lines else ""
    return last == "BENCH PASS" and not failed, last


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--depths", type=int, nargs="+", default=[8, 16])
    parser.add_argument("--tests", nargs="+", default=["reset_release", "restart"])
    parser.add_argument("--work", type=Path, default=Path("build/checks/fifo_depths"))
    parser.add_argument("--threads", type=int, default=2)
    options = parser.parse_args()

    try:
        design = json.loads(Path("design.json").read_text())
        files = [Path(path) for path in design["files"]]
        period = design["clocks"][0]["period_ns"]
        runs = [plusargs for plusargs in design["bench"]["plusargs"]
                if any(f"+test={test}" in plusargs.split() for test in options.tests)]
        if len(runs) != len(options.tests):
            raise CheckError(f"design.json has {len(runs)} runs of the tests {' '.join(options.tests)}")
        pdk = os.environ.get("PDK_ROOT")
        if not pdk:
            raise CheckError("PDK_ROOT is not set")
        kit = Path(pdk) / KIT_CELLS
        options.work.mkdir(parents=True, exist_ok=True)
    except (CheckError, OSError, KeyError, IndexError, ValueError) as error:
        print(f"fifo-depths FAIL: {error}")
        return 1

    failed = False
    for depth in options.depths:
        folder = options.work / f"depth{depth}"
        started = time.time()
        try:
            copies = copy_rtl(files, depth, folder / "rtl")
            binary = build(design, copies, kit, folder, options.threads)
        except (CheckError, OSError) as error:
            print(f"fifo-depths depth {depth}: FAIL {error}")
            failed = True
            continue
        print(f"fifo-depths depth {depth}: built in {time.time() - started:.0f} s")
        for plusargs in runs:
            name = ",".join(word.lstrip("+") for word in plusargs.split())
            log = folder / f"run.{name}.log"
            started = time.time()
            try:
                status = execute([str(binary.resolve())] + plusargs.split() + [f"+period_ns={period}"], log, RUN_SECONDS)
                passed, last = verdict(log)
                passed &= status == 0
            except (CheckError, OSError) as error:
                passed, last = False, str(error)
            print(f"fifo-depths depth {depth} {name}: {'PASS' if passed else 'FAIL'} {time.time() - started:.1f} s"
                  + ("" if passed else f", last line: {last}, see {log}"))
            failed |= not passed

    print(f"fifo-depths {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
