"""Global register page of the top, at AHB-Lite byte address 0x000."""

IDENTITY = 0x0000
CELL_ENABLE = 0x01
EAXC_MAP = 0x02
MALFORMED = 0x08
OTHER_TYPE = 0x09
DISABLED = 0x0A
ORDER_BREAK = 0x0B

IDENTITY_VALUE = 0x55524301
COUNTERS = {
    MALFORMED: "malformed",
    OTHER_TYPE: "other_type",
    DISABLED: "disabled",
    ORDER_BREAK: "order_break",
}


class GlobalPage:
    """Registers of the global page; the parser holds the configuration and the counters."""

    def __init__(self, parser):
        self.parser = parser

    def read(self, word):
        parser = self.parser
        if word == IDENTITY:
            return IDENTITY_VALUE
        if word == CELL_ENABLE:
            return parser.cell_enable
        if word == EAXC_MAP:
            return parser.cell_position << 8 | parser.antenna_position
        if word in COUNTERS:
            return getattr(parser, COUNTERS[word])
        return 0

    def write(self, word, value):
        parser = self.parser
        if word == CELL_ENABLE:
            parser.cell_enable = value & 0xFF
        elif word == EAXC_MAP:
            parser.antenna_position = value & 0xF
            parser.cell_position = value >> 8 & 0xF
        elif word in COUNTERS:
            setattr(parser, COUNTERS[word], 0)
