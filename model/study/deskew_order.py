#!/usr/bin/env python3
"""Eye scan and deskew order of link_rx_align over every clock-to-data phase; prints the table of
runs/pnr-deskew-limit.md.

Two lanes see the same eye pattern, the later one shifted by `delta` taps (eight bits less its skew). A run is an
error-free stretch of taps, the kept run follows the RTL's rule, and the two lanes must keep the same eye (or the
later lane an earlier one, which puts them seven bits apart), and when they keep the same eye the later lane's
middle (first plus last tap) must be the larger.
"""
import argparse
import math

TAP_PS = 25.0
UNIT_PS = 1e12 / 491.52e6
PERIOD = UNIT_PS / TAP_PS
TAPS = 128
MIN_EYE = 16


def good_taps(offset, width):
    return [((tap - offset) % PERIOD) < width for tap in range(TAPS)]


def kept_run(good, margin):
    """Length and last tap of the kept run. A later run takes over when `margin` taps longer."""
    run = best = best_end = 0
    leading = False
    for tap, ok in enumerate(good):
        if not ok:
            run = 0
            leading = False
            continue
        if (leading or run + 1 >= best + margin) and run != TAPS - 1:
            best = run + 1
            best_end = tap
            leading = True
        run += 1
    return best, best_end


def middle(length, end):
    """First plus last tap of a run, the RTL's middle in half taps."""
    return 2 * end - length + 1


def eye_index(offset, length, end):
    return math.floor((middle(length, end) / 2 - offset) / PERIOD)


def sweep(margin, width_early, width_late, delta, rounded, steps):
    """Counts of phases, lanes nine bits apart, and failed orders."""
    phases = nine = disorder = 0
    for step in range(steps):
        offset = PERIOD * step / steps
        # equal eye centres, the later lane delta taps on
        early = offset
        late = offset + delta + (width_early - width_late) / 2
        length_early, end_early = kept_run(good_taps(early, width_early), margin)
        length_late, end_late = kept_run(good_taps(late, width_late), margin)
        if length_early < MIN_EYE or length_late < MIN_EYE:
            continue
        phases += 1
        index_early = eye_index(early, length_early, end_early)
        index_late = eye_index(late, length_late, end_late)
        if index_late > index_early:
            nine += 1
        elif index_late == index_early:
            middle_early = middle(length_early, end_early)
            middle_late = middle(length_late, end_late)
            if rounded:
                middle_early //= 2
                middle_late //= 2
            if middle_late <= middle_early:
                disorder += 1
    return phases, nine, disorder


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--steps", type=int, default=400, help="phases per unit interval")
    args = parser.parse_args()
    limit_ps = 8 * UNIT_PS - 16230.0
    designs = {
        "rounded centre, widest run (before)": (1, True),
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
                    phases, nine, disorder = sweep(margin, width + difference, width, delta, rounded, args.steps)
                    print(f"| {name} | {width} | {difference:+.1f} | {delta:.2f} | {phases} | {nine} | {disorder} |")


if __name__ == "__main__":
    main()
