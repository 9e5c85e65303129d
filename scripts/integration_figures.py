#!/usr/bin/env python3
"""Every figure that doc/integration.rst quotes, read from a finished build folder."""
import argparse
import fnmatch
import json
import os
import re
import statistics
import sys
from decimal import Decimal, ROUND_HALF_UP, InvalidOperation

from clock_report import read_session
from compare_port_slacks import read_slacks

CORNERS = {"ss": "ss_100C_1v60", "tt": "tt_025C_1v80", "ff": "ff_n40C_1v95"}
MODES = ["func", "shift"]
CLOCKS = ["core_clk"] + [f"lane{lane}_clk" for lane in range(4)]
LANES = range(4)
MEMORY = "sky130_sram_2kbyte_1rw1r_32x512_8"

SLACK_GROUPS = [
    ("time_bus", ["time_bus"]),
    ("register port inputs", ["reg_req", "reg_write", "reg_addr", "reg_wdata"]),
    ("reg_ack, reg_rdata", ["reg_ack", "reg_rdata"]),
    ("st_ready", ["st_ready"]),
    ("storage-link outputs", ["st_valid", "st_data", "st_lane", "st_restart"]),
    ("scan_in", ["scan_in"]),
    ("lane0_data to lane3_data", [f"lane{lane}_data" for lane in LANES]),
]
UNTABLED_PORTS = ["core_clk", "core_rst_n", "scan_mode", "scan_en", "scan_out"] + \
    [f"lane{lane}_clk" for lane in LANES] + [f"lane{lane}_bc" for lane in LANES]

PIN_GROUPS = [
    ("st_valid, st_ready, st_data, st_lane, st_restart", ["st_valid", "st_ready", "st_data", "st_lane", "st_restart"]),
    ("scan_mode, scan_en, scan_in, scan_out", ["scan_mode", "scan_en", "scan_in", "scan_out"]),
    ("core_rst_n", ["core_rst_n"]),
    ("core_clk", ["core_clk"]),
    ("time_bus", ["time_bus"]),
    ("register port", ["reg_req", "reg_write", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata"]),
]


class BuildError(Exception):
    pass


class Absent(Exception):
    pass


def fixed(text, places):
    try:
        value = Decimal(str(text))
    except InvalidOperation:
        raise ValueError(f"'{text}' is not a number")
    return str(value.quantize(Decimal(1).scaleb(-places), rounding=ROUND_HALF_UP))


def plain(value):
    text = format(value.normalize(), "f")
    return "0" if text in ("-0", "0") else text


def delay_text(value):
    text = plain(value)
    return text if "." in text or text == "0" else text + ".0"


def base_name(port):
    return port.split("[")[0]


class Build:
    def __init__(self, folder, signoff, missing):
        self.folder = os.path.abspath(folder)
        self.signoff = os.path.abspath(signoff)
        self.missing = {os.path.normpath(os.path.join(self.folder, name)) for name in missing}
        self.cache = {}
        if not os.path.isdir(self.folder):
            raise BuildError(f"{folder}: no such build folder")
        for path in self.missing:
            if os.path.exists(path):
                raise BuildError(f"{self.shown(path)}: named by --missing but present")

    def shown(self, path):
        return os.path.relpath(path, self.folder)

    def path(self, name):
        path = os.path.normpath(os.path.join(self.folder, name))
        if path in self.missing:
            raise Absent(self.shown(path))
        if not os.path.isfile(path):
            raise BuildError(f"{self.shown(path)}: missing")
        return path

    def signoff_path(self, name):
        return self.path(os.path.relpath(os.path.join(self.signoff, name), self.folder))

    def parsed(self, reader, path):
        key = (reader.__name__, path)
        if key not in self.cache:
            try:
                self.cache[key] = reader(path)
            except (OSError, ValueError, KeyError, IndexError) as error:
                text = str(error).replace(path, self.shown(path))
                if self.shown(path) not in text:
                    text = f"{self.shown(path)}: {text}"
                raise BuildError(text)
        return self.cache[key]


class Report:
    def __init__(self):
        self.lines = []

    def heading(self, title, rule):
        self.lines += ["", title, rule * len(title)]

    def section(self, title):
        self.heading(title, "-")

    def table(self, title, header, rows):
        self.lines += ["", f"table: {title}" if title else "table:"]
        rows = [header + ["source"]] + rows
        widths = {}
        for row in rows:
            for index, cell in enumerate(row[:-1]):
                widths[index] = max(widths.get(index, 0), len(cell))
        for row in rows:
            cells = [cell.ljust(widths[index]) for index, cell in enumerate(row[:-1])]
            self.lines.append("  " + "  ".join(cells + [row[-1]]).rstrip())

    def figure(self, name, value, source):
        self.lines.append(f"  {name}: {value}  [{source}]")

    def unsourced(self, name, where):
        self.lines.append(f"  {name}: no source in the build ({where})")

    def absent(self, name, error):
        self.lines.append(f"  {name}: not in this build, {error} is missing (accepted by --missing)")


# readers of the build's files

def read_liberty(path):
    root = {"name": "root", "args": "", "attributes": {}, "groups": []}
    stack = [root]
    pending = ""
    with open(path) as stream:
        for number, line in enumerate(stream, start=1):
            line = re.sub(r"/\*.*?\*/", "", line).rstrip()

            # table rows continue over lines that end in a backslash
            if line.endswith("\\"):
                pending += line[:-1] + " "
                continue
            text = (pending + line).strip()
            pending = ""
            if not text:
                continue

            group = re.match(r'^(\w+)\s*\((.*)\)\s*\{$', text)
            complex_attribute = re.match(r'^(\w+)\s*\((.*)\)\s*;?$', text)
            simple = re.match(r'^(\w+)\s*:\s*(.*?)\s*;?$', text)
            if group:
                child = {"name": group[1], "args": group[2].strip().strip('"'), "attributes": {}, "groups": []}
                stack[-1]["groups"].append(child)
                stack.append(child)
            elif text == "}":
                if len(stack) == 1:
                    raise ValueError(f"{path}:{number}: unbalanced closing brace")
                stack.pop()
            elif complex_attribute:
                stack[-1]["attributes"][complex_attribute[1]] = complex_attribute[2]
            elif simple:
                stack[-1]["attributes"][simple[1]] = simple[2].strip('"')
            else:
                raise ValueError(f"{path}:{number}: unreadable line: {text}")
    if len(stack) != 1:
        raise ValueError(f"{path}: ends inside group {stack[-1]['name']}")
    libraries = [group for group in root["groups"] if group["name"] == "library"]
    if len(libraries) != 1:
        raise ValueError(f"{path}: no library group")
    return libraries[0]


def liberty_pins(library, path):
    cells = [group for group in library["groups"] if group["name"] == "cell"]
    if len(cells) != 1:
        raise BuildError(f"{path}: {len(cells)} cells in place of one")
    pins = {}
    pending = list(cells[0]["groups"])
    while pending:
        group = pending.pop()
        if group["name"] == "pin":
            pins[group["args"]] = group
        elif group["name"] == "bus":
            pending += group["groups"]
    if not pins:
        raise BuildError(f"{path}: the cell has no pins")
    return pins


def read_lef(path):
    lef = {"pins": {}, "obstructions": {}}
    pin = None
    layer = None
    obstruction = False
    with open(path) as stream:
        for number, line in enumerate(stream, start=1):
            fields = line.replace(";", " ").split()
            if not fields:
                continue
            if fields[0] == "SIZE" and len(fields) == 4 and fields[2] == "BY":
                lef["size"] = (fields[1], fields[3])
            elif fields[0] == "PIN" and len(fields) == 2:
                pin = {"direction": None, "use": None, "shapes": []}
                lef["pins"][fields[1]] = pin
            elif fields[0] == "OBS":
                obstruction = True
            elif fields[0] == "END" and len(fields) == 2 and pin is not None:
                pin = None
            elif fields[0] == "END" and obstruction and len(fields) == 1 and pin is None:
                obstruction = False
            elif fields[0] == "DIRECTION" and pin is not None:
                pin["direction"] = fields[1]
            elif fields[0] == "USE" and pin is not None:
                pin["use"] = fields[1]
            elif fields[0] == "LAYER":
                layer = fields[1]
            elif fields[0] == "RECT":
                if len(fields) != 5:
                    raise ValueError(f"{path}:{number}: unreadable rectangle")
                rectangle = tuple(Decimal(value) for value in fields[1:])
                if pin is not None:
                    pin["shapes"].append((layer, rectangle))
                elif obstruction:
                    lef["obstructions"].setdefault(layer, []).append(rectangle)
                else:
                    raise ValueError(f"{path}:{number}: rectangle outside a pin or obstruction")
    if "size" not in lef:
        raise ValueError(f"{path}: no SIZE line")
    if not lef["pins"]:
        raise ValueError(f"{path}: no PIN")
    for name, pin in lef["pins"].items():
        if not pin["shapes"]:
            raise ValueError(f"{path}: pin {name} has no shape")
    return lef


def read_handoff_sdc(path):
    sdc = {"clocks": {}, "delays": [], "max_delays": [], "hold_false": [], "derates": {}, "memory_derates": {}}
    with open(path) as stream:
        lines = [line.rstrip("\n") for line in stream]
    reference_clock = None
    for number, line in enumerate(lines, start=1):
        reference = re.match(r"^# (\S+) port delays below include the clock's arrival at (\S+), "
                             r"the register nearest its mean$", line)
        arrival = re.match(r"^# \(([-\d.]+) ns late, ([-\d.]+) ns early at this corner\)$", line)
        clock = re.match(r"^create_clock -name (\S+) -period (\S+) \[get_ports (\S+)\]$", line)
        delay = re.match(r"^(set_input_delay|set_output_delay) -clock (\S+) (-max|-min) (\S+) \[get_ports (.+)\]$", line)
        bound = re.match(r"^set_max_delay (\S+) -ignore_clock_latency -from \[get_ports (.+)\]$", line)
        false_hold = re.match(r"^set_false_path -hold -from \[get_ports (.+)\]$", line)
        derate = re.match(r"^set_timing_derate (-early|-late) (\S+)$", line)
        memory_derate = re.match(rf"^set_timing_derate -cell_delay (-early|-late) (\S+) "
                                 rf"\[get_lib_cells \*/{MEMORY}\]$", line)
        driver = re.match(r"^set_driving_cell -lib_cell (\S+) -pin (\S+) \[all_inputs\]$", line)
        load = re.match(r"^set_load (\S+) \[all_outputs\]$", line)
        transition = re.match(r"^set_max_transition (\S+) \[current_design\]$", line)
        if reference:
            if number >= len(lines) or not re.match(r"^# \(", lines[number]):
                raise ValueError(f"{path}:{number}: reference register without its arrival line")
            reference_clock = reference[1]
            sdc["reference"] = {"clock": reference[1], "pin": reference[2], "line": number}
        elif arrival:
            if "reference" not in sdc:
                raise ValueError(f"{path}:{number}: arrival line without its reference register")
            sdc["reference"]["late"] = arrival[1]
            sdc["reference"]["early"] = arrival[2]
        elif clock:
            sdc["clocks"][clock[1]] = clock[2]
        elif delay:
            sdc["delays"].append({"command": delay[1], "clock": delay[2], "side": delay[3], "value": Decimal(delay[4]),
                                  "ports": delay[5].strip("{}"),
                                  "referenced": reference_clock is not None and delay[2] == reference_clock})
        elif bound:
            sdc["max_delays"].append((bound[2], Decimal(bound[1])))
        elif false_hold:
            sdc["hold_false"].append(false_hold[1])
        elif memory_derate:
            sdc["memory_derates"][memory_derate[1]] = memory_derate[2]
        elif derate:
            sdc["derates"][derate[1]] = derate[2]
        elif driver:
            sdc["driver"] = f"{driver[1]} pin {driver[2]}"
        elif load:
            sdc["load"] = load[1]
        elif transition:
            sdc["max_transition"] = transition[1]
    for key in ("reference", "driver", "load", "max_transition"):
        if key not in sdc:
            raise ValueError(f"{path}: no {key} line")
    if "late" not in sdc["reference"]:
        raise ValueError(f"{path}: no arrival line after the reference register")
    if not sdc["delays"] or not sdc["clocks"]:
        raise ValueError(f"{path}: no clock or no port delay")
    if set(sdc["derates"]) != {"-early", "-late"} or set(sdc["memory_derates"]) != {"-early", "-late"}:
        raise ValueError(f"{path}: no early and late derate for the cells and the memories")
    return sdc


def read_handoff_check(path):
    results = {}
    with open(path) as stream:
        for number, line in enumerate(stream, start=1):
            if line.startswith("  "):
                results.setdefault("mismatches", []).append(line.strip())
                continue
            found = re.match(r"^(func|shift) (\S+): (same|MISMATCH), (\d+) ports \((\d+) with a finite slack\), "
                             r"largest difference ([\d.]+) ns$", line.strip())
            if not found:
                raise ValueError(f"{path}:{number}: unreadable line: {line.strip()}")
            results[(found[1], found[2])] = {"state": found[3], "ports": int(found[4]), "finite": int(found[5]),
                                             "largest": found[6]}
    expected = {(mode, corner) for mode in MODES for corner in CORNERS.values()}
    if not expected <= set(results):
        raise ValueError(f"{path}: no line for {sorted(expected - set(results))}")
    return results


def read_capture_view(path):
    view = {"lanes": {}, "limits": set(), "headers": set()}
    pattern = (r"^lane (\d) (PASS|FAIL): (\S+) spread ([-\d.]+) ns, worst difference ([-\d.]+) ns \((\d+) bits over\); "
               r"(\S+) spread ([-\d.]+) ns, worst difference ([-\d.]+) ns \((\d+) bits over\)$")
    with open(path) as stream:
        for line in stream:
            line = line.strip()
            verdict = re.match(pattern, line)
            limit = re.match(r"^clock spread over the capture flops [-\d.]+ ns \(limit ([\d.]+)\), "
                             r"bits over ([\d.]+) ns:", line)
            header = re.match(r"^lane \d at (\S+), .*, parasitics (.+), constraints (\S+)$", line)
            if verdict:
                view["lanes"][int(verdict[1])] = {
                    "verdict": verdict[2],
                    verdict[3]: {"spread": verdict[4], "worst": verdict[5], "over": verdict[6]},
                    verdict[7]: {"spread": verdict[8], "worst": verdict[9], "over": verdict[10]},
                }
            elif limit:
                view["limits"].add((limit[1], limit[2]))
            elif header:
                view["headers"].add((header[1], header[2], header[3]))
    if set(view["lanes"]) != set(LANES):
        raise ValueError(f"{path}: verdict lines for lanes {sorted(view['lanes'])} in place of 0 to 3")
    for lane, figures in view["lanes"].items():
        for corner in (CORNERS["ss"], CORNERS["ff"]):
            if corner not in figures:
                raise ValueError(f"{path}: lane {lane} has no figures at {corner}")
    if len(view["limits"]) != 1:
        raise ValueError(f"{path}: {len(view['limits'])} sets of limits in place of one")
    return view


def read_chains(path):
    chains = {}
    with open(path) as stream:
        lines = [line.split() for line in stream if line.strip() and not line.startswith("#")]
    if not lines or lines[0] != ["chain", "order", "instance"]:
        raise ValueError(f"{path}: no 'chain order instance' line")
    for number, fields in enumerate(lines[1:], start=2):
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
            raise ValueError(f"{path}: unreadable row {number}: {' '.join(fields)}")
        chain = chains.setdefault(int(fields[0]), [])
        if int(fields[1]) != len(chain):
            raise ValueError(f"{path}: chain {fields[0]} order {fields[1]} out of sequence")
        chain.append(fields[2])
    if not chains or sorted(chains) != list(range(len(chains))):
        raise ValueError(f"{path}: chains {sorted(chains)} are not numbered from 0")
    return chains


def read_scan_sim(path):
    sim = {"chains": {}}
    with open(path) as stream:
        for line in stream:
            chain = re.match(r"^scan-sim chain (\d+): (PASS|FAIL) length (\d+)", line)
            database = re.match(r"^scan-sim: (\S+), (\S+), (\d+) shift cycles", line)
            if chain:
                sim["chains"][int(chain[1])] = (chain[2], int(chain[3]))
            elif database:
                sim["database"] = database[1]
            elif line.strip() in ("scan-sim PASS", "scan-sim FAIL"):
                sim["verdict"] = line.split()[1]
    if "verdict" not in sim or "database" not in sim or not sim["chains"]:
        raise ValueError(f"{path}: no database, chain or verdict line")
    return sim


def read_reset_sim(path):
    with open(path) as stream:
        text = stream.read()
    release = re.search(r"core_rst_n released at ([\d.]+) ns after (\d+) core cycles", text)
    verdict = re.search(r"^reset-sim (PASS|FAIL)$", text, re.M)
    if not release or not verdict:
        raise ValueError(f"{path}: no release or verdict line")
    return {"cycles": release[2], "verdict": verdict[1]}


def read_def(path):
    layout = {"units": None, "nets": {}, "memories": [], "drain": []}
    net = None
    section = None
    finished = False
    segment = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+(\S+)\s+\(\s*(\S+)\s+(\S+)\s*\)"
                         r"(?:\s+\(\s*(\S+)\s+(\S+)\s*\))?")
    component = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
    with open(path) as stream:
        for line in stream:
            units = re.match(r"^UNITS DISTANCE MICRONS (\d+) ;", line)
            if units:
                layout["units"] = int(units[1])
            elif line.startswith(("COMPONENTS ", "SPECIALNETS ")):
                section = line.split()[0]
            elif line.startswith("END "):
                finished = line.startswith("END SPECIALNETS")
                section = None
                if finished:
                    break
            elif section == "COMPONENTS":
                found = component.match(line)
                if found and found[2] == MEMORY:
                    layout["memories"].append((found[1].replace("\\", ""), int(found[3]), int(found[4]), found[5]))
                elif found and found[1].startswith("drain."):
                    layout["drain"].append(int(found[3]))
            elif section == "SPECIALNETS":
                name = re.match(r"^\s*- (\S+)", line)
                if name:
                    net = name[1]
                    layout["nets"][net] = []
                found = segment.search(line)
                if found and net is not None and found[6] is not None:
                    x1, y1 = int(found[4]), int(found[5])
                    x2 = x1 if found[6] == "*" else int(found[6])
                    y2 = y1 if found[7] == "*" else int(found[7])
                    layout["nets"][net].append((found[1], int(found[2]), found[3], x1, y1, x2, y2))
    if layout["units"] is None or not finished:
        raise ValueError(f"{path}: no UNITS line or no complete SPECIALNETS section")
    if not layout["memories"] or not layout["drain"]:
        raise ValueError(f"{path}: no placed memory or drain cell in COMPONENTS")
    return layout


def read_macro_size(path):
    with open(path) as stream:
        found = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", stream.read(), re.M)
    if not found:
        raise ValueError(f"{path}: no SIZE line")
    return Decimal(found[1]), Decimal(found[2])


def read_json(path):
    with open(path) as stream:
        return json.load(stream)


# the document's sections

def sdc_name(mode, corner):
    return f"views/ctap_{mode}_{CORNERS[corner]}.sdc"


def introduction(report, build):
    report.heading("CTAP integration notes", "=")
    try:
        lef_path = build.path("views/ctap.lef")
        lef = build.parsed(read_lef, lef_path)
        width, height = lef["size"]
        report.figure("block size", f"{width} um by {height} um", build.shown(lef_path))
    except Absent as error:
        report.absent("block size", error)
    report.unsourced("commit and run name of the build", "write them from the checkout and runs/")
    try:
        json_path = build.signoff_path("report.json")
        verdict = build.parsed(read_json, json_path)
        report.figure("sign-off verdict", f"{verdict['verdict']} (release {str(verdict['release']).lower()})",
                      build.shown(json_path))
    except Absent as error:
        report.absent("sign-off verdict", error)
    except KeyError as error:
        raise BuildError(f"{build.shown(json_path)}: no {error} entry")


def views(report, build):
    report.section("Views")
    rows = []
    names = ["ctap.gds", "ctap.lef", "ctap.v", "ctap.pg.v"] + \
        [f"ctap_{corner}.lib" for corner in CORNERS.values()] + [f"ctap_{corner}.spef" for corner in CORNERS.values()] + \
        [f"ctap_{mode}_{corner}.sdc" for mode in MODES for corner in CORNERS.values()] + \
        ["ctap_capture_budget.txt", "ctap_scan_chains.txt"]
    for name in names:
        try:
            path = build.path(f"views/{name}")
            rows.append([name, f"{os.path.getsize(path)} bytes", build.shown(path)])
        except Absent as error:
            rows.append([name, "missing (accepted by --missing)", str(error)])
    report.table("", ["file", "present"], rows)

    lef_path = build.path("views/ctap.lef")
    lef = build.parsed(read_lef, lef_path)
    signal_layers = sorted({layer for pin in lef["pins"].values() if pin["use"] == "SIGNAL" for layer, _ in pin["shapes"]})
    supply_layers = sorted({layer for pin in lef["pins"].values() if pin["use"] in ("POWER", "GROUND")
                            for layer, _ in pin["shapes"]})
    report.figure("abstract signal pin layers", ", ".join(signal_layers), build.shown(lef_path))
    report.figure("abstract supply pin layers", ", ".join(supply_layers), build.shown(lef_path))
    report.figure("abstract obstructed layers", ", ".join(lef["obstructions"]), build.shown(lef_path))

    check_path = build.path("reports/handoff_sdc.txt")
    check = build.parsed(read_handoff_check, check_path)
    sessions = [(mode, corner) for mode in MODES for corner in CORNERS.values()]
    states = sorted({check[session]["state"] for session in sessions})
    ports = sorted({check[session]["ports"] for session in sessions})
    largest = max(Decimal(check[session]["largest"]) for session in sessions)
    report.figure("hand-off SDC against the block's constraints",
                  f"{'/'.join(states)} in {len(sessions)} mode and corner pairs, {'/'.join(map(str, ports))} signal ports, "
                  f"largest difference {plain(largest * 1000)} ps", build.shown(check_path))
    for line in check.get("mismatches", []):
        report.figure("mismatch", line, build.shown(check_path))
    report.unsourced("tolerance of that comparison (0.2 ps)", "default of scripts/compare_port_slacks.py")

    rows = []
    for mode in MODES:
        for corner in CORNERS:
            try:
                path = build.path(sdc_name(mode, corner))
                reference = build.parsed(read_handoff_sdc, path)["reference"]
                rows.append([mode, corner, reference["pin"], reference["late"], reference["early"],
                             f"{build.shown(path)}:{reference['line']}"])
            except Absent as error:
                rows.append([mode, corner, "missing (accepted by --missing)", "", "", str(error)])
    report.table("Mean arrival of core_clk in the hand-off SDCs (views)",
                 ["mode", "corner", "reference register clock pin", "late_ns", "early_ns"], rows)


def clock_tree_paths(build, corner):
    path = build.path(f"views/ctap_{CORNERS[corner]}.lib")
    pins = liberty_pins(build.parsed(read_liberty, path), path)
    values = {}
    for clock in CLOCKS:
        if clock not in pins:
            raise BuildError(f"{build.shown(path)}: no pin {clock}")
        for timing in pins[clock]["groups"]:
            kind = timing["attributes"].get("timing_type")
            if timing["name"] != "timing" or kind not in ("min_clock_tree_path", "max_clock_tree_path"):
                continue
            rise = [group for group in timing["groups"] if group["name"] == "cell_rise"]
            found = re.fullmatch(r'"([-\d.]+)"', rise[0]["attributes"].get("values", "")) if rise else None
            if not found:
                raise BuildError(f"{build.shown(path)}: {clock} {kind} has no scalar cell_rise")
            values[(clock, kind[:3])] = found[1]
        for side in ("min", "max"):
            if (clock, side) not in values:
                raise BuildError(f"{build.shown(path)}: {clock} has no {side}_clock_tree_path")
    return values, build.shown(path)


def clock_session(build, mode, corner):
    path = build.path(f"reports/clocks/{mode}_{CORNERS[corner]}.txt")
    session = build.parsed(read_session, path)
    if session["mode"] != mode or session["corner"] != CORNERS[corner]:
        raise BuildError(f"{build.shown(path)}: holds {session['mode']} at {session['corner']}")
    return session, build.shown(path)


def clocks(report, build):
    report.section("Clocks")
    try:
        lef_path = build.path("views/ctap.lef")
        lef = build.parsed(read_lef, lef_path)
        report.figure("core_clk pin edge", pin_edge(lef, ["core_clk"], lef_path), build.shown(lef_path))
    except Absent as error:
        report.absent("core_clk pin edge", error)

    rows = []
    sources = []
    table = {}
    for corner in CORNERS:
        try:
            table[corner], source = clock_tree_paths(build, corner)
            sources.append(source)
        except Absent as error:
            sources.append(f"{error} missing (accepted by --missing)")
    for clock in CLOCKS:
        row = [clock]
        for corner in CORNERS:
            for side in ("min", "max"):
                row.append(fixed(table[corner][(clock, side)], 3) if corner in table else "missing")
        rows.append(row + [", ".join(sources)])
    report.table("Clock tree path in the Liberty views, rising edge, functional mode (views)",
                 ["clock", "ss_min_ns", "ss_max_ns", "tt_min_ns", "tt_max_ns", "ff_min_ns", "ff_max_ns"], rows)

    rows = []
    for mode, corner in [("func", "ss"), ("func", "ff"), ("shift", "ss"), ("shift", "ff")]:
        try:
            session, source = clock_session(build, mode, corner)
        except Absent as error:
            rows.append([mode, corner, "every clock", "missing (accepted by --missing)", "", "", "", "", str(error)])
            continue
        side = {"max": "late", "min": "early"}[session["side"]]
        lane_rows = []
        for clock in sorted(session["sinks"]):
            times = [time for _, time in session["sinks"][clock].values()]
            figures = [min(times), max(times), statistics.fmean(times), max(times) - min(times)]
            row = [mode, corner, clock, str(len(times))] + [fixed(repr(value), 3) for value in figures] + \
                [f"{side}, {source}"]
            rows.append(row)
            if clock.startswith("lane"):
                lane_rows.append(row)
        if len(lane_rows) > 1:
            ranges = []
            for column in range(3, 8):
                values = sorted({row[column] for row in lane_rows}, key=Decimal)
                ranges.append(values[0] if len(values) == 1 else f"{values[0]} to {values[-1]}")
            rows.append([mode, corner, f"{lane_rows[0][2]} to {lane_rows[-1][2]}"] + ranges + ["range of the rows above"])
    report.table("Insertion at the clock pins (clean run, clock report)",
                 ["mode", "corner", "clock", "sinks", "earliest_ns", "latest_ns", "mean_ns", "skew_ns"], rows)

    try:
        session, source = clock_session(build, "shift", "ss")
        report.figure("clocks reaching registers in shift mode", ", ".join(sorted(session["sinks"])), source)
    except Absent as error:
        report.absent("clocks reaching registers in shift mode", error)
    tt_path = os.path.join(build.folder, "reports/clocks/func_tt_025C_1v80.txt")
    report.figure("clock report session at tt", "present" if os.path.isfile(tt_path) else "not run",
                  build.shown(tt_path))
    try:
        path = build.path(sdc_name("func", "ss"))
        sdc = build.parsed(read_handoff_sdc, path)
        report.figure("on-chip variation derate", f"early {sdc['derates']['-early']}, late {sdc['derates']['-late']}",
                      build.shown(path))
    except Absent as error:
        report.absent("on-chip variation derate", error)
    report.unsourced("limits of 3.5 ns core insertion, 0.7 ns core skew, 3.0 ns lane insertion",
                     "specification, signoff/ctap.limits.toml")


def port_budgets(build, mode, corner):
    path = build.path(sdc_name(mode, corner))
    sdc = build.parsed(read_handoff_sdc, path)
    reference = sdc["reference"]
    budgets = {}
    for delay in sdc["delays"]:
        value = delay["value"]
        if delay["referenced"]:
            arrival = Decimal(reference["late"] if delay["side"] == "-max" else reference["early"])
            value = value - arrival if delay["command"] == "set_input_delay" else value + arrival
            counted = f"mean arrival of {delay['clock']}"
        else:
            counted = f"{delay['clock']} at its pin"
        direction = "input" if delay["command"] == "set_input_delay" else "output"
        key = (delay["ports"], direction, counted)
        budgets.setdefault(key, {})[delay["side"]] = value
    for ports, value in sdc["max_delays"]:
        hold = "no hold" if ports in sdc["hold_false"] else "hold timed"
        budgets[(ports, "bound", hold)] = {"-max": value}
    return budgets, sdc, build.shown(path)


def liberty_unreached(build, corner):
    path = build.path(f"views/ctap_{CORNERS[corner]}.lib")
    pins = liberty_pins(build.parsed(read_liberty, path), path)
    return {name for name, pin in pins.items() if not any(group["name"] == "timing" for group in pin["groups"])}


def worst(values):
    finite = [value for value in values if value != float("inf")]
    return min(finite) if finite else None


def group_slacks(build, mode, corner, patterns, skip):
    path = build.path(f"reports/handoff_sdc/{mode}_{CORNERS[corner]}_views.txt")
    header, slacks = build.parsed(read_slacks, path)
    if header != (mode, CORNERS[corner]):
        raise BuildError(f"{build.shown(path)}: holds {header[0]} at {header[1]}")
    ports = {port: values for port, values in slacks.items()
             if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns) and port not in skip}
    if not ports:
        raise BuildError(f"{build.shown(path)}: no port of {' '.join(patterns)}")
    setups = {port: worst(values[:2]) for port, values in ports.items()}
    timed = {port: value for port, value in setups.items() if value is not None}
    setup_port = min(timed, key=timed.get) if timed else None
    setup = timed[setup_port] if timed else None
    hold = worst(value for values in ports.values() for value in values[2:])
    return setup, hold, setup_port, build.shown(path)


def slack_text(value):
    return "not timed" if value is None else fixed(f"{value:.4f}", 3)


def port_timing(report, build):
    report.section("Port timing")
    rows = []
    for mode in MODES:
        try:
            budgets = {corner: port_budgets(build, mode, corner) for corner in CORNERS}
        except Absent as error:
            rows.append(["every port", mode, "missing (accepted by --missing)", "", str(error)])
            continue
        first = budgets["ss"][0]
        differing = [corner for corner in CORNERS if budgets[corner][0] != first]
        for (ports, direction, counted), sides in first.items():
            if direction == "bound":
                delay = f"{delay_text(sides['-max'])} ns bound, {counted}"
                counted = "no clock latency"
            else:
                if "-max" not in sides or "-min" not in sides:
                    raise BuildError(f"{budgets['ss'][2]}: {ports} lacks a -max or -min delay")
                delay = f"{direction}, {delay_text(sides['-max'])} ns max, {delay_text(sides['-min'])} ns min"
            note = "" if not differing else f"; differs at {', '.join(differing)}"
            rows.append([ports, mode, delay, counted, budgets["ss"][2] + (" and the other corners" + note)])
    report.table("Port budgets", ["ports", "mode", "delay", "counted from"], rows)
    try:
        path = build.path(sdc_name("func", "ss"))
        sdc = build.parsed(read_handoff_sdc, path)
        report.figure("input driver", sdc["driver"], build.shown(path))
        report.figure("output load", f"{plain(Decimal(sdc['load']) * 1000)} fF", build.shown(path))
    except Absent as error:
        report.absent("input driver and output load", error)

    # an input that reaches no register shows its own input delay as setup slack, so ports without a timing arc
    # in the Liberty view of the corner are left out of the groups
    unreached = {}
    rows = []
    sources = {}
    figures = {}
    for corner in CORNERS:
        try:
            unreached[corner] = liberty_unreached(build, corner)
        except Absent as error:
            unreached[corner] = None
            sources[corner] = f"{error} missing (accepted by --missing)"
    for label, names in SLACK_GROUPS:
        row = [label]
        used = []
        for corner in CORNERS:
            try:
                if unreached[corner] is None:
                    raise Absent(sources[corner])
                patterns = [pattern for name in names for pattern in (name, name + "[[]*")]
                setup, hold, setup_port, source = group_slacks(build, "func", corner, patterns, unreached[corner])
                figures[(label, corner)] = (setup, hold, setup_port)
                row += [slack_text(setup), slack_text(hold)]
                used.append(source)
            except Absent as error:
                row += ["missing", "missing"]
                used.append(f"{error} missing (accepted by --missing)")
        rows.append(row + [", ".join(sorted(set(used)))])
    report.table("Worst port slack, functional mode (views)",
                 ["ports", "ss_setup_ns", "ss_hold_ns", "tt_setup_ns", "tt_hold_ns", "ff_setup_ns", "ff_hold_ns"], rows)

    lists = {}
    for corner in CORNERS:
        if unreached[corner]:
            lists.setdefault(", ".join(sorted(unreached[corner])), []).append(corner)
    for ports, corners in lists.items():
        paths = ", ".join(f"views/ctap_{CORNERS[corner]}.lib" for corner in corners)
        report.figure(f"ports without a timing arc at {', '.join(corners)}, left out above", ports, paths)
    if ("scan_in", "ss") in figures and figures[("scan_in", "ss")][0] is not None:
        setup, _, port = figures[("scan_in", "ss")]
        report.figure("worst scan_in port at ss", f"{port} at {slack_text(setup)} ns",
                      f"reports/handoff_sdc/func_{CORNERS['ss']}_views.txt")
    try:
        json_path = build.signoff_path("report.json")
        items = build.parsed(read_json, json_path)["checks"]["slack"]["items"]
        for item in items:
            if item["name"] == f"setup/func/{CORNERS['ss']}":
                report.figure("worst setup path of the sign-off at func ss", item["text"], build.shown(json_path))
                break
        else:
            raise BuildError(f"{build.shown(json_path)}: no setup/func/{CORNERS['ss']} item in the slack check")
    except Absent as error:
        report.absent("worst setup path of the sign-off", error)
    except KeyError as error:
        raise BuildError(f"{build.shown(json_path)}: no {error} entry")

    try:
        path = build.path(f"reports/handoff_sdc/func_{CORNERS['ss']}_views.txt")
        _, slacks = build.parsed(read_slacks, path)
        for name in UNTABLED_PORTS:
            ports = [port for port in slacks if base_name(port) == name]
            if not ports:
                raise BuildError(f"{build.shown(path)}: no port {name}")
        untimed = sorted({base_name(port) for port, values in slacks.items()
                          if all(value == float("inf") for value in values)})
        report.figure("ports without a timed path in func at ss", ", ".join(untimed), build.shown(path))
    except Absent as error:
        report.absent("ports without a timed path in func", error)

    setups = []
    for corner in CORNERS:
        try:
            path = build.path(sdc_name("shift", corner))
            patterns = sorted({pattern for delay in build.parsed(read_handoff_sdc, path)["delays"]
                               for pattern in delay["ports"].split()})
            skip = unreached[corner] or set()
            setup, hold, port, source = group_slacks(build, "shift", corner, patterns, skip)
            setups.append((setup, corner, port))
            report.figure(f"shift mode worst data port hold slack at {corner}", f"{slack_text(hold)} ns", source)
        except Absent as error:
            report.absent(f"shift mode slacks at {corner}", error)
    timed = [entry for entry in setups if entry[0] is not None]
    if timed:
        setup, corner, port = min(timed)
        report.figure("shift mode smallest data port setup slack", f"{slack_text(setup)} ns ({port} at {corner})",
                      f"reports/handoff_sdc/shift_{CORNERS[corner]}_views.txt")
    return figures


def lane_pins(report, build, figures):
    report.section("Lane pins and the front end")
    try:
        lef_path = build.path("views/ctap.lef")
    except Absent as error:
        report.absent("lane pin groups", error)
        lef_path = None
    if lef_path:
        lef = build.parsed(read_lef, lef_path)
        source = build.shown(lef_path)
        rows = []
        layers = set()
        widths = set()
        pitches = set()
        edges = set()
        orders = []
        for lane in LANES:
            names = [f"lane{lane}_data[{bit}]" for bit in range(20)] + [f"lane{lane}_clk", f"lane{lane}_bc"]
            centres = {}
            for name in names:
                if name not in lef["pins"]:
                    raise BuildError(f"{source}: no pin {name}")
                shapes = lef["pins"][name]["shapes"]
                layer, (x1, y1, x2, y2) = shapes[0]
                layers.add(layer)
                widths.add(x2 - x1)
                edges.add(pin_edge(lef, [name], lef_path))
                centres[name] = (x1 + x2) / 2
            ordered = sorted(names, key=centres.get)
            expected = [f"lane{lane}_data[{bit}]" for bit in range(10)] + [f"lane{lane}_clk"] + \
                [f"lane{lane}_data[{bit}]" for bit in range(10, 20)] + [f"lane{lane}_bc"]
            orders.append("as listed" if ordered == expected else "west to east " + " ".join(ordered))
            pitches |= {centres[second] - centres[first] for first, second in zip(ordered, ordered[1:])}
            rows.append([str(lane), plain(centres[f"lane{lane}_data[0]"]), plain(centres[f"lane{lane}_clk"]),
                         plain(centres[f"lane{lane}_data[19]"]), plain(centres[f"lane{lane}_bc"]), source])
        report.figure("pins per lane group", "22", source)
        report.figure("lane pin edge", ", ".join(sorted(edges)), source)
        report.figure("lane pin layer", ", ".join(sorted(layers)), source)
        report.figure("lane pin width", ", ".join(plain(width) + " um" for width in sorted(widths)), source)
        report.figure("lane pin pitch", ", ".join(plain(pitch) + " um" for pitch in sorted(pitches)), source)
        report.figure("order data[0:9], clk, data[10:19], bc", "; ".join(sorted(set(orders))), source)
        report.table("Lane pin groups, pin centres from the west edge",
                     ["lane", "first_data_um", "clock_um", "last_data_um", "back_channel_um"], rows)

    for corner in ("ss", "ff"):
        label = "lane0_data to lane3_data"
        if (label, corner) in figures:
            setup, hold, _ = figures[(label, corner)]
            report.figure(f"front-end allowance at {corner}",
                          f"{fixed(f'{setup:.4f}', 2)} ns later, {fixed(f'{hold:.4f}', 2)} ns earlier (lane data slack)",
                          f"reports/handoff_sdc/func_{CORNERS[corner]}_views.txt")

    try:
        path = build.path("views/ctap_capture_budget.txt")
        view = build.parsed(read_capture_view, path)
        source = build.shown(path)
        rows = []
        for lane in LANES:
            figures_ss = view["lanes"][lane][CORNERS["ss"]]
            figures_ff = view["lanes"][lane][CORNERS["ff"]]
            rows.append([str(lane), figures_ss["spread"], figures_ss["worst"], figures_ss["over"], figures_ff["spread"],
                         figures_ff["worst"], figures_ff["over"], view["lanes"][lane]["verdict"], source])
        report.table("Capture budget, pin-to-flop delay of data less that of the clock (views)",
                     ["lane", "ss_spread_ns", "ss_worst_ns", "ss_bits_over", "ff_spread_ns", "ff_worst_ns", "ff_bits_over",
                      "result"], rows)
        spread, match = next(iter(view["limits"]))
        report.figure("limits", f"clock spread {spread} ns, difference {match} ns", source)
        report.figure("measured on", "; ".join(f"{corner} with {parasitics}, {constraints}"
                                               for corner, parasitics, constraints in sorted(view["headers"])), source)
    except Absent as error:
        report.absent("capture budget", error)


def pin_edge(lef, names, path):
    width, height = (Decimal(value) for value in lef["size"])
    edges = set()
    for name in names:
        for _, (x1, y1, x2, y2) in lef["pins"][name]["shapes"]:
            if y1 == 0:
                edges.add("south")
            elif y2 == height:
                edges.add("north")
            elif x1 == 0:
                edges.add("west")
            elif x2 == width:
                edges.add("east")
            else:
                edges.add("inside")
    return ", ".join(sorted(edges))


def other_pins(report, build):
    report.section("Other pins")
    try:
        lef_path = build.path("views/ctap.lef")
    except Absent as error:
        report.absent("pin extents", error)
        return
    lef = build.parsed(read_lef, lef_path)
    rows = []
    for label, prefixes in PIN_GROUPS:
        names = [name for name in lef["pins"] if base_name(name) in prefixes]
        if {base_name(name) for name in names} != set(prefixes):
            raise BuildError(f"{build.shown(lef_path)}: pins of {label} missing")
        edge = pin_edge(lef, names, lef_path)
        shapes = [shape for name in names for shape in lef["pins"][name]["shapes"]]
        layers = ", ".join(sorted({layer for layer, _ in shapes}))
        if edge in ("north", "south"):
            extent = f"x from {plain(min(r[0] for _, r in shapes))} to {plain(max(r[2] for _, r in shapes))}"
        else:
            extent = f"y from {plain(min(r[1] for _, r in shapes))} to {plain(max(r[3] for _, r in shapes))}"
        rows.append([label, edge, layers, extent, build.shown(lef_path)])
    report.table("", ["pins", "edge", "layer", "extent_um"], rows)

    try:
        def_path = build.path("final.def")
        size_path = build.path(f"kit/{MEMORY}.lef")
    except Absent as error:
        report.absent("drain and macro rows", error)
        return
    layout = build.parsed(read_def, def_path)
    units = Decimal(layout["units"])
    drain = layout["drain"]
    report.figure("drain cell origins", f"x from {plain(min(drain) / units)} to {plain(max(drain) / units)}",
                  build.shown(def_path))
    width, height = build.parsed(read_macro_size, size_path)
    rows = {}
    for name, x, y, orientation in layout["memories"]:
        if orientation not in ("N", "S", "FN", "FS"):
            raise BuildError(f"{build.shown(def_path)}: {name} is placed {orientation}")
        bottom = Decimal(y) / units
        rows.setdefault(bottom, []).append(name)
    if len(rows) != 2:
        raise BuildError(f"{build.shown(def_path)}: memories in {len(rows)} rows in place of two")
    lower, upper = sorted(rows)
    report.figure("channel between the macro rows", f"y from {plain(lower + height)} to {plain(upper)} "
                  f"({len(rows[lower])} and {len(rows[upper])} macros)",
                  f"{build.shown(def_path)}, {build.shown(size_path)}")


def supplies(report, build):
    report.section("Supplies and IR drop")
    rows = []
    try:
        def_path = build.path("final.def")
        grid = build.parsed(read_def, def_path)
        units = Decimal(grid["units"])
        for layer, shape, label in [("met1", "FOLLOWPIN", "rails"), ("met4", "STRIPE", "straps")]:
            segments = [segment for segment in grid["nets"].get("VPWR", []) + grid["nets"].get("VGND", [])
                        if segment[0] == layer and segment[2] == shape and segment[1] > 0]
            if not segments:
                raise BuildError(f"{build.shown(def_path)}: no {layer} {shape} of VPWR or VGND")
            widths = sorted({plain(Decimal(segment[1]) / units) for segment in segments}, key=Decimal)
            vertical = all(segment[3] == segment[5] for segment in segments)
            horizontal = all(segment[4] == segment[6] for segment in segments)
            direction = "north to south" if vertical else "east to west" if horizontal else "mixed"
            if layer == "met1":
                pitch = "cell rows"
            else:
                positions = sorted({segment[3] for segment in grid["nets"]["VPWR"]
                                    if segment[0] == layer and segment[2] == shape and segment[1] > 0})
                steps = [second - first for first, second in zip(positions, positions[1:])]
                pitch = f"{plain(Decimal(statistics.mode(steps)) / units)} (most common step)"
            rows.append([layer, direction, ", ".join(widths), pitch, label, build.shown(def_path)])
    except Absent as error:
        rows.append(["met1, met4", "missing (accepted by --missing)", "", "", "", str(error)])

    lef_path = build.path("views/ctap.lef")
    lef = build.parsed(read_lef, lef_path)
    counts = []
    widths = set()
    extents = set()
    pitches = set()
    layers = set()
    for net in ("VPWR", "VGND"):
        if net not in lef["pins"]:
            raise BuildError(f"{build.shown(lef_path)}: no pin {net}")
        shapes = lef["pins"][net]["shapes"]
        layers |= {layer for layer, _ in shapes}
        counts.append(f"{len(shapes)} of {net}")
        widths |= {y2 - y1 for _, (x1, y1, x2, y2) in shapes}
        extents |= {(x1, x2) for _, (x1, y1, x2, y2) in shapes}
        centres = sorted((y1 + y2) / 2 for _, (x1, y1, x2, y2) in shapes)
        pitches |= {second - first for first, second in zip(centres, centres[1:])}
    extent = "; ".join(f"x from {plain(x1)} to {plain(x2)}" for x1, x2 in sorted(extents))
    rows.append([", ".join(sorted(layers)), "east to west", ", ".join(plain(width) for width in sorted(widths)),
                 ", ".join(plain(pitch) for pitch in sorted(pitches)), f"supply pins, {', '.join(counts)}, {extent}",
                 build.shown(lef_path)])
    report.table("", ["layer", "direction", "width_um", "pitch_of_one_net_um", "use"], rows)

    try:
        json_path = build.signoff_path("report.json")
        checks = build.parsed(read_json, json_path)["checks"]
        source = build.shown(json_path)
        for item in checks["ir"]["items"]:
            found = re.match(r"^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (.+)$", item["text"])
            if not found:
                raise BuildError(f"{source}: unreadable ir item {item['name']}: {item['text']}")
            report.figure(f"static {item['name']}", f"{fixed(found[1], 3)} % ({fixed(found[3], 2)} mV), limit {found[2]} %, "
                          f"at {found[4]}", source)
        for note in checks["ir"].get("notes", []):
            report.figure("IR analysis note", note, source)
        power = checks["power"]
        total = [item["text"] for item in power["items"] if item["name"] == "total"]
        if not total:
            raise BuildError(f"{source}: no total item in the power check")
        report.figure("workload power", f"{fixed(repr(power['figures']['power_mw']['value']), 1)} mW ({total[0]})", source)
        report.figure("of which in the SRAM macros", f"{fixed(repr(power['figures']['macro_power_mw']['value']), 1)} mW",
                      source)
    except Absent as error:
        report.absent("IR drop and power", error)
    except KeyError as error:
        raise BuildError(f"{build.shown(json_path)}: no {error} entry")
    report.unsourced("strap resistance and mid-strap drop estimated by hand", "hand calculation")


def routing(report, build):
    report.section("Routing over the block")
    lef_path = build.path("views/ctap.lef")
    lef = build.parsed(read_lef, lef_path)
    width, height = lef["size"]
    covers = {}
    for layer, rectangles in lef["obstructions"].items():
        covers.setdefault("; ".join(f"{plain(r[0])} {plain(r[1])} {plain(r[2])} {plain(r[3])}" for r in rectangles),
                          []).append(layer)
    for rectangles, layers in covers.items():
        report.figure(f"obstruction of {', '.join(layers)}", f"{rectangles} (outline 0 0 {width} {height})",
                      build.shown(lef_path))
    try:
        json_path = build.signoff_path("report.json")
        figures = build.parsed(read_json, json_path)["figures"]
        lengths = {key[len("wire_length_"):-len("_um")]: value for key, value in figures.items()
                   if re.fullmatch(r"wire_length_\w+_um", key)}
        if not lengths:
            raise BuildError(f"{build.shown(json_path)}: no wire_length figures")
        text = ", ".join(f"{layer} {value:.0f} um" for layer, value in lengths.items())
        report.figure("signal wire length by layer", text, build.shown(json_path))
    except Absent as error:
        report.absent("signal wire length by layer", error)
    except KeyError as error:
        raise BuildError(f"{build.shown(json_path)}: no {error} entry")


def resets(report, build):
    report.section("Resets")
    try:
        path = build.path(sdc_name("func", "ss"))
        sdc = build.parsed(read_handoff_sdc, path)
        bounds = {ports: value for ports, value in sdc["max_delays"]}
        if "core_rst_n" not in bounds:
            raise BuildError(f"{build.shown(path)}: no set_max_delay from core_rst_n")
        hold = "no hold check" if "core_rst_n" in sdc["hold_false"] else "hold timed"
        report.figure("core_rst_n bound", f"{delay_text(bounds['core_rst_n'])} ns to its synchronizers, {hold}",
                      build.shown(path))
    except Absent as error:
        report.absent("core_rst_n bound", error)
    try:
        path = build.path("logs/signoff/reset-sim.log")
        sim = build.parsed(read_reset_sim, path)
        report.figure("core_rst_n length in the reset simulation", f"{sim['cycles']} core_clk cycles, {sim['verdict']}",
                      build.shown(path))
    except Absent as error:
        report.absent("reset simulation", error)
    report.unsourced("minimum reset lengths and the third-edge release", "specification")


def test(report, build):
    report.section("Test")
    try:
        path = build.path(sdc_name("shift", "ss"))
        period = build.parsed(read_handoff_sdc, path)["clocks"].get("core_clk")
        if period is None:
            raise BuildError(f"{build.shown(path)}: no core_clk clock")
        report.figure("scan clock", f"{plain(Decimal(1000) / Decimal(period))} MHz (period {period} ns)", build.shown(path))
    except Absent as error:
        report.absent("scan clock", error)

    chains_path = build.path("views/ctap_scan_chains.txt")
    chains = build.parsed(read_chains, chains_path)
    try:
        session, session_source = clock_session(build, "func", "ss")
        domains = {}
        macros = set()
        for clock, sinks in session["sinks"].items():
            for pin, (kind, _) in sinks.items():
                instance = pin.rsplit("/", 1)[0]
                domains.setdefault(instance, set()).add(clock)
                if kind == "macro":
                    macros.add(instance)
    except Absent as error:
        session = None
        session_source = f"{error} missing (accepted by --missing)"
    rows = []
    for chain, flops in chains.items():
        if session is None:
            domain = "missing"
        else:
            clocks = sorted({clock for flop in flops for clock in domains.get(flop, {"no clock"})})
            domain = ", ".join(clocks)
        rows.append([str(chain), domain, str(len(flops)), flops[0], flops[-1],
                     f"{build.shown(chains_path)}, domain {session_source}"])
    report.table("Scan chains (clean run, chain report)", ["chain", "domain", "flops", "first_flop", "last_flop"], rows)
    total = sum(len(flops) for flops in chains.values())
    report.figure("flops in the chains", str(total), build.shown(chains_path))
    if session is not None:
        inside = sorted({flop for flops in chains.values() for flop in flops} & macros)
        report.figure("SRAM macros in the chains", str(len(inside)), f"{build.shown(chains_path)}, {session_source}")
    try:
        json_path = build.signoff_path("report.json")
        registers = build.parsed(read_json, json_path)["figures"]["registers"]
        report.figure("registers in the design", str(registers), build.shown(json_path))
    except Absent as error:
        report.absent("registers in the design", error)
    except KeyError as error:
        raise BuildError(f"{build.shown(json_path)}: no {error} entry")

    try:
        path = build.path("logs/signoff/scan-sim.log")
        sim = build.parsed(read_scan_sim, path)
        passed = sum(1 for verdict, _ in sim["chains"].values() if verdict == "PASS")
        lengths = {chain: length for chain, (_, length) in sim["chains"].items()}
        agree = "the same as the chain report" if lengths == {chain: len(flops) for chain, flops in chains.items()} \
            else "different from the chain report"
        report.figure("scan shift simulation", f"{sim['verdict']}, {passed} of {len(sim['chains'])} chains flushed on "
                      f"{sim['database']}, lengths {agree}", build.shown(path))
    except Absent as error:
        report.absent("scan shift simulation", error)


def memory_model(report, build):
    report.section("SRAM typical-only model")
    try:
        path = build.path(f"kit/{MEMORY}_TT_1p8V_25C.lib")
        library = build.parsed(read_liberty, path)
        attributes = library["attributes"]
        if "nom_voltage" not in attributes or "nom_temperature" not in attributes:
            raise BuildError(f"{build.shown(path)}: no nominal voltage or temperature")
        report.figure("SRAM view corner", f"{attributes['nom_voltage']} V, {attributes['nom_temperature']} C",
                      build.shown(path))
        templates = [group for group in library["groups"] if group["name"] == "lu_table_template" and
                     group["attributes"].get("variable_1") == "input_net_transition"]
        points = [Decimal(value) for group in templates
                  for value in group["attributes"].get("index_1", "").strip('"').split(",") if value.strip()]
        if not points:
            raise BuildError(f"{build.shown(path)}: no input transition table template")
        report.figure("last input transition point of the SRAM view", f"{plain(max(points))} ns", build.shown(path))
    except Absent as error:
        report.absent("SRAM view", error)
    try:
        path = build.path(sdc_name("func", "ss"))
        sdc = build.parsed(read_handoff_sdc, path)
        report.figure("SRAM derate", f"early {sdc['memory_derates']['-early']}, late {sdc['memory_derates']['-late']} "
                      f"(other cells early {sdc['derates']['-early']}, late {sdc['derates']['-late']})", build.shown(path))
        report.figure("SDC slew limit", f"{sdc['max_transition']} ns", build.shown(path))
    except Absent as error:
        report.absent("SRAM derate and slew limit", error)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build", help="finished build folder, build/ctap of a checkout")
    parser.add_argument("--signoff", help="sign-off results folder, by default signoff/ctap beside the build folder")
    parser.add_argument("--missing", action="append", default=[], metavar="FILE",
                        help="a file known to be missing from this build, relative to it; its figures are marked missing")
    options = parser.parse_args()
    signoff = options.signoff or os.path.join(os.path.dirname(os.path.abspath(options.build)), "signoff",
                                              os.path.basename(os.path.abspath(options.build)))

    try:
        build = Build(options.build, signoff, options.missing)
        report = Report()
        report.lines += [f"build {build.folder}", f"sign-off {build.signoff}"]
        introduction(report, build)
        views(report, build)
        clocks(report, build)
        figures = port_timing(report, build)
        lane_pins(report, build, figures)
        other_pins(report, build)
        supplies(report, build)
        routing(report, build)
        resets(report, build)
        test(report, build)
        memory_model(report, build)
    except (BuildError, Absent) as error:
        kind = "needed, but named by --missing" if isinstance(error, Absent) else ""
        print(f"integration figures: {error} {kind}".rstrip(), file=sys.stderr)
        return 2
    print("\n".join(report.lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
