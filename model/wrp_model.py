"""Bit-exact reference model of the wrp warp resampler."""

from dataclasses import dataclass, field

TILE_W = 32
TILE_H = 16
LANES = 4
GROUPS_PER_ROW = TILE_W // LANES
BOX_W_MAX = 40
BOX_H_MAX = 24
MESH_WORDS = 256
COORD_BITS = 35
FRACTION_BITS = 22

MESH_FIELDS = {
    # name: (word, low bit, width, signed)
    "U0": (0, 0, 26, False),
    "V0": (0, 32, 26, False),
    "UXX": (0, 64, 16, True),
    "VXX": (0, 80, 16, True),
    "UYY": (0, 96, 16, True),
    "VYY": (0, 112, 16, True),
    "UX": (1, 0, 25, True),
    "VX": (1, 25, 25, True),
    "UY": (1, 50, 25, True),
    "VY": (1, 75, 25, True),
    "UXY": (1, 100, 14, True),
    "VXY": (1, 114, 14, True),
}


def wrap(value, bits=COORD_BITS):
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def field_range(name):
    _, _, width, signed = MESH_FIELDS[name]
    if signed:
        return -(1 << (width - 1)), (1 << (width - 1)) - 1
    return 0, (1 << width) - 1


def c2(n):
    return n * (n - 1) // 2


# Mesh words

def pack_cell(cell, ignored_bits=0):
    words = [0, 0]
    for name, (word, low, width, _) in MESH_FIELDS.items():
        lo, hi = field_range(name)
        value = cell[name]
        if not lo <= value <= hi:
            raise ValueError(f"mesh field {name} = {value} outside {lo}..{hi}")
        words[word] |= (value & ((1 << width) - 1)) << low
    # bits 31:26 and 63:58 of word 0 are ignored by the block
    if ignored_bits:
        words[0] |= (ignored_bits & 0x3F) << 26
        words[0] |= (ignored_bits & 0x3F) << 58
    return words


def unpack_cell(words):
    cell = {}
    for name, (word, low, width, signed) in MESH_FIELDS.items():
        value = (words[word] >> low) & ((1 << width) - 1)
        if signed and value >> (width - 1):
            value -= 1 << width
        cell[name] = value
    return cell


# Tile parameters

@dataclass
class TileParams:
    u: int
    v: int
    ux: int
    vx: int
    uy: int
    vy: int
    uxx: int
    vxx: int
    uyy: int
    vyy: int
    uxy: int
    vxy: int

    @property
    def negative(self):
        return self.ux < 0


def tile_params(cell, ox, oy):
    u0 = cell["U0"] << 8
    v0 = cell["V0"] << 8
    ut = u0 + ox * cell["UX"] + oy * cell["UY"] + c2(ox) * cell["UXX"] + c2(oy) * cell["UYY"] + ox * oy * cell["UXY"]
    vt = v0 + ox * cell["VX"] + oy * cell["VY"] + c2(ox) * cell["VXX"] + c2(oy) * cell["VYY"] + ox * oy * cell["VXY"]
    uxt = cell["UX"] + ox * cell["UXX"] + oy * cell["UXY"]
    vxt = cell["VX"] + ox * cell["VXX"] + oy * cell["VXY"]
    uyt = cell["UY"] + oy * cell["UYY"] + ox * cell["UXY"]
    vyt = cell["VY"] + oy * cell["VYY"] + ox * cell["VXY"]
    return TileParams(wrap(ut), wrap(vt), wrap(uxt), wrap(vxt), wrap(uyt), wrap(vyt),
                      cell["UXX"], cell["VXX"], cell["UYY"], cell["VYY"], cell["UXY"], cell["VXY"])


def pixel_coord(tp, a, b):
    u = tp.u + a * tp.ux + b * tp.uy + c2(a) * tp.uxx + c2(b) * tp.uyy + a * b * tp.uxy
    v = tp.v + a * tp.vx + b * tp.vy + c2(a) * tp.vxx + c2(b) * tp.vyy + a * b * tp.vxy
    return wrap(u), wrap(v)


def tile_coords(tp):
    return [[pixel_coord(tp, a, b) for a in range(TILE_W)] for b in range(TILE_H)]


# Planes, box and footprint

def plane_position(coordinate, scale):
    p = coordinate >> scale
    if p < 0:
        return 0, 0
    return p >> FRACTION_BITS, (p >> 16) & 63


def full_column(coordinate):
    return 0 if coordinate < 0 else coordinate >> FRACTION_BITS


@dataclass
class Box:
    scale: int
    x0: int
    y0: int
    width: int
    height: int
    cut: bool
    full_width: int
    full_height: int


def plane_box(xmin, xmax, ymin, ymax, scale, plane_w, plane_h):
    bx0 = min(xmin >> scale, plane_w - 1)
    bx1 = min((xmax >> scale) + 1, plane_w - 1)
    by0 = min(ymin >> scale, plane_h - 1)
    by1 = min((ymax >> scale) + 1, plane_h - 1)
    return bx0, by0, bx1 - bx0 + 1, by1 - by0 + 1


def choose_box(coords, region, plane_sizes):
    columns = [full_column(u) for row in coords for u, _ in row]
    rows = [full_column(v) for row in coords for _, v in row]
    xmin, xmax, ymin, ymax = min(columns), max(columns), min(rows), max(rows)
    for scale in range(region, 3):
        w, h = plane_sizes[scale]
        bx0, by0, bw, bh = plane_box(xmin, xmax, ymin, ymax, scale, w, h)
        if bw <= BOX_W_MAX and bh <= BOX_H_MAX:
            return Box(scale, bx0, by0, bw, bh, False, bw, bh)
    return Box(2, bx0, by0, min(bw, BOX_W_MAX), min(bh, BOX_H_MAX), True, bw, bh)


def footprint(coordinate, scale, origin, size):
    position, weight = plane_position(coordinate, scale)
    offset = position - origin
    if offset >= size - 1:
        return size - 1, 0, True
    return offset, weight, False


# Bilinear filter

def bilinear_channel(p00, p01, p10, p11, fx, fy):
    h0 = p00 * (64 - fx) + p01 * fx
    h1 = p10 * (64 - fx) + p11 * fx
    v = h0 * (64 - fy) + h1 * fy
    return (v + 2048) >> 12


def bilinear(p00, p01, p10, p11, fx, fy):
    result = 0
    for shift in (20, 10, 0):
        channels = [(p >> shift) & 0x3FF for p in (p00, p01, p10, p11)]
        result |= bilinear_channel(*channels, fx, fy) << shift
    return result


# Stepper anchor rule

def group_schedule(lanes, negative):
    """Return the list of lane sets served in each cycle of one group."""
    unserved = list(range(len(lanes)))
    cycles = []
    while unserved:
        anchor = unserved[-1] if negative else unserved[0]
        wx = lanes[anchor][0] & ~1
        wy = lanes[anchor][1]
        served = [l for l in unserved if wx <= lanes[l][0] <= wx + 6 and lanes[l][1] == wy]
        cycles.append((wx, wy, served))
        unserved = [l for l in unserved if l not in served]
    return cycles


# Source memory

def source_word(address):
    h = ((address >> 2) * 0x9E3779B1) & 0xFFFFFFFF
    h ^= h >> 15
    h = (h * 0x85EBCA77) & 0xFFFFFFFF
    h ^= h >> 13
    return h & 0x3FFFFFFF


# Configuration

@dataclass
class EyeConfig:
    mesh_first: int
    mesh_cells_x: int
    bases: tuple
    fovea: tuple
    mid: tuple


@dataclass
class FrameConfig:
    tiles_x: int
    tiles_y: int
    plane_sizes: tuple
    strides: tuple
    eyes: tuple
    arcache: int = 0x3
    arprot: int = 0x2


def region_of(tx, ty, eye):
    x0, y0, x1, y1 = eye.fovea
    if x0 <= tx < x1 and y0 <= ty < y1:
        return 0
    x0, y0, x1, y1 = eye.mid
    if x0 <= tx < x1 and y0 <= ty < y1:
        return 1
    return 2


def cell_index(eye, tx, ty):
    return eye.mesh_first + (ty // 2) * eye.mesh_cells_x + tx // 2


def register_writes(config):
    def rect(r):
        x0, y0, x1, y1 = r
        return x0 | y0 << 8 | x1 << 16 | y1 << 24

    writes = [(0x010, config.tiles_x | config.tiles_y << 8), (0x014, config.arcache | config.arprot << 4)]
    writes += [(0x020 + 4 * s, w | h << 16) for s, (w, h) in enumerate(config.plane_sizes)]
    for s, stride in enumerate(config.strides):
        if stride % 32 or stride >= 1 << 20:
            raise ValueError(f"stride {stride} is not a 20-bit multiple of 32")
        writes.append((0x030 + 4 * s, stride))
    for e, eye in enumerate(config.eyes):
        offset = 0x020 * e
        writes.append((0x040 + offset, eye.mesh_first | eye.mesh_cells_x << 8))
        for s, base in enumerate(eye.bases):
            if base % 32 or base >= 1 << 40:
                raise ValueError(f"base {base:#x} is not a 40-bit multiple of 32")
            writes.append((0x044 + offset + 8 * s, base & 0xFFFFFFE0))
            writes.append((0x048 + offset + 8 * s, base >> 32))
    for e, eye in enumerate(config.eyes):
        writes.append((0x080 + 0x010 * e, rect(eye.fovea)))
        writes.append((0x084 + 0x010 * e, rect(eye.mid)))
    return writes


# Fetch

def box_bursts(box, base, stride):
    c0 = box.x0 & ~7
    c1 = (box.x0 + box.width - 1) | 7
    beats = (c1 - c0 + 1) // 8
    bursts = []
    for yr in range(box.height):
        start = base + (box.y0 + yr) * stride + 4 * c0
        end = start + 32 * beats
        boundary = (start | 0xFFF) + 1
        if boundary < end:
            bursts.append((yr, start, (boundary - start) // 32))
            bursts.append((yr, boundary, (end - boundary) // 32))
        else:
            bursts.append((yr, start, beats))
    return bursts


# Frame

@dataclass
class TileResult:
    tx: int
    ty: int
    region: int
    params: TileParams
    box: Box
    beats: list = field(default_factory=list)
    groups: list = field(default_factory=list)
    bursts: list = field(default_factory=list)
    clamps_x: int = 0
    clamps_y: int = 0
    negative_coords: int = 0


def run_tile(config, mesh, eye_number, tx, ty):
    eye = config.eyes[eye_number]
    index = cell_index(eye, tx, ty)
    cell = unpack_cell(mesh[2 * index: 2 * index + 2])
    params = tile_params(cell, TILE_W * (tx % 2), TILE_H * (ty % 2))
    region = region_of(tx, ty, eye)
    coords = tile_coords(params)
    box = choose_box(coords, region, config.plane_sizes)
    base = eye.bases[box.scale]
    stride = config.strides[box.scale]
    result = TileResult(tx, ty, region, params, box, bursts=box_bursts(box, base, stride))

    def pixel(xr, yr):
        return source_word(base + (box.y0 + yr) * stride + 4 * (box.x0 + xr))

    for b in range(TILE_H):
        for g in range(GROUPS_PER_ROW):
            lanes = []
            pixels = []
            for l in range(LANES):
                u, v = coords[b][LANES * g + l]
                result.negative_coords += (u < 0) + (v < 0)
                xr, fx, cx = footprint(u, box.scale, box.x0, box.width)
                yr, fy, cy = footprint(v, box.scale, box.y0, box.height)
                result.clamps_x += cx
                result.clamps_y += cy
                lanes.append((xr, yr))
                p00 = pixel(xr, yr)
                p01 = pixel(xr + 1, yr) if fx else 0
                p10 = pixel(xr, yr + 1) if fy else 0
                p11 = pixel(xr + 1, yr + 1) if fx and fy else 0
                pixels.append(bilinear(p00, p01, p10, p11, fx, fy))
            result.groups.append(len(group_schedule(lanes, params.negative)))
            data = 0
            for l, p in enumerate(pixels):
                data |= p << (32 * l)
            result.beats.append(data)
    return result


def run_frame(config, mesh, eye_number):
    tiles = []
    for ty in range(config.tiles_y):
        for tx in range(config.tiles_x):
            tiles.append(run_tile(config, mesh, eye_number, tx, ty))
    return tiles


def stream_beats(tiles, eye_number):
    beats = []
    for t, tile in enumerate(tiles):
        for k, data in enumerate(tile.beats):
            last = k == len(tile.beats) - 1
            first = t == 0 and k == 0
            user = int(first) | eye_number << 1 | tile.region << 2
            beats.append((int(last), user, data))
    return beats


# Cycle estimate

SCHEDULER_FLOOR = 128
BOX_SETUP = 128
MEMORY_LATENCY = 64
PIPELINE = 10


def fetch_beats(tile):
    return sum(beats for _, _, beats in tile.bursts)


def frame_cycles(tiles):
    """Estimated cycles from frame start to the last stream beat."""
    total = BOX_SETUP + MEMORY_LATENCY + fetch_beats(tiles[0]) + PIPELINE
    for t, tile in enumerate(tiles):
        following = fetch_beats(tiles[t + 1]) if t + 1 < len(tiles) else 0
        total += max(sum(tile.groups), following, SCHEDULER_FLOOR)
    return total
