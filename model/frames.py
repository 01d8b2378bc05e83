"""Frames of the test cases: configuration and mesh of each."""

from lens import fit_mesh, reference_lens
from wrp_model import EyeConfig, FrameConfig, MESH_WORDS, pack_cell

ONE = 1 << 22

PLANE_SIZES = ((800, 400), (400, 200), (200, 100))
STRIDES = (3200, 1600, 800)

# Eye 0 stays below 4 GB. Eye 1 has planes 0 and 2 above it, so both halves of the base registers matter.
EYE0_BASES = (0x00_2000_0840, 0x00_2014_0420, 0x00_2019_00A0)
EYE1_BASES = (0x83_1234_5640, 0x00_7F00_0FE0, 0x01_0000_0200)

REFERENCE_FOVEA = (6, 4, 10, 12)
REFERENCE_MID = (4, 2, 12, 14)


def empty_mesh():
    return [0] * MESH_WORDS


def place_cells(mesh, first, cells, ignored_bits=0):
    for k, cell in enumerate(cells):
        mesh[2 * (first + k): 2 * (first + k) + 2] = pack_cell(cell, ignored_bits)
    return list(range(2 * first, 2 * (first + len(cells))))


def hand_cell(u0, v0, ux=0, vx=0, uy=0, vy=0, uxx=0, vxx=0, uyy=0, vyy=0, uxy=0, vxy=0):
    """A mesh cell from pixel values. Integers among the differences are taken as raw 2^-22 units."""
    def units(value):
        return value if isinstance(value, int) else round(value * ONE)

    cell = {"U0": round(u0 * (1 << 14)), "V0": round(v0 * (1 << 14))}
    for name, value in (("UX", ux), ("VX", vx), ("UY", uy), ("VY", vy), ("UXX", uxx), ("VXX", vxx),
                        ("UYY", uyy), ("VYY", vyy), ("UXY", uxy), ("VXY", vxy)):
        cell[name] = units(value)
    return cell


class Case:
    def __init__(self, name, eye, config, mesh, used, note):
        self.name = name
        self.eye = eye
        self.config = config
        self.mesh = mesh
        self.used = used
        self.note = note


def reference_case():
    cells, report = fit_mesh(reference_lens, 8, 8)
    mesh = empty_mesh()
    used = place_cells(mesh, 0, cells)
    config = FrameConfig(
        tiles_x=16, tiles_y=16, plane_sizes=PLANE_SIZES, strides=STRIDES,
        eyes=(EyeConfig(0, 8, EYE0_BASES, REFERENCE_FOVEA, REFERENCE_MID),
              EyeConfig(64, 8, EYE1_BASES, REFERENCE_FOVEA, REFERENCE_MID)))
    case = Case("ref", 0, config, mesh, used, "the reference frame, eye 0")
    return case, cells, report


def small_case():
    # the two cells around the reference frame's centre, on eye 1 at other cells and bases
    cells, report = fit_mesh(reference_lens, 2, 1, cell0=(3, 3))
    mesh = empty_mesh()
    used = place_cells(mesh, 70, cells)
    config = FrameConfig(
        tiles_x=4, tiles_y=2, plane_sizes=PLANE_SIZES, strides=STRIDES,
        eyes=(EyeConfig(0, 8, EYE0_BASES, REFERENCE_FOVEA, REFERENCE_MID),
              EyeConfig(70, 2, EYE1_BASES, (1, 0, 3, 2), (0, 0, 4, 1))))
    return Case("small", 1, config, mesh, used, "eye 1, 4 x 2 tiles, for resets and error runs"), report


def origins_case():
    # Tiles 0 to 7 are 40-wide plane 0 boxes. The x step is just over 38/31, so the left tile of a
    # cell starting at column N spans N to N + 38 and the right one starts at N + 39. Left origins
    # 0, 2, 4, 6 mod 8 then give right origins 7, 1, 3, 5. Tiles 8 to 11 run on plane 1 and 12 to
    # 15 on plane 2.
    ux40 = 38 * ONE // 31 + 1
    cells = [hand_cell(n, 120, ux=ux40, vx=1 / 32, vy=1.0) for n in (200, 282, 364, 446)]
    cells += [hand_cell(305, 180.5, ux=1.5, vx=-0.05, vy=1.1),
              hand_cell(406.3, 150.25, ux=1.78, vx=0.02, uy=0.03, vy=1.3),
              hand_cell(521.8, 160.75, ux=1.9, vx=0.3, uy=-0.1, vy=1.7),
              hand_cell(653.1, 140.6, ux=1.75, vx=0.1, uy=0.2, vy=1.9)]
    mesh = empty_mesh()
    # word 0 bits 31:26 and 63:58 are set here to show that they are ignored
    used = place_cells(mesh, 8, cells, ignored_bits=0x2A)
    config = FrameConfig(
        tiles_x=16, tiles_y=1, plane_sizes=PLANE_SIZES, strides=STRIDES,
        eyes=(EyeConfig(8, 8, EYE0_BASES, (0, 0, 8, 1), (8, 0, 12, 1)),
              EyeConfig(64, 8, EYE1_BASES, REFERENCE_FOVEA, REFERENCE_MID)))
    return Case("origins", 0, config, mesh, used, "every box origin column mod 8, 40-wide boxes, 4 KB crossings")


def negx_case():
    # Cell 0 runs right to left with row straddles. In cell 1 the tile x difference is positive
    # in tile (2, 0), zero in tile (2, 1) and negative in tiles (3, 0) and (3, 1).
    step = 8000
    cells = [hand_cell(640.4, 150.3, ux=-1.2, vx=0.2, uy=0.05, vy=0.9, uxx=-700, vxy=900),
             hand_cell(300.6, 200.2, ux=16 * step, vx=0.35, uy=0.2, vy=0.7, uxx=-25000, uxy=-step)]
    mesh = empty_mesh()
    used = place_cells(mesh, 100, cells)
    config = FrameConfig(
        tiles_x=4, tiles_y=2, plane_sizes=PLANE_SIZES, strides=STRIDES,
        eyes=(EyeConfig(0, 8, EYE0_BASES, REFERENCE_FOVEA, REFERENCE_MID),
              EyeConfig(100, 2, EYE1_BASES, (0, 0, 4, 2), (0, 0, 4, 2))))
    return Case("negx", 1, config, mesh, used, "negative x difference, eye 1")


def gaze_case():
    # Gaze at the bottom right. In cell (0, 0) u starts at the top of the 12.14 range and wraps
    # negative one pixel later, so tile (0, 0) has a quarter plane box wider than the plane, cut
    # to 40 x 24. Cell (1, 0) has quarter plane boxes cut in height only. Cell (0, 1) sends its
    # fovea and mid tiles to plane 2. Cell (1, 1) sends its fovea tiles to plane 1 across the
    # right and bottom edges, and its tile (3, 3) lies wholly beyond the plane.
    top = ((1 << 26) - 1) / (1 << 14)
    steep = dict(vx=3.99, vy=3.99, vxx=32767, vxy=8191)
    cells = [hand_cell(top, 20.0, ux=0.5, **steep),
             hand_cell(500.0, 20.0, ux=1.2, uy=0.1, **steep),
             hand_cell(300.0, 250.0, ux=1.9, vx=0.6, uy=0.05, vy=1.95),
             hand_cell(750.0, 374.0, ux=1.6, vx=0.1, vy=1.3, uxx=2000, vyy=1500)]
    mesh = empty_mesh()
    used = place_cells(mesh, 0, cells)
    sizes = ((796, 396), (398, 198), (199, 99))
    config = FrameConfig(
        tiles_x=4, tiles_y=4, plane_sizes=sizes, strides=STRIDES,
        eyes=(EyeConfig(0, 2, EYE0_BASES, (1, 2, 4, 4), (0, 1, 4, 4)),
              EyeConfig(64, 8, EYE1_BASES, REFERENCE_FOVEA, REFERENCE_MID)))
    return Case("gaze", 0, config, mesh, used, "gaze at the bottom right, plane fallback, edges and cuts")


def wide_case():
    # The widest frame, 32 x 1 tiles on 16 mesh cells of one plain affine map, with the fovea
    # and mid ring ending at the frame's right edge.
    cells = [hand_cell(12.3 + 48.5 * k, 150.2 + 2.1 * k, ux=0.76, vx=0.03, uy=0.02, vy=0.95) for k in range(16)]
    mesh = empty_mesh()
    used = place_cells(mesh, 96, cells)
    config = FrameConfig(
        tiles_x=32, tiles_y=1, plane_sizes=PLANE_SIZES, strides=STRIDES,
        eyes=(EyeConfig(0, 8, EYE0_BASES, REFERENCE_FOVEA, REFERENCE_MID),
              EyeConfig(96, 16, EYE1_BASES, (24, 0, 32, 1), (8, 0, 32, 1))))
    return Case("wide", 1, config, mesh, used, "the widest frame, 32 tiles on 16 cells, eye 1")


def bottom_case():
    # The last row of every plane, and the quarter plane's last column. Cell 0 runs rows 370 to
    # 402: its fovea tile (0, 1) has a plane 0 box down to row 399 and its mid tile (1, 1) a
    # plane 1 box down to row 199, both with positions below them. Cell 1 is periphery on the
    # quarter plane: tile (2, 0) reaches quarter row 100, one past the last, with its pixels in
    # row 99 weighted towards the row below, and the tiles of row 1 lie wholly below the plane.
    # Tiles (3, 0) and (3, 1) reach quarter column 200, one past the last.
    cells = [hand_cell(100.0, 370.0, ux=1.0, vx=0.05, vy=1.0),
             hand_cell(740.0, 392.3, ux=1.0, vx=0.02, vy=0.5)]
    mesh = empty_mesh()
    used = place_cells(mesh, 40, cells)
    config = FrameConfig(
        tiles_x=4, tiles_y=2, plane_sizes=PLANE_SIZES, strides=STRIDES,
        eyes=(EyeConfig(40, 2, EYE0_BASES, (0, 0, 1, 2), (0, 0, 2, 2)),
              EyeConfig(64, 8, EYE1_BASES, REFERENCE_FOVEA, REFERENCE_MID)))
    return Case("bottom", 0, config, mesh, used, "the last row of every plane, the quarter plane's last column, eye 0")
