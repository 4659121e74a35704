# ============================================================================
# test_model.py - Self-check of the Hornpipe-MUS reference model
# ============================================================================

import math
import os
import subprocess
import sys
import tempfile
import unittest

import hornpipe_model as model

MODEL_DIRECTORY = os.path.dirname(os.path.abspath(__file__))
CASES_DIRECTORY = os.path.join(os.path.dirname(MODEL_DIRECTORY), "tests", "cases")


class RoundingTest(unittest.TestCase):
    def test_ties_go_to_even(self):
        self.assertEqual(model.round_nearest_even(5, 1), 2)
        self.assertEqual(model.round_nearest_even(7, 1), 4)
        self.assertEqual(model.round_nearest_even(-5, 1), -2)
        self.assertEqual(model.round_nearest_even(-3, 1), -2)
        self.assertEqual(model.round_nearest_even(-7, 2), -2)
        self.assertEqual(model.round_nearest_even(11, 2), 3)

    def test_saturation(self):
        self.assertEqual(model.saturate_signed16(40000), 32767)
        self.assertEqual(model.saturate_signed16(-40000), -32768)
        self.assertEqual(model.saturate_unsigned16(70000), 65535)
        self.assertEqual(model.conjugate((5, -32768)), (5, 32767))


class TableTest(unittest.TestCase):
    # Expected values worked out by hand from the table formulas
    def test_log_table(self):
        self.assertEqual(len(model.LOG_TABLE), 64)
        self.assertEqual(model.LOG_TABLE[0], 0)
        self.assertEqual(model.LOG_TABLE[1], 23)
        self.assertEqual(model.LOG_TABLE[32], 599)
        self.assertEqual(model.LOG_TABLE[63], 1012)

    def test_rsqrt_table(self):
        self.assertEqual(model.RSQRT_TABLE[0][0], 32641)
        self.assertEqual(model.RSQRT_TABLE[0][63], 23216)
        self.assertEqual(model.RSQRT_TABLE[1][0], 23080)
        self.assertEqual(model.RSQRT_TABLE[1][63], 16416)
        for half in model.RSQRT_TABLE:
            for value in half:
                self.assertTrue(16384 <= value <= 32768)

    def test_logarithm(self):
        self.assertEqual(model.logarithm(1), 0)
        self.assertEqual(model.logarithm(3), 1024 + 599)
        self.assertEqual(model.logarithm(1 << 30), 30720)
        self.assertEqual(model.logarithm(3 << 29), 30720 + 599)
        self.assertEqual(model.logarithm(0xFFFFFFFF), 31744 + 1012)

    def test_reciprocal_square_root(self):
        self.assertEqual(model.reciprocal_square_root(1), 65535)
        self.assertEqual(model.reciprocal_square_root((1 << 22) - 1), 65535)
        self.assertEqual(model.reciprocal_square_root(1 << 22), 65282)
        self.assertEqual(model.reciprocal_square_root(1 << 30), 4080)
        self.assertEqual(model.reciprocal_square_root(0xFFFFFFFF), 2052)
        for residual in (1 << 24, 5 << 26, 1 << 31, 98302 << 15):
            ideal = 4096 / math.sqrt(residual / 2 ** 30)
            self.assertAlmostEqual(model.reciprocal_square_root(residual) / ideal,
                                   1.0, delta=0.005)


class HandExampleTest(unittest.TestCase):
    """Four users at indices 2, 9, 20 and 63, the other columns zero."""

    INDICES = [2, 9, 20, 63]
    WEIGHTS = [30000, 50000, 20000, 40000]
    UPPER = {(0, 0): 0.80, (0, 1): 0.20 + 0.10j, (0, 2): -0.10 + 0.05j,
             (0, 3): 0.05 - 0.20j, (1, 1): 0.60, (1, 2): 0.15 - 0.05j,
             (1, 3): 0.10 + 0.10j, (2, 2): 0.70, (2, 3): -0.20 + 0.10j,
             (3, 3): 0.65}

    def setUp(self):
        gram = [[(0, 0)] * 64 for _ in range(64)]
        for (row, column), value in self.UPPER.items():
            entry = (round(value.real * 32768), round(value.imag * 32768))
            gram[self.INDICES[row]][self.INDICES[column]] = entry
        weights = [0] * 64
        for index, weight in zip(self.INDICES, self.WEIGHTS):
            weights[index] = weight
        self.stored = model.stored_gram_from_frame(model.frame_beats(gram))
        self.result = model.run_job(self.stored, weights, 0, 16, 0)

    def float_reference(self):
        gram = {(a, b): complex(*self.stored[self.INDICES[a]][self.INDICES[b]]) / 32768
                for a in range(4) for b in range(4)}
        residual = [gram[a, a].real for a in range(4)]
        vectors = [[] for _ in range(4)]
        order, gains, reciprocals, rows = [], [], [], []
        for step in range(4):
            remaining = [a for a in range(4) if a not in order]
            gain = {a: self.WEIGHTS[a] * 1024 * math.log2(residual[a] * 2 ** 30)
                    for a in remaining}
            winner = max(remaining, key=lambda a: gain[a])
            reciprocal = 1 / math.sqrt(residual[winner])
            row = vectors[winner][:step]
            order.append(winner)
            gains.append(gain[winner])
            reciprocals.append(reciprocal * 4096)
            rows.append([entry * 32768 for entry in row])
            for a in remaining:
                if a == winner:
                    continue
                entry = (gram[winner, a]
                         - sum(row[j].conjugate() * vectors[a][j] for j in range(step)))
                entry *= reciprocal
                vectors[a].append(entry)
                residual[a] -= abs(entry) ** 2
        return [self.INDICES[a] for a in order], gains, reciprocals, rows

    def test_against_float(self):
        order, gains, reciprocals, rows = self.float_reference()
        self.assertEqual(self.result.users, order)
        self.assertEqual(self.result.stop, model.STOP_NO_ELIGIBLE)
        for fixed, exact in zip(self.result.winner_gains, gains):
            self.assertAlmostEqual(fixed / exact, 1.0, delta=0.005)
        for fixed, exact in zip(self.result.reciprocals, reciprocals):
            self.assertAlmostEqual(fixed / exact, 1.0, delta=0.005)
        for fixed_row, exact_row in zip(self.result.factor_rows, rows):
            self.assertEqual(len(fixed_row), len(exact_row))
            for fixed, exact in zip(fixed_row, exact_row):
                self.assertAlmostEqual(fixed[0], exact.real, delta=328)
                self.assertAlmostEqual(fixed[1], exact.imag, delta=328)

    def test_packet(self):
        packet = model.result_packet(self.result, job=5, carrier=2, buffer=1)
        self.assertEqual(len(packet), 3 + 5)
        self.assertEqual(packet[0], 5 | 2 << 8 | 4 << 10 | 1 << 15 | 1 << 18)
        self.assertEqual(packet[1], sum(index << 8 * n
                                        for n, index in enumerate(self.result.users)))
        self.assertEqual(packet[2], 0)
        rows = self.result.factor_rows
        self.assertEqual(packet[3], self.result.reciprocals[0]
                         | model.pack_complex(rows[1][0]) << 32)
        self.assertEqual(packet[7], model.pack_complex(rows[3][2])
                         | self.result.reciprocals[3] << 32)


class FormatTest(unittest.TestCase):
    def test_frame_order(self):
        order = model.frame_entry_order()
        self.assertEqual(len(order), 2080)
        self.assertEqual(set(order), {(row, column) for column in range(64)
                                      for row in range(column + 1)})
        for block in range(16):
            start = 250 * block - 8 * block * (block - 1)
            self.assertEqual(model.block_start(block), start)
            self.assertEqual(order[start], (4 * block, 4 * block))
            if block:
                self.assertNotEqual(order[start - 1][0] // 4, block)

    def test_frame_round_trip(self):
        gram = [[(0, 0)] * 64 for _ in range(64)]
        for row in range(64):
            for column in range(row, 64):
                entry = ((row * 131 + column * 7) % 65536 - 32768,
                         0 if row == column else (row * 17 - column * 251) % 65535 - 32767)
                gram[row][column] = entry
                gram[column][row] = (entry[0], -entry[1])
        beats = model.frame_beats(gram)
        self.assertEqual(len(beats), 260)
        self.assertTrue(all(0 <= beat < 1 << 256 for beat in beats))
        self.assertEqual(model.stored_gram_from_frame(beats), gram)

    def test_gram_word_layout(self):
        gram = [[(row, column) for column in range(64)] for row in range(64)]
        words = model.gram_bank_words(gram, buffer=1)
        word = words[(45 % 8, 128 + (45 // 8) * 16 + 3)]
        for slice_index in range(4):
            self.assertEqual((word >> 32 * slice_index) & 0xFFFFFFFF,
                             model.pack_complex((12 + slice_index, 45)))

    def test_packet_length(self):
        for users in range(17):
            result = model.JobResult(list(range(users)),
                                     [[(1, -1)] * n for n in range(users)],
                                     [100] * users, model.STOP_MAX_USERS, [], [], {})
            expected = 3 + math.ceil(users * (users + 1) / 4)
            self.assertEqual(model.packet_length(users), expected)
            self.assertEqual(len(model.result_packet(result)), expected)
        self.assertEqual(model.packet_length(16), 71)
        odd = model.result_packet(model.JobResult([4], [[]], [300], 0, [], [], {}))
        self.assertEqual(odd[3], 300)
        self.assertEqual(model.frame_error_packet(job=7, carrier=3),
                         [7 | 3 << 8 | 3 << 15, 0, 0])

    def test_parameter_word(self):
        self.assertEqual(model.parameter_word(0x1234, 17, 0x89ABCDEF),
                         0x89ABCDEF_00111234)


class PortTimingTest(unittest.TestCase):
    def test_copy_read_limit(self):
        # A read that arrives as the weight copy begins waits out all of it
        self.assertEqual(model.COPY_READ_WAIT_STATES, 17)
        self.assertGreaterEqual(
            (model.COPY_READ_WAIT_STATES - model.CORE_READ_WAIT_STATES) * model.FABRIC_PERIOD_PS,
            model.WEIGHT_COPY_CYCLES * model.CORE_PERIOD_PS)


class CommittedCasesTest(unittest.TestCase):
    def test_cases_match_generator(self):
        with tempfile.TemporaryDirectory() as directory:
            subprocess.run([sys.executable, os.path.join(MODEL_DIRECTORY, "make_cases.py"),
                            directory], check=True, stdout=subprocess.DEVNULL)
            for name in sorted(os.listdir(directory)):
                with open(os.path.join(directory, name)) as fresh, \
                        open(os.path.join(CASES_DIRECTORY, name)) as committed:
                    self.assertEqual(fresh.read(), committed.read(),
                                     name + " differs from make_cases.py output")


if __name__ == "__main__":
    unittest.main()
