"""Section beats of the partition link (ul_): one header beat, then the PRB bytes packed without padding."""

from collections import namedtuple

PRB_BYTES = 28
BEAT_BYTES = 8
BEAT_MASK = (1 << 64) - 1

Header = namedtuple("Header", "antenna symbol slot frame start_prb count")


def header_word(antenna, symbol, slot, frame, start_prb, count):
    return (antenna & 0x3
            | (symbol & 0xF) << 2
            | (slot & 0x1F) << 6
            | (start_prb & 0x1FF) << 11
            | (count & 0x1FF) << 20
            | (frame & 0xFF) << 29)


def read_header(word):
    return Header(
        antenna=word & 0x3,
        symbol=word >> 2 & 0xF,
        slot=word >> 6 & 0x1F,
        frame=word >> 29 & 0xFF,
        start_prb=word >> 11 & 0x1FF,
        count=word >> 20 & 0x1FF,
    )


def pack_bytes(payload):
    beats = []
    for offset in range(0, len(payload), BEAT_BYTES):
        chunk = bytes(payload[offset:offset + BEAT_BYTES])
        beats.append(int.from_bytes(chunk.ljust(BEAT_BYTES, b"\0"), "little"))
    return beats


def section_beats(antenna, symbol, slot, frame, start_prb, prbs):
    """Beats of one section as (data64, last); prbs holds 28-byte PRBs."""
    for prb in prbs:
        if len(prb) != PRB_BYTES:
            raise ValueError("a PRB is %d bytes" % PRB_BYTES)
    words = [header_word(antenna, symbol, slot, frame, start_prb, len(prbs))]
    words += pack_bytes(b"".join(prbs))
    return [(word, index == len(words) - 1) for index, word in enumerate(words)]


def split_sections(beats):
    """Inverse of section_beats: (Header, payload bytes) for each section, in order.
    The payload holds every byte after the header beat, padding included."""
    sections = []
    header = None
    payload = bytearray()
    for data, last in beats:
        if header is None:
            header = read_header(data & BEAT_MASK)
        else:
            payload += (data & BEAT_MASK).to_bytes(BEAT_BYTES, "little")
        if last:
            sections.append((header, bytes(payload)))
            header = None
            payload = bytearray()
    return sections


def section_prbs(header, payload):
    """Whole PRBs of a section up to its count; a PRB cut short by the end of the section is left out."""
    whole = min(header.count, len(payload) // PRB_BYTES)
    return [payload[PRB_BYTES * n:PRB_BYTES * (n + 1)] for n in range(whole)]
