import math

import numpy

# Values are Python ints. A complex value is a tuple (I, Q), a complex vector a list of them.

POINTS = 128
HALF = 64
CENTRE_TAP = 16
KEPT_TAPS = 32

PRODUCT_WIDTH = 33
CORRELATION_SHIFT = 10
ACCUMULATOR_WIDTH = 40
NORMALIZED_WIDTH = 16
GRADIENT_SHIFT = 6
FINE_LAG = 16
FINE_LAG_BITS = 4

CORDIC_ITERATIONS = 16
CORDIC_WIDTH = 20
PHASE_BITS = 20
PHASE_HALF = 1 << (PHASE_BITS - 1)
PHASE_QUARTER = 1 << (PHASE_BITS - 2)
TWIDDLE_PHASE_STEP = (1 << PHASE_BITS) // POINTS
DELAY_SHIFT = 4
CENTRE_STEP = -(CENTRE_TAP << PHASE_BITS) // POINTS

CORDIC_ANGLES = [math.floor(math.atan(2.0 ** -index) * (1 << PHASE_BITS) / (2.0 * math.pi) + 0.5)
                 for index in range(CORDIC_ITERATIONS)]
CORDIC_GAIN = math.prod(math.sqrt(1.0 + 2.0 ** (-2 * index)) for index in range(CORDIC_ITERATIONS))
CORDIC_START = math.floor(65536.0 / CORDIC_GAIN + 0.5)


# INTEGER HELPERS

def wrap(value, bits):
    half = 1 << (bits - 1)
    return ((value + half) & ((half << 1) - 1)) - half


def saturate(value, bits):
    half = 1 << (bits - 1)
    return max(-half, min(half - 1, value))


def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def bitreverse(index, bits):
    result = 0
    for bit in range(bits):
        result |= ((index >> bit) & 1) << (bits - 1 - bit)
    return result


def multiply(a, b):
    real = a[0] * b[0] - a[1] * b[1]
    imag = a[0] * b[1] + a[1] * b[0]
    return (wrap(real, PRODUCT_WIDTH), wrap(imag, PRODUCT_WIDTH))


def conjugate(value):
    return (value[0], -value[1])


# CORDIC

def cordic_iterate(x, y, z, vectoring):
    for index in range(CORDIC_ITERATIONS):
        if vectoring:
            positive = y < 0
        else:
            positive = z >= 0
        x_shifted = x >> index
        y_shifted = y >> index
        if positive:
            x, y, z = x - y_shifted, y + x_shifted, z - CORDIC_ANGLES[index]
        else:
            x, y, z = x + y_shifted, y - x_shifted, z + CORDIC_ANGLES[index]
        x = wrap(x, CORDIC_WIDTH)
        y = wrap(y, CORDIC_WIDTH)
        z = wrap(z, PHASE_BITS)
    return x, y, z


def rotation(phase):
    """Unit vector at phase (2 pi = 2**20), components with 14 fractional bits."""
    phase %= 1 << PHASE_BITS
    quadrant = phase >> (PHASE_BITS - 2)
    starts = [(CORDIC_START, 0), (0, CORDIC_START), (-CORDIC_START, 0), (0, -CORDIC_START)]
    x, y = starts[quadrant]
    z = phase - quadrant * PHASE_QUARTER
    x, y, z = cordic_iterate(x, y, z, vectoring=False)
    return (wrap(round_shift(x, 2), 16), wrap(round_shift(y, 2), 16))


def angle(value):
    """Phase of a 16-bit complex value (2 pi = 2**20, wrapped to [-2**19, 2**19))."""
    x = value[0] << 2
    y = value[1] << 2
    z = 0
    if x < 0:
        x, y, z = -x, -y, -PHASE_HALF
    x, y, z = cordic_iterate(x, y, z, vectoring=True)
    return z


def twiddle(exponent, inverse):
    phase = exponent * TWIDDLE_PHASE_STEP
    if not inverse:
        phase = -phase
    return rotation(phase)


# TRANSFORMS

def butterfly_address(span, index):
    groups = HALF // span
    position = (index % groups) * 2 * span + index // groups
    return position, position + span, (index // groups) * groups


def transform_forward(values, scaled):
    """In-place decimation in frequency, natural in, bit-reversed out."""
    values = list(values)
    for stage in range(7):
        span = HALF >> stage
        weight = None
        for index in range(HALF):
            first, second, exponent = butterfly_address(span, index)
            if index % (HALF // span) == 0:
                weight = twiddle(exponent, inverse=False)
            a = values[first]
            b = values[second]
            total = (a[0] + b[0], a[1] + b[1])
            difference = (a[0] - b[0], a[1] - b[1])
            product = multiply(difference, weight)
            if scaled:
                values[first] = (round_shift(total[0], 1), round_shift(total[1], 1))
                values[second] = (saturate(round_shift(product[0], 15), 16),
                                  saturate(round_shift(product[1], 15), 16))
            else:
                values[first] = (saturate(total[0], 16), saturate(total[1], 16))
                values[second] = (saturate(round_shift(product[0], 14), 16),
                                  saturate(round_shift(product[1], 14), 16))
    return values


def transform_inverse(values):
    """In-place decimation in time, bit-reversed in, natural out, scaled by 1/2 per stage."""
    values = list(values)
    for stage in range(7):
        span = 1 << stage
        weight = None
        for index in range(HALF):
            first, second, exponent = butterfly_address(span, index)
            if index % (HALF // span) == 0:
                weight = twiddle(exponent, inverse=True)
            a = values[first]
            product = multiply(values[second], weight)
            turned = (saturate(round_shift(product[0], 14), 17), saturate(round_shift(product[1], 14), 17))
            values[first] = (saturate(round_shift(a[0] + turned[0], 1), 16),
                             saturate(round_shift(a[1] + turned[1], 1), 16))
            values[second] = (saturate(round_shift(a[0] - turned[0], 1), 16),
                              saturate(round_shift(a[1] - turned[1], 1), 16))
    return values


# SCRATCH LAYOUT

def spectrum_position(bin_index):
    """Scratch position of bin k after a forward transform."""
    return bitreverse(bin_index, 7)


def natural(values):
    return [values[spectrum_position(bin_index)] for bin_index in range(POINTS)]


def signed_bin(bin_index):
    return bin_index - POINTS if bin_index >= HALF else bin_index


# DELAY ESTIMATE

def correlation(measured, reference):
    product = multiply(measured, conjugate(reference))
    return (saturate(round_shift(product[0], CORRELATION_SHIFT), 16),
            saturate(round_shift(product[1], CORRELATION_SHIFT), 16))


def vector_angle(real, imag):
    """Normalize a 40-bit sum by left shifts, then take its phase."""
    limit = 1 << (ACCUMULATOR_WIDTH - 2)
    shifts = 0
    while shifts < ACCUMULATOR_WIDTH - 1 and all(-limit <= part < limit for part in (real, imag)):
        real <<= 1
        imag <<= 1
        shifts += 1
    drop = ACCUMULATOR_WIDTH - NORMALIZED_WIDTH
    normalized = (real >> drop, imag >> drop)
    return normalized, angle(normalized)


def slope(values, lag, pairs):
    """Phase of the sum of values[k] conj(values[k - lag]) over the listed k."""
    real = 0
    imag = 0
    for bin_index in pairs:
        term = conjugate(multiply(conjugate(values[bin_index]), values[(bin_index - lag) % POINTS]))
        real = wrap(real + term[0], ACCUMULATOR_WIDTH)
        imag = wrap(imag + term[1], ACCUMULATOR_WIDTH)
    normalized, phase = vector_angle(real, imag)
    return (real, imag), normalized, phase


def coefficient_slope(coefficients):
    """Phase step of A across bins 0..63, about -pi/4 for the 16-sample identity."""
    values = [(int(row[0]), int(row[1])) for row in coefficients]
    return slope(values, 1, range(1, HALF))


def estimate(spectrum, reference):
    """Phase step of M[k] conj(R[k]) between bins, coarse from adjacent bins, fine from bins 16 apart."""
    correlated = [correlation(spectrum[bin_index], reference[bin_index]) for bin_index in range(POINTS)]
    coarse = slope(correlated, 1, [signed % POINTS for signed in range(-HALF + 1, HALF)])
    fine = slope(correlated, FINE_LAG, [signed % POINTS for signed in range(-HALF + FINE_LAG, HALF)])
    correction = wrap(fine[2] - coarse[2] * FINE_LAG, PHASE_BITS) >> FINE_LAG_BITS
    return coarse, fine, wrap(coarse[2] + correction, PHASE_BITS)


def capture_step(measured_step, coefficient_step):
    """Phase step of the capture delay alone, with the step of the centred identity put back."""
    return wrap(measured_step - coefficient_step + CENTRE_STEP, PHASE_BITS)


def delay_register(step):
    return ((-step) % (1 << PHASE_BITS)) >> DELAY_SHIFT


# GRADIENT

def derotation_phase(step, bin_index):
    return (-step * signed_bin(bin_index)) % (1 << PHASE_BITS)


def gradient(spectrum, reference, step, pass_b):
    """G[k] = E[k] conj(R[k]) (pass A) or E[k] R[-k] (pass B), natural order."""
    error = []
    result = []
    for bin_index in range(POINTS):
        turn = rotation(derotation_phase(step, bin_index))
        product = multiply(spectrum[bin_index], turn)
        aligned = (saturate(round_shift(product[0], 14), 16), saturate(round_shift(product[1], 14), 16))
        difference = (reference[bin_index][0] - aligned[0], reference[bin_index][1] - aligned[1])
        error.append(difference)
        if pass_b:
            raw = multiply(difference, reference[(POINTS - bin_index) % POINTS])
        else:
            raw = multiply(difference, conjugate(reference[bin_index]))
        result.append((saturate(round_shift(raw[0], GRADIENT_SHIFT), 16),
                       saturate(round_shift(raw[1], GRADIENT_SHIFT), 16)))
    return error, result


def window(taps):
    """Keep taps -16..15 and move them to 0..31, which multiplies the spectrum by W128^(16k)."""
    result = [(0, 0)] * POINTS
    for tap in range(KEPT_TAPS):
        result[tap] = taps[(tap - CENTRE_TAP) % POINTS]
    return result


# APPLY

def apply(coefficients, increment, step, pass_b):
    result = [list(row) for row in coefficients]
    column = 2 if pass_b else 0
    for bin_index in range(POINTS):
        for part in range(2):
            change = round_shift(increment[bin_index][part], step)
            result[bin_index][column + part] = saturate(result[bin_index][column + part] + change, 16)
    return result


# ONE PASS

def run_pass(coefficients, capture, reference, step, coefficient_step, pass_b):
    scratch = transform_forward(capture, scaled=True)
    spectrum = natural(scratch)
    coarse, fine, measured_step = estimate(spectrum, reference)
    derotation_step = capture_step(measured_step, coefficient_step)
    error, raw_gradient = gradient(spectrum, reference, derotation_step, pass_b)
    scratch = [raw_gradient[bitreverse(position, 7)] for position in range(POINTS)]
    taps = transform_inverse(scratch)
    kept = window(taps)
    scratch = transform_forward(kept, scaled=False)
    increment = natural(scratch)
    after = apply(coefficients, increment, step, pass_b)
    return {
        "spectrum": spectrum,
        "coarse": coarse,
        "fine": fine,
        "measured_step": measured_step,
        "derotation_step": derotation_step,
        "error": error,
        "gradient": raw_gradient,
        "taps": taps,
        "kept": kept,
        "increment": increment,
        "after": after,
    }


def complex_list(values):
    array = numpy.asarray(values)
    if numpy.iscomplexobj(array):
        return [(int(round(value.real)), int(round(value.imag))) for value in array.reshape(-1)]
    array = array.reshape(-1, 2)
    return [(int(row[0]), int(row[1])) for row in array]


def update(coefficients, capture, reference, step, freeze_after_a=False):
    """One engine update, bit-exact with the hardware.

    coefficients: (128, 4) ints [A_I, A_Q, B_I, B_Q] per bin in natural order (Q2.14).
    capture: 128 samples in capture order, complex or (128, 2) ints, 16-bit components.
    reference: 128 bins in natural order, complex or (128, 2) ints, 16-bit components.
    step: STEP register (gradient scaled by 2**-step before it is added).
    freeze_after_a: freeze seen during the pass A sweep, so pass B is abandoned.
    """
    start = [[int(value) for value in row] for row in numpy.asarray(coefficients).reshape(POINTS, 4)]
    samples = complex_list(capture)
    bins = complex_list(reference)
    step = int(step) & 0xF

    coefficient_sum, _, coefficient_step = coefficient_slope(start)
    first = run_pass(start, samples, bins, step, coefficient_step, pass_b=False)
    if freeze_after_a:
        second = None
        after_b = first["after"]
    else:
        second = run_pass(first["after"], samples, bins, step, coefficient_step, pass_b=True)
        after_b = second["after"]

    derotation_step = first["derotation_step"]
    return {
        "after_a": numpy.array(first["after"], dtype=numpy.int64),
        "after_b": numpy.array(after_b, dtype=numpy.int64),
        "delay_estimate": delay_register(derotation_step),
        "delay_samples": wrap(-derotation_step, PHASE_BITS) * POINTS / (1 << PHASE_BITS),
        "coefficient_sum": coefficient_sum,
        "coefficient_step": coefficient_step,
        "measured_step": first["measured_step"],
        "derotation_step": derotation_step,
        "spectrum": numpy.array(first["spectrum"], dtype=numpy.int64),
        "coarse": first["coarse"],
        "fine": first["fine"],
        "error": numpy.array(first["error"], dtype=numpy.int64),
        "gradient_a": numpy.array(first["gradient"], dtype=numpy.int64),
        "increment_a": numpy.array(first["increment"], dtype=numpy.int64),
        "gradient_b": None if second is None else numpy.array(second["gradient"], dtype=numpy.int64),
        "increment_b": None if second is None else numpy.array(second["increment"], dtype=numpy.int64),
    }


# WORD PACKING

def pack_complex(value):
    return ((value[1] & 0xFFFF) << 16) | (value[0] & 0xFFFF)


def coefficient_word(row):
    return sum((int(row[part]) & 0xFFFF) << (16 * part) for part in range(4))


def capture_beats(capture):
    samples = complex_list(capture)
    return [pack_complex(samples[2 * beat]) | (pack_complex(samples[2 * beat + 1]) << 32)
            for beat in range(HALF)]


def reference_words(reference):
    bins = complex_list(reference)
    return [pack_complex(bins[2 * word]) | (pack_complex(bins[2 * word + 1]) << 32)
            for word in range(HALF)]


def identity_coefficients():
    result = numpy.zeros((POINTS, 4), dtype=numpy.int64)
    for bin_index in range(POINTS):
        angle_value = -2.0 * math.pi * ((CENTRE_TAP * bin_index) % POINTS) / POINTS
        result[bin_index, 0] = math.floor(16384.0 * math.cos(angle_value) + 0.5)
        result[bin_index, 1] = math.floor(16384.0 * math.sin(angle_value) + 0.5)
    return result
