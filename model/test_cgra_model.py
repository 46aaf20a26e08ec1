"""Unit tests of the cluster model against hand-worked examples."""

import tempfile
import unittest
from pathlib import Path

from model.cgra_model import (
    LAST_B, NORTH, OPERANDS, OPERANDS_LAST, SOUTH, SRC_SUM, SRC_WEST, WEST,
    Cluster, IDLE_PE, ModelError, PeConfig,
    Timing, command_tdata, expect_lines, library_write_beats, load_tdata,
    operand_tdata, read_stim, run_events, set_configs, set_words, swap_tdata)

KEEP_ALL = 0xF


def pass_east(**fields):
    return PeConfig(out_e=SRC_WEST, last_keep=KEEP_ALL, **fields)


def times_imm(imm, upper=True, **fields):
    return pass_east(opa_port=WEST, opa_upper=upper, opb_imm=True, imm=imm,
                     fma_en=True, result_en=True, **fields)


def grid(default=IDLE_PE):
    return [[default] * 8 for _ in range(4)]


def start(configs, mask=0xFF, library_set=0, slot=0, contexts=4, timing=None):
    cluster = Cluster(contexts, timing)
    for beat in library_write_beats(24 * library_set, set_words(configs)):
        cluster.beat(*beat)
    cluster.beat(3, 1, load_tdata(library_set, slot, mask))
    cluster.beat(3, 1, swap_tdata(slot))
    return cluster


def send(cluster, lane_values, ending=True):
    for index, lanes in enumerate(lane_values):
        last = int(index == len(lane_values) - 1)
        cluster.beat(OPERANDS_LAST if ending else OPERANDS, last,
                     operand_tdata(lanes))


class ConfigTest(unittest.TestCase):

    def test_field_positions(self):
        def bits(**fields):
            fields.setdefault('opa_port', NORTH)
            fields.setdefault('opb_port', NORTH)
            return PeConfig(**fields).encode()
        self.assertEqual(bits(), 0)
        self.assertEqual(bits(fma_en=True), 1 << 23)
        self.assertEqual(bits(opa_port=3, opa_upper=True), 0b111 << 12)
        self.assertEqual(bits(opb_port=2, opb_delay=3), (2 << 18) | (3 << 20))
        self.assertEqual(bits(out_w=SRC_SUM), 5 << 9)
        self.assertEqual(bits(last_mode=LAST_B, last_keep=0b0010),
                         (1 << 26) | (1 << 29))
        self.assertEqual(bits(imm=0xBEEF), 0xBEEF << 32)

    def test_round_trip(self):
        config = PeConfig(out_n=3, out_e=5, out_s=1, out_w=7, opa_port=NORTH,
                          opa_upper=True, opa_delay=2, opb_port=SOUTH,
                          opb_delay=1, opb_imm=False, fma_en=True, negate=True,
                          result_en=True, last_mode=2, last_keep=9, imm=0x1234)
        self.assertEqual(PeConfig.decode(config.encode()), config)

    def test_set_layout(self):
        configs = [[(row << 44) | (col << 40) | 0x0000ABCD0000 | row * 8 + col
                    for col in range(8)] for row in range(4)]
        words = set_words(configs)
        # Word 3k+i holds slice i of column k, row r in bits 16r+15..16r
        self.assertEqual((words[3 * 5 + 0] >> 32) & 0xFFFF, 2 * 8 + 5)
        self.assertEqual((words[3 * 5 + 1] >> 48) & 0xFFFF, 0xABCD)
        self.assertEqual((words[3 * 6 + 2] >> 16) & 0xFFFF, (1 << 12) | (6 << 8))
        self.assertEqual(set_configs(words), configs)


class ArrayTest(unittest.TestCase):

    def test_hand_sum_and_latency(self):
        configs = grid()
        configs[0][0] = times_imm(0x4000)          # operand * 2.0
        cluster = start(configs)
        first_step = cluster.steps
        # 1.0 and 3.0 in the upper half of lane 0: 2 + 6 = 8
        send(cluster, [(0x3F800000, 0, 0, 0), (0x40400000, 0, 0, 0)])
        cluster.drain()
        self.assertEqual(cluster.sums_by_pe(), {(0, 0): [0x41000000]})
        # Last beat accepted at step first+2, sum leaves column 7 eleven later
        self.assertEqual(cluster.sums[0][0], first_step + 2 + 11)
        self.assertEqual(cluster.products, 2)

    def test_halves_negate_and_columns(self):
        configs = grid(pass_east())
        configs[2][3] = times_imm(0x3F80, upper=False, negate=True)
        configs[2][6] = times_imm(0x4040)
        cluster = start(configs)
        # lane 2: upper 1.5, lower 0.5
        send(cluster, [(0, 0, 0x3FC03F00, 0)])
        cluster.drain()
        self.assertEqual(cluster.sums_by_pe(),
                         {(2, 3): [0xBF000000], (2, 6): [0x40900000]})

    def test_mask_blocks_tiles(self):
        configs = grid(times_imm(0x3F80))
        cluster = start(configs, mask=0x01)
        send(cluster, [(0x40000000,) * 4])
        cluster.drain()
        self.assertEqual(sorted(cluster.sums_by_pe()),
                         [(0, 0), (0, 1), (1, 0), (1, 1)])

    def test_turn_with_delay(self):
        # (1,0) sends lane 1 north into (0,0)'s south input, one hop; lane 0
        # reaches (0,0) directly, so A needs one step of delay.
        configs = grid()
        configs[1][0] = PeConfig(out_n=SRC_WEST, last_keep=KEEP_ALL)
        configs[0][0] = PeConfig(opa_port=WEST, opa_upper=True, opa_delay=1,
                                 opb_port=SOUTH, opb_upper=True,
                                 fma_en=True, result_en=True, last_mode=LAST_B)
        cluster = start(configs)
        send(cluster, [(0x40000000, 0x40400000, 0, 0), (0x3F800000, 0xBF800000, 0, 0)])
        cluster.drain()
        self.assertEqual(cluster.flags['pair_error'], 0)
        self.assertEqual(cluster.sums_by_pe(), {(0, 0): [0x40A00000]})   # 6 - 1

    def test_last_keep_clears_last(self):
        # (0,0) passes lane 0 south; (1,0) ends on B, which comes from it
        for keep, expected in ((0b1011, {}), (0b1111, {(1, 0): [0x40000000]})):
            configs = grid()
            configs[0][0] = PeConfig(out_s=SRC_WEST, last_keep=keep)
            configs[1][0] = PeConfig(opa_port=WEST, opa_upper=True, opa_delay=1,
                                     opb_port=NORTH, opb_upper=True,
                                     fma_en=True, result_en=True,
                                     last_mode=LAST_B)
            cluster = start(configs)
            send(cluster, [(0x3F800000, 0x40000000, 0, 0)])
            cluster.drain()
            self.assertEqual(cluster.sums_by_pe(), expected)

    def test_pair_error(self):
        configs = grid()
        configs[0][0] = PeConfig(opa_port=WEST, opb_port=NORTH, fma_en=True,
                                 result_en=True)
        cluster = start(configs)
        send(cluster, [(0x3F800000, 0, 0, 0)])
        cluster.drain()
        self.assertEqual(cluster.flags['pair_error'], 1)
        self.assertEqual(cluster.sums, [])

    def test_sum_output_feeds_neighbour(self):
        configs = grid()
        configs[0][0] = times_imm(0x4000)
        configs[0][0].out_e = SRC_SUM
        configs[0][1] = times_imm(0x3F00)          # sum * 0.5
        for timing in (Timing(), Timing(sum_out_early=True), Timing(pending_late=True)):
            cluster = start(configs, timing=timing)
            send(cluster, [(0x40400000, 0, 0, 0)] * 2)
            cluster.drain()
            self.assertEqual(cluster.sums_by_pe(),
                             {(0, 0): [0x41400000], (0, 1): [0x40C00000]})

    def _row_of_reductions(self, length, count):
        configs = grid()
        configs[0] = [times_imm(0x3F80 + col) for col in range(8)]
        cluster = start(configs)
        for _ in range(count):
            send(cluster, [(0x3F800000, 0, 0, 0)] * length)
        cluster.drain()
        return cluster

    def test_eight_products_never_overrun(self):
        cluster = self._row_of_reductions(8, 6)
        self.assertEqual(cluster.overruns, 0)
        self.assertEqual(len(cluster.sums), 48)

    def test_seven_products_overrun_at_column_7(self):
        # Worked by hand: column j inserts its first sum 2j+1 steps after
        # column 0's reduction ends, and column 7 gets its second sum one
        # step before its first has left.
        cluster = self._row_of_reductions(7, 2)
        self.assertEqual(cluster.overruns, 1)
        self.assertEqual(cluster.overrun_events[0][1:], (0, 7))
        self.assertEqual(len(cluster.sums_by_pe()[(0, 7)]), 1)
        self.assertEqual(len(cluster.sums_by_pe()[(0, 6)]), 2)

    def test_suspend_and_resume(self):
        configs_a = grid(times_imm(0x3F80))
        configs_b = grid(times_imm(0x4000))
        cluster = Cluster()
        for beat in library_write_beats(0, set_words(configs_a) + set_words(configs_b)):
            cluster.beat(*beat)
        cluster.beat(3, 1, load_tdata(0, 3, 0xFF))
        cluster.beat(3, 1, load_tdata(1, 1, 0xFF))
        cluster.beat(3, 1, swap_tdata(3))
        send(cluster, [(0x3F800000,) * 4] * 3, ending=False)
        cluster.beat(3, 1, swap_tdata(1))
        send(cluster, [(0x3F800000,) * 4])
        cluster.beat(3, 1, swap_tdata(3))
        send(cluster, [(0x3F800000,) * 4])
        cluster.drain()
        sums = cluster.sums_by_pe()
        self.assertEqual(sums[(2, 5)], [0x40000000, 0x40800000])   # 2, then 1+1+1+1

    def test_bad_commands(self):
        cluster = start(grid(times_imm(0x3F80)), slot=2)
        for tdata in (command_tdata(6, 0, 2), command_tdata(1, 21, 1),
                      command_tdata(2, 0, 4), swap_tdata(1)):
            cluster.beat(3, 1, tdata)
        self.assertEqual(cluster.dropped_packets, 4)
        self.assertEqual(cluster.flags['refused_load'], 0)
        cluster.beat(3, 1, load_tdata(0, 2, 0xFF))
        self.assertEqual(cluster.flags['refused_load'], 1)
        cluster.beat(3, 0, swap_tdata(2))
        cluster.beat(3, 1, swap_tdata(2))
        self.assertEqual(cluster.dropped_packets, 6)

    def test_odd_address_drops_write(self):
        cluster = Cluster()
        for beat in library_write_beats(0, [1, 2]):
            cluster.beat(*beat)
        beats = library_write_beats(0, [7, 8])
        cluster.beat(beats[0][0], 0, 1)
        cluster.beat(*beats[1])
        self.assertEqual(cluster.library[:3], [1, 2, None])
        self.assertEqual(cluster.flags['bad_packet'], 1)

    def test_unwritten_set_is_an_error(self):
        cluster = Cluster()
        with self.assertRaises(ModelError):
            cluster.beat(3, 1, load_tdata(4, 0, 0xFF))


class ResetTest(unittest.TestCase):

    def test_reset_keeps_the_library_only(self):
        configs = grid(times_imm(0x4000))
        cluster = start(configs, slot=1)
        cluster.beat(3, 1, load_tdata(0, 1, 0xFF))
        send(cluster, [(0x3F800000,) * 4])
        cluster.drain()
        before = cluster.sums_by_pe()
        self.assertEqual(cluster.flags['refused_load'], 1)
        cluster.reset()
        self.assertEqual(set(cluster.flags.values()), {0})
        self.assertIsNone(cluster.active_slot)

        # Slot 1 must be loaded again before a swap can reach it
        cluster.beat(3, 1, swap_tdata(1))
        self.assertEqual(cluster.dropped_packets, 2)
        cluster.beat(3, 1, load_tdata(0, 1, 0xFF))
        cluster.beat(3, 1, swap_tdata(1))
        send(cluster, [(0x3F800000,) * 4])
        cluster.drain()
        self.assertEqual(cluster.flags['refused_load'], 0)
        self.assertEqual(cluster.sums_by_pe(), {key: value * 2 for key, value in before.items()})

    def test_reset_needs_a_drained_array(self):
        cluster = start(grid(times_imm(0x4000)))
        send(cluster, [(0x3F800000,) * 4])
        with self.assertRaises(ModelError):
            cluster.reset()

    def test_overrun_count_restarts(self):
        configs = grid()
        configs[0] = [times_imm(0x3F80 + col) for col in range(8)]
        cluster = start(configs)
        send(cluster, [(0x3F800000, 0, 0, 0)] * 7)
        send(cluster, [(0x3F800000, 0, 0, 0)] * 7)
        cluster.drain()
        self.assertEqual(cluster.flags['overrun_count'], 1)
        cluster.reset()
        self.assertEqual(cluster.flags['overrun_count'], 0)


class StatusLineTest(unittest.TestCase):

    def events(self):
        configs = grid()
        configs[0][0] = times_imm(0x4000)
        events = [('B',) + beat for beat in library_write_beats(0, set_words(configs))]
        events += [('B', 3, 1, load_tdata(0, 0, 0xFF)), ('B', 3, 1, swap_tdata(0)),
                   ('B', OPERANDS_LAST, 1, operand_tdata((0x3F800000, 0, 0, 0))),
                   ('S',), ('B', 3, 1, swap_tdata(7)), ('S',), ('R',), ('S',)]
        return events

    def test_status_blocks_follow_their_sums(self):
        lines = expect_lines(run_events(self.events()))
        self.assertEqual(lines[:4], ['R 0 0 40000000', 'S 0 0 0 0 0', 'S 1 0 0 0 0',
                                     'S 0 0 0 0 0'])
        self.assertIn('F bad_packet 0', lines)

    def test_reset_must_follow_a_status_check(self):
        events = self.events()
        del events[-3]
        with self.assertRaises(ModelError):
            run_events(events)

    def test_stimulus_lines(self):
        with tempfile.TemporaryDirectory() as folder:
            path = Path(folder) / 'stim.txt'
            path.write_text('S\nR\n')
            self.assertEqual(read_stim(path), [('S',), ('R',)])
            path.write_text('R 1\n')
            with self.assertRaises(ModelError):
                read_stim(path)


if __name__ == '__main__':
    unittest.main()
