#!/usr/bin/env python3
import argparse
import sys

import numpy as np

import eboli_model as model
import make_cases

ROWS = 64
SEED = 0
OLD_SEAM = 128
WALL = 40
NOISE = 3

# first column, end column and disparity of the foreground object and the pillar
OBJECTS = ((64, 128, 44), (152, 184, 46))

# seam-cost columns whose samples carry no noise, so the views match exactly there
FLAT = (204, 236)
NEAR = 8


def wall_band(rng):
    width = model.WIDTH
    wall = make_cases.texture(rng, ROWS, width + 64, 5, 60, 110)
    front = make_cases.texture(rng, ROWS, width + 64, 3, 70, 160)
    x = np.arange(width)
    left = wall[:, :width].copy()
    right = wall[:, WALL:WALL + width].copy()
    for first, end, disparity in OBJECTS:
        inside = (x >= first) & (x < end)
        left[:, inside] = front[:, x[inside]]
        inside = (x + disparity >= first) & (x + disparity < end)
        right[:, inside] = front[:, x[inside] + disparity]

    # the seam cost of column x on the wall compares the left view at x + 20 with the right view at x - 20
    noise_left = rng.randint(-NOISE, NOISE + 1, size=(ROWS, width))
    noise_right = rng.randint(-NOISE, NOISE + 1, size=(ROWS, width))
    noise_left[:, FLAT[0] + WALL // 2:FLAT[1] + WALL // 2] = 0
    noise_right[:, FLAT[0] - WALL // 2:FLAT[1] - WALL // 2] = 0
    left = np.clip(left + noise_left, 0, 255)
    right = np.clip(right + noise_right, 0, 255)
    grey = np.full((ROWS, width), 32)
    return make_cases.pack(left, grey, grey) | (make_cases.pack(right, grey, grey) << 20)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--warped", action="store_true",
                        help="take the seam cost of both runs from the views warped toward the old seam")
    args = parser.parse_args()

    d = model.package_search_range()
    beats = wall_band(np.random.RandomState(SEED))
    old = np.full(ROWS, OLD_SEAM, dtype=np.int64)
    objects = ", ".join(f"{first} to {end - 1} at {disparity}" for first, end, disparity in OBJECTS)
    print(f"D = {d}, {ROWS} rows on the reset settings, wall at disparity {WALL}, objects {objects}, "
          f"blended on column {OLD_SEAM}")

    broken = []
    for rule, warped in (("own samples", args.warped), ("warped views", True)):
        _, seam, _, _ = model.run_band(beats, model.DEFAULTS, old, d, warped_seam_cost=warped)
        columns = 4 * seam + 2
        label = f"{rule} (forced to the warped views)" if rule == "own samples" and warped else rule
        print(f"{label:<42} seam columns {' '.join(str(c) for c in columns)}")
        if rule == "own samples":
            outside = np.nonzero((columns < FLAT[0]) | (columns >= FLAT[1]))[0]
            if len(outside):
                broken.append(f"with its own samples the seam leaves the flat wall {FLAT[0]} to {FLAT[1] - 1} "
                              f"at cell row {outside[0]} (column {columns[outside[0]]})")
        else:
            away = np.nonzero(np.abs(columns - OLD_SEAM) > NEAR)[0]
            if len(away):
                broken.append(f"with the warped views the seam moves more than {NEAR} columns from {OLD_SEAM} "
                              f"at cell row {away[0]} (column {columns[away[0]]})")

    for message in broken:
        print(f"FAIL: {message}")
    if broken:
        return 1
    print("seam cost check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
