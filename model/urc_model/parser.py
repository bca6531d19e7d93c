"""U-plane parser of the top: eCPRI and O-RAN headers in, ul_ beats for each partition out."""

from urc_model import link

COMP_HEADER = 0x91
CARRIER_PRBS = 273
PRB_BYTES = 28
MESSAGE_HEADER_BYTES = 12
SECTION_HEADER_BYTES = 6
PAYLOAD_HEADER_BYTES = 8
ORDER_SECTION_PRBS = 8
ORDER_SPREAD_PRBS = 8
CELLS = 8
COUNT_MAX = 0xFFFF


def eaxc_id(cell, antenna, cell_position=4, antenna_position=0, other=0):
    """eAxC ID that the configured bit map sends to this cell and antenna."""
    return (other | cell << cell_position | antenna << antenna_position) & 0xFFFF


def section_header(start, count, section_id=0, comp_header=COMP_HEADER, rb=0, sym_inc=0):
    prbs = 0 if count == CARRIER_PRBS else count
    return bytes([
        section_id >> 4 & 0xFF,
        (section_id & 0xF) << 4 | rb << 3 | sym_inc << 2 | start >> 8 & 3,
        start & 0xFF,
        prbs & 0xFF,
        comp_header,
        0,
    ])


def uplane_message(eaxc, frame, subframe, slot, symbol, sections, sequence=0,
                   message_type=0, revision=1, payload_size=None):
    """One eCPRI IQ data message. sections holds (start, count, prb_bytes) or
    (start, count, prb_bytes, section_id); prb_bytes is 28 bytes for each PRB."""
    body = bytearray()
    for section in sections:
        start, count, prbs = section[:3]
        section_id = section[3] if len(section) > 3 else 0
        body += section_header(start, count, section_id)
        body += prbs
    application = bytes([
        0x10,
        frame & 0xFF,
        (subframe & 0xF) << 4 | (slot >> 2 & 0xF),
        (slot & 3) << 6 | (symbol & 0x3F),
    ])
    if payload_size is None:
        payload_size = PAYLOAD_HEADER_BYTES + len(body)
    common = bytes([revision << 4, message_type, payload_size >> 8 & 0xFF, payload_size & 0xFF])
    ids = bytes([eaxc >> 8 & 0xFF, eaxc & 0xFF, sequence & 0xFF, 0x80])
    return common + ids + application + bytes(body)


class Parser:
    """Counts and beats exactly as urc_uplane_parser gives them."""

    def __init__(self):
        self.cell_enable = 0
        self.antenna_position = 0
        self.cell_position = 4
        self.malformed = 0
        self.other_type = 0
        self.disabled = 0
        self.order_break = 0
        self.previous_cell = None
        self.leads = {}

    def _count(self, name):
        setattr(self, name, min(COUNT_MAX, getattr(self, name) + 1))

    def _message_bad(self, data):
        size = data[2] << 8 | data[3]
        return (data[0] >> 4 != 1 or data[0] & 1 or size < PAYLOAD_HEADER_BYTES
                or data[8] >> 7 or (data[8] >> 4 & 7) != 1 or data[8] & 0xF
                or data[10] >> 4 > 9 or data[10] & 0xF or data[11] >> 7
                or data[11] & 0x3F > 13)

    def _order(self, cell, symbol, start, count):
        several = bin(self.cell_enable).count("1") > 1
        lead = self.leads.get(cell)
        same = lead is not None and lead[0] == symbol
        far = same and abs(start - lead[1]) > ORDER_SPREAD_PRBS
        if count > ORDER_SECTION_PRBS or (several and self.previous_cell == cell) or far:
            self._count("order_break")
        self.previous_cell = cell
        if not same or start > lead[1]:
            self.leads[cell] = (symbol, start)
        else:
            self.leads[cell] = (symbol, lead[1])

    def message(self, data):
        """Parses one message and returns [(cell, [(beat, last), ...]), ...] for the forwarded sections."""
        data = bytes(data)
        length = len(data)
        if length < MESSAGE_HEADER_BYTES + SECTION_HEADER_BYTES:
            self._count("malformed")
            return []
        if data[1] != 0:
            self._count("other_type")
            return []
        if self._message_bad(data):
            self._count("malformed")
            return []

        eaxc = data[4] << 8 | data[5]
        cell = eaxc >> self.cell_position & 7
        antenna = eaxc >> self.antenna_position & 3
        frame = data[9]
        slot = 2 * (data[10] >> 4) + (data[11] >> 6 & 1)
        symbol = data[11] & 0xF
        left = (data[2] << 8 | data[3]) - PAYLOAD_HEADER_BYTES
        enabled = bool(self.cell_enable >> cell & 1)
        dropping = False
        sections = []
        offset = MESSAGE_HEADER_BYTES

        while True:
            if length - offset < SECTION_HEADER_BYTES:
                # bytes too few for a section header
                if not dropping:
                    self._count("malformed")
                return sections
            header = data[offset:offset + SECTION_HEADER_BYTES]
            start = (header[1] & 3) << 8 | header[2]
            count = header[3] or CARRIER_PRBS
            bad = header[4] != COMP_HEADER or header[1] >> 2 & 3
            need = SECTION_HEADER_BYTES + PRB_BYTES * count
            offset += SECTION_HEADER_BYTES
            ends = offset == length
            forward = False
            if not dropping:
                if bad or start + count > CARRIER_PRBS or need > left or ends:
                    self._count("malformed")
                    dropping = True
                else:
                    left -= need
                    if enabled:
                        forward = True
                        self._order(cell, symbol, start, count)
                    else:
                        self._count("disabled")
            if ends:
                return sections

            beats = []
            if forward:
                beats.append((link.header_word(antenna, symbol, slot, frame, start, count), False))
                sections.append((cell, beats))
            total = PRB_BYTES * count
            for position in range(0, total, 8):
                size = min(8, total - position)
                chunk = data[offset + position:offset + position + size]
                ends = offset + position + len(chunk) == length
                last = position + size == total or ends
                # a beat that would complete a cut PRB is not sent, and the beat before it ends the section
                prb_end = PRB_BYTES * (position // PRB_BYTES + 1)
                short = ends and prb_end <= position + 8 and position + len(chunk) < prb_end
                if forward and short:
                    beats[-1] = (beats[-1][0], True)
                elif forward:
                    beats.append((int.from_bytes(chunk, "little"), last))
                if ends:
                    cut = position + size != total or len(chunk) != size
                    if not dropping and (left != 0 or cut):
                        self._count("malformed")
                    return sections
            offset += total
