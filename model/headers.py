"""Parameter sets and slice-header templates that match the model's streams."""

from dataclasses import dataclass

from .coder import emulation_prevent, exp_golomb_bits

LOG2_MAX_FRAME_NUM = 4
MAX_REF_FRAMES = 4
START_CODE = b"\x00\x00\x00\x01"


class Bits:
    def __init__(self):
        self.bits = []

    def u(self, count, value):
        self.bits += [value >> i & 1 for i in range(count - 1, -1, -1)]
        return self

    def ue(self, value):
        self.bits += exp_golomb_bits(value)
        return self

    def se(self, value):
        self.bits += exp_golomb_bits(value, signed=True)
        return self

    def nal(self, header):
        """NAL unit with rbsp_trailing_bits and emulation prevention."""
        bits = self.bits + [1] + [0] * (-(len(self.bits) + 1) % 8)
        payload = bytes([header]) + bytes(
            int("".join(map(str, bits[i:i + 8])), 2) for i in range(0, len(bits), 8))
        return emulation_prevent(payload)


@dataclass
class StreamFormat:
    width: int
    height: int
    pic_init_qps: tuple = (26,)

    def sps(self):
        bits = Bits()
        bits.u(8, 100).u(8, 0).u(8, 41).ue(0)
        bits.ue(1).ue(0).ue(0).u(1, 0).u(1, 0)
        bits.ue(LOG2_MAX_FRAME_NUM - 4).ue(2).ue(MAX_REF_FRAMES).u(1, 0)
        bits.ue(self.width - 1).ue(self.height - 1)
        bits.u(1, 1).u(1, 1).u(1, 0).u(1, 0)
        return bits.nal(0x67)

    def pps(self, pps_id):
        bits = Bits()
        bits.ue(pps_id).ue(0).u(1, 1).u(1, 0).ue(0)
        bits.ue(0).ue(0).u(1, 0).u(2, 0)
        bits.se(self.pic_init_qps[pps_id] - 26).se(0).se(0)
        bits.u(1, 1).u(1, 0).u(1, 0)
        bits.u(1, 1).u(1, 0).se(0)
        return bits.nal(0x68)

    def parameter_sets(self):
        return [self.sps()] + [self.pps(i) for i in range(len(self.pic_init_qps))]


def template_a(p_picture, idr, pps_id, frame_num, num_ref_minus1, cabac_init_idc,
               all_same_type=True):
    """Slice header fields from slice_type to cabac_init_idc: (bit count, bits at 127 down)."""
    bits = Bits()
    slice_type = (0 if p_picture else 2) + (5 if all_same_type else 0)
    bits.ue(slice_type).ue(pps_id).u(LOG2_MAX_FRAME_NUM, frame_num)
    if idr:
        bits.ue(0)
    if p_picture:
        bits.u(1, 1).ue(num_ref_minus1)
        bits.u(1, 0)
    if idr:
        bits.u(1, 0).u(1, 0)
    else:
        bits.u(1, 0)
    if p_picture:
        bits.ue(cabac_init_idc)
    return _packed(bits.bits, 128)


def template_b(disable_idc, alpha=0, beta=0):
    bits = Bits().ue(disable_idc)
    if disable_idc != 1:
        bits.se(alpha).se(beta)
    return _packed(bits.bits, 32)


def _packed(bits, width):
    if len(bits) > width:
        raise ValueError("template longer than its registers")
    value = 0
    for index, bit in enumerate(bits):
        value |= bit << (width - 1 - index)
    return len(bits), value


def annex_b(units):
    return b"".join(START_CODE + unit for unit in units)
