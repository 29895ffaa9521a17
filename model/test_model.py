#!/usr/bin/env python3
"""Reference model tests"""

import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import engine_model as em  # noqa: E402
import rate_estimate  # noqa: E402

XP, XM, YP, YM, ZP, ZM = range(6)
PAYLOAD = (0x1111, 0x2222, 0x3333)


def make_engine(node=(0, 0, 0), lanes=2, **config):
    engine = em.Engine(lanes=lanes)
    engine.configure(node=node, enable=True, **config)
    return engine


class RouteTests(unittest.TestCase):

    def test_dimension_order(self):
        self.assertEqual(em.unicast_output((0, 0, 0), (1, 1, 1)), XP)
        self.assertEqual(em.unicast_output((0, 0, 0), (0, 1, 1)), YP)
        self.assertEqual(em.unicast_output((0, 0, 0), (0, 0, 1)), ZP)

    def test_shortest_way_round(self):
        self.assertEqual(em.unicast_output((0, 0, 0), (3, 0, 0)), XP)
        self.assertEqual(em.unicast_output((0, 0, 0), (5, 0, 0)), XM)
        self.assertEqual(em.unicast_output((0, 6, 0), (0, 1, 0)), YP)
        self.assertEqual(em.unicast_output((0, 0, 1), (0, 0, 7)), ZM)

    def test_distance_four_goes_plus(self):
        self.assertEqual(em.unicast_output((2, 0, 0), (6, 0, 0)), XP)
        self.assertEqual(em.unicast_output((6, 0, 0), (2, 0, 0)), XP)
        self.assertEqual(em.unicast_output((0, 0, 5), (0, 0, 1)), ZP)

    def test_addressed_here(self):
        self.assertIsNone(em.unicast_output((3, 4, 5), (3, 4, 5)))

    def test_unicast_is_queued_on_its_output(self):
        engine = make_engine(node=(2, 2, 2))
        packet = em.unicast_packet((2, 5, 2), PAYLOAD)
        result = engine.inject(XM, 0, packet, 10)
        self.assertEqual(result.outputs, {YP: 0})
        engine.observe(YP, 0, packet, 30)
        engine.finish()

    def test_header_is_forwarded_unchanged(self):
        engine = make_engine()
        packet = em.unicast_packet((1, 0, 0), PAYLOAD, upper=0x3FFFFFFFFF)
        engine.inject(XM, 0, packet, 0)
        engine.observe(XP, 0, packet, 20)
        engine.finish()


class VirtualChannelTests(unittest.TestCase):

    def test_plus_wrap_moves_to_vc1(self):
        engine = make_engine(node=(7, 0, 0))
        result = engine.inject(XM, 0, em.unicast_packet((1, 0, 0)), 0)
        self.assertEqual(result.outputs, {XP: 1})

    def test_minus_wrap_moves_to_vc1(self):
        engine = make_engine(node=(0, 3, 0))
        result = engine.inject(XP, 0, em.unicast_packet((6, 3, 0)), 0)
        self.assertEqual(result.outputs, {XM: 1})

    def test_same_dimension_keeps_vc(self):
        engine = make_engine(node=(2, 0, 0))
        self.assertEqual(engine.inject(XM, 1, em.unicast_packet((4, 0, 0)), 0).outputs, {XP: 1})
        self.assertEqual(engine.inject(XM, 0, em.unicast_packet((4, 0, 0)), 1).outputs, {XP: 0})

    def test_turn_returns_to_vc0(self):
        engine = make_engine(node=(2, 0, 0))
        result = engine.inject(XM, 1, em.unicast_packet((2, 1, 0)), 0)
        self.assertEqual(result.outputs, {YP: 0})

    def test_turn_onto_wrap_link_takes_vc1(self):
        engine = make_engine(node=(2, 7, 0))
        result = engine.inject(XM, 0, em.unicast_packet((2, 1, 0)), 0)
        self.assertEqual(result.outputs, {YP: 1})

    def test_vc_from_y_and_z_links(self):
        engine = make_engine(node=(0, 3, 0))
        self.assertEqual(engine.inject(YM, 1, em.unicast_packet((0, 4, 0)), 0).outputs, {YP: 1})
        self.assertEqual(engine.inject(YM, 1, em.unicast_packet((0, 3, 2)), 1).outputs, {ZP: 0})
        self.assertEqual(engine.inject(ZP, 1, em.unicast_packet((0, 3, 6)), 2).outputs, {ZM: 1})


class MulticastTests(unittest.TestCase):

    def test_arrival_link_is_removed(self):
        engine = make_engine(mcast={5: 0b111111})
        packet = em.multicast_packet(5, PAYLOAD)
        result = engine.inject(YP, 0, packet, 0)
        self.assertEqual(sorted(result.outputs), [XP, XM, YM, ZP, ZM])
        for output in result.outputs:
            engine.observe(output, result.outputs[output], packet, 20)
        engine.finish()

    def test_vc_is_chosen_per_output(self):
        engine = make_engine(node=(7, 3, 0), mcast={1: (1 << XP) | (1 << XM) | (1 << YP)})
        result = engine.inject(XM, 1, em.multicast_packet(1), 0)
        self.assertEqual(result.outputs, {XP: 1, YP: 0})

    def test_empty_mask_is_dropped(self):
        engine = make_engine(mcast={2: 1 << ZM})
        self.assertEqual(engine.inject(ZM, 0, em.multicast_packet(2), 0).drop, "DROP_MCAST")
        self.assertEqual(engine.inject(ZM, 0, em.multicast_packet(3), 1).drop, "DROP_MCAST")
        self.assertEqual(engine.read_register(em.REG_DROP_MCAST), (2, em.OKAY))
        self.assertEqual(engine.pending(), [])


class DropTests(unittest.TestCase):

    def test_unicast_to_this_node(self):
        engine = make_engine(node=(1, 2, 3))
        result = engine.inject(XP, 0, em.unicast_packet((1, 2, 3)), 0)
        self.assertEqual(result.drop, "DROP_SELF")
        self.assertEqual(engine.read_register(em.REG_DROP_SELF)[0], 1)

    def test_type_against_vc(self):
        engine = make_engine()
        reserved = (em.make_header(em.RESERVED),) + PAYLOAD
        accumulate = em.contribution_packet(0, 0, 0, 0, 1, 2, 3)
        cases = [(0, reserved), (2, reserved), (0, accumulate), (1, accumulate),
                 (2, em.unicast_packet((1, 0, 0))), (2, em.multicast_packet(0))]
        for time, (vc, packet) in enumerate(cases):
            self.assertEqual(engine.inject(XP, vc, packet, time).drop, "DROP_TYPE")
        self.assertEqual(engine.read_register(em.REG_DROP_TYPE)[0], len(cases))

    def test_type_is_checked_first(self):
        engine = make_engine(lanes=1)
        packet = em.contribution_packet(0, 0, 3, 0, 1, 2, 3)
        self.assertEqual(engine.inject(XP, 0, packet, 0).drop, "DROP_TYPE")

    def test_lane_above_setting(self):
        for lanes in (1, 2, 3):
            engine = make_engine(lanes=lanes, tree={0: {"expected": 2, "link": XP}})
            for lane in range(4):
                result = engine.inject(XM, 2, em.contribution_packet(0, 1, lane, 5, 1, 1, 1), lane)
                self.assertEqual(result.drop, "DROP_LANE" if lane >= lanes else None)

    def test_lane_is_checked_before_tree(self):
        engine = make_engine(lanes=1)
        result = engine.inject(XM, 2, em.contribution_packet(0, 0, 2, 0, 1, 1, 1), 0)
        self.assertEqual(result.drop, "DROP_LANE")

    def test_tree_that_cannot_forward(self):
        engine = make_engine(node=(4, 4, 4), tree={
            0: {"expected": 0, "link": XP},
            1: {"expected": 2, "link": 6},
            2: {"expected": 2, "link": 7},
            3: {"expected": 2, "unicast": True, "dest": (4, 4, 4)},
        })
        for tree in range(4):
            result = engine.inject(YP, 2, em.contribution_packet(tree, 0, 0, tree, 1, 1, 1), tree)
            self.assertEqual(result.drop, "DROP_TREE")
        self.assertEqual(engine.read_register(em.REG_DROP_TREE)[0], 4)

    def test_no_packet_on_vc3(self):
        engine = make_engine()
        with self.assertRaises(ValueError):
            engine.inject(XP, 3, em.unicast_packet((1, 0, 0)), 0)

    def test_closed_links_take_nothing(self):
        engine = em.Engine()
        with self.assertRaises(ValueError):
            engine.inject(XP, 0, em.unicast_packet((1, 0, 0)), 0)

    def test_packets_in_counts_drops(self):
        engine = make_engine()
        engine.inject(XP, 0, em.unicast_packet((0, 0, 0)), 0)
        engine.inject(XP, 0, em.unicast_packet((0, 0, 1)), 1)
        self.assertEqual(engine.read_register(em.REG_PACKETS_IN)[0], 2)
        self.assertEqual(engine.expected_credits(XP, 0), 10)


class AccumulationTests(unittest.TestCase):

    def setUp(self):
        self.engine = make_engine(node=(3, 3, 3), tree={
            4: {"expected": 3, "link": ZM},
            5: {"expected": 2, "unicast": True, "dest": (3, 5, 3)},
            6: {"expected": 1, "unicast": True, "dest": (3, 3, 2)},
        })

    def contribute(self, link, tree, counter, x, y, z, time, partition=2, lane=1):
        packet = em.contribution_packet(tree, partition, lane, counter, x, y, z)
        return self.engine.inject(link, 2, packet, time)

    def test_sum_forwarded_as_accumulate(self):
        self.assertEqual(self.contribute(XP, 4, 9, 1, 2, 3, 0).outputs, {})
        self.assertEqual(self.contribute(YP, 4, 9, 10, 20, 30, 1).outputs, {})
        result = self.contribute(ZM, 4, 9, 100, 200, 300, 2)
        self.assertEqual(result.outputs, {ZM: 2})
        header = em.make_header(em.ACCUMULATE, group=4, partition=2, lane=1, counter=9)
        beat1, beat2 = em.force_beats(111, 222, 333, count=3)
        self.assertEqual(result.sum.beats, (header, beat1, beat2, 0))
        self.engine.observe(ZM, 2, result.sum.beats, 30)
        self.engine.finish()

    def test_sum_wraps_at_32_bits(self):
        self.contribute(XP, 4, 1, 0xFFFFFFFF, -5, 0x7FFFFFFF, 0)
        self.contribute(XM, 4, 1, 2, 3, 1, 1)
        result = self.contribute(YM, 4, 1, 0, 0, 0, 2)
        beat1, beat2 = em.force_beats(1, -2, 0x80000000, count=3)
        self.assertEqual(result.sum.beats[1:3], (beat1, beat2))

    def test_ignored_payload_bits(self):
        packet = list(em.contribution_packet(6, 0, 0, 0, 7, 8, 9, beat3=0xDEAD))
        packet[2] |= 0xABCD << 32
        result = self.engine.inject(XP, 2, tuple(packet), 0)
        self.assertEqual(result.sum.beats[1:], em.force_beats(7, 8, 9, count=1) + (0,))

    def test_unicast_sum_is_routed(self):
        self.contribute(XP, 5, 0, 1, 1, 1, 0)
        result = self.contribute(XM, 5, 0, 1, 1, 1, 1)
        self.assertEqual(result.outputs, {YP: 0})
        header = em.make_header(em.UNICAST, dest=(3, 5, 3), group=5, partition=2, lane=1)
        self.assertEqual(result.sum.beats[0], header)

    def test_unicast_sum_on_wrap_link_takes_vc1(self):
        engine = make_engine(node=(0, 0, 0), tree={0: {"expected": 1, "unicast": True, "dest": (7, 0, 0)}})
        result = engine.inject(YP, 2, em.contribution_packet(0, 0, 0, 0, 1, 1, 1), 0)
        self.assertEqual(result.outputs, {XM: 1})

    def test_overrun_while_sum_waits(self):
        self.contribute(XP, 6, 3, 5, 5, 5, 0)
        result = self.contribute(XP, 6, 3, 7, 7, 7, 40)
        self.assertTrue(result.overrun)
        self.assertEqual(self.engine.read_register(em.REG_ACCUM_OVERRUN)[0], 1)
        self.assertEqual(len(self.engine.pending()), 1)
        self.assertEqual(self.engine.expected_credits(XP, 2), 3)

    def test_row_restarts_after_sum_leaves(self):
        first = self.contribute(XP, 6, 3, 5, 5, 5, 0)
        self.engine.observe(ZM, 0, first.sum.beats, 20)
        second = self.contribute(XP, 6, 3, 7, 7, 7, 21)
        self.assertEqual(second.sum.beats[1:3], em.force_beats(7, 7, 7, count=1))

    def test_overrun_close_to_sum_is_undecided(self):
        first = self.contribute(XP, 6, 3, 5, 5, 5, 0)
        self.contribute(XP, 6, 3, 7, 7, 7, 10)
        with self.assertRaises(em.AmbiguousTiming):
            self.engine.observe(ZM, 0, first.sum.beats, 20)

    def test_rows_are_separate(self):
        self.contribute(XP, 4, 9, 1, 0, 0, 0, partition=0)
        self.contribute(XP, 4, 9, 1, 0, 0, 1, partition=1)
        self.contribute(XP, 4, 9, 1, 0, 0, 2, lane=0)
        self.contribute(XP, 4, 8, 1, 0, 0, 3)
        self.assertEqual(self.engine.pending(), [])
        self.contribute(XP, 4, 9, 1, 0, 0, 4)
        self.contribute(XP, 4, 9, 1, 0, 0, 5)
        result = self.contribute(XP, 4, 9, 1, 0, 0, 6)
        self.assertEqual(result.sum.beats[1:3], em.force_beats(3, 0, 0, count=3))


class OrderTests(unittest.TestCase):

    def setUp(self):
        self.engine = make_engine(mcast={0: (1 << XP) | (1 << YP)})
        self.first = em.unicast_packet((1, 0, 0), (1, 0, 0))
        self.second = em.unicast_packet((1, 0, 0), (2, 0, 0))

    def test_one_source_keeps_order(self):
        self.engine.inject(XM, 0, self.first, 0)
        self.engine.inject(XM, 0, self.second, 4)
        with self.assertRaises(em.ModelError):
            self.engine.observe(XP, 0, self.second, 20)

    def test_sources_interleave_freely(self):
        self.engine.inject(XM, 0, self.first, 0)
        self.engine.inject(XM, 1, self.second, 4)
        self.engine.observe(XP, 1, self.second, 20)
        self.engine.observe(XP, 0, self.first, 24)
        self.engine.finish()

    def test_links_interleave_freely(self):
        self.engine.inject(XM, 0, self.first, 0)
        self.engine.inject(YP, 0, self.second, 1)
        self.engine.observe(XP, 0, self.second, 20)
        self.engine.observe(XP, 0, self.first, 24)
        self.engine.finish()

    def test_multicast_copies_are_ordered_per_output(self):
        group = em.multicast_packet(0, (9, 9, 9))
        self.engine.inject(XM, 0, group, 0)
        self.engine.inject(XM, 0, self.first, 4)
        self.engine.observe(YP, 0, group, 20)
        with self.assertRaises(em.ModelError):
            self.engine.observe(XP, 0, self.first, 22)
        self.engine.observe(XP, 0, group, 23)
        self.engine.observe(XP, 0, self.first, 27)
        self.engine.finish()

    def test_wrong_vc_or_data_fails(self):
        self.engine.inject(XM, 0, self.first, 0)
        with self.assertRaises(em.ModelError):
            self.engine.observe(XP, 1, self.first, 20)
        with self.assertRaises(em.ModelError):
            self.engine.observe(YP, 0, self.first, 20)

    def test_missing_packet_fails_at_finish(self):
        self.engine.inject(XM, 0, self.first, 0)
        with self.assertRaises(em.ModelError):
            self.engine.finish()

    def test_time_runs_forward(self):
        self.engine.inject(XM, 0, self.first, 10)
        with self.assertRaises(ValueError):
            self.engine.inject(XM, 0, self.second, 9)

    def test_packets_out(self):
        self.engine.inject(XM, 0, self.first, 0)
        self.engine.observe(XP, 0, self.first, 20)
        self.assertEqual(self.engine.read_register(em.REG_PACKETS_OUT)[0], 1)


class RegisterTests(unittest.TestCase):

    def test_reset_values(self):
        engine = em.Engine(lanes=3)
        expected = {em.REG_ID: 0x4A525452, em.REG_PARAMS: 0x00060403,
                    em.REG_CONTROL: 0, em.REG_NODE: 0, em.REG_CREDIT: 0x88,
                    em.REG_MCAST + 60: 0, em.REG_TREE: 0, em.REG_DROP_SELF: 0,
                    em.REG_PACKETS_OUT: 0}
        for address, value in expected.items():
            self.assertEqual(engine.read_register(address), (value, em.OKAY))

    def test_field_masks(self):
        engine = em.Engine()
        for address, mask in ((em.REG_CONTROL, 0x1), (em.REG_NODE, 0x777),
                              (em.REG_CREDIT, 0xFF), (em.REG_MCAST + 8, 0x3F),
                              (em.REG_TREE + 12, 0x0777173F)):
            self.assertEqual(engine.write_register(address, 0xFFFFFFFF), em.OKAY)
            self.assertEqual(engine.read_register(address), (mask, em.OKAY))

    def test_byte_strobes(self):
        engine = em.Engine()
        engine.write_register(em.REG_NODE, 0x00000765, strobe=0x2)
        self.assertEqual(engine.read_register(em.REG_NODE)[0], 0x700)
        engine.write_register(em.REG_NODE, 0x00000765, strobe=0x1)
        self.assertEqual(engine.read_register(em.REG_NODE)[0], 0x765)

    def test_unmapped_address(self):
        engine = em.Engine()
        self.assertEqual(engine.read_register(0x018), (0, em.SLVERR))
        self.assertEqual(engine.write_register(0x200, 1), em.SLVERR)
        self.assertEqual(engine.write_register(em.REG_ID, 1), em.OKAY)
        self.assertEqual(engine.read_register(em.REG_ID)[0], 0x4A525452)

    def test_low_address_bits_ignored(self):
        engine = em.Engine()
        engine.write_register(em.REG_NODE + 3, 0x123)
        self.assertEqual(engine.read_register(em.REG_NODE + 1)[0], 0x123)

    def test_counters_clear_and_saturate(self):
        engine = make_engine()
        engine.inject(XP, 0, em.unicast_packet((0, 0, 0)), 0)
        engine.write_register(em.REG_DROP_SELF, 0, strobe=0)
        self.assertEqual(engine.read_register(em.REG_DROP_SELF)[0], 0)
        engine.counters["DROP_SELF"] = 0xFFFFFFFF
        engine.inject(XP, 0, em.unicast_packet((0, 0, 0)), 1)
        self.assertEqual(engine.read_register(em.REG_DROP_SELF)[0], 0xFFFFFFFF)

    def test_credit_grant(self):
        engine = em.Engine()
        for word, vc0, vc1 in ((0x88, 8, 8), (0x00, 8, 8), (0x93, 3, 8), (0x1F, 8, 1)):
            engine.write_register(em.REG_CREDIT, word)
            self.assertEqual((engine.initial_grant(0), engine.initial_grant(1),
                              engine.initial_grant(2)), (vc0, vc1, 1))

    def test_status_is_not_modelled(self):
        with self.assertRaises(em.ModelError):
            em.Engine().read_register(em.REG_STATUS)

    def test_node_change_applies_to_later_packets(self):
        engine = make_engine()
        packet = em.unicast_packet((1, 0, 0))
        self.assertEqual(engine.inject(XM, 0, packet, 0).outputs, {XP: 0})
        engine.write_register(em.REG_NODE, 0x001)
        self.assertEqual(engine.inject(XM, 0, packet, 1).drop, "DROP_SELF")

    def test_tree_and_mcast_writes(self):
        engine = make_engine()
        engine.write_register(em.REG_MCAST + 4 * 7, 1 << ZP)
        engine.write_register(em.REG_TREE + 4 * 2, 0x01001001)
        self.assertEqual(engine.inject(XP, 0, em.multicast_packet(7), 0).outputs, {ZP: 0})
        result = engine.inject(XP, 2, em.contribution_packet(2, 0, 0, 0, 1, 1, 1), 1)
        self.assertEqual(result.outputs, {ZP: 0})

    def test_reset_clears_state(self):
        engine = make_engine(node=(1, 1, 1))
        engine.inject(XP, 0, em.unicast_packet((0, 0, 0)), 0)
        engine.reset()
        self.assertEqual(engine.read_register(em.REG_NODE)[0], 0)
        self.assertEqual(engine.read_register(em.REG_PACKETS_IN)[0], 0)
        self.assertEqual(engine.pending(), [])


class RateEstimateTests(unittest.TestCase):

    def run_short(self, choice):
        settings = rate_estimate.Settings(write_choice=choice, warmup=500, cycles=2000)
        return rate_estimate.Scheduler(settings).run()

    def test_scheduler_rules_hold(self):
        for choice in ("combinational", "rotating", "planned"):
            result = self.run_short(choice)
            self.assertLessEqual(result["rate"], 1.5)
            self.assertGreater(result["rate"], 1.0)
            self.assertLessEqual(result["link_max"], 0.25)

    def test_specified_scheduler_meets_target(self):
        self.assertGreaterEqual(self.run_short("combinational")["rate"], rate_estimate.TARGET)


if __name__ == "__main__":
    unittest.main(verbosity=2)
