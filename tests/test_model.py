import hashlib
import random
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import blake2s as b2s  # noqa: E402
import vcb_model as model  # noqa: E402

CASES_DIR = ROOT / "tests" / "cases"
CASES = {"smoke": 7, "workload": 10, "errors": 7, "tree8": 8}

# RFC 7693, Appendix B
RFC_MESSAGE = b"abc"
RFC_DIGEST = "508c5e8c327c14e2e1a72ba34eeb452f37458b209ed63a294d999b4c86675982"


def reference_digest(data):
    return hashlib.blake2s(data, digest_size=32).digest()


def reference_tree(leaves):
    digests = {(0, n): reference_digest(leaf) for n, leaf in enumerate(leaves)}
    level = 0
    width = len(leaves)
    while width > 1:
        width //= 2
        for n in range(width):
            left = digests[(level, 2 * n)]
            right = digests[(level, 2 * n + 1)]
            digests[(level + 1, n)] = reference_digest(left + right)
        level += 1
    return digests


def random_columns(rng, height, limit=1 << 32):
    return [[rng.randrange(limit) for _ in range(height)] for _ in range(model.COLUMNS)]


def bitrev_by_string(value, width):
    return int(format(value, f"0{width}b")[::-1], 2)


def read_hex(path):
    lines = path.read_text().splitlines()
    return lines[0], [line for line in lines[1:] if line and not line.startswith("//")]


class DigestChecks(unittest.TestCase):
    def assert_rfc_digest(self, function, expected):
        self.assertEqual(function(RFC_MESSAGE).hex(), expected)

    def assert_matches_hashlib(self, function, messages):
        for message in messages:
            self.assertEqual(function(message), reference_digest(message), f"length {len(message)}")


class Blake2sTest(DigestChecks):
    def setUp(self):
        rng = random.Random(7693)
        lengths = list(range(0, 200)) + [255, 256, 257, 511, 512, 513, 1000, 1024, 4097]
        lengths += [rng.randrange(5000) for _ in range(20)]
        self.messages = [rng.randbytes(length) for length in lengths]

    def test_rfc_vector(self):
        self.assert_rfc_digest(b2s.blake2s, RFC_DIGEST)

    def test_rfc_check_rejects_wrong_digest(self):
        wrong = RFC_DIGEST[:-1] + format(int(RFC_DIGEST[-1], 16) ^ 1, "x")
        with self.assertRaises(AssertionError):
            self.assert_rfc_digest(b2s.blake2s, wrong)

    def test_against_hashlib(self):
        self.assert_matches_hashlib(b2s.blake2s, self.messages)

    def test_hashlib_check_rejects_wrong_function(self):
        def without_final_flag(data):
            h = b2s.initial_state()
            block = data + bytes(b2s.BLOCK_BYTES - len(data))
            return b2s.state_bytes(b2s.compress(h, block, len(data), False))

        with self.assertRaises(AssertionError):
            self.assert_matches_hashlib(without_final_flag, [RFC_MESSAGE])

    def test_short_digest(self):
        for size in (1, 16, 31):
            self.assertEqual(b2s.blake2s(b"vcb", size), hashlib.blake2s(b"vcb", digest_size=size).digest())

    def test_node_message_is_one_block(self):
        rng = random.Random(1)
        left = rng.randbytes(32)
        right = rng.randbytes(32)
        h = b2s.compress(b2s.initial_state(), left + right, 64, True)
        self.assertEqual(b2s.state_bytes(h), reference_digest(left + right))


class LeafStageTest(unittest.TestCase):
    def test_element_rules(self):
        cases = {
            0x00000000: (0, 0),
            0x00000001: (1, 0),
            0x7FFFFFFE: (0x7FFFFFFE, 0),
            0x7FFFFFFF: (0, 0),
            0x80000000: (0, 1),
            0x80000001: (1, 1),
            0xFFFFFFFE: (0x7FFFFFFE, 1),
            0xFFFFFFFF: (0, 1),
        }
        for element, expected in cases.items():
            with self.subTest(element=hex(element)):
                self.assertEqual(model.leaf_stage(element), expected)

    def test_beat_order(self):
        rng = random.Random(2)
        columns = random_columns(rng, 256)
        beats = model.beats_for_batch(columns)
        self.assertEqual(len(beats), 2 * 16 * 64)
        for position, (tlast, tdata) in enumerate(beats):
            tile, rest = divmod(position, 16 * 64)
            column, beat = divmod(rest, 64)
            self.assertEqual(tlast, int(beat == 63))
            for lane in range(2):
                row = 128 * tile + bitrev_by_string(2 * beat + lane, 7)
                self.assertEqual((tdata >> (32 * lane)) & 0xFFFFFFFF, columns[column][row])

    def test_leaves_in_row_order(self):
        rng = random.Random(3)
        columns = random_columns(rng, 256)
        leaves, count = model.leaves_from_beats(model.beats_for_batch(columns), 8)
        self.assertEqual(len(leaves), 256)
        for row, leaf in enumerate(leaves):
            self.assertEqual(len(leaf), 64)
            for column in range(16):
                word = int.from_bytes(leaf[4 * column:4 * column + 4], "little")
                self.assertEqual(word, model.leaf_stage(columns[column][row])[0])
        self.assertEqual(count, sum(element >> 31 for column in columns for element in column))

    def test_malformed_stream_rejected(self):
        beats = model.beats_for_batch(random_columns(random.Random(4), 128))
        with self.assertRaises(ValueError):
            model.leaves_from_beats(beats[:-1], 7)
        with self.assertRaises(ValueError):
            model.leaves_from_beats(beats, 8)
        with self.assertRaises(ValueError):
            model.beats_for_batch(random_columns(random.Random(5), 64))

    def test_tlast_error_keeps_counted_positions(self):
        beats = model.beats_for_batch(random_columns(random.Random(4), 128))
        self.assertEqual(model.tlast_error(beats), 0)
        moved = list(beats)
        moved[62] = (1, moved[62][1])
        moved[63] = (0, moved[63][1])
        self.assertEqual(model.tlast_error(moved), 1)
        self.assertEqual(model.leaves_from_beats(moved, 7), model.leaves_from_beats(beats, 7))

    def test_error_count_saturates(self):
        self.assertEqual(model.add_errors(0xFFFD, 2), 0xFFFF)
        self.assertEqual(model.add_errors(0xFFFE, 2), 0xFFFF)
        self.assertEqual(model.add_errors(0xFFFF, 1), 0xFFFF)

        # 2^12 rows of bad elements give 65,536 errors
        k = 12
        both_bad = 0xFFFFFFFF_80000000
        clean = model.beats_for_batch([[0] * (1 << k) for _ in range(16)])
        total = len(clean)
        self.assertEqual(total * 2, 0x10000)

        stream = [(tlast, both_bad) for tlast, _ in clean]
        self.assertEqual(model.leaves_from_beats(stream, k)[1], 0xFFFF)

        stream[-1] = (1, 0)
        self.assertEqual(model.leaves_from_beats(stream, k)[1], 0xFFFE)

        stream[-1] = (1, 0x80000000)
        self.assertEqual(model.leaves_from_beats(stream, k)[1], 0xFFFF)


class TreeTest(unittest.TestCase):
    def test_tree_against_hashlib(self):
        rng = random.Random(6)
        for k in (7, 8):
            leaves, _ = model.leaves_from_beats(model.beats_for_batch(random_columns(rng, 1 << k)), k)
            with self.subTest(k=k):
                digests = model.tree(leaves)
                self.assertEqual(len(digests), 2 * len(leaves) - 1)
                self.assertIn((k, 0), digests)
                self.assertEqual(digests, reference_tree(leaves))

    def test_leaf_digest_against_hashlib(self):
        leaf = bytes(range(64))
        self.assertEqual(model.tree([leaf, leaf])[(0, 1)], reference_digest(leaf))

    def test_left_child_first(self):
        left = bytes(64)
        right = bytes([1]) + bytes(63)
        root = model.tree([left, right])[(1, 0)]
        self.assertEqual(root, reference_digest(reference_digest(left) + reference_digest(right)))
        self.assertNotEqual(root, reference_digest(reference_digest(right) + reference_digest(left)))

    def test_batch_output_order(self):
        k = 7
        columns = random_columns(random.Random(9), 1 << k)
        beats = model.beats_for_batch(columns)
        output, count = model.batch_output(beats, k)
        leaves, expected_count = model.leaves_from_beats(beats, k)
        digests = reference_tree(leaves)
        self.assertEqual(count, expected_count)
        self.assertEqual(len(output), (2 << k) - 1)

        expected = []
        for level in range(k + 1):
            for index in range((1 << k) >> level):
                expected.append((level, index))
        for (tuser, tdata, tlast), (level, index) in zip(output, expected):
            self.assertEqual(tuser & 0x1F, level)
            self.assertEqual(tuser >> 5, index)
            self.assertEqual(tlast, int(level == k))
            digest = digests[(level, index)]
            for i in range(32):
                self.assertEqual((tdata >> (8 * i)) & 0xFF, digest[i])


class VectorTest(unittest.TestCase):
    def test_case_files(self):
        for name, k in CASES.items():
            with self.subTest(case=name):
                self.check_case(name, k)

    def check_case(self, name, k):
        header, lde_lines = read_hex(CASES_DIR / f"{name}.lde.hex")
        dig_header, dig_lines = read_hex(CASES_DIR / f"{name}.dig.hex")
        info_header, info_lines = read_hex(CASES_DIR / f"{name}.info.hex")
        for first in (header, dig_header, info_header):
            self.assertTrue(first.startswith("//"))
            self.assertIn("model/gen_cases.py", first)

        self.assertTrue(all(len(line) == 17 for line in lde_lines))
        self.assertTrue(all(len(line) == 71 for line in dig_lines))
        beats = [(int(line[0], 16), int(line[1:], 16)) for line in lde_lines]
        self.assertEqual(model.tlast_error(beats), 0)

        output, count = model.batch_output(beats, k)
        self.assertEqual(dig_lines, [f"{tuser:07x}{tdata:064x}" for tuser, tdata, _ in output])

        leaves, _ = model.leaves_from_beats(beats, k)
        digests = reference_tree(leaves)
        root = bytes.fromhex(dig_lines[-1][7:])[::-1]
        self.assertEqual(root, digests[(k, 0)])

        lanes = [tdata >> shift & 0xFFFFFFFF for _, tdata in beats for shift in (0, 32)]
        errors = sum(lane >> 31 for lane in lanes)
        info = [int(line, 16) for line in info_lines]
        self.assertEqual(info, [k, len(beats), min(errors, 0xFFFF), int(errors > 0)])
        self.assertEqual(count, info[2])

        if name == "errors":
            for value in (0x80000000, 0xFFFFFFFF, 0x7FFFFFFF, 0):
                self.assertIn(value, lanes)
            self.assertGreater(errors, 0)
        else:
            self.assertEqual(errors, 0)

    def test_generator_reproduces_cases(self):
        with tempfile.TemporaryDirectory() as scratch:
            subprocess.run(
                [sys.executable, str(ROOT / "model" / "gen_cases.py"), "--out", scratch],
                check=True,
            )
            written = sorted(path.name for path in Path(scratch).iterdir())
            self.assertEqual(written, sorted(f"{name}.{kind}.hex" for name in CASES for kind in ("lde", "dig", "info")))
            for file_name in written:
                with self.subTest(file=file_name):
                    self.assertEqual((Path(scratch) / file_name).read_bytes(), (CASES_DIR / file_name).read_bytes())


if __name__ == "__main__":
    unittest.main()
