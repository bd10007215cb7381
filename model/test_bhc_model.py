"""Unit tests of the bhc reference model."""

import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import bhc_model as bhc


def meters(value):
    return round(value * 2**15)


def full_list(intensity=100):
    return [(meters(10 * k), intensity) for k in range(1, 9)]


# Constants

def test_constants():
    assert bhc.RANGE_MAX == 2**24 - 1
    assert bhc.INTENSITY_MAX == 4095
    assert bhc.LIST_SIZE == 8
    assert bhc.STACK_ENTRIES == 17
    assert (bhc.MODE_FIRST, bhc.MODE_STRONGEST, bhc.MODE_LAST, bhc.MODE_ALL) == (0, 1, 2, 3)


# Merge

def test_merge_into_first_containing_entry():
    entries = [(meters(9.0), 100), (meters(10.0), 200), (meters(10.8), 300)]
    result, dropped = bhc.apply_hit(entries, meters(10.4), 50, meters(0.5))
    assert not dropped
    assert result == [(meters(9.0), 100), (meters(10.0), 250), (meters(10.8), 300)]


def test_merge_keeps_nearer_range_and_order():
    entries = [(meters(5.0), 10), (meters(10.0), 20), (meters(20.0), 30)]
    result, _ = bhc.apply_hit(entries, meters(9.75), 5, meters(0.5))
    assert result == [(meters(5.0), 10), (meters(9.75), 25), (meters(20.0), 30)]
    result, _ = bhc.apply_hit(entries, meters(10.25), 5, meters(0.5))
    assert result == [(meters(5.0), 10), (meters(10.0), 25), (meters(20.0), 30)]


def test_merge_at_window_edges():
    entries = [(meters(10.0), 1)]
    window = meters(0.5)
    for hit_range in (meters(9.5), meters(10.5)):
        result, _ = bhc.apply_hit(entries, hit_range, 1, window)
        assert len(result) == 1
    for hit_range in (meters(9.5) - 1, meters(10.5) + 1):
        result, _ = bhc.apply_hit(entries, hit_range, 1, window)
        assert len(result) == 2


def test_apply_hit_does_not_mutate_input():
    entries = full_list()
    copy = list(entries)
    bhc.apply_hit(entries, meters(15), 7, 0)
    bhc.apply_hit(entries, meters(20), 7, 0)
    assert entries == copy


# Insertion

def test_insert_in_order():
    entries = [(meters(10), 1), (meters(30), 3)]
    result, dropped = bhc.apply_hit(entries, meters(20), 2, meters(0.5))
    assert not dropped
    assert result == [(meters(10), 1), (meters(20), 2), (meters(30), 3)]
    result, _ = bhc.apply_hit(entries, meters(5), 4, meters(0.5))
    assert result == [(meters(5), 4), (meters(10), 1), (meters(30), 3)]


def test_insert_at_end():
    entries = [(meters(10), 1), (meters(30), 3)]
    result, dropped = bhc.apply_hit(entries, meters(40), 4, meters(0.5))
    assert not dropped
    assert result == [(meters(10), 1), (meters(30), 3), (meters(40), 4)]


def test_insert_into_empty_list():
    assert bhc.apply_hit([], 0, 0, 0) == ([(0, 0)], False)


def test_full_list_hit_farther_than_every_entry():
    result, dropped = bhc.apply_hit(full_list(), meters(95), 4000, 0)
    assert dropped
    assert result == full_list()[:7] + [(meters(95), 4000)]
    mask, first, strongest, last = bhc.returns(result, bhc.MODE_ALL)
    assert last == (meters(95), 4000)
    assert strongest == (meters(95), 4000)
    assert first == (meters(10), 100)


def test_full_list_near_hit():
    result, dropped = bhc.apply_hit(full_list(), meters(5), 9, 0)
    assert dropped
    assert result == [(meters(5), 9)] + full_list()[:7]
    result, dropped = bhc.apply_hit(full_list(), meters(45), 9, 0)
    assert dropped
    assert result == full_list()[:4] + [(meters(45), 9)] + full_list()[4:7]


def test_full_list_merge_drops_nothing():
    result, dropped = bhc.apply_hit(full_list(), meters(80), 9, 0)
    assert not dropped
    assert result == full_list()[:7] + [(meters(80), 109)]


# Window extremes

def test_window_zero_merges_only_equal_range():
    entries = [(meters(10), 100)]
    assert bhc.apply_hit(entries, meters(10), 5, 0) == ([(meters(10), 105)], False)
    result, _ = bhc.apply_hit(entries, meters(10) + 1, 5, 0)
    assert result == [(meters(10), 100), (meters(10) + 1, 5)]
    result, _ = bhc.apply_hit(entries, meters(10) - 1, 5, 0)
    assert result == [(meters(10) - 1, 5), (meters(10), 100)]


def test_window_maximum_merges_into_entry_zero():
    window = bhc.RANGE_MAX
    entries = [(meters(100), 1), (meters(200), 2), (meters(300), 3)]
    for hit_range in (0, meters(150), meters(300), bhc.RANGE_MAX):
        result, dropped = bhc.apply_hit(entries, hit_range, 10, window)
        assert not dropped
        assert result[0] == (min(hit_range, meters(100)), 11)
        assert result[1:] == entries[1:]


# Range extremes

def test_range_zero_with_window_over_entry():
    # An entry at 0.25 m with a 0.5 m window has a lower bound below 0,
    # which is clamped to 0 and contains a hit at 0.
    entries = [(meters(0.25), 100)]
    assert bhc.apply_hit(entries, 0, 5, meters(0.5)) == ([(0, 105)], False)
    assert bhc.apply_hit(entries, 1, 5, meters(0.5)) == ([(1, 105)], False)
    assert bhc.gate_bounds(meters(0.25), meters(0.5)) == (0, meters(0.75))


def test_range_maximum_with_window_over_entry():
    entries = [(bhc.RANGE_MAX - meters(0.25), 100)]
    result, _ = bhc.apply_hit(entries, bhc.RANGE_MAX, 5, meters(0.5))
    assert result == [(bhc.RANGE_MAX - meters(0.25), 105)]
    assert bhc.gate_bounds(bhc.RANGE_MAX - meters(0.25), meters(0.5)) == (
        bhc.RANGE_MAX - meters(0.75),
        bhc.RANGE_MAX,
    )


def test_entries_at_range_extremes():
    entries = [(0, 1), (1, 2)]
    result, _ = bhc.apply_hit(entries, bhc.RANGE_MAX, 3, 0)
    assert result == [(0, 1), (1, 2), (bhc.RANGE_MAX, 3)]
    result, _ = bhc.apply_hit(result, bhc.RANGE_MAX, 3, 0)
    assert result == [(0, 1), (1, 2), (bhc.RANGE_MAX, 6)]
    result, _ = bhc.apply_hit(result, 1, 3, 1)
    assert result == [(0, 4), (1, 2), (bhc.RANGE_MAX, 6)]
    result, _ = bhc.apply_hit([(bhc.RANGE_MAX, 7)], 0, 1, bhc.RANGE_MAX)
    assert result == [(0, 8)]


# Intensity

def test_intensity_saturates():
    entries = [(meters(10), 4000)]
    assert bhc.apply_hit(entries, meters(10), 95, 0) == ([(meters(10), 4095)], False)
    assert bhc.apply_hit(entries, meters(10), 96, 0) == ([(meters(10), 4095)], False)
    assert bhc.apply_hit([(meters(10), 4095)], meters(10), 4095, 0) == ([(meters(10), 4095)], False)
    assert bhc.apply_hit(entries, meters(10), 94, 0) == ([(meters(10), 4094)], False)


# Returns

def test_strongest_tie_goes_to_nearer_entry():
    entries = [(meters(10), 5), (meters(20), 900), (meters(30), 900), (meters(40), 899)]
    assert bhc.returns(entries, bhc.MODE_STRONGEST)[2] == (meters(20), 900)
    entries = [(meters(10), 900), (meters(20), 900)]
    assert bhc.returns(entries, bhc.MODE_STRONGEST)[2] == (meters(10), 900)


def test_strongest_tie_after_saturation():
    entries = [(meters(10), 4000), (meters(20), 4000)]
    entries, _ = bhc.apply_hit(entries, meters(20), 4000, 0)
    entries, _ = bhc.apply_hit(entries, meters(10), 4000, 0)
    assert entries == [(meters(10), 4095), (meters(20), 4095)]
    assert bhc.returns(entries, bhc.MODE_ALL)[2] == (meters(10), 4095)


@pytest.mark.parametrize(
    "mode, expected",
    [
        (bhc.MODE_FIRST, (0b100, (10, 1), (0, 0), (0, 0))),
        (bhc.MODE_STRONGEST, (0b010, (0, 0), (20, 3), (0, 0))),
        (bhc.MODE_LAST, (0b001, (0, 0), (0, 0), (30, 2))),
        (bhc.MODE_ALL, (0b111, (10, 1), (20, 3), (30, 2))),
    ],
)
def test_return_modes(mode, expected):
    assert bhc.returns([(10, 1), (20, 3), (30, 2)], mode) == expected


@pytest.mark.parametrize("mode", [bhc.MODE_FIRST, bhc.MODE_STRONGEST, bhc.MODE_LAST, bhc.MODE_ALL])
def test_empty_list_has_no_return(mode):
    assert bhc.returns([], mode) == (0, (0, 0), (0, 0), (0, 0))
    assert bhc.encode_record(0xFFFF, [], mode) == 0xFFFF << 112


def test_single_entry_is_first_strongest_and_last():
    assert bhc.returns([(7, 0)], bhc.MODE_ALL) == (0b111, (7, 0), (7, 0), (7, 0))


# Record formats

def test_record_bit_positions():
    assert bhc.encode_record(1, [], bhc.MODE_ALL) == 1 << 112
    assert bhc.encode_record(0x8000, [], bhc.MODE_ALL) == 1 << 127
    assert bhc.encode_record(0, [(1, 0)], bhc.MODE_FIRST) == 1 << 110 | 1 << 84
    assert bhc.encode_record(0, [(0, 1)], bhc.MODE_FIRST) == 1 << 110 | 1 << 72
    assert bhc.encode_record(0, [(1, 0)], bhc.MODE_STRONGEST) == 1 << 109 | 1 << 48
    assert bhc.encode_record(0, [(0, 1)], bhc.MODE_STRONGEST) == 1 << 109 | 1 << 36
    assert bhc.encode_record(0, [(1, 0)], bhc.MODE_LAST) == 1 << 108 | 1 << 12
    assert bhc.encode_record(0, [(0, 1)], bhc.MODE_LAST) == 1 << 108 | 1
    top = [(bhc.RANGE_MAX, bhc.INTENSITY_MAX)]
    assert bhc.encode_record(0xFFFF, top, bhc.MODE_ALL) == (1 << 128) - 1 - (1 << 111)


def test_record_example():
    entries = [(meters(10), 0x123), (meters(20), 0xABC), (meters(30), 0x456)]
    value = bhc.encode_record(0xBEEF, entries, bhc.MODE_ALL)
    assert value == 0xBEEF_7_050000_123_0A0000_ABC_0F0000_456
    decoded = bhc.decode_record(value)
    assert decoded["tag"] == 0xBEEF
    assert decoded["mask"] == 0b111
    assert decoded["has_first"] and decoded["has_strong"] and decoded["has_last"]
    assert decoded["first"] == (meters(10), 0x123)
    assert decoded["strongest"] == (meters(20), 0xABC)
    assert decoded["last"] == (meters(30), 0x456)


def test_record_decode_ignores_reserved_bit():
    value = bhc.encode_record(5, [(3, 4)], bhc.MODE_LAST)
    assert bhc.decode_record(value | 1 << 111) == bhc.decode_record(value)


def test_box_start_bit_positions():
    assert bhc.encode_box_start(0, 0, 1) == 1
    assert bhc.encode_box_start(0, 0, 1 << 31) == 1 << 31
    assert bhc.encode_box_start(0, 1, 0) == 1 << 64
    assert bhc.encode_box_start(0, 0x8000, 0) == 1 << 79
    assert bhc.encode_box_start(1, 0, 0) == 1 << 90
    assert bhc.encode_box_start(15, 0, 0) == 0xF << 90
    value = bhc.encode_box_start(11, 0x1234, 0xDEADBEEF)
    assert bhc.decode_box(value) == {"kind": 0, "slot": 11, "ray": 0, "tag": 0x1234, "root": 0xDEADBEEF}


def test_box_inner_bit_positions():
    assert bhc.encode_box_inner(0, 0, 1, 0, False, False, False) == 1 << 94 | 1
    assert bhc.encode_box_inner(0, 0, 0, 1, False, False, False) == 1 << 94 | 1 << 32
    assert bhc.encode_box_inner(0, 0, 0, 0, True, False, False) == 1 << 94 | 1 << 64
    assert bhc.encode_box_inner(0, 0, 0, 0, False, True, False) == 1 << 94 | 1 << 65
    assert bhc.encode_box_inner(0, 0, 0, 0, False, False, True) == 1 << 94 | 1 << 66
    assert bhc.encode_box_inner(0, 1, 0, 0, False, False, False) == 1 << 94 | 1 << 87
    assert bhc.encode_box_inner(0, 7, 0, 0, False, False, False) == 1 << 94 | 7 << 87
    value = bhc.encode_box_inner(3, 5, 0x11111111, 0xFFFFFFFF, True, False, True)
    assert bhc.decode_box(value) == {
        "kind": 1,
        "slot": 3,
        "ray": 5,
        "near1": True,
        "hit1": False,
        "hit0": True,
        "child1": 0xFFFFFFFF,
        "child0": 0x11111111,
    }


def test_box_leaf_and_invalid_bit_positions():
    assert bhc.encode_box_leaf(0, 0, 1) == 2 << 94 | 1
    assert bhc.encode_box_leaf(2, 6, 255) == 2 << 94 | 2 << 90 | 6 << 87 | 0xFF
    assert bhc.decode_box(bhc.encode_box_leaf(2, 6, 200)) == {"kind": 2, "slot": 2, "ray": 6, "count": 200}
    assert bhc.encode_box_invalid(9, 4) == 3 << 94 | 9 << 90 | 4 << 87
    assert bhc.decode_box(bhc.encode_box_invalid(9, 4)) == {"kind": 3, "slot": 9, "ray": 4}


def test_box_decode_ignores_reserved_bits():
    start = bhc.encode_box_start(4, 0xAAAA, 0x5555)
    ignored = 0x7 << 87 | 0x7F << 80 | 0xFFFFFFFF << 32
    assert bhc.decode_box(start | ignored) == bhc.decode_box(start)

    inner = bhc.encode_box_inner(4, 2, 0x5555, 0xAAAA, True, True, False)
    inner_reserved = ((1 << 87) - 1) ^ ((1 << 67) - 1)
    assert bhc.decode_box(inner | inner_reserved) == bhc.decode_box(inner)

    leaf = bhc.encode_box_leaf(4, 2, 17)
    leaf_reserved = ((1 << 87) - 1) ^ 0xFF
    assert bhc.decode_box(leaf | leaf_reserved) == bhc.decode_box(leaf)


def test_hit_bit_positions():
    assert bhc.encode_hit(0, 0, 0, 1) == 1
    assert bhc.encode_hit(0, 0, 0, 0x800) == 1 << 11
    assert bhc.encode_hit(0, 0, 1, 0) == 1 << 12
    assert bhc.encode_hit(0, 0, 1 << 23, 0) == 1 << 35
    assert bhc.encode_hit(0, 1, 0, 0) == 1 << 36
    assert bhc.encode_hit(1, 0, 0, 0) == 1 << 39
    assert bhc.encode_hit(8, 0, 0, 0) == 1 << 42
    value = bhc.encode_hit(11, 7, bhc.RANGE_MAX, bhc.INTENSITY_MAX)
    assert value == (1 << 43) - 1 - (1 << 41)
    decoded = bhc.decode_hit(value | ((1 << 96) - 1) ^ ((1 << 43) - 1))
    assert decoded == {"slot": 11, "ray": 7, "range": bhc.RANGE_MAX, "intensity": 4095}


def test_node_bit_positions():
    assert bhc.encode_node(bhc.NODE_TEST, 0, 0, 1) == 1
    assert bhc.encode_node(bhc.NODE_TEST, 0, 0, 1 << 31) == 1 << 31
    assert bhc.encode_node(bhc.NODE_TEST, 0, 1, 0) == 1 << 55
    assert bhc.encode_node(bhc.NODE_TEST, 1, 0, 0) == 1 << 58
    assert bhc.encode_node(bhc.NODE_SLOT_FREE, 0, 0, 0) == 1 << 62
    assert bhc.encode_node(bhc.NODE_SLOT_FREE, 11, 0, 0) == 0x6C << 56
    value = bhc.encode_node(bhc.NODE_TEST, 5, 3, 0xCAFEF00D)
    assert bhc.decode_node(value) == {"kind": 0, "slot": 5, "ray": 3, "node": 0xCAFEF00D}
    reserved = ((1 << 55) - 1) ^ ((1 << 32) - 1)
    assert bhc.decode_node(value | reserved) == bhc.decode_node(value)


def test_encoders_reject_wide_fields():
    with pytest.raises(ValueError):
        bhc.encode_hit(16, 0, 0, 0)
    with pytest.raises(ValueError):
        bhc.encode_hit(0, 8, 0, 0)
    with pytest.raises(ValueError):
        bhc.encode_hit(0, 0, bhc.RANGE_MAX + 1, 0)
    with pytest.raises(ValueError):
        bhc.encode_hit(0, 0, 0, 4096)
    with pytest.raises(ValueError):
        bhc.encode_box_leaf(0, 0, 256)
    with pytest.raises(ValueError):
        bhc.encode_box_start(0, 1 << 16, 0)
    with pytest.raises(ValueError):
        bhc.encode_node(2, 0, 0, 0)
    with pytest.raises(ValueError):
        bhc.apply_hit(full_list() + [(meters(90), 1)], 0, 0, 0)


# Sub-ray traversal

def test_subray_root_and_single_child():
    subray = bhc.SubRay()
    assert subray.start(0x100) == 0x100
    assert subray.inner(0x200, 0x300, True, False, False) == 0x200
    assert subray.inner(0x400, 0x500, False, True, True) == 0x500
    assert subray.stack == []
    assert not subray.finished


def test_subray_root_miss_finishes():
    subray = bhc.SubRay()
    subray.start(0x100)
    assert subray.inner(0x200, 0x300, False, False, False) is None
    assert subray.finished
    assert not subray.overflow


def test_subray_requests_nearer_and_pushes_farther():
    subray = bhc.SubRay()
    subray.start(1)
    assert subray.inner(10, 11, True, True, False) == 10
    assert subray.inner(20, 21, True, True, True) == 21
    assert subray.stack == [11, 20]
    assert subray.leaf() == 20
    assert subray.inner(30, 31, False, False, True) == 11
    assert subray.leaf() is None
    assert subray.finished


def test_subray_stack_overflow_at_seventeen_entries():
    subray = bhc.SubRay()
    subray.start(0)
    for depth in range(1, 18):
        assert subray.inner(2 * depth, 2 * depth + 1, True, True, False) == 2 * depth
        assert len(subray.stack) == depth
        assert not subray.overflow

    assert subray.inner(1000, 1001, True, True, True) == 1001
    assert subray.overflow
    assert len(subray.stack) == 17

    for depth in range(17, 0, -1):
        assert subray.leaf() == 2 * depth + 1
    assert subray.leaf() is None
    assert subray.finished
    assert subray.overflow


def test_subray_overflow_is_sticky():
    subray = bhc.SubRay()
    subray.start(0)
    for depth in range(18):
        subray.inner(depth, depth + 100, True, True, False)
    assert subray.overflow
    subray.leaf()
    subray.inner(1, 2, True, True, False)
    assert subray.overflow
    subray.start(5)
    assert subray.overflow
    assert subray.stack == []


def test_subray_pop_of_empty_stack_after_pushes():
    subray = bhc.SubRay()
    subray.start(0)
    subray.inner(1, 2, True, True, False)
    assert subray.leaf() == 2
    assert subray.leaf() is None
    assert subray.finished


def test_subray_start_empties_stack():
    subray = bhc.SubRay()
    subray.start(0)
    subray.inner(1, 2, True, True, False)
    assert subray.start(7) == 7
    assert not subray.finished
    assert subray.leaf() is None


def test_subray_result_without_request_is_protocol_error():
    subray = bhc.SubRay()
    with pytest.raises(bhc.ProtocolError):
        subray.leaf()
    subray.start(0)
    subray.leaf()
    with pytest.raises(bhc.ProtocolError):
        subray.inner(1, 2, True, True, False)


# Beam completion

def finish_subrays(beam, count):
    for _ in range(count):
        beam.subray_done()


def test_beam_finishes_after_eight_subrays():
    beam = bhc.Beam(0x42, 0, bhc.MODE_ALL)
    finish_subrays(beam, 7)
    assert not beam.finished()
    beam.subray_done()
    assert beam.finished()
    assert beam.record() == 0x42 << 112


def test_beam_hits_before_leaf_count():
    beam = bhc.Beam(7, meters(0.5), bhc.MODE_ALL)
    finish_subrays(beam, 7)
    beam.hit(meters(12), 100)
    beam.hit(meters(30), 200)
    beam.hit(meters(12.25), 50)
    assert not beam.finished()
    beam.leaf(3)
    assert not beam.finished()
    beam.subray_done()
    assert beam.finished()
    assert beam.entries == [(meters(12), 150), (meters(30), 200)]
    assert bhc.decode_record(beam.record())["strongest"] == (meters(30), 200)


def test_beam_leaf_count_before_hits():
    beam = bhc.Beam(7, 0, bhc.MODE_FIRST)
    beam.leaf(2)
    finish_subrays(beam, 8)
    assert not beam.finished()
    beam.hit(meters(50), 1)
    assert not beam.finished()
    beam.hit(meters(40), 2)
    assert beam.finished()
    assert bhc.decode_record(beam.record())["first"] == (meters(40), 2)


def test_beam_counts_merged_inserted_and_dropped_hits():
    beam = bhc.Beam(1, 0, bhc.MODE_ALL)
    for k in range(20):
        beam.hit(meters(100 - k), k)
    beam.hit(meters(81), 1)
    beam.leaf(21)
    finish_subrays(beam, 8)
    assert beam.finished()
    assert beam.hits == 21
    assert beam.dropped == 12
    assert beam.entries == [(meters(81), 20)] + [(meters(81 + k), 19 - k) for k in range(1, 8)]


def test_beam_counts_wrap_at_sixteen_bits():
    beam = bhc.Beam(1, bhc.RANGE_MAX, bhc.MODE_ALL)
    total = 257 * 255 + 1
    for _ in range(257):
        beam.leaf(255)
    beam.leaf(1)
    finish_subrays(beam, 7)
    assert beam.leaf_sum == total % 2**16
    for _ in range(total - 1):
        beam.hit(0, 0)
    beam.subray_done()
    assert not beam.finished()
    beam.hit(0, 0)
    assert beam.hits == total % 2**16
    assert beam.finished()


def test_beam_events_after_finish_are_protocol_errors():
    beam = bhc.Beam(1, 0, bhc.MODE_ALL)
    finish_subrays(beam, 8)
    with pytest.raises(bhc.ProtocolError):
        beam.hit(0, 0)
    with pytest.raises(bhc.ProtocolError):
        beam.leaf(0)
    with pytest.raises(bhc.ProtocolError):
        beam.subray_done()


def test_beam_with_traversal():
    beam = bhc.Beam(0x99, meters(0.5), bhc.MODE_ALL)
    subrays = [bhc.SubRay() for _ in range(8)]
    for ray, subray in enumerate(subrays):
        assert subray.start(0x10) == 0x10

    for ray, subray in enumerate(subrays):
        if ray % 2:
            assert subray.inner(0x20, 0x30, False, False, False) is None
            beam.subray_done()
            continue
        assert subray.inner(0x20, 0x30, True, True, ray == 4) == (0x30 if ray == 4 else 0x20)
        beam.hit(meters(10 + ray), 100 + ray)
        beam.leaf(1)
        assert subray.leaf() == (0x20 if ray == 4 else 0x30)
        beam.leaf(0)
        assert subray.leaf() is None
        beam.subray_done()

    assert beam.finished()
    decoded = bhc.decode_record(beam.record())
    assert decoded["first"] == (meters(10), 100)
    assert decoded["strongest"] == (meters(16), 106)
    assert decoded["last"] == (meters(16), 106)


# List invariants on random streams

def contains(entry_range, hit_range, window):
    return max(0, entry_range - window) <= hit_range <= min(bhc.RANGE_MAX, entry_range + window)


def test_random_hits_keep_list_rules():
    generator = random.Random(2024)
    for _ in range(300):
        window = generator.choice([0, 1, meters(0.5), meters(3), bhc.RANGE_MAX])
        entries = []
        for _ in range(generator.randint(1, 40)):
            hit_range = generator.choice([0, 1, bhc.RANGE_MAX, generator.randint(0, meters(60))])
            intensity = generator.randint(0, bhc.INTENSITY_MAX)
            before = entries
            entries, dropped = bhc.apply_hit(before, hit_range, intensity, window)

            ranges = [entry[0] for entry in entries]
            assert ranges == sorted(set(ranges))
            containing = [k for k, entry in enumerate(before) if contains(entry[0], hit_range, window)]
            if containing:
                k = containing[0]
                merged = (min(hit_range, before[k][0]), min(4095, intensity + before[k][1]))
                assert not dropped
                assert entries == before[:k] + [merged] + before[k + 1:]
            else:
                assert dropped == (len(before) == bhc.LIST_SIZE)
                kept = before[:7] if dropped else before
                assert (hit_range, intensity) in entries
                assert [entry for entry in entries if entry != (hit_range, intensity)] == kept
