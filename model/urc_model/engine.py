import numpy as np

from .fixed import leading_zeros, round_half_up, saturate, saturate_unsigned, signed
from .reciprocal import reciprocal

ANTENNAS = 4
VALUE_BITS = 18
SCALE_BASE = 0
FACTOR_BASE = 72
WEIGHT_BASE = 288
SLOT_BASE = 432
SLOT_BITS = 13
EXPONENT_BASE = 445
CEILING_BASE = 453
EXPONENT_BITS = 8
BETA_BITS = 36
WEIGHT_FRACTION = 14

# prior scale term: 0.5 * 2**7 in units of the initializing sample
INIT_SCALE = 1 << 16
INIT_EXPONENT = 7
FORGET_MIN = 1 << 16
FORGET_MAX = 1 << 17

# off-diagonal terms (i, j), i < j, in word order
PAIRS = [(0, 1), (0, 2), (1, 2), (0, 3), (1, 3), (2, 3)]
PAIR_INDEX = {pair: index for index, pair in enumerate(PAIRS)}


class Flags:
    def __init__(self):
        self.clamped = False

    def value(self, value, saturated):
        self.clamped |= value != saturated
        return saturated


def complex_op(flags, a, b, shift, addend=(0, 0), conj=False, negate=False):
    """addend + round(a * b / 2**shift), each part saturated to 18 bits."""
    a_real, a_imag = a
    b_real, b_imag = b
    if conj:
        real = a_real * b_real + a_imag * b_imag
        imag = a_real * b_imag - a_imag * b_real
    else:
        real = a_real * b_real - a_imag * b_imag
        imag = a_real * b_imag + a_imag * b_real
    if negate:
        real, imag = -real, -imag
    real = addend[0] + round_half_up(real, shift)
    imag = addend[1] + round_half_up(imag, shift)
    return (flags.value(real, saturate(real, VALUE_BITS)),
            flags.value(imag, saturate(imag, VALUE_BITS)))


def energy_op(flags, f, g, addend):
    """addend + round(Re(conj(f) g) / 8), saturated to 36 bits unsigned."""
    total = addend + round_half_up(f[0] * g[0] + f[1] * g[1], 3)
    return flags.value(total, saturate_unsigned(total, BETA_BITS))


def scale_op(flags, a, b, shift):
    product = round_half_up(a * b, shift)
    return flags.value(product, saturate_unsigned(product, VALUE_BITS))


def unpack(value):
    word = {}
    word["scale"] = [value >> (SCALE_BASE + VALUE_BITS * j) & 0x3FFFF for j in range(ANTENNAS)]
    word["factor"] = [(signed(value >> (FACTOR_BASE + 36 * m), VALUE_BITS),
                       signed(value >> (FACTOR_BASE + 36 * m + VALUE_BITS), VALUE_BITS))
                      for m in range(len(PAIRS))]
    word["weight"] = [(signed(value >> (WEIGHT_BASE + 36 * a), VALUE_BITS),
                       signed(value >> (WEIGHT_BASE + 36 * a + VALUE_BITS), VALUE_BITS))
                      for a in range(ANTENNAS)]
    word["slot_id"] = value >> SLOT_BASE & ((1 << SLOT_BITS) - 1)
    word["exponent"] = signed(value >> EXPONENT_BASE, EXPONENT_BITS)
    word["ceiling"] = signed(value >> CEILING_BASE, EXPONENT_BITS)
    return word


def pack(word):
    mask = (1 << VALUE_BITS) - 1
    value = 0
    for j, scale in enumerate(word["scale"]):
        value |= (scale & mask) << (SCALE_BASE + VALUE_BITS * j)
    for m, (real, imag) in enumerate(word["factor"]):
        value |= (real & mask) << (FACTOR_BASE + 36 * m)
        value |= (imag & mask) << (FACTOR_BASE + 36 * m + VALUE_BITS)
    for a, (real, imag) in enumerate(word["weight"]):
        value |= (real & mask) << (WEIGHT_BASE + 36 * a)
        value |= (imag & mask) << (WEIGHT_BASE + 36 * a + VALUE_BITS)
    value |= (word["slot_id"] & ((1 << SLOT_BITS) - 1)) << SLOT_BASE
    value |= (word["exponent"] & 0xFF) << EXPONENT_BASE
    value |= (word["ceiling"] & 0xFF) << CEILING_BASE
    return value


def weights(value):
    return unpack(value)["weight"]


def sample_shift(x):
    """Left shift that brings the largest sample part to bit 14."""
    merged = 0
    for real, imag in x:
        merged |= (real ^ (real >> 15)) & 0x7FFF
        merged |= (imag ^ (imag >> 15)) & 0x7FFF
    return min(leading_zeros(merged, 15), 14)


def init_word(slot_id, shift=0):
    exponent = INIT_EXPONENT + 2 * shift
    return pack({
        "scale": [INIT_SCALE] * ANTENNAS,
        "factor": [(0, 0)] * len(PAIRS),
        "weight": [(0, 0)] * ANTENNAS,
        "slot_id": slot_id,
        "exponent": exponent,
        "ceiling": exponent,
    })


def forget_term(forget, exponent, shift, flags):
    forget = min(max(forget, FORGET_MIN), FORGET_MAX)
    position = 9 - exponent + 2 * shift
    if position >= 0:
        term = forget << position
    else:
        term = forget >> -position
    return forget, flags.value(term, saturate_unsigned(term, BETA_BITS))


def renormalize(scales, exponent, ceiling, flags):
    merged = 0
    for scale in scales:
        merged |= scale
    if merged >> 17:
        if exponent + 1 > ceiling:
            flags.clamped = True
            scales = [min(scale, (1 << 17) - 1) for scale in scales]
        else:
            scales = [scale >> 1 for scale in scales]
            exponent += 1
    else:
        shift = 0 if merged == 0 else 17 - merged.bit_length()
        if exponent - shift < -128:
            flags.clamped = True
            shift = exponent + 128
        scales = [scale << shift for scale in scales]
        exponent -= shift
    if 0 in scales:
        flags.clamped = True
        scales = [max(scale, 1) for scale in scales]
    return scales, exponent


def update(value, x, ref, forget, init, slot_id):
    """One rank-one update. x: four (re, im) samples, ref: (re, im). Returns (word, clamped)."""
    flags = Flags()
    shift = sample_shift(x)
    if init:
        value = init_word(slot_id, shift)
    word = unpack(value)
    scale = word["scale"]
    factor = word["factor"]
    weight = word["weight"]
    exponent = word["exponent"]

    # samples and forgetting term
    xs = [(real << shift, imag << shift) for real, imag in x]
    forget, beta0 = forget_term(forget, exponent, shift, flags)

    # a-priori error
    error = tuple(ref)
    for a in range(ANTENNAS):
        error = complex_op(flags, weight[a], xs[a], 14 + shift, error, conj=True, negate=True)

    # transformed sample f = U^H x
    f = [xs[0]]
    for j in range(1, ANTENNAS):
        total = xs[j]
        for i in range(j):
            total = complex_op(flags, factor[PAIR_INDEX[(i, j)]], xs[i], 14, total, conj=True)
        f.append(total)

    # scaled sample and energy
    g = [complex_op(flags, (scale[j], 0), f[j], 18) for j in range(ANTENNAS)]
    beta = [beta0]
    for j in range(ANTENNAS):
        beta.append(energy_op(flags, f[j], g[j], beta[j]))

    # boundary reciprocals
    inverse_forget, forget_zeros, _ = reciprocal(forget << 9)
    inverse = [None]
    zeros = [None]
    for j in range(1, ANTENNAS + 1):
        result, count, clamped = reciprocal(beta[j])
        flags.clamped |= clamped
        inverse.append(result)
        zeros.append(count)

    # internal cells
    p = [None] + [complex_op(flags, f[j], (inverse[j], 0), 17, conj=True, negate=True)
                  for j in range(1, ANTENNAS)]
    gain = list(g)
    new_factor = list(factor)
    for i in range(ANTENNAS - 1):
        for j in range(i + 1, ANTENNAS):
            m = PAIR_INDEX[(i, j)]
            new_factor[m] = complex_op(flags, gain[i], p[j], 24 - zeros[j], factor[m])
            gain[i] = complex_op(flags, factor[m], g[j], 14, gain[i])

    # weights
    step = complex_op(flags, error, (inverse[4], 0), 17, conj=True)
    weight_shift = max(1, 24 - shift - zeros[4])
    new_weight = [complex_op(flags, gain[a], step, weight_shift, weight[a]) for a in range(ANTENNAS)]

    # scale terms
    new_scale = []
    for j in range(ANTENNAS):
        previous = (beta[j] << zeros[j + 1]) >> 18 & 0x3FFFF
        ratio = scale_op(flags, previous, inverse[j + 1], 17)
        ratio = scale_op(flags, ratio, inverse_forget, 26 - forget_zeros)
        new_scale.append(scale_op(flags, scale[j], ratio, 17))
    new_scale, exponent = renormalize(new_scale, exponent, word["ceiling"], flags)

    word.update(scale=new_scale, factor=new_factor, weight=new_weight, exponent=exponent)
    return pack(word), flags.clamped


class FloatRls:
    """Floating-point inverse RLS with the same prior and forgetting factor, for comparison."""

    def __init__(self):
        self.inverse = None
        self.weight = np.zeros(ANTENNAS, complex)

    def update(self, x, ref, forget, init):
        sample = np.array([complex(*value) for value in x])
        if init:
            shift = sample_shift(x)
            prior = INIT_SCALE / (1 << 17) * 2.0 ** (INIT_EXPONENT + 2 * (shift - 15))
            self.inverse = np.eye(ANTENNAS) * prior
            self.weight = np.zeros(ANTENNAS, complex)
        forget = min(max(forget, FORGET_MIN), FORGET_MAX) / (1 << 17)
        error = complex(*ref) - np.vdot(self.weight, sample)
        projected = self.inverse @ sample
        gain = projected / (forget + np.vdot(sample, projected).real)
        self.weight = self.weight + gain * np.conj(error)
        self.inverse = (self.inverse - np.outer(gain, sample.conj() @ self.inverse)) / forget
        return self.weight


DMRS_AMPLITUDE = 5793


def demonstrate(trials=40, data_symbols=13, level=2000.0, snr_db=15.0, interferer=0.5,
                forget=0x1FAE1, seed=1):
    """Mean combined error power (dB below the reference) of each method on a synthetic channel.

    Each trial draws a four-antenna channel for a QPSK user and an interferer, trains on the
    twelve DMRS updates of one symbol, and then runs decision-directed on data symbols.
    """
    rng = np.random.default_rng(seed)
    noise = level * 10 ** (-snr_db / 20) / np.sqrt(2)
    totals = np.zeros(6)
    for _ in range(trials):
        channel = (rng.normal(size=(ANTENNAS, 2)) + 1j * rng.normal(size=(ANTENNAS, 2))) / np.sqrt(2) * level

        def draw(count):
            symbols = rng.choice([-1, 1], size=(count, 2)) + 1j * rng.choice([-1, 1], size=(count, 2))
            symbols[:, 1] *= interferer
            samples = symbols @ channel.T
            samples += (rng.normal(size=samples.shape) + 1j * rng.normal(size=samples.shape)) * noise
            samples = np.clip(np.round(samples.real), -32768, 32767) + 1j * np.clip(np.round(samples.imag), -32768, 32767)
            return symbols[:, 0] * DMRS_AMPLITUDE, samples

        def quantized(row):
            return [(int(value.real), int(value.imag)) for value in row]

        test_reference, test_samples = draw(400)

        def error_db(weight):
            combined = test_samples @ np.conj(weight)
            return 10 * np.log10(np.mean(np.abs(combined - test_reference) ** 2) / DMRS_AMPLITUDE ** 2 / 2)

        references, samples = draw(12)
        word = 0
        reference_rls = FloatRls()
        for k in range(12):
            ref = (int(references[k].real), int(references[k].imag))
            word, _ = update(word, quantized(samples[k]), ref, forget, k == 0, 0)
            reference_rls.update(quantized(samples[k]), ref, forget, k == 0)
        least_squares = np.conj(np.linalg.lstsq(samples, references, rcond=None)[0])
        covariance = channel @ np.diag([2, 2 * interferer ** 2]) @ channel.conj().T + 2 * noise ** 2 * np.eye(ANTENNAS)
        optimum = np.linalg.solve(covariance, channel[:, 0] * 2 * DMRS_AMPLITUDE)
        fixed = np.array([complex(*w) for w in weights(word)]) / (1 << WEIGHT_FRACTION)
        row = [error_db(optimum), error_db(least_squares), error_db(reference_rls.weight), error_db(fixed)]

        for _ in range(data_symbols * 12):
            _, sample_row = draw(1)
            x = quantized(sample_row[0])
            combined = sum(np.conj(complex(*w)) * complex(*v) for w, v in zip(weights(word), x)) / (1 << WEIGHT_FRACTION)
            ref = (DMRS_AMPLITUDE if combined.real >= 0 else -DMRS_AMPLITUDE,
                   DMRS_AMPLITUDE if combined.imag >= 0 else -DMRS_AMPLITUDE)
            word, _ = update(word, x, ref, forget, False, 0)
            reference_rls.update(x, ref, forget, False)
        fixed = np.array([complex(*w) for w in weights(word)]) / (1 << WEIGHT_FRACTION)
        row += [error_db(reference_rls.weight), error_db(fixed)]
        totals += np.array(row)
    return totals / trials


if __name__ == "__main__":
    print("combined error power in dB relative to the reference, mean of 40 channels")
    print(f"{'SNR dB':>7} {'optimum':>8} {'LS 12':>7} {'float 12':>9} {'fixed 12':>9} {'float 168':>10} {'fixed 168':>10}")
    for snr in (5.0, 15.0, 25.0):
        result = demonstrate(snr_db=snr)
        print(f"{snr:7.0f} " + " ".join(f"{value:{width}.2f}" for value, width in zip(result, (8, 7, 9, 9, 10, 10))))
