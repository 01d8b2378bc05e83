"""Write the test case folders tests/cases/<name>/ and print what each case covers."""

import sys
from collections import Counter
import os
from pathlib import Path

from frames import bottom_case, gaze_case, negx_case, origins_case, reference_case, small_case, wide_case
from lens import field_margins
from wrp_model import (LANES, fetch_beats, frame_cycles, group_schedule, register_writes, run_frame,
                       stream_beats, tile_coords, footprint, unpack_cell)

CASES_DIR = Path(os.environ.get("WRP_CASES_DIR", Path(__file__).resolve().parent.parent / "tests" / "cases"))


def ahb_lines(case):
    lines = [f"{address:04X}{data:08X}" for address, data in register_writes(case.config)]
    for word in case.used:
        for part in range(4):
            data = (case.mesh[word] >> (32 * part)) & 0xFFFFFFFF
            lines.append(f"{0x1000 + 16 * word + 4 * part:04X}{data:08X}")
    lines.append(f"{0x000:04X}{1:08X}")
    lines.append("F" * 12)
    return lines


def write_case(case, tiles):
    folder = CASES_DIR / case.name
    folder.mkdir(parents=True, exist_ok=True)
    beats = stream_beats(tiles, case.eye)
    groups = [cycles for tile in tiles for cycles in tile.groups]
    (folder / "ahb.hex").write_text("\n".join(ahb_lines(case)) + "\n")
    frame = [case.eye, len(beats), frame_cycles(tiles), len(tiles)]
    (folder / "frame.hex").write_text("".join(f"{value:08X}\n" for value in frame))
    (folder / "expect.hex").write_text("".join(f"{last:01X}{user:01X}{data:032X}\n" for last, user, data in beats))
    (folder / "groups.hex").write_text("".join(f"{cycles:X}\n" for cycles in groups))


def first_lane_cycles(tile):
    """Cycles the tile's groups would take if the anchor were always the first unserved lane."""
    coords = tile_coords(tile.params)
    box = tile.box
    total = 0
    for b in range(16):
        for g in range(8):
            lanes = []
            for l in range(LANES):
                u, v = coords[b][LANES * g + l]
                lanes.append((footprint(u, box.scale, box.x0, box.width)[0],
                              footprint(v, box.scale, box.y0, box.height)[0]))
            total += len(group_schedule(lanes, False))
    return total


def coverage(case, tiles):
    def listing(values):
        return " ".join(str(v) for v in sorted(set(values)))

    print(f"{case.name}: {case.note}")
    print(f"  tiles {len(tiles)}, beats {128 * len(tiles)}, estimated cycles {frame_cycles(tiles)}")
    print(f"  region -> plane          {dict(sorted(Counter((t.region, t.box.scale) for t in tiles).items()))}")
    for scale in range(3):
        boxes = [t.box for t in tiles if t.box.scale == scale]
        if not boxes:
            continue
        print(f"  plane {scale}: origins mod 8 {{{listing(b.x0 % 8 for b in boxes)}}}"
              f"  widths {{{listing(b.width for b in boxes)}}}  heights {{{listing(b.height for b in boxes)}}}")
    forty = [t.box.x0 % 8 for t in tiles if t.box.width == 40]
    print(f"  40-wide boxes at origins mod 8 {{{listing(forty)}}}")
    carried = [t for t in tiles if t.box.x0 % 2 and (t.box.x0 + t.box.width - 1) % 8 == 7]
    print(f"  odd origin, last column 7 mod 8 (lone carried word): {len(carried)} tiles")
    cuts = [(t.tx, t.ty, t.box.full_width, t.box.full_height, t.box.width, t.box.height) for t in tiles if t.box.cut]
    print(f"  cut boxes (tx, ty, full w x h -> w x h): {cuts}")
    fallbacks = [(t.tx, t.ty, t.region, t.box.scale) for t in tiles if t.box.scale != t.region]
    print(f"  plane fallbacks (tx, ty, region, plane): {fallbacks}")
    single = [(t.tx, t.ty, t.box.width, t.box.height) for t in tiles if t.box.width == 1 or t.box.height == 1]
    print(f"  one-column or one-row boxes: {single}")
    print(f"  clamped footprints x {sum(t.clamps_x for t in tiles)}, y {sum(t.clamps_y for t in tiles)},"
          f" negative coordinates {sum(t.negative_coords for t in tiles)}")
    bursts = [burst for t in tiles for burst in t.bursts]
    rows = sum(t.box.height for t in tiles)
    print(f"  bursts {len(bursts)}, split at 4 KB {len(bursts) - rows},"
          f" beats per row {{{listing(fetch_beats(t) // t.box.height for t in tiles)}}}")
    negative = [(t.tx, t.ty) for t in tiles if t.params.negative]
    zero = [(t.tx, t.ty) for t in tiles if t.params.ux == 0]
    print(f"  negative x direction tiles {negative}, zero x difference tiles {zero}")
    if negative:
        rule = sum(sum(t.groups) for t in tiles if t.params.negative)
        first = sum(first_lane_cycles(t) for t in tiles if t.params.negative)
        print(f"  negative tiles: {rule} cycles by the anchor rule, {first} with a first-lane anchor")
    groups = Counter(c for t in tiles for c in t.groups)
    print(f"  cycles per group {dict(sorted(groups.items()))}")


def fit_summary(name, cells, report):
    worst_u = max(report, key=lambda r: r[1][0])
    worst_v = max(report, key=lambda r: r[1][1])
    print(f"{name} mesh fit: largest error u {worst_u[1][0]:.3f} px in cell {worst_u[0]},"
          f" v {worst_v[1][1]:.3f} px in cell {worst_v[0]}")
    for position, error, held in report:
        if held:
            print(f"  cell {position}: {', '.join(held)} held at the field limit, error u {error[0]:.3f} v {error[1]:.3f} px")
    unsaturated = [r[1] for r in report if not r[2]]
    if unsaturated:
        print(f"  other cells: largest error u {max(e[0] for e in unsaturated):.3f} v {max(e[1] for e in unsaturated):.3f} px")
    margins = field_margins(cells)
    print("  peak field use: " + ", ".join(f"{n} {100 * m[1]:.0f} %" for n, m in margins.items()))


def main():
    reference, cells, report = reference_case()
    fit_summary("ref", cells, report)
    small, report = small_case()
    fit_summary("small", [unpack_cell(small.mesh[w: w + 2]) for w in small.used[::2]], report)
    for case in (reference, small, origins_case(), negx_case(), gaze_case(), wide_case(), bottom_case()):
        tiles = run_frame(case.config, case.mesh, case.eye)
        write_case(case, tiles)
        coverage(case, tiles)
    return 0


if __name__ == "__main__":
    sys.exit(main())
