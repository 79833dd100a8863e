#!/usr/bin/env python3
# Cell interleaver against a third-party statement of A/322

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import tdi_model as model

# The statement read here is the generator of drmpeg/gr-atsc3, an ATSC 3.0
# transmitter written from A/322 (tdmframemapper_cc_impl.cc, init_address).
# It is a third-party implementation, not the standard. Only its figures are
# typed in: for each address width Nd, the register bits that are XORed into
# the top of an (Nd - 1)-bit register shifting right.
STATEMENT_TAPS = {
    11: (0, 3),
    12: (0, 2),
    13: (0, 1, 4, 6),
    14: (0, 1, 4, 5, 9, 11),
    15: (0, 1, 2, 12),
}

# A/322's own example of the shift P(r) for 10,800 cells (Nd = 14), as quoted
# in a third-party survey of ATSC 3.0 sources
PRINTED_SHIFTS = (10800, (0, 8192, 4096, 2048, 10240, 6144, 1024, 9216))


def address_width(cells):
    return cells.bit_length()


def statement_basic(cells, taps):
    width = address_width(cells) - 1
    mask = (1 << width) - 1
    addresses = []
    register = 0
    for step in range(1 << (width + 1)):
        if step < 2:
            register = 0
        elif step == 2:
            register = 1
        else:
            feedback = 0
            for tap in taps[width + 1]:
                feedback ^= (register >> tap) & 1
            register = (register & mask) >> 1 | feedback << (width - 1)
        register = (register & mask) | (step % 2) << width
        if register < cells:
            addresses.append(register)
    return addresses


def statement_shifts(cells, count):
    width = address_width(cells)
    shifts = []
    counter = 0
    while len(shifts) < count:
        reversed_counter = int(format(counter, f"0{width}b")[::-1], 2)
        counter += 1
        if reversed_counter < cells:
            shifts.append(reversed_counter)
    return shifts


def statement_positions(cells, fec_block, taps):
    shift = statement_shifts(cells, fec_block + 1)[fec_block]
    return [(address + shift) % cells for address in statement_basic(cells, taps)]


def check_statement(taps):
    failures = []
    cells, printed = PRINTED_SHIFTS
    shifts = statement_shifts(cells, len(printed))
    if tuple(shifts) != printed:
        failures.append(f"P(r) for {cells} cells is {shifts}, A/322 prints {list(printed)}")
    for cells in model.ATSC_CELL_COUNTS:
        basic = statement_basic(cells, taps)
        if sorted(basic) != list(range(cells)):
            failures.append(f"the statement's L_0 for {cells} cells is not a permutation "
                            f"({len(basic)} addresses, {len(set(basic))} distinct)")
    return failures


def compare(fec_blocks):
    rows = []
    for cells in model.ATSC_CELL_COUNTS:
        for fec_block in range(fec_blocks):
            ours = model.cell_positions(cells, fec_block, True)
            theirs = statement_positions(cells, fec_block, STATEMENT_TAPS)
            agree = sum(1 for a, b in zip(ours, theirs) if a == b)
            first = next((q for q, (a, b) in enumerate(zip(ours, theirs)) if a != b), None)
            rows.append((cells, fec_block, agree, first, ours[:4], theirs[:4]))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--fec-blocks", type=int, default=3)
    parser.add_argument("--broken", action="store_true",
                        help="drop one tap of Nd = 14, which the statement's checks must catch")
    options = parser.parse_args()

    taps = dict(STATEMENT_TAPS)
    if options.broken:
        taps[14] = taps[14][:-1]

    # check the typed-in statement first
    print("compare_a322: checking the statement's figures")
    failures = check_statement(taps)
    for failure in failures:
        print(f"compare_a322: FAIL {failure}")
    if failures:
        return 1
    print(f"compare_a322: P(r) for {PRINTED_SHIFTS[0]} cells matches A/322's printed example, "
          f"and L_0 is a permutation for all {len(model.ATSC_CELL_COUNTS)} cell counts")

    # compare the reference model with it
    equal = 0
    print(f"{'cells':>6} {'block':>5} {'agree':>7}  first differing q  model L_c(0..3)  statement L_c(0..3)")
    for cells, fec_block, agree, first, ours, theirs in compare(options.fec_blocks):
        equal += agree == cells
        shown = "-" if first is None else str(first)
        print(f"{cells:>6} {fec_block:>5} {agree:>7}  {shown:>17}  {ours}  {theirs}")
    total = len(model.ATSC_CELL_COUNTS) * options.fec_blocks
    verdict = "equal" if equal == total else "differs"
    print(f"compare_a322: the model's permutation {verdict} from the statement's "
          f"({equal} of {total} FEC blocks equal)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
