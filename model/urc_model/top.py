"""The top: parser, eight partitions, output merge and the AHB-Lite map."""

from urc_model import ahb
from urc_model import parser as parser_model
from urc_model.partition import Partition

CELLS = 8
PAGE_WORDS = 64
PARTITION_BASE = 0x100
PAGE_BYTES = 0x100
WORD_SIZE = 2


def re_word(real, imag):
    return (real & 0xFFFF) | (imag & 0xFFFF) << 16


def dm_beats(cell, emitted):
    """Demapper beats of one block: four REs each, the last marked."""
    beats = []
    for first in range(0, len(emitted), 4):
        group = emitted[first:first + 4]
        data = 0
        for index, (_, _, real, imag) in enumerate(group):
            data |= re_word(real, imag) << (32 * index)
        symbol, sc = group[0][0], group[0][1]
        beats.append((cell, symbol, sc, data, first + 4 >= len(emitted)))
    return beats


class Top:

    def __init__(self, configs=None, revision="base"):
        self.parser = parser_model.Parser()
        self.global_page = ahb.GlobalPage(self.parser)
        self.partitions = [Partition(configs[k] if configs else None, revision=revision) for k in range(CELLS)]
        self.ul_beats = [[] for _ in range(CELLS)]
        self.dm_beats = []
        self.taken_blocks = [len(partition.blocks) for partition in self.partitions]

    # u-plane
    def axis_message(self, message):
        for cell, beats in self.parser.message(message):
            self.ul_beats[cell].extend(beats)
            for data, last in beats:
                self.partitions[cell].ul_beat(data, last)
        self._collect()

    def idle_timeout(self):
        for partition in self.partitions:
            partition.idle_timeout()
        self._collect()

    def _collect(self):
        for cell, partition in enumerate(self.partitions):
            for _, _, emitted in partition.blocks[self.taken_blocks[cell]:]:
                self.dm_beats.extend(dm_beats(cell, emitted))
            self.taken_blocks[cell] = len(partition.blocks)

    # ahb-lite
    def _decode(self, address, size):
        page = address >> 8 & 0xF
        word = address >> 2 & (PAGE_WORDS - 1)
        if size != WORD_SIZE or page > CELLS:
            return None, word
        return page, word

    def ahb_write(self, address, value, size=WORD_SIZE):
        """Returns True for an OKAY response."""
        page, word = self._decode(address, size)
        if page is None:
            return False
        value &= 0xFFFFFFFF
        if page == 0:
            self.global_page.write(word, value)
        else:
            self.partitions[page - 1].cfg_write(word, value)
        return True

    def ahb_read(self, address, size=WORD_SIZE):
        """Returns (value, ok); an ERROR response reads 0."""
        page, word = self._decode(address, size)
        if page is None:
            return 0, False
        if page == 0:
            return self.global_page.read(word), True
        return self.partitions[page - 1].cfg_read(word), True
