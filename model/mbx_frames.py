# ============================================================================
# mbx_frames.py : Ethernet, NTSCF and ACF frame builders
# ============================================================================
from dataclasses import dataclass

from mbx_crc import crc32

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------
ETHERTYPE_AVTP = 0x22F0
TPID_CTAG      = 0x8100
TPID_STAG      = 0x88A8
SUBTYPE_NTSCF  = 0x82

ACF_CAN       = 0x01
ACF_CAN_BRIEF = 0x02
ACF_CAN_XL    = 0x0F

CAN_HEADER_BYTES    = 16
BRIEF_HEADER_BYTES  = 8
XL_HEADER_BYTES     = 20
NTSCF_HEADER_BYTES  = 12

DEFAULT_DA = bytes.fromhex("91e0f000fe01")
DEFAULT_SA = bytes.fromhex("020000000100")


@dataclass
class Frame:
    port: int
    data: bytes
    mac_error: bool = False
    gap: int = 5


# ----------------------------------------------------------------------------
# Ethernet
# ----------------------------------------------------------------------------
def vlan_tag(vid, tpid=TPID_CTAG, pcp=0):
    return tpid.to_bytes(2, "big") + ((pcp << 13) | (vid & 0xFFF)).to_bytes(2, "big")


def eth_header(ethertype, vlans=(), da=DEFAULT_DA, sa=DEFAULT_SA):
    header = bytes(da) + bytes(sa)
    for tag in vlans:
        header += tag
    return header + ethertype.to_bytes(2, "big")


def add_fcs(body, good=True):
    fcs = crc32(body)
    if not good:
        fcs ^= 0x00000001
    return bytes(body) + fcs.to_bytes(4, "little")


def native_body(ethertype, payload, vlans=()):
    return eth_header(ethertype, vlans) + bytes(payload)


# ----------------------------------------------------------------------------
# ACF messages
# ----------------------------------------------------------------------------
def acf_common(msg_type, length_quadlets):
    return bytes([((msg_type & 0x7F) << 1) | ((length_quadlets >> 8) & 1),
                  length_quadlets & 0xFF])


def _pad_bytes(payload_len, pad):
    if pad is None:
        return (-payload_len) % 4
    return pad


def acf_can(can_id, payload, eff=False, fdf=False, brs=False, esi=False,
            rtr=False, bus_id=0, timestamp=0, pad=None, mtv=False,
            length_quadlets=None):
    pad = _pad_bytes(len(payload), pad)
    total = CAN_HEADER_BYTES + len(payload) + pad
    if length_quadlets is None:
        length_quadlets = total // 4
    flags = (pad << 6) | (mtv << 5) | (rtr << 4) | (eff << 3) | (brs << 2) | (fdf << 1) | esi
    message = acf_common(ACF_CAN, length_quadlets)
    message += bytes([flags, bus_id & 0x1F])
    message += timestamp.to_bytes(8, "big")
    message += (can_id & 0x1FFFFFFF).to_bytes(4, "big")
    return message + bytes(payload) + bytes(pad)


def acf_can_brief(can_id, payload, eff=False, fdf=False, brs=False, esi=False,
                  rtr=False, bus_id=0, pad=None, mtv=False):
    pad = _pad_bytes(len(payload), pad)
    total = BRIEF_HEADER_BYTES + len(payload) + pad
    flags = (pad << 6) | (mtv << 5) | (rtr << 4) | (eff << 3) | (brs << 2) | (fdf << 1) | esi
    message = acf_common(ACF_CAN_BRIEF, total // 4)
    message += bytes([flags, bus_id & 0x1F])
    message += (can_id & 0x1FFFFFFF).to_bytes(4, "big")
    return message + bytes(payload) + bytes(pad)


def acf_can_xl(prio_id, sdt, vcid, payload, sec=False, bus_id=0, timestamp=0,
               acceptance=0, pad=None, mtv=False):
    pad = _pad_bytes(len(payload), pad)
    total = XL_HEADER_BYTES + len(payload) + pad
    flags = (pad << 6) | (mtv << 5) | (sec << 4)
    message = acf_common(ACF_CAN_XL, total // 4)
    message += bytes([flags, bus_id & 0x1F])
    message += timestamp.to_bytes(8, "big")
    message += (prio_id & 0x7FF).to_bytes(2, "big")
    message += bytes([sdt & 0xFF, vcid & 0xFF])
    message += acceptance.to_bytes(4, "big")
    return message + bytes(payload) + bytes(pad)


def acf_raw(msg_type, length_quadlets, content):
    # any type and any length field, for unsupported and malformed messages
    return acf_common(msg_type, length_quadlets) + bytes(content)


# ----------------------------------------------------------------------------
# NTSCF
# ----------------------------------------------------------------------------
def ntscf_body(messages, sequence=0, stream_id=0x0200000001000001, vlans=(),
               data_length=None, subtype=SUBTYPE_NTSCF, pad_to=0):
    acf = b"".join(messages)
    if data_length is None:
        data_length = len(acf)
    header = bytes([subtype,
                    0x80 | ((data_length >> 8) & 0x07),
                    data_length & 0xFF,
                    sequence & 0xFF])
    header += stream_id.to_bytes(8, "big")
    body = eth_header(ETHERTYPE_AVTP, vlans) + header + acf
    if len(body) < pad_to:
        body += bytes(pad_to - len(body))
    return body
