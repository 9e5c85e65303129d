#!/usr/bin/env python3
import argparse
import statistics
import sys

CORE = "core_clk"
LANES = [f"lane{lane}_clk" for lane in range(4)]
LANE_INSERTION_NS = 3.0
CORE_INSERTION_NS = 3.5
CORE_SKEW_NS = 0.7
PORT_SPREAD_NS = 0.2
CLOCK_SLEW_NS = 0.150
SLEW_CORNER = "tt_025C_1v80"
MODES = ["func", "shift"]
CORNERS = ["ss_100C_1v60", "ff_n40C_1v95"]
SIDES = {"max": "late", "min": "early"}


def read_session(path):
    session = {"clocks": [], "sinks": {}, "unclocked": [], "port_registers": [], "slews": {}}
    with open(path) as stream:
        for number, line in enumerate(stream, start=1):
            fields = line.split()
            if not fields:
                continue
            if "end" in session:
                raise ValueError(f"{path}:{number}: text after the end line")
            if fields == ["end"]:
                session["end"] = True
            elif fields[0] == "mode" and len(fields) == 2:
                session["mode"] = fields[1]
            elif fields[0] == "corner" and len(fields) == 3 and fields[2] in SIDES:
                session["corner"], session["side"] = fields[1], fields[2]
            elif fields[0] in ("database", "parasitics") and len(fields) > 1:
                session[fields[0]] = " ".join(fields[1:])
            elif fields[0] == "clock_tree_leaves" and len(fields) == 2:
                session["tree_leaves"] = int(fields[1])
            elif fields[0] == "clock" and len(fields) == 2:
                session["clocks"].append(fields[1])
            elif fields[0] == "sink" and len(fields) == 5:
                session["sinks"].setdefault(fields[1], {})[fields[3]] = (fields[2], float(fields[4]))
            elif fields[0] == "slew" and len(fields) == 3:
                session["slews"][fields[1]] = float(fields[2])
            elif fields[0] == "unclocked" and len(fields) == 3:
                session["unclocked"].append(fields[2])
            elif fields[0] == "port_register" and len(fields) == 2:
                session["port_registers"].append(fields[1])
            else:
                raise ValueError(f"{path}:{number}: unreadable line: {line.strip()}")
    for key in ("end", "mode", "corner", "database", "parasitics", "tree_leaves"):
        if key not in session:
            raise ValueError(f"{path}: no {key} line")
    if not session["sinks"]:
        raise ValueError(f"{path}: no clock reaches any register")
    return session


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("measurements", nargs="+", help="one file per mode and corner from clock_report.tcl")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    try:
        sessions = [read_session(path) for path in options.measurements]
        found = sorted((session["mode"], session["corner"]) for session in sessions)
        expected = sorted([(mode, corner) for mode in MODES for corner in CORNERS] + [("func", SLEW_CORNER)])
        if found != expected:
            raise ValueError(f"sessions {found} in place of {expected}")
    except (OSError, ValueError) as error:
        print(f"clock report cannot be judged: {error}", file=sys.stderr)
        return 2

    lines = [f"Clock insertion and skew, database {sessions[0]['database']}", ""]
    if any(session["tree_leaves"] == 0 for session in sessions):
        lines += ["note: the database has no clock tree, so clocks are propagated through unbuffered nets",
                  "and every figure below is only indicative.", ""]
    lines += ["Insertion runs from the clock port to the active edge at each register and macro clock pin.",
              "The slow corner takes late arrivals and the fast corner early arrivals. Skew is the largest",
              "insertion less the smallest.", ""]

    misses = []
    header = f"{'mode':<6} {'corner':<13} {'clock':<10} {'sinks':>6} {'min_ns':>7} {'max_ns':>7} {'mean_ns':>8} {'skew_ns':>8}  result"
    lines.append(header)
    spreads = []
    slew_sessions = [session for session in sessions if session["corner"] == SLEW_CORNER]
    sessions = [session for session in sessions if session["corner"] != SLEW_CORNER]
    for session in sessions:
        mode, corner = session["mode"], session["corner"]
        expected = [CORE] + (LANES if mode == "func" else [])
        for clock in sorted(set(expected) | set(session["sinks"])):
            sinks = session["sinks"].get(clock, {})
            if not sinks:
                lines.append(f"{mode:<6} {corner:<13} {clock:<10} {0:>6}  reaches no register  FAIL")
                misses.append(f"{clock} reaches no register in {mode} at {corner}")
                continue
            times = [time for _, time in sinks.values()]
            low, high, mean = min(times), max(times), statistics.fmean(times)
            skew = high - low
            problems = []
            if clock == CORE:
                if high > CORE_INSERTION_NS:
                    problems.append(f"insertion over {CORE_INSERTION_NS}")
                if skew > CORE_SKEW_NS:
                    problems.append(f"skew over {CORE_SKEW_NS}")
            elif clock in LANES:
                if high > LANE_INSERTION_NS:
                    problems.append(f"insertion over {LANE_INSERTION_NS}")
            else:
                problems.append("clock not in the requirements")
            result = "FAIL " + ", ".join(problems) if problems else "PASS"
            misses += [f"{clock} {problem} in {mode} at {corner}" for problem in problems]
            lines.append(f"{mode:<6} {corner:<13} {clock:<10} {len(sinks):>6} {low:7.3f} {high:7.3f} {mean:8.3f} {skew:8.3f}  {result}")

        # in shift mode the core clock reaches every flop, lane flops through their root muxes
        if session["unclocked"]:
            lines.append(f"{mode:<6} {corner:<13} {len(session['unclocked'])} register clock pins reached by no clock, "
                         f"first {session['unclocked'][0]}  FAIL")
            misses.append(f"{len(session['unclocked'])} unclocked registers in {mode} at {corner}")
        if mode == "shift":
            if not session["unclocked"] and CORE in session["sinks"]:
                lines.append(f"{mode:<6} {corner:<13} core_clk reaches every register and macro clock pin "
                             f"({len(session['sinks'][CORE])})")
            absent = [clock for clock in LANES if clock not in session["clocks"]]
            if absent:
                lines.append(f"{mode:<6} {corner:<13} {', '.join(absent)} not defined, the lane roots select core_clk")
            others = sorted(clock for clock in session["sinks"] if clock != CORE)
            if others:
                misses.append(f"{', '.join(others)} reach registers in shift mode")

        if session["port_registers"]:
            core = session["sinks"].get(CORE, {})
            absent = [pin for pin in session["port_registers"] if pin not in core]
            times = {pin: core[pin][1] for pin in session["port_registers"] if pin in core}
            spreads.append((mode, corner, times, absent))
        else:
            misses.append(f"no port-path registers found in {mode} at {corner}")
    lines.append("")
    lines.append("core_clk registers on port paths (time_bus*, reg_*, st_*), arrival about their mean")
    lines.append(f"{'mode':<6} {'corner':<13} {'registers':>9} {'mean_ns':>8} {'early_ns':>9} {'late_ns':>8} {'outside':>8}  result")
    for mode, corner, times, absent in spreads:
        if not times:
            lines.append(f"{mode:<6} {corner:<13} none clocked by core_clk  FAIL")
            misses.append(f"port-path registers without core_clk in {mode} at {corner}")
            continue
        mean = statistics.fmean(times.values())
        offsets = {pin: time - mean for pin, time in times.items()}
        outside = sorted((pin for pin, offset in offsets.items() if abs(offset) > PORT_SPREAD_NS),
                         key=lambda pin: -abs(offsets[pin]))
        passed = not outside and not absent
        lines.append(f"{mode:<6} {corner:<13} {len(times):>9} {mean:8.3f} {min(offsets.values()):9.3f} "
                     f"{max(offsets.values()):8.3f} {len(outside):>8}  {'PASS' if passed else 'FAIL'}")
        for pin in outside[:5]:
            lines.append(f"       {offsets[pin]:+.3f} ns {pin}")
        if absent:
            lines.append(f"       {len(absent)} not clocked by core_clk, first {absent[0]}")
        if not passed:
            misses.append(f"{len(outside) + len(absent)} port-path registers off their mean by more than "
                          f"{PORT_SPREAD_NS} ns in {mode} at {corner}")

    lines.append("")
    lines.append(f"register and macro clock-pin slew at {SLEW_CORNER}, the larger of rise and fall")
    for session in slew_sessions:
        slews = session["slews"]
        if not slews:
            lines.append(f"{session['mode']:<6} {SLEW_CORNER:<13} no clock-pin slew measured  FAIL")
            misses.append(f"no clock-pin slew measured at {SLEW_CORNER}")
            continue
        worst = max(slews, key=slews.get)
        over = sum(1 for value in slews.values() if value > CLOCK_SLEW_NS)
        result = "PASS" if over == 0 else "FAIL"
        lines.append(f"{session['mode']:<6} {SLEW_CORNER:<13} {len(slews)} pins, worst {slews[worst] * 1000:.0f} ps "
                     f"at {worst}, {over} over {CLOCK_SLEW_NS * 1000:.0f} ps  {result}")
        if over:
            misses.append(f"{over} clock pins over {CLOCK_SLEW_NS * 1000:.0f} ps of slew at {SLEW_CORNER}")
    lines.append("")
    limits = (f"limits: lane insertion {LANE_INSERTION_NS} ns, core insertion {CORE_INSERTION_NS} ns, "
              f"core skew {CORE_SKEW_NS} ns, port-path registers within {PORT_SPREAD_NS} ns of their mean, "
              f"clock-pin slew {CLOCK_SLEW_NS * 1000:.0f} ps at {SLEW_CORNER}")
    lines.append(limits)
    lines.append("clocks FAIL: " + "; ".join(misses) if misses else "clocks PASS")

    text = "\n".join(lines) + "\n"
    with open(options.output, "w") as stream:
        stream.write(text)
    print(text, end="")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
