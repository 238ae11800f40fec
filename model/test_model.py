"""Expected results of the model cases, worked out by hand from the case inputs."""

import collections
import pathlib
import unittest

import pontedera_model

CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"


def run(name):
    return pontedera_model.run_case(CASES / f"model_{name}.json")


def counters(received, merged, lost, rejected):
    return {"received": received, "merged": merged, "lost": lost, "rejected": rejected}


def words(bits_by_word):
    result = [0] * 8
    for word, value in bits_by_word.items():
        result[word] = value
    return result


class SustainedLoad(unittest.TestCase):
    # Per shot, link A photons sit at 1000 + 2000 j after the marker and link B
    # photons at 2000 + 2000 j (j = 0..48). Both use sites j % 4.
    def test_counts_and_histogram(self):
        result = run("sustained")
        self.assertEqual(result["counters"]["a"], counters(200, 4 + 4 * 25, 0, 4 * 24))
        self.assertEqual(result["counters"]["b"], counters(200, 4 + 4 * 24, 0, 4 * 25))
        self.assertEqual(result["counters"]["shots"], 4)

        counts = collections.Counter()
        histogram = collections.Counter()
        for first in (1000, 2000):
            for j in range(49):
                offset = first + 2000 * j
                if offset < 50000:
                    counts[j % 4] += 1
                    histogram[f"{j % 4},{min(31, offset >> 10)}"] += 4
        for shot in result["shots"]:
            self.assertEqual(shot["counts"], dict(counts))
            self.assertEqual(shot["decision_words"], words({0: 0x0F}))
        self.assertEqual(result["histogram"], dict(histogram))


class SparseLinkClose(unittest.TestCase):
    # A's photons at 20 to 480 ns use sites 1..7, 0 in turn, B's at 100 and
    # 300 ns use sites 8 and 9. Sites 0..7 need 3 counts to be bright.
    def test_late_window_tags_counted(self):
        result = run("dr01_sparse_link_close")
        self.assertEqual(result["counters"]["a"], counters(25, 23, 0, 2))
        self.assertEqual(result["counters"]["b"], counters(4, 3, 0, 1))
        self.assertEqual(len(result["shots"]), 1)
        shot = result["shots"][0]
        self.assertEqual(shot["counts"], {0: 2, 1: 3, 2: 3, 3: 3, 4: 3, 5: 3, 6: 3, 7: 2, 8: 1, 9: 1})
        self.assertEqual(shot["decision_words"], words({0: 0x7E, 1: 0x03}))


class OffsetPastMarker(unittest.TestCase):
    def test_photon_joins_later_shot(self):
        result = run("dr02_offset_past_marker")
        self.assertEqual(result["counters"]["a"], counters(3, 3, 0, 0))
        first, second = result["shots"]
        self.assertEqual(first["counts"], {})
        self.assertEqual(second["marker"], 100000)
        self.assertEqual(second["counts"], {5: 1})
        self.assertEqual(second["decision_words"], words({0: 0x20}))
        self.assertEqual(result["histogram"], {"5,1": 1})


class HorizonFromInsert(unittest.TestCase):
    def test_corrector_tag_not_late(self):
        result = run("dr03_horizon")
        self.assertEqual(result["counters"]["a"], counters(4, 4, 0, 0))
        self.assertEqual([tag[1] for tag in result["issued"]], [0, 11000, 12000, 13000])
        self.assertEqual(result["histogram"], {"1,11": 1, "2,10": 1, "3,12": 1})

    def test_quiet_link_tag_merged(self):
        result = run("dr03_quiet_link")
        self.assertEqual(result["counters"]["b"], counters(2, 2, 0, 0))
        self.assertEqual(result["counters"]["a"], counters(150, 3 + 3 * 25, 0, 3 * 24))
        self.assertEqual(result["shots"][0]["counts"][6], 1)


class ForcedRelease(unittest.TestCase):
    # The forced head (photon 0 at 120 000) is issued, so photon 8 at 100 800
    # is late. The other seven follow in order once the horizon passes them.
    def test_overtaken_tag_counted_late(self):
        result = run("dr08_forced_release")
        self.assertEqual(result["counters"]["b"], counters(10, 9, 1, 0))
        self.assertEqual(len(result["shots"]), 1)
        shot = result["shots"][0]
        self.assertEqual(shot["counts"], {10: 8})
        self.assertEqual(shot["decision_words"], words({1: 0x04}))
        self.assertEqual(result["histogram"], {"10,29": 8})


class FullReleaseFloor(unittest.TestCase):
    # A's photons at raw 10 000 + 2 000 k are corrected to 26 000 + 2 000 k,
    # so eight of them fill the buffer behind a horizon of 24 000. The ninth
    # (raw 26 000) waits, and the head at 26 000 leaves no later than that
    # floor, so it is not forced. It waits for B's bound, B's photon at 25 000
    # goes first and nothing is late.
    def test_head_not_forced(self):
        result = run("full_release_floor")
        self.assertEqual(result["counters"]["a"], counters(10, 10, 0, 0))
        self.assertEqual(result["counters"]["b"], counters(2, 2, 0, 0))
        self.assertEqual([tag[1] for tag in result["issued"]],
                         [0, 0, 25000] + [26000 + 2000 * k for k in range(9)])
        self.assertEqual(len(result["shots"]), 1)
        shot = result["shots"][0]
        self.assertEqual(shot["counts"], {10: 9, 20: 1})
        self.assertEqual(shot["decision_words"], words({1: 0x04, 2: 0x10}))


class LongGap(unittest.TestCase):
    def test_nothing_late_after_gap(self):
        result = run("dr09_long_gap")
        self.assertEqual(result["counters"]["a"], counters(6, 6, 0, 0))
        self.assertEqual(result["counters"]["b"], counters(4, 4, 0, 0))
        self.assertEqual([shot["counts"] for shot in result["shots"]], [{1: 1, 2: 1, 3: 1}] * 2)
        self.assertEqual(result["histogram"], {"1,9": 2, "2,19": 2, "3,14": 2})


class PageSwap(unittest.TestCase):
    # Armed in cycle 250, the swap is latched by A's marker at 300 000 (its
    # arrival is cycle 310), so swap_time is 600 000.
    def test_each_shot_on_one_page(self):
        result = run("dr10_page_swap")
        self.assertEqual(len(result["shots"]), 10)
        for shot in result["shots"]:
            if shot["marker"] < 600000:
                self.assertEqual(shot["counts"], {1: 1, 2: 1})
                self.assertEqual(shot["decision_words"], words({0: 0x06}))
            else:
                self.assertEqual(shot["counts"], {33: 1, 34: 1})
                self.assertEqual(shot["decision_words"], words({4: 0x06}))


class SwapIdleLink(unittest.TestCase):
    # Latched by A's marker at 1 000 000 (arrival cycle 1 020), swap_time is
    # 1 300 000. B sends nothing from 20 000 to 10 000 000, and
    # 10 000 000 - 1 300 000 = 8 700 000 is at least 2^23, so by the compare B's
    # later tags are before swap_time. B switches at cycle 5 116 instead.
    def test_silent_link_switches(self):
        result = run("swap_idle_link")
        self.assertEqual(result["counters"]["a"], counters(26, 26, 0, 0))
        self.assertEqual(result["counters"]["b"], counters(4, 4, 0, 0))
        expected = [{1: 1, 2: 1}, {1: 1}] + [{33: 1}] * 8 + [{33: 1, 34: 1}] + [{33: 1}] * 2
        self.assertEqual([shot["counts"] for shot in result["shots"]], expected)
        self.assertEqual(result["shots"][10]["decision_words"], words({4: 0x06}))


class LaggingLinkStart(unittest.TestCase):
    # A's tags arrive 10 cycles after their raw time and B's 90. A's marker is
    # held by B's idle bound until B's marker is inserted at cycle 90, and from
    # then on each head waits for the other link's bound.
    def test_first_tags_merged(self):
        result = run("lagging_link_start")
        self.assertEqual(result["counters"]["a"], counters(3, 3, 0, 0))
        self.assertEqual(result["counters"]["b"], counters(3, 3, 0, 0))
        self.assertEqual([tag[:2] for tag in result["issued"]],
                         [["a", 0], ["b", 0], ["a", 10000], ["b", 20000], ["a", 30000], ["b", 40000]])
        self.assertEqual(len(result["shots"]), 1)
        shot = result["shots"][0]
        self.assertEqual(shot["counts"], {1: 2, 2: 2})
        self.assertEqual(shot["decision_words"], words({0: 0x06}))


class QuietLinkResume(unittest.TestCase):
    def test_photon_after_long_quiet(self):
        result = run("r2_1_quiet_link_resume")
        self.assertEqual(result["counters"]["b"], counters(4, 4, 0, 0))
        self.assertEqual(result["counters"]["shots"], 14)
        shot = [shot for shot in result["shots"] if shot["marker"] == 12000000][0]
        self.assertEqual(shot["counts"], {1: 1, 2: 1})
        self.assertEqual(result["histogram"]["2,29"], 1)


class HeadBelowWatermark(unittest.TestCase):
    def test_backlog_not_late(self):
        result = run("r2_2_head_below_watermark")
        self.assertEqual(result["counters"]["a"], counters(4, 4, 0, 0))
        self.assertEqual(result["counters"]["b"], counters(2, 2, 0, 0))
        self.assertEqual(result["shots"][0]["counts"], {1: 1, 2: 1, 3: 1, 4: 1})


class WatermarkBufferHead(unittest.TestCase):
    def test_buffered_tag_bounds_watermark(self):
        result = run("watermark_buffer_head")
        self.assertEqual(result["counters"]["b"], counters(3, 3, 0, 0))
        self.assertEqual([tag[1] for tag in result["issued"]], [0, 0, 103000, 104000, 110000])


class MarkerInsideWindow(unittest.TestCase):
    def test_photon_counted_in_second_shot(self):
        result = run("marker_inside_window")
        self.assertEqual(result["counters"]["a"], counters(3, 3, 0, 0))
        self.assertEqual([shot["counts"] for shot in result["shots"]], [{}, {5: 1}])


class LinkHold(unittest.TestCase):
    # B's photon at 29 000 is in its buffer when the hold starts, and ten more
    # arrive during it. B's marker is cleared, so its photons after the hold
    # are rejected.
    def test_loss_accounting(self):
        result = run("link_hold")
        self.assertEqual(result["counters"]["a"], counters(41, 26, 0, 15))
        self.assertEqual(result["counters"]["b"], counters(41, 15, 1 + 10, 15))
        self.assertEqual(result["shots"][0]["counts"], {1: 15, 2: 14})


class BacklogEstimate(unittest.TestCase):
    # A's photons at raw 10 000 to 16 000 are corrected to 13 000 to 19 000.
    # The photon at 16 000 waits in the slot from cycle 17, behind a full buffer
    # and a head register that B's bound (1 until cycle 19, then 1 000 more a
    # cycle) holds until B's marker at 23 001 is inserted in cycle 31. The
    # estimate stays at 14 000, so in cycle 33, with the slot empty behind the
    # disabled photon, the buffer keeps 17 000 and 19 000, W goes in at cycle
    # 35 and leaves between them.
    def test_waiting_tags_hold_estimate(self):
        result = run("backlog_estimate")
        self.assertEqual(result["counters"]["a"], counters(7, 6, 0, 1))
        self.assertEqual(result["counters"]["b"], counters(2, 2, 0, 0))
        self.assertEqual([tag[1] for tag in result["issued"]], [0, 1, 13000, 15000, 17000, 18000, 19000, 23001])
        self.assertEqual(result["shots"][0]["counts"], {1: 4, 2: 1})


class TagBelowLeftHead(unittest.TestCase):
    # t (15 500) enters A's buffer in cycle 66, after h (21 000) has become
    # A's head. B's head 17 000 lies between them and B's buffer holds 19 000,
    # so B's bound stays below h. A's unforced head bounds B's head: B issues
    # both, A issues h when B's horizon reaches it, and t is late on A.
    def test_merge_goes_on(self):
        result = run("tag_below_left_head")
        self.assertEqual(result["counters"]["a"], counters(3, 2, 1, 0))
        self.assertEqual(result["counters"]["b"], counters(4, 4, 0, 0))
        self.assertEqual([tag[1] for tag in result["issued"]], [0, 0, 17000, 19000, 21000, 25000])


if __name__ == "__main__":
    unittest.main()
