"""Block-floating-point expansion of the partition link's PRBs, as urc_decompress does it."""

from urc_model import link

PRB_RES = 12
MANTISSA_BITS = 9
SAMPLE_BITS = 16
WORDS_PER_PRB = 6


class Prb:

    def __init__(self, antenna, symbol, slot, frame, index, data):
        self.antenna = antenna
        self.symbol = symbol
        self.slot = slot
        self.frame = frame
        self.index = index
        self.data = bytes(data)

    @property
    def res(self):
        return expand_prb(self.data)

    def __repr__(self):
        return ("Prb(antenna=%d, symbol=%d, slot=%d, frame=%d, index=%d)"
                % (self.antenna, self.symbol, self.slot, self.frame, self.index))


def saturate(value):
    high = (1 << (SAMPLE_BITS - 1)) - 1
    return max(-high - 1, min(high, value))


def mantissas(prb):
    stream = int.from_bytes(prb[1:link.PRB_BYTES], "big")
    total = 2 * PRB_RES * MANTISSA_BITS
    values = []
    for n in range(2 * PRB_RES):
        raw = stream >> (total - MANTISSA_BITS * (n + 1)) & 0x1FF
        values.append(raw - 0x200 if raw & 0x100 else raw)
    return values


def expand_prb(prb):
    """Twelve REs (I, Q) of a 28-byte PRB, each part saturated to 16 bits."""
    exponent = prb[0] & 0xF
    values = [saturate(value << exponent) for value in mantissas(prb)]
    return [(values[2 * n], values[2 * n + 1]) for n in range(PRB_RES)]


def compress_prb(exponent, parts):
    """28-byte PRB from an exponent and 24 mantissas (I0, Q0, ... Q11) in -256 to 255."""
    stream = 0
    for value in parts:
        stream = stream << MANTISSA_BITS | (value & 0x1FF)
    return bytes([exponent & 0xF]) + stream.to_bytes(link.PRB_BYTES - 1, "big")


def re_word(re):
    i, q = re
    return (q & 0xFFFF) << 16 | (i & 0xFFFF)


def prb_words(res):
    """The six 64-bit sample words of a PRB, REs 2w and 2w + 1 in word w."""
    return [re_word(res[2 * w]) | re_word(res[2 * w + 1]) << 32 for w in range(WORDS_PER_PRB)]


class Decompressor:
    """Takes ul_ beats one at a time and returns the whole PRBs that each beat completes.
    PRB numbers above 272 are returned too, so that the window counts them as dropped."""

    def __init__(self):
        self.header = None
        self.payload = bytearray()
        self.whole = 0

    def beat(self, data, last):
        prbs = []
        if self.header is None:
            self.header = link.read_header(data)
        else:
            self.payload += (data & link.BEAT_MASK).to_bytes(link.BEAT_BYTES, "little")
            header = self.header
            while len(self.payload) >= link.PRB_BYTES:
                chunk = self.payload[:link.PRB_BYTES]
                del self.payload[:link.PRB_BYTES]
                if self.whole < header.count:
                    index = header.start_prb + self.whole
                    prbs.append(Prb(header.antenna, header.symbol, header.slot, header.frame, index, chunk))
                self.whole += 1
        if last:
            self.header = None
            self.payload = bytearray()
            self.whole = 0
        return prbs


def parse_beats(beats):
    """Whole PRBs of a stream of ul_ beats, in arrival order."""
    decompressor = Decompressor()
    prbs = []
    for data, last in beats:
        prbs += decompressor.beat(data, last)
    return prbs
