#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
import tempfile

CELLS = {
    "sky130_fd_sc_hd__clkbuf_16": "X",
    "sky130_fd_sc_hd__clkinv_16": "Y",
    "sky130_fd_sc_hd__clkinv_8": "Y",
}
DRIVER = "sky130_fd_sc_hd__clkbuf_16"
CORNERS = {
    "ss_100C_1v60": ("slow", "max"),
    "ff_n40C_1v95": ("fast", "min"),
}
LENGTHS_MM = [0.4, 0.5, 0.6, 0.7, 0.8, 0.9, 1.0, 1.1, 1.2, 1.3]
REPEATERS = 6
SEGMENTS = 20
INPUT_SLEW_NS = 0.15

# measured between the inputs of these two repeaters, away from both ends of the line
FIRST, LAST = 3, 5


def clock_wire(corner):
    rules = f"{os.environ['PDK_ROOT']}/sky130A/libs.tech/openlane/rules.openrcx.sky130A.{CORNERS[corner][1]}.calibre"
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "wire_rc.py")
    text = subprocess.run([sys.executable, script, "--corner", CORNERS[corner][0], rules],
                          check=True, capture_output=True, text=True).stdout
    for line in text.splitlines():
        fields = line.split()
        if fields[:1] == ["set_wire_rc"] and "-clock" in fields:
            return float(fields[fields.index("-resistance") + 1]), float(fields[fields.index("-capacitance") + 1])
    raise ValueError("no clock wire line from wire_rc.py")


def design_name(cell, length):
    return f"line_{cell.split('__')[1]}_{round(length * 1000)}"


def write_verilog(stream, cell, length):
    output = CELLS[cell]
    stream.write(f"module {design_name(cell, length)} (clock);\n  input clock;\n")
    stream.write("  wire " + ", ".join(f"n{index}" for index in range(REPEATERS + 1)) + ";\n")
    stream.write(f"  {DRIVER} driver (.A(clock), .X(n0));\n")
    for index in range(1, REPEATERS + 2):
        pins = f".A(n{index - 1})"
        if index <= REPEATERS:
            pins += f", .{output}(n{index})"
        stream.write(f"  {cell} r{index} ({pins});\n")
    stream.write("endmodule\n\n")


def write_spef(path, cell, length, resistance, capacitance):
    microns = length * 1000
    segment_resistance = resistance * microns / SEGMENTS
    segment_capacitance = capacitance * microns / SEGMENTS
    lines = ['*SPEF "IEEE 1481-1998"', f'*DESIGN "{design_name(cell, length)}"', '*DATE ""', '*VENDOR ""',
             '*PROGRAM "clock_stages.py"', '*VERSION ""', '*DESIGN_FLOW ""', "*DIVIDER /", "*DELIMITER :",
             "*BUS_DELIMITER [ ]", "*T_UNIT 1 NS", "*C_UNIT 1 PF", "*R_UNIT 1 KOHM", "*L_UNIT 1 HENRY", ""]
    for index in range(REPEATERS + 1):
        net = f"n{index}"
        source = "driver:X" if index == 0 else f"r{index}:{CELLS[cell]}"
        nodes = [source] + [f"{net}:{node}" for node in range(1, SEGMENTS)] + [f"r{index + 1}:A"]
        lines += [f"*D_NET {net} {segment_capacitance * SEGMENTS:.6g}", "*CONN",
                  f"*I {source} O", f"*I r{index + 1}:A I", "*CAP"]
        for number, node in enumerate(nodes, start=1):
            share = 0.5 if node in (nodes[0], nodes[-1]) else 1.0
            lines.append(f"{number} {node} {segment_capacitance * share:.6g}")
        lines.append("*RES")
        for number in range(1, SEGMENTS + 1):
            lines.append(f"{number} {nodes[number - 1]} {nodes[number]} {segment_resistance:.6g}")
        lines += ["*END", ""]
    with open(path, "w") as stream:
        stream.write("\n".join(lines))


def start_corner(corner, work):
    resistance, capacitance = clock_wire(corner)
    resistance /= 2
    liberty = f"{os.environ['PDK_ROOT']}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__{corner}.lib"
    commands = [f"read_liberty {liberty}"]
    for cell in CELLS:
        for length in LENGTHS_MM:
            netlist = os.path.join(work, f"{design_name(cell, length)}_{corner}.v")
            with open(netlist, "w") as stream:
                write_verilog(stream, cell, length)
            spef = os.path.join(work, f"{design_name(cell, length)}_{corner}.spef")
            write_spef(spef, cell, length, resistance, capacitance)
            pins = " ".join(f"r{index}/A" for index in (FIRST, LAST))

            # this sta crashes on get_property arrival_* until something has timed the design,
            # so a discarded report_checks comes first
            commands += [
                f"read_verilog {netlist}",
                f"link_design {design_name(cell, length)}",
                f"read_spef {spef}",
                "create_clock -name clock -period 20 [get_ports clock]",
                "set_propagated_clock [all_clocks]",
                f"set_input_transition {INPUT_SLEW_NS} [get_ports clock]",
                "report_checks -unconstrained > /dev/null",
                f"foreach pin {{{pins}}} {{",
                "  set found [get_pins $pin]",
                f'  puts "result {cell} {length} $pin '
                '[get_property $found arrival_max_rise] [get_property $found arrival_max_fall] '
                '[get_property $found slew_max_rise] [get_property $found slew_max_fall]"',
                "}",
            ]
    script = os.path.join(work, f"lines_{corner}.tcl")
    with open(script, "w") as stream:
        stream.write("\n".join(commands + ["exit", ""]))
    process = subprocess.Popen(["sta", "-no_init", "-no_splash", "-threads", "1", script],
                               stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    return process, resistance, capacitance


def read_results(process, corner):
    output, _ = process.communicate()
    if process.returncode:
        sys.exit(f"sta failed at {corner}:\n{output}")
    found = {}
    for line in output.splitlines():
        fields = line.split()
        if fields[:1] == ["result"]:
            found[(fields[1], float(fields[2]), fields[3])] = [float(value) for value in fields[4:]]
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", help="folder for the netlists, SPEF and sta scripts (default: a temporary one)")
    options = parser.parse_args()

    with tempfile.TemporaryDirectory() as temporary:
        work = options.work or temporary
        os.makedirs(work, exist_ok=True)
        started = {corner: start_corner(corner, work) for corner in CORNERS}
        results = {corner: read_results(started[corner][0], corner) for corner in CORNERS}

    print(f"generated by scripts/clock_stages.py, command line {' '.join(sys.argv)}")
    print()
    print("Each line has a clkbuf_16 driver, six equal stages of the repeater and a seventh repeater as load.")
    print(f"Every wire is a ladder of {SEGMENTS} RC segments, and the clock port has {INPUT_SLEW_NS} ns of transition.")
    print(f"Delay a stage is the time from repeater {FIRST}'s input to repeater {LAST}'s, per stage, mean of rise and fall.")
    print(f"Slew is the transition at repeater {LAST}'s input, given as the mean of rise and fall and as the worse edge.")
    print("Timing is sta's default delay calculation with the Liberty of each corner.")
    print("Wire is the met3/met4 clock figure of scripts/wire_rc.py, with a double width and double spacing rule.")
    print("Its resistance is halved, and its capacitance is kept at the default-width figure per um.")
    print("The wider wire adds area capacitance and the wider spacing removes coupling, and both are left out.")
    print()
    for corner in CORNERS:
        resistance, capacitance = started[corner][1:]
        print(f"Clock wire at {corner} is {resistance * 1e3:.4f} ohm/um and {capacitance * 1e3:.4f} fF/um.")
    print()

    print(f"{'repeater':<28}{'corner':<14}{'stage mm':>9}{'ns a stage':>12}{'ns a mm':>10}{'slew ns':>10}{'worse':>9}")
    for cell in CELLS:
        for corner in CORNERS:
            for length in LENGTHS_MM:
                first = results[corner][(cell, length, f"r{FIRST}/A")]
                last = results[corner][(cell, length, f"r{LAST}/A")]
                stage = ((last[0] - first[0]) + (last[1] - first[1])) / 2 / (LAST - FIRST)
                slew = (last[2] + last[3]) / 2
                print(f"{cell:<28}{corner:<14}{length:>9.1f}{stage:>12.3f}{stage / length:>10.3f}"
                      f"{slew:>10.3f}{max(last[2:]):>9.3f}")


if __name__ == "__main__":
    main()
