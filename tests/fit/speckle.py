#!/usr/bin/env python3
"""Sub-lag fit of the reference model on random range profiles."""

import argparse
import os
import sys

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

SEED = 4096
RUNS = 4
SWEEPS = 6
UNCHANGED_SWEEPS = 15
MAX_SHIFT = 3
PEAK_LOW = 4000
PEAK_HIGH = 8100
NOISE = 0.02
EIGHTH = 32
SCALE = 0x2DA9
BAR = 0.9


def random_profile(rng, bins):
    profile = np.zeros(bins, dtype=complex)
    profile[1:] = rng.normal(size=bins - 1) + 1j * rng.normal(size=bins - 1)
    return profile


def sweep_words(hm, profile, shifts, peak):
    """Captured words of a sweep whose crossings fall exactly on ADC samples."""
    local = np.arange(hm.BINS)
    bins = profile.reshape(hm.SEGMENTS, hm.BINS) * np.exp(
        2j * np.pi * np.outer(shifts, local) / hm.BINS)
    main = np.fft.irfft(np.append(bins.ravel(), 0.0), 2 * hm.SWEEP_WORDS)
    main = np.rint(main * peak / np.abs(main).max()).astype(int)
    return hm.pack_words([4 * int(m) for m in main])


def measure(hm, chip, profile, shifts, rng):
    """(P, whole-lag position p + i*) of every segment of one measuring sweep."""
    chip.process(0, sweep_words(hm, profile, shifts, rng.uniform(PEAK_LOW, PEAK_HIGH)), False)
    positions = []
    for record, window in zip(chip.last_records, chip.last_windows):
        positions.append((record["P"], record["p"] + window.index(max(window))))
    return positions


def shifted_run(hm, rng, fractional):
    """Errors of P / 256 and of p + i* in lags, and the shifts, over one run's strained segments."""
    profile = random_profile(rng, hm.SWEEP_WORDS)
    chip = hm.Chip(1, SCALE, 0, 0)
    zero = np.zeros(hm.SEGMENTS)
    chip.process(0, sweep_words(hm, profile, zero, rng.uniform(PEAK_LOW, PEAK_HIGH)), True)

    fit_errors = []
    whole_errors = []
    applied = []
    for _ in range(SWEEPS):
        if fractional:
            shifts = rng.uniform(-MAX_SHIFT, MAX_SHIFT, hm.SEGMENTS)
        else:
            shifts = rng.integers(-MAX_SHIFT, MAX_SHIFT + 1, hm.SEGMENTS).astype(float)
        shifts[0] = 0.0
        positions = measure(hm, chip, profile, shifts, rng)
        for g in range(1, hm.SEGMENTS):
            P, whole = positions[g]
            fit_errors.append(P / 256 - shifts[g])
            whole_errors.append(whole - shifts[g])
            applied.append(shifts[g])
    return np.array(fit_errors), np.array(whole_errors), np.array(applied)


def unchanged_run(hm, rng):
    """P / 256 of every segment over sweeps of an unchanged fiber with new noise and level."""
    profile = random_profile(rng, hm.SWEEP_WORDS)
    chip = hm.Chip(1, SCALE, 0, 0)
    zero = np.zeros(hm.SEGMENTS)
    chip.process(0, sweep_words(hm, profile, zero, rng.uniform(PEAK_LOW, PEAK_HIGH)), True)

    level = np.sqrt(np.mean(np.abs(profile[1:]) ** 2))
    readings = []
    for _ in range(UNCHANGED_SWEEPS):
        noise = rng.normal(size=hm.SWEEP_WORDS) + 1j * rng.normal(size=hm.SWEEP_WORDS)
        noise[0] = 0.0
        noisy = profile + noise * NOISE * level / np.sqrt(2)
        readings += [P / 256 for P, _ in measure(hm, chip, noisy, zero, rng)]
    return np.array(readings)


def rms(values):
    return float(np.sqrt(np.mean(np.square(values))))


def within(values):
    return float(np.mean(np.abs(values) <= EIGHTH / 256))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", default=os.path.join(ROOT, "build", "r2", "src", "model"),
                        help="folder of hopeite_model.py, by default release 2.0's patched copy")
    args = parser.parse_args()
    sys.path.insert(0, os.path.abspath(args.model))
    import hopeite_model as hm

    print(f"model {os.path.abspath(args.model)}, seed {SEED}, {RUNS} runs a case")
    rng = np.random.default_rng(SEED)
    failures = []

    # (a) whole-lag shifts
    fit_all = []
    for run in range(RUNS):
        fit_errors, whole_errors, _ = shifted_run(hm, rng, False)
        fit_all.append(fit_errors)
        print(f"(a) run {run}: {len(fit_errors)} segments, P/256 rms {rms(fit_errors):.3f} lag, "
              f"{100 * within(fit_errors):.1f}% within 1/8 lag, whole-lag peak right in "
              f"{np.count_nonzero(whole_errors == 0)}")
    fit_all = np.concatenate(fit_all)
    share = within(fit_all)
    print(f"(a) whole-lag shifts: P/256 rms {rms(fit_all):.3f} lag, "
          f"{100 * share:.1f}% of {len(fit_all)} within 1/8 lag (bar 90%)")
    if share < BAR:
        failures.append("(a)")

    # (b) fractional shifts
    # The fit works within the lag that the argmax found, so the rms is taken
    # over segments whose whole-lag peak is one of the two lags around the
    # shift. A shift near half a lag now and then loses its peak to speckle by
    # several lags, and those misses are counted apart.
    fit_all = []
    whole_all = []
    shifts_all = []
    misses = 0
    for run in range(RUNS):
        fit_errors, whole_errors, shifts = shifted_run(hm, rng, True)
        found = np.abs(whole_errors) < 1
        misses += len(found) - np.count_nonzero(found)
        fit_all.append(fit_errors[found])
        whole_all.append(whole_errors[found])
        shifts_all.append(shifts[found])
        print(f"(b) run {run}: {np.count_nonzero(found)} of {len(found)} segments, P/256 rms "
              f"{rms(fit_errors[found]):.3f} lag, whole-lag peak rms {rms(whole_errors[found]):.3f} lag")
    fit_all = np.concatenate(fit_all)
    whole_all = np.concatenate(whole_all)
    shifts_all = np.concatenate(shifts_all)

    # mean reading against the shift's distance from the nearest whole lag
    offset = shifts_all - np.rint(shifts_all)
    reading = np.where(offset < 0, -1, 1) * (fit_all + offset)
    for low in (0, 1 / 8, 1 / 4, 3 / 8):
        band = (np.abs(offset) >= low) & (np.abs(offset) < low + 1 / 8)
        print(f"(b) {low:.3f} to {low + 1 / 8:.3f} lag off a whole lag: {np.count_nonzero(band)} "
              f"segments read {np.mean(reading[band]):+.3f} lag on average")
    print(f"(b) fractional shifts: P/256 rms {rms(fit_all):.3f} lag against {rms(whole_all):.3f} "
          f"for the whole-lag peak, {len(fit_all)} segments, {misses} whole-lag misses apart")
    if rms(fit_all) >= rms(whole_all):
        failures.append("(b)")

    # (c) unchanged fiber, 2% noise and a new level each sweep
    readings_all = []
    for run in range(RUNS):
        readings = unchanged_run(hm, rng)
        readings_all.append(readings)
        print(f"(c) run {run}: {len(readings)} segments, P/256 rms {rms(readings):.3f} lag, "
              f"{np.count_nonzero(np.abs(readings) <= EIGHTH / 256)} within 1/8 lag of 0")
    readings_all = np.concatenate(readings_all)
    share = within(readings_all)
    print(f"(c) unchanged fiber: P/256 rms {rms(readings_all):.3f} lag, "
          f"{100 * share:.1f}% of {len(readings_all)} within 1/8 lag of 0 (bar 90%)")
    if share < BAR:
        failures.append("(c)")

    if failures:
        print("FAIL", ", ".join(failures))
        return 1
    print("PASS (a), (b), (c)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
