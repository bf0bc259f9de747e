"""Per-channel line decoders (HDLC bit and octet stuffing, ATM cell delineation) and
the matching encoders used to build stimulus."""

from .crc import aal5_crc, fcs16, fcs32, hec

FLAG = 0x7E
ESCAPE = 0x7D
DELTA = 6
ALPHA = 7


def word_bytes(word):
    return [(word >> shift) & 0xFF for shift in (24, 16, 8, 0)]


def word_bits(word):
    """Bit stream of a bit-stuffed word: bit 24 first, then 25 to 31, then 16 to 23 and so on."""
    bits = []
    for byte in word_bytes(word):
        bits.extend((byte >> i) & 1 for i in range(8))
    return bits


class OctetDecoder:
    """Octet-stuffed HDLC. Events: ("byte", value) and ("close", "flag" or "abort", False)."""

    def __init__(self):
        self.restart()

    def restart(self):
        self.open = False
        self.escape = False

    def feed(self, word):
        events = []
        for byte in word_bytes(word):
            if not self.open:
                if byte == FLAG:
                    self.open = True
                continue
            if self.escape:
                self.escape = False
                if byte == FLAG:
                    events.append(("close", "abort", False))
                    self.open = False
                else:
                    events.append(("byte", byte ^ 0x20))
            elif byte == FLAG:
                events.append(("close", "flag", False))
            elif byte == ESCAPE:
                self.escape = True
            else:
                events.append(("byte", byte))
        return events


class BitDecoder:
    """Bit-stuffed HDLC, emitting bits as the slice's decoder does.

    A run of at most five 1s (and the 0 before it) still open at the end of a
    word is emitted as data. If the next word turns the run into a flag, the
    partial byte is discarded at the close, which takes those bits back when
    the frame is a whole number of bytes. The close reports whether the true
    bit count of the frame (without the taken-back bits) is a multiple of 8.
    """

    def __init__(self):
        self.restart()

    def restart(self):
        self.open = False
        self.ones = 7
        self.hunt()

    def hunt(self):
        self.open = False
        self.lead_data = False
        self.lead_emitted = False
        self.run_emitted = 0
        self.partial = []
        self.emitted = 0

    def _emit(self, bit, events):
        self.partial.append(bit)
        self.emitted += 1
        if len(self.partial) == 8:
            events.append(("byte", sum(b << i for i, b in enumerate(self.partial))))
            self.partial = []

    def _emit_run(self, events):
        if self.lead_data and not self.lead_emitted:
            self._emit(0, events)
            self.lead_emitted = True
            self.run_emitted += 1
        done = self.run_emitted - (1 if self.lead_emitted else 0)
        for _ in range(self.ones - done):
            self._emit(1, events)
            self.run_emitted += 1

    def _new_frame(self):
        self.partial = []
        self.emitted = 0

    def feed(self, word):
        events = []
        for bit in word_bits(word):
            if bit:
                if self.ones < 6:
                    self.ones += 1
                elif self.ones == 6:
                    self.ones = 7
                    if self.open:
                        events.append(("close", "abort", False))
                    self.hunt()
                continue

            run = self.ones
            if run <= 5 and self.open:
                self._emit_run(events)
            elif run == 6:
                true_bits = self.emitted - self.run_emitted
                if self.open:
                    events.append(("close", "flag", true_bits % 8 != 0))
                self.open = True
                self._new_frame()
            self.lead_data = self.open and run <= 4
            self.lead_emitted = False
            self.run_emitted = 0
            self.ones = 0

        if self.open and self.ones <= 5:
            self._emit_run(events)
        return events


class AtmDecoder:
    """ATM cell delineation (I.432, DELTA 6, ALPHA 7) and cell screening.

    Events: ("byte", value) for payload of accepted cells, ("sdu_end",) after
    the last payload byte of a cell with PTI[0] set, ("hec_bad",), ("cell_drop",)
    and ("sync_lost",).
    """

    HUNT = 0
    PRESYNC = 1
    SYNC = 2

    def __init__(self):
        self.restart()

    def restart(self):
        self.state = self.HUNT
        self.window = []
        self.header = []
        self.offset = 0
        self.count = 0
        self.accept = False
        self.last = False

    def _to_hunt(self, hec_byte):
        self.window = (self.header + [hec_byte])[-4:]
        self.state = self.HUNT
        self.header = []
        self.offset = 0
        self.accept = False

    def feed(self, word):
        events = []
        for byte in word_bytes(word):
            if self.state == self.HUNT:
                if len(self.window) == 4 and hec(self.window) == byte:
                    self.state = self.PRESYNC
                    self.count = 0
                    self.offset = 5
                    self.accept = False
                    self.window = []
                else:
                    self.window = (self.window + [byte])[-4:]
                continue

            if self.offset < 4:
                self.header.append(byte)
                self.offset += 1
                continue

            if self.offset == 4:
                good = hec(self.header) == byte
                header = self.header
                self.offset = 5
                self.accept = False
                if self.state == self.PRESYNC:
                    if not good:
                        self._to_hunt(byte)
                        continue
                    self.count += 1
                    if self.count < DELTA:
                        self.header = []
                        continue
                    self.state = self.SYNC
                    self.count = 0
                elif not good:
                    events.append(("hec_bad",))
                    self.count += 1
                    if self.count == ALPHA:
                        events.append(("sync_lost",))
                        self._to_hunt(byte)
                        continue
                    self.header = []
                    continue
                else:
                    self.count = 0
                self.header = []
                unassigned = header[0] == 0 and header[1] == 0 and header[2] == 0 and header[3] >> 4 == 0
                management = (header[3] >> 3) & 1
                if unassigned or management:
                    events.append(("cell_drop",))
                else:
                    self.accept = True
                    self.last = bool((header[3] >> 1) & 1)
                continue

            if self.accept:
                events.append(("byte", byte))
            self.offset += 1
            if self.offset == 53:
                if self.accept and self.last:
                    events.append(("sdu_end",))
                self.offset = 0
                self.accept = False
        return events


# Encoders for stimulus

def octet_frame(payload, use_crc32=False, escape_all=()):
    """Flag, octet-stuffed payload and FCS, flag."""
    body = bytes(payload) + (fcs32(payload) if use_crc32 else fcs16(payload))
    out = [FLAG]
    for byte in body:
        if byte in (FLAG, ESCAPE) or byte in escape_all:
            out += [ESCAPE, byte ^ 0x20]
        else:
            out.append(byte)
    out.append(FLAG)
    return bytes(out)


def bits_of(data):
    bits = []
    for byte in data:
        bits.extend((byte >> i) & 1 for i in range(8))
    return bits


def bit_stuff(bits):
    out = []
    ones = 0
    for bit in bits:
        out.append(bit)
        ones = ones + 1 if bit else 0
        if ones == 5:
            out.append(0)
            ones = 0
    return out


FLAG_BITS = bits_of([FLAG])


def bit_frame(payload, use_crc32=False, extra_bits=()):
    """Stuffed bits of payload, FCS and any extra bits (which make the frame
    misaligned), without flags."""
    body = bytes(payload) + (fcs32(payload) if use_crc32 else fcs16(payload))
    return bit_stuff(bits_of(body) + list(extra_bits))


def pack_bits(bits, fill=1):
    """Bits in stream order to bytes, padded with fill bits."""
    bits = list(bits) + [fill] * (-len(bits) % 8)
    return bytes(sum(bits[i + j] << j for j in range(8)) for i in range(0, len(bits), 8))


def aal5_pdu(payload, uu=0, cpi=0):
    length = len(payload)
    pad = (-(length + 8)) % 48
    body = bytes(payload) + bytes(pad) + bytes([uu, cpi, length >> 8, length & 0xFF])
    crc = aal5_crc(body) ^ 0xFFFFFFFF
    return body + crc.to_bytes(4, "big")


def cell_header(vpi, vci, pti=0, clp=0):
    header = [(vpi >> 4) & 0xFF, ((vpi & 0xF) << 4) | ((vci >> 12) & 0xF), (vci >> 4) & 0xFF,
              ((vci & 0xF) << 4) | (pti << 1) | clp]
    return bytes(header + [hec(header)])


def atm_cells(pdu, vpi=1, vci=32):
    cells = b""
    for offset in range(0, len(pdu), 48):
        last = offset + 48 >= len(pdu)
        cells += cell_header(vpi, vci, pti=1 if last else 0) + pdu[offset:offset + 48]
    return cells


def idle_cell():
    return cell_header(0, 0, clp=1) + bytes([0x6A] * 48)


def to_words(data, fill=FLAG):
    data = bytes(data) + bytes([fill]) * (-len(data) % 4)
    return [int.from_bytes(data[i:i + 4], "big") for i in range(0, len(data), 4)]
