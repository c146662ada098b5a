#!/usr/bin/env python3
import argparse
import dataclasses
import pathlib
import shutil
import sys
import time

import numpy as np

import eboli_model as model

ROOT = pathlib.Path(__file__).resolve().parent.parent
WIDTH = model.WIDTH
ADDRESS = {"P1": 0x010, "P2": 0x014, "UNIQUENESS": 0x018, "HEIGHT": 0x01C, "FEATHER": 0x020,
           "RAMP": 0x024, "GSHIFT": 0x028}


class Stimulus:
    def __init__(self, name, purpose):
        self.name = name
        self.purpose = purpose
        self.words = []
        self.checks = []

    def write(self, register, value):
        self.words.append((model.OP_WRITE << 60) | (ADDRESS[register] << 32) | (value & 0xFFFFFFFF))

    def commit(self, clear=False):
        self.words.append((model.OP_COMMIT << 60) | int(clear))

    def drain(self):
        self.words.append(model.OP_DRAIN << 60)

    # cycles of the reset's own clock, 0 for the bench's choice
    def core_reset(self, cycles=0):
        self.words.append((model.OP_CORE_RESET << 60) | cycles)

    # with commit, a COMMIT write is raised in the cycle after the reset's first edge, and the beats that
    # follow start while the reset is low
    def reg_reset(self, cycles=0, commit=False):
        self.words.append((model.OP_REG_RESET << 60) | (int(commit) << 8) | cycles)

    def beats(self, pixels, frame=True, band=True, start=0, stop=None, markers=None):
        flat = pixels.ravel()
        stop = len(flat) if stop is None else stop
        markers = markers or {}
        for k in range(start, stop):
            frame_start, band_start = (frame, band) if k == 0 else (False, False)
            frame_start, band_start = markers.get(k, (frame_start, band_start))
            self.words.append((int(frame_start) << 41) | (int(band_start) << 40) | int(flat[k]))

    def end(self):
        self.words.append(model.OP_END << 60)


# scenes

def texture(rng, rows, width, grain, contrast, mean):
    coarse = rng.randint(-contrast, contrast + 1, size=(rows // grain + 2, width // grain + 2))
    field = np.kron(coarse, np.ones((grain, grain), dtype=np.int64))[:rows, :width]
    fine = rng.randint(-contrast // 3, contrast // 3 + 1, size=(rows, width))
    return np.clip(mean + field + fine, 0, 255)


def pack(luma, cb, cr):
    return luma.astype(np.int64) | (cb.astype(np.int64) << 8) | (cr.astype(np.int64) << 14)


# textured background plane with foreground objects in front of it
class Scene:
    def __init__(self, rng, rows, background=6, margin=96):
        width = WIDTH + margin
        self.rng = rng
        self.rows = rows
        self.background = background
        luma = texture(rng, rows, width, 6, 60, 110)
        # a low-contrast stretch leaves the matcher some doubt
        luma[:, 30:70] = 100 + (luma[:, 30:70] - 110) // 8
        self.back = (luma,
                     np.clip(20 + np.arange(width)[None, :] // 12 + rng.randint(0, 3, size=(rows, width)), 0, 63),
                     np.clip(32 + texture(rng, rows, width, 16, 12, 0) // 2, 0, 63))
        self.front = (texture(rng, rows, width, 3, 80, 150),
                      np.clip(50 + rng.randint(0, 6, size=(rows, width)), 0, 63),
                      np.clip(10 + rng.randint(0, 6, size=(rows, width)), 0, 63))

    def views(self, objects, noise=2):
        rows = self.rows
        x = np.arange(WIDTH)[None, :]
        y = np.arange(rows)[:, None]
        left = [layer[:, :WIDTH].copy() for layer in self.back]
        right = [layer[:, self.background:self.background + WIDTH].copy() for layer in self.back]
        for cx, cy, rx, ry, disparity in objects:
            inside_left = ((x - cx) / rx) ** 2 + ((y - cy) / ry) ** 2 <= 1
            inside_right = ((x + disparity - cx) / rx) ** 2 + ((y - cy) / ry) ** 2 <= 1
            inside_right = np.broadcast_to(inside_right, (rows, WIDTH))
            for k in range(3):
                front = self.front[k]
                left[k] = np.where(inside_left, front[:, :WIDTH], left[k])
                shifted = front[:, disparity:disparity + WIDTH]
                right[k] = np.where(inside_right, shifted, right[k])
        noise_left = self.rng.randint(-noise, noise + 1, size=(rows, WIDTH))
        noise_right = self.rng.randint(-noise, noise + 1, size=(rows, WIDTH))
        left[0] = np.clip(left[0] + noise_left, 0, 255)
        right[0] = np.clip(right[0] + noise_right, 0, 255)
        return pack(*left) | (pack(*right) << 20)


def scene_band(seed, rows, objects, background=6, noise=2):
    return Scene(np.random.RandomState(seed), rows, background).views(objects, noise)


def plain_band(seed, rows, shift=None):
    rng = np.random.RandomState(seed)
    shift = rng.randint(3, 20) if shift is None else shift
    cx = rng.randint(60, 200)
    return Scene(rng, rows, shift).views([(cx, rows // 2, 24, max(rows // 3, 4), shift + 12)])


# cases

def case_workload():
    s = Stimulus("workload", "two frames of one 64-row band; sustained throughput and power activity")
    s.write("HEIGHT", 8)
    s.commit()
    scene = Scene(np.random.RandomState(11), 64)
    first = scene.views([(120, 32, 34, 24, 24), (215, 12, 14, 9, 14)])
    second = scene.views([(126, 33, 34, 24, 24), (213, 12, 14, 9, 14)])
    s.beats(first, frame=True)
    s.beats(second, frame=True)
    s.drain()
    s.checks.append(lambda m: check_seams(m, [False, True]))
    s.checks.append(lambda m: check_seam_matters(m, 1, second))
    s.checks.append(check_seam_samples)
    return s


def single_band(name, purpose, cell_rows, pixels):
    s = Stimulus(name, purpose)
    s.write("HEIGHT", cell_rows)
    s.commit()
    s.beats(pixels, frame=True)
    s.drain()
    return s


def case_stalls():
    return single_band("stalls", "one 16-row band for input gaps and output back-pressure", 2,
                       scene_band(21, 16, [(90, 8, 20, 6, 18)]))


def case_band_alone():
    return single_band("band_alone", "one 8-row band that must leave completely without further input", 1,
                       scene_band(31, 8, [(160, 4, 18, 6, 16)]))


def case_frame_alone():
    s = Stimulus("frame_alone", "a frame of twelve 8-row bands that must leave without further input, "
                 "then a second frame that blends every band on its stored seam")
    s.write("HEIGHT", 1)
    s.commit()
    for frame in range(2):
        for b in range(model.BANDS):
            s.beats(plain_band(100 + 20 * frame + b, 8), frame=(b == 0))
        s.drain()
    s.checks.append(lambda m: check_seams(m, [False] * model.BANDS + [True] * model.BANDS))
    s.checks.append(check_seam_samples)
    return s


def case_commits():
    s = Stimulus("commits", "settings committed between back-to-back bands, two commits before one band start")
    s.write("HEIGHT", 0)
    s.write("P2", 40)
    s.commit()
    s.beats(plain_band(201, 8), frame=True)
    s.write("GSHIFT", 0)
    s.commit()
    s.beats(plain_band(202, 8), frame=False)
    pixels = plain_band(203, 8)
    s.beats(pixels, frame=False, stop=1024)
    s.write("FEATHER", 1)
    s.write("RAMP", 3)
    s.commit()
    s.beats(pixels, frame=False, start=1024)

    s.write("FEATHER", 6)
    s.write("UNIQUENESS", 20)
    s.commit()
    s.beats(plain_band(204, 8), frame=True)
    s.write("P1", 20)
    s.write("P2", 255)
    s.commit()
    s.beats(plain_band(205, 8), frame=False)
    s.write("GSHIFT", 3)
    s.write("RAMP", 0)
    s.commit()
    s.beats(plain_band(206, 8), frame=False)

    s.write("HEIGHT", 2)
    s.write("UNIQUENESS", 0)
    s.commit()

    # a commit three beats into a band reaches every stage group before the band-start marker does
    pixels = plain_band(207, 16)
    s.beats(pixels, frame=True, stop=3)
    for register, value in LATE_SETTINGS.items():
        s.write(register, value)
    s.commit()
    s.beats(pixels, frame=True, start=3)
    s.beats(plain_band(208, 16), frame=True)
    s.drain()
    s.checks.append(lambda m: check_seams(m, [False, False, False, True, True, True, False, True]))
    s.checks.append(lambda m: check_late_commit(m, 6, pixels))
    s.checks.append(lambda m: check_configs(m, [
        dict(height=1, p2=40, gshift=2),
        dict(gshift=0, feather=3, ramp=6),
        dict(gshift=0, feather=3, ramp=6),
        dict(feather=6, ramp=3, uniq=20, p1=8),
        dict(p1=20, p2=231),
        dict(gshift=3, ramp=0),
        dict(height=2, uniq=0, p2=231, p1=20, feather=6, ramp=0, gshift=3),
        dict(height=2, p1=5, p2=60, uniq=12, feather=2, ramp=5, gshift=1),
    ]))
    return s


LATE_SETTINGS = {"P1": 5, "P2": 60, "UNIQUENESS": 12, "FEATHER": 2, "RAMP": 5, "GSHIFT": 1}


def case_left_negative():
    s = Stimulus("left_negative", "small P2 and a noisy scene drive the left path below zero")
    s.write("HEIGHT", 2)
    s.write("P1", 2)
    s.write("P2", 4)
    s.write("UNIQUENESS", 1)
    s.commit()
    s.beats(scene_band(41, 16, [(128, 8, 40, 7, 20)], noise=24), frame=True)
    s.drain()
    s.checks.append(check_left_negative)
    return s


# A bank of backpointers is four macros of 128 cell rows. Above the rows of the last one the views are flat and
# equal, so every backpointer there points straight up and the seam above keeps any step taken below.
BACKPOINTER_MACRO_ROWS = 128


def tall_band(seed):
    rows = 8 * model.MAX_CELL_ROWS
    flat_rows = 8 * 3 * BACKPOINTER_MACRO_ROWS
    grey = pack(np.full((flat_rows, WIDTH), 100), np.full((flat_rows, WIDTH), 28), np.full((flat_rows, WIDTH), 34))
    scene = Scene(np.random.RandomState(seed), rows - flat_rows)
    lower = scene.views([(90, 300, 36, 260, 24), (190, 520, 22, 180, 14), (150, 120, 30, 90, 30)])
    return np.concatenate([grey | (grey << 20), lower])


def case_heights():
    s = Stimulus("heights", "the largest height on the reset settings and the next frame of that band, cut short by "
                 "a core reset; then one cell row, height 2 for two frames and height 4 from the next frame")
    s.beats(tall_band(311), frame=True)
    s.beats(scene_band(312, 32, [(100, 16, 40, 14, 22), (200, 10, 20, 8, 12)]), frame=True)
    s.core_reset()

    s.write("HEIGHT", 1)
    s.commit()
    s.beats(plain_band(301, 8), frame=True)
    s.write("HEIGHT", 2)
    s.commit()
    s.beats(plain_band(302, 16), frame=True)
    s.beats(plain_band(303, 16), frame=False)
    s.beats(plain_band(304, 16), frame=True)
    pixels = plain_band(305, 16)
    s.beats(pixels, frame=False, stop=2000)
    s.write("HEIGHT", 4)
    s.commit()
    s.beats(pixels, frame=False, start=2000)
    s.beats(plain_band(306, 32), frame=True)
    s.beats(plain_band(307, 32), frame=False)
    s.drain()
    s.checks.append(lambda m: check_seams(m, [False, True, False, False, False, True, True, False, False]))
    s.checks.append(lambda m: check_configs(m, [dict(height=h) for h in (480, 480, 1, 2, 2, 2, 2, 4, 4)]))
    s.checks.append(lambda m: check_last_backpointer_macro(m, 0, 1))
    return s


def case_core_reset(odd):
    name = "core_reset_odd" if odd else "core_reset_even"
    purpose = "core reset in mid-band after three commits, then a first band without in_frame_start" if odd \
        else "core reset in mid-band after two commits, then more bands"
    s = Stimulus(name, purpose)
    s.write("HEIGHT", 1)
    if not odd:
        s.write("P2", 50)
    s.commit()
    s.beats(plain_band(401, 8), frame=True)
    s.write("P2", 30) if odd else s.write("FEATHER", 1)
    s.commit()
    s.beats(plain_band(402, 8), frame=False)
    pixels = plain_band(403, 8)
    if odd:
        s.beats(pixels, frame=False, stop=700)
        s.write("RAMP", 3)
        s.commit()
        s.beats(pixels, frame=False, start=700, stop=1700)
    else:
        s.beats(pixels, frame=False, stop=1300)
    s.core_reset()

    # with no commit after the reset, the beat is offered from the first cycle after rst_n rises and the band
    # runs on the defaults (480 cell rows), so a second reset cuts it short
    if not odd:
        s.beats(plain_band(410, 8), frame=True, stop=1100)
        s.core_reset(cycles=4)

    # the shadows survive the core reset, so a bare commit restores the old settings
    if odd:
        s.write("UNIQUENESS", 10)
    s.commit()
    s.beats(plain_band(404, 8), frame=not odd)
    s.beats(plain_band(405, 8), frame=False)
    s.beats(plain_band(406, 8), frame=True)
    s.drain()
    after = dict(height=1, p2=30, ramp=3, uniq=10) if odd else dict(height=1, p2=50, feather=1)
    if odd:
        s.checks.append(lambda m: check_seams(m, [False, False, False, False, False, True]))
        s.checks.append(lambda m: check_indices(m, [0, 1, 2, 0, 1, 0]))
        s.checks.append(lambda m: check_configs(m, [{}, {}, {}, after, after, after]))
    else:
        s.checks.append(lambda m: check_seams(m, [False, False, False, False, False, False, True]))
        s.checks.append(lambda m: check_indices(m, [0, 1, 2, 0, 0, 1, 0]))
        s.checks.append(lambda m: check_configs(m, [{}, {}, {}, model.DEFAULTS.__dict__, after, after, after]))
        s.checks.append(check_default_band)
    s.checks.append(lambda m: check_status(m, err_frame=odd, err_band=False, frame_count=2))
    return s


def case_reg_reset():
    s = Stimulus("reg_reset", "register-domain resets in mid-band after one and after two commits; the settings "
                 "in force stay, a commit after the second reset carries only what was written since; a commit "
                 "acknowledged in the first cycle of a third reset reaches the band that starts during it")
    s.write("HEIGHT", 1)
    s.write("P2", 40)
    s.write("FEATHER", 2)
    s.commit()
    s.beats(plain_band(501, 8), frame=True)
    pixels = plain_band(502, 8)
    s.beats(pixels, frame=False, stop=900)
    s.write("P2", 10)
    s.beats(pixels, frame=False, start=900, stop=1000)
    s.reg_reset()
    s.write("HEIGHT", 1)
    s.beats(pixels, frame=False, start=1000)
    s.beats(plain_band(503, 8), frame=False)
    s.commit()
    s.beats(plain_band(504, 8), frame=False)

    # the core was not reset, so its handshake has seen two commits when the second reset falls
    pixels = plain_band(505, 8)
    s.beats(pixels, frame=True, stop=800)
    for register, value in DROPPED_SETTINGS.items():
        s.write(register, value)
    s.beats(pixels, frame=True, start=800, stop=1000)
    s.reg_reset(cycles=4)
    s.write("HEIGHT", 1)
    for register, value in RESET_SETTINGS.items():
        s.write(register, value)
    s.commit()
    s.beats(pixels, frame=True, start=1000)
    last = plain_band(506, 8)
    s.beats(last, frame=False)
    s.drain()

    # a commit acknowledged in the first cycle of a third reset stands, and a band starts during that reset
    for register, value in HELD_SETTINGS.items():
        s.write(register, value)
    s.reg_reset(cycles=7, commit=True)
    during = plain_band(507, 8)
    s.beats(during, frame=True)
    after = plain_band(508, 8)
    s.beats(after, frame=False)
    s.drain()
    kept = dict(height=1, p2=40, feather=2)
    fresh = dict(model.DEFAULTS.__dict__, height=1)
    written = dict(fresh, **{field(register): value for register, value in RESET_SETTINGS.items()})
    dropped = {field(register): value for register, value in DROPPED_SETTINGS.items()}
    held = dict(written, **{field(register): value for register, value in HELD_SETTINGS.items()})
    s.checks.append(lambda m: check_configs(m, [kept, kept, kept, fresh, fresh, written, held, held]))
    s.checks.append(lambda m: check_seams(m, [False, False, False, False, True, True, True, True]))
    s.checks.append(lambda m: check_settings_show(m, 5, last, fresh, dropped))
    s.checks.append(lambda m: check_reset_commit(m, 6, during, written))
    s.checks.append(lambda m: check_reset_commit(m, 7, after, written))
    return s


# written before the second register-domain reset, which must drop them, and after it
DROPPED_SETTINGS = {"P2": 20, "FEATHER": 0}
RESET_SETTINGS = {"P1": 14, "UNIQUENESS": 9, "RAMP": 4}

# written before the third register-domain reset and committed in its first cycle
HELD_SETTINGS = {"P1": 22, "RAMP": 1}


def case_errors():
    s = Stimulus("errors", "framing errors, a thirteenth band and a commit with clear")
    s.write("HEIGHT", 1)
    s.commit()
    s.beats(plain_band(601, 8), frame=True)
    s.beats(plain_band(602, 8), frame=False, band=False)
    s.beats(plain_band(603, 8), frame=False, markers={1000: (False, True)})
    s.beats(plain_band(604, 8), frame=False, markers={777: (True, False)})
    for b in range(4, model.BANDS):
        s.beats(plain_band(600 + b + 1, 8), frame=False)
    s.beats(plain_band(613, 8), frame=False)
    s.commit(clear=True)
    s.beats(plain_band(614, 8), frame=False, markers={500: (False, True)})
    s.drain()
    s.checks.append(lambda m: check_indices(m, list(range(12)) + [0, 1]))
    s.checks.append(lambda m: check_clear(m, True, True))
    s.checks.append(lambda m: check_status(m, err_band=True, err_frame=False, frame_count=2))
    return s


def case_tall():
    s = Stimulus("tall", "two frames of one band at the largest height with the reset settings; the second blends "
                 "on the first one's seam, whose rows 384 to 479 come from the last backpointer macro of a bank")
    scene = Scene(np.random.RandomState(701), 3840)
    first = scene.views([(100, 1900, 40, 1500, 26), (200, 600, 20, 300, 12), (60, 3500, 30, 260, 20)])
    second = scene.views([(104, 1904, 40, 1500, 26), (198, 600, 20, 300, 12), (64, 3500, 30, 260, 20)])
    s.beats(first, frame=True)
    s.beats(second, frame=True)
    s.drain()
    s.checks.append(lambda m: check_seams(m, [False, True]))
    s.checks.append(lambda m: check_seam_matters(m, 1, second))
    s.checks.append(lambda m: check_low_seam_matters(m, 1, second, 384))
    return s


def case_tall_bank1():
    s = Stimulus("tall_bank1", "a band of one cell row, then two frames of one band at the largest height; the "
                 "last blends on the seam of the one before, whose rows 384 to 479 come from the last backpointer "
                 "macro of bank 1")
    scene = Scene(np.random.RandomState(703), 3840)
    second = scene.views([(104, 1904, 40, 1500, 26), (198, 600, 20, 300, 12), (64, 3500, 30, 260, 20)])
    third = scene.views([(108, 1908, 40, 1500, 26), (196, 600, 20, 300, 12), (68, 3500, 30, 260, 20)])
    # The short first band takes bank 0, so that the tall band after it writes bank 1 and the bench's stimulus
    # memory holds all three.
    s.write("HEIGHT", 1)
    s.commit()
    s.beats(plain_band(705, 8), frame=True)
    s.write("HEIGHT", model.MAX_CELL_ROWS)
    s.commit()
    s.beats(second, frame=True)
    s.beats(third, frame=True)
    s.drain()
    s.checks.append(lambda m: check_configs(m, [{"height": 1}, {"height": model.MAX_CELL_ROWS},
                                                {"height": model.MAX_CELL_ROWS}]))
    s.checks.append(lambda m: check_seams(m, [False, False, True]))
    s.checks.append(lambda m: check_seam_matters(m, 2, third))
    s.checks.append(lambda m: check_low_seam_matters(m, 2, third, 384))
    return s


CASES = {
    "workload": case_workload,
    "stalls": case_stalls,
    "band_alone": case_band_alone,
    "frame_alone": case_frame_alone,
    "commits": case_commits,
    "left_negative": case_left_negative,
    "heights": case_heights,
    "core_reset_even": lambda: case_core_reset(False),
    "core_reset_odd": lambda: case_core_reset(True),
    "reg_reset": case_reg_reset,
    "errors": case_errors,
}


# generator checks

class CaseError(Exception):
    pass


def require(condition, message):
    if not condition:
        raise CaseError(message)


def check_seams(m, expected):
    require([b.seam_used for b in m.bands] == expected,
            f"stored seam use {[b.seam_used for b in m.bands]}, wanted {expected}")


def check_configs(m, expected):
    require(len(m.bands) == len(expected), "band count")
    for band, fields in zip(m.bands, expected):
        for key, value in fields.items():
            require(getattr(band.cfg, key) == value, f"band {band.sequence} {key} = {getattr(band.cfg, key)}, wanted {value}")


def check_indices(m, expected):
    require([b.index for b in m.bands] == expected, f"band indices {[b.index for b in m.bands]}")


def check_clear(m, err_band, err_frame):
    clears = [e for e in m.events if e[0] == "clear"]
    require(clears and clears[-1][1:] == (err_band, err_frame), f"errors at the clear {clears}")


def check_status(m, **fields):
    for key, value in fields.items():
        require(getattr(m, key) == value, f"{key} = {getattr(m, key)}, wanted {value}")


def check_left_negative(m):
    low = min(b.stats["left_min"] for b in m.bands)
    require(low < 0, f"left path never went below zero (minimum {low})")


# every setting of a late commit changes the band it must not reach
def check_late_commit(m, sequence, pixels):
    band = m.bands[sequence]
    words, _, _, _ = model.run_band(pixels, band.cfg, band.seam_column, m.d)
    fields = {"P1": "p1", "P2": "p2", "UNIQUENESS": "uniq", "FEATHER": "feather", "RAMP": "ramp", "GSHIFT": "gshift"}
    for register, value in LATE_SETTINGS.items():
        cfg = dataclasses.replace(band.cfg, **{fields[register]: value})
        mixed, seam, _, _ = model.run_band(pixels, cfg, band.seam_column, m.d)
        differ = int(np.count_nonzero(mixed != words))
        if register == "GSHIFT":
            differ = int(np.count_nonzero(seam != band.seam))
        require(differ > 0, f"a late {register} changes nothing in band {sequence}")


def field(register):
    return model.REGISTERS[ADDRESS[register]][0]


# the band's output would change with the settings in force before its commit, with any one write that a
# register reset dropped, or with any one field of the commit as it was before
def check_settings_show(m, sequence, pixels, before, dropped):
    band = m.bands[sequence]
    words, _, _, _ = model.run_band(pixels, band.cfg, band.seam_column, m.d)
    others = [("the settings before the commit", before)]
    others += [(f"{key} = {value} kept through the reset", {key: value}) for key, value in dropped.items()]
    others += [(f"{key} = {value} from before the commit", {key: value}) for key, value in before.items()
               if getattr(band.cfg, key) != value]
    for what, fields in others:
        other, _, _, _ = model.run_band(pixels, dataclasses.replace(band.cfg, **fields), band.seam_column, m.d)
        differ = int(np.count_nonzero(other != words))
        require(differ > 0, f"band {sequence} is the same with {what}")


# The band's output would change if the commit in the first cycle of a register-domain reset were dropped, and
# if a second commit after the reset carried the reset values (at the band's height, so that the beats fit).
def check_reset_commit(m, sequence, pixels, before):
    band = m.bands[sequence]
    words, _, _, _ = model.run_band(pixels, band.cfg, band.seam_column, m.d)
    others = [("the settings before the commit", dataclasses.replace(band.cfg, **before)),
              ("the reset values", dataclasses.replace(model.DEFAULTS, height=band.cfg.height))]
    for what, cfg in others:
        other, _, _, _ = model.run_band(pixels, cfg, band.seam_column, m.d)
        differ = int(np.count_nonzero(other != words))
        require(differ > 0, f"band {sequence} is the same with {what}")


def check_default_band(m):
    band = next(b for b in m.bands if b.interrupted and b.cfg == model.DEFAULTS)
    require(band.outputs > 0, "the band on the defaults after a core reset has no defined output")


# The next frame's defined beats must change if every read of the last backpointer macro returned one word
# of equal pointers, as a macro that is never clocked does when it powers up all zeros or all ones. Columns
# wrap as the traceback's do.
def check_last_backpointer_macro(m, sequence, following):
    band = m.bands[sequence]
    after = m.bands[following]
    first_row = 3 * BACKPOINTER_MACRO_ROWS
    require(band.cfg.height > first_row, f"band {sequence} has no cell row in the last backpointer macro")
    require(after.seam_used and after.index == band.index, f"band {following} does not blend on band {sequence}'s seam")
    pixels = np.array(band.beats, dtype=np.int64).reshape(-1, WIDTH)
    _, seam, _, debug = model.run_band(pixels, band.cfg, band.seam_column, m.d, keep=True)

    # a defined beat of an interrupted band needs no row below the last one received
    rows = min(after.cfg.height * 8, -(-(len(after.beats) // WIDTH + 3) // 8) * 8)
    following_pixels = np.zeros(rows * WIDTH, dtype=np.int64)
    following_pixels[:len(after.beats)] = after.beats
    following_pixels = following_pixels.reshape(rows, WIDTH)
    words, _, _, _ = model.run_band(following_pixels, after.cfg, after.seam_column[:rows], m.d)
    words = words.ravel()[:after.outputs]

    def trace(pointer):
        column = int(np.argmin(debug["energy"][-1]))
        traced = np.zeros(band.cfg.height, dtype=np.int64)
        traced[-1] = column
        for r in range(band.cfg.height - 1, 0, -1):
            step = debug["back"][r, column] if pointer is None or r < first_row else pointer
            column = (column + step - 1) % model.CELL_COLUMNS
            traced[r - 1] = column
        return traced

    require(np.array_equal(trace(None), seam), "the traceback of the check differs from the model's")
    effect = []
    for pointer in range(4):
        moved = np.repeat(4 * trace(pointer)[:rows // 8] + 2, 8)
        other, _, _, _ = model.run_band(following_pixels, after.cfg, moved, m.d)
        differ = np.flatnonzero(other.ravel()[:after.outputs] != words)
        require(differ.size > 0 and differ[0] < 8 * WIDTH,
                f"band {following} hides pointer {pointer} read from the last backpointer macro")
        effect.append((int(differ.size), int(differ[0])))
    band.stats["last_macro_effect"] = (following, effect)


# the seam rows that the last backpointer macro of a bank holds move the next frame's output
def check_low_seam_matters(m, sequence, pixels, first_row):
    band = m.bands[sequence]
    stored, _, _, _ = model.run_band(pixels, band.cfg, band.seam_column, m.d)
    moved = band.seam_column.copy()
    low = slice(8 * (first_row - 1), None)
    moved[low] = np.where(moved[low] > 128, moved[low] - 4, moved[low] + 4)
    shifted, _, _, _ = model.run_band(pixels, band.cfg, moved, m.d)
    differ = int(np.count_nonzero(stored.reshape(-1, WIDTH)[low] != shifted.reshape(-1, WIDTH)[low]))
    columns = sorted(set(int(c) for c in band.seam_column[low]))
    require(differ > 8 * WIDTH, f"a one-cell move of the seam below cell row {first_row - 1} changes only {differ} beats")
    require(len(columns) > 1, f"the seam below cell row {first_row - 1} is one straight column")
    band.stats["low_seam_effect"] = differ


# some band on a stored seam must store another seam when its seam cost comes from the views warped toward
# the old seam, as the blend uses them
def check_seam_samples(m):
    bands = [b for b in m.bands if b.seam_used and not b.interrupted]
    require(bands, "no band blends on a stored seam")
    moved = 0
    for band in bands:
        pixels = np.array(band.beats, dtype=np.int64).reshape(-1, WIDTH)
        _, seam, _, _ = model.run_band(pixels, band.cfg, band.seam_column, m.d, warped_seam_cost=True)
        moved += int(np.count_nonzero(seam != band.seam))
    require(moved > 0, "no band on a stored seam stores another seam with the seam cost from the warped views")


def check_seam_matters(m, sequence, pixels):
    band = m.bands[sequence]
    rows = pixels.shape[0]
    centre = np.full(rows, 128, dtype=np.int64)
    stored, _, _, _ = model.run_band(pixels, band.cfg, band.seam_column, m.d)
    plain, _, _, _ = model.run_band(pixels, band.cfg, centre, m.d)
    differ = int(np.count_nonzero(stored != plain))
    columns = sorted(set(int(c) for c in band.seam_column))
    require(differ > rows * 8, f"stored seam changes only {differ} output beats")
    require(len(columns) > 1, "stored seam is one straight column")
    band.stats["seam_effect"] = differ


# files

def meta_lines(s, m):
    outputs = sum(b.outputs for b in m.bands)
    lines = [
        ("generator", "model/make_cases.py"),
        ("case", s.name),
        ("purpose", s.purpose),
        ("search_range", m.d),
        ("beats", m.inputs),
        ("outputs", outputs),
        ("bands", len(m.bands)),
        ("core_resets", m.resets),
        ("heights", " ".join(str(b.cfg.height) for b in m.bands)),
        ("band_index", " ".join(str(b.index) for b in m.bands)),
        ("frame_start", " ".join(str(int(b.frame)) for b in m.bands)),
        ("stored_seam", " ".join(str(int(b.seam_used)) for b in m.bands)),
        ("band_outputs", " ".join(str(b.outputs) for b in m.bands)),
        ("err_band", int(m.err_band)),
        ("err_frame", int(m.err_frame)),
        ("frame_count", m.frame_count),
        ("status_band", m.last_index if m.last_index is not None else 0),
        ("status", f"0x{m.status():08x}"),
        ("commit_status", " ".join(f"0x{v:08x}" for v, _ in m.commit_status)),
        ("commit_status_mask", " ".join(f"0x{k:08x}" for _, k in m.commit_status)),
        ("id", f"0x{0xEB050100 | m.d:08x}"),
    ]
    for kind, err_band, err_frame in m.events:
        lines.append(("err_band_at_clear", int(err_band)))
        lines.append(("err_frame_at_clear", int(err_frame)))
    for b in m.bands:
        c = b.cfg
        lines.append((f"band{b.sequence}",
                      f"index={b.index} frame={int(b.frame)} height={c.height} p1={c.p1} p2={c.p2} uniq={c.uniq} "
                      f"feather={c.feather} ramp={c.ramp} gshift={c.gshift} seam={'stored' if b.seam_used else 'centre'} "
                      f"outputs={b.outputs}{' interrupted' if b.interrupted else ''}"))
    low = min(b.stats["left_min"] for b in m.bands)
    lines.append(("left_path_min", low))
    return [f"{k} = {v}\n" for k, v in lines]


# STATUS as the model has it after each commit; between bands the previous band may still be flushing
class CommitModel(model.Model):
    def __init__(self, d):
        self.commit_status = []
        super().__init__(d)

    def commit(self, clear):
        super().commit(clear)
        mask = 0xFFFFFFFF if self.current is not None else 0xFFFFFFF7
        self.commit_status.append((self.status(), mask))


def generate(name, build, out):
    s = build()
    s.end()
    d = model.package_search_range()
    started = time.time()
    m = CommitModel(d)
    m.run(s.words)
    elapsed = time.time() - started
    for test in s.checks:
        test(m)

    folder = out / name
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    heading = f"// generated by model/make_cases.py ({name}), do not edit\n"
    (folder / "stim.hex").write_text(heading + "".join(f"{w:016X}\n" for w in s.words))
    (folder / "expect.hex").write_text(heading + "".join(f"{w:016X}\n" for w in m.expect))
    (folder / "meta.txt").write_text("".join(meta_lines(s, m)))
    size = sum(p.stat().st_size for p in folder.iterdir())
    return m, elapsed, size


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*", help="cases to generate (all short cases by default)")
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "tests" / "cases")
    parser.add_argument("--tall", action="store_true", help="also generate the 480-cell-row cases")
    parser.add_argument("--tall-out", type=pathlib.Path, default=ROOT / "build" / "model" / "cases",
                        help="folder for the tall cases, which are too large to commit")
    args = parser.parse_args()

    cases = dict(CASES)
    if args.tall:
        cases["tall"] = case_tall
        cases["tall_bank1"] = case_tall_bank1
    names = args.names or list(cases)
    unknown = [n for n in names if n not in cases]
    if unknown:
        parser.error(f"unknown case {unknown}")

    failed = 0
    total = 0
    print(f"{'case':<16} {'beats':>7} {'outputs':>7} {'bands':>5} {'model s':>8} {'MB':>6}  left min")
    for name in names:
        try:
            out = args.tall_out if name.startswith("tall") else args.out
            m, elapsed, size = generate(name, cases[name], out)
        except (CaseError, model.RangeError) as error:
            print(f"{name:<16} FAILED: {error}")
            failed += 1
            continue
        outputs = sum(b.outputs for b in m.bands)
        low = min(b.stats["left_min"] for b in m.bands)
        total += m.inputs
        print(f"{name:<16} {m.inputs:>7} {outputs:>7} {len(m.bands):>5} {elapsed:>8.2f} {size / 1e6:>6.2f}  {low}")
        for band in m.bands:
            if "last_macro_effect" in (band.stats or {}):
                following, effect = band.stats["last_macro_effect"]
                altered = ", ".join(f"{count} from beat {first}" for count, first in effect)
                print(f"{'':<16} pointer 0 to 3 from the last backpointer macro of band {band.sequence} would alter "
                      f"{altered} of band {following}")
    print(f"{'all':<16} {total:>7}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
