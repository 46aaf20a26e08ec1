"""Unit tests of the class decisions and of the traced cluster."""

import unittest

from model.cgra_classes import (
    ALIGN_CLASSES, CLASSES, accumulate_classes, alignment_classes, declared_pairs,
    product_classes, reach_lines, run_traced, uncredited)
from model.cgra_model import (
    SRC_SUM, WEST, ModelError, PeConfig, expect_lines, read_stim, run_events)
from model.gen_cases import CASES_DIR, Case, case_base, empty_grid, pe, times_imm
from model.gen_reach import bf, case_reach_align, case_reach_uncredited, direct_classes
from model.cgra_classes import (
    coverage, other_values, parse_route_class, route_classes, with_value)
from model.cgra_model import NORTH, SOUTH, SRC_WEST

ONE = 0x3F800000
MINUS_ONE = 0xBF800000
INF = 0x7F800000
NEG_INF = 0xFF800000
NAN = 0x7FC00000
MAX = 0x7F7FFFFF


def fp32(value):
    return bf(value) << 16


class AccumulateTest(unittest.TestCase):

    def classes(self, acc, product, total):
        return accumulate_classes(acc, product, total)

    def test_cancel_zero(self):
        self.assertEqual(self.classes(ONE, MINUS_ONE, 0), {'cancel_zero'})
        self.assertNotIn('cancel_zero', self.classes(ONE, fp32(-0.5), fp32(0.5)))

    def test_round_up_exponent(self):
        self.assertEqual(self.classes(ONE, fp32(-2 ** -26), ONE), {'round_up_exponent'})
        # 1 - 2^-23 is held exactly, so nothing rounds
        self.assertEqual(self.classes(ONE, fp32(-2 ** -23), 0x3F7FFFFE), set())
        # an addition of the same values rounds too, but is no subtraction
        self.assertEqual(self.classes(ONE, fp32(2 ** -26), ONE), set())

    def test_carry_and_partial_cancellation(self):
        self.assertEqual(self.classes(0x3FFFFFFF, fp32(1.5 * 2 ** -24), 0x40000000),
                         {'round_up_carry'})
        self.assertEqual(self.classes(0x3FFFFFFF, fp32(2 ** -25), 0x3FFFFFFF), set())
        self.assertEqual(self.classes(ONE, fp32(-0.75), fp32(0.25)), {'cancel_partial'})
        # losing one leading bit is no partial cancellation
        self.assertEqual(self.classes(ONE, fp32(-0.5), fp32(0.5)), set())

    def test_ties(self):
        self.assertEqual(self.classes(ONE, fp32(2 ** -24), ONE), {'tie_even', 'tie_down'})
        self.assertEqual(self.classes(0x3F800001, fp32(2 ** -24), 0x3F800002),
                         {'tie_even', 'tie_up'})
        self.assertEqual(self.classes(ONE, fp32(2 ** -25), ONE), set())
        self.assertEqual(self.classes(ONE, fp32(-2 ** -25), ONE),
                         {'tie_even', 'tie_up', 'round_up_exponent'})

    def test_flushed_sum_and_negative_zero(self):
        self.assertEqual(self.classes(fp32(-1.5 * 2 ** -126), fp32(2 ** -126), 0x80000000),
                         {'sum_below_min_normal'})
        self.assertEqual(self.classes(0x80000000, 0x80000000, 0x80000000), {'negative_zero'})
        self.assertEqual(self.classes(0, 0x80000000, 0), set())

    def test_overflow_and_infinity(self):
        self.assertEqual(self.classes(MAX, fp32(2 ** 103), INF),
                         {'overflow', 'tie_even', 'tie_up', 'round_up_carry'})
        self.assertEqual(self.classes(MAX, fp32(2 ** 102), MAX), set())
        self.assertEqual(self.classes(ONE, NEG_INF, NEG_INF), {'infinity'})
        self.assertEqual(self.classes(INF, INF, INF), {'infinity'})

    def test_nan(self):
        self.assertEqual(self.classes(INF, NEG_INF, NAN), {'nan', 'nan_inf_minus_inf'})
        self.assertEqual(self.classes(ONE, NAN, NAN), {'nan'})
        self.assertEqual(self.classes(NAN, ONE, NAN), set())

    def test_disagreement_with_the_model_raises(self):
        with self.assertRaises(ModelError):
            self.classes(ONE, fp32(2 ** -24), 0x3F800001)
        with self.assertRaises(ModelError):
            self.classes(ONE, MINUS_ONE, 0x80000000)


class ProductTest(unittest.TestCase):

    def test_around_min_normal(self):
        self.assertEqual(product_classes(0x0080, 0x3F80), {'product_min_normal'})
        self.assertEqual(product_classes(0x2000, 0x2000), {'product_min_normal'})
        self.assertEqual(product_classes(0x1FC0, 0x1FC0), {'product_below_min_normal'})
        self.assertEqual(product_classes(0x9FFF, 0x1FFF), {'product_below_min_normal'})
        # 2^-128 lies more than one binade below
        self.assertEqual(product_classes(0x1F80, 0x1F80), set())
        self.assertEqual(product_classes(0x0081, 0x3F80), set())

    def test_overflow_and_nan(self):
        self.assertEqual(product_classes(0x7F00, 0x4000), {'product_overflow'})
        self.assertEqual(product_classes(0x7F7F, 0x3F80), set())
        self.assertEqual(product_classes(0x7F81, 0x3F80), {'nan_operand'})
        self.assertEqual(product_classes(0x7F80, 0x0041), {'nan_inf_times_zero'})
        self.assertEqual(product_classes(0x7F80, 0x3F80), set())


def one_set_case(grid, mask=0xFF):
    case = Case('trial', 1, [], jitter=False)
    case.write_set(0, grid)
    case.load(0, 0, mask)
    case.swap(0)
    return case


def lanes(upper, lower=0):
    return tuple(upper << 16 | lower for _ in range(4))


class TraceTest(unittest.TestCase):

    def credits(self, case):
        cluster = run_traced(case.events, 6)
        return cluster, [cluster.credits(index) for index in range(len(cluster.sums))]

    def test_traced_sums_are_the_model_sums(self):
        case = case_base()
        traced = run_traced(case.events, 6)
        self.assertEqual(expect_lines(traced), expect_lines(run_events(case.events, 6)))
        self.assertEqual(len(traced.sum_reductions), len(traced.sums))

    def test_traced_cases_with_turns_sums_and_overruns(self):
        # random_a feeds sums to neighbours, errors loses sums to overruns
        for name in ('random_a', 'errors', 'turns'):
            events = read_stim(CASES_DIR / name / 'stim.txt')
            self.assertEqual(expect_lines(run_traced(events, 6)),
                             expect_lines(run_events(events, 6)), name)

    def test_only_the_decisive_accumulate_counts(self):
        grid = empty_grid()
        grid[0][0] = times_imm(0x3F80)
        case = one_set_case(grid)
        case.packet([lanes(0x3F80), lanes(0xBF80), lanes(0x4000)])
        case.packet([lanes(0x3F80), lanes(0xBF80), lanes(0x0000)])
        _, credits = self.credits(case)
        self.assertEqual(credits, [[], [(0, 0, 'cancel_zero')]])

    def test_resumes(self):
        grid = empty_grid()
        grid[1][:2] = [pe(), pe()]
        grid[1][2] = times_imm(0x3F80)
        case = one_set_case(grid)
        case.write_set(1, empty_grid())
        case.load(1, 1, 0xFF)
        case.packet([lanes(0x3F80)], ending=False)
        case.swap(0)
        case.packet([lanes(0x3F80)])
        case.packet([lanes(0x4000)], ending=False)
        case.swap(1)
        case.swap(0)
        case.packet([lanes(0x3F80)])
        case.packet([lanes(0x0000)], ending=False)
        case.swap(0)
        case.packet([lanes(0x3F80)])
        _, credits = self.credits(case)
        self.assertEqual(credits, [[(1, 2, 'resume_one_swap')],
                                   [(1, 2, 'align_acc_larger_bit0_add'),
                                    (1, 2, 'resume_two_swaps')], []])

    def test_sum_sent_east(self):
        grid = empty_grid()
        grid[0][:3] = [pe() for _ in range(3)]
        grid[0][3] = times_imm(0x3F80, out_e=SRC_SUM)
        grid[0][4] = PeConfig(opa_port=WEST, opa_upper=True, opb_imm=True, imm=0x4000,
                              fma_en=True, result_en=True)
        case = one_set_case(grid)
        case.packet([lanes(0x3FC0), lanes(0x4000)])
        _, credits = self.credits(case)
        self.assertEqual(sorted(credits), [[(0, 3, 'align_product_larger_bit0_add')],
                                           [(0, 3, 'send_east')]])

    def test_sum_not_used_is_not_credited(self):
        # (0,3) sends its sum south to an idle PE, and (0,4) multiplies the
        # lane that (0,3) forwards
        grid = empty_grid()
        grid[0][:3] = [pe() for _ in range(3)]
        grid[0][3] = times_imm(0x3F80, out_s=SRC_SUM)
        grid[0][4] = times_imm(0x4000)
        case = one_set_case(grid)
        case.packet([lanes(0x3FC0), lanes(0x4000)])
        _, credits = self.credits(case)
        self.assertEqual(credits, [[(0, 3, 'align_product_larger_bit0_add')],
                                   [(0, 4, 'align_product_larger_bit0_add')]])


class ReachLinesTest(unittest.TestCase):

    def test_cases_without_declarations_keep_their_lines(self):
        case = case_base()
        plain = expect_lines(run_events(case.events, 6))
        self.assertEqual(reach_lines(case.events, 6, (), plain), plain)

    def test_declared_case_gets_k_and_t_lines(self):
        case = case_reach_uncredited()
        plain = expect_lines(run_events(case.events, 6))
        lines = reach_lines(case.events, 6, case.declared, plain)
        self.assertEqual(lines[0], 'K 0 0 tie_even')
        self.assertEqual(declared_pairs(lines), case.declared)
        self.assertEqual([line for line in lines if line[0] not in 'KT'], plain)
        first = lines.index(next(line for line in lines if line.startswith('R ')))
        row, col = lines[first].split()[1:3]
        self.assertEqual(lines[first + 1], f'T {row} {col} tie_even')

    def test_uncredited_pair_is_found(self):
        case = case_reach_uncredited()
        cluster = run_traced(case.events, 6)
        self.assertEqual(uncredited(cluster, case.declared), [(2, 5, 'nan')])

    def test_other_expected_lines_raise(self):
        case = case_reach_uncredited()
        plain = expect_lines(run_events(case.events, 6))
        with self.assertRaises(ModelError):
            reach_lines(case.events, 6, case.declared, plain[1:])
        with self.assertRaises(ModelError):
            declared_pairs(['K 1 x nan'])


class AlignmentTest(unittest.TestCase):

    def test_upper_bits_alone_each_way_round(self):
        self.assertEqual(alignment_classes(ONE, fp32(2 ** 64)), {'align_product_larger_bit6_add'})
        self.assertEqual(alignment_classes(ONE, fp32(-2 ** 32)),
                         {'align_product_larger_bit5_subtract'})
        self.assertEqual(alignment_classes(fp32(-2 ** 100), fp32(-2 ** -28)),
                         {'align_acc_larger_bit7_add'})
        self.assertEqual(alignment_classes(MINUS_ONE, fp32(2 ** -31)),
                         {'align_acc_larger_width_end_subtract'})

    def test_lower_bits_alone_each_way_round(self):
        self.assertEqual(alignment_classes(ONE, fp32(0.5)), {'align_acc_larger_bit0_add'})
        self.assertEqual(alignment_classes(ONE, fp32(-4.0)),
                         {'align_product_larger_bit1_subtract'})
        self.assertEqual(alignment_classes(fp32(-2 ** -100), fp32(-2 ** -104)),
                         {'align_acc_larger_bit2_add'})
        self.assertEqual(alignment_classes(fp32(2 ** 120), fp32(-1.5 * 2 ** 112)),
                         {'align_acc_larger_bit3_subtract'})
        self.assertEqual(alignment_classes(fp32(-2 ** -126), fp32(-2 ** -110)),
                         {'align_product_larger_bit4_add'})
        self.assertEqual(alignment_classes(fp32(1.75 * 2 ** 127), fp32(-2 ** 126)),
                         {'align_acc_larger_bit0_subtract'})

    def test_combined_bits(self):
        self.assertEqual(alignment_classes(ONE, fp32(2 ** 96)), {'align_product_larger_bits5_6_add'})
        self.assertEqual(alignment_classes(ONE, fp32(2 ** 125)),
                         {'align_product_larger_bits5_6_add'})
        self.assertEqual(alignment_classes(0x7F000000, fp32(-2 ** -126)),
                         {'align_acc_larger_bits5_6_7_subtract'})
        self.assertEqual(alignment_classes(fp32(2 ** 60), fp32(2 ** -100)),
                         {'align_acc_larger_bits5_7_add'})
        self.assertEqual(alignment_classes(fp32(2 ** -120), fp32(2 ** 80)),
                         {'align_product_larger_bits6_7_add'})

    def test_other_differences_and_values_have_none(self):
        for product in (fp32(2 ** 30), fp32(2 ** 33), fp32(2 ** 65), ONE, fp32(0.125),
                        fp32(2 ** 17), fp32(-2 ** -15), fp32(2 ** 5), 0, INF, NAN):
            self.assertEqual(alignment_classes(ONE, product), set(), f'{product:08x}')
        # a subnormal accumulator counts as zero
        self.assertEqual(alignment_classes(0x00400000, fp32(2 ** -62)), set())

    def test_the_class_list(self):
        self.assertEqual(len(ALIGN_CLASSES), 52)
        self.assertEqual(len(set(ALIGN_CLASSES)), 52)
        self.assertTrue(set(ALIGN_CLASSES) <= set(CLASSES))

    def test_decisive_accumulate_credits_alignment(self):
        self.assertIn('align_product_larger_bit6_add',
                      direct_classes([(0x3F80, 0x3F80), (bf(2 ** 32), bf(2 ** 32))]))
        # the product far below does not change the sum, so both accumulates count
        self.assertTrue({'align_acc_larger_bit7_add', 'align_acc_larger_bit6_subtract'} <=
                        direct_classes([(bf(2 ** 50), bf(2 ** 50)), (bf(2 ** -14), bf(2 ** -14)),
                                        (bf(-2 ** 18), bf(2 ** 18))]))

    def test_reach_align_credits_every_declared_class(self):
        case = case_reach_align()
        self.assertEqual(len(case.declared), 32 * len(ALIGN_CLASSES))
        self.assertEqual(uncredited(run_traced(case.events, 6), case.declared), [])



class RouteCreditTest(unittest.TestCase):
    """Credits of the routing and operand-select classes (slot 0, mask ff)."""

    def run_set(self, grid, beats):
        case = Case('route', 0, [], jitter=False)
        case.write_set(0, grid)
        case.load(0, 0, 0xFF)
        case.swap(0)
        for index, lanes in enumerate(beats):
            if index:
                case.gap(14)
            case.packet([lanes])
        cluster = run_traced(case.events, 6)
        return cluster, case

    def credited(self, grid, beats, row, col, *names):
        cluster, _ = self.run_set(grid, beats)
        cluster.prove_routes([(row, col, name) for name in names])
        counts = coverage(cluster)
        return {name for name in names if counts.get((row, col, name))}

    def chain(self):
        """Every PE forwards its west input east and scales its upper half."""
        return [[times_imm(0x3F80 + 8 * row + col) for col in range(8)] for row in range(4)]

    BEATS = [(0x40404140, 0x40C040E0, 0x41104120, 0x41304140)]

    def test_usable_values_leave_out_the_edges(self):
        corner = route_classes(0, 0, 3)
        self.assertNotIn('out_n_0_s3', corner)
        self.assertNotIn('out_w_4_s3', corner)
        self.assertNotIn('out_e_1_s3', corner)      # no north input to forward
        self.assertNotIn('opa_n_upper_s3', corner)
        self.assertIn('opa_w_lower_s3', corner)     # the lanes enter from the west
        self.assertIn('out_s_6_s3', corner)
        self.assertEqual(len(route_classes(1, 3, 0)), 4 * 8 + 4 * 2 + 2 + 8 + 9)
        for name in route_classes(2, 5, 4):
            self.assertEqual(parse_route_class(name)[2], 4, name)
        self.assertIsNone(parse_route_class('send_east'))
        self.assertIsNone(parse_route_class('out_q_1_s0'))

    def test_forwarded_word_scaled_by_the_neighbour(self):
        # Off, or any other input, and PE (1,4) loses the lane word it scales
        self.assertEqual(self.credited(self.chain(), self.BEATS, 1, 3, 'out_e_4_s0',
                                       'last_keep_e_1_s0', 'opa_w_upper_s0',
                                       'opb_imm_s0', 'result_en_1_s0'),
                         {'out_e_4_s0', 'last_keep_e_1_s0', 'opa_w_upper_s0',
                          'opb_imm_s0', 'result_en_1_s0'})

    def test_credit_follows_the_neighbours_sum(self):
        cluster, _ = self.run_set(self.chain(), self.BEATS)
        cluster.prove_routes([(1, 3, 'out_e_4_s0')])
        lines = [index for index, credits in cluster.route_credits.items()
                 if (1, 3, 'out_e_4_s0') in credits]
        self.assertEqual(len(lines), 1)
        self.assertEqual(cluster.sums[lines[0]][1:3], (1, 4))

    def test_off_output_without_words_is_not_credited(self):
        # Nothing reaches PE (1,3) but its west input, and PE (0,3) multiplies
        # its own west input: no other code of out_n would change a sum
        self.assertEqual(self.credited(self.chain(), self.BEATS, 1, 3, 'out_n_0_s0',
                                       'last_keep_n_1_s0'), set())

    def test_unobserved_link_is_not_credited(self):
        # PE (1,4) multiplies its north input, so the word PE (1,3) sends east
        # reaches no operand
        grid = self.chain()
        grid[1][4] = pe(opa_port=NORTH, opa_upper=True, opb_imm=True, imm=0x3F80,
                        fma_en=True, result_en=True)
        self.assertEqual(self.credited(grid, self.BEATS, 1, 3, 'out_e_4_s0'), set())

    def test_equal_halves_do_not_prove_the_half(self):
        # The lane of row 1 carries the same value in both halves, so PE (1,3)
        # would make the same sums from the lower half
        beats = [(0x40404140, 0x40C040C0, 0x41104120, 0x41304140)]
        self.assertEqual(self.credited(self.chain(), beats, 1, 3, 'opa_w_upper_s0'), set())
        self.assertEqual(self.credited(self.chain(), self.BEATS, 1, 3, 'opa_w_upper_s0'),
                         {'opa_w_upper_s0'})

    def test_sum_output_credited_at_the_consumer(self):
        # PE (2,3) sends its sum north, and PE (1,3) scales the sum's upper half
        grid = self.chain()
        grid[2][3] = times_imm(0x4000, out_n=SRC_SUM)
        grid[1][3] = pe(opa_port=SOUTH, opa_upper=True, opb_imm=True, imm=0x3FC0,
                        fma_en=True, result_en=True)
        self.assertEqual(self.credited(grid, self.BEATS, 2, 3, 'out_n_5_s0'), {'out_n_5_s0'})

    def test_link_passed_back_is_not_credited(self):
        # PE (1,4) sends the words it gets from PE (1,3) back west, so a
        # changed word would also change what PE (1,3) receives
        grid = self.chain()
        grid[1][4] = times_imm(0x3FA0, out_w=SRC_WEST)
        self.assertEqual(self.credited(grid, self.BEATS, 1, 3, 'out_e_4_s0'), set())

    def test_operand_pair_across_two_inputs(self):
        # Operand B comes from the north, where PE (0,3) passes lane 0 down a
        # step after lane 1 reaches PE (1,3), so A waits one step. Any other
        # port for B leaves A alone and raises a pairing error, and the other
        # half changes the sums.
        grid = self.chain()
        grid[0][3] = times_imm(0x3F90, out_s=SRC_WEST)
        grid[1][3] = pe(opa_port=WEST, opa_upper=True, opa_delay=1, opb_port=NORTH,
                        opb_upper=True, fma_en=True, result_en=True)
        self.assertEqual(self.credited(grid, self.BEATS, 1, 3, 'opb_n_upper_s0',
                                       'opa_w_upper_s0'),
                         {'opb_n_upper_s0', 'opa_w_upper_s0'})

    def test_every_credit_holds_in_a_full_run(self):
        # Each credited value, changed to each other value in the loaded set,
        # changes the sums or the flags of a whole run of the model
        grid = self.chain()
        grid[2][3] = times_imm(0x4000, out_n=SRC_SUM)
        grid[1][3] = pe(opa_port=SOUTH, opa_upper=True, opb_imm=True, imm=0x3FC0,
                        fma_en=True, result_en=True, out_n=SRC_WEST)
        grid[0][3] = pe(opa_port=SOUTH, opa_upper=False, opb_port=SOUTH,
                        opb_upper=True, fma_en=True, result_en=True)
        beats = self.BEATS + [(0x3F813F82, 0x3F833F84, 0x3F853F86, 0x3F873F88)]
        declared = [(row, col, name) for row, col in ((0, 3), (1, 3), (2, 3), (1, 2))
                    for name in route_classes(row, col, 0)]
        cluster, case = self.run_set(grid, beats)
        cluster.prove_routes(declared)
        credited = set(coverage(cluster)) & set(declared)
        self.assertGreater(len(credited), 15)

        def outcome(changed):
            other = run_events(self.run_set(changed, beats)[1].events, 6)
            return other.sums_by_pe(), other.flags

        reference = outcome(grid)
        for row, col, name in credited:
            field_name, value, _ = parse_route_class(name)
            for other in other_values(row, col, field_name, value):
                changed = [list(line) for line in grid]
                changed[row][col] = with_value(grid[row][col], field_name, other)
                self.assertNotEqual(outcome(changed), reference, f'({row},{col}) {name} {other}')

    def test_unproven_declaration_is_refused(self):
        cluster, case = self.run_set(self.chain(), self.BEATS)
        plain = expect_lines(run_events(case.events, 6))
        lines = reach_lines(case.events, 6, [(1, 3, 'out_e_4_s0')], plain)
        self.assertIn('K 1 3 out_e_4_s0', lines)
        with self.assertRaises(ModelError):
            reach_lines(case.events, 6, [(1, 3, 'out_e_4_s0'), (1, 3, 'out_n_0_s0')], plain)

    def test_table_reads_back(self):
        import tempfile
        from pathlib import Path
        from model import gen_route
        segments = {'reach_route_x': [(3, [(1, 2, 3, 4), (5, 6, 7, 0xFFFFFFFF)],
                                       list(range(24)))]}
        missed = {'reach_route_x': {(2, 5, 'out_e_0_s3')}}
        saved = gen_route.TABLE
        with tempfile.TemporaryDirectory() as folder:
            gen_route.TABLE = Path(folder) / 'sets.txt'
            try:
                gen_route.write_table(segments, missed)
                self.assertEqual(gen_route.read_table(), (segments, missed))
            finally:
                gen_route.TABLE = saved

    def test_no_credit_with_a_pairing_error(self):
        grid = self.chain()
        grid[0][5] = pe(opa_port=WEST, opa_upper=True, opb_port=SOUTH, fma_en=True,
                        result_en=True)
        cluster, _ = self.run_set(grid, self.BEATS)
        self.assertEqual(cluster.flags['pair_error'], 1)
        self.assertEqual(cluster.prove_routes([(1, 3, 'out_e_4_s0')]), {})


if __name__ == '__main__':
    unittest.main()
