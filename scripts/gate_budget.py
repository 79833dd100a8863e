#!/usr/bin/env python3
"""Clock stage delays of the kit's gate and leaf buffer cells at given loads."""

import argparse
import os
import re
import sys

CELLS = {
    "sdlclkp_1": ("CLK", "GCLK"),
    "sdlclkp_2": ("CLK", "GCLK"),
    "sdlclkp_4": ("CLK", "GCLK"),
    "clkbuf_8": ("A", "X"),
    "clkbuf_16": ("A", "X"),
}


def fail(message):
    print(f"gate_budget: error: {message}", file=sys.stderr)
    sys.exit(1)


def numbers(text):
    return [float(value) for value in text.replace('"', "").replace("\\", "").split(",") if value.strip()]


# read the rising arc of each cell's clock pin to its output
def read_tables(path):
    tables = {}
    cell = None
    output = None
    related = None
    table = None
    text = open(path).read()
    lines = text.splitlines()
    index = 0
    while index < len(lines):
        line = lines[index]
        match = re.match(r'\s*cell\s*\(\s*"?sky130_fd_sc_hd__(\w+)"?\s*\)', line)
        if match:
            cell = match.group(1) if match.group(1) in CELLS else None
            output = None
        elif cell:
            match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                output = match.group(1) if match.group(1) == CELLS[cell][1] else None
            match = re.match(r'\s*related_pin\s*:\s*"?(\w+)"?', line)
            if match:
                related = match.group(1)
            match = re.match(r"\s*(cell_rise|rise_transition)\s*\(", line)
            if match and output and related == CELLS[cell][0]:
                table = match.group(1)
                block = []
                while ";" not in lines[index] or "values" not in " ".join(block):
                    index += 1
                    block.append(lines[index])
                    if re.match(r"\s*}", lines[index]):
                        break
                joined = " ".join(block)
                first = numbers(re.search(r'index_1\s*\(\s*"([^)]*)"\s*\)', joined).group(1))
                second = numbers(re.search(r'index_2\s*\(\s*"([^)]*)"\s*\)', joined).group(1))
                rows = re.findall(r'"([^"]+)"', re.search(r"values\s*\((.*)\)", joined).group(1))
                tables[(cell, table)] = (first, second, [numbers(row) for row in rows])
        index += 1
    return tables


def interpolate(axis, value):
    position = 1
    while position < len(axis) - 1 and axis[position] < value:
        position += 1
    low, high = axis[position - 1], axis[position]
    return position, (value - low) / (high - low)


def lookup(table, slew, load):
    first, second, rows = table
    i, a = interpolate(first, slew)
    j, b = interpolate(second, load)
    top = rows[i - 1][j - 1] + b * (rows[i - 1][j] - rows[i - 1][j - 1])
    bottom = rows[i][j - 1] + b * (rows[i][j] - rows[i][j - 1])
    return top + a * (bottom - top)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", action="append", required=True, help="for example ss_100C_1v60")
    parser.add_argument("--slew", type=float, default=0.15, help="input slew in ns")
    parser.add_argument("--loads", default="10,15,20,25,30,40,60,80,90", help="loads in fF")
    arguments = parser.parse_args()
    root = os.environ.get("PDK_ROOT")
    if not root:
        fail("PDK_ROOT is not set")
    loads = [float(value) for value in arguments.loads.split(",")]
    for corner in arguments.corner:
        path = f"{root}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__{corner}.lib"
        if not os.path.exists(path):
            fail(f"no Liberty file {path}")
        tables = read_tables(path)
        print(f"# {corner}, input slew {arguments.slew:.3f} ns: rise delay / output slew in ns at each load")
        print("cell        " + "".join(f"{load:>14.0f}fF" for load in loads))
        for cell in CELLS:
            if (cell, "cell_rise") not in tables or (cell, "rise_transition") not in tables:
                fail(f"{cell} has no rising clock arc in {path}")
            figures = [f"{lookup(tables[(cell, 'cell_rise')], arguments.slew, load / 1000):7.3f}/"
                       f"{lookup(tables[(cell, 'rise_transition')], arguments.slew, load / 1000):.3f}"
                       for load in loads]
            print(f"{cell:<12}" + "".join(f"{figure:>16}" for figure in figures))
        print()


if __name__ == "__main__":
    main()
