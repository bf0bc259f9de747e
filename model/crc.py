"""CRCs of the receive link aggregator: HDLC FCS-16 and FCS-32, AAL5 CRC-32, ATM HEC."""

CRC16_INIT = 0xFFFF
CRC16_GOOD = 0xF0B8
CRC32_INIT = 0xFFFFFFFF
CRC32_GOOD = 0xDEBB20E3
AAL5_GOOD = 0xC704DD7B


def _reflected_table(poly, width):
    table = []
    for byte in range(256):
        reg = byte
        for _ in range(8):
            reg = (reg >> 1) ^ poly if reg & 1 else reg >> 1
        table.append(reg & ((1 << width) - 1))
    return table


def _msb_table(poly):
    table = []
    for byte in range(256):
        reg = byte << 24
        for _ in range(8):
            reg = ((reg << 1) ^ poly) if reg & 0x80000000 else reg << 1
        table.append(reg & 0xFFFFFFFF)
    return table


_CRC16 = _reflected_table(0x8408, 16)
_CRC32 = _reflected_table(0xEDB88320, 32)
_AAL5 = _msb_table(0x04C11DB7)


def crc16(data, reg=CRC16_INIT):
    """HDLC CRC-16 register after data (reflected 0x8408, no final inversion)."""
    for byte in data:
        reg = (reg >> 8) ^ _CRC16[(reg ^ byte) & 0xFF]
    return reg


def crc32(data, reg=CRC32_INIT):
    """HDLC CRC-32 register after data (reflected 0xEDB88320, no final inversion)."""
    for byte in data:
        reg = (reg >> 8) ^ _CRC32[(reg ^ byte) & 0xFF]
    return reg


def aal5_crc(data, reg=CRC32_INIT):
    """AAL5 CRC-32 register after data (MSB first, 0x04C11DB7, no final inversion)."""
    for byte in data:
        reg = ((reg << 8) & 0xFFFFFFFF) ^ _AAL5[((reg >> 24) ^ byte) & 0xFF]
    return reg


def fcs16(data):
    """The two FCS bytes a transmitter appends, in line order."""
    value = crc16(data) ^ 0xFFFF
    return bytes([value & 0xFF, value >> 8])


def fcs32(data):
    value = crc32(data) ^ 0xFFFFFFFF
    return bytes([(value >> shift) & 0xFF for shift in (0, 8, 16, 24)])


def hec(header):
    """HEC byte of a four-byte cell header: CRC-8 x^8+x^2+x+1, MSB first, XOR 0x55."""
    reg = 0
    for byte in header[:4]:
        reg ^= byte
        for _ in range(8):
            reg = ((reg << 1) ^ 0x07) & 0xFF if reg & 0x80 else (reg << 1) & 0xFF
    return reg ^ 0x55
