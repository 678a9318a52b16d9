import argparse
import os
import sys
import time

import numpy

import impairment
import slice_model
import transforms

BLOCK = transforms.BLOCK
TRAINING_BAND = 48
TRAINING_SEED = 21
CAPTURE_START = 4 * BLOCK
STREAM_BLOCKS = 10

STEP = 1
UPDATES = 16
REQUIRED_AFTER = 12
REQUIRED_IMAGE_REJECTION = 30.0
PRE_ECHO_LIMIT = 0.004
MAIN_TAP_MOVE = 0.02

GAIN = 0.9
SKEW = 0.25

# name, gain, skew, capture offset per update (None draws one from 0 to 2 samples)
CASES = [
    ("skew offset 0", GAIN, SKEW, 0.0),
    ("skew offset 1", GAIN, SKEW, 1.0),
    ("skew offset 2", GAIN, SKEW, 2.0),
    ("skew offset 1.37", GAIN, SKEW, 1.37),
    ("skew sliding", GAIN, SKEW, None),
    ("gain only", GAIN, 0.0, 0.0),
    ("gain only offset 1.5", GAIN, 0.0, 1.5),
]


# ENGINE MODEL

def load_engine(wait_seconds):
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "engine.py")
    deadline = time.time() + wait_seconds
    while not os.path.exists(path):
        if time.time() > deadline:
            raise SystemExit("no engine model at %s" % path)
        time.sleep(5)
    import engine
    return engine


# TRAINING

def training_period():
    bins = numpy.concatenate([numpy.arange(1, TRAINING_BAND + 1), -numpy.arange(1, TRAINING_BAND + 1)])
    return impairment.multitone(bins, TRAINING_SEED)


def reference_bins(period):
    # monitor capture of an ideal DAC, 16-sample delay, aligned to the period, scaled by 1/128
    desired = impairment.MONITOR_SCALE / 4.0 * numpy.roll(period, slice_model.CENTRE_TAP, axis=0)
    spectrum = numpy.fft.fft(desired[:, 0] + 1j * desired[:, 1]) / BLOCK
    bins = numpy.stack([numpy.floor(spectrum.real + 0.5), numpy.floor(spectrum.imag + 0.5)], axis=-1)
    return transforms.saturate(bins.astype(numpy.int64), 16)


# TAPS

def taps(coefficients):
    direct = numpy.fft.ifft((coefficients[:, 0] + 1j * coefficients[:, 1]) / 16384.0)
    image = numpy.fft.ifft((coefficients[:, 2] + 1j * coefficients[:, 3]) / 16384.0)
    return direct, image


def error_db(result, reference):
    error = result.get("error")
    if error is None:
        return float("nan")
    error = numpy.asarray(error, dtype=float)
    return 10 * numpy.log10(numpy.sum(error ** 2) / numpy.sum(reference.astype(float) ** 2))


def shown(decibels):
    return "above 120" if decibels > 120.0 else "%.1f" % decibels


# ONE CASE

def run_case(engine, name, gain, skew, offset, step, updates, generator, show):
    period = training_period()
    reference = reference_bins(period)
    stream = impairment.repeat(period, STREAM_BLOCKS)
    coefficients = transforms.identity_coefficients()
    history = []

    measured = impairment.measure(coefficients, gain, skew)
    history.append((0, float("nan"), float("nan"), measured, float("nan")))
    for number in range(1, updates + 1):
        shift = offset if offset is not None else 2.0 * generator.random()
        output = slice_model.run_samples(stream, coefficients)
        capture = impairment.monitor_capture(output, CAPTURE_START + shift, gain, skew)
        result = engine.update(coefficients, capture, reference, step)
        coefficients = numpy.asarray(result["after_b"], dtype=numpy.int64)
        measured = impairment.measure(coefficients, gain, skew)
        history.append((number, shift, result["delay_estimate"], measured, error_db(result, reference)))

    if show:
        for number, shift, delay, measured, error in history:
            print("%-22s %3d %6.2f %8s %9.2f %9.2f %8.4f %8.2f" % (
                name, number, shift, "" if number == 0 else "%d" % delay,
                measured["image_rejection_db"], measured["worst_bin_db"],
                measured["quadrature_gain"], error))
    return coefficients, history


# CHECKS

def check_case(name, skew, coefficients, history, required_after):
    failures = []
    for number, _, _, measured, _ in history:
        if number >= required_after and measured["image_rejection_db"] < REQUIRED_IMAGE_REJECTION:
            failures.append("%s: image rejection %.2f dB after %d updates, %.1f dB required" % (
                name, measured["image_rejection_db"], number, REQUIRED_IMAGE_REJECTION))
    if history[-1][0] < required_after:
        failures.append("%s: only %d updates run" % (name, history[-1][0]))

    direct, image = taps(coefficients)
    start_direct, start_image = taps(transforms.identity_coefficients())
    if skew == 0.0:
        # a gain error needs no taps away from the centre, so tap 0 shows a misplaced gradient
        for label, values in (("A", direct), ("B", image)):
            if abs(values[0]) > PRE_ECHO_LIMIT:
                failures.append("%s: %s tap 0 grew to %.4f" % (name, label, abs(values[0])))
        moved = max(abs(direct[16] - start_direct[16]), abs(image[16] - start_image[16]))
        if moved < MAIN_TAP_MOVE:
            failures.append("%s: main tap 16 moved only %.4f" % (name, moved))
    return failures, direct, image


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--step", type=int, default=STEP)
    parser.add_argument("--updates", type=int, default=UPDATES)
    parser.add_argument("--required-after", type=int, default=REQUIRED_AFTER)
    parser.add_argument("--wait", type=float, default=0.0)
    parser.add_argument("--quiet", action="store_true")
    arguments = parser.parse_args()

    problems = transforms.self_check()[0] + impairment.self_check()
    for line in problems:
        print("FAIL", line)
    if problems:
        return 1

    engine = load_engine(arguments.wait)
    generator = numpy.random.default_rng(3)
    for skew in (SKEW, 0.0):
        total, worst = impairment.best_corrector(GAIN, skew, TRAINING_BAND)
        # past 120 dB the figure is rounding noise of the solver
        print("best floating-point 32-tap corrector, gain %.2f skew %.2f: %s dB, worst bin %s dB" % (
            GAIN, skew, shown(total), shown(worst)))
    print("%-22s %3s %6s %8s %9s %9s %8s %8s" % (
        "case", "upd", "offset", "delay", "image dB", "worst dB", "gain Q/I", "error dB"))

    failures = []
    summary = []
    for name, gain, skew, offset in CASES:
        coefficients, history = run_case(engine, name, gain, skew, offset, arguments.step,
                                         arguments.updates, generator, not arguments.quiet)
        found, direct, image = check_case(
            name, skew, coefficients, history, arguments.required_after)
        failures += found
        final = history[-1][3]
        reached = next((entry[0] for entry in history
                        if entry[3]["image_rejection_db"] >= REQUIRED_IMAGE_REJECTION), None)
        summary.append((name, final, reached, direct, image))

    print()
    print("%-22s %9s %9s %8s %8s %8s %8s %8s" % (
        "case", "image dB", "worst dB", "gain Q/I", "reached", "|A16|", "|B16|", "|A0|,|B0|"))
    for name, final, reached, direct, image in summary:
        print("%-22s %9.2f %9.2f %8.4f %8s %8.4f %8.4f %8s" % (
            name, final["image_rejection_db"], final["worst_bin_db"], final["quadrature_gain"],
            "-" if reached is None else reached, abs(direct[16]), abs(image[16]),
            "%.4f,%.4f" % (abs(direct[0]), abs(image[0]))))

    for line in failures:
        print("FAIL", line)
    print("closed loop %s: STEP %d, %d updates, %.1f dB required from update %d on" % (
        "failed" if failures else "passed", arguments.step, arguments.updates,
        REQUIRED_IMAGE_REJECTION, arguments.required_after))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
