#!/usr/bin/env python3
"""Eye scan and deskew order of link_rx_align over every clock-to-data phase.

    deskew_order.py table [--steps 400]        the table of runs/pnr-deskew-limit.md
    deskew_order.py bound [--steps 800] [--width-step 0.2] [--delta-step 0.05]
                                               the largest failing delta over every pair of eye widths

Two lanes see eyes whose centres lie `delta` taps apart, the later lane's eye later (eight bits less its skew). A
run is an error-free stretch of taps, the kept run follows the RTL's rule, and the two lanes must keep the same eye
(or the later lane an earlier one, which puts them seven bits apart), and when they keep the same eye the later
lane's middle (first plus last tap) must be the larger. Eye widths are the taps left of the data valid window after
the IDDRX2F setup and hold, from the receive budget's 1,300 ps window (42.4 taps) to the whole unit interval
(71.8 taps).
"""
import argparse

import numpy as np

TAP_PS = 25.0
UNIT_PS = 1e12 / 491.52e6
PERIOD = UNIT_PS / TAP_PS
TAPS = 128
MIN_EYE = 16
SETUP_HOLD_PS = 240.0
NARROWEST = (1300.0 - SETUP_HOLD_PS) / TAP_PS
WIDEST = (UNIT_PS - SETUP_HOLD_PS) / TAP_PS


def kept_runs(offsets, width, margin=2):
    """Length and last tap of the kept run at each eye offset. A later run takes over when `margin` taps longer."""
    run = np.zeros(len(offsets), int)
    best = np.zeros(len(offsets), int)
    end = np.zeros(len(offsets), int)
    leading = np.zeros(len(offsets), bool)
    for tap in range(TAPS):
        good = ((tap - offsets) % PERIOD) < width
        take = good & (leading | (run + 1 >= best + margin)) & (run != TAPS - 1)
        best = np.where(take, run + 1, best)
        end = np.where(take, tap, end)
        leading = good & (take | leading)
        run = np.where(good, run + 1, 0)
    return best, end


def middle(length, end):
    """First plus last tap of a run, the RTL's middle in half taps."""
    return 2 * end - length + 1


def faults(early, late, runs_early, runs_late, rounded=False):
    """Phases where the lanes are nine bits apart, and where they keep the same eye in the wrong order, from each
    lane's eye offsets and kept runs (length, last tap)."""
    length_early, end_early = runs_early
    length_late, end_late = runs_late
    valid = (length_early >= MIN_EYE) & (length_late >= MIN_EYE)
    middle_early = middle(length_early, end_early)
    middle_late = middle(length_late, end_late)
    index_early = np.floor((middle_early / 2 - early) / PERIOD)
    index_late = np.floor((middle_late / 2 - late) / PERIOD)
    if rounded:
        middle_early //= 2
        middle_late //= 2
    nine = valid & (index_late > index_early)
    disorder = valid & (index_late == index_early) & (middle_late <= middle_early)
    return int(valid.sum()), int(nine.sum()), int(disorder.sum())


def sweep(margin, width_early, width_late, delta, rounded, steps):
    offsets = PERIOD * np.arange(steps) / steps
    late = offsets + delta + (width_early - width_late) / 2
    return faults(offsets, late, kept_runs(offsets, width_early, margin), kept_runs(late, width_late, margin), rounded)


def table(steps):
    limit_ps = 8 * UNIT_PS - 16230.0
    designs = {
        "rounded centre, widest run": (1, True),
        "middle in half taps, later run two taps longer": (2, False),
    }
    print(f"unit interval {UNIT_PS:.1f} ps, {PERIOD:.2f} taps; skew 16,230 ps leaves {limit_ps:.1f} ps "
          f"({limit_ps / TAP_PS:.2f} taps)")
    print("| design | eye (taps) | width difference (taps) | delta (taps) | phases | nine bits apart | order fails |")
    print("|---|---|---|---|---|---|---|")
    for name, (margin, rounded) in designs.items():
        for width in (42.4, 56.0, 71.8):
            for difference in (0.0, 1.5, -1.5, 2.0):
                for delta in (1.0, limit_ps / TAP_PS):
                    phases, nine, disorder = sweep(margin, width + difference, width, delta, rounded, steps)
                    print(f"| {name} | {width} | {difference:+.1f} | {delta:.2f} | {phases} | {nine} | {disorder} |")


def bound(steps, width_step, delta_step):
    """Every pair of widths at every delta. The runs of one width are found once on a fine grid of offsets and
    looked up, since the late lane's offset takes any value."""
    resolution = 200
    grid = np.arange(int(PERIOD * resolution) + 1) / resolution
    widths = [round(float(width), 3) for width in np.arange(NARROWEST, WIDEST, width_step)] + [round(WIDEST, 3)]
    runs = {width: kept_runs(grid, width) for width in widths}

    def look(width, offsets):
        wrapped = offsets % PERIOD
        index = np.rint(wrapped * resolution).astype(int) % len(grid)
        length, end = runs[width]
        return length[index], end[index]

    offsets = PERIOD * np.arange(steps) / steps
    worst = {}
    for delta in np.arange(0.0, 12.0 + delta_step / 2, delta_step):
        for width_early in widths:
            runs_early = look(width_early, offsets)
            for width_late in widths:
                late = offsets + delta + (width_early - width_late) / 2
                _, nine, disorder = faults(offsets, late, runs_early, look(width_late, late))
                if nine + disorder > worst.get(delta, (0,))[0]:
                    worst[delta] = (nine + disorder, width_early, width_late, nine, disorder)
    print(f"widths {NARROWEST:.2f} to {WIDEST:.2f} taps in {width_step} steps, {steps} phases a unit interval")
    print("| delta (taps) | delta (ps) | failing phases, worst pair | early width | late width | nine apart | order |")
    print("|---|---|---|---|---|---|---|")
    for delta in sorted(worst):
        count, width_early, width_late, nine, disorder = worst[delta]
        print(f"| {delta:.2f} | {delta * TAP_PS:.1f} | {count} | {width_early} | {width_late} | {nine} | {disorder} |")
    largest = max(worst) if worst else 0.0
    print(f"largest failing delta {largest:.2f} taps ({largest * TAP_PS:.1f} ps): skew limit under "
          f"{8 * UNIT_PS - largest * TAP_PS:.1f} ps")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("mode", choices=("table", "bound"))
    parser.add_argument("--steps", type=int, help="phases per unit interval (400 for table, 800 for bound)")
    parser.add_argument("--width-step", type=float, default=0.2)
    parser.add_argument("--delta-step", type=float, default=0.05)
    args = parser.parse_args()
    if args.mode == "table":
        table(args.steps or 400)
    else:
        bound(args.steps or 800, args.width_step, args.delta_step)


if __name__ == "__main__":
    main()
