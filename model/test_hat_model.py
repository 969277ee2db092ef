# Reference model self-test

import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import hat_model as hm

HOST_A, HOST_B, HOST_C, HOST_D, HOST_E = 1, 2, 3, 4, 5


class Fields(unittest.TestCase):

    def test_record_layout(self):
        record = hm.make_record(0x123456789, 0xA, 0x5C, hm.OP_WRITE)
        self.assertEqual(record, (0x123456789 << 14) | (0xA << 10) | (0x5C << 2) | 1)
        self.assertEqual(hm.split_record(record), (0x123456789, 0xA, 0x5C, hm.OP_WRITE))

    def test_slice_hash(self):
        # line 0b011_000_..._000_101 has groups 5 and 3
        self.assertEqual(hm.slice_of(0b011101), 5 ^ 3)
        self.assertEqual(hm.slice_of(1 << 32), 0b100)
        self.assertEqual(hm.slice_of((1 << 33) - 1), 0b111)

    def test_set_and_tag(self):
        line = (0x2ABCDEF << 6) | 0x15
        self.assertEqual(hm.set_of(line), 0x15)
        self.assertEqual(hm.tag_of(line), 0x2ABCDEF)


class Update(unittest.TestCase):

    def test_first_access_takes_slot_zero(self):
        self.assertEqual(hm.update(0, 7), (7 << 11) | 1)

    def test_same_host_increments(self):
        entry = hm.make_slots([(3, 9), (7, 1)])
        self.assertEqual(hm.update(entry, 7), hm.make_slots([(3, 9), (7, 2)]))

    def test_count_saturates(self):
        entry = hm.make_slots([(3, 2047)])
        self.assertEqual(hm.update(entry, 3), entry)

    def test_lowest_empty_slot(self):
        entry = hm.make_slots([(1, 4), (0, 0), (2, 6)])
        self.assertEqual(hm.update(entry, 9), hm.make_slots([(1, 4), (9, 1), (2, 6)]))

    def test_fifth_host_folds(self):
        entry = hm.make_slots([(1, 10), (2, 20), (3, 30), (4, 40)])
        folded = hm.update(entry, 5)
        self.assertEqual(folded, hm.FOLDED | (101 << 16) | 0b111110)
        self.assertEqual(hm.class_of(folded), hm.SHARED)

    def test_folded_total_saturates(self):
        entry = hm.make_folded(0x1, hm.TOTAL_MAX)
        self.assertEqual(hm.update(entry, 4), hm.make_folded(0x11, hm.TOTAL_MAX))

    def test_clear(self):
        self.assertEqual(hm.clear(hm.make_slots([(1, 4)])), 0)
        self.assertEqual(hm.clear_delta(hm.make_slots([(1, 4)])), 0x4000_0000_0000_0000)
        self.assertEqual(hm.apply_to_delta(hm.CLEARED, 6, hm.OP_READ), hm.CLEARED | (6 << 11) | 1)


class Merge(unittest.TestCase):

    def test_empty_delta_keeps_fetched(self):
        fetched = hm.make_slots([(1, 500)])
        self.assertEqual(hm.merge(fetched, 0), fetched)

    def test_cleared_delta_drops_fetched(self):
        fetched = hm.make_slots([(1, 500)])
        delta = hm.apply_to_delta(hm.clear_delta(0), 2, hm.OP_READ)
        self.assertEqual(hm.merge(fetched, delta), hm.make_slots([(2, 1)]))

    def test_counts_add_in_slot_order(self):
        fetched = hm.make_slots([(1, 500), (3, 2)])
        delta = hm.make_slots([(3, 5), (6, 1)])
        self.assertEqual(hm.merge(fetched, delta), hm.make_slots([(1, 500), (3, 7), (6, 1)]))

    def test_merge_folds(self):
        fetched = hm.make_slots([(1, 1), (2, 1), (3, 1)])
        delta = hm.make_slots([(4, 2), (5, 3)])
        self.assertEqual(hm.merge(fetched, delta), hm.make_folded(0b111110, 8))

    def test_fold_adds_counts_in_full(self):
        fetched = hm.make_slots([(1, 2000), (2, 1), (3, 1), (4, 1)])
        delta = hm.make_slots([(1, 100), (5, 1)])
        self.assertEqual(hm.merge(fetched, delta), hm.make_folded(0b111110, 2104))

    def test_folded_delta(self):
        fetched = hm.make_slots([(0, 7), (9, 3)])
        delta = hm.make_folded(0b11110, 12)
        self.assertEqual(hm.merge(fetched, delta), hm.make_folded(0b1000011111, 22))

    def test_merge_equals_one_by_one(self):
        fetched = hm.make_slots([(1, 40), (2, 1)])
        accesses = [(3, 0), (1, 1), (4, 0), (5, 0), (3, 0), (6, 1)]
        expected = fetched
        for host, op in accesses:
            expected = hm.update(expected, host)
        self.assertEqual(hm.pending_result(fetched, accesses), expected)

    def test_c5_saturated_fold(self):
        # the table holds host A at 2047 and the line is pending
        fetched = hm.make_slots([(HOST_A, 2047)])
        accesses = [(HOST_A, hm.OP_READ)] * 100
        accesses += [(host, hm.OP_READ) for host in (HOST_B, HOST_C, HOST_D, HOST_E)]
        merged = hm.pending_result(fetched, accesses)
        one_by_one = fetched
        for host, _ in accesses:
            one_by_one = hm.update(one_by_one, host)
        self.assertEqual(hm.total_of(one_by_one), 2051)
        self.assertEqual(hm.total_of(merged), 2151)
        self.assertEqual(hm.bitmap_of(merged), hm.bitmap_of(one_by_one))
        upper = 2047 + len(accesses)
        self.assertTrue(hm.total_of(one_by_one) <= hm.total_of(merged) <= upper)


class Hints(unittest.TestCase):

    def test_packing(self):
        entry = hm.make_slots([(0xC, 33)])
        hint = hm.pack_hint(0xF_0000_0001, hm.COLD, hm.OWNED, entry)
        self.assertEqual(hint, (0xF_0000_0001 << 28) | (0 << 26) | (1 << 24) | (0xC << 20) | 33)
        self.assertEqual(hm.unpack_hint(hint)["host"], 0xC)

    def test_shared_carries_no_host(self):
        entry = hm.make_slots([(0xC, 33), (2, 1)])
        hint = hm.pack_hint(5, hm.OWNED, hm.SHARED, entry)
        self.assertEqual(hm.unpack_hint(hint)["host"], 0)
        self.assertEqual(hm.unpack_hint(hint)["total"], 34)

    def test_total_saturates(self):
        entry = hm.make_folded(0x3, 1 << 22)
        self.assertEqual(hm.unpack_hint(hm.pack_hint(1, 1, 2, entry))["total"], hm.HINT_TOTAL_MAX)


class Stream(unittest.TestCase):

    def test_hints_follow_class_changes(self):
        page = 0x40
        stream = [hm.make_record(page, host, 0, hm.OP_READ) for host in (1, 1, 2)]
        stream.append(hm.make_record(page, 0, 0, hm.OP_CLEAR))
        model = hm.OneByOne().run(stream)
        changes = [(hm.unpack_hint(h)["old"], hm.unpack_hint(h)["new"]) for h in model.hints]
        self.assertEqual(changes, [(0, 1), (1, 2), (2, 0)])
        self.assertEqual(model.entry(page), 0)

    def test_ingress_drops(self):
        stream = [
            hm.make_record(9, 1, 4, hm.OP_DROP),
            hm.make_record(9, 1, 5, hm.OP_READ),
            hm.make_record(9, 1, 4, hm.OP_READ),
        ]
        model = hm.OneByOne(enables=[4]).run(stream)
        self.assertEqual((model.dropped_op, model.dropped_tenant, model.records), (1, 1, 1))
        self.assertEqual(model.entry(9), hm.make_slots([(1, 1)]))

    def test_bounds(self):
        page = 3
        model = hm.OneByOne({page: hm.make_slots([(HOST_A, 2047)])})
        for _ in range(100):
            model.apply(hm.make_record(page, HOST_A, 0, hm.OP_READ))
        for host in (HOST_B, HOST_C, HOST_D, HOST_E):
            model.apply(hm.make_record(page, host, 0, hm.OP_READ))
        self.assertEqual(model.total_bounds(page), (2051, 2151))
        self.assertIn(page, model.saturated)


class CaseFiles(unittest.TestCase):

    def test_committed_files_match_generator(self):
        import contextlib
        import io
        import tempfile
        import make_cases
        root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
        with tempfile.TemporaryDirectory() as directory:
            saved = sys.argv
            sys.argv = ["make_cases.py", directory]
            try:
                with contextlib.redirect_stdout(io.StringIO()):
                    make_cases.main()
            finally:
                sys.argv = saved
            for name in ("model_stream.hex", "model_table.hex"):
                with open(os.path.join(directory, name)) as fresh:
                    with open(os.path.join(root, "tests", "cases", name)) as committed:
                        self.assertEqual(fresh.read(), committed.read(), name)


class Progress(unittest.TextTestResult):

    def startTest(self, test):
        super().startTest(test)
        self.stream.write(f"running {test.id().split('.', 1)[1]}\n")
        self.stream.flush()


def main():
    suite = unittest.defaultTestLoader.loadTestsFromModule(sys.modules[__name__])
    runner = unittest.TextTestRunner(resultclass=Progress, stream=sys.stdout, verbosity=0)
    result = runner.run(suite)
    failed = len(result.failures) + len(result.errors)
    print(f"{result.testsRun - failed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
