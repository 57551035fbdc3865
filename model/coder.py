"""Arithmetic coder, slice bit buffer, size projection and NAL packing."""

from .tables import INIT, RANGE_LPS, TRANS_LPS, TRANS_MPS

ZERO_WORD = b"\x00\x00\x03"


def init_states(init_set, qp):
    """Context states {valMPS, pStateIdx} at SliceQPY (ITU-T H.264, 9.3.1.1)."""
    qp = min(max(qp, 0), 51)
    states = []
    for m, n in INIT[init_set]:
        pre = min(max(((m * qp) >> 4) + n, 1), 126)
        states.append((0, 63 - pre) if pre <= 63 else (1, pre - 64))
    return [mps << 6 | state for mps, state in states]


def emulation_prevent(payload):
    """Insert emulation prevention bytes into the bytes after the NAL header byte."""
    out = bytearray(payload[:1])
    zeros = 0
    for byte in payload[1:]:
        if zeros == 2 and byte <= 3:
            out.append(3)
            zeros = 0
        out.append(byte)
        zeros = zeros + 1 if byte == 0 else 0
    return bytes(out)


def zero_words_needed(bins, macroblocks, size):
    """cabac_zero_words after a slice of size bytes whose macroblocks code bins
    bins, end_of_slice_flag left out, so that bins + macroblocks stays within
    (32/3) times its bytes plus 96 a macroblock (ITU-T H.264, 7.4.2.10)."""
    return max(0, -(-(3 * bins - 285 * macroblocks - 32 * size) // 96))


def exp_golomb_bits(value, signed=False):
    if signed:
        value = 2 * value - 1 if value > 0 else -2 * value
    code = value + 1
    length = code.bit_length()
    return [0] * (length - 1) + [code >> i & 1 for i in range(length - 1, -1, -1)]


class Slice:
    """The open slice: coder registers, contexts, bits and the emulation stage.

    Bits holds the NAL unit's RBSP bits from the NAL header byte on.
    """

    def __init__(self, header_bits, states):
        if len(header_bits) % 8:
            raise ValueError("slice header is not byte aligned")
        self.bits = list(header_bits)
        self.header_bits = len(header_bits)
        self.states = states
        self.low = 0
        self.range = 510
        self.outstanding = 0
        self.first_bit = True
        self.epb_bytes = 0
        self.epb_count = 0
        self.zero_run = 0
        self.bins = 0
        self.macroblocks = 0
        self.zero_words = 0
        self.trace = None

    # Coder
    def _put(self, bit):
        if self.first_bit:
            self.first_bit = False
        else:
            self.bits.append(bit)
        if self.outstanding:
            self.bits.extend([1 - bit] * self.outstanding)
            self.outstanding = 0

    def _renormalize(self):
        while self.range < 256:
            if self.low < 256:
                self._put(0)
            elif self.low >= 512:
                self.low -= 512
                self._put(1)
            else:
                self.low -= 256
                self.outstanding += 1
            self.range <<= 1
            self.low <<= 1

    def decision(self, index, value):
        state = self.states[index]
        mps, p_state = state >> 6, state & 63
        lps = RANGE_LPS[p_state][(self.range >> 6) & 3]
        self.range -= lps
        if value != mps:
            self.low += self.range
            self.range = lps
            if p_state == 0:
                mps = 1 - mps
            p_state = TRANS_LPS[p_state]
        else:
            p_state = TRANS_MPS[p_state]
        self.states[index] = mps << 6 | p_state
        self._renormalize()

    def bypass(self, value):
        self.low <<= 1
        if value:
            self.low += self.range
        if self.low >= 1024:
            self._put(1)
            self.low -= 1024
        elif self.low < 512:
            self._put(0)
        else:
            self.low -= 512
            self.outstanding += 1

    def terminate(self, value):
        self.range -= 2
        if value:
            self.low += self.range
            self.range = 2
            self._renormalize()
            self._put((self.low >> 9) & 1)
            self.bits.extend([(self.low >> 8) & 1, 1])
        else:
            self._renormalize()

    # Size projection
    def _advance_emulation(self):
        complete = len(self.bits) // 8
        while self.epb_bytes < complete:
            if self.epb_bytes > 0:
                start = self.epb_bytes * 8
                byte = 0
                for bit in self.bits[start:start + 8]:
                    byte = byte << 1 | bit
                if self.zero_run == 2 and byte <= 3:
                    self.epb_count += 1
                    self.zero_run = 0
                self.zero_run = self.zero_run + 1 if byte == 0 else 0
            self.epb_bytes += 1

    def projection(self):
        """P' of the size projection: (P', D + E).

        The second term bounds the unit with the cabac_zero_words that its
        close would append for the bin bound of ITU-T H.264, 7.4.2.10.
        """
        self._advance_emulation()
        known = len(self.bits)
        total = -(-(known + self.outstanding + 10) // 8)
        unknown = total - known // 8
        reserve = (unknown + self.zero_run - 1) // 2
        padded = (3 * self.bins - 285 * self.macroblocks + 95) // 32
        return max(total + self.epb_count + reserve, padded), total + self.epb_count

    # Checkpoint and restore
    def checkpoint(self):
        return (len(self.bits), self.low, self.range, self.outstanding, self.first_bit,
                list(self.states), self.epb_bytes, self.epb_count, self.zero_run, self.bins,
                self.macroblocks)

    def restore(self, saved):
        (length, self.low, self.range, self.outstanding, self.first_bit,
         states, self.epb_bytes, self.epb_count, self.zero_run, self.bins,
         self.macroblocks) = saved
        del self.bits[length:]
        self.states = list(states)

    def close(self):
        """NAL unit bytes after the flush: aligned, emulation prevention applied,
        and the cabac_zero_words that the slice's bins call for."""
        bits = self.bits + [0] * (-len(self.bits) % 8)
        payload = bytes(
            int("".join(map(str, bits[i:i + 8])), 2) for i in range(0, len(bits), 8))
        unit = emulation_prevent(payload)

        # The last byte of the trailing bits is never 0, so every zero word
        # leaves as 00 00 03, the last one included (ITU-T H.264, 7.4.1).
        self.zero_words = zero_words_needed(self.bins, self.macroblocks, len(unit))
        return unit + ZERO_WORD * self.zero_words
