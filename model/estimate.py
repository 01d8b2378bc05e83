"""Throughput estimate of the reference frame from the anchor rule and a simple tile cycle model."""

import sys
from collections import Counter

from frames import reference_case
from wrp_model import (BOX_SETUP, LANES, MEMORY_LATENCY, PIPELINE, SCHEDULER_FLOOR, fetch_beats,
                       frame_cycles, run_frame)

SKEW_THRESHOLD = 0.85


def main():
    case, _, _ = reference_case()
    tiles = run_frame(case.config, case.mesh, case.eye)
    groups = [cycles for tile in tiles for cycles in tile.groups]
    pixels = len(groups) * LANES
    extra = sum(cycles - 1 for cycles in groups)
    split = sum(cycles > 1 for cycles in groups)
    stepper = sum(groups)
    total = frame_cycles(tiles)
    figure = pixels / (LANES * total)

    # per region and per tile bound
    by_region = Counter()
    extra_by_region = Counter()
    for tile in tiles:
        by_region[tile.region] += len(tile.groups)
        extra_by_region[tile.region] += sum(c - 1 for c in tile.groups)
    bound = Counter()
    for t, tile in enumerate(tiles):
        following = fetch_beats(tiles[t + 1]) if t + 1 < len(tiles) else 0
        terms = {"floor": SCHEDULER_FLOOR, "fetch": following, "stepper": sum(tile.groups)}
        bound[max(terms, key=terms.get)] += 1
    histogram = Counter(groups)

    print("DR-03 reference frame estimate")
    print(f"  groups                          {len(groups)}")
    print(f"  groups taking more than 1 cycle {split} ({100 * split / len(groups):.1f} %)")
    print(f"  second and further cycles       {extra} ({100 * extra / len(groups):.1f} % of groups)")
    print(f"  cycles per group histogram      {dict(sorted(histogram.items()))}")
    for region, name in enumerate(("fovea", "mid", "periphery")):
        print(f"  {name:10s} groups {by_region[region]:6d}  extra cycles {extra_by_region[region]:6d}"
              f" ({100 * extra_by_region[region] / max(by_region[region], 1):.1f} %)")
    print(f"  stepper cycles                  {stepper}")
    print(f"  stepper-only figure             {pixels / (LANES * stepper):.3f}")
    print(f"  tiles bound by                  {dict(bound)}")
    print(f"  largest box fetch               {max(fetch_beats(tile) for tile in tiles)} beats")
    print(f"  start latency                   {BOX_SETUP} + {MEMORY_LATENCY} + {fetch_beats(tiles[0])} beats,"
          f" pipeline {PIPELINE}")
    print(f"  frame cycles                    {total}")
    print(f"  FIGURE pixels_per_lane_cycle    {figure:.3f}")
    if figure < SKEW_THRESHOLD:
        print(f"  *** WARNING: {figure:.3f} is under {SKEW_THRESHOLD}: the stepper needs lane skew ***")
    return 0


if __name__ == "__main__":
    sys.exit(main())
