#!/usr/bin/env python3
"""Cell counts of each unit instance from Yosys's stat -json, before flattening."""

import json
import re
import sys
from collections import defaultdict

FLOP = re.compile(r"^sky130_fd_sc_hd__s?e?df")


def main():
    stat_path, top = sys.argv[1], sys.argv[2]
    with open(stat_path) as stream:
        modules = json.load(stream)["modules"]

    rows = []
    for name, module in modules.items():
        name = name.lstrip("\\")
        unit, _, path = name.partition("$")
        path = path.removeprefix(top + ".") if path else "(top)"
        types = module["num_cells_by_type"]
        own = {kind: count for kind, count in types.items() if kind.startswith("sky130_fd_sc")}
        submodule_area = sum(modules["\\" + kind].get("area", 0.0) * count
                             for kind, count in types.items() if "\\" + kind in modules)
        rows.append({
            "instance": path,
            "unit": unit,
            "cells": sum(own.values()),
            "flops": sum(count for kind, count in own.items() if FLOP.match(kind)),
            "macros": sum(count for kind, count in types.items() if kind.startswith("sky130_sram")),
            "area": module.get("area", 0.0) - submodule_area,
        })
    rows.sort(key=lambda row: (row["unit"] != top, row["unit"], row["instance"]))

    print(f"{'instance':58} {'unit':18} {'cells':>7} {'flops':>6} {'macros':>6} {'area_um2':>11}")
    for row in rows:
        print(f"{row['instance']:58} {row['unit']:18} {row['cells']:7d} {row['flops']:6d} "
              f"{row['macros']:6d} {row['area']:11.1f}")

    units = defaultdict(lambda: defaultdict(float))
    for row in rows:
        unit = units[row["unit"]]
        unit["copies"] += 1
        for key in ("cells", "flops", "macros", "area"):
            unit[key] += row[key]
    print()
    print(f"{'unit':18} {'copies':>6} {'cells':>7} {'flops':>6} {'macros':>6} {'area_um2':>11}")
    for name, unit in sorted(units.items(), key=lambda item: -item[1]["cells"]):
        print(f"{name:18} {int(unit['copies']):6d} {int(unit['cells']):7d} {int(unit['flops']):6d} "
              f"{int(unit['macros']):6d} {unit['area']:11.1f}")
    total = {key: sum(unit[key] for unit in units.values()) for key in ("cells", "flops", "macros", "area")}
    print(f"{'total':18} {'':6} {int(total['cells']):7d} {int(total['flops']):6d} "
          f"{int(total['macros']):6d} {total['area']:11.1f}")


if __name__ == "__main__":
    main()
