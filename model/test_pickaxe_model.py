import random
import unittest

import pickaxe_model as model


class EncodingTest(unittest.TestCase):

    def test_secded_hand_values(self):
        self.assertEqual(model.secded_encode(0), 0)
        self.assertEqual(model.secded_encode(1), 0xF)
        self.assertEqual(model.secded_encode(2), 0x33)
        self.assertEqual(model.secded_encode(1 << 56), 0x8000000100010117)

    def test_secded_decode(self):
        self.assertEqual(model.secded_decode(0xF), (1, "clean"))
        self.assertEqual(model.secded_decode(0xF ^ (1 << 3)), (1, "corrected"))
        self.assertEqual(model.secded_decode(0xF ^ 1), (1, "corrected"))
        self.assertEqual(model.secded_decode(0xF ^ 0x28)[1], "double")

    def test_secded_every_single_error(self):
        rng = random.Random(5)
        for _ in range(20):
            data = rng.getrandbits(57)
            word = model.secded_encode(data)
            self.assertEqual(model.parity(word), 0)
            for position in range(64):
                self.assertEqual(model.secded_decode(word ^ (1 << position)), (data, "corrected"))

    def test_parity_lanes(self):
        self.assertEqual(model.ra_lanes(0x8000000000103), 0x42)
        self.assertEqual(model.frame_lanes(0x8000000010), 0x22)
        self.assertEqual(model.byte_lanes(0x0100000000000003), 0x80)

    def test_lane_prediction(self):
        rng = random.Random(7)
        for _ in range(200):
            frame = rng.getrandbits(40)
            offset = rng.getrandbits(12)
            predicted = model.predicted_ra_lanes(model.frame_lanes(frame), offset)
            self.assertEqual(predicted, model.ra_lanes((frame << 12) | offset))

    def test_pte_decode(self):
        entry = model.pte_decode(0x0000012345678A07)
        self.assertEqual((entry.present, entry.leaf, entry.attr, entry.frame), (1, 1, 0x81, 0x12345678))
        self.assertEqual(model.pte_encode(1, 1, 0x81, 0x12345678, 2), 0x0000012345678A07)

    def test_walk_and_hit(self):
        pickaxe = model.PickaxeModel()
        tables = model.PageTableBuilder(pickaxe, random.Random(1), 0)
        va = 0x0123456789A000 & ((1 << 57) - 1)
        tables.map(5, va, 0xABCDE12345, 0x3C)
        first = pickaxe.translate(va | 0x123, 5)
        self.assertEqual((first.status, first.frame, first.hit, len(first.l2_addresses)),
                         (model.STATUS_DONE, 0xABCDE12345, False, 6))
        self.assertEqual(first.ra_par(va | 0x123), model.ra_lanes((0xABCDE12345 << 12) | 0x123))
        self.assertEqual((first.attr_out(), first.attr_par()), (0x3C, 0))
        second = pickaxe.translate(va, 5)
        self.assertTrue(second.hit)
        self.assertTrue(pickaxe.resident(va, 5))
        hint = pickaxe.hint(va >> 12, 1, 5)
        self.assertEqual([result.status for result in hint], [model.HINT_PAGE, model.HINT_DROPPED])
        self.assertEqual(hint[0].frame_par(), model.frame_lanes(0xABCDE12345))
        self.assertEqual(hint[1].frame_par(), 0)
        self.assertEqual(pickaxe.translate(va | (1 << 60), 5).status, model.STATUS_FAULT)

    def test_walk_table_rules(self):
        table = model.WalkTable(slots=2)
        page = 0x12345000
        outcomes = [table.miss(port, 7, page, request_id) for port, request_id in
                    (("D", 3), ("D", 7), ("D", 9), ("I", 5))]
        self.assertEqual([kind for kind, _ in outcomes], ["allocate", "retry", "retry", "attach"])
        self.assertEqual(table.miss("I", 7, page + 0x1000)[0], "allocate")
        self.assertEqual(table.miss("I", 7, page + 0x2000)[0], "retry")
        table.complete(0)
        self.assertEqual(table.miss("I", 7, page)[0], "retry")
        self.assertEqual(table.release(0), {"D": 3, "I": 5})
        table.purge()
        self.assertEqual(table.miss("D", 7, page + 0x1000)[0], "retry")
        table.closed = True
        self.assertEqual(table.miss("D", 7, page + 0x5000), ("retry", None))

    def test_reset_values(self):
        pickaxe = model.PickaxeModel()
        self.assertEqual(pickaxe.apb_read(model.REG_ID), (0x504B0106, False))
        self.assertEqual(pickaxe.apb_read(model.REG_CHECK_ENABLE), (0x7FF, False))
        self.assertEqual(pickaxe.apb_read(model.REG_SENSOR_CONTROL), (1, False))
        self.assertEqual(pickaxe.apb_read(0x00C), (0, True))


if __name__ == "__main__":
    unittest.main()
