import functools

import numpy as np

GOLD_OFFSET = 1600
SEQUENCE_BITS = 31
SYMBOLS_PER_SLOT = 14
BITS_PER_BLOCK = 24
CARRIER_BITS = 137 * BITS_PER_BLOCK

# reference amplitude per part: unit power at 8192, times sqrt(2) with two CDM groups
AMPLITUDE = 5793
AMPLITUDE_BOOSTED = 8192


def c_init(n_id, slot, symbol):
    # n_SCID = 0 and CDM group 0 (lambda = 0)
    product = (SYMBOLS_PER_SLOT * slot + symbol + 1) * (2 * n_id + 1)
    return ((product << 17) + 2 * n_id) % (1 << 31)


@functools.lru_cache(maxsize=64)
def gold(init, length=CARRIER_BITS):
    total = GOLD_OFFSET + length + SEQUENCE_BITS
    x1 = np.zeros(total, dtype=np.uint8)
    x2 = np.zeros(total, dtype=np.uint8)
    x1[0] = 1
    for n in range(SEQUENCE_BITS):
        x2[n] = (init >> n) & 1
    for n in range(total - SEQUENCE_BITS):
        x1[n + 31] = x1[n + 3] ^ x1[n]
        x2[n + 31] = x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n]
    sequence = x1[GOLD_OFFSET:GOLD_OFFSET + length] ^ x2[GOLD_OFFSET:GOLD_OFFSET + length]
    sequence.flags.writeable = False
    return sequence


def block_bits(n_id, slot, symbol, block):
    sequence = gold(c_init(n_id, slot, symbol))
    start = BITS_PER_BLOCK * block
    bits = 0
    for k in range(BITS_PER_BLOCK):
        bits |= int(sequence[start + k]) << k
    return bits


def reference_parts(n_id, slot, symbol, sc, cdm2):
    if sc % 2:
        raise ValueError("DMRS occupies even subcarriers only")
    sequence = gold(c_init(n_id, slot, symbol))
    amplitude = AMPLITUDE_BOOSTED if cdm2 else AMPLITUDE
    real = amplitude * (1 - 2 * int(sequence[sc]))
    imag = amplitude * (1 - 2 * int(sequence[sc + 1]))
    return real, imag


def reference(n_id, slot, symbol, sc, cdm2):
    real, imag = reference_parts(n_id, slot, symbol, sc, cdm2)
    return complex(real, imag)
