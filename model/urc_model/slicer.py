QPSK = 0
QAM16 = 1
QAM64 = 2
QAM256 = 3

# half the spacing of adjacent levels, unit average power at 8192
LEVEL_STEP = (5793, 2591, 1264, 628)
LEVELS = (2, 4, 8, 16)

ERROR_SHIFT = 4
ERROR_MAX = 255


def level_index(value, order):
    levels = LEVELS[order]
    step = LEVEL_STEP[order]
    index = 0
    for j in range(levels - 1):
        if value >= (2 * j + 2 - levels) * step:
            index += 1
    return index


def level_value(index, order):
    return (2 * index - (LEVELS[order] - 1)) * LEVEL_STEP[order]


def error_magnitude(real, imag, decision_real, decision_imag):
    distance = abs(real - decision_real) + abs(imag - decision_imag)
    return min(ERROR_MAX, distance >> ERROR_SHIFT)


def slice_parts(real, imag, order):
    index_real = level_index(real, order)
    index_imag = level_index(imag, order)
    decision_real = level_value(index_real, order)
    decision_imag = level_value(index_imag, order)
    error = error_magnitude(real, imag, decision_real, decision_imag)
    return (decision_real, decision_imag), (index_real, index_imag), error


def slice(y, order):
    (real, imag), _, error = slice_parts(int(y.real), int(y.imag), order)
    return complex(real, imag), error
