import numpy

import transforms

BLOCK = transforms.BLOCK
OVERLAP = 32
NEW_SAMPLES = BLOCK - OVERLAP
SAMPLES_PER_BEAT = 2
BEATS_PER_BLOCK = NEW_SAMPLES // SAMPLES_PER_BEAT
CENTRE_TAP = 16


# BEAT PACKING

def field(words, low, bits):
    raw = (numpy.asarray(words, dtype=numpy.uint64) >> numpy.uint64(low)) & numpy.uint64((1 << bits) - 1)
    return transforms.wrap(raw.astype(numpy.int64), bits)


def unpack_input(words):
    samples = numpy.zeros((len(words), SAMPLES_PER_BEAT, 2), dtype=numpy.int64)
    for slot in range(SAMPLES_PER_BEAT):
        for component in range(2):
            samples[:, slot, component] = field(words, 20 * slot + 10 * component, 10)
    return samples.reshape(-1, 2)


def pack_input(samples):
    samples = numpy.asarray(samples, dtype=numpy.int64).reshape(-1, SAMPLES_PER_BEAT, 2)
    words = []
    for beat in samples:
        word = 0
        for slot in range(SAMPLES_PER_BEAT):
            for component in range(2):
                word |= (int(beat[slot, component]) & 0x3FF) << (20 * slot + 10 * component)
        words.append(word)
    return words


def unpack_dac(words):
    samples = numpy.zeros((len(words), SAMPLES_PER_BEAT, 2), dtype=numpy.int64)
    for slot in range(SAMPLES_PER_BEAT):
        for component in range(2):
            samples[:, slot, component] = field(words, 16 * slot + 8 * component, 8)
    return samples.reshape(-1, 2)


def pack_dac(samples):
    samples = numpy.asarray(samples, dtype=numpy.int64).reshape(-1, SAMPLES_PER_BEAT, 2)
    words = []
    for beat in samples:
        word = 0
        for slot in range(SAMPLES_PER_BEAT):
            for component in range(2):
                word |= (int(beat[slot, component]) & 0xFF) << (16 * slot + 8 * component)
        words.append(word)
    return words


# COEFFICIENT WORDS

def coefficient_words(coefficients):
    coefficients = numpy.asarray(coefficients, dtype=numpy.int64)
    words = []
    for row in coefficients:
        word = 0
        for position in range(4):
            word |= (int(row[position]) & 0xFFFF) << (16 * position)
        words.append(word)
    return words


def coefficients_from_words(words):
    coefficients = numpy.zeros((len(words), 4), dtype=numpy.int64)
    for position in range(4):
        coefficients[:, position] = field(words, 16 * position, 16)
    return coefficients


def coefficients_from_taps(direct_taps, image_taps):
    # 32 complex taps each, tap 16 is the main tap of the reset delay
    direct = numpy.zeros(BLOCK, dtype=complex)
    image = numpy.zeros(BLOCK, dtype=complex)
    direct[:len(direct_taps)] = direct_taps
    image[:len(image_taps)] = image_taps
    values = numpy.stack([numpy.fft.fft(direct), numpy.fft.fft(image)], axis=-1) * 16384.0
    coefficients = numpy.zeros((BLOCK, 4), dtype=numpy.int64)
    coefficients[:, 0] = numpy.floor(values[:, 0].real + 0.5)
    coefficients[:, 1] = numpy.floor(values[:, 0].imag + 0.5)
    coefficients[:, 2] = numpy.floor(values[:, 1].real + 0.5)
    coefficients[:, 3] = numpy.floor(values[:, 1].imag + 0.5)
    return transforms.saturate(coefficients, 16)


# BLOCK FRAMING

def block_count(sample_count):
    return sample_count // NEW_SAMPLES


def frame_blocks(samples):
    samples = numpy.asarray(samples, dtype=numpy.int64)
    count = block_count(len(samples))
    padded = numpy.concatenate([numpy.zeros((OVERLAP, 2), dtype=numpy.int64), samples])
    starts = NEW_SAMPLES * numpy.arange(count)
    positions = starts[:, None] + numpy.arange(BLOCK)[None, :]
    return padded[positions]


def last_input_beat(block):
    # 0-based input beat after which block's output can exist
    return BEATS_PER_BLOCK * block + BEATS_PER_BLOCK - 1


def output_beats_available(input_beats):
    return BEATS_PER_BLOCK * (input_beats // BEATS_PER_BLOCK)


# SLICE

def run_samples(samples, coefficients=None, detail=False):
    if coefficients is None:
        coefficients = transforms.identity_coefficients()
    blocks = frame_blocks(samples)
    bins = transforms.forward(blocks)
    corrected = transforms.correction(bins, coefficients)
    time = transforms.inverse(corrected)
    kept = time[:, OVERLAP:, :].reshape(-1, 2)
    output = transforms.dac(kept)
    if detail:
        return output, {"bins": bins, "corrected": corrected, "time": kept}
    return output


def run_beats(input_words, coefficients=None):
    samples = unpack_input(input_words)
    return pack_dac(run_samples(samples, coefficients))


def run_clips(samples, coefficients=None):
    # components that the DAC rounding saturates, per output beat
    _, detail = run_samples(samples, coefficients, detail=True)
    clipped = transforms.dac_clipped(detail["time"])
    return clipped.reshape(-1, 2 * SAMPLES_PER_BEAT).sum(axis=1)


def run_reference(samples, coefficients=None):
    # floating-point overlap-save with the same coefficients, in output steps
    if coefficients is None:
        coefficients = transforms.identity_coefficients()
    spectrum = transforms.forward_reference(frame_blocks(samples))
    corrected = transforms.correction_reference(spectrum, coefficients)
    time = transforms.inverse_reference(corrected)
    return time[:, OVERLAP:].reshape(-1) / 64.0


# SIGNALS

def band_limited(generator, count, low, high, taps=255):
    # complex noise through a windowed-sinc band from low to high (cycles per sample)
    centre = 0.5 * (low + high)
    width = 0.5 * (high - low)
    index = numpy.arange(taps) - (taps - 1) / 2
    kernel = 2 * width * numpy.sinc(2 * width * index) * numpy.hanning(taps)
    kernel = kernel * numpy.exp(2j * numpy.pi * centre * index)
    noise = generator.standard_normal(count + taps) + 1j * generator.standard_normal(count + taps)
    return numpy.convolve(noise, kernel, mode="valid")[:count]


def quantize_input(values, peak):
    values = values * (peak / max(numpy.abs(values.real).max(), numpy.abs(values.imag).max()))
    samples = numpy.stack([numpy.round(values.real), numpy.round(values.imag)], axis=-1)
    return numpy.clip(samples, -512, 511).astype(numpy.int64)


# SQNR

def power_db(values):
    return 10 * numpy.log10(numpy.mean(numpy.abs(values) ** 2))


def sqnr(samples, coefficients=None):
    exact, detail = run_samples(samples, coefficients, detail=True)
    reference = run_reference(samples, coefficients)
    before = transforms.to_complex(detail["time"]) / 64.0
    after = transforms.to_complex(exact)
    ideal = numpy.clip(numpy.floor(reference.real + 0.5), -128, 127) + 1j * numpy.clip(
        numpy.floor(reference.imag + 0.5), -128, 127)
    bins_reference = transforms.forward_reference(frame_blocks(samples))
    bins = transforms.to_complex(detail["bins"])
    signal = power_db(reference)
    return {
        "signal_dbfs": signal - 20 * numpy.log10(128.0),
        "bins_db": power_db(bins_reference) - power_db(bins - bins_reference),
        "before_rounding_db": signal - power_db(before - reference),
        "after_rounding_db": signal - power_db(after - reference),
        "ideal_rounding_db": signal - power_db(ideal - reference),
    }


def loaded_taps():
    direct = numpy.zeros(32, dtype=complex)
    image = numpy.zeros(32, dtype=complex)
    direct[16] = 1.5 * numpy.exp(0.8j)
    direct[15] = 0.12 - 0.02j
    direct[17] = 0.12 + 0.03j
    direct[14] = -0.03j
    direct[18] = 0.02
    image[16] = 0.08 - 0.05j
    image[15] = 0.02 + 0.01j
    image[17] = -0.02j
    image[19] = 0.01
    return direct, image


def loaded_coefficients():
    direct, image = loaded_taps()
    return coefficients_from_taps(direct, image)


def print_sqnr():
    generator = numpy.random.default_rng(7)
    print("%-9s %6s %8s %8s %9s %9s %9s" % (
        "case", "peak", "dBFS", "bins dB", "before dB", "after dB", "ideal dB"))
    for level in (362, 181):
        values = band_limited(generator, NEW_SAMPLES * 48, -0.3, 0.4)
        # the loaded gain reaches 1.69, so their input is lower to stay off the DAC limit
        cases = [("identity", level, None), ("loaded", int(level / 1.5), loaded_coefficients())]
        for name, peak, coefficients in cases:
            result = sqnr(quantize_input(values, peak), coefficients)
            print("%-9s %6d %8.2f %8.2f %9.2f %9.2f %9.2f" % (
                name, peak, result["signal_dbfs"], result["bins_db"], result["before_rounding_db"],
                result["after_rounding_db"], result["ideal_rounding_db"]))


def framing_check(blocks=6, seed=9):
    # block n's output must exist once beat last_input_beat(n) is in, and depend on nothing later
    failures = []
    generator = numpy.random.default_rng(seed)
    samples = quantize_input(band_limited(generator, blocks * NEW_SAMPLES, -0.3, 0.4), 362)
    words = pack_input(samples)
    complete = run_beats(words)
    for block in range(blocks):
        last = last_input_beat(block)
        ready = run_beats(words[:last + 1])
        short = run_beats(words[:last])
        changed = list(words[:last + 1]) + [word ^ 0x3FF for word in words[last + 1:]]
        expected = BEATS_PER_BLOCK * (block + 1)
        counted = output_beats_available(last + 1)
        if len(ready) != expected or counted != expected or ready != complete[:expected]:
            failures.append("block %d is not complete after input beat %d" % (block, last))
        if len(short) != BEATS_PER_BLOCK * block:
            failures.append("block %d is output before input beat %d" % (block, last))
        if run_beats(changed)[:len(ready)] != ready:
            failures.append("block %d depends on input after beat %d" % (block, last))
    return failures


if __name__ == "__main__":
    failures, report = transforms.self_check()
    failures += framing_check()
    for line in failures:
        print("FAIL", line)
    print_sqnr()
    raise SystemExit(1 if failures else 0)
