#!/usr/bin/env python3
import argparse
import dataclasses
import pathlib
import re
import sys

import numpy as np

WIDTH = 256
BANDS = 12
MAX_CELL_ROWS = 480
CELL_COLUMNS = WIDTH // 4
CENSUS_LAG = 2 * WIDTH + 2
PACKAGE = pathlib.Path(__file__).resolve().parent.parent / "rtl" / "eboli_pkg.sv"

OP_BEAT = 0x0
OP_WRITE = 0x1
OP_COMMIT = 0x2
OP_DRAIN = 0x3
OP_CORE_RESET = 0x4
OP_REG_RESET = 0x5
OP_END = 0xF
SEPARATOR = 0xE << 60
END_WORD = 0xF << 60


@dataclasses.dataclass(frozen=True)
class Config:
    p1: int = 8
    p2: int = 96
    uniq: int = 4
    height: int = 480
    feather: int = 3
    ramp: int = 6
    gshift: int = 2


DEFAULTS = Config()

# address, field, width of the field, clamp
REGISTERS = {
    0x010: ("p1", 8, lambda v: v),
    0x014: ("p2", 8, lambda v: min(v, 231)),
    0x018: ("uniq", 6, lambda v: v),
    0x01C: ("height", 9, lambda v: min(max(v, 1), MAX_CELL_ROWS)),
    0x020: ("feather", 3, lambda v: v),
    0x024: ("ramp", 3, lambda v: v),
    0x028: ("gshift", 2, lambda v: v),
}


class RangeError(AssertionError):
    pass


def check(condition, message):
    if not condition:
        raise RangeError(message)


def package_search_range(path=PACKAGE):
    text = pathlib.Path(path).read_text()
    found = re.search(r"localparam\s+int\s+D\s*=\s*(\d+)\s*;", text)
    if not found:
        raise SystemExit(f"no D in {path}")
    d = int(found.group(1))
    if d < 32 or d > 80 or d % 8:
        raise SystemExit(f"D = {d} in {path} is outside 32 to 80 in steps of 8")

    # the package defaults must agree with the register table
    names = {"P1_RESET": "p1", "P2_RESET": "p2", "UNIQ_RESET": "uniq", "HEIGHT_RESET": "height",
             "FEATHER_RESET": "feather", "RAMP_RESET": "ramp", "GSHIFT_RESET": "gshift"}
    for name, field in names.items():
        found = re.search(rf"{name}\s*=\s*\d+'d(\d+)\s*;", text)
        if not found or int(found.group(1)) != getattr(DEFAULTS, field):
            raise SystemExit(f"{name} in {path} differs from the register default")
    return d


# census

POPCOUNT = np.array([bin(v).count("1") for v in range(256)], dtype=np.int16)


def popcount24(values):
    return POPCOUNT[values & 255] + POPCOUNT[(values >> 8) & 255] + POPCOUNT[(values >> 16) & 255]


def census(luma):
    rows, width = luma.shape
    padded = np.zeros((rows + 4, width + 4), dtype=np.int32)
    padded[2:-2, 2:-2] = luma
    inside = np.zeros((rows + 4, width + 4), dtype=bool)
    inside[2:-2, 2:-2] = True
    centre = luma.astype(np.int32)
    code = np.zeros((rows, width), dtype=np.int64)
    bit = 0
    for dy in range(-2, 3):
        for dx in range(-2, 3):
            if dy == 0 and dx == 0:
                continue
            neighbour = padded[2 + dy:2 + dy + rows, 2 + dx:2 + dx + width]
            present = inside[2 + dy:2 + dy + rows, 2 + dx:2 + dx + width]
            code |= ((neighbour < centre) & present).astype(np.int64) << bit
            bit += 1
    return code


def gradient(luma):
    y = luma.astype(np.int32)
    left = np.concatenate([y[:, :1], y[:, :-1]], axis=1)
    right = np.concatenate([y[:, 1:], y[:, -1:]], axis=1)
    return np.abs(right - left)


def matching_cost(census_left, census_right, d):
    rows, width = census_left.shape
    cost = np.empty((rows, width, d), dtype=np.int16)
    for k in range(d):
        shifted = np.zeros_like(census_right)
        shifted[:, k:] = census_right[:, :width - k]
        cost[:, :, k] = popcount24(census_left ^ shifted)
    return cost


# paths

def step(previous, p1, p2_term):
    best = previous.copy()
    np.minimum(best[..., 1:], previous[..., :-1] + p1, out=best[..., 1:])
    np.minimum(best[..., :-1], previous[..., 1:] + p1, out=best[..., :-1])
    return np.minimum(best, p2_term[..., None])


def upper_path(cost, p1, p2, direction):
    rows, width, d = cost.shape
    path = np.empty((rows, width, d), dtype=np.int32)
    path[0] = cost[0]
    for y in range(1, rows):
        above = path[y - 1]
        source = np.empty_like(above)
        if direction == 0:
            source[:] = above
        elif direction < 0:
            source[1:] = above[:-1]
            source[0] = 0
        else:
            source[:-1] = above[1:]
            source[-1] = 0
        low = source.min(axis=1)
        path[y] = cost[y] + step(source, p1, low + p2) - low[:, None]
        if direction < 0:
            path[y, 0] = cost[y, 0]
        elif direction > 0:
            path[y, -1] = cost[y, -1]
    return path


# unshifted subtracts m(x-2) itself, the earlier recurrence, and is kept only so
# that the range check can be seen to fail
def left_path(cost, p1, p2, unshifted=False):
    rows, width, d = cost.shape
    path = np.empty((rows, width, d), dtype=np.int32)
    shift = np.zeros((rows, width), dtype=np.int32)
    minimum = np.empty((rows, width), dtype=np.int32)
    path[:, 0] = cost[:, 0]
    minimum[:, 0] = path[:, 0].min(axis=1)
    for x in range(1, width):
        if x >= 2:
            if unshifted:
                shift[:, x] = minimum[:, x - 2]
            else:
                shift[:, x] = minimum[:, x - 2] - shift[:, x - 1]
        s = shift[:, x]
        path[:, x] = cost[:, x] + step(path[:, x - 1], p1, s + p2) - s[:, None]
        minimum[:, x] = path[:, x].min(axis=1)
    return path, shift


# selection

def select(total, uniq):
    rows, width, d = total.shape
    dmin = total.argmin(axis=2)
    index = np.arange(d)
    best = np.take_along_axis(total, dmin[..., None], axis=2)[..., 0].astype(np.int64)
    near = np.abs(index[None, None, :] - dmin[..., None]) <= 1
    second = np.where(near, np.iinfo(np.int32).max, total).min(axis=2).astype(np.int64)
    valid = 16 * (second - best) >= uniq * np.maximum(best, 0)

    inner = (dmin > 0) & (dmin < d - 1)
    a = np.take_along_axis(total, np.clip(dmin - 1, 0, d - 1)[..., None], axis=2)[..., 0].astype(np.int64)
    c = np.take_along_axis(total, np.clip(dmin + 1, 0, d - 1)[..., None], axis=2)[..., 0].astype(np.int64)
    den = a + c - 2 * best
    use = inner & (den > 0)
    q = np.where(use, (8 * np.abs(a - c)) // np.where(use, den, 1), 0)
    frac = np.sign(a - c) * q
    disp = 16 * dmin.astype(np.int64) + frac
    check(np.all(q <= 8) and np.all(disp >= 0), "refinement out of range")
    check(np.all(disp <= 16 * (d - 1) + 8), "disparity above 16(D-1)+8")
    return np.where(valid, disp, 0xFFF)


# warp, blend and seam cost

def sample(view, position):
    width = view.shape[1]
    i = position >> 4
    f = position & 15
    v0 = np.take_along_axis(view, np.clip(i, 0, width - 1), axis=1)
    v1 = np.take_along_axis(view, np.clip(i + 1, 0, width - 1), axis=1)
    return (v0 * (16 - f) + v1 * f + 8) >> 4


def channels(pixels):
    return [(pixels & 0xFF).astype(np.int64), ((pixels >> 8) & 0x3F).astype(np.int64),
            ((pixels >> 14) & 0x3F).astype(np.int64)]


def warp_shift(e, seam_column, cfg):
    x = np.arange(e.shape[1], dtype=np.int64)[None, :]
    dist = np.abs(x - seam_column[:, None])
    k = np.maximum(0, 16 - ((16 * dist) >> cfg.ramp))
    return (e * k) >> 5


def warp_blend(left, right, e, seam_column, cfg, d):
    rows, width = e.shape
    x = np.arange(width, dtype=np.int64)[None, :]
    sc = seam_column[:, None]
    h = warp_shift(e, seam_column, cfg)
    check(np.all(h <= 8 * d - 4), "warp shift above 8D-4")
    t = x - sc
    a = np.clip(8 + ((16 * t) >> (cfg.feather + 1)), 0, 16)
    result = []
    for pl, pr in zip(channels(left), channels(right)):
        wl = sample(pl, 16 * x + h)
        wr = sample(pr, 16 * x - h)
        result.append((wl * (16 - a) + wr * a + 8) >> 4)
    return result[0] | (result[1] << 8) | (result[2] << 14)


# warped_toward takes the view difference from the views as the blend shifts them, the rule that the
# specification replaced, and is kept only so that a case check can show the difference
def seam_cost(left, right, e, cfg, warped_toward=None):
    rows, width = e.shape
    x = np.arange(width, dtype=np.int64)[None, :]
    hs = e >> 1 if warped_toward is None else warp_shift(e, warped_toward, cfg)
    vdiff = np.abs(sample(channels(left)[0], 16 * x + hs) - sample(channels(right)[0], 16 * x - hs))
    west = np.concatenate([e[:, :1], e[:, :-1]], axis=1)
    north = np.concatenate([e[:1], e[:-1]], axis=0)
    g = np.abs(e - west) + np.abs(e - north)
    p = vdiff + (np.minimum(g, 255) >> cfg.gshift)
    cells = p.reshape(rows // 8, 8, CELL_COLUMNS, 4).sum(axis=(1, 3))
    check(np.all(cells <= 16320), "cell cost above 16320")
    return vdiff, cells


def seam_search(cells):
    cell_rows = cells.shape[0]
    energy = np.zeros((cell_rows, CELL_COLUMNS), dtype=np.int64)
    back = np.zeros((cell_rows, CELL_COLUMNS), dtype=np.int64)
    previous = np.zeros(CELL_COLUMNS, dtype=np.int64)
    big = np.int64(1) << 40
    for r in range(cell_rows):
        west = np.concatenate([[big], previous[:-1]])
        east = np.concatenate([previous[1:], [big]])
        best = previous.copy()
        pointer = np.ones(CELL_COLUMNS, dtype=np.int64)
        take = west < best
        best = np.where(take, west, best)
        pointer = np.where(take, 0, pointer)
        take = east < best
        best = np.where(take, east, best)
        pointer = np.where(take, 2, pointer)
        energy[r] = cells[r] + best
        back[r] = pointer
        previous = energy[r]
    check(np.all(energy < (1 << 23)), "E above 23 bits")

    seam = np.zeros(cell_rows, dtype=np.int64)
    seam[-1] = int(np.argmin(energy[-1]))
    for r in range(cell_rows - 1, 0, -1):
        seam[r - 1] = seam[r] + back[r, seam[r]] - 1
    return energy, back, seam


# one band

def run_band(beats, cfg, seam_column, d, keep=False, warped_seam_cost=False):
    rows = beats.shape[0]
    left = (beats & 0xFFFFF).astype(np.int64)
    right = ((beats >> 20) & 0xFFFFF).astype(np.int64)

    census_left = census(left & 0xFF)
    census_right = census(right & 0xFF)
    cost = matching_cost(census_left, census_right, d)

    lpath, shift = left_path(cost, cfg.p1, cfg.p2)
    check(lpath.min() >= -24 and lpath.max() <= 255, f"left path {lpath.min()}..{lpath.max()}")
    check(shift.min() >= -24 and shift.max() <= 255, f"s(x) {shift.min()}..{shift.max()}")
    total = lpath.astype(np.int32)
    stats = {"left_min": int(lpath.min()), "left_max": int(lpath.max())}
    del lpath
    for direction in (-1, 0, 1):
        path = upper_path(cost, cfg.p1, cfg.p2, direction)
        check(path.min() >= 0 and path.max() <= 255, "upper path out of 8 bits")
        total += path
        del path
    check(total.min() >= -24 and total.max() <= 1020, f"path sum {total.min()}..{total.max()}")
    stats["sum_min"] = int(total.min())
    stats["sum_max"] = int(total.max())

    disp = select(total, cfg.uniq)
    e = np.where(disp == 0xFFF, 0, disp)
    stats["invalid"] = int(np.count_nonzero(disp == 0xFFF))
    pixel = warp_blend(left, right, e, seam_column, cfg, d)
    words = (disp << 20) | pixel

    vdiff, cells = seam_cost(left, right, e, cfg, seam_column if warped_seam_cost else None)
    energy, back, seam = seam_search(cells)

    debug = None
    if keep:
        debug = {"census_left": census_left, "census_right": census_right,
                 "grad": gradient(left & 0xFF), "sums": total, "disp": disp, "vdiff": vdiff,
                 "e": e, "cells": cells, "energy": energy, "back": back}
    return words, seam, stats, debug


# core and register domain

@dataclasses.dataclass
class Band:
    sequence: int
    index: int
    frame: bool
    cfg: Config
    seam_used: bool
    seam_column: np.ndarray
    beats: list = dataclasses.field(default_factory=list)
    outputs: int = 0
    seam: np.ndarray = None
    stats: dict = None
    interrupted: bool = False


class Model:
    def __init__(self, d, dump=None):
        self.d = d
        self.dump = pathlib.Path(dump) if dump else None
        self.shadow = DEFAULTS
        self.store = np.zeros((BANDS, MAX_CELL_ROWS), dtype=np.int64)
        self.expect = []
        self.bands = []
        self.inputs = 0
        self.resets = 0
        self.events = []
        self.reset_core()

    def reset_core(self):
        self.pending = DEFAULTS
        self.active = DEFAULTS
        self.flags = [False] * BANDS
        self.err_band = False
        self.err_frame = False
        self.frame_count = 0
        self.last_index = None
        self.previous_height = None
        self.current = None

    def status(self):
        index = self.last_index if self.last_index is not None else 0
        in_band = self.current is not None
        return ((self.frame_count & 0xFFFF) << 16) | (index << 4) | (int(in_band) << 3) \
            | (int(self.err_frame) << 2) | (int(self.err_band) << 1)

    def write(self, address, data):
        if address & 0xFFC == 0x008:
            if data & 1:
                self.commit((data >> 1) & 1)
            return
        register = REGISTERS.get(address & 0xFFC)
        if register is None:
            return
        field, bits, clamp = register
        value = clamp(data & ((1 << bits) - 1))
        self.shadow = dataclasses.replace(self.shadow, **{field: value})

    def commit(self, clear):
        self.pending = self.shadow
        if clear:
            self.events.append(("clear", self.err_band, self.err_frame))
            self.err_band = False
            self.err_frame = False

    def beat(self, frame_start, band_start, data):
        self.inputs += 1
        if self.current is None:
            self.start_band(frame_start, band_start)
        else:
            if band_start:
                self.err_band = True
            if frame_start:
                self.err_frame = True
        band = self.current
        band.beats.append(data)
        if len(band.beats) == band.cfg.height * 8 * WIDTH:
            self.finish_band()

    def start_band(self, frame_start, band_start):
        self.active = self.pending
        cfg = self.active
        if not band_start:
            self.err_band = True
        if frame_start:
            index = 0
        elif self.last_index is None or self.last_index == BANDS - 1:
            index = 0
            self.err_frame = True
        else:
            index = self.last_index + 1
        if index == 0:
            self.frame_count = (self.frame_count + 1) & 0xFFFF
        if self.previous_height is not None and cfg.height != self.previous_height:
            self.flags = [False] * BANDS
        self.previous_height = cfg.height
        self.last_index = index

        used = self.flags[index]
        rows = cfg.height * 8
        if used:
            column = np.repeat(4 * self.store[index, :cfg.height] + 2, 8)
        else:
            column = np.full(rows, 128, dtype=np.int64)
        self.current = Band(len(self.bands), index, index == 0, cfg, used, column)
        self.bands.append(self.current)

    def emit(self, band, words, count):
        for k in range(count):
            first = k == 0
            marker = (int(first and band.frame) << 33) | (int(first) << 32)
            self.expect.append(marker | int(words.flat[k]))
        band.outputs = count

    def finish_band(self):
        band = self.current
        rows = band.cfg.height * 8
        beats = np.array(band.beats, dtype=np.int64).reshape(rows, WIDTH)
        words, seam, stats, debug = run_band(beats, band.cfg, band.seam_column, self.d, self.dump is not None)
        self.emit(band, words, rows * WIDTH)
        band.seam = seam
        band.stats = stats

        # traceback latches its band's height and index at the last cell row
        self.store[band.index, :band.cfg.height] = seam
        tail = (-band.cfg.height) % 8
        self.store[band.index, band.cfg.height:band.cfg.height + tail] = 0
        if band.cfg.height == self.active.height:
            self.flags[band.index] = True
        if debug is not None:
            self.write_dump(band, beats, words, seam, debug)
        self.current = None

    def core_reset(self):
        band = self.current
        if band is not None:
            # only outputs whose whole census and warp window arrived are defined
            rows = band.cfg.height * 8
            received = len(band.beats)
            beats = np.zeros(rows * WIDTH, dtype=np.int64)
            beats[:received] = band.beats
            words, _, stats, _ = run_band(beats.reshape(rows, WIDTH), band.cfg, band.seam_column, self.d)
            self.emit(band, words, max(0, received - CENSUS_LAG))
            band.stats = stats
            band.interrupted = True
        self.expect.append(SEPARATOR)
        self.resets += 1
        self.reset_core()

    # a COMMIT acknowledged in the first cycle of the reset reaches the core with the shadow values
    def reg_reset(self, commit=False):
        if commit:
            self.pending = self.shadow
        self.shadow = DEFAULTS

    def run(self, words):
        for word in words:
            op = word >> 60
            if op == OP_BEAT:
                self.beat((word >> 41) & 1, (word >> 40) & 1, word & ((1 << 40) - 1))
            elif op == OP_WRITE:
                self.write((word >> 32) & 0xFFF, word & 0xFFFFFFFF)
            elif op == OP_COMMIT:
                self.commit(word & 1)
            elif op == OP_DRAIN:
                if self.current is not None:
                    raise SystemExit("drain inside a band: its outputs can never all arrive")
            elif op == OP_CORE_RESET:
                self.core_reset()
            elif op == OP_REG_RESET:
                self.reg_reset((word >> 8) & 1)
            elif op == OP_END:
                break
            else:
                raise SystemExit(f"unknown opcode in {word:016X}")
        else:
            raise SystemExit("stimulus has no end word")
        if self.current is not None:
            raise SystemExit("stimulus ends inside a band")
        self.expect.append(END_WORD)

    def write_dump(self, band, beats, words, seam, debug):
        folder = self.dump / f"band{band.sequence:03d}"
        folder.mkdir(parents=True, exist_ok=True)
        rows = beats.shape[0]
        ys, xs = np.divmod(np.arange(rows * WIDTH), WIDTH)
        cl = debug["census_left"].ravel()
        cr = debug["census_right"].ravel()
        grad = debug["grad"].ravel()
        with open(folder / "census.txt", "w") as out:
            for x, y, a, b, g in zip(xs, ys, cl, cr, grad):
                out.write(f"{x} {y} {a:06x} {b:06x} {g:02x}\n")
        sums = debug["sums"].reshape(rows * WIDTH, -1)
        with open(folder / "sums.txt", "w") as out:
            for x, y, s in zip(xs, ys, sums):
                out.write(f"{x} {y} " + " ".join(str(v) for v in s) + "\n")
        with open(folder / "disp.txt", "w") as out:
            for x, y, v in zip(xs, ys, debug["disp"].ravel()):
                out.write(f"{x} {y} {v:03x}\n")
        with open(folder / "view.txt", "w") as out:
            for x, y, v, e in zip(xs, ys, debug["vdiff"].ravel(), debug["e"].ravel()):
                out.write(f"{x} {y} {v} {e}\n")
        with open(folder / "cells.txt", "w") as out:
            cells, energy, back = debug["cells"], debug["energy"], debug["back"]
            for r in range(cells.shape[0]):
                for c in range(CELL_COLUMNS):
                    out.write(f"{r} {c} {cells[r, c]} {energy[r, c]} {back[r, c]}\n")
        with open(folder / "seam.txt", "w") as out:
            for r, c in enumerate(seam):
                out.write(f"{band.index} {r} {c}\n")
        with open(folder / "out.txt", "w") as out:
            for w in words.ravel():
                out.write(f"{w:08x}\n")


def read_hex(path):
    words = []
    for line in pathlib.Path(path).read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("//"):
            continue
        words.append(int(line, 16))
    return words


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stim")
    parser.add_argument("--dump", metavar="DIR")
    parser.add_argument("--expect", metavar="FILE", help="write the expected output words")
    parser.add_argument("--compare", metavar="FILE", help="compare against an expect.hex")
    parser.add_argument("--package", default=PACKAGE)
    args = parser.parse_args()

    model = Model(package_search_range(args.package), args.dump)
    model.run(read_hex(args.stim))
    if args.expect:
        pathlib.Path(args.expect).write_text("".join(f"{w:016X}\n" for w in model.expect))
    print(f"bands {len(model.bands)} inputs {model.inputs} outputs {len(model.expect) - model.resets - 1} "
          f"status {model.status():08x}")
    if args.compare:
        if read_hex(args.compare) != model.expect:
            print(f"mismatch against {args.compare}")
            return 1
        print(f"matches {args.compare}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
