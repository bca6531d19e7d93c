"""The ring of 21 block slots of urc_sample_buffer, deciding each PRB as the RTL does."""

CARRIER_PRBS = 273
WINDOW_SLOTS = 21
ANTENNAS = 4
PRB_RES = 12
LAST_BLOCK = (CARRIER_PRBS - 1) // 2
KEY_BITS = 20

UNUSED = 0
FILLING = 1
READY = 2
FREE = 3


def block_key(frame, slot, symbol, block):
    return (frame & 0xFF) << 12 | (slot & 0x1F) << 7 | (symbol & 0xF) << 3 | block // WINDOW_SLOTS


def compare(new, old):
    """1 when key new is newer than key old, 0 when equal, -1 when older (half range over frames)."""
    difference = (new - old) % (1 << KEY_BITS)
    if difference == 0:
        return 0
    return 1 if difference < 1 << (KEY_BITS - 1) else -1


def complete_mask(block):
    halves = 1 if block == LAST_BLOCK else 2
    mask = 0
    for antenna in range(ANTENNAS):
        for half in range(halves):
            mask |= 1 << (2 * antenna + half)
    return mask


class Block:

    def __init__(self, slot, index, symbol, frame_slot, frame, retired, samples):
        self.slot = slot
        self.index = index
        self.symbol = symbol
        self.frame_slot = frame_slot
        self.frame = frame
        self.retired = retired
        self.samples = samples

    def __repr__(self):
        return ("Block(slot=%d, index=%d, symbol=%d, frame_slot=%d, frame=%d, retired=%d)"
                % (self.slot, self.index, self.symbol, self.frame_slot, self.frame, self.retired))


class Events:

    def __init__(self, ready, dropped, retired):
        self.ready = ready
        self.dropped = dropped
        self.retired = retired


class Slot:

    def __init__(self):
        self.state = UNUSED
        self.key = 0
        self.index = 0
        self.symbol = 0
        self.frame_slot = 0
        self.frame = 0
        self.present = 0
        self.res = {}
        self.aged = False


class Window:
    """Decisions depend only on the order of PRBs and timeouts. A slot that the RTL still holds for the
    sequencer makes a newer PRB wait, and the model takes it as freed at that point, so free() changes
    only the outcome label ('waited_then_written' or 'written'), never an event or a sample."""

    def __init__(self):
        self.slots = [Slot() for _ in range(WINDOW_SLOTS)]
        self.ready = []
        self.dropped = 0
        self.retired = 0

    def prb(self, antenna, symbol, slot, frame, prb_index, res):
        if prb_index >= CARRIER_PRBS:
            self.dropped += 1
            return "dropped"
        block = prb_index >> 1
        bit = 1 << (2 * antenna + (prb_index & 1))
        position = block % WINDOW_SLOTS
        entry = self.slots[position]
        key = block_key(frame, slot, symbol, block)
        order = 1 if entry.aged else compare(key, entry.key)

        if entry.state == UNUSED:
            outcome = "written"
        elif entry.state == FREE:
            outcome = "written" if order > 0 else "dropped"
        elif entry.state == READY:
            outcome = "waited_then_written" if order > 0 else "dropped"
        elif order > 0:
            self._offer(position, True)
            outcome = "retired_then_written"
        elif order < 0 or entry.present & bit:
            outcome = "dropped"
        else:
            entry.present |= bit
            entry.res[(antenna, prb_index & 1)] = list(res)
            if entry.present == complete_mask(block):
                self._offer(position, False)
            return "written"

        if outcome == "dropped":
            self.dropped += 1
            return outcome
        entry.state = FILLING
        entry.key = key
        entry.index = block
        entry.symbol = symbol
        entry.frame_slot = slot
        entry.frame = frame
        entry.present = bit
        entry.res = {(antenna, prb_index & 1): list(res)}
        entry.aged = False
        self._age_distant(key >> 12)
        return outcome

    def idle_timeout(self):
        for position, entry in enumerate(self.slots):
            if entry.state == FILLING:
                self._offer(position, True)

    def idle_aging(self):
        """2^20 consecutive idle cycles: every slot takes the next PRB as a newer block."""
        for entry in self.slots:
            entry.aged = True

    def _age_distant(self, latest_frame):
        # the RTL checks one slot a cycle, the model every slot at once
        for entry in self.slots:
            if 64 <= (latest_frame - (entry.key >> 12)) % 256 < 192:
                entry.aged = True

    def free(self, slot):
        entry = self.slots[slot]
        if entry.state == READY:
            entry.state = FREE

    def _offer(self, position, retired):
        entry = self.slots[position]
        entry.state = READY
        if retired:
            self.retired += 1
        halves = 1 if entry.index == LAST_BLOCK else 2
        samples = []
        for antenna in range(ANTENNAS):
            row = []
            for half in range(halves):
                row += entry.res.get((antenna, half), [(0, 0)] * PRB_RES)
            samples.append(row)
        self.ready.append(Block(position, entry.index, entry.symbol, entry.frame_slot, entry.frame,
                                retired, samples))

    # the partition model's calls
    def write_prb(self, prb):
        return self._events(lambda: self.prb(prb.antenna, prb.symbol, prb.slot, prb.frame, prb.index, prb.res))

    def timeout(self):
        return self._events(self.idle_timeout)

    def _events(self, action):
        taken = len(self.ready)
        dropped = self.dropped
        retired = self.retired
        action()
        return Events(self.ready[taken:], self.dropped - dropped, self.retired - retired)
