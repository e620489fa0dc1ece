# ==========================================================================
# test_model.py
# Hand-worked cases of the reference model
# ==========================================================================

import os
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import rob_model as rm  # noqa: E402


def program(model, digit, slot, limbs, tag, limb_tags=None):
    entry = rm.schedule_entry(tag, limbs)
    assert model.ahb(rm.SCHEDULE_BASE + 8 * digit, True, entry & rm.MASK32)[0] == rm.OKAY
    assert model.ahb(rm.SCHEDULE_BASE + 8 * digit + 4, True, entry >> 32)[0] == rm.OKAY
    for limb in range(4) if limb_tags is None else limb_tags:
        desc = rm.descriptor_entry(digit, slot, limb)
        assert model.ahb(rm.DESCRIPTOR_BASE + 4 * (4 * digit + limb), True, desc)[0] == rm.OKAY


def data(inst, limb):
    return rm.tile_coefficients(inst, limb)


# --------------------------------------------------------------------------
# Data format
# --------------------------------------------------------------------------

def test_residue_hand_value():
    # inst 5, limb 2, coefficient 1: check (215 + 298 + 29 + 341) mod 1024 = 883
    assert rm.residue(5, 2, 1) == 0x00500000 | 0x00080000 | 0x00000400 | 883


def test_residue_never_zero():
    assert all(rm.residue(i, l, c) for i in (0, 1, 4095) for l in range(4) for c in range(256))


def test_ingress_beat_layout():
    coefficients = list(range(1000, 1256))
    beat = rm.ingress_beat(coefficients, 3)
    assert beat[0] == 1048 and beat[15] == 1063


def test_egress_beat_four_limbs():
    limbs = [[100 * l + c for c in range(256)] for l in range(4)]
    beat = rm.egress_beat(limbs, 4, 5)
    # coefficient 4j+c of limb l in residue 4c+l, j = 5
    assert beat[0] == 20 and beat[1] == 120 and beat[3] == 320
    assert beat[4] == 21 and beat[13] == 123 and beat[15] == 323


def test_egress_beat_one_limb_zero_lanes():
    limbs = [[7 + c for c in range(256)]] + [[0xDEAD] * 256] * 3
    beat = rm.egress_beat(limbs, 1, 63)
    assert beat[0::4] == [259, 260, 261, 262]
    assert all(beat[r] == 0 for r in range(16) if r % 4)


def test_pack_order():
    assert rm.pack([1] + [0] * 15) == 1
    assert rm.pack([0] * 15 + [0xABCD0123]) == 0xABCD0123 << 480
    assert rm.unpack(rm.pack(list(range(16)))) == list(range(16))


def test_beat_hash_sensitive_to_lane_and_order():
    beat = list(range(1, 17))
    swapped = beat[:]
    swapped[3], swapped[4] = swapped[4], swapped[3]
    assert rm.beat_hash(beat) != rm.beat_hash(swapped)
    assert rm.beat_hash([0] * 16) != rm.beat_hash([0] * 15 + [1])


# --------------------------------------------------------------------------
# Partition mapping
# --------------------------------------------------------------------------

def test_bank_and_address_hand_case():
    # pair 3, limb 3, slot 5, local beat 2
    assert rm.Partition.bank(3, 3) == 1
    assert rm.Partition.address(5, 2, 3) == 91


def test_ingress_beat_bank_rotation():
    # an ingress beat writes one address in all eight banks, lanes rotated by 2l
    for limb in range(4):
        assert sorted(rm.Partition.bank(i, limb) for i in range(8)) == list(range(8))


def test_global_egress_beat():
    # partition 2, local beat 9 (m 2, q 1) is global beat 41, and 41 div 4 mod 4 is 2
    assert rm.Partition.global_beat(2, 9) == 41
    assert (41 // 4) % 4 == 2


@pytest.mark.parametrize("limbs", [1, 2, 3, 4])
def test_partition_path_matches_egress_format(limbs):
    tiles = {l: data(9, l) for l in range(limbs)}
    direct = rm.Digit(0, 0, 0, limbs, tiles, 9).beats()
    assert rm.partition_egress(tiles, limbs, slot=6) == direct


# --------------------------------------------------------------------------
# Slot check and claim
# --------------------------------------------------------------------------

def test_slot_check_outcomes():
    m = rm.RobModel()
    program(m, 1, 3, 2, 0x1111)
    program(m, 2, 3, 1, 0x2222)
    assert m.tile(4, data(1, 0)) == "claimed"
    assert m.tile(4, data(1, 0)) == "stall"      # same limb again
    assert m.tile(8, data(2, 0)) == "stall"      # another digit on slot 3
    assert m.slots_register() == 0x0008
    assert m.tile(5, data(1, 1)) == "accepted"
    assert m.slots_register() == 0x0808          # claimed and released
    assert m.tile(8, data(2, 0)) == "stall"      # released but not read out
    digit = m.read_out()
    assert (digit.owner, digit.tag, digit.limbs) == (1, 0x1111, 2)
    assert m.tile(8, data(2, 0)) == "claimed"


def test_limb_range_discard():
    m = rm.RobModel()
    program(m, 7, 2, 2, 0x7777)
    assert m.tile(4 * 7 + 2, data(1, 2)) == "discarded"
    assert m.limb_range == 1
    assert m.slots_register() == 0
    assert m.tile(4 * 7 + 0, data(1, 0)) == "claimed"
    assert m.tile(4 * 7 + 3, data(1, 3)) == "discarded"
    assert m.slots_register() == 0x04
    assert m.ahb(rm.REG_ERROR, False) == (rm.OKAY, 1)
    m.ahb(rm.REG_ERROR, True, 0)
    assert m.limb_range == 1
    m.ahb(rm.REG_ERROR, True, 1)
    assert m.limb_range == 0


def test_one_limb_digit_then_next_on_slot():
    m = rm.RobModel()
    program(m, 1, 3, 1, 0x0101)
    program(m, 2, 3, 1, 0x0202)
    assert m.offer(4, data(10, 0), 10) == "claimed"
    assert m.offer(8, data(11, 0), 11) == "claimed"
    out = m.drain()
    assert [d.inst for d in out] == [10, 11]
    assert out[0].beats()[0][0] == rm.residue(10, 0, 0)
    assert out[1].beats()[0][0] == rm.residue(11, 0, 0)


def test_release_order_is_completion_then_claim():
    m = rm.RobModel()
    program(m, 1, 1, 2, 0xA1)
    program(m, 2, 2, 1, 0xA2)
    m.tile(4, data(1, 0), 1)
    m.tile(8, data(2, 0), 2)
    m.tile(5, data(1, 1), 1)
    assert [m.read_out().inst, m.read_out().inst] == [2, 1]


def test_deadlock_when_rule_broken():
    m = rm.RobModel()
    program(m, 1, 4, 2, 0xB1)
    program(m, 2, 4, 1, 0xB2)
    m.offer(4, data(1, 0))
    with pytest.raises(rm.Deadlock):
        m.offer(8, data(2, 0))


def test_core_reset_clears_broken_order():
    m = rm.RobModel()
    program(m, 1, 4, 2, 0xB1)
    program(m, 2, 4, 1, 0xB2)
    m.offer(4, data(1, 0), 1)
    assert m.tile(8, data(2, 0), 2) == "stall"
    assert not m.idle() and m.slots_register() == 1 << 4
    m.core_reset()
    assert m.idle() and m.slots_register() == 0 and m.enable == 0
    assert m.descriptor[4] == rm.descriptor_entry(1, 4, 0)
    assert m.offer(4, data(3, 0), 3) == "claimed"
    assert m.offer(5, data(3, 1), 3) == "accepted"
    assert m.offer(8, data(4, 0), 4) == "claimed"
    assert [d.inst for d in m.drain()] == [3, 4]


def test_tag_taken_at_claim():
    m = rm.RobModel()
    program(m, 3, 0, 2, 0x0AAA)
    m.tile(12, data(1, 0), 1)
    entry = rm.schedule_entry(0x0BBB, 2)
    m.ahb(rm.SCHEDULE_BASE + 24, True, entry & rm.MASK32)
    m.ahb(rm.SCHEDULE_BASE + 28, True, entry >> 32)
    m.tile(13, data(1, 1), 1)
    assert m.read_out().tag == 0x0AAA
    m.tile(12, data(2, 0), 2)
    m.tile(13, data(2, 1), 2)
    assert m.read_out().tag == 0x0BBB


def rewrite_schedule(model, digit, tag, limbs):
    entry = rm.schedule_entry(tag, limbs)
    assert model.ahb(rm.SCHEDULE_BASE + 8 * digit, True, entry & rm.MASK32)[0] == rm.OKAY
    assert model.ahb(rm.SCHEDULE_BASE + 8 * digit + 4, True, entry >> 32)[0] == rm.OKAY


def check_digit(digit, owner, tag, limbs, inst):
    assert (digit.owner, digit.tag, digit.limbs, digit.inst) == (owner, tag, limbs, inst)
    assert sorted(digit.data) == list(range(limbs))
    expected = {l: data(inst, l) for l in range(limbs)}
    assert digit.beats() == rm.partition_egress(expected, limbs, slot=digit.slot)


def test_count_grows_for_next_use():
    # digit 5 on slot 6 with two limbs and tag 0x05E1, tags 20 to 23
    m = rm.RobModel()
    program(m, 5, 6, 2, 0x05E1)
    program(m, 9, 6, 4, 0x09F0)
    m.ahb(rm.REG_CONTROL, True, 1)
    assert m.tile(20, data(1, 0), 1) == "claimed"
    assert m.tile(21, data(1, 1), 1) == "accepted"
    # four limbs and a new tag for the next use
    rewrite_schedule(m, 5, 0x05E2, 4)
    # limb 3 is not below the claimed count of 2, so it waits for the slot
    assert m.tile(23, data(2, 3), 2) == "stall"
    check_digit(m.read_out(), 5, 0x05E1, 2, 1)
    assert m.slots_register() == 0
    assert m.tile(23, data(2, 3), 2) == "claimed"
    for limb in range(3):
        assert m.tile(20 + limb, data(2, limb), 2) == "accepted"
    for limb in range(4):
        assert m.offer(36 + limb, data(3, limb), 3) in ("claimed", "accepted")
    out = m.drain()
    assert [d.inst for d in out] == [1, 2, 3]
    check_digit(out[1], 5, 0x05E2, 4, 2)
    check_digit(out[2], 9, 0x09F0, 4, 3)
    assert m.limb_range == 0 and m.discarded == 0
    assert m.slots_register() == 0 and m.idle()


def test_count_shrinks_for_next_use():
    # digit 6 on slot 1 with four limbs and tag 0x06E1, tags 24 to 27
    m = rm.RobModel()
    program(m, 6, 1, 4, 0x06E1)
    program(m, 10, 1, 1, 0x0AF0)
    m.ahb(rm.REG_CONTROL, True, 1)
    assert m.tile(24, data(1, 0), 1) == "claimed"
    assert m.tile(25, data(1, 1), 1) == "accepted"
    # two limbs and a new tag for the next use
    rewrite_schedule(m, 6, 0x06E2, 2)
    # limbs 2 and 3 join the use that was claimed with four limbs
    assert m.tile(26, data(1, 2), 1) == "accepted"
    assert m.tile(27, data(1, 3), 1) == "accepted"
    assert m.limb_range == 0 and m.discarded == 0
    assert m.offer(40, data(2, 0), 2) == "claimed"
    assert m.offer(24, data(3, 0), 3) == "claimed"
    assert m.offer(25, data(3, 1), 3) == "accepted"
    out = m.drain()
    assert [d.inst for d in out] == [1, 2, 3]
    check_digit(out[0], 6, 0x06E1, 4, 1)
    check_digit(out[1], 10, 0x0AF0, 1, 2)
    check_digit(out[2], 6, 0x06E2, 2, 3)
    assert m.limb_range == 0 and m.discarded == 0
    assert m.slots_register() == 0 and m.idle()


# --------------------------------------------------------------------------
# Register map and tables
# --------------------------------------------------------------------------

def test_register_reset_values():
    m = rm.RobModel()
    assert m.ahb(rm.REG_ID, False) == (rm.OKAY, 0x524F4201)
    assert m.ahb(rm.REG_CONTROL, False) == (rm.OKAY, 0)
    assert m.ahb(rm.REG_STATUS, False) == (rm.OKAY, 1)
    assert m.ahb(rm.REG_ERROR, False) == (rm.OKAY, 0)
    assert m.ahb(rm.REG_SLOTS, False) == (rm.OKAY, 0)


def test_reserved_bits_and_write_only():
    m = rm.RobModel()
    m.ahb(rm.REG_CONTROL, True, 0xFFFFFFFF)
    assert m.ahb(rm.REG_CONTROL, False)[1] == 1
    assert m.ahb(rm.REG_BIST_CONTROL, False)[1] == 0
    m.ahb(rm.REG_ID, True, 0)
    assert m.ahb(rm.REG_ID, False)[1] == rm.ID_VALUE


@pytest.mark.parametrize("address,size", [(0x0004, 0), (0x0004, 1), (0x0004, 3), (0x0005, 2),
                                          (0x0006, 2), (0x0007, 2)])
def test_size_and_alignment_errors_change_nothing(address, size):
    m = rm.RobModel()
    assert m.ahb(address, True, 1, size) == (rm.ERROR, 0)
    assert m.enable == 0


@pytest.mark.parametrize("address", [0x0020, 0x0024, 0x03FC, 0x1000, 0x1004, 0x8000, 0xFFFC])
def test_unmapped_errors(address):
    m = rm.RobModel()
    assert m.ahb(address, False)[0] == rm.ERROR
    assert m.ahb(address, True, 1)[0] == rm.ERROR


def test_table_edges_mapped():
    m = rm.RobModel()
    for address in (0x0400, 0x07FC, 0x0800, 0x0FFC):
        assert m.ahb(address, False)[0] == rm.OKAY


def test_schedule_staging():
    m = rm.RobModel()
    m.ahb(rm.SCHEDULE_BASE + 8 * 5, True, 0x11112222)
    # a read returns the table's content, not the staged word
    assert m.ahb(rm.SCHEDULE_BASE + 8 * 5, False)[1] == 0
    # the staged word is the last low word written to any entry
    m.ahb(rm.SCHEDULE_BASE + 8 * 9 + 4, True, 0x33334444)
    assert m.schedule[9] == 0x33334444_11112222
    assert m.ahb(rm.SCHEDULE_BASE + 8 * 9, False)[1] == 0x11112222
    assert m.ahb(rm.SCHEDULE_BASE + 8 * 9 + 4, False)[1] == 0x33334444
    assert m.schedule[5] == 0
    # 0 after the core reset, and the tables keep their content
    m.core_reset()
    m.ahb(rm.SCHEDULE_BASE + 8 * 7 + 4, True, 0x55556666)
    assert m.schedule[7] == 0x55556666_00000000
    assert m.schedule[9] == 0x33334444_11112222


def test_descriptor_unused_bits_stored():
    m = rm.RobModel()
    m.ahb(rm.DESCRIPTOR_BASE + 4 * 200, True, 0xFFFFFFFF)
    assert m.ahb(rm.DESCRIPTOR_BASE + 4 * 200, False)[1] == 0xFFFFFFFF
    fields = rm.descriptor_fields(0xFFFFFFFF)
    assert fields == {"digit": 255, "slot": 7, "limb": 3, "modulus": 255}


# --------------------------------------------------------------------------
# BIST
# --------------------------------------------------------------------------

def test_bist_refused_while_enabled_or_busy_slot():
    m = rm.RobModel()
    program(m, 1, 0, 2, 0x1)
    m.ahb(rm.REG_CONTROL, True, 1)
    m.ahb(rm.REG_BIST_CONTROL, True, 1)
    assert m.status() & 0x10 and not m.status() & 0x04
    m.ahb(rm.REG_CONTROL, True, 0)
    m.tile(4, data(1, 0))
    m.bist_refused = 0
    assert not m.bist_start()
    assert m.status() == 0x10


def test_bist_clears_tables():
    m = rm.RobModel()
    program(m, 1, 0, 2, 0x1234)
    assert m.bist_start()
    assert m.status() == 0x0D
    assert all(e == 0 for e in m.descriptor) and all(e == 0 for e in m.schedule)


def test_table_access_during_bist():
    m = rm.RobModel()
    m.bist_busy = 1
    assert m.ahb(rm.DESCRIPTOR_BASE, False)[0] == rm.ERROR
    assert m.ahb(rm.SCHEDULE_BASE + 4, True, 1)[0] == rm.ERROR
    assert m.ahb(rm.REG_STATUS, False) == (rm.OKAY, 0x03)
    m.ahb(rm.REG_CONTROL, True, 1)
    assert m.enable == 0


# --------------------------------------------------------------------------
# Generated cases
# --------------------------------------------------------------------------

def test_generated_cases_current(tmp_path):
    import generate_vectors
    cases = os.path.join(os.path.dirname(os.path.abspath(__file__)), "cases")
    for generate in (generate_vectors.workload, generate_vectors.backpressure,
                     generate_vectors.mixed, generate_vectors.slots):
        path, _ = generate(str(tmp_path))
        name = os.path.basename(path)
        with open(path) as new, open(os.path.join(cases, name)) as old:
            assert new.read() == old.read(), f"{name} is stale: run model/generate_vectors.py"
