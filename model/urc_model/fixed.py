def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def saturate_unsigned(value, bits):
    return max(0, min((1 << bits) - 1, value))


def floor_shift(value, shift):
    return value >> shift if shift >= 0 else value << -shift


def round_half_up(value, shift):
    if shift <= 0:
        return value << -shift
    return ((value >> (shift - 1)) + 1) >> 1


def round_half_even(value, shift):
    if shift <= 0:
        return value << -shift
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def leading_zeros(value, width):
    if value <= 0:
        return width
    return width - value.bit_length()
