# ============================================================================
# mbx_crc.py : CRC-32 and CRC-32C of the mailbox
# ============================================================================
import zlib


def _reflected_table(poly):
    table = []
    for byte in range(256):
        crc = byte
        for _ in range(8):
            if crc & 1:
                crc = (crc >> 1) ^ poly
            else:
                crc >>= 1
        table.append(crc)
    return table


CRC32C_POLY = 0x82F63B78
_CRC32C_TABLE = _reflected_table(CRC32C_POLY)


def crc32(data):
    return zlib.crc32(bytes(data)) & 0xFFFFFFFF


def crc32c(data, crc=0):
    # crc is a previous result, so a message can be fed in pieces
    crc ^= 0xFFFFFFFF
    for byte in data:
        crc = (crc >> 8) ^ _CRC32C_TABLE[(crc ^ byte) & 0xFF]
    return crc ^ 0xFFFFFFFF
