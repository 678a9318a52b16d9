import math

import numpy

# A complex vector is an int64 array of shape (..., N, 2), column 0 I and column 1 Q.
# Leading dimensions are independent blocks.

BLOCK = 128
LANE = 64

INPUT_BITS = 10
BIN_BITS = 16
COEFFICIENT_FRACTION = 14
OUTPUT_BITS = 8


# INTEGER HELPERS

def wrap(value, bits):
    value = numpy.asarray(value, dtype=numpy.int64)
    half = numpy.int64(1) << (bits - 1)
    return ((value + half) & ((half << 1) - 1)) - half


def saturate(value, bits):
    half = 1 << (bits - 1)
    return numpy.clip(numpy.asarray(value, dtype=numpy.int64), -half, half - 1)


def round_half(value):
    return math.floor(value + 0.5)


def bitreverse6(index):
    result = 0
    for bit in range(6):
        result |= ((index >> bit) & 1) << (5 - bit)
    return result


BITREVERSE = numpy.array([bitreverse6(index) for index in range(LANE)])


# TWIDDLES

def twiddle_forward(points, exponent):
    angle = 2.0 * math.pi * (exponent % points) / points
    return (round_half(16384.0 * math.cos(angle)), round_half(-16384.0 * math.sin(angle)))


def twiddle_inverse(points, exponent):
    real, imaginary = twiddle_forward(points, exponent)
    return (real, -imaginary)


def twiddle_table(points, exponents, inverse=False):
    pick = twiddle_inverse if inverse else twiddle_forward
    pairs = [pick(points, int(exponent)) for exponent in exponents]
    table = numpy.array(pairs, dtype=numpy.int64)
    return table[:, 0], table[:, 1]


def cround14(real, imaginary, twiddle_real, twiddle_imaginary):
    product_real = real * twiddle_real - imaginary * twiddle_imaginary
    product_imaginary = real * twiddle_imaginary + imaginary * twiddle_real
    return (product_real + 8192) >> 14, (product_imaginary + 8192) >> 14


# STAGE TABLES

POSITIONS = numpy.arange(LANE)


def bit(index, number):
    return (index >> number) & 1


def stage_span(stage):
    return LANE >> stage


def butterfly_pairs(stage):
    span = stage_span(stage)
    low = POSITIONS[(POSITIONS & span) == 0]
    return low, low + span


def trivial_positions(stage):
    # stages 1, 3 and 5 rotate by -j (forward) or +j (inverse)
    upper = 6 - stage
    lower = upper - 1
    return (bit(POSITIONS, upper) == 1) & (bit(POSITIONS, lower) == 1)


def stage_exponents(stage):
    if stage == 2:
        return (POSITIONS % 16) * (bit(POSITIONS, 5) + 2 * bit(POSITIONS, 4))
    if stage == 4:
        return (POSITIONS % 4) * (bit(POSITIONS, 3) + 2 * bit(POSITIONS, 2))
    return None


STAGE_POINTS = {2: 64, 4: 16}

FORWARD_TWIDDLES = {
    stage: twiddle_table(STAGE_POINTS[stage], stage_exponents(stage)) for stage in (2, 4)
}

INVERSE_TWIDDLES = {
    stage: twiddle_table(STAGE_POINTS[stage], stage_exponents(stage), inverse=True)
    for stage in (2, 4)
}

FINAL_FORWARD = twiddle_table(BLOCK, range(LANE))
FINAL_INVERSE = twiddle_table(BLOCK, range(LANE), inverse=True)


# LANE STEPS

def butterfly(real, imaginary, stage):
    low, high = butterfly_pairs(stage)
    sum_real = real[..., low] + real[..., high]
    sum_imaginary = imaginary[..., low] + imaginary[..., high]
    difference_real = real[..., low] - real[..., high]
    difference_imaginary = imaginary[..., low] - imaginary[..., high]
    real = real.copy()
    imaginary = imaginary.copy()
    real[..., low] = sum_real
    imaginary[..., low] = sum_imaginary
    real[..., high] = difference_real
    imaginary[..., high] = difference_imaginary
    return real, imaginary


def stage_twiddle(real, imaginary, stage, inverse):
    if stage in (1, 3, 5):
        selected = trivial_positions(stage)
        real = real.copy()
        imaginary = imaginary.copy()
        old_real = real[..., selected]
        old_imaginary = imaginary[..., selected]
        if inverse:
            real[..., selected] = -old_imaginary
            imaginary[..., selected] = old_real
        else:
            real[..., selected] = old_imaginary
            imaginary[..., selected] = -old_real
        return real, imaginary
    if stage in (2, 4):
        tables = INVERSE_TWIDDLES if inverse else FORWARD_TWIDDLES
        twiddle_real, twiddle_imaginary = tables[stage]
        return cround14(real, imaginary, twiddle_real, twiddle_imaginary)
    return real, imaginary


def record_peak(peaks, name, real, imaginary):
    if peaks is not None:
        largest = int(max(numpy.abs(real).max(), numpy.abs(imaginary).max()))
        peaks[name] = max(peaks.get(name, 0), largest)


def lane_forward(real, imaginary, wrap_enable=True, peaks=None):
    for stage in range(1, 7):
        real, imaginary = butterfly(real, imaginary, stage)
        real, imaginary = stage_twiddle(real, imaginary, stage, inverse=False)
        record_peak(peaks, "forward stage %d" % stage, real, imaginary)
        if wrap_enable:
            real = wrap(real, 11 + stage)
            imaginary = wrap(imaginary, 11 + stage)
    return real[..., BITREVERSE], imaginary[..., BITREVERSE]


def lane_inverse(real, imaginary, wrap_enable=True, peaks=None):
    real = real[..., BITREVERSE]
    imaginary = imaginary[..., BITREVERSE]
    for count, stage in enumerate(range(6, 0, -1), start=1):
        real, imaginary = stage_twiddle(real, imaginary, stage, inverse=True)
        real, imaginary = butterfly(real, imaginary, stage)
        record_peak(peaks, "inverse butterfly %d" % count, real, imaginary)
        if wrap_enable:
            real = wrap(real, 17 + count)
            imaginary = wrap(imaginary, 17 + count)
    return real, imaginary


# FORWARD TRANSFORM

def forward(block, wrap_enable=True, peaks=None):
    block = numpy.asarray(block, dtype=numpy.int64)
    even_real, even_imaginary = lane_forward(
        block[..., 0::2, 0], block[..., 0::2, 1], wrap_enable, peaks)
    odd_real, odd_imaginary = lane_forward(
        block[..., 1::2, 0], block[..., 1::2, 1], wrap_enable, peaks)

    rotated_real, rotated_imaginary = cround14(odd_real, odd_imaginary, *FINAL_FORWARD)
    record_peak(peaks, "forward final product", rotated_real, rotated_imaginary)
    if wrap_enable:
        rotated_real = wrap(rotated_real, 17)
        rotated_imaginary = wrap(rotated_imaginary, 17)

    spectrum_real = numpy.concatenate([even_real + rotated_real, even_real - rotated_real], axis=-1)
    spectrum_imaginary = numpy.concatenate(
        [even_imaginary + rotated_imaginary, even_imaginary - rotated_imaginary], axis=-1
    )

    record_peak(peaks, "forward final sum", spectrum_real, spectrum_imaginary)

    bins = numpy.stack([(spectrum_real + 2) >> 2, (spectrum_imaginary + 2) >> 2], axis=-1)
    record_peak(peaks, "bins", bins[..., 0], bins[..., 1])
    if wrap_enable:
        bins = wrap(bins, BIN_BITS)
    return bins


# CORRECTION

def identity_coefficients():
    coefficients = numpy.zeros((BLOCK, 4), dtype=numpy.int64)
    for index in range(BLOCK):
        coefficients[index, 0:2] = twiddle_forward(BLOCK, 16 * index)
    return coefficients


def mirror(values):
    return values[..., (-numpy.arange(BLOCK)) % BLOCK, :]


def correction(bins, coefficients, saturate_enable=True):
    bins = numpy.asarray(bins, dtype=numpy.int64)
    coefficients = numpy.asarray(coefficients, dtype=numpy.int64)
    direct_real = coefficients[:, 0]
    direct_imaginary = coefficients[:, 1]
    image_real = coefficients[:, 2]
    image_imaginary = coefficients[:, 3]

    bin_real = bins[..., 0]
    bin_imaginary = bins[..., 1]
    mirrored = mirror(bins)
    conjugate_real = mirrored[..., 0]
    conjugate_imaginary = -mirrored[..., 1]

    total_real = (direct_real * bin_real - direct_imaginary * bin_imaginary
                  + image_real * conjugate_real - image_imaginary * conjugate_imaginary)
    total_imaginary = (direct_real * bin_imaginary + direct_imaginary * bin_real
                       + image_real * conjugate_imaginary + image_imaginary * conjugate_real)

    corrected = numpy.stack([(total_real + 8192) >> 14, (total_imaginary + 8192) >> 14], axis=-1)
    if not saturate_enable:
        return corrected
    return saturate(corrected, BIN_BITS)


# INVERSE TRANSFORM

def inverse(bins, wrap_enable=True, peaks=None):
    bins = numpy.asarray(bins, dtype=numpy.int64)
    low = bins[..., :LANE, :]
    high = bins[..., LANE:, :]

    even_input = (low + high + 1) >> 1
    difference = low - high
    twiddle_real, twiddle_imaginary = FINAL_INVERSE
    product_real = difference[..., 0] * twiddle_real - difference[..., 1] * twiddle_imaginary
    product_imaginary = difference[..., 0] * twiddle_imaginary + difference[..., 1] * twiddle_real
    odd_real = (product_real + 16384) >> 15
    odd_imaginary = (product_imaginary + 16384) >> 15
    record_peak(peaks, "inverse split", even_input[..., 0], even_input[..., 1])
    record_peak(peaks, "inverse split", odd_real, odd_imaginary)
    if wrap_enable:
        even_input = wrap(even_input, 17)
        odd_real = wrap(odd_real, 17)
        odd_imaginary = wrap(odd_imaginary, 17)

    even_real, even_imaginary = lane_inverse(
        even_input[..., 0], even_input[..., 1], wrap_enable, peaks)
    odd_real, odd_imaginary = lane_inverse(odd_real, odd_imaginary, wrap_enable, peaks)

    shape = even_real.shape[:-1] + (BLOCK, 2)
    samples = numpy.zeros(shape, dtype=numpy.int64)
    samples[..., 0::2, 0] = even_real
    samples[..., 0::2, 1] = even_imaginary
    samples[..., 1::2, 0] = odd_real
    samples[..., 1::2, 1] = odd_imaginary
    return samples


# DAC ROUNDING

def dac(samples):
    samples = numpy.asarray(samples, dtype=numpy.int64)
    return saturate((samples + 32) >> 6, OUTPUT_BITS)


def dac_clipped(samples):
    rounded = (numpy.asarray(samples, dtype=numpy.int64) + 32) >> 6
    half = 1 << (OUTPUT_BITS - 1)
    return (rounded < -half) | (rounded > half - 1)


# FLOATING-POINT REFERENCES

def to_complex(values):
    values = numpy.asarray(values)
    return values[..., 0] + 1j * values[..., 1]


def forward_reference(block):
    return numpy.fft.fft(to_complex(block), axis=-1) / 4.0


def correction_reference(spectrum, coefficients):
    direct = to_complex(coefficients[:, 0:2]) / 16384.0
    image = to_complex(coefficients[:, 2:4]) / 16384.0
    mirrored = spectrum[..., (-numpy.arange(BLOCK)) % BLOCK]
    return direct * spectrum + image * numpy.conj(mirrored)


def inverse_reference(spectrum):
    return 64.0 * numpy.fft.ifft(spectrum, axis=-1)


# SELF-CHECKS

def random_block(generator, count, bits=INPUT_BITS):
    half = 1 << (bits - 1)
    return generator.integers(-half, half, size=(count, BLOCK, 2), dtype=numpy.int64)


def extreme_blocks():
    # full-scale corners and tones that drive every stage to its largest magnitude
    blocks = []
    corners = [(-512, -512), (511, 511), (-512, 511), (511, -512)]
    for corner in corners:
        blocks.append(numpy.tile(numpy.array(corner, dtype=numpy.int64), (BLOCK, 1)))
    time = numpy.arange(BLOCK)
    for tone in (1, 5, 16, 31, 32, 63, 64, 65, 97, 127):
        phase = numpy.exp(2j * numpy.pi * tone * time / BLOCK)
        for sign in (1, -1):
            values = sign * 723.0 * phase
            real = numpy.clip(numpy.round(values.real), -512, 511)
            imaginary = numpy.clip(numpy.round(values.imag), -512, 511)
            blocks.append(numpy.stack([real, imaginary], axis=-1).astype(numpy.int64))
    signs = numpy.where(numpy.cos(2 * numpy.pi * 3 * time / BLOCK) >= 0, 511, -512)
    blocks.append(numpy.stack([signs, signs], axis=-1))
    return numpy.array(blocks, dtype=numpy.int64)


def extreme_spectra(generator):
    spectra = []
    for corner in [(-32768, -32768), (32767, 32767), (-32768, 32767), (32767, -32768)]:
        spectra.append(numpy.tile(numpy.array(corner, dtype=numpy.int64), (BLOCK, 1)))
    for _ in range(8):
        phases = generator.integers(0, 4, size=BLOCK)
        real = numpy.where(phases % 2 == 0, 32767, -32768)
        imaginary = numpy.where(phases < 2, 32767, -32768)
        spectra.append(numpy.stack([real, imaginary], axis=-1))
    for sample in (0, 1, 16, 63, 64, 127):
        # every bin turned towards one output sample, components clipped, which peaks that sample
        angle = 2 * numpy.pi * numpy.arange(BLOCK) * sample / BLOCK
        for offset in (0.0, numpy.pi / 4):
            values = 46341.0 * numpy.exp(1j * (angle + offset))
            real = numpy.clip(numpy.round(values.real), -32768, 32767)
            imaginary = numpy.clip(numpy.round(values.imag), -32768, 32767)
            spectra.append(numpy.stack([real, imaginary], axis=-1).astype(numpy.int64))
    return numpy.array(spectra, dtype=numpy.int64)


def self_check(seed=1, count=64, verbose=False):
    generator = numpy.random.default_rng(seed)
    failures = []
    report = {}

    blocks = numpy.concatenate([random_block(generator, count), extreme_blocks()])
    bins = forward(blocks)
    reference = forward_reference(blocks)
    error = numpy.abs(to_complex(bins) - reference)
    report["forward_max_error"] = float(error.max())
    report["forward_rms_error"] = float(numpy.sqrt(numpy.mean(error ** 2) / 2))
    if error.max() > 4.0 or report["forward_rms_error"] > 1.0:
        failures.append("forward differs from numpy.fft by %.3f LSB" % error.max())
    if not numpy.array_equal(bins, forward(blocks, wrap_enable=False)):
        failures.append("forward wraps on a 10-bit input")

    spectra = numpy.concatenate([random_block(generator, count, BIN_BITS), extreme_spectra(generator)])
    samples = inverse(spectra)
    reference = inverse_reference(to_complex(spectra))
    # one DAC step is 64 here
    error = numpy.abs(to_complex(samples) - reference)
    report["inverse_max_error"] = float(error.max())
    report["inverse_rms_error"] = float(numpy.sqrt(numpy.mean(error ** 2) / 2))
    if error.max() > 48.0 or report["inverse_rms_error"] > 8.0:
        failures.append("inverse differs from numpy.fft by %.3f LSB" % error.max())
    if not numpy.array_equal(samples, inverse(spectra, wrap_enable=False)):
        failures.append("inverse wraps on a 16-bit spectrum")

    coefficients = generator.integers(-32768, 32768, size=(BLOCK, 4), dtype=numpy.int64)
    corrected = correction(bins, coefficients)
    exact = correction_reference(to_complex(bins), coefficients)
    limited = numpy.clip(exact.real, -32768, 32767) + 1j * numpy.clip(exact.imag, -32768, 32767)
    error = numpy.abs(to_complex(corrected) - limited).max()
    report["correction_max_error"] = float(error)
    if error > 0.75:
        failures.append("correction differs from floating point by %.3f LSB" % error)

    identity = identity_coefficients()
    expected = [(16384, 0), (11585, -11585), (0, -16384), (-11585, -11585),
                (-16384, 0), (-11585, 11585), (0, 16384), (11585, 11585)]
    for index in range(BLOCK):
        if tuple(identity[index, 0:2]) != expected[index % 8]:
            failures.append("identity coefficient of bin %d is %s" % (index, identity[index, 0:2]))
            break

    blocks = random_block(generator, count)
    output = dac(inverse(correction(forward(blocks), identity)))
    delayed = numpy.roll(blocks, 16, axis=-2)
    ideal = numpy.clip(numpy.floor(delayed / 4.0 + 0.5), -128, 127)
    difference = numpy.abs(output - ideal)[..., 32:, :]
    report["identity_max_difference"] = int(difference.max())
    if difference.max() > 1:
        failures.append("identity path is off by %d LSB" % difference.max())

    if verbose:
        for name, value in report.items():
            print("%-26s %s" % (name, value))
    return failures, report


def headroom(seed=3):
    widths = {"forward stage %d" % stage: 11 + stage for stage in range(1, 7)}
    widths.update({"forward final product": 17, "forward final sum": 18})
    widths.update({"bins": 16, "inverse split": 17})
    widths.update({"inverse butterfly %d" % count: 17 + count for count in range(1, 7)})
    peaks = {}
    forward(extreme_blocks(), peaks=peaks)
    inverse(extreme_spectra(numpy.random.default_rng(seed)), peaks=peaks)
    return [(name, peaks[name], widths[name]) for name in widths]


if __name__ == "__main__":
    found, _ = self_check(verbose=True)
    print()
    print("%-24s %9s %5s %9s" % ("node", "peak", "bits", "of range"))
    for name, peak, bits in headroom():
        print("%-24s %9d %5d %9.3f" % (name, peak, bits, peak / float(1 << (bits - 1))))
    for line in found:
        print("FAIL", line)
    raise SystemExit(1 if found else 0)
