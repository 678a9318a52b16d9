import numpy

import slice_model
import transforms

BLOCK = transforms.BLOCK
MONITOR_SCALE = 256
MONITOR_BITS = 16
DELAY_TAPS = 129
TEST_PEAK = 362


# FRACTIONAL DELAY

def delay_kernel(delay, taps=DELAY_TAPS):
    # windowed sinc centred on the delay, so y[n] = x(n - delay) for band-limited x
    whole = int(numpy.floor(delay + 0.5))
    fraction = delay - whole
    half = taps // 2
    offsets = numpy.arange(-half, half + 1) - fraction
    window = numpy.kaiser(taps, 10.0)
    return whole, numpy.sinc(offsets) * window


def fractional_delay(values, delay, taps=DELAY_TAPS):
    whole, kernel = delay_kernel(delay, taps)
    half = taps // 2
    filtered = numpy.convolve(values, kernel, mode="full")[half:half + len(values)]
    shifted = numpy.zeros_like(filtered)
    if whole >= 0:
        shifted[whole:] = filtered[:len(filtered) - whole]
    else:
        shifted[:whole] = filtered[-whole:]
    return shifted


# DAC AND MONITOR

def analog(dac_samples, gain=1.0, skew=0.0, delay=0.0):
    # Q has the gain error and lags I by skew; both lag by delay (DAC steps)
    dac_samples = numpy.asarray(dac_samples, dtype=float)
    in_phase = fractional_delay(dac_samples[:, 0], delay)
    quadrature = gain * fractional_delay(dac_samples[:, 1], delay + skew)
    return in_phase + 1j * quadrature


def monitor_capture(dac_samples, start, gain=1.0, skew=0.0, delay=0.0, length=BLOCK,
                    noise=0.0, generator=None):
    # capture sample n is taken at time start + n, start may be fractional
    whole = int(numpy.floor(start))
    fraction = start - whole
    signal = analog(dac_samples, gain, skew, delay - fraction)[whole:whole + length]
    if noise > 0.0:
        disturbance = generator.standard_normal(length) + 1j * generator.standard_normal(length)
        signal = signal + noise * disturbance
    scaled = MONITOR_SCALE * signal
    capture = numpy.stack([numpy.floor(scaled.real + 0.5), numpy.floor(scaled.imag + 0.5)], axis=-1)
    return transforms.saturate(capture.astype(numpy.int64), MONITOR_BITS)


# TEST SIGNALS

def multitone(bins, seed, peak=TEST_PEAK):
    # one period of a 128-periodic 10-bit signal with flat tones on the given bins
    generator = numpy.random.default_rng(seed)
    spectrum = numpy.zeros(BLOCK, dtype=complex)
    spectrum[numpy.asarray(bins) % BLOCK] = numpy.exp(2j * numpy.pi * generator.random(len(bins)))
    values = numpy.fft.ifft(spectrum)
    values = values * (peak / max(numpy.abs(values.real).max(), numpy.abs(values.imag).max()))
    period = numpy.stack([numpy.floor(values.real + 0.5), numpy.floor(values.imag + 0.5)], axis=-1)
    return numpy.clip(period, -512, 511).astype(numpy.int64)


def repeat(period, blocks):
    count = blocks * slice_model.NEW_SAMPLES
    copies = -(-count // len(period))
    return numpy.tile(period, (copies, 1))[:count]


# IMAGE REJECTION

def periodic_spectrum(signal, start, periods):
    # complex average over whole periods, so that non-periodic DAC noise averages down
    windows = [signal[start + BLOCK * number:start + BLOCK * (number + 1)] for number in range(periods)]
    return numpy.fft.fft(numpy.mean(windows, axis=0))


def image_rejection_of(spectrum, bins):
    bins = numpy.asarray(bins) % BLOCK
    images = (-bins) % BLOCK
    wanted = numpy.abs(spectrum[bins]) ** 2
    unwanted = numpy.abs(spectrum[images]) ** 2
    total = 10 * numpy.log10(wanted.sum() / unwanted.sum())
    worst = 10 * numpy.log10((wanted / numpy.maximum(unwanted, 1e-30)).min())
    return total, worst


def measure(coefficients, gain=1.0, skew=0.0, delay=0.0, band=48, periods=8, seed=5):
    # one-sided multitones, one per side, through the bit-exact slice and the DAC model
    results = {}
    warmup = 3 * BLOCK
    blocks = -(-(warmup + BLOCK * periods + DELAY_TAPS) // slice_model.NEW_SAMPLES)
    for side, bins in (("positive", numpy.arange(1, band + 1)), ("negative", -numpy.arange(1, band + 1))):
        period = multitone(bins, seed)
        output = slice_model.run_samples(repeat(period, blocks), coefficients)
        signal = analog(output, gain, skew, delay)
        spectrum = periodic_spectrum(signal, warmup, periods)
        results[side] = image_rejection_of(spectrum, bins)
    results["image_rejection_db"] = min(results["positive"][0], results["negative"][0])
    results["worst_bin_db"] = min(results["positive"][1], results["negative"][1])
    results["quadrature_gain"] = quadrature_gain(coefficients, gain, skew, delay)
    return results


def quadrature_gain(coefficients, gain=1.0, skew=0.0, delay=0.0, tone=1, periods=4):
    # Q to I amplitude ratio of the whole chain for a low complex tone
    period = multitone([tone], 0, peak=TEST_PEAK)
    warmup = 3 * BLOCK
    blocks = -(-(warmup + BLOCK * periods + DELAY_TAPS) // slice_model.NEW_SAMPLES)
    output = slice_model.run_samples(repeat(period, blocks), coefficients)
    signal = analog(output, gain, skew, delay)
    spectrum_real = periodic_spectrum(signal.real, warmup, periods)
    spectrum_imaginary = periodic_spectrum(signal.imag, warmup, periods)
    return abs(spectrum_imaginary[tone]) / abs(spectrum_real[tone])


def expected_image_rejection(gain, skew, frequency):
    # tone at frequency (cycles per sample) through gain on Q and skew of Q
    phase = 2 * numpy.pi * frequency * skew
    wanted = 1 + gain ** 2 + 2 * gain * numpy.cos(phase)
    unwanted = 1 + gain ** 2 - 2 * gain * numpy.cos(phase)
    return 10 * numpy.log10(wanted / unwanted)


# BEST 32-TAP CORRECTOR

def best_corrector(gain, skew, band=48, taps=32, centre=16):
    # least-squares widely linear taps in floating point for the same DAC error
    bins = numpy.concatenate([numpy.arange(1, band + 1), -numpy.arange(1, band + 1)])
    frequencies = bins / float(BLOCK)
    rotation = gain * numpy.exp(-2j * numpy.pi * frequencies * skew)
    direct_gain = (1 + rotation) / 2
    image_gain = (1 - rotation) / 2
    positions = numpy.arange(taps)
    here = numpy.exp(-2j * numpy.pi * numpy.outer(frequencies, positions))
    mirrored = numpy.conj(numpy.exp(2j * numpy.pi * numpy.outer(frequencies, positions)))

    def rows(on_direct, on_direct_mirror, on_image, on_image_mirror):
        # columns are the real and imaginary parts of the A taps, then of the B taps
        result = numpy.zeros((len(frequencies), 4 * taps), dtype=complex)
        result[:, :taps] = on_direct[:, None] * here + on_direct_mirror[:, None] * mirrored
        result[:, taps:2 * taps] = 1j * on_direct[:, None] * here - 1j * on_direct_mirror[:, None] * mirrored
        result[:, 2 * taps:3 * taps] = on_image[:, None] * here + on_image_mirror[:, None] * mirrored
        result[:, 3 * taps:] = 1j * on_image[:, None] * here - 1j * on_image_mirror[:, None] * mirrored
        return result

    nothing = numpy.zeros(len(frequencies))
    wanted_rows = rows(direct_gain, nothing, nothing, image_gain)
    image_rows = rows(nothing, image_gain, direct_gain, nothing)
    target = numpy.exp(-2j * numpy.pi * frequencies * centre)
    system = numpy.vstack([wanted_rows, image_rows])
    goal = numpy.concatenate([target, numpy.zeros(len(frequencies))])
    solution = numpy.linalg.lstsq(numpy.vstack([system.real, system.imag]),
                                  numpy.concatenate([goal.real, goal.imag]), rcond=None)[0]

    wanted = numpy.abs(wanted_rows @ solution) ** 2
    unwanted = numpy.abs(image_rows @ solution) ** 2
    # a tone on bin k leaves its image on bin -k
    unwanted_of_tone = numpy.concatenate([unwanted[band:], unwanted[:band]])
    total = 10 * numpy.log10(wanted.sum() / unwanted.sum())
    worst = 10 * numpy.log10((wanted / unwanted_of_tone).min())
    return total, worst


# SELF-CHECKS

def self_check(verbose=False):
    failures = []

    # fractional delay against an exact delay of a periodic signal
    period = multitone(numpy.arange(-48, 49), 3).astype(float)
    values = numpy.tile(period[:, 0] + 1j * period[:, 1], 6)
    frequencies = numpy.fft.fftfreq(BLOCK)
    for delay in (0.3, 1.75, -0.6):
        turn = numpy.exp(-2j * numpy.pi * frequencies * delay)
        exact = numpy.fft.ifft(numpy.fft.fft(period[:, 0]) * turn).real
        delayed = fractional_delay(values.real, delay)[2 * BLOCK:3 * BLOCK]
        error = 10 * numpy.log10(numpy.mean((delayed - exact) ** 2) / numpy.mean(exact ** 2))
        if verbose:
            print("fractional delay %5.2f error %7.1f dB" % (delay, error))
        if error > -60.0:
            failures.append("fractional delay %.2f is only %.1f dB accurate" % (delay, error))

    # image of a plain DAC against the closed form
    identity = transforms.identity_coefficients()
    for gain, skew in ((0.9, 0.0), (1.0, 0.25), (0.9, 0.25)):
        tone = 20
        period = multitone([tone], 1)
        output = slice_model.run_samples(repeat(period, 12), identity)
        spectrum = periodic_spectrum(analog(output, gain, skew), 3 * BLOCK, 4)
        measured = image_rejection_of(spectrum, [tone])[0]
        expected = expected_image_rejection(gain, skew, tone / BLOCK)
        if verbose:
            print("gain %.2f skew %.2f image %6.2f dB, closed form %6.2f dB" % (
                gain, skew, measured, expected))
        if abs(measured - expected) > 0.5:
            failures.append("image of gain %.2f skew %.2f is %.2f dB, not %.2f dB" % (
                gain, skew, measured, expected))

    total, worst = best_corrector(0.9, 0.25, taps=2, centre=1)
    if verbose:
        print("best 2-tap corrector %.2f dB, worst bin %.2f dB" % (total, worst))
    if total > 30.0:
        failures.append("a 2-tap corrector cannot cancel a 0.25 skew to %.1f dB" % total)

    measured = quadrature_gain(identity, 0.9, 0.0)
    if verbose:
        print("quadrature gain %.4f for a DAC gain of 0.9" % measured)
    if abs(measured - 0.9) > 0.005:
        failures.append("quadrature gain reads %.4f for 0.9" % measured)
    return failures


if __name__ == "__main__":
    found = self_check(verbose=True)
    for line in found:
        print("FAIL", line)
    raise SystemExit(1 if found else 0)
