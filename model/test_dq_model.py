"""Unit tests of the Adularia-DQ reference model."""

import contextlib
import io
import os
import random
import sys
import tempfile
import unittest
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dq_model as dq  # noqa: E402
import gen_cases  # noqa: E402

QSCALE = dq.DEFAULT_QSCALE
CLASSES = 32

SPEC_LUT = (
    112, 87, 75, 67, 61, 57, 53, 49, 47, 44, 42, 40, 38, 36, 34, 33,
    31, 30, 29, 27, 26, 25, 24, 23, 22, 21, 20, 19, 19, 18, 17, 16,
    16, 15, 14, 14, 13, 12, 12, 11, 11, 10, 9, 9, 8, 8, 7, 7,
    6, 6, 5, 5, 5, 4, 4, 3, 3, 2, 2, 2, 1, 1, 1, 0,
)


def flat_rows(bins, classes=CLASSES):
    return [list(bins) for _ in range(2 * classes)]


def run(coefs, qp, lam, rows, size=10, comp=0, prune=True, qscale=QSCALE):
    record = []
    stats = Counter()
    levels = dq.quantize_block(coefs, size, comp, qp, len(coefs) - 1, lam, qscale, rows, CLASSES,
                               prune=prune, stats=stats, record=record)
    return levels, record, stats


class ArithmeticTest(unittest.TestCase):
    def test_scale(self):
        self.assertEqual(dq.scale(3, 4, QSCALE), 768)
        self.assertEqual(dq.scale(-3, 4, QSCALE), 768)
        self.assertEqual(dq.scale(-32768, 0, QSCALE), 13421568)
        self.assertEqual(dq.scale(32767, 63, QSCALE), 9197)
        self.assertEqual(dq.scale(1, 63, QSCALE), 0)
        wide = list(QSCALE)
        wide[1] = 0xFFFF
        stats = Counter()
        self.assertEqual(dq.scale(-32768, 1, wide, stats), dq.U_MAX)
        self.assertEqual(dq.scale(-32768, 13, wide, stats), 8388480)
        self.assertEqual(stats["scale_clamped"], 1)

    def test_candidates(self):
        self.assertEqual(dq.candidates(800, 0), ((0, 800), (1, 288), (2, 224)))
        self.assertEqual(dq.candidates(800, 1), ((0, 800), (2, 32), (3, 480)))
        self.assertEqual(dq.candidates(100, 0), ((0, 100), (0, 100), (1, 412)))
        self.assertEqual(dq.candidates(100, 1), ((0, 100), (0, 100), (1, 156)))
        self.assertEqual(dq.candidates(0, 1), ((0, 0), (0, 0), (1, 256)))
        self.assertEqual(dq.candidates(dq.U_MAX, 0), ((0, dq.U_MAX), (32766, 255), (32767, 257)))
        self.assertEqual(dq.candidates(dq.U_MAX, 1), ((0, dq.U_MAX), (32766, 511), (32767, 1)))

    def test_distortion_saturation(self):
        self.assertEqual(dq.distortion(256, 0), 128)
        self.assertEqual(dq.distortion(256, 3), 1024)
        self.assertEqual(dq.distortion(23170, 0), 1048533)
        self.assertEqual(dq.distortion(23171, 0), dq.BRANCH_MAX)
        self.assertEqual(dq.distortion(724, 10), 1048352)
        self.assertEqual(dq.distortion(725, 10), dq.BRANCH_MAX)
        self.assertEqual(dq.distortion(1 << 17, 0), dq.BRANCH_MAX)
        self.assertEqual(dq.distortion(dq.U_MAX, 10), dq.BRANCH_MAX)

    def test_rate(self):
        bins = (1, 2, 3, 4, 5, 6, 7, 8)
        expected = {0: 1, 1: 21, 2: 34, 3: 35, 4: 51, 5: 52, 6: 83, 9: 84, 10: 115}
        for magnitude, value in expected.items():
            self.assertEqual(dq.rate(magnitude, bins), value, magnitude)
        self.assertEqual(dq.rate(32767, (112,) * 8), 896)

    def test_rate_saturation(self):
        self.assertEqual(dq.rate_cost(256, 16), 128)
        self.assertEqual(dq.rate_cost(0, 896), 0)
        self.assertEqual(dq.rate_cost(0xFFFF, 512), 1048560)
        self.assertEqual(dq.rate_cost(0xFFFF, 513), dq.BRANCH_MAX)
        self.assertEqual(dq.rate_cost(0xFFFF, 896), dq.BRANCH_MAX)

    def test_region(self):
        self.assertEqual([dq.region(pos, 4, 32) for pos in (3, 2, 1, 0)], [1, 0, 0, 0])
        self.assertEqual([dq.region(pos, 0, 32) for pos in (3, 2, 1, 0)], [2, 1, 1, 0])
        self.assertEqual(dq.region(1023, 10, 32), 3)
        self.assertEqual(dq.region(1023, 0, 48), 5)
        self.assertEqual(dq.region(6, 10, 24), 0)
        self.assertEqual(dq.region(14, 10, 24), 1)


class ConverterTest(unittest.TestCase):
    def test_lut_matches_specification(self):
        self.assertEqual(dq.LUT, SPEC_LUT)

    def test_row_layout(self):
        word = 0x8000 | 0x7FFF          # significance, spare bit set
        word |= (5 << 9 | 0x1FF) << 16  # greater-than-1, i = 5
        word |= 0x0000 << 32            # parity, i = 0
        word |= (40 << 9) << 48         # greater-than-3, i = 40
        self.assertEqual(dq.bin_costs(word), [112, 0, SPEC_LUT[58], SPEC_LUT[5], 0, 112,
                                              SPEC_LUT[23], SPEC_LUT[40]])
        row = dq.pack_row(dq.bin_costs(word))
        self.assertEqual(row & 0xFF, 112)
        self.assertEqual(row >> 56, SPEC_LUT[40])

    def test_luma_and_chroma_words(self):
        words = [index << 9 for index in range(64)] * 4
        rows = dq.convert(words, 24)
        self.assertEqual(len(rows), 48)
        self.assertEqual(rows[3][1], SPEC_LUT[3])
        self.assertEqual(rows[24 + 3][1], SPEC_LUT[3])
        words[64 + 3] = 60 << 9
        self.assertEqual(dq.convert(words, 24)[27][1], SPEC_LUT[60])
        self.assertEqual(dq.convert(words, 24)[3][1], SPEC_LUT[3])


class CompareTest(unittest.TestCase):
    def test_modular_compare_across_wrap(self):
        self.assertTrue(dq.below(0xFFFFF0, 0x000010))
        self.assertFalse(dq.below(0x000010, 0xFFFFF0))
        self.assertTrue(dq.below(0x000000, 0x7FFFFF))
        self.assertFalse(dq.below(0x7FFFFF, 0x000000))
        self.assertFalse(dq.below(5, 5))
        self.assertEqual(dq.cost_difference(0x000003, 0xFFFFFE), 5)

    def test_spread_bound_is_checked(self):
        dq.check_spread([0xFFFFFF, 0x3FFFFE], dq.SPREAD_LIMIT, "test")
        with self.assertRaises(AssertionError):
            dq.check_spread([0x000000, 0x400000], dq.SPREAD_LIMIT, "test")
        with self.assertRaises(AssertionError):
            dq.check_spread([0xFFFFFF, 0x3FFFFF], dq.SPREAD_LIMIT, "test")

    def test_wrapping_costs_match_exact_arithmetic(self):
        rng = random.Random(5)
        rows = flat_rows((112,) * 8)
        coefs = [rng.randint(-32768, 32767) for _ in range(48)]
        levels, record, stats = run(coefs, 63, 0xFFFF, rows)
        self.assertGreater(stats["cost_wrapped"], 0)

        costs = {0: 0}
        for n, coef in enumerate(coefs):
            u = dq.scale(coef, 63, QSCALE)
            offers = {}
            for origin, cost in costs.items():
                for magnitude, error in dq.candidates(u, dq.QUANTIZER[origin]):
                    bits = dq.rate(magnitude, rows[0])
                    branch = dq.distortion(error, 10) + dq.rate_cost(0xFFFF, bits)
                    state = dq.NEXT_STATE[origin][magnitude & 1]
                    offers.setdefault(state, []).append((cost + branch, magnitude, origin))
            winners = {state: min(found) for state, found in offers.items()}
            costs = {state: winner[0] for state, winner in winners.items()}
            for state in range(4):
                if state in winners:
                    self.assertEqual(record[n]["costs"][state], costs[state] & dq.COST_MASK)
                    self.assertEqual(abs(record[n]["levels"][state]), winners[state][1])
                else:
                    self.assertIsNone(record[n]["levels"][state])
        self.assertGreater(max(costs.values()), 1 << 24)
        best = min(costs, key=lambda state: (costs[state], state))
        self.assertEqual(record[-1]["best"], best)


class TieTest(unittest.TestCase):
    rows = flat_rows((16,) * 8)

    def test_equal_cost_goes_to_smaller_magnitude(self):
        # 2 steps from state 0: level 0 and level 2 are equidistant and both go to state 0
        levels, record, stats = run([2], 4, 0, self.rows, size=0)
        self.assertEqual(record[0]["levels"], [0, None, 1, None])
        self.assertEqual(stats["cost_tie"], 1)
        self.assertEqual(levels, [1])

    def test_best_state_tie_goes_to_lower_state(self):
        levels, record, _ = run([1], 4, 0, self.rows, size=0)
        self.assertEqual(record[0]["costs"][0], record[0]["costs"][2])
        self.assertEqual(levels, [0])
        # at 3 steps the lower state holds the larger level
        levels, record, _ = run([-3], 4, 0, self.rows, size=0)
        self.assertEqual(record[0]["levels"], [-2, None, -1, None])
        self.assertEqual(levels, [-2])

    def test_zero_coefficient_gives_positive_levels(self):
        _, record, _ = run([-9, 0, 0], 4, 0, self.rows, size=2)
        self.assertTrue(all(level is None or level >= 0 for level in record[2]["levels"]))
        self.assertIn(1, record[2]["levels"])


class TemplateTest(unittest.TestCase):
    def test_worked_example(self):
        block = gen_cases.template_example()
        rows = dq.convert(gen_cases.worked_contexts(random.Random(32)), CLASSES)
        lam = gen_cases.realistic_lambda()[block["qp"]]
        _, record, _ = run(block["coefs"], block["qp"], lam, rows, size=block["size"],
                           comp=block["comp"])

        self.assertEqual(record[0]["live_acs"], [True, False, True, False])
        self.assertEqual(record[0]["templates"][1], (0, 0))
        self.assertEqual(record[1]["activities"], [0, None, 0, None])
        self.assertEqual((record[1]["levels"][1], record[1]["origins"][1]), (2, 2))
        self.assertEqual(record[1]["templates"][1], (2, 3))

        # n = 2: the rate out of state 1 reads the register after n = 0
        self.assertEqual(record[2]["activities"][1], 0)
        self.assertEqual((record[2]["levels"][2], record[2]["origins"][2]), (0, 1))
        self.assertNotEqual(rows[0][0], rows[3][0])
        expected = record[1]["costs"][1] + dq.rate_cost(lam, rows[0][0])
        self.assertEqual(record[2]["costs"][2], expected & dq.COST_MASK)

        # n = 3: now it reads the template of the path into state 1 at n = 1
        self.assertEqual(record[3]["activities"][1], 3)


class TracebackTest(unittest.TestCase):
    rows = dq.convert(gen_cases.worked_contexts(random.Random(32)), CLASSES)
    lam = gen_cases.realistic_lambda()

    def broken_case(self, final, prune):
        block = gen_cases.broken_path_block(final)
        levels, record, stats = run(block["coefs"], block["qp"], self.lam, self.rows,
                                    size=block["size"], comp=block["comp"], prune=prune)
        traced = [entry["traced"] for entry in record]
        bad = dq.inconsistent_columns(block["coefs"], levels, block["qp"], QSCALE)
        return levels, record, dq.path_breaks(levels, traced), bad

    def test_pruning_keeps_the_released_path(self):
        for final in (16, 25):
            levels, record, breaks, bad = self.broken_case(final, prune=True)
            self.assertEqual(levels[0], 1)
            decision = record[47]["decision"]
            self.assertEqual((decision["group"], decision["sigma"]), (0, 1))
            self.assertIn(0, decision["pruned"])
            self.assertEqual(record[47]["best"], 1)
            self.assertTrue(dq.below(record[47]["costs"][1], record[47]["costs"][0]))
            self.assertEqual(breaks, [])
            self.assertEqual(bad, [])

    def test_without_pruning_the_path_breaks(self):
        levels, _, breaks, _ = self.broken_case(16, prune=False)
        self.assertEqual(levels[0], 1)
        self.assertEqual(breaks, [16])
        # at 3.125 steps the stray level is not even a candidate of its quantizer
        levels, _, breaks, bad = self.broken_case(25, prune=False)
        self.assertEqual((levels[0], levels[49]), (1, 1))
        self.assertEqual(bad, [49])

    def test_decision_columns(self):
        rows = flat_rows((20,) * 8)
        rng = random.Random(9)
        for count, decisions in ((48, 0), (49, 1), (64, 1), (65, 2), (1024, 61)):
            coefs = [rng.randint(-60, 60) for _ in range(count)]
            _, record, stats = run(coefs, 27, 500, rows)
            self.assertEqual(stats["decisions"], decisions, count)
            decided = [entry["n"] for entry in record if entry["decision"]]
            self.assertEqual(decided, [47 + 16 * index for index in range(decisions)])
            self.assertLessEqual(max(len(entry["ancestors"]) for entry in record), 3)

    def test_random_blocks_are_consistent(self):
        rng = random.Random(3)
        rows = dq.convert(gen_cases.realistic_contexts(random.Random(4), 0.0), CLASSES)
        for _ in range(60):
            count = rng.choice((1, 2, 17, 47, 48, 49, 80, 200))
            qp = rng.randint(0, 63)
            coefs = [round(rng.gauss(0, 3) * gen_cases.step_size(qp, QSCALE)) for _ in range(count)]
            coefs = [max(-32768, min(32767, coef)) for coef in coefs]
            levels, _, _ = run(coefs, qp, self.lam, rows, size=8, comp=rng.randint(0, 3))
            self.assertEqual(dq.inconsistent_columns(coefs, levels, qp, QSCALE), [])


class FileTest(unittest.TestCase):
    def test_classes_from_package(self):
        classes = dq.package_classes()
        self.assertEqual(classes % 8, 0)
        self.assertTrue(24 <= classes <= 48)

    def test_case_round_trip_and_column_dump(self):
        case = gen_cases.Case("tiny", CLASSES, gen_cases.realistic_lambda(), list(QSCALE),
                              [gen_cases.realistic_contexts(random.Random(1), 0.0)])
        case.add([-32768, 5, 0, -1, 32767] + [3] * 45, 6, 1, 30, 2, 0)
        case.add([7], 0, 0, 22, 3, 0)
        with tempfile.TemporaryDirectory() as out_dir:
            case_dir = case.write(out_dir, "A test case.")
            loaded = dq.read_case(case_dir, CLASSES)
            self.assertEqual([block["coefs"] for block in loaded["blocks"]],
                             [block["coefs"] for block in case.blocks])
            self.assertEqual(loaded["blocks"][0]["lane"], 2)
            self.assertEqual(loaded["blocks"][0]["comp"], 1)
            output = io.StringIO()
            with contextlib.redirect_stdout(output):
                dq.main(["--columns", case_dir, "0", "--classes", str(CLASSES)])
        text = output.getvalue()
        self.assertIn("matches blocks.hex", text)
        self.assertIn("DECIDE g0 sigma=", text)
        self.assertIn("BLOCK END", text)


if __name__ == "__main__":
    unittest.main()
