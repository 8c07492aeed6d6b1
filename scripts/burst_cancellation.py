#!/usr/bin/env python3
"""Clutter cancellation just past the transmit leakage burst and far out, from the model."""

import argparse
import random
import shlex
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))
import gen_cases  # noqa: E402
import mti_model  # noqa: E402

VARIANTS = [
    ("K 224, clutter 4000 rms", 224, 4000.0),
    ("K 250, clutter 4000 rms", 250, 4000.0),
    ("K 224, clutter 300 rms", 224, 300.0),
]
RECURSIONS = [("restart over the burst zone", None), ("from cell 0 only", 0)]

# cells past the burst zone, the first two of which the recursion starts again at
PROFILE = ((0, 1), (2, 7), (8, 15), (16, 23), (24, 40), (41, 149), (150, None))

# steps of range zero (old e, new e) that the range step scenes take in turn, None for a random step
STEPS = [(0, 14), (0, 15), (1, 14), None]
AVERAGES = [("as specified", False), ("every cell averaged", True)]

# least cells past the new R of the near band
NEAR_PAST_RESTART = 8


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--runs", type=int, default=16)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--stages", type=int, help="CORDIC stage count, the default of the RTL if not given")
    parser.add_argument("--scene", choices=("burst", "range-step"), default="burst",
                        help="burst: one range zero in every sweep; range-step: range zero steps up between sweeps")
    args = parser.parse_args()
    stages = gen_cases.cordic_stages() if args.stages is None else args.stages
    if args.runs < 1:
        raise SystemExit("at least one run is needed")

    print("command:", " ".join(shlex.quote(word) for word in ["scripts/burst_cancellation.py"] + sys.argv[1:]))
    print(f"seed {args.seed}, {args.runs} runs, CORDIC_STAGES {stages}")
    if args.scene == "range-step":
        return range_step(args.runs, args.seed, stages)

    # scene of each run: its own seed, range zero e = edge - 1, clutter turn in rad a sweep
    rng = random.Random(args.seed)
    scenes = [(rng.randrange(1 << 31), rng.randint(1, 16), rng.uniform(0.3, 2.3)) for _ in range(args.runs)]

    figures = {}
    try:
        for variant, smooth, rms in VARIANTS:
            for run, (seed, edge, turn) in enumerate(scenes):
                edges = [edge] * gen_cases.BURST_CLUTTER_SWEEPS
                case = gen_cases.burst_clutter_case(f"run {run}", seed, stages, edges, turn, smooth=smooth, rms=rms,
                                                    bands=gen_cases.BURST_CLUTTER_BANDS + PROFILE)
                for recursion, last_restart in RECURSIONS:
                    figures[variant, recursion, run] = gen_cases.band_cancellation(case, last_restart)
    except (AssertionError, ValueError) as error:
        print(f"no figure: {error}")
        return 1

    for variant, _, _ in VARIANTS:
        print()
        print(f"{variant}, cancellation in dB")
        print("near band: cells 8 to 40 past the burst zone, far band: from 150 past it to the last")
        print(f"{'run':>3} {'seed':>10} {'e':>2} {'phi':>5}  {'near':>5} {'far':>5}  "
              f"{'near':>5} {'far':>5}  (cell 0 only)")
        for run, (seed, edge, turn) in enumerate(scenes):
            restarted = figures[variant, RECURSIONS[0][0], run]
            first = figures[variant, RECURSIONS[1][0], run]
            print(f"{run:>3} {seed:>10} {edge - 1:>2} {turn:>5.2f}  {restarted[0]:>5.1f} {restarted[1]:>5.1f}  "
                  f"{first[0]:>5.1f} {first[1]:>5.1f}")

    print_summary(figures, "recursion", [recursion for recursion, _ in RECURSIONS], 28, args.runs)

    print()
    print("by cells past the burst zone, mean and min in dB over the runs")
    print(f"{'variant':<24} {'recursion':<28} " + " ".join(
        f"{first} to {'end' if last is None else last}".rjust(11) for first, last in PROFILE))
    for variant, _, _ in VARIANTS:
        for recursion, _ in RECURSIONS:
            columns = []
            for group in range(len(PROFILE)):
                values = [figures[variant, recursion, run][2 + group] for run in range(args.runs)]
                columns.append(f"{sum(values) / len(values):>5.1f} {min(values):>5.1f}")
            print(f"{variant:<24} {recursion:<28} " + " ".join(columns))
    return 0


def range_step(runs, seed, stages):
    # scene of each run: its own seed, clutter turn in rad a sweep, old and new range zero
    rng = random.Random(seed)
    scenes = []
    for run in range(runs):
        scene_seed, turn = rng.randrange(1 << 31), rng.uniform(0.3, 2.3)
        step = STEPS[run % len(STEPS)]
        if step is None:
            # A step of less than 10 leaves no cell 8 or more past the new R that took a burst sample in
            # the old sweeps, and the scene's crossing at mu = 0 reaches e = 15 at most.
            old_e = rng.randint(0, 5)
            step = (old_e, rng.randint(old_e + 10, 15))
        scenes.append((scene_seed, turn) + step)

    figures = {}
    try:
        for variant, smooth, rms in VARIANTS:
            for run, (scene_seed, turn, old_e, new_e) in enumerate(scenes):
                restart = mti_model.restart_last(new_e, new_e, new_e)
                near = (restart + NEAR_PAST_RESTART, mti_model.BURST_SAMPLES - old_e)
                edges = gen_cases.range_step_edges(old_e, new_e)
                case = gen_cases.burst_clutter_case(f"run {run}", scene_seed, stages, edges, turn, smooth=smooth,
                                                    rms=rms, bands=(near, (150, None)),
                                                    measured=gen_cases.RANGE_STEP_MEASURED, origin="cell")
                for average, every_cell in AVERAGES:
                    figures[variant, average, run] = gen_cases.band_cancellation(case,
                                                                                 every_cell_averaged=every_cell)
    except (AssertionError, ValueError) as error:
        print(f"no figure: {error}")
        return 1

    for variant, _, _ in VARIANTS:
        print()
        print(f"{variant}, cancellation in dB over video sweeps {gen_cases.RANGE_STEP_MEASURED[0]} to "
              f"{gen_cases.RANGE_STEP_MEASURED[1]}, range zero stepping after sweep 5")
        print(f"near band: cells {NEAR_PAST_RESTART} or more past the new R that lay in the old burst zone, "
              "far band: from cell 150 to the last")
        print(f"{'run':>3} {'seed':>10} {'old':>3} {'new':>3} {'phi':>5} {'cells':>7}  {'near':>5} {'far':>5}  "
              f"{'near':>5} {'far':>5}  (every cell averaged)")
        for run, (scene_seed, turn, old_e, new_e) in enumerate(scenes):
            restart = mti_model.restart_last(new_e, new_e, new_e)
            cells = f"{restart + NEAR_PAST_RESTART}-{mti_model.BURST_SAMPLES - old_e}"
            specified = figures[variant, AVERAGES[0][0], run]
            averaged = figures[variant, AVERAGES[1][0], run]
            print(f"{run:>3} {scene_seed:>10} {old_e:>3} {new_e:>3} {turn:>5.2f} {cells:>7}  "
                  f"{specified[0]:>5.1f} {specified[1]:>5.1f}  {averaged[0]:>5.1f} {averaged[1]:>5.1f}")

    print_summary(figures, "average", [average for average, _ in AVERAGES], 20, runs)
    return 0


def print_summary(figures, kind, names, width, runs):
    print()
    print("summary, min to max in dB over the runs")
    print(f"{'variant':<24} {kind:<{width}} {'near':>13} {'far':>13} {'near - far':>13}")
    for variant, _, _ in VARIANTS:
        for name in names:
            values = [figures[variant, name, run] for run in range(runs)]
            near = [value[0] for value in values]
            far = [value[1] for value in values]
            apart = [a - b for a, b in zip(near, far)]
            print(f"{variant:<24} {name:<{width}} " + " ".join(
                f"{min(column):>6.1f} {max(column):>6.1f}" for column in (near, far, apart)))


if __name__ == "__main__":
    sys.exit(main())
