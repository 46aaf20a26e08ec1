"""Step-level model of the whole cluster, from accepted beats to egress sums."""

import sys
from dataclasses import dataclass

from model.cgra_fp import bf16_mul, fp32_add

PE_ROWS = 4
PE_COLS = 8
TILE_COLS = 4
LIB_WORDS = 512
LIB_SETS = 21
SET_WORDS = 24
DEFAULT_CONTEXTS = 4
OVERRUN_COUNT_MAX = 255

# Packet types
OPERANDS_LAST = 0
OPERANDS = 1
LIBRARY_WRITE = 2
COMMAND = 3

# Command opcodes
OP_LOAD = 1
OP_SWAP = 2

# Ports, in the order of the output fields and last_keep bits
NORTH, EAST, SOUTH, WEST = 0, 1, 2, 3

# Output sources
SRC_OFF = 0
SRC_NORTH = 1
SRC_EAST = 2
SRC_SOUTH = 3
SRC_WEST = 4
SRC_SUM = 5

# Reduction end
LAST_A = 0
LAST_B = 1
LAST_EITHER = 2
LAST_NEVER = 3

FLAG_NAMES = ('bad_packet', 'refused_load', 'overrun', 'pair_error',
              'overrun_count')

# Rising edges after the one that samples mbist_start at which the ingress
# can still take a beat, and how many of them a command beat uses
MBIST_OPEN_EDGES = 2
COMMAND_EDGES = 2


class ModelError(Exception):
    """The input breaks a rule of the interface or cannot be modelled."""


def tile_of(row, col):
    return TILE_COLS * (row // 2) + col // 2


# Configuration word

@dataclass
class PeConfig:
    out_n: int = SRC_OFF
    out_e: int = SRC_OFF
    out_s: int = SRC_OFF
    out_w: int = SRC_OFF
    opa_port: int = WEST
    opa_upper: bool = False
    opa_delay: int = 0
    opb_port: int = WEST
    opb_upper: bool = False
    opb_delay: int = 0
    opb_imm: bool = False
    fma_en: bool = False
    negate: bool = False
    result_en: bool = False
    last_mode: int = LAST_A
    last_keep: int = 0
    imm: int = 0

    def outputs(self):
        return (self.out_n, self.out_e, self.out_s, self.out_w)

    def encode(self):
        for name, value, limit in (
                ('out_n', self.out_n, 8), ('out_e', self.out_e, 8),
                ('out_s', self.out_s, 8), ('out_w', self.out_w, 8),
                ('opa_port', self.opa_port, 4), ('opb_port', self.opb_port, 4),
                ('opa_delay', self.opa_delay, 4),
                ('opb_delay', self.opb_delay, 4),
                ('last_mode', self.last_mode, 4),
                ('last_keep', self.last_keep, 16), ('imm', self.imm, 1 << 16)):
            if not 0 <= value < limit:
                raise ModelError(f'configuration field {name} = {value} out of range')
        return (self.out_n
                | self.out_e << 3
                | self.out_s << 6
                | self.out_w << 9
                | int(self.opa_upper) << 12
                | self.opa_port << 13
                | self.opa_delay << 15
                | int(self.opb_upper) << 17
                | self.opb_port << 18
                | self.opb_delay << 20
                | int(self.opb_imm) << 22
                | int(self.fma_en) << 23
                | int(self.negate) << 24
                | int(self.result_en) << 25
                | self.last_mode << 26
                | self.last_keep << 28
                | self.imm << 32)

    @classmethod
    def decode(cls, bits):
        return cls(
            out_n=bits & 7,
            out_e=(bits >> 3) & 7,
            out_s=(bits >> 6) & 7,
            out_w=(bits >> 9) & 7,
            opa_upper=bool((bits >> 12) & 1),
            opa_port=(bits >> 13) & 3,
            opa_delay=(bits >> 15) & 3,
            opb_upper=bool((bits >> 17) & 1),
            opb_port=(bits >> 18) & 3,
            opb_delay=(bits >> 20) & 3,
            opb_imm=bool((bits >> 22) & 1),
            fma_en=bool((bits >> 23) & 1),
            negate=bool((bits >> 24) & 1),
            result_en=bool((bits >> 25) & 1),
            last_mode=(bits >> 26) & 3,
            last_keep=(bits >> 28) & 0xF,
            imm=(bits >> 32) & 0xFFFF)


IDLE_PE = PeConfig()


def set_words(configs):
    """Library words of one set from a [row][col] grid of PeConfig or ints."""
    if len(configs) != PE_ROWS or any(len(row) != PE_COLS for row in configs):
        raise ModelError('a set needs a 4 by 8 grid of configurations')
    bits = [[cfg if isinstance(cfg, int) else cfg.encode() for cfg in row]
            for row in configs]
    words = []
    for col in range(PE_COLS):
        for part in range(3):
            word = 0
            for row in range(PE_ROWS):
                word |= ((bits[row][col] >> (16 * part)) & 0xFFFF) << (16 * row)
            words.append(word)
    return words


def set_configs(words):
    """Inverse of set_words: a [row][col] grid of 48-bit configurations."""
    grid = [[0] * PE_COLS for _ in range(PE_ROWS)]
    for col in range(PE_COLS):
        for part in range(3):
            word = words[3 * col + part]
            for row in range(PE_ROWS):
                grid[row][col] |= ((word >> (16 * row)) & 0xFFFF) << (16 * part)
    return grid


# Beat contents

def operand_tdata(lanes):
    if len(lanes) != PE_ROWS:
        raise ModelError('an operand beat has four lanes')
    data = 0
    for lane, value in enumerate(lanes):
        if not 0 <= value < 1 << 32:
            raise ModelError(f'lane value {value:#x} is not 32 bits')
        data |= value << (32 * lane)
    return data


def command_tdata(opcode, library_set=0, slot=0, mask=0, extra=0):
    return ((opcode & 0xF) | (library_set & 0x1F) << 8 | (slot & 0x7) << 16
            | (mask & 0xFF) << 24 | extra)


def load_tdata(library_set, slot, mask):
    return command_tdata(OP_LOAD, library_set, slot, mask)


def swap_tdata(slot):
    return command_tdata(OP_SWAP, 0, slot, 0)


def library_write_beats(address, words):
    """Beats (tuser, tlast, tdata) that write words from an even address."""
    if len(words) % 2:
        raise ModelError('a library write carries an even number of words')
    beats = [(LIBRARY_WRITE, int(not words), address & 0x1FF)]
    for index in range(0, len(words), 2):
        low, high = words[index], words[index + 1]
        last = int(index + 2 == len(words))
        beats.append((LIBRARY_WRITE, last, low | high << 64))
    return beats


# Array

@dataclass
class Timing:
    """Choices that shift every PE alike and so must not change any result.

    pending_late: the sum reaches the pending register one step after the
    accumulate stage instead of at the same edge.
    sum_out_early: an output set to the finished sum carries it from the
    edge of the accumulate stage instead of the next one.
    """
    pending_late: bool = False
    sum_out_early: bool = False


class Pe:
    __slots__ = ('out', 'delay_a', 'delay_b', 'stage1', 'stage2', 'finished',
                 'pending', 'result')

    def __init__(self):
        self.out = [None, None, None, None]
        self.delay_a = [None, None, None]
        self.delay_b = [None, None, None]
        self.stage1 = None
        self.stage2 = None
        self.finished = None
        self.pending = None
        self.result = None

    def drained(self):
        return (not any(self.out) and not any(self.delay_a)
                and not any(self.delay_b) and self.stage1 is None
                and self.stage2 is None and self.finished is None
                and self.pending is None and self.result is None)


def _half(word, upper):
    if word is None:
        return None
    last, data = word
    return last, (data >> 16) & 0xFFFF if upper else data & 0xFFFF


class Cluster:
    """The cluster after reset, driven by accepted beats and idle steps.

    Loads copy the library into the slot when the command is accepted, which
    is what the library-write interlock guarantees. A swap runs the array
    until nothing in it is valid before it switches, as the sequencer does.
    """

    def __init__(self, num_contexts=DEFAULT_CONTEXTS, timing=None):
        if not 2 <= num_contexts <= 6:
            raise ModelError('NUM_CONTEXTS must be 2 to 6')
        self.num_contexts = num_contexts
        self.timing = timing or Timing()

        # Library words not written since power-up are None
        self.library = [None] * LIB_WORDS

        # Slots
        self.slot_loaded = [False] * num_contexts
        self.slot_mask = [0] * num_contexts
        self.config = [[[IDLE_PE] * PE_COLS for _ in range(PE_ROWS)]
                       for _ in range(num_contexts)]
        self.acc = [[[0] * PE_COLS for _ in range(PE_ROWS)]
                    for _ in range(num_contexts)]
        self.active_slot = None
        self.pe_slot = [[None] * PE_COLS for _ in range(PE_ROWS)]

        # Array and injection register
        self.pes = [[Pe() for _ in range(PE_COLS)] for _ in range(PE_ROWS)]
        self.injection = [None] * PE_ROWS

        # Ingress packet state
        self.packet_type = None
        self.packet_index = 0
        self.packet_dropped = False
        self.write_address = 0

        self.flags = dict.fromkeys(FLAG_NAMES, 0)
        self.overruns = 0
        self.dropped_packets = 0
        self.steps = 0
        self.operand_beats = 0
        self.products = 0
        self.sums = []          # (step, row, col, value) in egress order
        self.overrun_events = []
        self.swap_steps = []
        self.memory_tests = 0
        self.drain_marks = []   # sums made before each drain event
        self.marks = []         # (sums made before it, line) of D and S events
        self.status_checks = []
        self.resets = 0
        self.log = []

    # Ingress

    def beat(self, tuser, tlast, tdata):
        """One accepted ingress beat."""
        if tuser not in (0, 1, 2, 3) or tlast not in (0, 1):
            raise ModelError(f'bad beat tuser={tuser} tlast={tlast}')
        if self.packet_type is None:
            self.packet_type = tuser
            self.packet_index = 0
            self.packet_dropped = False
        elif tuser != self.packet_type:
            raise ModelError('tuser changes within a packet')
        index = self.packet_index
        self.packet_index += 1

        if tuser in (OPERANDS_LAST, OPERANDS):
            last = tuser == OPERANDS_LAST and tlast == 1
            lanes = [(int(last), (tdata >> (32 * lane)) & 0xFFFFFFFF)
                     for lane in range(PE_ROWS)]
            self.operand_beats += 1
            self.step(lanes)
        elif tuser == LIBRARY_WRITE:
            self._library_beat(index, tdata)
            self.step()
        else:
            self._command_beat(index, tlast, tdata)

        if tlast:
            self.packet_type = None

    def _drop(self, reason):
        self.packet_dropped = True
        self.flags['bad_packet'] = 1
        self.dropped_packets += 1
        self.log.append(f'step {self.steps}: dropped, {reason}')

    def _library_beat(self, index, tdata):
        if self.packet_dropped:
            return
        if index == 0:
            address = tdata & 0x1FF
            if address & 1:
                self._drop(f'odd library address {address}')
                return
            self.write_address = address
            return
        for half in range(2):
            self.library[self.write_address] = (tdata >> (64 * half)) & ((1 << 64) - 1)
            self.write_address = (self.write_address + 1) % LIB_WORDS

    def _command_beat(self, index, tlast, tdata):
        if self.packet_dropped:
            self.step()
            return
        if not (index == 0 and tlast):
            self._drop('command packet with more than one beat')
            self.step()
            return

        opcode = tdata & 0xF
        library_set = (tdata >> 8) & 0x1F
        slot = (tdata >> 16) & 0x7
        mask = (tdata >> 24) & 0xFF
        if opcode not in (OP_LOAD, OP_SWAP):
            self._drop(f'reserved opcode {opcode}')
        elif slot >= self.num_contexts:
            self._drop(f'slot {slot} out of range')
        elif opcode == OP_LOAD and library_set >= LIB_SETS:
            self._drop(f'library set {library_set} out of range')
        elif opcode == OP_LOAD and slot == self.active_slot:
            self._drop(f'load into the active slot {slot}')
            self.flags['refused_load'] = 1
        elif opcode == OP_SWAP and not self.slot_loaded[slot]:
            self._drop(f'swap to slot {slot}, never loaded')
        elif opcode == OP_LOAD:
            self._load(library_set, slot, mask)
        else:
            self._swap(slot)
            return
        self.step()

    # Sequencer

    def _load(self, library_set, slot, mask):
        words = self.library[SET_WORDS * library_set:SET_WORDS * (library_set + 1)]
        if any(word is None for word in words):
            raise ModelError(f'load of set {library_set}, which was never written')
        grid = set_configs(words)
        for row in range(PE_ROWS):
            for col in range(PE_COLS):
                self.config[slot][row][col] = PeConfig.decode(grid[row][col])
                self.acc[slot][row][col] = 0
        self.slot_loaded[slot] = True
        self.slot_mask[slot] = mask
        self.log.append(f'step {self.steps}: load set {library_set} into slot '
                        f'{slot}, mask {mask:02x}')

    def _swap(self, slot):
        self.drain()
        self.swap_steps.append(self.steps)
        self.active_slot = slot
        mask = self.slot_mask[slot]
        for row in range(PE_ROWS):
            for col in range(PE_COLS):
                active = (mask >> tile_of(row, col)) & 1
                self.pe_slot[row][col] = slot if active else None
        self.log.append(f'step {self.steps}: swap to slot {slot}, mask {mask:02x}')

    def reset(self):
        """rst_n at its minimum length between two packets, with the array
        drained. The library and the slots' configurations stay, but no slot
        counts as loaded and none is active."""
        if not self.drained():
            raise ModelError('a reset with words in the array')
        self.slot_loaded = [False] * self.num_contexts
        self.slot_mask = [0] * self.num_contexts
        self.active_slot = None
        self.pe_slot = [[None] * PE_COLS for _ in range(PE_ROWS)]
        self.pes = [[Pe() for _ in range(PE_COLS)] for _ in range(PE_ROWS)]
        self.packet_type = None
        self.packet_index = 0
        self.packet_dropped = False
        self.flags = dict.fromkeys(FLAG_NAMES, 0)
        self.overruns = 0
        self.resets += 1
        self.log.append(f'step {self.steps}: reset')

    def status_check(self):
        self.drain()
        values = tuple(self.flags[name] for name in FLAG_NAMES)
        self.status_checks.append(values)
        self.marks.append((len(self.sums), 'S ' + ' '.join(str(value) for value in values)))

    def memory_test(self):
        """The memory test, once every load taken before it has read its set.

        The ingress takes no beat while it runs, which is long enough for the
        array to drain, and it leaves every library word zero."""
        if self.packet_type == LIBRARY_WRITE:
            raise ModelError('memory test inside a library write packet')
        self.drain()
        self.library = [0] * LIB_WORDS
        self.memory_tests += 1
        self.log.append(f'step {self.steps}: memory test')

    def drained(self):
        return (not any(self.injection)
                and all(pe.drained() for row in self.pes for pe in row))

    def drain(self, limit=1000):
        for _ in range(limit):
            if self.drained():
                return
            self.step()
        raise ModelError('the array never drains (a route loops back on itself)')

    def idle(self, count=1):
        for _ in range(count):
            self.step()

    # Array step

    def step(self, lanes=None):
        """Clock the array once; lanes is the beat entering the injection register."""
        pes = self.pes
        timing = self.timing

        # Inputs are the neighbours' output registers before the edge
        inputs = [[None] * PE_COLS for _ in range(PE_ROWS)]
        for row in range(PE_ROWS):
            for col in range(PE_COLS):
                north = pes[row - 1][col].out[SOUTH] if row > 0 else None
                east = pes[row][col + 1].out[WEST] if col < PE_COLS - 1 else None
                south = pes[row + 1][col].out[NORTH] if row < PE_ROWS - 1 else None
                west = pes[row][col - 1].out[EAST] if col > 0 else self.injection[row]
                inputs[row][col] = (north, east, south, west)
        results_before = [[pe.result for pe in row] for row in pes]

        for row in range(PE_ROWS):
            for col in range(PE_COLS):
                pe = pes[row][col]
                slot = self.pe_slot[row][col]
                config = self.config[slot][row][col] if slot is not None else IDLE_PE
                ports = inputs[row][col] if slot is not None else (None,) * 4

                # Accumulate stage
                finished_now = None
                if pe.stage2 is not None:
                    product, last, product_slot = pe.stage2
                    acc = self.acc[product_slot]
                    total = fp32_add(acc[row][col], product)
                    if last:
                        acc[row][col] = 0
                        finished_now = (total, self.config[product_slot][row][col].result_en)
                    else:
                        acc[row][col] = total

                # Switch outputs
                sum_word = finished_now if timing.sum_out_early else pe.finished
                outputs = []
                for port, source in enumerate(config.outputs()):
                    if SRC_NORTH <= source <= SRC_WEST:
                        word = ports[source - 1]
                        if word is not None:
                            keep = (config.last_keep >> port) & 1
                            word = (word[0] & keep, word[1])
                        outputs.append(word)
                    elif source == SRC_SUM and sum_word is not None:
                        outputs.append((1, sum_word[0]))
                    else:
                        outputs.append(None)

                # Operand select and delay lines
                word_a = _half(ports[config.opa_port], config.opa_upper)
                operand_a = word_a if config.opa_delay == 0 else pe.delay_a[config.opa_delay - 1]
                pe.delay_a = [word_a] + pe.delay_a[:2]
                if config.opb_imm:
                    operand_b = (0, config.imm)
                    pe.delay_b = [None, None, None]
                else:
                    word_b = _half(ports[config.opb_port], config.opb_upper)
                    operand_b = word_b if config.opb_delay == 0 else pe.delay_b[config.opb_delay - 1]
                    pe.delay_b = [word_b] + pe.delay_b[:2]

                # Product and operand stages
                pe.stage2 = None
                if pe.stage1 is not None:
                    a16, b16, last, negate, issue_slot = pe.stage1
                    pe.stage2 = (bf16_mul(a16, b16, negate), last, issue_slot)
                pe.stage1 = None
                if slot is not None and config.fma_en:
                    if operand_a is not None and operand_b is not None:
                        last_a, last_b = operand_a[0], operand_b[0]
                        last = {LAST_A: last_a, LAST_B: last_b,
                                LAST_EITHER: last_a | last_b,
                                LAST_NEVER: 0}[config.last_mode]
                        pe.stage1 = (operand_a[1], operand_b[1], last,
                                     config.negate, slot)
                        self.products += 1
                    elif not config.opb_imm and (operand_a is not None
                                                 or operand_b is not None):
                        if not self.flags['pair_error']:
                            self.log.append(f'step {self.steps}: pair error in '
                                            f'PE {row},{col}')
                        self.flags['pair_error'] = 1

                # Result path
                west_result = results_before[row][col - 1] if col > 0 else None
                if west_result is not None:
                    pe.result = (west_result[0] + 1, west_result[1])
                elif pe.pending is not None:
                    pe.result = (0, pe.pending)
                    pe.pending = None
                else:
                    pe.result = None

                # Pending register
                arriving = pe.finished if timing.pending_late else finished_now
                if arriving is not None and arriving[1]:
                    if pe.pending is not None:
                        self.overruns += 1
                        self.flags['overrun'] = 1
                        self.overrun_events.append((self.steps, row, col))
                    else:
                        pe.pending = arriving[0]

                pe.finished = finished_now
                pe.out = outputs

        self.injection = list(lanes) if lanes is not None else [None] * PE_ROWS
        self.flags['overrun_count'] = min(self.overruns, OVERRUN_COUNT_MAX)
        self.steps += 1

        # Egress
        for row in range(PE_ROWS):
            result = pes[row][PE_COLS - 1].result
            if result is not None:
                self.sums.append((self.steps, row, PE_COLS - 1 - result[0], result[1]))

    # Views

    def sums_by_pe(self, swaps=None):
        """Sums per PE; with swaps, only those made after that many swaps."""
        table = {}
        for step, row, col, value in self.sums:
            if swaps is not None:
                done = sum(1 for swap_step in self.swap_steps if swap_step < step)
                if done != swaps:
                    continue
            table.setdefault((row, col), []).append(value)
        return table


# Stimulus files

def read_stim(path):
    """Events of a stimulus file: ('B', tuser, tlast, tdata), ('G', n), ('D',),
    ('M',), ('S',) or ('R',)."""
    events = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith('#'):
                continue
            fields = text.split()
            try:
                if fields[0] == 'B' and len(fields) == 4:
                    if len(fields[3]) != 32:
                        raise ValueError('tdata needs 32 hex digits')
                    events.append(('B', int(fields[1]), int(fields[2]), int(fields[3], 16)))
                elif fields[0] == 'G' and len(fields) == 2:
                    events.append(('G', int(fields[1])))
                elif fields[0] in ('D', 'M', 'S', 'R') and len(fields) == 1:
                    events.append((fields[0],))
                else:
                    raise ValueError('unknown line')
            except ValueError as error:
                raise ModelError(f'{path}:{number}: {error}: {text}') from None
    return events


def run_events(events, num_contexts=DEFAULT_CONTEXTS, timing=None, cluster_class=None):
    """Runs the events from reset.

    After an M event the beats go on back to back, so the next beats fall on
    the edges at which the ingress can still take them. A load command taken
    there runs before the test and reads the library as it stood. An R event
    must follow an S event, which drains the array."""
    cluster = (cluster_class or Cluster)(num_contexts, timing)
    open_edges = None
    previous = None

    def edges_pass(count):
        nonlocal open_edges
        if open_edges is not None:
            open_edges -= count
            if open_edges <= 0:
                open_edges = None
                cluster.memory_test()

    for event in events:
        if event[0] == 'B':
            tuser = event[1]
            if (open_edges is not None and tuser == LIBRARY_WRITE
                    and cluster.packet_type is None):
                raise ModelError('a library write starts beside the memory test')
            cluster.beat(*event[1:])
            edges_pass(COMMAND_EDGES if tuser == COMMAND else 1)
        elif event[0] == 'G':
            edges_pass(event[1])
            cluster.idle(event[1])
        elif event[0] == 'D':
            if open_edges is not None:
                raise ModelError('a drain mark right behind a memory test start')
            cluster.drain()
            cluster.drain_marks.append(len(cluster.sums))
            cluster.marks.append((len(cluster.sums), 'D'))
        elif event[0] in ('S', 'R'):
            if open_edges is not None:
                raise ModelError('a status check or reset right behind a memory test start')
            if event[0] == 'S':
                cluster.status_check()
            elif previous != 'S':
                raise ModelError('a reset that does not follow a status check')
            else:
                cluster.reset()
        elif event[0] == 'M':
            if open_edges is not None:
                raise ModelError('a memory test start right behind another')
            if cluster.packet_type == LIBRARY_WRITE:
                raise ModelError('memory test inside a library write packet')
            open_edges = MBIST_OPEN_EDGES
        if event[0] != '#':
            previous = event[0]
    edges_pass(MBIST_OPEN_EDGES)
    cluster.drain()
    return cluster


def expect_lines(cluster):
    """Sums, drain marks, flags and counts in the expect.txt format."""
    lines = []
    marks = list(cluster.marks)
    for index, (_, row, col, value) in enumerate(cluster.sums):
        while marks and marks[0][0] == index:
            lines.append(marks.pop(0)[1])
        lines.append(f'R {row} {col} {value:08x}')
    lines += [line for _, line in marks]
    for name in FLAG_NAMES:
        lines.append(f'F {name} {cluster.flags[name]}')
    lines.append(f'C beats {cluster.operand_beats}')
    lines.append(f'C sums {len(cluster.sums)}')
    lines.append(f'C products {cluster.products}')
    return lines


def main(argv=None):
    import argparse
    parser = argparse.ArgumentParser(
        prog='python3 -m model.cgra_model',
        description='Run a stimulus file through the cluster model and print '
                    'the expected sums and status in the expect.txt format.')
    parser.add_argument('stim')
    parser.add_argument('--contexts', type=int, default=DEFAULT_CONTEXTS)
    parser.add_argument('--log', action='store_true',
                        help='also print loads, swaps and dropped packets')
    args = parser.parse_args(argv)

    cluster = run_events(read_stim(args.stim), args.contexts)
    for line in expect_lines(cluster):
        print(line)
    if args.log:
        for line in cluster.log:
            print(f'# {line}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
