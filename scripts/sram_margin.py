#!/usr/bin/env python3
"""SRAM margin tables"""

import argparse
import os
import re
import sys

SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
OTHER_SRAM = "sram_1rw1r_32_256_8_sky130"
OTHER_CORNERS = ["TT_1p8V_25C", "SS_1p8V_25C", "FF_1p8V_25C", "TT_1p8V_100C", "TT_1p8V_0C", "TT_1p7V_25C", "TT_1p9V_25C"]
SRAM_DERATE = {"late": 1.10, "early": 0.90}
SLEW = 0.1
LOAD = 0.01
LIKE_CELLS = [
    ("dfxtp_1", "Q", "CLK"),
    ("sdfxtp_1", "Q", "CLK"),
    ("buf_2", "X", "A"),
    ("buf_4", "X", "A"),
    ("clkbuf_4", "X", "A"),
    ("inv_2", "Y", "A"),
]
CLASSES = ["read0", "read1", "address0", "data0", "mask0", "select0", "write0", "address1", "select1"]
PIN_COUNTS = {"read0": 256, "read1": 256, "address0": 72, "data0": 256, "mask0": 32,
              "select0": 8, "write0": 8, "address1": 72, "select1": 8}
LABELS = {
    "read0": "read data, port 0 (dout0)",
    "read1": "read data, port 1 (dout1)",
    "address0": "address, port 0 (addr0)",
    "data0": "data in (din0)",
    "mask0": "write mask (wmask0)",
    "select0": "select, port 0 (csb0)",
    "write0": "write enable (web0)",
    "address1": "address, port 1 (addr1)",
    "select1": "select, port 1 (csb1)",
}


def fail(message):
    print(f"sram_margin: {message}")
    print("SRAM-MARGIN FAIL")
    sys.exit(1)


# Liberty reading

def group_text(text, head):
    start = text.find(head)
    if start < 0:
        fail(f"no {head} in the Liberty file")
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[start:position + 1]
    fail(f"unbalanced braces after {head}")


def numbers(text, attribute):
    match = re.search(attribute + r'\s*\(\s*((?:"[^"]*"\s*,?\s*\\?\s*)+)\)', text)
    if not match:
        return None
    rows = re.findall(r'"([^"]*)"', match.group(1))
    return [[float(value) for value in row.split(",")] for row in rows]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return 0, 0, 0.0
    for index in range(len(axis) - 1):
        if point <= axis[index + 1] or index == len(axis) - 2:
            return index, index + 1, (point - axis[index]) / (axis[index + 1] - axis[index])


def table_value(table, slew, load):
    """Bilinear lookup of a cell_rise style table indexed by slew and load."""
    first = numbers(table, "index_1")
    second = numbers(table, "index_2")
    values = numbers(table, "values")
    if first is None or values is None:
        fail("a Liberty table without index_1 or values")
    first = first[0]
    if second is None:
        return sum(values[0]) / len(values[0]) if len(values) == 1 else values[0][0]
    second = second[0]
    low, high, weight = interpolate(first, values, slew)
    left, right, share = interpolate(second, values, load)
    top = values[low][left] * (1 - share) + values[low][right] * share
    bottom = values[high][left] * (1 - share) + values[high][right] * share
    return top * (1 - weight) + bottom * weight


def timing_groups(pin_text):
    groups = []
    for match in re.finditer(r'timing\s*\(\s*\)\s*\{', pin_text):
        groups.append(group_text(pin_text[match.start():], "timing"))
    return groups


def related(timing):
    match = re.search(r'related_pin\s*:\s*"?(\w+)"?', timing)
    return match.group(1) if match else None


def kind(timing):
    match = re.search(r'timing_type\s*:\s*"?(\w+)"?', timing)
    return match.group(1) if match else "combinational"


def arc_delay(library_text, cell, output, input_pin, slew, load, wanted=None):
    cell_text = group_text(library_text, f'cell ("{cell}")') if f'cell ("{cell}")' in library_text \
        else group_text(library_text, f"cell ({cell})")
    pin_match = re.search(r'pin\s*\(\s*"?' + re.escape(output) + r'(\[\d+:\d+\])?"?\s*\)\s*\{', cell_text)
    if not pin_match:
        fail(f"{cell} has no pin {output}")
    pin_text = group_text(cell_text[pin_match.start():], "pin")
    delays = []
    for timing in timing_groups(pin_text):
        if related(timing) != input_pin or (wanted and kind(timing) != wanted):
            continue
        for edge in ("cell_rise", "cell_fall"):
            match = re.search(edge + r'\s*\(\s*"?\w*"?\s*\)\s*\{', timing)
            if match:
                delays.append(table_value(group_text(timing[match.start():], edge), slew, load))
    if not delays:
        fail(f"{cell} has no arc from {input_pin} to {output}")
    return max(delays)


def constraint(library_text, cell, pin, clock, wanted, slew):
    cell_text = group_text(library_text, f'cell ("{cell}")')
    pin_match = re.search(r'pin\s*\(\s*"' + pin + r'"\s*\)\s*\{', cell_text)
    pin_text = group_text(cell_text[pin_match.start():], "pin")
    values = []
    for timing in timing_groups(pin_text):
        if related(timing) != clock or kind(timing) != wanted:
            continue
        for edge in ("rise_constraint", "fall_constraint"):
            match = re.search(edge + r'\s*\(\s*"?\w*"?\s*\)\s*\{', timing)
            if match:
                values.append(table_value(group_text(timing[match.start():], edge), slew, slew))
    if not values:
        fail(f"{cell} has no {wanted} check on {pin}")
    return max(values)


def ratios(arguments):
    root = os.environ.get("PDK_ROOT")
    if not root:
        fail("PDK_ROOT is not set")
    cells_dir = f"{root}/sky130A/libs.ref/sky130_fd_sc_hd/lib"
    sram_dir = f"{root}/sky130A/libs.ref/sky130_sram_macros/lib"
    text = {}
    for corner in ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"):
        path = f"{cells_dir}/sky130_fd_sc_hd__{corner}.lib"
        if not os.path.exists(path):
            fail(f"{path} is missing")
        print(f"sram_margin: reading {path}")
        text[corner] = open(path).read()
    rows = []

    # like cells at one slew and load
    for cell, output, input_pin in LIKE_CELLS:
        name = f"sky130_fd_sc_hd__{cell}"
        delay = {corner: arc_delay(text[corner], name, output, input_pin, SLEW, LOAD) for corner in text}
        rows.append(["cell", cell, f"{input_pin}->{output}", f"{delay['tt_025C_1v80']:.4f}",
                     f"{delay['ss_100C_1v60']:.4f}", f"{delay['ff_n40C_1v95']:.4f}",
                     f"{delay['ss_100C_1v60'] / delay['tt_025C_1v80']:.3f}",
                     f"{delay['ff_n40C_1v95'] / delay['tt_025C_1v80']:.3f}"])
    for wanted in ("setup_rising", "hold_rising"):
        value = {corner: constraint(text[corner], "sky130_fd_sc_hd__dfxtp_1", "D", "CLK", wanted, SLEW) for corner in text}
        rows.append(["check", "dfxtp_1", wanted, f"{value['tt_025C_1v80']:.4f}", f"{value['ss_100C_1v60']:.4f}",
                     f"{value['ff_n40C_1v95']:.4f}"])

    # the macro's own typical table
    path = f"{sram_dir}/{SRAM}_TT_1p8V_25C.lib"
    if not os.path.exists(path):
        fail(f"{path} is missing")
    sram_text = open(path).read()
    table = numbers(group_text(sram_text, "cell_rise"), "values")
    rows.append(["macro", SRAM, "TT_1p8V_25C", f"{min(min(row) for row in table):.4f}",
                 f"{max(max(row) for row in table):.4f}",
                 f"{constraint_flat(sram_text, 'setup_rising'):.4f}", f"{constraint_flat(sram_text, 'hold_rising'):.4f}"])

    # the other macro of the same compiler, characterized at several corners
    for corner in OTHER_CORNERS:
        path = f"{sram_dir}/{OTHER_SRAM}_{corner}.lib"
        if not os.path.exists(path):
            fail(f"{path} is missing")
        other = open(path).read()
        table = numbers(group_text(other, "cell_rise"), "values")
        rows.append(["other", OTHER_SRAM, corner, f"{table[0][1]:.4f}",
                     f"{constraint_flat(other, 'setup_rising'):.4f}", f"{constraint_flat(other, 'hold_rising'):.4f}"])

    with open(arguments.out, "w") as handle:
        for row in rows:
            handle.write("\t".join(row) + "\n")
            print("sram_margin: " + " ".join(row))


def constraint_flat(text, wanted):
    match = re.search(r'timing_type\s*:\s*' + wanted + r'\s*;', text)
    if not match:
        fail(f"no {wanted} check in the macro's Liberty")
    block = text[match.start():]
    values = numbers(group_text(block, "rise_constraint"), "values")
    return values[0][0]


# tables

def read_rows(path, corner):
    if not os.path.exists(path):
        fail(f"{path} is missing")
    rows = {"class": {}, "macro": {}, "step": {}}
    widths = {"layout": 5, "renamed": 3, "annotation": 5, "worst": 4, "class": 11, "macro": 5, "step": 8, "end": 2}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if fields[0] not in widths or len(fields) != widths[fields[0]] or fields[1] != corner:
            fail(f"{path}:{number}: unparsed line: {line.strip()}")
        key = fields[0]
        if key == "class":
            rows["class"][fields[2]] = fields
        elif key == "macro":
            rows["macro"].setdefault(fields[2], []).append((fields[3], number_of(fields[4], path, number)))
        elif key == "step":
            if fields[6] == "refused":
                fail(f"{path}:{number}: the timer refused the {fields[2]} derate")
            rows["step"][(fields[2], fields[6])] = (fields[3], fields[4], number_of(fields[5], path, number),
                                                    number_of(fields[7], path, number))
        else:
            rows[key] = fields
    for key in ("layout", "annotation", "worst", "end"):
        if key not in rows:
            fail(f"{path}: the {key} section is missing")
    for name in CLASSES:
        if name not in rows["class"]:
            fail(f"{path}: the {name} class is missing")
        fields = rows["class"][name]
        counts = [int(value) for value in fields[7:10]]
        if sum(counts) != PIN_COUNTS[name]:
            fail(f"{path}: the {name} class counts {sum(counts)} pins, the macros have {PIN_COUNTS[name]}")
        if fields[4] != "none":
            number_of(fields[4], path, 0)
            number_of(fields[10], path, 0)
            if len(rows["macro"].get(name, [])) == 0:
                fail(f"{path}: no macro rows for {name}")
    return rows


def number_of(text, path, line):
    try:
        return float(text)
    except ValueError:
        fail(f"{path}:{line}: '{text}' is not a number")


def read_ratios(path):
    if not os.path.exists(path):
        fail(f"{path} is missing")
    rows = {"cell": [], "check": {}, "macro": None, "other": {}}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "cell" and len(fields) == 8:
            rows["cell"].append(fields[1:3] + [number_of(value, path, number) for value in fields[3:]])
        elif fields[0] == "check" and len(fields) == 6:
            rows["check"][fields[2]] = [number_of(value, path, number) for value in fields[3:]]
        elif fields[0] == "macro" and len(fields) == 7:
            rows["macro"] = [number_of(value, path, number) for value in fields[3:]]
        elif fields[0] == "other" and len(fields) == 6:
            rows["other"][fields[2]] = [number_of(value, path, number) for value in fields[3:]]
        else:
            fail(f"{path}:{number}: unparsed line: {line.strip()}")
    if len(rows["cell"]) != len(LIKE_CELLS) or rows["macro"] is None or len(rows["check"]) != 2 \
            or len(rows["other"]) != len(OTHER_CORNERS):
        fail(f"{path}: a section of the Liberty figures is missing")
    return rows


def list_table(title, header, body):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + body:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def tables(arguments):
    slow = read_rows(arguments.slow, "slow")
    fast = read_rows(arguments.fast, "fast")
    figures = read_ratios(arguments.ratios)
    output = []
    verdicts = []

    # layout and parasitics
    layout = slow["layout"]
    print(f"sram_margin: {layout[2]} cells, {layout[4]} um2, {layout[3]} macros")
    print(f"sram_margin: worst slack of the design {slow['worst'][3]} ns setup at ss, {fast['worst'][3]} ns hold at ff")

    # slack by class and corner
    body = []
    for name in CLASSES:
        row_slow = slow["class"][name]
        row_fast = fast["class"][name]
        if row_slow[4] == "none":
            tied, unconnected = int(row_slow[8]), int(row_slow[9])
            reason = "tied to a constant" if tied else "not connected"
            body.append([LABELS[name], f"none, {tied + unconnected} pins {reason}", "", "none", ""])
            continue
        body.append([LABELS[name], f"{float(row_slow[4]):.3f}", f"``{row_slow[5]}`` to ``{row_slow[6]}``",
                     f"{float(row_fast[4]):.3f}", f"``{row_fast[5]}`` to ``{row_fast[6]}``"])
    output.append(list_table("Worst slack by arc class, func mode (ns)",
                             ["Class", "Setup at ss", "Worst path at ss", "Hold at ff", "Worst path at ff"], body))

    # by macro
    macros = [macro for macro, _ in slow["macro"]["read0"]]
    timed = [name for name in CLASSES if slow["class"][name][4] != "none"]
    body = []
    for macro in macros:
        row = [f"``{macro}``"]
        for name in timed:
            for rows in (slow, fast):
                value = dict(rows["macro"][name]).get(macro)
                row.append("-" if value is None else f"{value:.3f}")
        body.append(row)
    header = ["Macro"] + [f"{name} {corner}" for name in timed for corner in ("ss", "ff")]
    output.append(list_table("Worst slack by macro (ns), setup at ss and hold at ff", header, body))

    # tolerances
    read_slack, read_arc = float(slow["class"]["read0"][4]), float(slow["class"]["read0"][10])
    typical = read_arc / SRAM_DERATE["late"]
    low, high = figures["macro"][0], figures["macro"][1]
    if not low - 0.001 <= typical <= high + 0.001:
        fail(f"the read arc {read_arc:.4f} ns at ss is not the typical table ({low} to {high} ns) with the 10% derate")
    inputs = [name for name in timed if not name.startswith("read")]
    setup_name = min(inputs, key=lambda name: float(slow["class"][name][4]))
    hold_name = min(inputs, key=lambda name: float(fast["class"][name][4]))
    setup_slack, setup_margin = float(slow["class"][setup_name][4]), float(slow["class"][setup_name][10])
    hold_slack, hold_margin = float(fast["class"][hold_name][4]), float(fast["class"][hold_name][10])
    if abs(setup_margin - figures["macro"][2]) > 0.0005 or abs(hold_margin - figures["macro"][3]) > 0.0005:
        fail("the setup or hold figure on the worst input path is not the macro's Liberty figure")
    tolerated_setup = setup_margin + setup_slack
    tolerated_hold = hold_margin + hold_slack

    # confirm each derate of zero slack with its own run
    confirmations = {}
    for rows, step, name in ((slow, "read_zero", "read0"), (slow, "setup_zero", setup_name), (fast, "hold_zero", hold_name)):
        if (step, name) not in rows["step"]:
            fail(f"the {step} run is missing")
        kind_name, sense, derate, slack = rows["step"][(step, name)]
        if abs(slack) > 0.002:
            fail(f"the {step} run at a {kind_name} derate of {derate} left {slack:.4f} ns, not zero")
        confirmations[step] = (kind_name, sense, derate, slack)
        print(f"sram_margin: {step}: {kind_name} {sense} {derate} gives {slack:.4f} ns on {name}")

    # The read data tolerate the typical arc times the delay derate of zero slack, which
    # the read_zero runs find on the whole class (equal to read_arc + read_slack while
    # the worst read path stays the worst).
    read_multiple = float(confirmations["read_zero"][2])
    tolerated_read = typical * read_multiple

    # like cells and the other macro
    ss_ratio = max(row[5] for row in figures["cell"])
    ff_ratio = min(row[6] for row in figures["cell"])
    setup_ratio = figures["check"]["setup_rising"][1] / figures["check"]["setup_rising"][0]
    implied_read = typical * ss_ratio
    implied_setup = setup_margin * max(ss_ratio, setup_ratio)
    implied_hold = hold_margin * ff_ratio
    other = figures["other"]
    other_hot = other["TT_1p8V_100C"][0] / other["TT_1p8V_25C"][0]
    other_slow = other["SS_1p8V_25C"][0] / other["TT_1p8V_25C"][0]
    implied_hot = typical * other_hot

    body = [
        ["Read data, clock to output at ss", f"{typical:.3f} (typical at the path's load)",
         f"{tolerated_read:.3f}", f"{read_multiple:.2f} x typical, or a delay derate of "
         f"{confirmations['read_zero'][2]:.4f} on the macro", f"{implied_read:.3f}"],
        ["Inputs, setup at ss", f"{setup_margin:.3f}", f"{tolerated_setup:.3f}",
         f"{tolerated_setup / setup_margin:.2f} x typical, or a check derate of {confirmations['setup_zero'][2]:.4f} (late)",
         f"{implied_setup:.3f}"],
        ["Inputs, hold at ff", f"{hold_margin:.3f}", f"{tolerated_hold:.3f}",
         f"a check derate of {confirmations['hold_zero'][2]:.4f} (early)", f"{implied_hold:.3f}"],
    ]
    output.append(list_table("Tolerances of the block (estimates, ns)",
                             ["Figure", "Typical view", "Tolerated", "Margin", "Typical x like cells"], body))
    verdicts.append(("read data", tolerated_read, implied_read, "ss/tt of like cells"))
    verdicts.append(("input setup", tolerated_setup, implied_setup, "ss/tt of like cells"))
    verdicts.append(("read data", tolerated_read, implied_hot, f"{OTHER_SRAM} at 1.8 V 100 C over 25 C"))
    hold_open = tolerated_hold < implied_hold

    # E5: which derate moves which class
    body = []
    for rows, corner, base_side in ((slow, "ss", "setup"), (fast, "ff", "hold")):
        for name in timed:
            base = float(rows["class"][name][4])
            cells = [f"{corner} {base_side}", name, f"{base:.4f}"]
            for step in ("delay_trial", "check_trial"):
                if (step, name) not in rows["step"]:
                    fail(f"the {step} run at {corner} is missing {name}")
                kind_name, sense, derate, slack = rows["step"][(step, name)]
                cells.append(f"{slack:.4f}")
            body.append(cells)
    slow_delay = slow["step"][("delay_trial", "read0")]
    slow_check = slow["step"][("check_trial", "read0")]
    fast_delay = fast["step"][("delay_trial", "read0")]
    fast_check = fast["step"][("check_trial", "read0")]
    output.append(list_table(
        f"Slack under trial derates on the macro (ns): delay {slow_delay[1]} {slow_delay[2]:g} and check "
        f"{slow_check[1]} {slow_check[2]:g} at ss, delay {fast_delay[1]} {fast_delay[2]:g} and check "
        f"{fast_check[1]} {fast_check[2]:g} at ff",
        ["Corner", "Class", "Constraints", "Delay derate", "Check derate"], body))

    # like cells
    body = [[f"sky130_fd_sc_hd__{row[0]}", row[1], f"{row[2]:.4f}", f"{row[3]:.4f}", f"{row[4]:.4f}",
             f"{row[5]:.3f}", f"{row[6]:.3f}"] for row in figures["cell"]]
    for wanted, values in figures["check"].items():
        body.append(["sky130_fd_sc_hd__dfxtp_1", f"{wanted} D", f"{values[0]:.4f}", f"{values[1]:.4f}",
                     f"{values[2]:.4f}", f"{values[1] / values[0]:.3f}" if values[0] else "-", ""])
    output.append(list_table(f"Like cells at {SLEW} ns input slew and {LOAD * 1000:g} fF (ns)",
                             ["Cell", "Arc", "tt_025C_1v80", "ss_100C_1v60", "ff_n40C_1v95", "ss/tt", "ff/tt"], body))
    body = [[corner, f"{values[0]:.4f}", f"{values[0] / other['TT_1p8V_25C'][0]:.3f}", f"{values[1]:.4f}",
             f"{values[2]:.4f}"] for corner, values in other.items()]
    output.append(list_table(f"{OTHER_SRAM}, clock to output at 6.89 fF (ns)",
                             ["View", "Clock to output", "Over TT_1p8V_25C", "Setup", "Hold"], body))

    # verdicts
    lines = []
    for what, tolerated, implied, basis in verdicts:
        state = "covered" if tolerated >= implied else "OPEN ITEM"
        lines.append(f"{what}: tolerated {tolerated:.3f} ns against {implied:.3f} ns from {basis}: {state}")
    lines.append(f"input hold: tolerated {tolerated_hold:.3f} ns against {implied_hold:.3f} ns from ff/tt of like cells: "
                 f"{'OPEN ITEM' if hold_open else 'covered'}")
    for line in lines:
        print("sram_margin: " + line)
    title = "SRAM margin tables"
    with open(arguments.out, "w") as handle:
        handle.write(f"{title}\n{'=' * len(title)}\n\nWritten by scripts/sram_margin.sh (scripts/sram_margin.py tables). "
                     "Every figure rests on the macro's typical view and is an estimate.\n\n")
        handle.write("\n".join(output))
        handle.write("\nVerdicts\n--------\n\n" + "\n".join(f"- {line}" for line in lines) + "\n")
        handle.write(f"\nother macro slow over typical at 1.8 V 25 C: {other_slow:.3f}\n")
    print(f"sram_margin: wrote {arguments.out}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("ratios")
    command.add_argument("--out", required=True)
    command = commands.add_parser("tables")
    command.add_argument("--slow", required=True)
    command.add_argument("--fast", required=True)
    command.add_argument("--ratios", required=True)
    command.add_argument("--out", required=True)
    arguments = parser.parse_args()
    {"ratios": ratios, "tables": tables}[arguments.command](arguments)


if __name__ == "__main__":
    main()
