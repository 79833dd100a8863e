#!/usr/bin/env python3
# HTI handover stimulus

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

import tdi_model as model

SETTINGS = model.HtiSettings(cells=24, max_blocks=4, blocks=3, units=2, interleaver=True,
                             base=0x20000)
FRAMES = 8
CELL_TAG = 0xA000_0000
FILLER_TAG = 0xE000_0000


def settings_words(settings):
    return [
        (1 << 28) | 2,
        (2 << 28) | settings.cells,
        (3 << 28) | (settings.blocks << 8) | settings.max_blocks,
        (4 << 28) | (int(settings.interleaver) << 8) | settings.units,
        (5 << 28) | settings.base,
    ]


def main():
    parser = argparse.ArgumentParser(description="cells and expected release of the HTI handover case")
    parser.add_argument("--out", required=True, help="folder for the three hex files")
    options = parser.parse_args()
    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)

    # check the settings as the block will
    settings = SETTINGS
    errors = settings.errors()
    if errors:
        print(f"hti_cells: settings refused by the model: {', '.join(errors)}")
        return 1

    # number every cell by its place in the release order
    n, f = settings.cells, settings.blocks
    ti_blocks = [[[CELL_TAG | (block * n * f + column * n + q) for q in range(n)]
                  for column in range(f)]
                 for block in range(FRAMES)]

    # interleave, and number the filler of TI blocks below 0 apart
    frames = model.interleave_hti(settings, ti_blocks)
    cells = []
    for frame in frames:
        for cell in frame:
            cells.append(FILLER_TAG | len(cells) if cell is None else cell)
    released = model.hti_release(settings, ti_blocks, FRAMES)

    # write one word a line, the expected release with dm_last in bit 32
    (out / "hti_settings.hex").write_text("".join(f"{word:08x}\n" for word in settings_words(settings)))
    (out / "hti_cells.hex").write_text("".join(f"{cell:08x}\n" for cell in cells))
    (out / "hti_release.hex").write_text("".join(f"{int(last)}{cell:08x}\n" for cell, last in released))
    print(f"hti_cells: N {n}, M {settings.max_blocks}, F {f}, U {settings.units}, cell interleaver "
          f"{'on' if settings.interleaver else 'off'}, base 0x{settings.base:05x}, "
          f"{len(cells)} cells in {FRAMES} frames, {len(released)} to be released")
    return 0


if __name__ == "__main__":
    sys.exit(main())
