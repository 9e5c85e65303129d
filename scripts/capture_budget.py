#!/usr/bin/env python3
import argparse
import sys

LANES = 4
BITS = 20
SPREAD_LIMIT_NS = 0.25
MATCH_LIMIT_NS = 0.5
CORNERS = ["ss_100C_1v60", "ff_n40C_1v95"]
SIDES = {"max": "late (max) delays", "min": "early (min) delays"}


def read_corner(path):
    corner = {"flops": {}}
    with open(path) as stream:
        for number, line in enumerate(stream, start=1):
            fields = line.split()
            if not fields:
                continue
            if "end" in corner:
                raise ValueError(f"{path}:{number}: text after the end line")
            if fields == ["end"]:
                corner["end"] = True
            elif fields[0] == "corner" and len(fields) == 3 and fields[2] in SIDES:
                corner["name"], corner["side"] = fields[1], fields[2]
            elif fields[0] in ("database", "parasitics", "constraints") and len(fields) > 1:
                corner[fields[0]] = " ".join(fields[1:])
            elif fields[0] == "clock_tree_leaves" and len(fields) == 2:
                corner["tree_leaves"] = int(fields[1])
            elif fields[0] == "flop" and len(fields) == 7:
                lane, bit = int(fields[1]), int(fields[2])
                if (lane, bit) in corner["flops"]:
                    raise ValueError(f"{path}:{number}: bit {bit} of lane {lane} has two capture flops")
                corner["flops"][(lane, bit)] = (fields[3], fields[4], float(fields[5]), float(fields[6]))
            else:
                raise ValueError(f"{path}:{number}: unreadable line: {line.strip()}")
    for key in ("end", "name", "side", "database", "parasitics", "constraints", "tree_leaves"):
        if key not in corner:
            raise ValueError(f"{path}: no {key} line")
    expected = {(lane, bit) for lane in range(LANES) for bit in range(BITS)}
    found = set(corner["flops"])
    if found != expected:
        missing = sorted(expected - found)
        extra = sorted(found - expected)
        raise ValueError(f"{path}: capture flops missing for (lane, bit) {missing[:8]}, unexpected {extra[:8]}")
    return corner


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("measurements", nargs="+", help="one file per corner from capture_budget.tcl")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    try:
        corners = [read_corner(path) for path in options.measurements]
        names = sorted(corner["name"] for corner in corners)
        if names != sorted(CORNERS):
            raise ValueError(f"corners {names} in place of {sorted(CORNERS)}")
    except (OSError, ValueError) as error:
        print(f"capture budget cannot be judged: {error}", file=sys.stderr)
        return 2

    lines = [f"Capture budget of the four lanes, database {corners[0]['database']}", ""]
    if any(corner["tree_leaves"] == 0 for corner in corners):
        lines += ["note: the database has no clock tree, so the lane clocks are propagated through unbuffered",
                  "nets and every figure below is only indicative.", ""]
    lines += ["Data delay runs from the port laneN_data[b] to the capture flop's D pin, and clock insertion",
              "from the port laneN_clk to its CLK pin. The slow corner takes late (max) delays and the fast",
              "corner early (min) delays. Both include the modelled port driver.", ""]

    verdicts = {lane: [] for lane in range(LANES)}
    failed = {lane: False for lane in range(LANES)}
    for corner in corners:
        for lane in range(LANES):
            rows = [corner["flops"][(lane, bit)] for bit in range(BITS)]
            clocks = [row[3] for row in rows]
            spread = max(clocks) - min(clocks)
            mismatches = [row[2] - row[3] for row in rows]
            over = [bit for bit in range(BITS) if abs(mismatches[bit]) > MATCH_LIMIT_NS]
            worst = max(mismatches, key=abs)

            lines.append(f"lane {lane} at {corner['name']}, {SIDES[corner['side']]}, parasitics {corner['parasitics']}, "
                         f"constraints {corner['constraints']}")
            lines.append(f"{'bit':>3}  {'capture flop':<48} {'data_ns':>8} {'clock_ns':>9} {'diff_ns':>8}")
            for bit, (port, flop, data, clock) in enumerate(rows):
                mark = "" if abs(data - clock) <= MATCH_LIMIT_NS else "  over"
                lines.append(f"{bit:>3}  {flop:<48} {data:8.3f} {clock:9.3f} {data - clock:8.3f}{mark}")
            lines.append(f"clock spread over the capture flops {spread:.3f} ns (limit {SPREAD_LIMIT_NS}), "
                         f"bits over {MATCH_LIMIT_NS} ns: {len(over)}, worst difference {worst:.3f} ns")
            lines.append("")

            passed = spread <= SPREAD_LIMIT_NS and not over
            failed[lane] |= not passed
            verdicts[lane].append(f"{corner['name']} spread {spread:.3f} ns, worst difference {worst:.3f} ns "
                                  f"({len(over)} bits over)")

    for lane in range(LANES):
        lines.append(f"lane {lane} {'FAIL' if failed[lane] else 'PASS'}: {'; '.join(verdicts[lane])}")

    text = "\n".join(lines) + "\n"
    with open(options.output, "w") as stream:
        stream.write(text)
    print(text, end="")
    return 1 if any(failed.values()) else 0


if __name__ == "__main__":
    sys.exit(main())
