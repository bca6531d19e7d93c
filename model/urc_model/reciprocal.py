import numpy as np

INPUT_BITS = 36
MANTISSA_BITS = 18
FLOOR = 1 << 18
INDEX_BITS = 7
SEED_BITS = 11
OUTPUT_MAX = (1 << 17) - 1


def seed_table(index_bits=INDEX_BITS, seed_bits=SEED_BITS):
    # 2 / (low + high) of each interval, rounded half up
    table = []
    for index in range(1 << index_bits):
        denominator = (2 << index_bits) + 2 * index + 1
        numerator = 1 << (seed_bits + 1 + index_bits)
        table.append((2 * numerator + denominator) // (2 * denominator))
    return table


SEED = seed_table()


def normalize(value):
    clamped = value < FLOOR
    if clamped:
        value = FLOOR
    shift = INPUT_BITS - value.bit_length()
    mantissa = (value << shift) >> (INPUT_BITS - MANTISSA_BITS)
    return mantissa, shift, clamped


def newton(mantissa, table=SEED, index_bits=INDEX_BITS, seed_bits=SEED_BITS):
    index = (mantissa >> (MANTISSA_BITS - 1 - index_bits)) & ((1 << index_bits) - 1)
    seed = table[index]
    product = mantissa * seed
    two = 1 << (MANTISSA_BITS - 1 + seed_bits + 1)
    correction = (two - product) >> seed_bits
    estimate = seed * correction
    result = ((estimate >> (seed_bits - 1)) + 1) >> 1
    return min(result, OUTPUT_MAX)


def reciprocal(value):
    """1 / value = result * 2**(shift - 35) for a 36-bit unsigned value."""
    mantissa, shift, clamped = normalize(value)
    return newton(mantissa), shift, clamped


def mantissa_results(index_bits=INDEX_BITS, seed_bits=SEED_BITS):
    table = seed_table(index_bits, seed_bits)
    mantissas = np.arange(1 << (MANTISSA_BITS - 1), 1 << MANTISSA_BITS, dtype=np.int64)
    index = (mantissas >> (MANTISSA_BITS - 1 - index_bits)) & ((1 << index_bits) - 1)
    seed = np.array(table, dtype=np.int64)[index]
    product = mantissas * seed
    two = 1 << (MANTISSA_BITS - 1 + seed_bits + 1)
    correction = (two - product) >> seed_bits
    estimate = seed * correction
    result = np.minimum(((estimate >> (seed_bits - 1)) + 1) >> 1, OUTPUT_MAX)
    return mantissas, result


def error_bound(index_bits=INDEX_BITS, seed_bits=SEED_BITS):
    """Error of the result in units of 2**-17, over every input at or above the floor.

    An input normalizes to an 18-bit mantissa u and a dropped fraction in [0, 1),
    so every input's exact reciprocal lies between 2**34 / (u + 1) and 2**34 / u.
    Returns (lowest, highest, lowest on exact mantissas, highest on exact mantissas).
    """
    mantissas, result = mantissa_results(index_bits, seed_bits)
    on_mantissa = result - (1 << 34) / mantissas
    with_fraction = result - (1 << 34) / (mantissas + 1.0)
    return (float(on_mantissa.min()), float(max(on_mantissa.max(), with_fraction.max())),
            float(on_mantissa.min()), float(on_mantissa.max()))
