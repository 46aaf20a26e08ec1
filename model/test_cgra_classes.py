"""Unit tests of the class decisions and of the traced cluster."""

import unittest

from model.cgra_classes import (
    accumulate_classes, declared_pairs, product_classes, reach_lines, run_traced,
    uncredited)
from model.cgra_model import (
    SRC_SUM, WEST, ModelError, PeConfig, expect_lines, read_stim, run_events)
from model.gen_cases import CASES_DIR, Case, case_base, empty_grid, pe, times_imm
from model.gen_reach import bf, case_reach_uncredited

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
                                   [(1, 2, 'resume_two_swaps')], []])

    def test_sum_sent_east(self):
        grid = empty_grid()
        grid[0][:3] = [pe() for _ in range(3)]
        grid[0][3] = times_imm(0x3F80, out_e=SRC_SUM)
        grid[0][4] = PeConfig(opa_port=WEST, opa_upper=True, opb_imm=True, imm=0x4000,
                              fma_en=True, result_en=True)
        case = one_set_case(grid)
        case.packet([lanes(0x3FC0), lanes(0x4000)])
        _, credits = self.credits(case)
        self.assertEqual(sorted(credits), [[], [(0, 3, 'send_east')]])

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
        self.assertEqual(credits, [[], []])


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


if __name__ == '__main__':
    unittest.main()
