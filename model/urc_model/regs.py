FORGET = 0x00
DMRS_MAP = 0x01
DMRS_CFG = 0x02
RETIRE_TIMEOUT = 0x03
DD_THRESHOLD = 0x04
MOD_NEXT = 0x08
MOD_COMMIT = 0x11
INCOMPLETE = 0x20
DROPPED = 0x21
CLAMPS = 0x22
PEAK_ERROR = 0x23
MOD_ACTIVE = 0x28

MOD_WORDS = 9
BLOCKS = 137
BLOCKS_PER_WORD = 16
COMMIT_PENDING = 1 << 31
COUNT_MAX = 0xFFFF
THRESHOLD_RESET = 0xFF
THRESHOLD_PENDING = 1 << 31
NO_SLOT = 31

FIELD_MASK = {
    FORGET: 0x3FFFF,
    DMRS_MAP: 0x3FFF,
    DMRS_CFG: 0x1FFFF,
    RETIRE_TIMEOUT: 0xFFFFF,
}

RESET_VALUE = {
    FORGET: 0x1FAE1,
    DMRS_MAP: 0x0004,
    DMRS_CFG: 0,
    RETIRE_TIMEOUT: 0x10000,
}


def pack_table(table):
    words = [0] * MOD_WORDS
    for block, order in enumerate(table):
        words[block // BLOCKS_PER_WORD] |= (order & 3) << (2 * (block % BLOCKS_PER_WORD))
    return words


class Registers:

    def __init__(self, revision="base"):
        self.revision = revision
        self.reset()

    def reset(self):
        self.plain = dict(RESET_VALUE)
        self.mod_next = [0] * BLOCKS
        self.mod_active = [0] * BLOCKS
        self.commit_slot = 0
        self.commit_pending = False
        self.incomplete = 0
        self.dropped = 0
        self.clamps = 0
        self.peak_error = 0
        self.peak_symbol = 0
        self.threshold_field = THRESHOLD_RESET
        self.threshold_active = THRESHOLD_RESET
        self.threshold_pending = False
        self.last_take = NO_SLOT

    # configuration fields
    @property
    def forget(self):
        return self.plain[FORGET]

    @property
    def dmrs_map(self):
        return self.plain[DMRS_MAP]

    @property
    def n_id(self):
        return self.plain[DMRS_CFG] & 0xFFFF

    @property
    def cdm2(self):
        return bool(self.plain[DMRS_CFG] >> 16 & 1)

    @property
    def retire_timeout(self):
        return self.plain[RETIRE_TIMEOUT]

    # bus access
    def write(self, word, value):
        value &= 0xFFFFFFFF
        if word in FIELD_MASK:
            self.plain[word] = value & FIELD_MASK[word]
        elif MOD_NEXT <= word < MOD_NEXT + MOD_WORDS:
            first = BLOCKS_PER_WORD * (word - MOD_NEXT)
            for i in range(BLOCKS_PER_WORD):
                if first + i < BLOCKS:
                    self.mod_next[first + i] = value >> (2 * i) & 3
        elif word == MOD_COMMIT:
            self.commit_slot = value & 0x1F
            self.commit_pending = True
        elif word == INCOMPLETE:
            self.incomplete = 0
        elif word == DROPPED:
            self.dropped = 0
        elif word == CLAMPS:
            self.clamps = 0
        elif word == DD_THRESHOLD and self.revision == "b":
            self.threshold_field = value & 0xFF
            self.threshold_pending = True

    def read(self, word):
        if word in FIELD_MASK:
            return self.plain[word]
        if MOD_NEXT <= word < MOD_NEXT + MOD_WORDS:
            return pack_table(self.mod_next)[word - MOD_NEXT]
        if MOD_ACTIVE <= word < MOD_ACTIVE + MOD_WORDS:
            return pack_table(self.mod_active)[word - MOD_ACTIVE]
        if word == MOD_COMMIT:
            return (COMMIT_PENDING if self.commit_pending else 0) | self.commit_slot
        if word == INCOMPLETE:
            return self.incomplete
        if word == DROPPED:
            return self.dropped
        if word == CLAMPS:
            return self.clamps
        if word == PEAK_ERROR:
            return self.peak_symbol << 8 | self.peak_error
        if word == DD_THRESHOLD and self.revision == "b":
            return ((THRESHOLD_PENDING if self.threshold_pending else 0) | self.threshold_active << 8
                    | self.threshold_field)
        return 0

    # events from the data path
    def block_taken(self, frame_slot, frame=0):
        if self.commit_pending and frame_slot == self.commit_slot:
            self.mod_active = list(self.mod_next)
            self.commit_pending = False
        # revision b: a written threshold applies from the first block of a new slot or frame
        take = frame << 5 | frame_slot
        if self.threshold_pending and take != self.last_take:
            self.threshold_active = self.threshold_field
            self.threshold_pending = False
        self.last_take = take

    def skips_write(self, dd, error):
        return self.revision == "b" and dd and error > self.threshold_active

    def count_incomplete(self, events=1):
        self.incomplete = min(COUNT_MAX, self.incomplete + events)

    def count_dropped(self, events=1):
        self.dropped = min(COUNT_MAX, self.dropped + events)

    def count_clamps(self, events=1):
        self.clamps = min(COUNT_MAX, self.clamps + events)

    def finish_symbol(self, symbol, peak):
        self.peak_error = peak
        self.peak_symbol = symbol
