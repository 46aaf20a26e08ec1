"""Arithmetic, resume and routing classes of the PEs, decided on the model's own values."""

from dataclasses import dataclass, field
from fractions import Fraction

from model.cgra_fp import bf16_flush, fp32_is_nan
from model.cgra_model import (
    EAST, IDLE_PE, NORTH, PE_COLS, PE_ROWS, SOUTH, SRC_NORTH, SRC_SUM, SRC_WEST,
    WEST, Cluster, ModelError, expect_lines, run_events)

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
FMA_CLASSES = ACCUMULATE_CLASSES + PRODUCT_CLASSES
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

    def _load(self, library_set, slot, mask):
        super()._load(library_set, slot, mask)
        for key in [key for key in self.open if key[2] == slot]:
            del self.open[key]

    def _swap(self, slot):
        super()._swap(slot)
        for (row, col, old_slot), reduction in self.open.items():
            reduction.held.append(self.acc[old_slot][row][col])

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

        super().step(lanes)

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
        return self.sum_reductions[index].credits()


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
    lines = [f'K {row} {col} {name}' for row, col, name in declared]
    index = 0
    for line in plain:
        lines.append(line)
        if line.startswith('R '):
            lines += [f'T {row} {col} {name}' for row, col, name in cluster.credits(index)]
            index += 1
    return lines
