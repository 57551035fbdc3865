"""One engine: slice control, size projection, restarts and NAL units."""

from dataclasses import dataclass

from .binarizer import BYPASS, CONTEXT, TERMINATE, Binarizer, availability
from .coder import Slice, exp_golomb_bits, init_states
from .syntax import decode

MB_BIT_LIMIT = 3200
BUDGET_MIN = 704
BUDGET_MAX = 1500
REPLAY_WINDOW = 6


@dataclass
class ConfigSet:
    budget: int
    slice_qp: int
    pic_init_qp: int
    init_set: int
    num_ref_minus1: int
    nal_header: int
    a_bits: int
    template_a: int
    b_bits: int
    template_b: int

    def registers(self):
        """BUDGET, PARAMS, TEMPLATE_LEN, TEMPLATE_A0 to A3 and TEMPLATE_B."""
        params = (self.slice_qp | self.pic_init_qp << 8 | self.init_set << 16
                  | self.num_ref_minus1 << 20 | self.nal_header << 24)
        part_a = [self.template_a >> shift & 0xFFFFFFFF for shift in (96, 64, 32, 0)]
        return [self.budget, params, self.a_bits | self.b_bits << 8] + part_a + [self.template_b]

    def stored_budget(self):
        return min(max(self.budget, BUDGET_MIN), BUDGET_MAX)


class Engine:
    """Codes syntax words into NAL units as one engine of cabac_top does."""

    def __init__(self, check_limits=True, track=False):
        self.track = track
        self.attempts = []
        self.picture = -1
        self.nal_units = []
        self.unit_pictures = []
        self.restarts = []
        self.trace_bins = []
        self.check_limits = check_limits
        self.config = None
        self.slice = None
        self.stats = {"macroblocks": 0, "bins": 0, "ctx_bins": 0, "slices": 0, "restarts": 0,
                      "oversize": 0, "zero_words": 0, "max_mb_bits": 0, "max_mb_bins": 0}

    # Picture and slice
    def start_picture(self, config):
        self.picture += 1
        self.config = config
        self.states_by_addr = {}
        self.open_slice(0, config.slice_qp)

    def header_bits(self, first_mb, slice_qp):
        config = self.config
        bits = [config.nal_header >> i & 1 for i in range(7, -1, -1)]
        bits += exp_golomb_bits(first_mb)
        bits += [config.template_a >> (127 - i) & 1 for i in range(config.a_bits)]
        bits += exp_golomb_bits(slice_qp - config.pic_init_qp, signed=True)
        bits += [config.template_b >> (31 - i) & 1 for i in range(config.b_bits)]
        bits += [1] * (-len(bits) % 8)
        return bits

    def open_slice(self, first_mb, slice_qp):
        self.slice_first = first_mb
        self.slice_qp = slice_qp
        self.previous = None
        self.saved = None
        self.slice_oversize = False
        states = init_states(self.config.init_set, slice_qp)
        self.slice = Slice(self.header_bits(first_mb, slice_qp), states)
        self.trace_bins.append(f"# slice first_mb {first_mb} qp {slice_qp}")

    def close_slice(self):
        self.slice.terminate(1)
        self.trace_bins.append(f"{self.current_mb} {TERMINATE} - 1")
        unit = self.slice.close()
        if self.slice.zero_words:
            self.trace_bins.append(f"# cabac_zero_words {self.slice.zero_words}")
        if len(unit) > self.config.stored_budget() and not self.slice_oversize:
            raise AssertionError(f"NAL unit of {len(unit)} bytes over budget "
                                 f"{self.config.stored_budget()}")
        self.nal_units.append(unit)
        self.unit_pictures.append(self.picture)
        self.stats["slices"] += 1
        self.stats["zero_words"] += self.slice.zero_words
        self.slice = None

    # Macroblock
    def code(self, words):
        """Code one macroblock. Returns (fits, mismatch); on an overflow the
        open slice is closed and a new one is started at this macroblock."""
        form = decode(words)
        self.current_mb = form.mb_addr
        first = form.mb_addr == self.slice_first
        avail = availability(form.mb_addr, form.width_mbs, self.slice_first)
        left = self.states_by_addr.get(form.mb_addr - 1)
        top = self.states_by_addr.get(form.mb_addr - form.width_mbs)
        binarizer = Binarizer(form, avail, left, top, self.previous, self.slice_qp,
                              self.config.num_ref_minus1)
        coded = binarizer.run()
        slice_ = self.slice
        budget = self.config.stored_budget()
        start_bits = len(slice_.bits) + slice_.outstanding
        marker = len(self.trace_bins)
        self.trace_bins.append(f"# mb {form.mb_addr}")
        trajectory = []
        slice_.macroblocks += 1
        for kind, index, value in coded.bins:
            slice_.bins += 1
            if kind == CONTEXT:
                slice_.decision(index, value)
            elif kind == BYPASS:
                slice_.bypass(value)
            else:
                slice_.terminate(value)
            self.trace_bins.append(f"{form.mb_addr} {kind} {'-' if index is None else index} {value}")
            if self.track:
                trajectory.append(slice_.projection())
        self.stats["bins"] += len(coded.bins)
        self.stats["ctx_bins"] += sum(1 for kind, _, _ in coded.bins if kind == CONTEXT)
        mb_bits = len(slice_.bits) + slice_.outstanding - start_bits
        projection, _ = slice_.projection()
        self.attempts.append({
            "picture": self.picture, "mb": form.mb_addr, "first": first, "kind": coded.kind,
            "form_kind": form.kind, "slice_qp": self.slice_qp, "qp": coded.state.qp,
            "projection": projection, "zero_run": slice_.zero_run, "bits": mb_bits,
            "bins": len(coded.bins), "trajectory": trajectory, "budget": budget,
            "overflow": projection > budget and not first, "intra": form.intra})
        if projection > budget and not first:
            self.trace_bins[marker] = f"# mb {form.mb_addr} overflows: its bins below are dropped"
            self.slice.restore(self.saved)
            self.current_mb = form.mb_addr - 1
            self.close_slice()
            mismatch = form.intra and any(
                availability(form.mb_addr, form.width_mbs, form.tag).values())
            self.restarts.append((form.mb_addr, mismatch))
            self.stats["restarts"] += 1
            self.current_mb = form.mb_addr
            self.open_slice(form.mb_addr, form.qp)
            return False, mismatch
        if projection > budget:
            self.slice_oversize = True
            self.stats["oversize"] += 1
        if self.check_limits and mb_bits > MB_BIT_LIMIT:
            raise AssertionError(f"macroblock {form.mb_addr} codes to {mb_bits} bits")
        self.stats["max_mb_bits"] = max(self.stats["max_mb_bits"], mb_bits)
        self.stats["max_mb_bins"] = max(self.stats["max_mb_bins"], len(coded.bins) + 1)
        self.stats["macroblocks"] += 1
        self.states_by_addr[form.mb_addr] = coded.state
        self.previous = coded.state
        self.saved = self.slice.checkpoint()
        self.last_coded = coded
        self.last_mb_bits = mb_bits
        if form.picture_end:
            self.close_slice()
        else:
            self.slice.terminate(0)
            self.trace_bins.append(f"{form.mb_addr} {TERMINATE} - 0")
        return True, False


class Intake:
    """The headers that the engine takes from the syntax link, and replay_order.

    It takes only the macroblock that comes next in decoding order. A drop
    among the first REPLAY_WINDOW header decisions after the latest restart
    report is normal, because the pipeline may still be sending what it had
    started, and any other drop sets replay_order.
    """

    def __init__(self):
        self.expected = (0, 0)
        self.decisions = None
        self.drops = 0
        self.replay_order = False

    def offer(self, mb_addr, tag, picture_end):
        if self.decisions is not None:
            self.decisions += 1
        if (mb_addr, tag) != self.expected:
            self.drops += 1
            if self.decisions is None or self.decisions > REPLAY_WINDOW:
                self.replay_order = True
            return False
        self.expected = (0, 0) if picture_end else (mb_addr + 1, tag)
        return True

    def report(self, mb_addr, mismatch, picture_end):
        if mismatch:
            self.expected = (mb_addr, mb_addr)
        else:
            self.expected = (0, 0) if picture_end else (mb_addr + 1, mb_addr)
        self.decisions = 0
