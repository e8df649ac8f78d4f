"""Tests of the bit-exact model."""

import os
import sys
import unittest

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import mimo_dec_model as model  # noqa: E402
import stimulus  # noqa: E402


def leakage_cube(rng, lags, rows=model.CODE_ROWS):
    cube = np.zeros(stimulus.CUBE_SHAPE, dtype=np.int64)
    for t in range(model.TRANSCEIVERS):
        cube[t, :, 0] = stimulus.leakage(stimulus.leakage_amplitudes(rng), t, lags[t], rows)
    return cube


class Search(unittest.TestCase):

    def test_every_lag_on_every_transceiver(self):
        rng = np.random.default_rng(11)
        cases = 0
        for t in range(model.TRANSCEIVERS):
            for lag in range(16):
                for _ in range(25):
                    lags = list(rng.integers(0, 16, size=4))
                    lags[t] = lag
                    cube = leakage_cube(rng, lags)
                    self.assertEqual(model.search(cube)[t], lag % 8, f"transceiver {t} lag {lag}")
                    config = model.Config(control=0x01, offsets=(lag >> 3) << (4 * t + 3))
                    self.assertEqual(model.frame_offsets(cube, config)[t], lag)
                    cases += 1
        self.assertEqual(cases, 1600)

    def test_lag_with_noise_and_traffic(self):
        rng = np.random.default_rng(12)
        for _ in range(20):
            lags = list(rng.integers(0, 16, size=4))
            cube = stimulus.range_bin(rng, lags)
            self.assertEqual(model.search(cube), [lag % 8 for lag in lags])

    def test_energy_repeats_every_eight_offsets(self):
        rng = np.random.default_rng(13)
        for _ in range(40):
            cube = stimulus.random_vectors(rng, 4 * 4 * 32).reshape(stimulus.CUBE_SHAPE)
            for t, energies in enumerate(model.search_energies(cube)):
                for o in range(8):
                    self.assertEqual(energies[o], energies[o + 8], f"transceiver {t} offset {o}")
            self.assertTrue(all(r < 8 for r in model.search(cube)))

    def test_lag_three_example(self):
        rng = np.random.default_rng(14)
        amplitudes = stimulus.leakage_amplitudes(rng)
        cube = leakage_cube(rng, [0, 3, 0, 0])
        cube[1, :, 0] = stimulus.leakage(amplitudes, 1, 3)
        config = model.Config(control=0x01, offsets=0x0000)
        offsets = model.frame_offsets(cube, config)
        self.assertEqual(offsets[1], 3)
        self.assertEqual((model.tuser(offsets) >> 4) & 15, 3)
        self.assertEqual(model.frame_offsets(cube, model.Config(control=0x01, offsets=0x0080))[1], 11)

        # the rotation restores the code order
        code = stimulus.leakage(amplitudes, 1, 0)
        self.assertTrue(np.array_equal(model.rotate(cube[1, :, 0], 3), code))
        x = model.hadamard(model.rotate(cube[1, :, 0], 3))
        for j in range(16):
            row = model.CODE_ROWS[j]
            if 4 <= j < 8:
                self.assertTrue(np.array_equal(x[..., row], 16 * amplitudes[:, j - 4, :]))
            else:
                self.assertTrue(np.all(x[..., row] == 0))

        # egress beats of RX 4..7 at Doppler 0 carry the scaled amplitudes
        beats = model.decode_range_bin(cube, offsets, 4)
        for r in range(4):
            beat = beats[32 * (4 + r)]
            self.assertTrue(np.array_equal(beat[4:8], amplitudes[r]))

    def test_own_terms_add_up_to_the_energy(self):
        rng = np.random.default_rng(20)
        cube = stimulus.range_bin(rng, [5, 0, 12, 3])
        for t in range(model.TRANSCEIVERS):
            terms = stimulus.own_terms(cube[t, :, 0], t)
            for o in range(16):
                self.assertEqual(int(terms[:, o % 8].sum()), model.energy(cube[t, :, 0], t, o))

    def test_rows_zero_and_one_give_the_same_term_at_every_offset(self):
        rng = np.random.default_rng(21)
        vectors = stimulus.random_vectors(rng, 4)
        for t in range(model.TRANSCEIVERS):
            terms = stimulus.own_terms(vectors, t)
            for j in range(4):
                constant = bool(np.all(terms[:, :, j] == terms[:, :1, j]))
                self.assertEqual(constant, j not in stimulus.varying_tx(t), f"transceiver {t} TX {j}")

    def test_row_zero_alone_ties_at_every_offset(self):
        rng = np.random.default_rng(19)
        amplitudes = stimulus.leakage_amplitudes(rng)
        amplitudes[:, 1:] = 0
        cube = np.zeros(stimulus.CUBE_SHAPE, dtype=np.int64)
        for lag in range(16):
            cube[0, :, 0] = stimulus.leakage(amplitudes, 0, lag)
            energies = model.search_energies(cube)
            self.assertEqual(len(set(energies[0])), 1)
            self.assertEqual(model.search(cube), [0, 0, 0, 0])

    def test_natural_rows_are_blind(self):
        natural = tuple(range(16))
        rng = np.random.default_rng(15)
        for lag in range(1, 16):
            cube = leakage_cube(rng, [lag] * 4, natural)
            energies = model.search_energies(cube, natural)
            for t in (0, 1):
                self.assertEqual(len(set(energies[t])), 1, f"transceiver {t} lag {lag}")
            self.assertEqual(model.search(cube, natural)[:2], [0, 0])
            chosen = model.search_energies(leakage_cube(rng, [lag] * 4), model.CODE_ROWS)
            for t in (0, 1):
                self.assertGreater(len(set(chosen[t])), 1)


class SearchCase(unittest.TestCase):
    """The committed search case against a search whose fourth own TX has Q bit 9 stuck at 1."""

    CASE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", "search", "ingress.hex")

    def doppler0(self, range_bin):
        """Doppler 0 vectors of every transceiver and RX, shape (4, 4 RX, 2 IQ, 16), from the case's ingress."""
        with open(self.CASE) as lines:
            words = [line.strip() for line in lines if not line.startswith("//")]
        vectors = np.zeros((4, 4, 2, 16), dtype=np.int64)
        for r in range(4):
            for b in range(4):
                word = int(words[512 * range_bin + 128 * r + b], 16)
                for t in range(4):
                    for k in range(4):
                        sample = (word >> (128 * t + 32 * k)) & 0xFFFFFFFF
                        for iq in range(2):
                            value = (sample >> (16 * iq)) & 0xFFFF
                            vectors[t, r, iq, 4 * b + k] = value - (value >> 15 << 16)
        return vectors

    def searches(self, vectors):
        """Winner of each transceiver with the search as specified, and with the stuck bit."""
        found = []
        stuck = []
        for t in range(4):
            rows = list(model.CODE_ROWS[4 * t:4 * t + 4])
            energies = []
            forced = []
            for o in range(16):
                x = model.hadamard(model.rotate(vectors[t], o))[..., rows]
                energies.append(int(np.sum(x ** 2)))
                x[:, 1, 3] |= 1 << 9
                forced.append(int(np.sum(x ** 2)))
            found.append(model.winner(energies))
            stuck.append(model.winner(forced))
        return found, stuck

    def test_stuck_bit_moves_every_offset_of_the_last_range_bin(self):
        cube = np.zeros(stimulus.CUBE_SHAPE, dtype=np.int64)
        cube[:, :, 0] = self.doppler0(4)
        found, stuck = self.searches(self.doppler0(4))
        self.assertEqual(found, model.search(cube))
        for t in range(4):
            self.assertNotEqual(stuck[t] % 8, found[t], f"transceiver {t}")

    def test_earlier_range_bins_do_not_see_the_stuck_bit(self):
        for range_bin in range(4):
            found, stuck = self.searches(self.doppler0(range_bin))
            self.assertEqual([o % 8 for o in stuck], found, f"range bin {range_bin}")


class Scale(unittest.TestCase):

    LOW = -32767 if model.SYMMETRIC_SATURATION else -32768

    def test_examples_of_the_interface(self):
        self.assertEqual(list(model.scale([6, 10, -6, -10], 2)), [2, 2, -2, -2])
        self.assertEqual(list(model.scale([7, -7, 5, -5], 0)), [7, -7, 5, -5])

    def test_every_value_at_every_shift(self):
        x = np.arange(-(1 << 19), 1 << 19, dtype=np.int64)
        for shift in range(8):
            s = min(shift, 4)
            reference = np.clip(np.rint(x / float(1 << s)), self.LOW, 32767).astype(np.int64)
            self.assertTrue(np.array_equal(model.scale(x, shift), reference), f"shift {shift}")

    def test_ties_at_every_shift(self):
        cases = {1: [(1, 0), (3, 2), (-1, 0), (-3, -2)],
                 2: [(2, 0), (6, 2), (-2, 0), (-6, -2)],
                 3: [(4, 0), (12, 2), (-4, 0), (-12, -2), (20, 2)],
                 4: [(8, 0), (24, 2), (-8, 0), (-24, -2), (40, 2)]}
        for s, pairs in cases.items():
            for shift in {s} | ({5, 6, 7} if s == 4 else set()):
                for x, expected in pairs:
                    self.assertEqual(int(model.scale(x, shift)), expected, f"x {x} shift {shift}")

    def test_saturation_at_both_ends(self):
        cases = [(0, 40000, 32767), (0, -40000, self.LOW), (0, 32767, 32767), (0, -32768, self.LOW),
                 (1, 65535, 32767), (1, -65537, self.LOW), (2, 131070, 32767), (2, -131074, self.LOW),
                 (3, 262140, 32767), (3, -262152, self.LOW), (3, -262148, self.LOW),
                 (4, 524280, 32767), (4, 524264, 32766), (4, -524288, self.LOW), (7, 524280, 32767)]
        for shift, x, expected in cases:
            self.assertEqual(int(model.scale(x, shift)), expected, f"x {x} shift {shift}")

    def test_lower_limit_of_each_build(self):
        # shift, X, base build, ECO 1
        cases = [(0, -32769, -32768, -32767), (0, -32768, -32768, -32767), (0, -32767, -32767, -32767),
                 (1, -65537, -32768, -32767), (1, -65535, -32768, -32767), (1, -65534, -32767, -32767),
                 (2, -131070, -32768, -32767), (2, -131066, -32766, -32766), (3, -262140, -32768, -32767),
                 (4, -524288, -32768, -32767), (4, -524280, -32768, -32767), (4, -524272, -32767, -32767),
                 (4, -524264, -32766, -32766), (4, -524256, -32766, -32766), (7, -524280, -32768, -32767)]
        for shift, x, base, eco1 in cases:
            expected = eco1 if model.SYMMETRIC_SATURATION else base
            self.assertEqual(int(model.scale(x, shift)), expected, f"x {x} shift {shift}")

    def test_crafted_vectors_reach_ties_and_limits(self):
        vectors = stimulus.crafted_vectors()
        for offset in range(16):
            x = model.hadamard(model.rotate(vectors, offset))
            for s in range(1, 5):
                remainder = x - ((x >> s) << s)
                tie = remainder == (1 << (s - 1))
                self.assertTrue(np.any(tie & (x > 0)) and np.any(tie & (x < 0)), f"shift {s}")
            for s in range(5):
                y = model.scale(x, s)
                self.assertTrue(np.any((y == 32767) & (x > 32767 << s)), f"shift {s}")
                if s < 4:
                    self.assertTrue(np.any((y == self.LOW) & (x < -32768 << s)), f"shift {s}")
                else:
                    self.assertTrue(np.any(y == self.LOW))


class Decode(unittest.TestCase):

    def test_decode_against_sums(self):
        rng = np.random.default_rng(16)
        cube = stimulus.range_bin(rng, [2, 9, 4, 15])
        offsets = [5, 12, 0, 9]
        beats = model.decode_range_bin(cube, offsets, 3)
        for m in list(range(0, 512, 37)) + [511]:
            t, r, d = m // 128, (m // 32) % 4, m % 32
            y = cube[t, r, d]
            for j in range(16):
                k = model.CODE_ROWS[j]
                for iq in range(2):
                    total = 0
                    for p in range(16):
                        sign = -1 if bin(k & p).count("1") % 2 else 1
                        total += sign * int(y[iq][(p - offsets[t]) % 16])
                    q, rem = divmod(total, 8)
                    if rem > 4 or (rem == 4 and q % 2):
                        q += 1
                    self.assertEqual(beats[m, j, iq], max(Scale.LOW, min(32767, q)))

    def test_ingress_order(self):
        rng = np.random.default_rng(17)
        cube = stimulus.range_bin(rng, [0, 0, 0, 0])
        beats = model.ingress_beats(cube)
        self.assertEqual(beats[2, 128 * 3 + 4 * 7 + 2, 1, 0], cube[2, 3, 7, 0, 9])
        self.assertEqual(beats[1, 511, 3, 1], cube[1, 3, 31, 1, 15])
        word = model.pack(beats[0, 5])
        self.assertEqual((word >> 64) & 0xFFFF, int(cube[0, 0, 1, 0, 6]) & 0xFFFF)
        self.assertEqual((word >> 80) & 0xFFFF, int(cube[0, 0, 1, 1, 6]) & 0xFFFF)

    def test_frames_and_configuration(self):
        rng = np.random.default_rng(18)
        lags = [[1, 2, 3, 4], [5, 6, 7, 0], [3, 3, 3, 3], [6, 1, 0, 2], [7, 7, 1, 1]]
        cubes = [stimulus.range_bin(rng, lag) for lag in lags]
        first = model.Config(control=0x21, frame_last=1, offsets=0x8000)
        second = model.Config(control=0x10, frame_last=2, offsets=0x4321)
        frames = model.decode_stream(cubes, lambda f: first if f == 0 else second)
        self.assertEqual([f.first_range_bin for f in frames], [0, 2])
        self.assertEqual([len(f.beats) for f in frames], [1024, 1536])
        self.assertEqual(frames[0].tuser, 0xC321)
        self.assertEqual(frames[1].tuser, 0x4321)
        self.assertTrue(np.array_equal(frames[1].beats[512:1024],
                                       model.decode_range_bin(cubes[3], [1, 2, 3, 4], 1)))
        words = model.egress_words(frames[0])
        self.assertEqual([n for n, (_, _, last) in enumerate(words) if last], [511, 1023])
        self.assertTrue(all(user == 0xC321 for _, user, _ in words))
        self.assertEqual(words[600][0] & 0xFFFFFFFF, model.pack(frames[0].beats[600][:1]))


class Ring(unittest.TestCase):

    def frame(self, write, response, node, address, data):
        return write << 47 | response << 46 | node << 40 | address << 32 | data

    def test_registers(self):
        registers = dict(model.RESET_VALUES)
        answer, registers = model.ring_response(registers, self.frame(1, 0, 1, 1, 0xFFFFFFFF))
        self.assertEqual(answer, self.frame(1, 1, 1, 1, 0x71))
        answer, registers = model.ring_response(registers, self.frame(1, 0, 1, 0, 0x12345678))
        self.assertEqual(answer & 0xFFFFFFFF, model.ID_VALUE)
        answer, registers = model.ring_response(registers, self.frame(0, 0, 1, 0x40, 0))
        self.assertEqual(answer, self.frame(0, 1, 1, 0x40, 0))
        for other in (self.frame(1, 0, 2, 1, 5), self.frame(1, 1, 1, 1, 5)):
            answer, after = model.ring_response(registers, other)
            self.assertEqual(answer, other)
            self.assertEqual(after, registers)
        self.assertEqual(model.Config(0xFF, 0xFFFF, 0xFFFFFF), model.Config(0x71, 0x1FF, 0xFFFF))


if __name__ == "__main__":
    unittest.main()
