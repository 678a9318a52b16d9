# Generator of tests/cases/workload_*, loaded_* and clipping_*, run as python3 model/generate_cases.py
import os
import sys

import numpy

import slice_model
import transforms

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

WORKLOAD_BLOCKS = 48
LOADED_BLOCKS = 24
SIGNAL_PEAK = 362
LOADED_PEAK = 240
CLIPPING_BLOCKS = 2
CLIPPING_LEVEL = 300
GAP_BLOCKS = 2


# STIMULUS

def stimulus(seed, blocks, peak):
    generator = numpy.random.default_rng(seed)
    count = blocks * slice_model.NEW_SAMPLES
    values = slice_model.band_limited(generator, count, -0.3, 0.4)
    samples = slice_model.quantize_input(values, peak)

    # isolated full-scale samples at every corner
    corners = numpy.array([(511, 511), (-512, -512), (511, -512), (-512, 511)], dtype=numpy.int64)
    positions = generator.choice(numpy.arange(64, count - 64), size=24, replace=False)
    for number, position in enumerate(sorted(positions)):
        samples[position] = corners[number % 4]

    # full-scale bursts, each covering at least one whole block
    time = numpy.arange(224)
    bursts = ((0.0, 0.125), (0.0, 0.375), (0.0, 0.625), (0.0, 0.875),
              (1.0 / 128, 0.0), (47.0 / 128, 0.0))
    for number, (frequency, phase) in enumerate(bursts, start=1):
        start = number * count // 8
        tone = 724.0 * numpy.exp(2j * numpy.pi * (frequency * time + phase))
        burst = numpy.stack([tone.real, tone.imag], axis=-1)
        samples[start:start + len(time)] = numpy.clip(numpy.round(burst), -512, 511)

    return samples


# A constant input has only bin 0, so a gain just below 2 there clips every component of every
# beat once the first block has passed, positive on I and negative on Q.
def clipping_stimulus(blocks):
    count = blocks * slice_model.NEW_SAMPLES
    return numpy.tile(numpy.array([CLIPPING_LEVEL, -CLIPPING_LEVEL], dtype=numpy.int64), (count, 1))


def clipping_coefficients():
    coefficients = transforms.identity_coefficients()
    coefficients[0, 0] = 32767
    return coefficients


# FILES

def write_hex(name, words, digits):
    path = os.path.join(CASES, name)
    with open(path, "w") as handle:
        for word in words:
            handle.write("%0*x\n" % (digits, word))
    return path


def read_hex(name):
    with open(os.path.join(CASES, name)) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def saturation_counts(samples, coefficients):
    blocks = slice_model.frame_blocks(samples)
    bins = transforms.forward(blocks)
    if coefficients is None:
        coefficients = transforms.identity_coefficients()
    corrected = transforms.correction(bins, coefficients)
    exact = transforms.correction(bins, coefficients, saturate_enable=False)
    limited = [int(numpy.count_nonzero(exact[..., component] > 32767)) for component in (0, 1)]
    limited += [int(numpy.count_nonzero(exact[..., component] < -32768)) for component in (0, 1)]
    time = transforms.inverse(corrected)[:, slice_model.OVERLAP:, :]
    rounded = (time + 32) >> 6
    clipped = numpy.count_nonzero((rounded > 127) | (rounded < -128))
    return limited, int(clipped)


# Clip counts per output beat of the case, then of the two zero blocks that separate repeated
# copies of it, because the first of those still carries the case's last samples.
def beat_clips(samples, coefficients):
    gap = numpy.zeros((GAP_BLOCKS * slice_model.NEW_SAMPLES, 2), dtype=numpy.int64)
    return slice_model.run_clips(numpy.concatenate([samples, gap]), coefficients)


def generate(name, samples, coefficients):
    input_words = slice_model.pack_input(samples)
    output_words = slice_model.run_beats(input_words, coefficients)
    write_hex(name + "_input.hex", input_words, 10)
    write_hex(name + "_output.hex", output_words, 8)
    clips = beat_clips(samples, coefficients)
    write_hex(name + "_clips.hex", clips, 1)

    # read back and rerun from the files
    replay = slice_model.run_beats(read_hex(name + "_input.hex"), coefficients)
    if replay != read_hex(name + "_output.hex"):
        raise SystemExit("%s: files do not replay" % name)

    correction_limits, dac_limits = saturation_counts(samples, coefficients)
    if int(clips[:len(output_words)].sum()) != dac_limits:
        raise SystemExit("%s: clips per beat do not add up to %d" % (name, dac_limits))
    print("%-9s %5d input beats %5d output beats, bins saturated %s, %d DAC clips" % (
        name, len(input_words), len(output_words), correction_limits, dac_limits))
    return correction_limits, dac_limits


# The bench extends the clipping case by repeating its last block, so every later block must give
# the same beats and clips, and the zero blocks after any number of them the same clips.
def clipping_check(coefficients):
    failures = []
    beats = slice_model.BEATS_PER_BLOCK
    last = CLIPPING_BLOCKS - 1
    extended = clipping_stimulus(CLIPPING_BLOCKS + 6)
    output = numpy.array(slice_model.run_beats(slice_model.pack_input(extended), coefficients)).reshape(-1, beats)
    clips = beat_clips(extended, coefficients).reshape(-1, beats)
    case_clips = numpy.array(read_hex("clipping_clips.hex")).reshape(-1, beats)
    case_output = numpy.array(read_hex("clipping_output.hex")).reshape(-1, beats)

    for block in range(last, CLIPPING_BLOCKS + 6):
        if not numpy.array_equal(output[block], case_output[last]):
            failures.append("clipping block %d differs from the last block of the case" % block)
        if not numpy.array_equal(clips[block], case_clips[last]):
            failures.append("clipping block %d clips differently from the last block of the case" % block)
    if not numpy.array_equal(clips[-GAP_BLOCKS:], case_clips[-GAP_BLOCKS:]):
        failures.append("zero blocks after a longer clipping stream clip differently")
    if case_clips[last].min() != 2 * slice_model.SAMPLES_PER_BEAT:
        failures.append("the last clipping block does not clip every component")
    return failures


def main():
    os.makedirs(CASES, exist_ok=True)
    failures, _ = transforms.self_check()
    if failures:
        for line in failures:
            print("FAIL", line)
        return 1

    workload = stimulus(11, WORKLOAD_BLOCKS, SIGNAL_PEAK)
    _, dac_limits = generate("workload", workload, None)
    if dac_limits == 0:
        print("FAIL workload never reaches the DAC limit")
        return 1

    coefficients = slice_model.loaded_coefficients()
    write_hex("loaded_coefficients.hex", slice_model.coefficient_words(coefficients), 16)
    if not numpy.array_equal(
            slice_model.coefficients_from_words(read_hex("loaded_coefficients.hex")), coefficients):
        print("FAIL loaded coefficients do not read back")
        return 1

    loaded = stimulus(12, LOADED_BLOCKS, LOADED_PEAK)
    correction_limits, dac_limits = generate("loaded", loaded, coefficients)
    if min(correction_limits) == 0 or dac_limits == 0:
        print("FAIL loaded case never reaches a limit")
        return 1

    coefficients = clipping_coefficients()
    write_hex("clipping_coefficients.hex", slice_model.coefficient_words(coefficients), 16)
    generate("clipping", clipping_stimulus(CLIPPING_BLOCKS), coefficients)
    failures = clipping_check(coefficients)
    for line in failures:
        print("FAIL", line)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
