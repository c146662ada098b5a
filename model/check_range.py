#!/usr/bin/env python3
import argparse
import sys

import numpy as np

import eboli_model as model

P2_VALUES = (0, 8, 23, 96, 231)


def costs(rng, kind, rows, d):
    width = model.WIDTH
    if kind == "uniform":
        return rng.randint(0, 25, size=(rows, width, d))
    if kind == "steps":
        # row minimum jumps between 0 and 24 from column to column
        base = rng.choice([0, 24], size=(rows, width, 1))
        return np.clip(base + rng.randint(-3, 4, size=(rows, width, d)), 0, 24)
    if kind == "spikes":
        cost = np.full((rows, width, d), 24)
        low = rng.rand(rows, width) < 0.5
        pick = rng.randint(0, d, size=(rows, width))
        ys, xs = np.nonzero(low)
        cost[ys, xs, pick[ys, xs]] = rng.randint(0, 3, size=len(ys))
        return cost
    if kind == "census":
        left = rng.randint(0, 256, size=(rows, width + d))
        shift = rng.randint(0, d)
        right = np.clip(np.roll(left, -shift, axis=1) + rng.randint(-8, 9, size=left.shape), 0, 255)
        return model.matching_cost(model.census(left[:, :width]), model.census(right[:, :width]), d)
    raise ValueError(kind)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rows", type=int, default=32, help="rows of 256 per cost pattern and P1")
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--unshifted", action="store_true",
                        help="subtract m(x-2) directly, the recurrence that the specification replaced")
    args = parser.parse_args()
    if args.rows < 20:
        parser.error("at least 20 rows")

    d = model.package_search_range()
    rng = np.random.RandomState(args.seed)
    failures = 0
    print(f"D = {d}, {args.rows} rows of {model.WIDTH} per pattern and P1, "
          f"{'unshifted' if args.unshifted else 'shifted'} left path")
    print(f"{'P2':>4} {'rows':>5} {'L min':>6} {'L max':>6} {'s min':>6} {'s max':>6} {'S min':>6} {'S max':>6}  bound of L")
    for p2 in P2_VALUES:
        low_bound = min(0, p2 - 24)
        high_bound = 24 + p2
        seen = {"L": [1 << 30, -(1 << 30)], "s": [1 << 30, -(1 << 30)], "S": [1 << 30, -(1 << 30)]}
        rows = 0
        for kind in ("uniform", "steps", "spikes", "census"):
            for p1 in rng.randint(0, 256, size=3):
                cost = costs(rng, kind, args.rows, d).astype(np.int16)
                left, shift = model.left_path(cost, int(p1), p2, args.unshifted)
                total = left.copy()
                for direction in (-1, 0, 1):
                    total += model.upper_path(cost, int(p1), p2, direction)
                for key, values in (("L", left), ("s", shift[:, 2:]), ("S", total)):
                    seen[key][0] = min(seen[key][0], int(values.min()))
                    seen[key][1] = max(seen[key][1], int(values.max()))
                rows += args.rows

        broken = []
        if seen["L"][0] < -24 or seen["L"][1] > 255:
            broken.append("L outside [-24, 255]")
        if seen["L"][0] < low_bound or seen["L"][1] > high_bound:
            broken.append(f"L outside [{low_bound}, {high_bound}]")
        if seen["s"][0] < -24 or seen["s"][1] > 255:
            broken.append("s outside [-24, 255]")
        if seen["S"][0] < -24 or seen["S"][1] > 1020:
            broken.append("S outside [-24, 1020]")
        if seen["S"][0] < -1024 or seen["S"][1] > 1023:
            broken.append("S outside 11 bits signed")
        failures += len(broken)
        print(f"{p2:>4} {rows:>5} {seen['L'][0]:>6} {seen['L'][1]:>6} {seen['s'][0]:>6} {seen['s'][1]:>6} "
              f"{seen['S'][0]:>6} {seen['S'][1]:>6}  [{low_bound}, {high_bound}]"
              + ("  FAIL: " + ", ".join(broken) if broken else ""))

    if failures:
        print(f"range check failed: {failures} bounds broken")
        return 1
    print("range check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
