"""Self-checks of the reference model."""

import random
import sys
from fractions import Fraction

import wrp_model
from frames import gaze_case, small_case
from wrp_model import (Box, EyeConfig, FrameConfig, MESH_FIELDS, bilinear, box_bursts, c2, cell_index, choose_box,
                       field_range, footprint, group_schedule, pack_cell, pixel_coord, plane_box,
                       register_writes, run_frame, source_word, stream_beats, tile_params, unpack_cell, wrap)

PLANES = ((800, 400), (400, 200), (200, 100))


def random_cell(rng):
    return {name: rng.randint(*field_range(name)) for name in MESH_FIELDS}


def cell_formula(cell, i, j, axis):
    names = ("U0", "UX", "UY", "UXX", "UYY", "UXY") if axis == "u" else ("V0", "VX", "VY", "VXX", "VYY", "VXY")
    origin, dx, dy, dxx, dyy, dxy = (cell[n] for n in names)
    return wrap((origin << 8) + i * dx + j * dy + c2(i) * dxx + c2(j) * dyy + i * j * dxy)


def walk_tile(tp):
    """Forward differences in the stepper's order, every add wrapped to 35 bits."""
    coords = []
    row_u, row_v = tp.u, tp.v
    row_du, row_dv = tp.ux, tp.vx
    down_u, down_v = tp.uy, tp.vy
    for b in range(16):
        u, v, du, dv = row_u, row_v, row_du, row_dv
        row = []
        for a in range(32):
            row.append((u, v))
            u, v = wrap(u + du), wrap(v + dv)
            du, dv = wrap(du + tp.uxx), wrap(dv + tp.vxx)
        coords.append(row)
        row_u, row_v = wrap(row_u + down_u), wrap(row_v + down_v)
        row_du, row_dv = wrap(row_du + tp.uxy), wrap(row_dv + tp.vxy)
        down_u, down_v = wrap(down_u + tp.uyy), wrap(down_v + tp.vyy)
    return coords


# Checks

def check_polynomial(params=tile_params, cells=200):
    rng = random.Random(1)
    for _ in range(cells):
        cell = random_cell(rng)
        for ox, oy in ((0, 0), (32, 0), (0, 16), (32, 16)):
            tp = params(cell, ox, oy)
            walked = walk_tile(tp)
            for b in range(16):
                for a in range(32):
                    expected = (cell_formula(cell, ox + a, oy + b, "u"), cell_formula(cell, ox + a, oy + b, "v"))
                    assert walked[b][a] == expected, f"cell {cell} pixel ({ox + a}, {oy + b})"
                    assert pixel_coord(tp, a, b) == expected, f"cell {cell} pixel ({ox + a}, {oy + b})"


def check_bilinear(filter=bilinear):
    rng = random.Random(2)
    sets = [(1023, 1023, 1023, 1023), (0, 0, 0, 0), (1023, 0, 0, 1023), (1, 0, 0, 0)]
    sets += [tuple(rng.randrange(1024) for _ in range(4)) for _ in range(12)]
    ties = 0
    for channel in sets:
        pixels = [p << 20 | (1023 - p) << 10 | (p ^ 0x155) for p in channel]
        for fx in range(64):
            for fy in range(64):
                result = filter(*pixels, fx, fy)
                assert result >> 30 == 0
                for shift in (20, 10, 0):
                    p00, p01, p10, p11 = ((p >> shift) & 0x3FF for p in pixels)
                    exact = Fraction((p00 * (64 - fx) + p01 * fx) * (64 - fy) + (p10 * (64 - fx) + p11 * fx) * fy, 4096)
                    expected = int(exact + Fraction(1, 2))
                    ties += exact.denominator == 2
                    assert (result >> shift) & 0x3FF == expected, f"{channel} fx {fx} fy {fy}"
    assert ties > 0
    assert filter(1, 0, 0, 0, 0, 32) == 1
    assert filter(1023, 1023, 1023, 1023, 63, 63) == 1023


def check_box(box_of=plane_box):
    def tile_box(columns, rows, region, planes=PLANES):
        saved = wrp_model.plane_box
        wrp_model.plane_box = box_of
        try:
            coords = [[(int(u * (1 << 22)), int(v * (1 << 22))) for u, v in zip(columns, rows)]]
            return choose_box(coords, region, planes)
        finally:
            wrp_model.plane_box = saved

    # right edge of plane 0
    box = tile_box([790.5, 830.0], [10.0, 10.5], 0)
    assert (box.scale, box.x0, box.width, box.y0, box.height) == (0, 790, 10, 10, 2), box
    assert footprint(830 << 22, 0, box.x0, box.width) == (9, 0, True)
    assert footprint(int(798.5 * (1 << 22)), 0, box.x0, box.width) == (8, 32, False)

    # wholly beyond the plane
    box = tile_box([900.0, 950.0], [410.0, 420.0], 0)
    assert (box.x0, box.width, box.y0, box.height) == (799, 1, 399, 1), box
    assert footprint(950 << 22, 0, box.x0, box.width) == (0, 0, True)

    # negative coordinates take column 0 with weight 0
    box = tile_box([-3.5, 20.25], [5.0, 6.0], 2)
    assert (box.x0, box.width) == (0, 7), box
    assert footprint(-(3 << 22), 2, box.x0, box.width) == (0, 0, False)

    # finest plane whose box fits, then the cut
    box = tile_box([100.0, 138.5], [50.0, 60.0], 0)
    assert (box.scale, box.width) == (0, 40), box
    box = tile_box([100.0, 139.0], [50.0, 60.0], 0)
    assert (box.scale, box.x0, box.width) == (1, 50, 21), box
    box = tile_box([10.0, 180.0], [50.0, 60.0], 0)
    assert (box.scale, box.x0, box.width, box.cut, box.full_width) == (2, 2, 40, True, 45), box
    assert footprint(180 << 22, 2, box.x0, box.width) == (39, 0, True)
    box = tile_box([10.0, 12.0], [0.0, 100.0], 1)
    assert (box.scale, box.height, box.cut) == (2, 24, True), box

    # every footprint with weight lies inside its box
    rng = random.Random(3)
    for _ in range(300):
        columns = [rng.uniform(-20, 840) for _ in range(2)]
        columns = [columns[0], columns[0] + rng.uniform(0, 90)]
        rows = [rng.uniform(-10, 420)]
        rows.append(rows[0] + rng.uniform(0, 40))
        box = tile_box(columns, rows, rng.randrange(3))
        assert 1 <= box.width <= 40 and 1 <= box.height <= 24
        for u in columns + [rng.uniform(columns[0], columns[1]) for _ in range(20)]:
            xr, fx, clamped = footprint(int(u * (1 << 22)), box.scale, box.x0, box.width)
            assert 0 <= xr <= box.width - 1
            assert fx == 0 or xr + 1 <= box.width - 1
            assert clamped or box.cut or int(max(u, 0)) >> box.scale == box.x0 + xr


def check_anchor(schedule=group_schedule):
    # the design review's negative-direction example: two cycles, not three
    lanes = [(20, 5), (19, 5), (17, 6), (16, 6)]
    assert [c[2] for c in schedule(lanes, True)] == [[2, 3], [0, 1]]
    assert len(schedule(list(reversed(lanes)), False)) == 2
    assert len(schedule([(3, 1), (4, 1), (5, 1), (8, 1)], False)) == 1
    assert len(schedule([(3, 1), (4, 1), (5, 1), (9, 1)], False)) == 2
    rng = random.Random(4)
    for _ in range(2000):
        x = rng.randrange(30)
        lanes = [(min(x + rng.randrange(4) * l, 39), 3 + rng.randrange(2)) for l in range(4)]
        negative = rng.random() < 0.5
        cycles = schedule(lanes, negative)
        served = sorted(l for _, _, s in cycles for l in s)
        assert served == [0, 1, 2, 3]
        for wx, wy, s in cycles:
            assert wx % 2 == 0 and s
            assert all(wx <= lanes[l][0] <= wx + 6 and lanes[l][1] == wy for l in s)


def check_mesh(unpack=unpack_cell):
    rng = random.Random(5)
    for _ in range(500):
        cell = random_cell(rng)
        assert unpack(pack_cell(cell, ignored_bits=rng.randrange(64))) == cell
    for name in MESH_FIELDS:
        lo, hi = field_range(name)
        for bad in (lo - 1, hi + 1):
            cell = random_cell(rng)
            cell[name] = bad
            try:
                pack_cell(cell)
            except ValueError:
                continue
            raise AssertionError(f"{name} = {bad} was packed")


def check_bursts(bursts_of=box_bursts):
    rng = random.Random(6)
    splits = 0
    for _ in range(3000):
        width = rng.randint(1, 40)
        box = Box(0, rng.randrange(800 - width), rng.randrange(380), width, rng.randint(1, 24), False, width, 0)
        base = rng.randrange(1 << 35) * 32
        stride = rng.choice((3200, 1600, 800, 4096, 4000))
        bursts = bursts_of(box, base, stride)
        c0 = box.x0 & ~7
        beats = ((box.x0 + width - 1) | 7) - c0 + 1 >> 3
        assert sum(b for _, _, b in bursts) == beats * box.height
        for yr, address, count in bursts:
            assert 1 <= count <= 6 and address % 32 == 0
            assert address >> 12 == (address + 32 * count - 1) >> 12
        splits += len(bursts) - box.height
    assert splits > 0


def decode_registers(writes):
    regs = dict(writes)
    assert len(regs) == len(writes) == 26 and min(regs) == 0x010 and max(regs) == 0x094
    eyes = []
    for e in range(2):
        mesh = regs[0x040 + 0x20 * e]
        bases = tuple(regs[0x044 + 0x20 * e + 8 * s] & ~31 | regs[0x048 + 0x20 * e + 8 * s] << 32 for s in range(3))
        rects = [regs[0x080 + 0x10 * e + 4 * k] for k in range(2)]
        rects = [tuple((r >> shift) & 63 for shift in (0, 8, 16, 24)) for r in rects]
        eyes.append(EyeConfig(mesh & 127, (mesh >> 8) & 63, bases, rects[0], rects[1]))
    return FrameConfig(regs[0x010] & 63, (regs[0x010] >> 8) & 63,
                       tuple((regs[0x020 + 4 * s] & 0xFFF, (regs[0x020 + 4 * s] >> 16) & 0xFFF) for s in range(3)),
                       tuple(regs[0x030 + 4 * s] & 0xFFFE0 for s in range(3)), tuple(eyes),
                       regs[0x014] & 15, (regs[0x014] >> 4) & 7)


def check_registers(writes_of=register_writes):
    config = FrameConfig(16, 16, PLANES, (3200, 1600, 800),
                         (EyeConfig(0, 8, (0x20000840, 0x20140420, 0x201900A0), (6, 4, 10, 12), (4, 2, 12, 14)),
                          EyeConfig(70, 2, (0x8312345640, 0x7F000FE0, 0x0100000200), (1, 0, 3, 2), (0, 0, 4, 1))),
                         0x3, 0x2)
    assert decode_registers(writes_of(config)) == config


def check_stream(beats_of=stream_beats):
    for case in (small_case()[0], gaze_case()):
        check_case_stream(case, beats_of)


def check_case_stream(case, beats_of):
    config, eye = case.config, case.config.eyes[case.eye]
    tiles = run_frame(config, case.mesh, case.eye)
    beats = beats_of(tiles, case.eye)
    assert len(beats) == 128 * config.tiles_x * config.tiles_y
    rng = random.Random(7)
    for _ in range(400):
        t = rng.randrange(len(tiles))
        tile = tiles[t]
        tx, ty = t % config.tiles_x, t // config.tiles_x
        a, b = rng.randrange(32), rng.randrange(16)
        index = cell_index(eye, tx, ty)
        cell = unpack_cell(case.mesh[2 * index: 2 * index + 2])
        i, j = 32 * (tx % 2) + a, 16 * (ty % 2) + b
        s, box = tile.box.scale, tile.box
        u, v = cell_formula(cell, i, j, "u"), cell_formula(cell, i, j, "v")
        xr = min(max(u, 0) >> (22 + s), box.x0 + box.width - 1) - box.x0
        yr = min(max(v, 0) >> (22 + s), box.y0 + box.height - 1) - box.y0
        fx = 0 if u < 0 or xr == box.width - 1 else (u >> (16 + s)) & 63
        fy = 0 if v < 0 or yr == box.height - 1 else (v >> (16 + s)) & 63

        def word(dx, dy):
            return source_word(eye.bases[s] + (box.y0 + yr + dy) * config.strides[s] + 4 * (box.x0 + xr + dx))

        expected = 0
        for shift in (20, 10, 0):
            p = [(word(dx, dy) >> shift) & 0x3FF for dy in (0, 1) for dx in (0, 1)]
            exact = Fraction((p[0] * (64 - fx) + p[1] * fx) * (64 - fy) + (p[2] * (64 - fx) + p[3] * fx) * fy, 4096)
            expected |= int(exact + Fraction(1, 2)) << shift
        last, user, data = beats[128 * t + 8 * b + a // 4]
        assert (data >> (32 * (a % 4))) & 0xFFFFFFFF == expected, f"tile {t} pixel ({a}, {b})"
        assert last == (8 * b + a // 4 == 127)
        assert user == (t == 0 and b == 0 and a < 4) | case.eye << 1 | tile.region << 2


# Wrong implementations, one per check

def params_without_mixed(cell, ox, oy):
    tp = tile_params(cell, ox, oy)
    tp.u = wrap(tp.u - ox * oy * cell["UXY"])
    return tp


def bilinear_ties_down(p00, p01, p10, p11, fx, fy):
    result = 0
    for shift in (20, 10, 0):
        c = [(p >> shift) & 0x3FF for p in (p00, p01, p10, p11)]
        v = (c[0] * (64 - fx) + c[1] * fx) * (64 - fy) + (c[2] * (64 - fx) + c[3] * fx) * fy
        result |= ((v + 2047) >> 12) << shift
    return result


def box_without_edge_clamp(xmin, xmax, ymin, ymax, scale, plane_w, plane_h):
    bx0 = min(xmin >> scale, plane_w - 1)
    by0 = min(ymin >> scale, plane_h - 1)
    return bx0, by0, (xmax >> scale) + 2 - bx0, min((ymax >> scale) + 1, plane_h - 1) - by0 + 1


def schedule_first_lane(lanes, negative):
    return group_schedule(lanes, False)


def unpack_unsigned(words):
    cell = unpack_cell(words)
    for name, (_, _, width, signed) in MESH_FIELDS.items():
        if signed and cell[name] < 0:
            cell[name] += 1 << width
    return cell


def writes_without_high_base(config):
    high = (0x048, 0x050, 0x058, 0x068, 0x070, 0x078)
    return [(a, 0 if a in high else d) for a, d in register_writes(config)]


def beats_lanes_reversed(tiles, eye):
    reverse = []
    for last, user, data in stream_beats(tiles, eye):
        lanes = [(data >> (32 * l)) & 0xFFFFFFFF for l in range(4)]
        reverse.append((last, user, sum(p << (32 * (3 - l)) for l, p in enumerate(lanes))))
    return reverse


def bursts_unsplit(box, base, stride):
    c0 = box.x0 & ~7
    beats = ((box.x0 + box.width - 1) | 7) - c0 + 1 >> 3
    return [(yr, base + (box.y0 + yr) * stride + 4 * c0, beats) for yr in range(box.height)]


# With --mutants every check runs once against its wrong implementation and must fail there.
CHECKS = [
    (check_polynomial, {"params": params_without_mixed, "cells": 20}),
    (check_bilinear, {"filter": bilinear_ties_down}),
    (check_box, {"box_of": box_without_edge_clamp}),
    (check_anchor, {"schedule": schedule_first_lane}),
    (check_mesh, {"unpack": unpack_unsigned}),
    (check_bursts, {"bursts_of": bursts_unsplit}),
    (check_registers, {"writes_of": writes_without_high_base}),
    (check_stream, {"beats_of": beats_lanes_reversed}),
]


def main(argv):
    mutants = "--mutants" in argv
    failures = 0
    for check, wrong in CHECKS:
        try:
            check(**wrong) if mutants else check()
            failed = False
            detail = ""
        except AssertionError as error:
            failed = True
            detail = str(error)[:100]
        if mutants:
            print(f"{check.__name__:18s} {'FAILS on the wrong model, as it must' if failed else 'PASSES a wrong model'}"
                  f"  {detail}")
            failures += not failed
        else:
            print(f"{check.__name__:18s} {'FAIL ' + detail if failed else 'pass'}")
            failures += failed
    print("model checks", "FAILED" if failures else "passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
