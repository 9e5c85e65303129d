#!/usr/bin/env python3
import argparse
import math
import sys

COLUMNS = ["setup rise", "setup fall", "hold rise", "hold fall"]


def read_slacks(path):
    header = None
    ports = {}
    ended = False
    with open(path) as stream:
        for number, line in enumerate(stream, start=1):
            fields = line.split()
            if not fields:
                continue
            if ended:
                raise ValueError(f"{path}:{number}: text after the end line")
            if header is None:
                if fields[0] != "mode" or len(fields) < 4:
                    raise ValueError(f"{path}:{number}: no mode and corner line")
                header = (fields[1], fields[3])
            elif fields == ["end"]:
                ended = True
            elif fields[0] == "port" and len(fields) == 6:
                ports[fields[1]] = [float(value) for value in fields[2:]]
            else:
                raise ValueError(f"{path}:{number}: unreadable line: {line.strip()}")
    if not ended:
        raise ValueError(f"{path}: no end line")
    return header, ports


def differ(reference, check, tolerance):
    if math.isinf(reference) or math.isinf(check):
        return reference != check
    return abs(reference - check) > tolerance


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("pairs", nargs="+", metavar="REFERENCE CHECK",
                        help="port slacks with the helper, then with the hand-off SDC, pair by pair")
    parser.add_argument("--tolerance", type=float, default=0.0002)
    parser.add_argument("--output", required=True)
    options = parser.parse_args()
    if len(options.pairs) % 2:
        parser.error("the files come in pairs")

    lines = []
    mismatches = 0
    for reference_path, check_path in zip(options.pairs[::2], options.pairs[1::2]):
        try:
            reference_header, reference = read_slacks(reference_path)
            check_header, check = read_slacks(check_path)
        except (OSError, ValueError) as error:
            print(f"port slacks cannot be compared: {error}", file=sys.stderr)
            return 2
        if reference_header != check_header:
            print(f"{reference_path} is {reference_header}, {check_path} is {check_header}", file=sys.stderr)
            return 2

        mode, corner = reference_header
        found = []
        largest = 0.0
        for port in sorted(set(reference) | set(check)):
            if port not in reference or port not in check:
                found.append(f"  {port} only in {check_path if port in check else reference_path}")
                continue
            for column, old, new in zip(COLUMNS, reference[port], check[port]):
                if differ(old, new, options.tolerance):
                    found.append(f"  {port} {column}: {old:.4f} with the helper, {new:.4f} with the hand-off SDC")
                if not math.isinf(old) and not math.isinf(new):
                    largest = max(largest, abs(old - new))
        constrained = sum(1 for slacks in reference.values() if any(not math.isinf(value) for value in slacks))
        state = "MISMATCH" if found else "same"
        lines.append(f"{mode} {corner}: {state}, {len(reference)} ports ({constrained} with a finite slack), "
                     f"largest difference {largest:.4f} ns")
        lines += found
        mismatches += len(found)

    text = "\n".join(lines) + "\n"
    with open(options.output, "w") as stream:
        stream.write(text)
    print(text, end="")
    return 1 if mismatches else 0


if __name__ == "__main__":
    sys.exit(main())
