#!/usr/bin/env python3
"""Arrival spread by domain and kind, and the earliest and latest gate-level cells, from a clock_paths.tcl dump."""
import argparse
import collections
import re
import statistics


def read(path):
    rows = []
    for line in open(path):
        fields = line.split()
        chain = [item.rsplit(':', 2) for item in fields[2:]]
        rows.append((fields[0], float(fields[1]), chain))
    return rows


def domain(chain):
    for cell, _, _ in chain:
        match = re.match(r'(lane\d)_clock', cell)
        if match:
            return match.group(1)
        if cell.startswith('lane') and 'capture' in cell:
            return cell[:5] + ' capture'
    return 'core'


def kind(chain):
    if any(master.startswith('sdlclkp') for _, master, _ in chain):
        return 'gated'
    if any('memory' in cell for cell, _, _ in chain):
        return 'memory'
    return 'plain'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('dump')
    parser.add_argument('--cells', type=int, default=8, help='earliest and latest gate-level cells to list')
    args = parser.parse_args()
    rows = read(args.dump)
    groups = collections.defaultdict(list)
    levels = collections.defaultdict(list)
    for _, arrival, chain in rows:
        groups[(domain(chain), kind(chain))].append(arrival)
        if domain(chain) == 'core' and len(chain) > 1:
            gates = [item for item in chain if item[1].startswith('sdlclkp')]
            level = gates[0] if gates else chain[1]
            levels[(level[0], level[1])].append(arrival)
    for (name, sort), values in sorted(groups.items()):
        values.sort()
        print(f'{name:13s} {sort:7s} {len(values):5d} pins  min {values[0]:.3f}  mean {statistics.mean(values):.3f}  max {values[-1]:.3f}')
    means = sorted((statistics.mean(values), cell, master, len(values)) for (cell, master), values in levels.items())
    print(f'core gate-level cells: {len(means)}, standard deviation of their means {statistics.pstdev([m[0] for m in means]):.3f} ns')
    for mean, cell, master, count in means[:args.cells] + means[-args.cells:]:
        print(f'  {mean:.3f}  {cell}  {master}  {count} pins')


if __name__ == '__main__':
    main()
