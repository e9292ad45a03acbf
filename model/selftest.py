import random
import tempfile
import unittest
from pathlib import Path

from model import ccc_model as ccc
from model.allocator import Entry, FreeStack, bank, pack_entry, set_index, table_address, unpack_entry

RECORD_LINES = 14


def read_records(path):
    lines = Path(path).read_text().splitlines()
    return lines[0], [lines[1 + RECORD_LINES * record:1 + RECORD_LINES * (record + 1)]
                      for record in range((len(lines) - 1) // RECORD_LINES)]


def word_bytes(line):
    return bytes.fromhex(line)[::-1]


class RoundTrip(unittest.TestCase):

    def test_random_contexts(self):
        generator = random.Random(2)
        for _ in range(2000):
            context_type = generator.randrange(16)
            field_mask = generator.getrandbits(64)
            template = ccc.random_bytes(generator, ccc.CONTEXT_BYTES)
            nonzero = generator.randint(0, 256)
            positions = generator.sample(range(ccc.CONTEXT_BYTES), nonzero)
            context = bytearray(template)
            for index in positions:
                context[index] ^= generator.randint(1, 255)
            context = bytes(context)

            image = ccc.compress(context, template, field_mask, context_type)
            expected = ccc.zero_unused(context, ccc.effective_mask(field_mask, context_type))
            self.assertEqual(ccc.decompress(image, template, field_mask, context_type), expected)
            self.assertEqual(len(image.data), ccc.image_bytes(image.size_class))
            if context_type >= ccc.TYPES:
                self.assertTrue(image.raw)


class KnownCases(unittest.TestCase):

    def setUp(self):
        self.template = bytes(range(256))

    def test_equal_to_template(self):
        image = ccc.compress(self.template, self.template, ccc.ALL_FIELDS, 0)
        self.assertEqual(image.size_class, 1)
        self.assertEqual(image.data, bytes(32))

    def test_header_and_packing(self):
        context = bytearray(self.template)
        context[1] ^= 0x5A
        context[255] ^= 0xC3
        image = ccc.compress(bytes(context), self.template, ccc.ALL_FIELDS, 2)
        header = (2).to_bytes(8, "little") + bytes(16) + (1 << 63).to_bytes(8, "little")
        self.assertEqual(image.size_class, 2)
        self.assertEqual(image.data[:32], header)
        self.assertEqual(image.data[32:34], bytes([0x5A, 0xC3]))
        self.assertEqual(image.data[34:], bytes(30))

    def test_unused_fields_dropped(self):
        context = bytearray(self.template)
        context[4] ^= 0xFF
        image = ccc.compress(bytes(context), self.template, ccc.ALL_FIELDS & ~2, 0)
        self.assertEqual(image.size_class, 1)

    def test_class_boundaries(self):
        for nonzero, size_class in ((0, 1), (1, 2), (32, 2), (33, 3), (160, 6), (192, 7), (193, 8)):
            context = bytearray(self.template)
            for index in range(nonzero):
                context[index] ^= 1
            image = ccc.compress(bytes(context), self.template, ccc.ALL_FIELDS, 7)
            self.assertEqual(image.size_class, size_class, nonzero)

    def test_raw_keeps_the_context(self):
        context = bytes((value + 1) % 256 for value in self.template)
        image = ccc.compress(context, self.template, ccc.ALL_FIELDS & ~1, 1)
        self.assertTrue(image.raw)
        self.assertEqual(image.data, context)
        self.assertEqual(ccc.decompress(image, self.template, ccc.ALL_FIELDS & ~1, 1)[:4], bytes(4))

    def test_reserved_types_raw(self):
        for context_type in range(12, 16):
            image = ccc.compress(bytes(256), bytes(256), 0, context_type)
            self.assertEqual((image.size_class, image.data), (8, bytes(256)))

    def test_all_zero_mask(self):
        image = ccc.compress(bytes(range(255, -1, -1)), self.template, 0, 3)
        self.assertEqual(image.size_class, 1)

    def test_bursts(self):
        self.assertEqual(ccc.write_strobes(1), [0xFFFFFFFF])
        self.assertEqual(ccc.write_strobes(4), [(1 << 64) - 1] * 2)
        self.assertEqual(ccc.write_strobes(7), [(1 << 64) - 1] * 3 + [0xFFFFFFFF])
        self.assertEqual(ccc.burst_beats(8), 4)

    def test_alignment(self):
        self.assertEqual([ccc.alignment(c) for c in range(1, 9)], [64, 64, 128, 128, 256, 256, 256, 256])
        self.assertTrue(ccc.slot_aligned(2, 2))
        self.assertFalse(ccc.slot_aligned(1, 1))
        self.assertFalse(ccc.slot_aligned(4, 5))
        self.assertTrue(ccc.slot_aligned(8, 8))
        self.assertEqual(ccc.image_address(3, 5), (3 << 37) + 160)


class Vectors(unittest.TestCase):

    def test_file_matches_generator(self):
        with tempfile.TemporaryDirectory() as folder:
            fresh = Path(folder) / "vectors.hex"
            ccc.write_vectors(fresh)
            self.assertEqual(fresh.read_text(), ccc.VECTOR_PATH.read_text())

    def test_records(self):
        header, records = read_records(ccc.VECTOR_PATH)
        self.assertEqual(header, ccc.VECTOR_HEADER)
        self.assertEqual(len(records), ccc.VECTOR_RECORDS)

        classes = set()
        types = set()
        masks = set()
        counts = set()
        for record in records:
            self.assertEqual(len(record), RECORD_LINES)
            for line in record:
                self.assertRegex(line, "^[0-9a-f]{128}$")
            words = [word_bytes(line) for line in record]
            control = words[0][0]
            size_class = (control & 7) + 1
            context_type = control >> 4
            field_mask = int.from_bytes(words[1][:8], "little")
            template = b"".join(words[2:6])
            context = b"".join(words[6:10])
            image = b"".join(words[10:14])

            expected = ccc.compress(context, template, field_mask, context_type)
            self.assertEqual(size_class, expected.size_class)
            self.assertEqual(image[:len(expected.data)], expected.data)
            self.assertEqual(image[len(expected.data):], bytes(256 - len(expected.data)))
            restored = ccc.decompress(ccc.Image(size_class, image[:ccc.image_bytes(size_class)]),
                                      template, field_mask, context_type)
            self.assertEqual(restored,
                             ccc.zero_unused(context, ccc.effective_mask(field_mask, context_type)))

            classes.add(size_class)
            types.add(context_type)
            masks.add(field_mask)
            if context_type < ccc.TYPES:
                counts.add(ccc.nonzero_count(ccc.difference(context, template, field_mask)))

        self.assertEqual(classes, set(range(1, 9)))
        self.assertTrue({12, 13, 14, 15} <= types)
        self.assertTrue({0, ccc.ALL_FIELDS} <= masks)
        self.assertTrue({0, 1, 32, 160, 192, 193} <= counts)


class Allocator(unittest.TestCase):

    def test_entry(self):
        entry = Entry(valid=True, dirty=False, failed=True, qp=0xABCDEF,
                      context_type=9, size_class=5, slot=0x12345678)
        word = pack_entry(entry)
        self.assertEqual(word, 1 | 4 | ((0xABCDEF >> 9) << 3) | (9 << 18) | (4 << 22) | (0x12345678 << 25))
        self.assertEqual(unpack_entry(word, 0xABCDEF), entry)
        self.assertEqual(set_index(0xABCDEF), 0x1EF)
        self.assertEqual(bank(0xABCDEF), 3)
        self.assertEqual(table_address(0x1000, 3), 0x1018)
        with self.assertRaises(ValueError):
            unpack_entry(1 << 60, 0)

    def test_refill_takes_the_top_line(self):
        host = {}
        stack = FreeStack(2, 0x4000, host)
        slots = [2 * index for index in range(40)]
        stack.load(slots)
        self.assertEqual(stack.refill(), 8)
        self.assertEqual(stack.count, 32)
        self.assertEqual(stack.window, slots[32:])
        self.assertEqual(stack.refill(), 16)
        self.assertEqual(stack.pop(), slots[39])
        self.assertEqual(stack.contents(), slots[:39])

    def test_spill_to_the_line_boundary(self):
        host = {}
        stack = FreeStack(1, 0x8000, host)
        stack.load([2 * index for index in range(20)])
        stack.refill()
        stack.refill()
        for slot in range(1000, 1040, 2):
            stack.push(slot)
        before = stack.contents()
        self.assertEqual(stack.spill(), 16)
        self.assertEqual(stack.count, 16)
        self.assertEqual(stack.spill(), 16)
        self.assertEqual(stack.count, 32)
        self.assertEqual(stack.contents(), before)

    def test_misaligned_dropped(self):
        stack = FreeStack(5, 0, {})
        stack.load([8, 12, 16, 3])
        self.assertEqual(stack.refill(), 4)
        self.assertEqual(stack.window, [8, 16])
        self.assertEqual(stack.misaligned, [12, 3])

    def test_empty(self):
        stack = FreeStack(3, 0, {})
        self.assertIsNone(stack.pop())
        self.assertEqual(stack.refill(), 0)


if __name__ == "__main__":
    unittest.main()
