# Break a copy of a hand-off timing model

import re
import sys


def pin_span(lines, pin):
    """First and last line of one pin group."""
    start = next(i for i, line in enumerate(lines) if line.strip() == f'pin("{pin}") {{')
    depth = 0
    for end in range(start, len(lines)):
        depth += lines[end].count("{") - lines[end].count("}")
        if depth == 0:
            return start, end
    raise ValueError(f"pin {pin} is not closed")


def shift_setup(lines, pin, step):
    """Add step ns to the rise setup figure of one input."""
    start, end = pin_span(lines, pin)
    in_setup = False
    for i in range(start, end):
        if "timing_type : setup_rising" in lines[i]:
            in_setup = True
        if in_setup and "rise_constraint" in lines[i]:
            value = float(re.search(r'values\("([-0-9.]+)"\)', lines[i + 1]).group(1))
            lines[i + 1] = re.sub(r'"[-0-9.]+"', f'"{value + step:.5f}"', lines[i + 1])
            return
    raise ValueError(f"pin {pin} has no rise setup figure")


def drop_arcs(lines, pin):
    """Remove every timing group of one pin."""
    start, end = pin_span(lines, pin)
    kept = lines[: start + 1]
    depth = 0
    for line in lines[start + 1 : end]:
        if depth == 0 and line.strip() == "timing() {":
            depth = 1
            continue
        if depth:
            depth += line.count("{") - line.count("}")
            continue
        kept.append(line)
    return kept + lines[end:]


source, target = sys.argv[1:3]
lines = open(source).read().split("\n")
shift_setup(lines, "mem_slot_valid", 0.02)
lines = drop_arcs(lines, "in_data[7]")
open(target, "w").write("\n".join(lines))
print(f"break_model: mem_slot_valid setup 20 ps later and in_data[7] without arcs in {target}")
