"""Reference lens of the throughput frame and the fit of mesh cells to a warp."""

import numpy as np

from wrp_model import MESH_FIELDS, field_range

CELL_W = 64
CELL_H = 32
ONE = 1 << 22

FRAME_W = 512
FRAME_H = 256
LENS_SCALE = 1.15
LENS_K = 3.7e-6
PLANE_CENTRE = (400.0, 200.0)


def reference_lens(column, row):
    """Source position of output pixel (column, row), taken at the pixel centre."""
    x = column + 0.5 - FRAME_W / 2
    y = row + 0.5 - FRAME_H / 2
    gain = LENS_SCALE * (1 + LENS_K * (x * x + y * y))
    return PLANE_CENTRE[0] + x * gain, PLANE_CENTRE[1] + y * gain


def cell_grid():
    i, j = np.meshgrid(np.arange(CELL_W, dtype=np.float64), np.arange(CELL_H, dtype=np.float64))
    return i.ravel(), j.ravel()


def design_matrix(i, j):
    return np.stack([np.ones_like(i), i, j, i * (i - 1) / 2, j * (j - 1) / 2, i * j], axis=1)


# Terms in the order of the design matrix, for u and for v
TERMS = {
    "u": ["U0", "UX", "UY", "UXX", "UYY", "UXY"],
    "v": ["V0", "VX", "VY", "VXX", "VYY", "VXY"],
}


def term_limits(name):
    lo, hi = field_range(name)
    unit = 1 << 14 if name in ("U0", "V0") else ONE
    return lo / unit, hi / unit, unit


def fit_terms(names, matrix, target):
    """Least squares with any field that overflows held at its limit and the rest refitted."""
    fixed = {}
    while True:
        free = [k for k in range(len(names)) if k not in fixed]
        rest = target - sum((matrix[:, k] * value for k, value in fixed.items()), np.zeros_like(target))
        solution, *_ = np.linalg.lstsq(matrix[:, free], rest, rcond=None)
        values = dict(fixed)
        values.update(zip(free, solution))
        over = {}
        for k in free:
            lo, hi, _ = term_limits(names[k])
            if values[k] > hi:
                over[k] = hi
            elif values[k] < lo:
                over[k] = lo
        if not over:
            break
        fixed.update(over)
    fields = {}
    for k, name in enumerate(names):
        lo, hi, unit = term_limits(name)
        fields[name] = int(min(max(round(values[k] * unit), lo * unit), hi * unit))
    return fields, sorted(names[k] for k in fixed)


def fit_cell(warp, column0, row0):
    """Fit one mesh cell whose origin is output pixel (column0, row0)."""
    i, j = cell_grid()
    u, v = warp(column0 + i, row0 + j)
    matrix = design_matrix(i, j)
    cell = {}
    saturated = []
    for axis, target in (("u", u), ("v", v)):
        fields, held = fit_terms(TERMS[axis], matrix, np.asarray(target, dtype=np.float64))
        cell.update(fields)
        saturated += held
    return cell, saturated


def cell_values(cell, axis):
    """Exact source coordinates of every pixel of the cell, in pixels."""
    names = TERMS[axis]
    i, j = cell_grid()
    i = i.astype(np.int64)
    j = j.astype(np.int64)
    value = (cell[names[0]] << 8) + i * cell[names[1]] + j * cell[names[2]]
    value += (i * (i - 1) // 2) * cell[names[3]] + (j * (j - 1) // 2) * cell[names[4]] + i * j * cell[names[5]]
    return value / ONE


def fit_error(cell, warp, column0, row0):
    i, j = cell_grid()
    u, v = warp(column0 + i, row0 + j)
    return float(np.max(np.abs(cell_values(cell, "u") - u))), float(np.max(np.abs(cell_values(cell, "v") - v)))


def fit_mesh(warp, cells_x, cells_y, cell0=(0, 0)):
    """Fit cells_x x cells_y cells, starting at cell cell0 of the warp's output frame."""
    cells = []
    report = []
    for cy in range(cells_y):
        for cx in range(cells_x):
            column0 = CELL_W * (cell0[0] + cx)
            row0 = CELL_H * (cell0[1] + cy)
            cell, saturated = fit_cell(warp, column0, row0)
            error = fit_error(cell, warp, column0, row0)
            cells.append(cell)
            report.append(((cell0[0] + cx, cell0[1] + cy), error, saturated))
    return cells, report


def field_margins(cells):
    """Largest magnitude of each field over the cells, as a fraction of its range."""
    margins = {}
    for name in MESH_FIELDS:
        lo, hi = field_range(name)
        peak = max(abs(cell[name]) for cell in cells)
        margins[name] = (peak, peak / (hi if peak >= 0 else -lo))
    return margins
