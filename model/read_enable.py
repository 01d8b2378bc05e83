"""Tile-buffer bank reads per frame under finer read enables, from the anchor rule."""

import sys

from frames import gaze_case, negx_case, origins_case, reference_case, small_case, wide_case
from wrp_model import (GROUPS_PER_ROW, LANES, TILE_H, TILE_W, cell_index, choose_box, footprint,
                       group_schedule, region_of, tile_coords, tile_params, unpack_cell)

BANKS = 8
POLICIES = ("s0_read (as built)", "footprint", "weighted tap", "new word", "footprint, new word",
            "weighted tap, new word")


def word_address(half, row, pair):
    return 64 * half + (row // 2) * 5 + pair // 4


def window_words(half, wx, wy):
    """Bank word address of each bank for the window at (wx, wy)."""
    words = []
    for b in range(BANKS):
        parity, column = divmod(b, 4)
        first = wx // 2
        pair = first + (column - first) % 4
        row = wy if wy % 2 == parity else wy + 1
        words.append(word_address(half, row, pair))
    return words


def filled_words(half, box):
    words = set()
    for yr in range(box.height):
        for pair in range((box.width - 1) // 2 + 1):
            words.add((4 * (yr % 2) + pair % 4, word_address(half, yr, pair)))
    return words


def tapped_banks(wy, lanes, served):
    """Banks under the served lanes' footprints, and under their taps of nonzero weight."""
    upper = 4 * (wy % 2)
    lower = 4 - upper
    under = set()
    weighted = set()
    for l in served:
        xr, _, fx, fy = lanes[l]
        left = (xr % 8) // 2
        right = ((xr + 1) % 8) // 2
        under |= {upper + left, upper + right, lower + left, lower + right}
        weighted.add(upper + left)
        if fx:
            weighted.add(upper + right)
        if fy:
            weighted.add(lower + left)
        if fx and fy:
            weighted.add(lower + right)
    return under, weighted


def count_frame(config, mesh, eye_number):
    eye = config.eyes[eye_number]
    reads = [[0] * BANKS for _ in POLICIES]
    second_reads = [0] * len(POLICIES)
    version = {}
    held = [[None] * BANKS for _ in POLICIES]
    cycles = 0
    second_cycles = 0
    t = 0
    for ty in range(config.tiles_y):
        for tx in range(config.tiles_x):
            index = cell_index(eye, tx, ty) % 128
            cell = unpack_cell(mesh[2 * index: 2 * index + 2])
            params = tile_params(cell, TILE_W * (tx % 2), TILE_H * (ty % 2))
            coords = tile_coords(params)
            box = choose_box(coords, region_of(tx, ty, eye), config.plane_sizes)
            half = t % 2
            t += 1
            for word in filled_words(half, box):
                version[word] = version.get(word, 0) + 1

            for b in range(TILE_H):
                for g in range(GROUPS_PER_ROW):
                    lanes = []
                    for l in range(LANES):
                        u, v = coords[b][LANES * g + l]
                        xr, fx, _ = footprint(u, box.scale, box.x0, box.width)
                        yr, fy, _ = footprint(v, box.scale, box.y0, box.height)
                        lanes.append((xr, yr, fx, fy))
                    schedule = group_schedule([(xr, yr) for xr, yr, _, _ in lanes], params.negative)
                    for k, (wx, wy, served) in enumerate(schedule):
                        cycles += 1
                        second_cycles += k > 0
                        words = window_words(half, wx, wy)
                        under, weighted = tapped_banks(wy, lanes, served)
                        for bank in range(BANKS):
                            word = (bank, words[bank], version.get((bank, words[bank]), 0))
                            wanted = [True, bank in under, bank in weighted]
                            wanted += [held[p][bank] != word and wanted[p - 3] for p in range(3, 6)]
                            for p, read in enumerate(wanted):
                                if read:
                                    reads[p][bank] += 1
                                    second_reads[p] += k > 0
                                    held[p][bank] = word
    return cycles, second_cycles, reads, second_reads


def main():
    reference, _, _ = reference_case()
    cases = [reference, small_case()[0], origins_case(), negx_case(), gaze_case(), wide_case()]
    if len(sys.argv) > 1:
        cases = [case for case in cases if case.name in sys.argv[1:]]
    for case in cases:
        cycles, second_cycles, reads, second_reads = count_frame(case.config, case.mesh, case.eye)
        print(f"case {case.name}")
        print(f"READ_ENABLE s0_read_cycles {cycles}")
        print(f"READ_ENABLE second_cycles {second_cycles}")
        for p, (name, counts) in enumerate(zip(POLICIES, reads)):
            print(f"READ_ENABLE policy {p} reads {' '.join(str(n) for n in counts)} total {sum(counts)}"
                  f" second {second_reads[p]} ({name})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
