"""Arithmetic, resume and routing classes of the PEs, decided on the model's own values."""

from bisect import bisect_right
from dataclasses import dataclass, field, replace
from fractions import Fraction

from model.cgra_fp import bf16_flush, bf16_mul, fp32_add, fp32_is_nan
from model.cgra_model import (
    EAST, IDLE_PE, NORTH, PE_COLS, PE_ROWS, SOUTH, SRC_NORTH, SRC_SUM, SRC_WEST,
    WEST, Cluster, ModelError, expect_lines, run_events, tile_of)

# A reduction's sum is credited with the accumulate and product classes of its
# decisive accumulates only: the last one, and each earlier one after which
# the accumulator never changed again. A wrong result there changes the sum.
#
# Classes of one accumulate, from its two addends and its sum
#   cancel_zero            two nonzero finite addends whose exact sum is 0, giving +0
#   round_up_exponent      addends of opposite sign: the exact sum lies below 2^E,
#                          where 2^E <= |larger addend| < 2^(E+1), and rounds to 2^E
#   round_up_carry         nonzero addends of one sign whose exact sum rounds up
#                          into the next power of two
#   cancel_partial         addends of opposite sign whose nonzero exact sum lies
#                          at least two binades below the larger addend
#   tie_even               the exact sum lies halfway between two neighbouring
#                          24-bit values (ties to even)
#   tie_up, tie_down       such a tie that rounds away from zero (the lower
#                          neighbour is odd) or towards zero
#   sum_below_min_normal   a nonzero exact sum that rounds below 2^-126 and is flushed
#   negative_zero          -0 plus -0, which keeps -0
#   overflow               two finite addends whose sum rounds to 2^128 or more
#   infinity               an infinite addend that the sum keeps
#   nan                    a NaN sum from an accumulator that was not NaN
#   nan_inf_minus_inf      infinities of opposite sign
#
# Classes of one product, from its two BF16 operands
#   product_min_normal        finite operands whose exact product is 2^-126, kept
#   product_below_min_normal  exact product in [2^-127, 2^-126), flushed to zero
#   product_overflow          exact product of 2^128 or more, becoming infinity
#   nan_operand               a NaN operand
#   nan_inf_times_zero        infinity times zero, a flushed subnormal included
#
# Alignment classes of one accumulate with two normal addends, named
# align_<larger>_larger_<distance>_<operation>. The larger is the addend with
# the higher exponent (product or acc), the operation is add for addends of
# one sign and subtract otherwise, and the distance names the difference d
# of the biased exponents.
#   bit0 to bit4           d = 1, 2, 4, 8 or 16, one lower bit set alone
#   width_end              d = 31, the last difference below 32
#   bit5, bit6, bit7       d = 32, 64 or 128, one upper bit set alone
#   bits5_6, bits5_7,      d of 32 or more with exactly those of bits 5 to 7
#   bits6_7, bits5_6_7     set, and any low bits
#
# Classes of one reduction
#   resume_one_swap     the reduction's accumulates straddle exactly one swap, a
#                       swap to its own slot, with a finite nonzero partial sum
#   resume_two_swaps    they straddle exactly two swaps (out and back), with a
#                       finite nonzero partial sum held across both
#
# Routing classes, credited to the PE that sent the sum
#   send_north, send_east, send_south, send_west
#                       the PE's finished sum left on that output and is, as
#                       the selected half, an operand of a decisive product of
#                       another PE's reduction whose sum is exactly that product

ACCUMULATE_CLASSES = (
    'cancel_zero', 'round_up_exponent', 'round_up_carry', 'cancel_partial',
    'tie_even', 'tie_up', 'tie_down', 'sum_below_min_normal', 'negative_zero',
    'overflow', 'infinity', 'nan', 'nan_inf_minus_inf')
PRODUCT_CLASSES = (
    'product_min_normal', 'product_below_min_normal', 'product_overflow',
    'nan_operand', 'nan_inf_times_zero')
ALIGN_DISTANCES = {1: 'bit0', 2: 'bit1', 4: 'bit2', 8: 'bit3', 16: 'bit4',
                   31: 'width_end', 32: 'bit5', 64: 'bit6', 128: 'bit7'}
ALIGN_UPPER_BITS = {0b011: 'bits5_6', 0b101: 'bits5_7', 0b110: 'bits6_7', 0b111: 'bits5_6_7'}
ALIGN_CLASSES = tuple(
    f'align_{larger}_larger_{distance}_{operation}'
    for larger in ('product', 'acc')
    for distance in (*ALIGN_DISTANCES.values(), *ALIGN_UPPER_BITS.values())
    for operation in ('add', 'subtract'))
FMA_CLASSES = ACCUMULATE_CLASSES + PRODUCT_CLASSES + ALIGN_CLASSES
RESUME_CLASSES = ('resume_one_swap', 'resume_two_swaps')
SEND_CLASSES = ('send_north', 'send_east', 'send_south', 'send_west')
CLASSES = FMA_CLASSES + RESUME_CLASSES + SEND_CLASSES

MIN_NORMAL = Fraction(1, 2 ** 126)
OVERFLOW_LIMIT = Fraction(2 ** 128)


# Exact values

def floor_log2(value):
    exponent = value.numerator.bit_length() - value.denominator.bit_length()
    if Fraction(2) ** exponent > value:
        exponent -= 1
    return exponent


def bf16_value(bits):
    """Exact value of a flushed BF16 operand, or None for infinity and NaN."""
    bits = bf16_flush(bits)
    exponent, fraction = (bits >> 7) & 0xFF, bits & 0x7F
    if exponent == 0xFF:
        return None
    if exponent == 0:
        return Fraction(0)
    value = (128 + fraction) * Fraction(2) ** (exponent - 127 - 7)
    return -value if bits & 0x8000 else value


def fp32_value(bits):
    exponent, fraction = (bits >> 23) & 0xFF, bits & 0x7FFFFF
    if exponent == 0xFF:
        return None
    if exponent == 0:
        return Fraction(0)
    value = ((1 << 23) + fraction) * Fraction(2) ** (exponent - 127 - 23)
    return -value if bits & 0x80000000 else value


def fp32_is_inf(bits):
    return bits & 0x7FFFFFFF == 0x7F800000


def bf16_is_nan(bits):
    return bits & 0x7F80 == 0x7F80 and bits & 0x7F


def bf16_is_inf(bits):
    return bits & 0x7FFF == 0x7F80


def rounding(exact):
    """Tie, round-up and rounded magnitude of a nonzero exact value rounded
    to 24 significant bits with an unbounded exponent."""
    magnitude = abs(exact)
    ulp = Fraction(2) ** (floor_log2(magnitude) - 23)
    kept, remainder = divmod(magnitude, ulp)
    half = ulp / 2
    up = remainder > half or (remainder == half and kept % 2 == 1)
    return remainder == half, up, (kept + int(up)) * ulp


# Classifiers

def product_classes(a16, b16):
    a16, b16 = bf16_flush(a16), bf16_flush(b16)
    if bf16_is_nan(a16) or bf16_is_nan(b16):
        return {'nan_operand'}
    a, b = bf16_value(a16), bf16_value(b16)
    if (bf16_is_inf(a16) and b == 0) or (bf16_is_inf(b16) and a == 0):
        return {'nan_inf_times_zero'}
    if a is None or b is None:
        return set()
    magnitude = abs(a * b)
    if magnitude == MIN_NORMAL:
        return {'product_min_normal'}
    if MIN_NORMAL / 2 <= magnitude < MIN_NORMAL:
        return {'product_below_min_normal'}
    if magnitude >= OVERFLOW_LIMIT:
        return {'product_overflow'}
    return set()


def accumulate_classes(acc, product, total):
    """Classes of total = acc + product; raises if total is not what the
    classifier's own rounding gives."""
    classes = set()
    if fp32_is_nan(total) and not fp32_is_nan(acc):
        classes.add('nan')
    if fp32_is_nan(acc) or fp32_is_nan(product):
        return classes
    if fp32_is_inf(acc) or fp32_is_inf(product):
        if fp32_is_inf(acc) and fp32_is_inf(product) and acc != product:
            classes.add('nan_inf_minus_inf')
        else:
            classes.add('infinity')
        return classes

    a, p = fp32_value(acc), fp32_value(product)
    exact = a + p
    if a == 0 and p == 0:
        if acc == product == 0x80000000:
            classes.add('negative_zero')
        return classes
    if exact == 0:
        if total != 0:
            raise ModelError(f'{acc:08x} + {product:08x} cancels but gives {total:08x}')
        return classes | {'cancel_zero'}

    tie, up, rounded = rounding(exact)
    if tie:
        classes |= {'tie_even', 'tie_up' if up else 'tie_down'}
    if rounded >= OVERFLOW_LIMIT:
        classes.add('overflow')
        expected = 0xFF800000 if exact < 0 else 0x7F800000
    elif rounded < MIN_NORMAL:
        classes.add('sum_below_min_normal')
        expected = 0x80000000 if exact < 0 else 0
    else:
        expected = None
    exponent = floor_log2(max(abs(a), abs(p)))
    if a != 0 and p != 0 and (a < 0) != (p < 0):
        if abs(exact) < Fraction(2) ** exponent == rounded:
            classes.add('round_up_exponent')
        if floor_log2(abs(exact)) <= exponent - 2:
            classes.add('cancel_partial')
    elif a != 0 and p != 0 and floor_log2(rounded) > floor_log2(abs(exact)):
        classes.add('round_up_carry')

    value = fp32_value(total)
    if (expected is not None and total != expected) or (
            expected is None and value != (rounded if exact > 0 else -rounded)):
        raise ModelError(f'{acc:08x} + {product:08x} gives {total:08x}, '
                         f'which the classifier does not round to')
    return classes


def alignment_classes(acc, product):
    """Alignment class of acc + product, as a set of at most one name."""
    acc_exponent, product_exponent = (acc >> 23) & 0xFF, (product >> 23) & 0xFF
    if not (0 < acc_exponent < 0xFF and 0 < product_exponent < 0xFF):
        return set()
    difference = abs(product_exponent - acc_exponent)
    distance = ALIGN_DISTANCES.get(difference) or ALIGN_UPPER_BITS.get(difference >> 5)
    if distance is None:
        return set()
    larger = 'product' if product_exponent > acc_exponent else 'acc'
    operation = 'subtract' if (acc ^ product) >> 31 else 'add'
    return {f'align_{larger}_larger_{distance}_{operation}'}


# Traced cluster

@dataclass
class Issue:
    a16: int
    b16: int
    senders: tuple      # (row, col, port, Reduction) of a sum word, per operand


@dataclass
class Accumulate:
    step: int
    acc: int
    product: int
    total: int
    issue: Issue


@dataclass
class Reduction:
    row: int
    col: int
    slot: int
    accumulates: list = field(default_factory=list)
    held: list = field(default_factory=list)    # partial sums at each swap
    total: int = None
    result_en: bool = False

    def decisive(self):
        """Accumulates whose result is the reduction's sum: every later
        accumulate left the accumulator unchanged."""
        found = []
        for accumulate in reversed(self.accumulates):
            found.append(accumulate)
            if accumulate.total != accumulate.acc:
                break
        return found

    def classes(self):
        classes = set()
        for accumulate in self.decisive():
            classes |= accumulate_classes(accumulate.acc, accumulate.product,
                                          accumulate.total)
            classes |= alignment_classes(accumulate.acc, accumulate.product)
            classes |= product_classes(accumulate.issue.a16, accumulate.issue.b16)
        held_ok = all(value & 0x7FFFFFFF and not fp32_is_inf(value)
                      and not fp32_is_nan(value) for value in self.held)
        if held_ok and len(self.held) == 1:
            classes.add('resume_one_swap')
        if held_ok and len(self.held) == 2:
            classes.add('resume_two_swaps')
        return classes

    def sends(self):
        """(row, col, class) of the PEs whose sums are this sum's operands."""
        found = set()
        for accumulate in self.decisive():
            value = fp32_value(accumulate.product)
            if accumulate.total != accumulate.product or not value:
                continue
            if abs(value) < MIN_NORMAL:
                continue
            for sender in accumulate.issue.senders:
                if sender is not None:
                    row, col, port, _ = sender
                    found.add((row, col, SEND_CLASSES[port]))
        return found

    def credits(self):
        own = self.classes()
        credits = [(self.row, self.col, name) for name in CLASSES if name in own]
        return credits + sorted(self.sends())


QUIET = (None,) * 4
QUIET_OUT = [None] * 4
QUIET_LINE = [None] * 3


def _neighbour_outputs(sent, row, col):
    return (sent[row - 1][col][SOUTH] if row > 0 else None,
            sent[row][col + 1][WEST] if col < PE_COLS - 1 else None,
            sent[row + 1][col][NORTH] if row < PE_ROWS - 1 else None,
            sent[row][col - 1][EAST] if col > 0 else None)


class TracedCluster(Cluster):
    """The cluster model with a record of every reduction: its accumulates,
    the senders of sum words among its operands and the partial sums it held
    at swaps. Each egress sum is matched to the reduction that made it."""

    def __init__(self, num_contexts, timing=None):
        super().__init__(num_contexts, timing)
        grid = lambda make: [[make() for _ in range(PE_COLS)] for _ in range(PE_ROWS)]
        self.sent = grid(lambda: [None] * 4)
        self.delay_a = grid(lambda: [None] * 3)
        self.delay_b = grid(lambda: [None] * 3)
        self.stage1_issue = grid(lambda: None)
        self.stage2_issue = grid(lambda: None)
        self.finished_reduction = grid(lambda: None)
        self.queued = grid(list)
        self.open = {}
        self.reductions = []
        self.sum_reductions = []    # parallel to self.sums
        self.link_steps = []        # (inputs, sum words) of every PE, per step
        self.activations = []
        self.slot_load = [None] * num_contexts
        self.slot_mask_at = []
        self.load_config = []
        self.route_credits = {}

    def _load(self, library_set, slot, mask):
        super()._load(library_set, slot, mask)
        for key in [key for key in self.open if key[2] == slot]:
            del self.open[key]
        self.slot_load[slot] = len(self.slot_mask_at)
        self.slot_mask_at.append(mask)
        self.load_config.append([list(line) for line in self.config[slot]])

    def _swap(self, slot):
        super()._swap(slot)
        for (row, col, old_slot), reduction in self.open.items():
            reduction.held.append(self.acc[old_slot][row][col])
        if self.activations:
            self.activations[-1].end = len(self.link_steps)
        self.activations.append(Activation(
            slot, self.slot_load[slot], len(self.link_steps),
            acc=[list(line) for line in self.acc[slot]]))

    def step(self, lanes=None):
        # State before the edge
        senders_in = [[_neighbour_outputs(self.sent, row, col) for col in range(PE_COLS)]
                      for row in range(PE_ROWS)]
        before = {}
        for row in range(PE_ROWS):
            for col in range(PE_COLS):
                pe = self.pes[row][col]
                if pe.stage2 is not None:
                    product, last, slot = pe.stage2
                    before[(row, col)] = (product, last, slot, self.acc[slot][row][col])
        step = self.steps
        sums_before = len(self.sums)
        overruns_before = len(self.overrun_events)
        link_inputs = self._record_links()
        finished_before = [[pe.finished for pe in line] for line in self.pes]

        super().step(lanes)

        self._record_sum_words(link_inputs, finished_before)

        lost = {(row, col) for _, row, col in self.overrun_events[overruns_before:]}
        for row in range(PE_ROWS):
            for col in range(PE_COLS):
                self._trace_pe(row, col, step, before.get((row, col)),
                               senders_in[row][col], (row, col) in lost)

        for _, row, col, value in self.sums[sums_before:]:
            if not self.queued[row][col]:
                raise ModelError(f'trace: sum of PE ({row},{col}) without a reduction')
            reduction = self.queued[row][col].pop(0)
            if reduction.total != value:
                raise ModelError(f'trace: PE ({row},{col}) sum {value:08x}, '
                                 f'reduction {reduction.total:08x}')
            self.sum_reductions.append(reduction)

    def _trace_pe(self, row, col, step, accumulated, senders, lost):
        pe = self.pes[row][col]
        slot = self.pe_slot[row][col]
        config = self.config[slot][row][col] if slot is not None else IDLE_PE
        if slot is None:
            senders = (None,) * 4

        # Quiet PE
        if (accumulated is None and pe.stage1 is None and senders == QUIET
                and pe.out == QUIET_OUT and self.stage1_issue[row][col] is None
                and self.finished_reduction[row][col] is None
                and self.delay_a[row][col] == QUIET_LINE and self.delay_b[row][col] == QUIET_LINE):
            self.sent[row][col] = [None] * 4
            self.stage2_issue[row][col] = None
            return

        # Accumulate stage
        finished_now = None
        if accumulated is not None:
            product, last, product_slot, acc = accumulated
            issue = self.stage2_issue[row][col]
            if issue is None:
                raise ModelError(f'trace: PE ({row},{col}) accumulates an untraced product')
            key = (row, col, product_slot)
            reduction = self.open.setdefault(key, Reduction(row, col, product_slot))
            total = self.acc[product_slot][row][col] if not last else pe.finished[0]
            reduction.accumulates.append(Accumulate(step, acc, product, total, issue))
            if last:
                del self.open[key]
                reduction.total = total
                reduction.result_en = pe.finished[1]
                self.reductions.append(reduction)
                finished_now = reduction

        # Switch outputs
        finished_before = self.finished_reduction[row][col]
        sum_reduction = finished_now if self.timing.sum_out_early else finished_before
        sent = [None] * 4
        for port, source in enumerate(config.outputs()):
            if pe.out[port] is None:
                continue
            if SRC_NORTH <= source <= SRC_WEST:
                sent[port] = senders[source - 1]
            elif source == SRC_SUM:
                if sum_reduction is None or sum_reduction.total != pe.out[port][1]:
                    raise ModelError(f'trace: PE ({row},{col}) sends an untraced sum')
                sent[port] = (row, col, port, sum_reduction)
        self.sent[row][col] = sent

        # Operand delay lines, as the model shifts them
        selected_a = senders[config.opa_port]
        sender_a = selected_a if config.opa_delay == 0 else self.delay_a[row][col][config.opa_delay - 1]
        self.delay_a[row][col] = [selected_a] + self.delay_a[row][col][:2]
        if config.opb_imm:
            sender_b = None
            self.delay_b[row][col] = [None] * 3
        else:
            selected_b = senders[config.opb_port]
            sender_b = selected_b if config.opb_delay == 0 else self.delay_b[row][col][config.opb_delay - 1]
            self.delay_b[row][col] = [selected_b] + self.delay_b[row][col][:2]

        # Product pipeline
        self.stage2_issue[row][col] = self.stage1_issue[row][col]
        self.stage1_issue[row][col] = None
        if pe.stage1 is not None:
            a16, b16 = pe.stage1[0], pe.stage1[1]
            for sender, value, upper in ((sender_a, a16, config.opa_upper),
                                         (sender_b, b16, config.opb_upper)):
                if sender is not None:
                    total = sender[3].total
                    if value != ((total >> 16) if upper else total & 0xFFFF):
                        raise ModelError(f'trace: PE ({row},{col}) operand {value:04x} '
                                         f'is not the sum it was traced to')
            self.stage1_issue[row][col] = Issue(a16, b16, (sender_a, sender_b))

        # Pending register
        arriving = finished_before if self.timing.pending_late else finished_now
        if arriving is not None and arriving.result_en and not lost:
            self.queued[row][col].append(arriving)
        self.finished_reduction[row][col] = finished_now

    def credits(self, index):
        return self.sum_reductions[index].credits() + self.route_credits.get(index, [])

    def _record_links(self):
        """Input words of every PE before the edge, as the model reads them."""
        pes = self.pes
        inputs = []
        for row in range(PE_ROWS):
            line = []
            for col in range(PE_COLS):
                if self.pe_slot[row][col] is None:
                    line.append((None,) * 4)
                    continue
                line.append((
                    pes[row - 1][col].out[SOUTH] if row > 0 else None,
                    pes[row][col + 1].out[WEST] if col < PE_COLS - 1 else None,
                    pes[row + 1][col].out[NORTH] if row < PE_ROWS - 1 else None,
                    pes[row][col - 1].out[EAST] if col > 0 else self.injection[row]))
            inputs.append(line)
        return inputs

    def _record_sum_words(self, inputs, finished_before):
        early = self.timing.sum_out_early
        words = []
        for row in range(PE_ROWS):
            line = []
            for col in range(PE_COLS):
                finished = self.pes[row][col].finished if early else finished_before[row][col]
                line.append((1, finished[0]) if finished is not None else None)
            words.append(line)
        self.link_steps.append((inputs, words))

    def prove_routes(self, declared):
        """Routing credits for the declared routing classes, by sum index.
        Each class is credited once, in the first activation that proves it."""
        self.route_credits = {}
        wanted = {}
        for row, col, name in declared:
            parsed = parse_route_class(name)
            if parsed is not None:
                wanted.setdefault((row, col, parsed[2]), []).append((name, parsed))
        # A reset clears the flags that a proof may rest on
        if not wanted or self.flags['pair_error'] or self.flags['overrun'] \
                or getattr(self, 'resets', 0):
            return self.route_credits
        if self.activations and self.activations[-1].end is None:
            self.activations[-1].end = len(self.link_steps)
        self._sum_cache = {}
        self._replay_cache = {}
        self._sum_steps = [step for step, _, _, _ in self.sums]
        done = set()
        uses = {}
        for activation in self.activations:
            uses[activation.load] = uses.get(activation.load, 0) + 1
        for activation in self.activations:
            if uses[activation.load] != 1:
                continue
            for row in range(PE_ROWS):
                for col in range(PE_COLS):
                    if self.pe_slot_at(activation, row, col) is None:
                        continue
                    config = self.load_config[activation.load][row][col]
                    for name, (field_name, value, _) in wanted.get((row, col, activation.slot), ()):
                        if (row, col, name) in done or route_field_value(config, field_name) != value:
                            continue
                        anchor = self._prove(activation, row, col, field_name, value)
                        if anchor is not None:
                            self.route_credits.setdefault(anchor, []).append((row, col, name))
                            done.add((row, col, name))
        return self.route_credits

    def pe_slot_at(self, activation, row, col):
        return activation.slot if (self.slot_mask_at[activation.load] >> tile_of(row, col)) & 1 else None

    def _prove(self, activation, row, col, field_name, value):
        anchors = []
        for other in other_values(row, col, field_name, value):
            anchor = self._shown(activation, row, col, field_name, other)
            if anchor is None:
                return None
            anchors.append(anchor)
        return max(anchors) if anchors else None

    def _inputs(self, activation, row, col):
        key = ('inputs', activation.first, row, col)
        if key not in self._replay_cache:
            steps = self.link_steps[activation.first:activation.end]
            self._replay_cache[key] = [inputs[row][col] for inputs, _ in steps] \
                + [(None,) * 4] * REPLAY_TAIL
        return self._replay_cache[key]

    def _replay(self, activation, row, col):
        """Replay of PE (row, col) as loaded, on its recorded inputs."""
        key = ('replay', activation.first, row, col)
        if key not in self._replay_cache:
            self._replay_cache[key] = replay_operands(
                self.load_config[activation.load][row][col],
                self._inputs(activation, row, col), activation.acc[row][col])
        return self._replay_cache[key]

    def _sent(self, activation, row, col, config, port):
        """What output_word gives at every step of the activation."""
        steps = self.link_steps[activation.first:activation.end]
        source = config.outputs()[port]
        if SRC_NORTH <= source <= SRC_WEST:
            keep = (config.last_keep >> port) & 1
            words = [inputs[row][col][source - 1] for inputs, _ in steps]
            return [None if word is None else (word[0] & keep, word[1]) for word in words]
        if source == SRC_SUM:
            return [words[row][col] for _, words in steps]
        return [None] * len(steps)

    def _shown(self, activation, row, col, field_name, other):
        config = self.load_config[activation.load][row][col]
        changed = with_value(config, field_name, other)
        if field_name not in OUT_FIELDS and not field_name.startswith('last_keep_'):
            inputs = self._inputs(activation, row, col)
            return self._compare(activation, row, col, config,
                                 self._replay(activation, row, col),
                                 replay_operands(changed, inputs, activation.acc[row][col]),
                                 {(row, col)})

        # An output field: replay the neighbour with the changed link
        port = PORT_NAMES.index(field_name[-1])
        d_row, d_col = ((-1, 0), (0, 1), (1, 0), (0, -1))[port]
        target_row, target_col = row + d_row, col + d_col
        if not has_neighbour(row, col, port) or self.pe_slot_at(activation, target_row, target_col) is None:
            return None
        target = self.load_config[activation.load][target_row][target_col]
        facing = (port + 2) % 4
        protected = {(row, col), (target_row, target_col)}
        passed_on = [(target_row, target_col, out_port)
                     for out_port, source in enumerate(target.outputs()) if source == facing + 1]
        if self._feeds_back(activation, passed_on, protected):
            return None
        key = ('sent', activation.first, row, col, port)
        if key not in self._replay_cache:
            self._replay_cache[key] = self._sent(activation, row, col, config, port)
        sent = self._replay_cache[key]
        sent_other = self._sent(activation, row, col, changed, port)
        if sent == sent_other:
            return None
        inputs = self._inputs(activation, target_row, target_col)
        for step, word in enumerate(sent[:-1]):
            if inputs[step + 1][facing] != word:
                raise ModelError(f'trace: link from PE ({row},{col}) is not what it sent')
        inputs_other = list(inputs)
        for step, word in enumerate(sent_other):
            ports = list(inputs_other[step + 1])
            ports[facing] = word
            inputs_other[step + 1] = tuple(ports)
        acc = activation.acc[target_row][target_col]
        return self._compare(activation, target_row, target_col, target,
                             self._replay(activation, target_row, target_col),
                             replay_operands(target, inputs_other, acc), protected)

    def _compare(self, activation, row, col, config, events, events_other, protected):
        """Sum index that a changed replay shows at, or None."""
        if events == events_other:
            return None
        sums = self._activation_sums(activation, row, col)
        if egress_values(events) != [self.sums[index][3] for index in sums]:
            raise ModelError(f'trace: replay of PE ({row},{col}) differs from the model')
        last_sum = self._activation_sums(activation)
        fallback = last_sum[-1] if last_sum else None
        first = next(index for index, (event, other) in enumerate(
            zip(events + [None], events_other + [None])) if event != other)
        event = events[first] if first < len(events) else None
        other = events_other[first] if first < len(events_other) else None
        if other is not None and other[1] == 'pair' and (event is None or other[0] <= event[0]):
            return fallback
        done = len(egress_values(events[:first]))
        if (event is not None and other is not None and event[0] == other[0]
                and event[1] == other[1] == 'sum' and event[3] and other[3]):
            return sums[done]
        same_words = [event[:3] for event in events] == [event[:3] for event in events_other]
        if not same_words and self._feeds_back(
                activation, self._sum_outputs(activation, row, col), protected):
            return None
        values, values_other = egress_values(events), egress_values(events_other)
        if values == values_other:
            return None
        split = next(index for index, (value, other_value) in enumerate(
            zip(values + [None], values_other + [None])) if value != other_value)
        return sums[split] if split < len(sums) else fallback

    def _sum_outputs(self, activation, row, col):
        config = self.load_config[activation.load][row][col]
        return [(row, col, port) for port, source in enumerate(config.outputs())
                if source == SRC_SUM]

    def _feeds_back(self, activation, outputs, protected):
        """True if a word changed on one of the outputs can reach an input of
        a protected PE, forwarded or as part of a sum, in the active slot."""
        todo = list(outputs)
        seen = set()
        while todo:
            pe_row, pe_col, port = todo.pop()
            if not has_neighbour(pe_row, pe_col, port):
                continue
            next_row = pe_row + (-1, 0, 1, 0)[port]
            next_col = pe_col + (0, 1, 0, -1)[port]
            facing = (port + 2) % 4
            if (next_row, next_col, facing) in seen:
                continue
            seen.add((next_row, next_col, facing))
            if (next_row, next_col) in protected:
                return True
            if self.pe_slot_at(activation, next_row, next_col) is None:
                continue
            config = self.load_config[activation.load][next_row][next_col]
            todo += [(next_row, next_col, out_port)
                     for out_port, source in enumerate(config.outputs())
                     if source == facing + 1]
            if config.fma_en and (config.opa_port == facing
                                  or (not config.opb_imm and config.opb_port == facing)):
                todo += self._sum_outputs(activation, next_row, next_col)
        return False

    def _activation_sums(self, activation, row=None, col=None):
        """Indexes of the egress sums made during the activation."""
        if activation.first not in self._sum_cache:
            steps = self._sum_steps
            indexes = range(bisect_right(steps, activation.first),
                            bisect_right(steps, activation.end))
            by_pe = {None: list(indexes)}
            for index in indexes:
                by_pe.setdefault(self.sums[index][1:3], []).append(index)
            self._sum_cache[activation.first] = by_pe
        by_pe = self._sum_cache[activation.first]
        return by_pe[None] if row is None else by_pe.get((row, col), [])


# Routing and operand-select classes
#
# Named <field>_<value>_s<slot> and credited to the PE whose configuration
# holds the value:
#   out_n_0_s2 .. out_w_7_s2   source code of an output that has a neighbour
#   last_keep_e_1_s0           one last_keep bit of such an output
#   result_en_0_s4
#   opa_w_upper_s1             operand A's port and half
#   opb_s_lower_s3, opb_imm_s0 operand B's port and half, or the immediate
# Codes and ports that name an input without a neighbour act as off and are
# not classes of that PE.
#
# A value is credited only if every value of the field with another meaning
# would change what the bench checks. We replay the PE that the field feeds
# (the PE itself for operand fields, the neighbour for output fields) on the
# inputs recorded while the load is active, once as configured and once with
# the other value. The other value counts as shown when the replay raises a
# pairing error, or gives a sum of another value in the same step, or gives
# another sequence of sums for the egress where no changed word can come back
# into an input of the sender or the replayed PE. Each class is credited once,
# on a sum of the load's activation, and only for loads that are activated
# once. A case whose own run has a pairing error, an overrun or a reset
# credits none.

PORT_NAMES = 'nesw'
OUT_FIELDS = ('out_n', 'out_e', 'out_s', 'out_w')
HALF_NAMES = {True: 'upper', False: 'lower'}
REPLAY_TAIL = 8


def has_neighbour(row, col, port):
    return ((row > 0, col < PE_COLS - 1, row < PE_ROWS - 1, col > 0)[port])


def input_usable(row, col, port):
    """Inputs without a neighbour carry nothing, apart from column 0's west
    input, which carries the lanes."""
    return port == WEST or has_neighbour(row, col, port)


def out_meaning(row, col, code):
    if SRC_NORTH <= code <= SRC_WEST:
        return code if input_usable(row, col, code - 1) else 0
    return SRC_SUM if code == SRC_SUM else 0


def route_values(row, col):
    """(field, value) pairs that PE (row, col) can use."""
    values = []
    for port in range(4):
        if not has_neighbour(row, col, port):
            continue
        values += [(OUT_FIELDS[port], code) for code in range(8)
                   if code in (0, 6, 7) or out_meaning(row, col, code)]
        values += [(f'last_keep_{PORT_NAMES[port]}', bit) for bit in (0, 1)]
    values += [('result_en', 0), ('result_en', 1)]
    selects = [(port, upper) for port in range(4) if input_usable(row, col, port)
               for upper in (True, False)]
    values += [('opa', select) for select in selects]
    values += [('opb', select) for select in selects] + [('opb', 'imm')]
    return values


def route_class(field_name, value, slot):
    if field_name in ('opa', 'opb'):
        if value == 'imm':
            return f'opb_imm_s{slot}'
        port, upper = value
        return f'{field_name}_{PORT_NAMES[port]}_{HALF_NAMES[upper]}_s{slot}'
    return f'{field_name}_{int(value)}_s{slot}'


def route_classes(row, col, slot):
    return [route_class(name, value, slot) for name, value in route_values(row, col)]


def route_field_value(config, field_name):
    if field_name in OUT_FIELDS:
        return config.outputs()[OUT_FIELDS.index(field_name)]
    if field_name.startswith('last_keep_'):
        return (config.last_keep >> PORT_NAMES.index(field_name[-1])) & 1
    if field_name == 'result_en':
        return int(config.result_en)
    if field_name == 'opa':
        return (config.opa_port, config.opa_upper)
    return 'imm' if config.opb_imm else (config.opb_port, config.opb_upper)


def with_value(config, field_name, value):
    if field_name in OUT_FIELDS:
        return replace(config, **{field_name: value})
    if field_name.startswith('last_keep_'):
        bit = 1 << PORT_NAMES.index(field_name[-1])
        return replace(config, last_keep=(config.last_keep & ~bit) | (bit if value else 0))
    if field_name == 'result_en':
        return replace(config, result_en=bool(value))
    if field_name == 'opa':
        return replace(config, opa_port=value[0], opa_upper=value[1])
    if value == 'imm':
        return replace(config, opb_imm=True)
    return replace(config, opb_imm=False, opb_port=value[0], opb_upper=value[1])


def other_values(row, col, field_name, value):
    """One value for each other meaning of the field at PE (row, col)."""
    if field_name in OUT_FIELDS:
        meaning = out_meaning(row, col, value)
        return [code for code in range(6) if out_meaning(row, col, code) == code
                and code != meaning]
    if field_name.startswith('last_keep_') or field_name == 'result_en':
        return [1 - value]
    return [other for name, other in route_values(row, col)
            if name == field_name and other != value]


def parse_route_class(name):
    """(field, value, slot) of a routing class name, or None."""
    head, _, slot = name.rpartition('_s')
    if not slot.isdigit():
        return None
    parts = head.split('_')
    if head.startswith('out_') and len(parts) == 3 and parts[1] in PORT_NAMES \
            and parts[2].isdigit() and len(parts[1]) == 1:
        return f'out_{parts[1]}', int(parts[2]), int(slot)
    if head.startswith('last_keep_') and len(parts) == 4 and parts[2] in PORT_NAMES \
            and parts[3] in ('0', '1') and len(parts[2]) == 1:
        return f'last_keep_{parts[2]}', int(parts[3]), int(slot)
    if head in ('result_en_0', 'result_en_1'):
        return 'result_en', int(parts[2]), int(slot)
    if head == 'opb_imm':
        return 'opb', 'imm', int(slot)
    if parts[0] in ('opa', 'opb') and len(parts) == 3 and len(parts[1]) == 1 \
            and parts[1] in PORT_NAMES and parts[2] in ('upper', 'lower'):
        return parts[0], (PORT_NAMES.index(parts[1]), parts[2] == 'upper'), int(slot)
    return None


def output_word(config, port, inputs, sum_word):
    """The word an output register takes, as the model's switch makes it."""
    source = config.outputs()[port]
    if SRC_NORTH <= source <= SRC_WEST:
        word = inputs[source - 1]
        if word is not None:
            word = (word[0] & (config.last_keep >> port) & 1, word[1])
        return word
    return sum_word if source == SRC_SUM else None


def replay_operands(config, inputs, acc):
    """Pairing errors and finished sums of one PE fed with the given input
    words, as (step, 'pair') and (step, 'sum', value, result_en)."""
    events = []
    port_a, delay_a = config.opa_port, config.opa_delay
    shift_a = 16 if config.opa_upper else 0
    port_b, delay_b = config.opb_port, config.opb_delay
    shift_b = 16 if config.opb_upper else 0
    immediate = (0, config.imm) if config.opb_imm else None
    line_a, line_b = [None] * 3, [None] * 3
    for step, ports in enumerate(inputs):
        word = ports[port_a]
        operand_a = None if word is None else (word[0], (word[1] >> shift_a) & 0xFFFF)
        if delay_a:
            line_a, operand_a = [operand_a, line_a[0], line_a[1]], line_a[delay_a - 1]
        if immediate:
            operand_b = immediate
        else:
            word = ports[port_b]
            operand_b = None if word is None else (word[0], (word[1] >> shift_b) & 0xFFFF)
            if delay_b:
                line_b, operand_b = [operand_b, line_b[0], line_b[1]], line_b[delay_b - 1]
        if not config.fma_en:
            continue
        if operand_a is not None and operand_b is not None:
            last = (operand_a[0], operand_b[0], operand_a[0] | operand_b[0], 0)[config.last_mode]
            acc = fp32_add(acc, bf16_mul(operand_a[1], operand_b[1], config.negate))
            if last:
                events.append((step + 2, 'sum', acc, config.result_en))
                acc = 0
        elif not immediate and (operand_a is not None or operand_b is not None):
            events.append((step, 'pair'))
    return sorted(events, key=lambda event: event[0])


def egress_values(events):
    return [event[2] for event in events if event[1] == 'sum' and event[3]]


@dataclass
class Activation:
    """The steps in which one loaded slot is the active context."""
    slot: int
    load: int
    first: int                  # index into TracedCluster.link_steps
    end: int = None
    acc: list = None            # accumulators of the slot at the swap


def run_traced(events, num_contexts, timing=None):
    return run_events(events, num_contexts, timing, cluster_class=TracedCluster)


# Expected-file lines

def coverage(cluster):
    """Credits per (row, col, class) over every sum at the egress."""
    counts = {}
    for index in range(len(cluster.sums)):
        for credit in cluster.credits(index):
            counts[credit] = counts.get(credit, 0) + 1
    return counts


def uncredited(cluster, declared):
    counts = coverage(cluster)
    return [pair for pair in declared if not counts.get(tuple(pair))]


def declared_pairs(lines):
    """(row, col, class) of the K lines among expected-file lines."""
    pairs = []
    for line in lines:
        fields = line.split()
        if not fields or fields[0] != 'K':
            continue
        if len(fields) != 4 or not fields[1].isdigit() or not fields[2].isdigit():
            raise ModelError(f'unreadable line: {line}')
        pairs.append((int(fields[1]), int(fields[2]), fields[3]))
    return pairs


def reach_lines(events, num_contexts, declared, plain):
    """The expected lines with the K lines of a case that declares classes
    and T lines after each R line. Without declarations they stay as given."""
    plain = list(plain)
    if not declared:
        return plain
    cluster = run_traced(events, num_contexts)
    if expect_lines(cluster) != plain:
        raise ModelError('the traced model gives other expected lines than the model')
    credited = {credit for credits in cluster.prove_routes(declared).values() for credit in credits}
    unproven = [(row, col, name) for row, col, name in declared
                if parse_route_class(name) is not None and (row, col, name) not in credited]
    if unproven:
        row, col, name = unproven[0]
        raise ModelError(f'{len(unproven)} declared routing classes are not credited, '
                         f'the first is {name} of PE ({row},{col})')
    lines = [f'K {row} {col} {name}' for row, col, name in declared]
    index = 0
    for line in plain:
        lines.append(line)
        if line.startswith('R '):
            lines += [f'T {row} {col} {name}' for row, col, name in cluster.credits(index)]
            index += 1
    return lines
