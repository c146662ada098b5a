#!/usr/bin/env python3
import argparse
import sys

import numpy as np

import eboli_model as model

P2_VALUES = (0, 8, 23, 96, 231)

# a single disparity best throughout, every other one at cost 20
DIRECTED_P1 = 8
DIRECTED_P2 = 32
DIRECTED_BEST = 20
DIRECTED_COSTS = (8, 8, 8, 0, 0, 0)
DIRECTED_SHOWN = 18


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


# The textbook left path without any subtraction, in Python integers so that it cannot wrap. Its P2 term
# rests on the minimum two pixels back, as in the hardware, so the model must equal it less that minimum.
def unnormalised_left(cost, p1, p2):
    rows, width, d = cost.shape
    cost = cost.astype(object)
    p2 = np.broadcast_to(np.asarray(p2, dtype=object), (rows, width))
    total = np.empty((rows, width, d), dtype=object)
    low = np.empty((rows, width), dtype=object)
    total[:, 0] = cost[:, 0]
    low[:, 0] = total[:, 0].min(axis=1)
    for x in range(1, width):
        previous = total[:, x - 1]
        anchor = low[:, x - 2] if x >= 2 else np.zeros(rows, dtype=object)
        best = np.minimum(previous, (anchor + p2[:, x])[:, None])
        best[:, 1:] = np.minimum(best[:, 1:], previous[:, :-1] + p1)
        best[:, :-1] = np.minimum(best[:, :-1], previous[:, 1:] + p1)
        total[:, x] = cost[:, x] + best
        low[:, x] = total[:, x].min(axis=1)
    return total, low


# first (row, pixel, disparity) where L is not the unnormalised path less its minimum two pixels back
def offset_error(left, cost, p1, p2):
    total, low = unnormalised_left(cost, p1, p2)
    expected = total.copy()
    expected[:, 2:] -= low[:, :-2, None]
    wrong = np.argwhere(np.not_equal(left, expected).astype(bool))
    return (tuple(int(v) for v in wrong[0]), expected) if len(wrong) else (None, expected)


def lead(values, best):
    others = np.delete(values, best)
    return int(others.min()) - int(values[best])


def directed_row(d, unshifted):
    cost = np.full((1, model.WIDTH, d), 20, dtype=np.int16)
    for x in range(model.WIDTH):
        cost[0, x, DIRECTED_BEST] = DIRECTED_COSTS[x % len(DIRECTED_COSTS)]
    left, shift = model.left_path(cost, DIRECTED_P1, DIRECTED_P2, unshifted)
    wrong, expected = offset_error(left, cost, DIRECTED_P1, DIRECTED_P2)

    print(f"directed row: P1 = {DIRECTED_P1}, P2 = {DIRECTED_P2}, costs {' '.join(map(str, DIRECTED_COSTS))} "
          f"repeating at d = {DIRECTED_BEST}, 20 elsewhere")
    best = [int(v) for v in left[0, :DIRECTED_SHOWN, DIRECTED_BEST]]
    term = [""] + [int(shift[0, x]) + DIRECTED_P2 for x in range(1, DIRECTED_SHOWN)]
    leads = [lead(left[0, x], DIRECTED_BEST) for x in range(DIRECTED_SHOWN)]
    for label, values in (("pixel", range(DIRECTED_SHOWN)), (f"L({DIRECTED_BEST})", best),
                          ("P2 term", term), ("lead", leads)):
        print(f"{label:>8} " + " ".join(f"{v:>4}" for v in values))

    broken = []
    if wrong is not None:
        _, x, k = wrong
        broken.append(f"L({k}) at pixel {x} is {int(left[0, x, k])}, the unnormalised path less its minimum "
                      f"two pixels back is {expected[0, x, k]}")
    for x in range(13, model.WIDTH):
        want = lead(expected[0, x], DIRECTED_BEST)
        have = lead(left[0, x], DIRECTED_BEST)
        if have != want or have <= 0:
            broken.append(f"the lead of d = {DIRECTED_BEST} at pixel {x} is {have}, the unnormalised path gives {want}")
            break
    for message in broken:
        print(f"  FAIL: {message}")
    if not broken:
        print(f"  L = U - M(x-2) at every pixel and disparity, and d = {DIRECTED_BEST} keeps its lead from pixel 13")
    return len(broken)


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
    failures = directed_row(d, args.unshifted)
    print()
    print(f"D = {d}, {args.rows} rows of {model.WIDTH} per pattern and P1, "
          f"{'unshifted' if args.unshifted else 'shifted'} left path")
    print(f"{'P2':>4} {'rows':>5} {'L min':>6} {'L max':>6} {'s min':>6} {'s max':>6} {'S min':>6} {'S max':>6} "
          f"{'offset':>9}  bound of L")
    for p2 in P2_VALUES:
        low_bound = min(0, p2 - 24)
        high_bound = 24 + p2
        seen = {"L": [1 << 30, -(1 << 30)], "s": [1 << 30, -(1 << 30)], "S": [1 << 30, -(1 << 30)]}
        rows = 0
        wrong = None
        for kind in ("uniform", "steps", "spikes", "census"):
            for p1 in rng.randint(0, 256, size=3):
                cost = costs(rng, kind, args.rows, d).astype(np.int16)
                left, shift = model.left_path(cost, int(p1), p2, args.unshifted)
                if wrong is None:
                    wrong, _ = offset_error(left, cost, int(p1), p2)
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
        if wrong is not None:
            broken.append(f"L differs from U - M(x-2) at pixel {wrong[1]}")
        failures += len(broken)
        offset = "exact" if wrong is None else f"pixel {wrong[1]}"
        print(f"{p2:>4} {rows:>5} {seen['L'][0]:>6} {seen['L'][1]:>6} {seen['s'][0]:>6} {seen['s'][1]:>6} "
              f"{seen['S'][0]:>6} {seen['S'][1]:>6} {offset:>9}  [{low_bound}, {high_bound}]"
              + ("  FAIL: " + ", ".join(broken) if broken else ""))

    if failures:
        print(f"left path check failed: {failures} broken")
        return 1
    print("left path check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
