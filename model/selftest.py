"""Self-test of the reference model: python3 -m model.selftest

Hand-worked cases of the coder, the flush, emulation prevention, the size
projection, cabac_zero_words, context initialization and binarization. Prints one line per
check and a closing count, and exits non-zero on any failure.
"""

import sys

from . import tables
from .binarizer import Binarizer
from .coder import Slice, emulation_prevent, init_states, zero_words_needed
from .syntax import P_16X16, Form

HEADER = [0, 1, 1, 0, 0, 1, 0, 1]
NO_NEIGHBOURS = {"A": False, "B": False, "C": False, "D": False}


def bits_of(*values):
    return [value >> i & 1 for value in values for i in range(7, -1, -1)]


def check_terminate_only():
    # low 0, range 510: the terminating bin adds 508, and the flush leaves
    # seven outstanding ones behind the skipped first bit, then 0 and 1
    coded = Slice(HEADER, init_states(0, 26))
    before = coded.projection()
    coded.terminate(1)
    return before == (3, 3) and coded.close() == bytes([0x65, 0xFE, 0x80])


def check_lps_then_terminate():
    # state 0 with valMPS 0 codes a 1 as LPS with rangeTabLPS[0][3] = 240,
    # leaving low 28 with one outstanding bit; the state turns to valMPS 1
    coded = Slice(HEADER, [0] * tables.STORE_SIZE)
    coded.decision(0, 1)
    if (coded.low, coded.range, coded.outstanding, coded.states[0]) != (28, 480, 1, 64):
        return False
    coded.terminate(1)
    return coded.close() == bytes([0x65, 0xFE, 0xC0])


def check_bypass():
    coded = Slice(HEADER, [0] * tables.STORE_SIZE)
    for value in (1, 0, 1, 1):
        coded.bypass(value)
    if coded.bits[8:] != [1, 0, 1] or coded.low != 490:
        return False
    coded.terminate(1)
    return coded.close() == bytes([0x65, 0xBF, 0x38])


def check_emulation_prevention():
    cases = {
        b"\x65\x00\x00\x00": b"\x65\x00\x00\x03\x00",
        b"\x65\x00\x00\x01": b"\x65\x00\x00\x03\x01",
        b"\x65\x00\x00\x03": b"\x65\x00\x00\x03\x03",
        b"\x65\x00\x00\x04": b"\x65\x00\x00\x04",
        b"\x65\x00\x00\x00\x00\x00": b"\x65\x00\x00\x03\x00\x00\x03\x00",
    }
    return all(emulation_prevent(raw) == out for raw, out in cases.items())


def check_projection():
    # K = 52 and O = 3 give D = 9; bytes 00 00 02 00 00 bring one emulation
    # prevention byte and end with Z = 2; U = 3, so P = 9 + 1 + 2
    coded = Slice(bits_of(0x65, 0x00, 0x00, 0x02, 0x00, 0x00), [0] * tables.STORE_SIZE)
    coded.bits += [1, 0, 1, 0]
    coded.outstanding = 3
    return coded.projection() == (12, 10)


def check_zero_words():
    # The P picture: B = 7,566 bins and M = 6 in 545 bytes need 37
    # zero words, and P' = (22,698 - 1,710 + 95) / 32 = 658 covers 545 + 111.
    # A slice of 3 bytes with B = 200 and M = 1 needs ceil(219 / 96) = 3,
    # and P' = 12 is exactly its 3 + 9 bytes.
    if zero_words_needed(7566, 6, 545) != 37 or zero_words_needed(100, 1, 3) != 0:
        return False
    coded = Slice(HEADER, init_states(0, 26))
    coded.bins, coded.macroblocks = 200, 1
    projection = coded.projection()
    coded.terminate(1)
    unit = coded.close()
    return projection == (12, 3) and unit == bytes([0x65, 0xFE, 0x80]) + b"\x00\x00\x03" * 3


def check_initialization():
    # (0, 41) gives preCtxState 41, pStateIdx 22 with valMPS 0;
    # (23, 33) at QP 26 gives ((23 * 26) >> 4) + 33 = 70, pStateIdx 6 with valMPS 1
    i_states = init_states(0, 40)
    p_states = init_states(1, 26)
    return i_states[60] == 22 and p_states[11] == 64 + 6 and init_states(1, 60) == init_states(1, 51)


def check_mvd_binarization():
    # mvd -12: nine prefix bins, Exp-Golomb k = 3 suffix 0 011, sign 1
    form = Form(mb_addr=0, tag=0, width_mbs=1, qp=26, kind=P_16X16, p_picture=True)
    binarizer = Binarizer(form, NO_NEIGHBOURS, None, None, None, 26, 0)
    binarizer.mvd(-12, 40, 1)
    expected = [("ctx", ctx, 1) for ctx in (41, 43, 44, 45, 46, 46, 46, 46, 46)]
    expected += [("bypass", None, value) for value in (0, 0, 1, 1, 1)]
    return binarizer.bins == expected


def check_table_shape():
    columns_fall = all(tables.RANGE_LPS[state][q] >= tables.RANGE_LPS[state + 1][q]
                       for state in range(62) for q in range(4))
    rows_rise = all(list(row) == sorted(row) for row in tables.RANGE_LPS)
    lps_rises = all(tables.TRANS_LPS[i] <= tables.TRANS_LPS[i + 1] for i in range(62))
    return (columns_fall and rows_rise and lps_rises and tables.RANGE_LPS[0] == (128, 176, 208, 240)
            and len(tables.SIG_8X8_FRAME) == 63 and len(tables.LAST_8X8) == 64)


CHECKS = [check_terminate_only, check_lps_then_terminate, check_bypass,
          check_emulation_prevention, check_projection, check_zero_words, check_initialization,
          check_mvd_binarization, check_table_shape]


def main():
    failed = 0
    for check in CHECKS:
        try:
            result = check()
        except Exception as error:
            result = False
            print(f"{check.__name__}: error {error!r}")
        print(f"{check.__name__}: {'pass' if result else 'FAIL'}")
        failed += not result
    print(f"{len(CHECKS) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
