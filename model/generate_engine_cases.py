# Writes tests/cases/engine_<case>_{capture,reference,before,after_a,after_b,registers}.hex for the engine bench.
import math
import os

import numpy

import engine

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

POINTS = engine.POINTS
SIGNED = numpy.where(numpy.arange(POINTS) >= 64, numpy.arange(POINTS) - POINTS, numpy.arange(POINTS))
OMEGA = 2.0 * math.pi * SIGNED / POINTS
MIRROR = (-numpy.arange(POINTS)) % POINTS

OCCUPIED_BINS = 54
INPUT_RMS = 120.0
CAPTURE_GAIN = 256.0
DAC_GAIN = 1.06
DAC_SKEW = 0.08
STEP = 3

# name, capture offset in samples, updates run before the recorded one
SCENARIOS = [
    ("offset0", 0.0, 0),
    ("offset2", 2.0, 4),
    ("fraction", 1.37, 2),
]


# SIGNALS

def training(rng):
    bins = rng.normal(size=POINTS) + 1j * rng.normal(size=POINTS)
    bins[abs(SIGNED) > OCCUPIED_BINS] = 0
    samples = numpy.fft.ifft(bins)
    samples *= INPUT_RMS * math.sqrt(2.0) / numpy.sqrt(numpy.mean(abs(samples) ** 2))
    return numpy.clip(numpy.round(samples.real), -511, 511) + 1j * numpy.clip(numpy.round(samples.imag), -511, 511)


def reference(samples):
    ideal = numpy.roll(samples, engine.CENTRE_TAP) / 4.0 * CAPTURE_GAIN
    bins = numpy.fft.fft(ideal) / POINTS
    return numpy.round(bins.real) + 1j * numpy.round(bins.imag)


def capture(samples, coefficients, offset, rng):
    """Periodic block through the correction, an 8-bit DAC with gain and skew on Q, and the monitor."""
    values = numpy.asarray(coefficients, dtype=float) / 16384.0
    direct = values[:, 0] + 1j * values[:, 1]
    image = values[:, 2] + 1j * values[:, 3]

    bins = numpy.fft.fft(samples) / 4.0
    output = numpy.fft.ifft(direct * bins + image * numpy.conj(bins[MIRROR]))
    output = numpy.clip(numpy.round(output.real), -128, 127) + 1j * numpy.clip(numpy.round(output.imag), -128, 127)

    spectrum = numpy.fft.fft(output)
    skew = DAC_GAIN * numpy.exp(-1j * OMEGA * DAC_SKEW)
    analog = (1.0 + skew) / 2.0 * spectrum + (1.0 - skew) / 2.0 * numpy.conj(spectrum[MIRROR])
    analog *= numpy.exp(-1j * OMEGA * offset)

    monitor = numpy.fft.ifft(analog) * CAPTURE_GAIN
    monitor += 8.0 * (rng.normal(size=POINTS) + 1j * rng.normal(size=POINTS))
    return (numpy.clip(numpy.round(monitor.real), -32768, 32767)
            + 1j * numpy.clip(numpy.round(monitor.imag), -32768, 32767))


# FILES

def write_hex(name, words, digits):
    with open(os.path.join(CASES, name), "w") as handle:
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def coefficient_words(coefficients):
    return [engine.coefficient_word(row) for row in coefficients]


def generate(name, offset, warmup, seed):
    rng = numpy.random.default_rng(seed)
    samples = training(rng)
    bins = reference(samples)
    coefficients = engine.identity_coefficients()
    for _ in range(warmup):
        coefficients = engine.update(coefficients, capture(samples, coefficients, offset, rng), bins, STEP)["after_b"]

    captured = capture(samples, coefficients, offset, rng)
    result = engine.update(coefficients, captured, bins, STEP)

    prefix = f"engine_{name}_"
    write_hex(prefix + "capture.hex", engine.capture_beats(captured), 16)
    write_hex(prefix + "reference.hex", [engine.pack_complex(value) for value in engine.complex_list(bins)], 8)
    write_hex(prefix + "before.hex", coefficient_words(coefficients), 16)
    write_hex(prefix + "after_a.hex", coefficient_words(result["after_a"]), 16)
    write_hex(prefix + "after_b.hex", coefficient_words(result["after_b"]), 16)
    write_hex(prefix + "registers.hex", [STEP, result["delay_estimate"]], 4)
    return result


def main():
    os.makedirs(CASES, exist_ok=True)
    for seed, (name, offset, warmup) in enumerate(SCENARIOS):
        result = generate(name, offset, warmup, seed + 11)
        print(f"{name}: delay estimate {result['delay_estimate']:04x} ({result['delay_samples']:.3f} samples)")


if __name__ == "__main__":
    main()
