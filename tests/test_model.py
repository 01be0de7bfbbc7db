# ============================================================================
# test_model.py : tests of the reference model
# ============================================================================

import dataclasses
import random
import subprocess
import sys
import zlib
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model import hag_hash, hag_model, hag_queue  # noqa: E402
from model.hag_model import (  # noqa: E402
    ADDR_CONTROL, ADDR_ENGINE, ADDR_FROZEN, ADDR_GROUPS_OUT, ADDR_ID, ADDR_LEVEL,
    ADDR_OCCUPANCY, ADDR_PASS_COUNT, ADDR_ROWS_IN, ADDR_ROWS_SPILLED, ADDR_STATUS,
    BANKS, INIT, INIT_CYCLES, READY_LIMIT, RUN, Bank, Beat, BloomFilter, CheckError,
    Engine, check_pass, check_stream, conservation_errors, pack_canonical,
    pack_group_beat, pack_input_beat, pack_random, pack_row_beat, unpack_input_beat,
)

MASK64 = (1 << 64) - 1


# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

def send_rows(engine, rows, last=True):
    """Send rows four per beat, with tlast on the last beat."""
    beats = [rows[start:start + 4] for start in range(0, len(rows), 4)] or [[]]
    for index, beat in enumerate(beats):
        assert engine.send(beat, last and index == len(beats) - 1)


def random_pass_rows(rng, count, pool):
    keys = [rng.getrandbits(64) for _ in range(pool)]
    hot = keys[:pool // 20]
    rows = []
    for _ in range(count):
        key = rng.choice(hot) if rng.random() < 0.3 else rng.choice(keys)
        rows.append((key, rng.getrandbits(64)))
    return rows


def bank_of(key, level=0):
    return hag_hash.fields(key, level).bank


def full_bucket_keys(ways, level=0, base=0x0123456789ABCDEF):
    """ways + 2 keys sharing bank, bucket and partition at the given level."""
    return hag_hash.same_field_keys(base, ways + 2, (level,))


# ----------------------------------------------------------------------------
# CRC and bit-parallel form
# ----------------------------------------------------------------------------

def test_crc_check_values():
    assert hag_hash.crc32c(b"123456789") == 0xE3069283
    assert hag_hash.crc32(b"123456789") == 0xCBF43926


def test_level_zero_is_standard_crc():
    rng = random.Random(3)
    for _ in range(200):
        key = rng.getrandbits(64)
        data = key.to_bytes(8, "little")
        assert hag_hash.hash2(key, 0) == zlib.crc32(data)
        assert hag_hash.hash1(key, 0) == hag_hash.crc32c(data)


def test_xor_network_equals_bytewise():
    rng = random.Random(5)
    for _ in range(300):
        key = rng.getrandbits(64)
        for level in range(hag_hash.LEVELS):
            assert hag_hash.hash1_parallel(key, level) == hag_hash.hash1(key, level)
            assert hag_hash.hash2_parallel(key, level) == hag_hash.hash2(key, level)


def test_matrix_and_seed_terms():
    matrix = hag_hash.crc_matrix(hag_hash.CRC32C_POLY)
    terms = hag_hash.seed_terms()
    assert matrix.shape == (32, 64)
    assert terms[0] == hag_hash.crc32c(bytes(8))

    rng = random.Random(7)
    for _ in range(50):
        key = rng.getrandbits(64)
        level = rng.randrange(hag_hash.LEVELS)
        bits = np.array([(hag_hash.rotated_key(key, level) >> bit) & 1 for bit in range(64)], dtype=np.uint8)
        product = (matrix.astype(np.int64) @ bits) % 2
        value = sum(int(bit) << row for row, bit in enumerate(product))
        assert value ^ terms[level] == hag_hash.hash1(key, level)


def test_xor_network_catches_a_wrong_seed_term():
    key = 0xDEADBEEF00C0FFEE
    masks = hag_hash.xor_masks(hag_hash.CRC32C_POLY)
    wrong = hag_hash.apply_masks(masks, hag_hash.rotated_key(key, 1)) ^ hag_hash.seed_terms()[0]
    assert wrong != hag_hash.hash1(key, 1)


# ----------------------------------------------------------------------------
# Field ranks
# ----------------------------------------------------------------------------

def test_field_ranks_full_at_every_level():
    table = hag_hash.field_ranks("key")
    print()
    print(hag_hash.format_rank_table(table, "Field ranks, key rotated"))
    for row in table:
        assert row.free_bits == 64 - hag_hash.FIELD_BITS * row.level
        assert row.field_rank == hag_hash.FIELD_BITS
        assert row.bloom_rank == min(2 * hag_hash.BLOOM_BITS, row.free_bits)


def test_rotating_crc_output_fails_rank_check():
    table = hag_hash.field_ranks("output")
    print()
    print(hag_hash.format_rank_table(table, "Field ranks, CRC output rotated"))
    assert not all(row.field_full for row in table)
    assert table[2].field_rank == 6
    assert table[3].field_rank == 0


def test_shared_field_keys_spread_at_next_level():
    keys = hag_hash.same_field_keys(0x5555AAAA12345678, 64, (0,), random.Random(11))
    assert len({(f.bank, f.bucket, f.part) for f in (hag_hash.fields(k, 0) for k in keys)}) == 1
    spread = {(f.bank, f.bucket) for f in (hag_hash.fields(k, 1) for k in keys)}
    assert len(spread) > 48
    assert len({bank for bank, _ in spread}) == 4


# ----------------------------------------------------------------------------
# Distributor queue
# ----------------------------------------------------------------------------

def test_distributor_rates():
    table = hag_queue.rate_table(cycles=40_000)
    print()
    print(hag_queue.format_rate_table(table))
    assert table[("uniform", 4)] == pytest.approx(2.88, abs=0.03)
    assert table[("uniform", hag_queue.FIFO_DEPTH)] == pytest.approx(3.47, abs=0.03)
    assert table[("uniform", 8)] < table[("uniform", 16)] < 4.0
    for depth in (4, 8, 16):
        assert table[("spread even", depth)] == 4.0

    # At depth 4 a one-key beat waits for an empty FIFO, so four rows take five cycles
    assert table[("one key", 4)] == 0.8
    assert table[("one key", 8)] == table[("one key", 16)] == 1.0


def test_distributor_depth_too_small_for_one_key():
    assert hag_queue.accepted_rate(3, "one key", cycles=1000) == 0.0


# ----------------------------------------------------------------------------
# Outcome of a row
# ----------------------------------------------------------------------------

def test_consecutive_rows_of_one_key_each_add_once():
    bank = Bank()
    outcomes = [bank.take(7, value, 3, 2, 0)[0] for value in (10, 20, 30, MASK64)]
    assert outcomes == ["allocate", "hit", "hit", "hit"]
    assert bank.sums[3][0] == (60 + MASK64) & MASK64
    assert bank.counts[3][0] == 4
    assert bank.occupancy[2] == 1


@pytest.mark.parametrize("ways", [3, 4, 5])
def test_fill_freeze_spill(ways):
    bank = Bank(ways)
    for key in range(ways):
        assert bank.take(100 + key, 1, 9, 4, key)[0] == "allocate"
    assert [bank.keys[9][way] for way in range(ways)] == [100 + way for way in range(ways)]
    assert bank.occupancy[4] == ways

    outcome, spilled = bank.take(200, 5, 9, 4, 0x1234)
    assert outcome == "freeze"
    assert spilled == hag_model.BankOutput(group=False, key=200, sum=5, count=0, part=4, bloom=0x1234)
    assert bank.frozen_bits == 1 << 4

    assert bank.take(201, 6, 10, 4, 0)[0] == "spill"
    assert bank.take(100, 7, 9, 4, 0)[0] == "hit"
    assert bank.take(202, 8, 10, 5, 0)[0] == "allocate"

    groups = bank.flush()
    assert len(groups) == ways + 1
    assert all(group.group and group.part == 0 for group in groups)
    assert bank.frozen_bits == 0 and not any(bank.occupancy) and bank.resident() == 0


def test_lowest_free_way_after_flush_is_way_zero():
    bank = Bank()
    bank.take(1, 1, 0, 0, 0)
    bank.take(2, 1, 0, 0, 0)
    bank.flush()
    bank.take(3, 1, 0, 0, 0)
    assert bank.valid[0] == [True, False, False, False]
    assert bank.keys[0][0] == 3


@pytest.mark.parametrize("ways", [2, 6])
def test_way_count_outside_accepted_range(ways):
    with pytest.raises(ValueError):
        Bank(ways)


def test_engine_freeze_next_row_spills():
    engine = Engine()
    keys = full_bucket_keys(4)
    send_rows(engine, [(key, 1) for key in keys], last=False)
    record = engine.current
    assert record.outcomes == ["allocate"] * 4 + ["freeze", "spill"]
    bank = bank_of(keys[0])
    part = hag_hash.fields(keys[0], 0).part
    assert engine.apb_read(ADDR_FROZEN + 4 * bank) == (1 << part, False)
    assert engine.apb_read(ADDR_OCCUPANCY + 64 * bank + 4 * part) == (4, False)
    assert engine.apb_read(ADDR_ROWS_SPILLED) == (2, False)


def test_two_spilled_keys_in_one_bloom_word():
    bloom = BloomFilter()
    bloom.set((5 << 6) | 1)
    bloom.set((5 << 6) | 40)
    assert bloom.arrays[0][5] == (1 << 1) | (1 << 40)
    assert bloom.arrays[1][0] == 1
    assert bloom.probe((5 << 6) | 1) and bloom.probe((5 << 6) | 40)
    assert not bloom.probe((5 << 6) | 2)


def test_spilled_keys_are_not_resident():
    engine = Engine()
    keys = full_bucket_keys(4)
    rows = [(key, 1) for key in keys] + [(keys[5], 1), (keys[0], 1)]
    send_rows(engine, rows)
    record = engine.records[0]
    assert record.spilled_keys() == {keys[4], keys[5]}
    assert {group.key for group in record.groups} == set(keys[:4])
    assert all(group.final for group in record.groups)


def test_partial_marks_are_bloom_false_positives():
    rng = random.Random(13)
    engine = Engine()
    send_rows(engine, random_pass_rows(rng, 12000, 6000))
    record = engine.records[0]
    partial = [group for group in record.groups if not group.final]
    print(f"\n{len(record.spilled)} rows spilled, {len(partial)} of {len(record.groups)} groups partial")
    assert record.spilled_keys().isdisjoint(group.key for group in record.groups)
    assert partial


# ----------------------------------------------------------------------------
# Passes
# ----------------------------------------------------------------------------

def test_gap_never_flushes():
    engine = Engine()
    send_rows(engine, [(5, 1), (6, 2)], last=False)
    engine.idle(100_000)
    assert engine.take_output() == []
    assert engine.apb_read(ADDR_ENGINE) == (RUN, False)
    assert engine.apb_read(ADDR_PASS_COUNT) == (0, False)

    send_rows(engine, [(5, 10)])
    record = engine.records[0]
    assert {(g.key, g.sum, g.count) for g in record.groups} == {(5, 11, 2), (6, 2, 1)}
    check_stream(engine.take_output(), engine.records)


def test_empty_pass_ends_with_one_empty_group_beat():
    engine = Engine()
    assert engine.send([None, None, None, None], last=True)
    assert engine.take_output() == [Beat(tdata=0, tkeep=0, tuser=1, tlast=True)]
    assert engine.apb_read(ADDR_PASS_COUNT) == (1, False)


def test_back_to_back_passes_are_not_mixed():
    engine = Engine()
    rng = random.Random(21)
    send_rows(engine, random_pass_rows(rng, 3000, 2600))
    send_rows(engine, random_pass_rows(rng, 3000, 2600))
    beats = engine.take_output()
    check_stream(beats, engine.records)

    for record in engine.records:
        assert {group.key for group in record.groups} <= {key for key, _ in record.rows}

    # A row beat of the second pass moved ahead of the first pass's tlast
    passes = hag_model.split_passes(beats)
    moved = next(beat for beat in passes[1] if not beat.tuser & 1)
    second = [beat for beat in passes[1] if beat is not moved]
    mixed = passes[0][:-1] + [moved, passes[0][-1]] + second
    with pytest.raises(CheckError):
        check_stream(mixed, engine.records)


def test_level_changes_only_at_pass_boundary():
    engine = Engine()
    rng = random.Random(9)
    keys = [rng.getrandbits(64) for _ in range(40)]
    rows = [(rng.choice(keys), rng.getrandbits(16)) for _ in range(400)]

    for index in range(0, len(rows), 4):
        assert engine.apb_write(ADDR_LEVEL, (index // 4) % 4) is False
        assert engine.apb_read(ADDR_LEVEL)[0] >> 8 == 0
        engine.send(rows[index:index + 4], last=index + 4 >= len(rows))

    record = engine.records[0]
    assert record.level == 0
    assert len({group.key for group in record.groups}) == len(record.groups) == len(set(keys) & {k for k, _ in rows})
    assert conservation_errors(record) == []
    assert all(group.final for group in record.groups)

    pending = (len(rows) // 4 - 1) % 4
    assert engine.apb_read(ADDR_LEVEL) == (pending | (pending << 8), False)
    send_rows(engine, rows[:8])
    assert engine.records[1].level == pending
    check_stream(engine.take_output(), engine.records)


def test_spilled_rows_resolve_at_next_level():
    engine = Engine()
    keys = hag_hash.same_field_keys(0x0F0F0F0F0F0F0F0F, 40, (0,), random.Random(4))
    rows = [(key, index + 1) for index, key in enumerate(keys)] * 2
    totals = {}
    for key, value in rows:
        totals[key] = totals.get(key, 0) + value

    level = 0
    resident = {}
    while rows:
        assert engine.apb_write(ADDR_LEVEL, level + 1) is False
        send_rows(engine, rows)
        record = engine.records[-1]
        assert record.level == level
        assert conservation_errors(record) == []
        for group in record.groups:
            resident[group.key] = resident.get(group.key, 0) + group.sum
        rows = [(row.key, row.value) for _, row in record.spilled]
        level += 1
        assert level < hag_hash.LEVELS
    assert resident == totals
    assert level == 2


# ----------------------------------------------------------------------------
# End to end
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("ways", [3, 4, 5])
def test_random_passes_end_to_end(ways):
    rng = random.Random(100 + ways)
    engine = Engine(ways)
    spills = 0
    for number in range(3):
        engine.apb_write(ADDR_LEVEL, rng.randrange(4))
        rows = random_pass_rows(rng, 2500, 1200 + 700 * number)
        beats = []
        for start in range(0, len(rows), 4):
            slots = rows[start:start + 4] + [None] * (4 - len(rows[start:start + 4]))
            rng.shuffle(slots)
            tdata, tkeep = pack_input_beat(slots)
            tkeep |= rng.getrandbits(64) & ~sum(1 << (16 * slot) for slot in range(4))
            assert engine.send_beat(tdata, tkeep, start + 4 >= len(rows))
        record = engine.records[-1]
        spills += len(record.spilled)

        assert sorted(record.rows) == sorted(rows)
        assert all(bank == bank_of(group.key, record.level)
                   for bank, group in zip(record.group_banks, record.groups))
        assert conservation_errors(record) == []
        beats = engine.take_output()
        assert beats == pack_canonical(record)
        check_pass(beats, record)
        for _ in range(3):
            check_pass(pack_random(record, rng), record)

    assert spills > 0
    assert engine.apb_read(ADDR_PASS_COUNT) == (3, False)
    assert engine.apb_read(ADDR_ROWS_IN) == (sum(len(r.rows) for r in engine.records), False)
    assert engine.apb_read(ADDR_ROWS_SPILLED) == (spills, False)
    assert engine.apb_read(ADDR_GROUPS_OUT) == (sum(len(r.groups) for r in engine.records), False)


def test_conservation_check_catches_a_lost_row():
    engine = Engine()
    keys = full_bucket_keys(4)
    send_rows(engine, [(key, 3) for key in keys])
    record = engine.records[0]
    assert conservation_errors(record) == []
    record.spilled.pop()
    assert conservation_errors(record) == [keys[5]]


def _mutations(beats, record):
    """Packings that break one rule each, with the complaint expected."""
    groups = [index for index, beat in enumerate(beats) if beat.tuser & 1 and beat.tkeep]
    first_group = beats[groups[0]]
    group_beats = [beat for beat in beats if beat.tuser & 1]
    single = [pack_row_beat([row]) for _, row in record.spilled]
    first_row = single[0]

    def with_first_group(changes):
        return [dataclasses.replace(b, **changes(b)) if i == groups[0] else b for i, b in enumerate(beats)]

    bank = next(index for index, stream in enumerate(record.spills) if len(stream) > 1)
    swapped = list(record.spills[bank])
    swapped[0], swapped[1] = swapped[1], swapped[0]
    others = [row for index, stream in enumerate(record.spills) if index != bank for row in stream]

    return {
        "no tlast": (beats[:-1] + [dataclasses.replace(beats[-1], tlast=False)], "does not end with tlast"),
        "early tlast": ([dataclasses.replace(beats[0], tlast=True)] + beats[1:], "tlast before the end"),
        "group before row": ([first_group] + [b for i, b in enumerate(beats) if i != groups[0]],
                             "row beat after a group beat"),
        "row tkeep gap": ([dataclasses.replace(first_row, tkeep=0xFFFF0000FFFF)] + single[1:] + group_beats,
                          "not one to four slots"),
        "row slot data": ([dataclasses.replace(first_row, tdata=first_row.tdata | 1 << 300)] + single[1:]
                          + group_beats, "data in an unused row slot"),
        "row slot part": ([dataclasses.replace(first_row, tuser=first_row.tuser | 1 << 12)] + single[1:]
                          + group_beats, "partition in an unused row slot"),
        "row final mark": ([dataclasses.replace(first_row, tuser=first_row.tuser | 2)] + single[1:]
                           + group_beats, "row beat with final marks"),
        "row tlast": (single[:-1] + [dataclasses.replace(single[-1], tlast=True)] + group_beats, "tlast"),
        "group bits 511:480": (with_first_group(lambda b: {"tdata": b.tdata | 1 << 500}), "bits 511:480"),
        "group partition bits": (with_first_group(lambda b: {"tuser": b.tuser | 1 << 8}), "partition bits"),
        "empty group beat": (beats[:-1] + [Beat(tdata=0, tkeep=0, tuser=1, tlast=False)] + beats[-1:],
                             "empty group beat without tlast"),
        "wrong SUM": (with_first_group(lambda b: {"tdata": b.tdata ^ 1 << 64}), "SUM or COUNT differs"),
        "final flipped": (with_first_group(lambda b: {"tuser": b.tuser ^ 2}), "final mark differs"),
        "group lost": ([b for i, b in enumerate(beats) if i != groups[0]], "groups missing"),
        "group twice": (beats[:groups[0]] + [first_group] + beats[groups[0]:], "sent twice"),
        "bank order": ([pack_row_beat([row]) for row in swapped + others] + group_beats,
                       f"bank {bank} differ"),
        "row lost": (single[1:] + group_beats, "differ in content or order"),
    }


def test_checker_rejects_every_broken_packing():
    engine = Engine()
    rng = random.Random(31)
    send_rows(engine, random_pass_rows(rng, 3000, 2600))
    record = engine.records[0]
    beats = engine.take_output()
    check_pass(beats, record)
    assert any(len(stream) > 1 for stream in record.spills)
    check_pass([pack_row_beat([row]) for _, row in record.spilled] + [b for b in beats if b.tuser & 1], record)

    for name, (broken, complaint) in _mutations(beats, record).items():
        with pytest.raises(CheckError, match=complaint):
            check_pass(broken, record)
            pytest.fail(f"checker accepted {name}")


def test_partial_mark_allowed_without_exact_marks():
    engine = Engine()
    send_rows(engine, [(1, 1), (2, 2), (3, 3)])
    record = engine.records[0]
    beats = [pack_group_beat([dataclasses.replace(g, final=False) for g in record.groups], True)]
    check_pass(beats, record, exact_marks=False)
    with pytest.raises(CheckError):
        check_pass(beats, record)


# ----------------------------------------------------------------------------
# Input and output beat formats
# ----------------------------------------------------------------------------

def test_input_beat_reads_only_lowest_keep_bit():
    rows = [(1, 2), None, (3, 4), None]
    tdata, tkeep = pack_input_beat(rows)
    assert unpack_input_beat(tdata, tkeep) == rows
    assert unpack_input_beat(tdata, tkeep & ~0xFFFE) == rows
    assert unpack_input_beat(tdata, 0xFFFE << 16) == [None] * 4


def test_output_field_positions():
    row = hag_model.SpilledRow(key=0x1111, value=0x2222, part=0xA)
    beat = pack_row_beat([row, row])
    assert beat.tkeep == (1 << 32) - 1
    assert beat.tuser == (0xA << 4) | (0xA << 8)
    assert (beat.tdata >> 192) & MASK64 == 0x2222

    group = hag_model.GroupRecord(key=0x33, sum=0x44, count=0x55, final=True)
    beat = pack_group_beat([group, group], True)
    assert beat.tkeep == (1 << 40) - 1
    assert beat.tuser == 0b111
    assert (beat.tdata >> 288) & 0xFFFFFFFF == 0x55


# ----------------------------------------------------------------------------
# Resets and registers
# ----------------------------------------------------------------------------

def test_initialization_walk_after_core_reset():
    engine = Engine()
    assert engine.apb_read(ADDR_ENGINE) == (INIT, False)
    assert not engine.s_axis_tready
    engine.idle(INIT_CYCLES - 1)
    assert not engine.s_axis_tready
    engine.idle(1)
    assert engine.s_axis_tready
    assert INIT_CYCLES <= READY_LIMIT


def test_core_reset_alone():
    engine = Engine()
    keys = full_bucket_keys(4)
    engine.apb_write(ADDR_CONTROL, 1)
    send_rows(engine, [(keys[0], 1)])
    engine.apb_write(ADDR_LEVEL, 3)
    send_rows(engine, [(key, 1) for key in keys], last=False)
    assert engine.output

    engine.assert_core_reset()
    assert not engine.s_axis_tready
    assert engine.send([(keys[0], 9)], last=True) is False
    assert engine.apb_read(ADDR_STATUS) == (0b101, False)
    assert engine.apb_read(ADDR_ROWS_IN) == (0, True)
    assert engine.apb_write(ADDR_LEVEL, 2) is True
    assert engine.apb_read(ADDR_STATUS) == (0b111, False)
    assert engine.irq
    engine.release_core_reset()

    assert engine.output == []
    assert engine.apb_read(ADDR_CONTROL) == (1, False)
    for address in (ADDR_LEVEL, ADDR_PASS_COUNT, ADDR_ROWS_IN, ADDR_ROWS_SPILLED, ADDR_GROUPS_OUT):
        assert engine.apb_read(address) == (0, False)
    assert all(engine.apb_read(ADDR_FROZEN + 4 * bank) == (0, False) for bank in range(BANKS))

    # First row after the walk allocates, and the flush sends no stale group
    send_rows(engine, [(keys[0], 5)])
    assert engine.records[0].outcomes == ["allocate"]
    assert [(g.key, g.sum, g.count) for g in engine.records[0].groups] == [(keys[0], 5, 1)]
    check_stream(engine.take_output(), engine.records)


def test_apb_reset_alone():
    engine = Engine()
    engine.assert_core_reset()
    assert engine.apb_read(ADDR_ENGINE) == (0, True)
    engine.release_core_reset()
    engine.idle(INIT_CYCLES)
    send_rows(engine, [(1, 1)])
    engine.apb_write(ADDR_CONTROL, 1)
    engine.apb_write(ADDR_LEVEL, 2)
    send_rows(engine, [(2, 2), (3, 3)], last=False)
    assert engine.apb_read(ADDR_STATUS) == (0b011, False)
    assert engine.irq

    engine.assert_apb_reset()
    assert engine.apb_read(ADDR_ID) is None
    assert engine.apb_write(ADDR_CONTROL, 1) is None
    assert not engine.irq
    assert engine.send([(2, 5)], last=False)
    engine.release_apb_reset()

    assert engine.apb_read(ADDR_CONTROL) == (0, False)
    assert engine.apb_read(ADDR_STATUS) == (0, False)
    assert engine.apb_read(ADDR_LEVEL) == (0x002, False)
    assert engine.apb_read(ADDR_ROWS_IN) == (4, False)

    send_rows(engine, [])
    assert engine.apb_read(ADDR_LEVEL) == (0x202, False)
    assert engine.apb_read(ADDR_PASS_COUNT) == (2, False)
    assert engine.apb_read(ADDR_STATUS) == (1, False)
    assert {(g.key, g.sum) for g in engine.records[1].groups} == {(2, 7), (3, 3)}


def test_register_map():
    engine = Engine()
    assert engine.apb_read(ADDR_ID) == (0x48414701, False)
    assert engine.apb_read(ADDR_ID | 3) == (0x48414701, False)
    assert engine.apb_write(ADDR_ID, 0) is False
    assert engine.apb_read(ADDR_ID) == (0x48414701, False)

    for address in (0x00C, 0x028, 0x03C, 0x050, 0x0FC, 0x200, 0xFFC):
        assert engine.apb_read(address) == (0, True)
        assert engine.apb_write(address, 0xFFFFFFFF) is True

    assert engine.apb_write(ADDR_LEVEL, 3, strb=0b1110) is False
    assert engine.apb_read(ADDR_LEVEL) == (0, False)
    assert engine.apb_write(ADDR_LEVEL, 0xFFFFFFFF) is False
    assert engine.apb_read(ADDR_LEVEL) == (3, False)

    assert engine.apb_write(ADDR_ENGINE, 3) is False
    assert engine.apb_write(ADDR_ROWS_IN, 5) is False
    assert engine.apb_read(ADDR_ROWS_IN) == (0, False)

    send_rows(engine, [])
    assert engine.apb_read(ADDR_STATUS) == (1, False)
    assert not engine.irq
    engine.apb_write(ADDR_CONTROL, 1)
    assert engine.irq
    engine.apb_write(ADDR_STATUS, 1, strb=0)
    assert engine.irq
    engine.apb_write(ADDR_STATUS, 1)
    assert not engine.irq and engine.apb_read(ADDR_STATUS) == (0, False)


def test_counters_wrap():
    engine = Engine()
    engine.rows_in = 0xFFFFFFFE
    send_rows(engine, [(1, 1), (2, 2), (3, 3)], last=False)
    assert engine.apb_read(ADDR_ROWS_IN) == (1, False)


def test_occupancy_reads_per_bank_and_partition():
    engine = Engine()
    rng = random.Random(41)
    rows = [(rng.getrandbits(64), 1) for _ in range(1500)]
    send_rows(engine, rows, last=False)
    expected = [[0] * 16 for _ in range(BANKS)]
    for (key, _), outcome in zip(rows, engine.current.outcomes):
        hashed = hag_hash.fields(key, 0)
        expected[hashed.bank][hashed.part] += outcome == "allocate"
    assert "freeze" in engine.current.outcomes
    for bank in range(BANKS):
        for part in range(16):
            assert engine.apb_read(ADDR_OCCUPANCY + 64 * bank + 4 * part) == (expected[bank][part], False)
    send_rows(engine, [])
    assert all(engine.apb_read(ADDR_OCCUPANCY + 4 * n)[0] == 0 for n in range(64))


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def test_command_line_prints_tables():
    result = subprocess.run([sys.executable, "-m", "model", "ranks", "queue", "--cycles", "5000"],
                            cwd=ROOT, capture_output=True, text=True, timeout=60, check=True)
    assert "Field ranks" in result.stdout
    assert "Accepted rows per cycle" in result.stdout
    assert "SHORT" in result.stdout
    rejected = subprocess.run([sys.executable, "-m", "model", "nothing"],
                              cwd=ROOT, capture_output=True, text=True, timeout=60)
    assert rejected.returncode != 0
