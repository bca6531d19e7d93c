import importlib

from urc_model import combine
from urc_model import dmrs
from urc_model import regs
from urc_model import sizing
from urc_model import slicer

BLOCKS = 137
ANTENNAS = 4
RES_PER_BLOCK = 24
LAST_BLOCK_RES = 12
WEIGHT_BITS = 18
WEIGHT_BASE = 288
SLOT_ID_BASE = 432
SLOT_ID_BITS = 13


def _optional(name):
    try:
        return importlib.import_module("urc_model." + name)
    except ImportError:
        return None


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def word_weights(word):
    weights = []
    for antenna in range(ANTENNAS):
        base = WEIGHT_BASE + 2 * WEIGHT_BITS * antenna
        real = signed(word >> base, WEIGHT_BITS)
        imag = signed(word >> (base + WEIGHT_BITS), WEIGHT_BITS)
        weights.append((real, imag))
    return weights


def word_slot_id(word):
    return word >> SLOT_ID_BASE & ((1 << SLOT_ID_BITS) - 1)


def block_res(block):
    return LAST_BLOCK_RES if block == BLOCKS - 1 else RES_PER_BLOCK


class PartitionConfig:

    def __init__(self, forget=0x1FAE1, dmrs_map=0x0004, n_id=0, cdm2=False,
                 retire_timeout=0x10000, mod_table=None, mod_commit_slot=0,
                 rotation_multipliers=None):
        self.forget = forget
        self.dmrs_map = dmrs_map
        self.n_id = n_id
        self.cdm2 = cdm2
        self.retire_timeout = retire_timeout
        self.mod_table = list(mod_table) if mod_table is not None else [0] * BLOCKS
        self.mod_commit_slot = mod_commit_slot
        if rotation_multipliers is None:
            rotation_multipliers = sizing.rotation_multipliers()
        self.rotation_multipliers = rotation_multipliers

    def register_writes(self):
        writes = [
            (regs.FORGET, self.forget),
            (regs.DMRS_MAP, self.dmrs_map),
            (regs.DMRS_CFG, self.n_id | int(self.cdm2) << 16),
            (regs.RETIRE_TIMEOUT, self.retire_timeout),
        ]
        if any(self.mod_table):
            for offset, value in enumerate(regs.pack_table(self.mod_table)):
                writes.append((regs.MOD_NEXT + offset, value))
            writes.append((regs.MOD_COMMIT, self.mod_commit_slot))
        return writes


class Update:

    def __init__(self, block, symbol, sc, init, dd, ref, error, slot_id, skipped=False):
        self.block = block
        self.symbol = symbol
        self.sc = sc
        self.init = init
        self.dd = dd
        self.ref = ref
        self.error = error
        self.slot_id = slot_id
        self.skipped = skipped

    def __repr__(self):
        return ("Update(block=%d, symbol=%d, sc=%d, init=%d, dd=%d, ref=%r, error=%d)"
                % (self.block, self.symbol, self.sc, self.init, self.dd, self.ref, self.error))


class Partition:

    def __init__(self, config=None, engine=None, revision="base"):
        self.config = config if config is not None else PartitionConfig()
        self.revision = revision
        self.update_step = 4 if self.config.rotation_multipliers == 1 else 2
        self.engine = engine if engine is not None else _optional("engine")
        self.window_module = _optional("window")
        self.decompress_module = _optional("decompress")
        self.registers = regs.Registers(revision)
        self.words = [0] * BLOCKS
        self.valid = [False] * BLOCKS
        self.outputs = []
        self.blocks = []
        self.updates = []
        self.current_symbol = None
        self.symbol_peak = 0
        self.window = None
        self.decompressor = None
        for word, value in self.config.register_writes():
            self.cfg_write(word, value)

    # configuration bus
    def cfg_write(self, word, value):
        self.registers.write(word, value)

    def cfg_read(self, word):
        return self.registers.read(word)

    # section link
    def _ingest(self):
        if self.decompress_module is None or self.window_module is None:
            raise NotImplementedError("decompress and window models are not available")
        if self.window is None:
            self.decompressor = self.decompress_module.Decompressor()
            self.window = self.window_module.Window()
        return self.decompressor, self.window

    def ul_beat(self, data, last):
        decompressor, window = self._ingest()
        for prb in decompressor.beat(data, last):
            self._take_events(window.write_prb(prb))

    def idle_timeout(self):
        _, window = self._ingest()
        self._take_events(window.timeout())

    def _take_events(self, events):
        self.registers.count_dropped(events.dropped)
        self.registers.count_incomplete(events.retired)
        for block in events.ready:
            self.process_block(block.index, block.symbol, block.frame_slot, block.frame,
                               block.samples, block.retired)
            self.window.free(block.slot)

    # one block of one symbol: combine, slice, then update
    def process_block(self, block, symbol, frame_slot, frame, samples, retired):
        registers = self.registers
        registers.block_taken(frame_slot, frame)
        order = registers.mod_active[block]

        if self.current_symbol is not None and symbol != self.current_symbol:
            registers.finish_symbol(self.current_symbol, self.symbol_peak)
            self.symbol_peak = 0
        self.current_symbol = symbol

        word = self.words[block]
        valid = self.valid[block]
        weights = word_weights(word) if valid else [(0, 0)] * ANTENNAS
        slot_id = frame << 5 | frame_slot
        initialized = valid and word_slot_id(word) == slot_id

        res = block_res(block)
        decisions = {}
        emitted = []
        for k in range(res):
            sample = [samples[antenna][k] for antenna in range(ANTENNAS)]
            real, imag = combine.combine(weights, sample, self.revision)
            emitted.append((symbol, RES_PER_BLOCK * block + k, real, imag))
            if k % 2 == 0:
                decision, _, error = slicer.slice_parts(real, imag, order)
                decisions[k] = (decision, error)
                self.symbol_peak = max(self.symbol_peak, error)
        self.outputs.extend(emitted)
        self.blocks.append((block, symbol, emitted))

        if retired:
            return
        is_dmrs = bool(registers.dmrs_map >> symbol & 1)
        if not is_dmrs and not initialized:
            return

        for k in range(0, res, self.update_step):
            sc = RES_PER_BLOCK * block + k
            decision, error = decisions[k]
            if is_dmrs:
                ref = dmrs.reference_parts(registers.n_id, frame_slot, symbol, sc, registers.cdm2)
            else:
                ref = decision
            init = is_dmrs and not initialized
            x = [samples[antenna][k] for antenna in range(ANTENNAS)]
            updated, clamped = self._engine_update(word, x, ref, init, slot_id)
            registers.count_clamps(int(clamped))
            # a skipped update is computed and counts its clamps, but its word is not written back
            skipped = registers.skips_write(not is_dmrs, error)
            if not skipped:
                word = updated
            self.updates.append(Update(block, symbol, sc, init, not is_dmrs, ref, error, slot_id, skipped))
            initialized = True
            valid = True
        self.words[block] = word
        self.valid[block] = valid

    def _engine_update(self, word, x, ref, init, slot_id):
        if self.engine is None:
            raise NotImplementedError("engine model is not available")
        return self.engine.update(word, x, ref, self.registers.forget, init, slot_id)

    # results
    @property
    def updates_issued(self):
        return len(self.updates)

    @property
    def re_beats(self):
        """Beats of the re_ link as (symbol, sc, data, last), data holding subcarrier sc in bits 31:0."""
        beats = []
        for _, symbol, emitted in self.blocks:
            for k in range(0, len(emitted), 2):
                even = emitted[k]
                odd = emitted[k + 1]
                data = (odd[3] & 0xFFFF) << 48 | (odd[2] & 0xFFFF) << 32 | (even[3] & 0xFFFF) << 16 | (even[2] & 0xFFFF)
                beats.append((symbol, even[1], data, k + 2 == len(emitted)))
        return beats

    @property
    def status(self):
        registers = self.registers
        return {
            "incomplete": registers.incomplete,
            "dropped": registers.dropped,
            "clamps": registers.clamps,
            "peak_error": registers.peak_error,
            "peak_symbol": registers.peak_symbol,
        }
