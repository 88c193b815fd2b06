from pathlib import Path

import pytest

import gen_cases
import urpf_model as m

# WORDS
def test_request_word():
    assert m.pack_request(0x0A000001, 0x80, 2, 0x00001) == 0x000006800A000001
    assert m.unpack_request(0xC000068000000000 | 0x0A000001) == (0x0A000001, 0x80, 2, 0x00001)


def test_verdict_word():
    assert m.pack_verdict(0x12345, 1, 2) == 0x512345
    assert m.pack_verdict(0xFFFFF, 0, 5) == 0xAFFFFF
    assert m.unpack_verdict(0x712345) == (0x12345, 1, 3)


# ENTRY PLACE
def test_entry_place():
    assert m.entry_place(2, 0x1A5) == (4, 0x34, 1)
    assert m.entry_place(1, 0x7FF) == (2, 0xFF, 3)
    assert m.entry_place(4, 0x000) == (7, 0x00, 0)
    assert m.entry_place(3, 0x00B) == (5, 0x01, 3)
    assert m.entry_place(0, 0xC0) == (0, 0xC0, 0)


def test_entry_format():
    assert m.make_entry(m.POINTER, 0x7F0) == 0x87F0
    assert m.make_entry(m.LEAF, 9) == 0x4009
    assert m.entry_kind(0xC000) == m.RESERVED
    assert m.entry_base(0xBFF0) == 0x7F0
    assert m.entry_set(0x7FC9) == 9


# OWNERSHIP
def test_owner_at_256():
    assert m.owns(0, 0)
    assert m.owns(0, 63)
    assert not m.owns(0, 64)
    assert m.owns(1, 64)
    assert m.owns(3, 255)
    assert not m.owns(2, 255)
    assert m.counter_row(0xC5) == 5


def test_owner_at_128():
    assert m.owns(3, 0x65, 128)
    assert not m.owns(3, 0xC5, 128)
    assert not m.owns(2, 0xC5, 128)
    assert m.owns(0, 31, 128)
    assert not m.owns(0, 32, 128)
    assert m.counter_row(0x65, 128) == 5


# TRIE WALK
def example_tables():
    tables = m.Tables()
    # level 0: 0x0A pointer to 0x7F0, 0x0B leaf set 9, 0x0C empty, 0x0D reserved
    tables.write_row(0, 0x0A, 0xBFF0)
    tables.write_row(0, 0x0B, 0x4009)
    tables.write_row(0, 0x0C, 0x0000)
    tables.write_row(0, 0x0D, 0xC000)
    # level 1 entry 47 (0x7F0 + 63 wraps): bank B row 5 slot 3, pointer to 0x000
    tables.write_row(2, 5, 0x8000 << 48)
    # level 2 entry 0: bank A row 0, all empty
    tables.write_row(3, 0, 0)
    # level 2 entry 0x3F: bank B row 7 slot 3, pointer to 0x100
    tables.write_row(4, 7, 0x8100 << 48)
    # level 3 entry 0x100: bank A row 0x20 slot 0, pointer to 0x7C1
    tables.write_row(5, 0x20, 0x87C1)
    # level 4 entry 0x7C1 + 0x3F = 0x800 wraps to 0: bank A row 0 slot 0, pointer (malformed)
    tables.write_row(7, 0, 0x8000)
    # level 4 entry 0x7C1 + 0x05 = 0x7C6: bank B row 0xF8 slot 2, leaf set 33
    tables.write_row(8, 0xF8, 0x4021 << 32)
    tables.write_row(9, 9, 1 << 5)
    tables.write_row(10, 9, 1 << 6)
    tables.write_row(9, 33, (1 << 255) | 1)
    tables.write_row(10, 33, 0)
    return tables


def test_walk_wraps_at_2048():
    tables = example_tables()
    result = m.walk(tables, 0x0AFC0000)
    assert result.reads == [(0, 0x0A), (2, 5), (3, 0)]
    assert result.kind == "empty"
    assert result.level == 2


def test_walk_deep():
    tables = example_tables()
    # 0x0A, 63, 63, 0, 63: pointer at level 4
    src = (0x0A << 24) | (63 << 18) | (63 << 12) | (0 << 6) | 63
    assert src == 0x0AFFF03F
    result = m.walk(tables, src)
    assert result.kind == "malformed"
    assert result.level == 4
    assert result.reads == [(0, 0x0A), (2, 5), (4, 7), (5, 0x20), (7, 0)]
    leaf = m.walk(tables, 0x0AFFF005)
    assert leaf[:4] == ("leaf", 4, 33, [(0, 0x0A), (2, 5), (4, 7), (5, 0x20), (8, 0xF8)])


def test_walk_ends_early():
    tables = example_tables()
    assert m.walk(tables, 0x0B123456)[:4] == ("leaf", 0, 9, [(0, 0x0B)])
    assert m.walk(tables, 0x0C000000).kind == "empty"
    assert m.walk(tables, 0x0D000000)[:2] == ("malformed", 0)


def test_walk_reads_only_written_rows():
    with pytest.raises(m.ModelError):
        m.walk(example_tables(), 0x0E000000)


# VERDICT RULES
def verdict(tables, port, src, iif, mode, enabled=True, forced=False):
    request = m.Request(src, iif, mode, 0x00ABC)
    return m.decide(request, port, tables, enabled, forced)[:3]


def test_rule_order():
    tables = example_tables()
    assert verdict(tables, 0, 0x0B000000, 200, 3, enabled=False) == (0, 1, 1)
    assert verdict(tables, 0, 0x0B000000, 200, 3) == (0, 0, 2)
    assert verdict(tables, 0, 0x0B000000, 200, 0) == (1, 3, 3)
    assert verdict(tables, 0, 0x0B000000, 200, 0, forced=True) == (1, 3, 3)
    assert verdict(tables, 0, 0x0E000000, 5, 0, forced=True) == (0, 5, 4)
    assert verdict(tables, 0, 0x0C000000, 5, 0) == (1, 0, 5)
    assert verdict(tables, 0, 0x0D000000, 5, 1) == (1, 4, 6)
    assert verdict(tables, 0, 0x0B000000, 6, 1) == (0, 3, 7)
    assert verdict(tables, 0, 0x0B000000, 5, 0) == (0, 2, 8)
    assert verdict(tables, 0, 0x0B000000, 6, 0) == (1, 1, 9)
    assert verdict(tables, 0, 0x0B000000, 6, 2) == (0, 4, 10)
    assert verdict(tables, 0, 0x0B000000, 5, 2) == (1, 2, 11)


def test_mask_bit_is_iif():
    tables = example_tables()
    assert verdict(tables, 3, 0x0AFFF005, 255, 0) == (0, 2, 8)
    assert verdict(tables, 3, 0x0AFFF005, 192, 0) == (1, 1, 9)
    assert verdict(tables, 0, 0x0AFFF005, 0, 0) == (0, 2, 8)
    assert verdict(tables, 0, 0x0AFFF005, 0, 2) == (1, 2, 11)


def test_counts():
    block = m.Block()
    block.tables = example_tables()
    block.enable = 0b1011
    requests = [
        (0, m.pack_request(0x0C000000, 5, 0, 1)),
        (0, m.pack_request(0x0D000000, 5, 1, 2)),
        (1, m.pack_request(0x0B000000, 69, 0, 3)),
        (1, m.pack_request(0x0B000000, 5, 0, 4)),
        (2, m.pack_request(0x0C000000, 5, 0, 5)),
        (3, m.pack_request(0x0B000000, 197, 2, 6)),
        (3, m.pack_request(0x0B000000, 198, 3, 7)),
    ]
    verdicts = [block.lookup(port, word) for port, word in requests]
    assert verdicts == [0x100001, 0x900002, 0x300003, 0x700004, 0x200005, 0x500006, 0x000007]
    assert block.drops[0][5] == 2
    assert block.drops[1][5] == 1
    assert block.drops[3][5] == 1
    assert block.drops[3][6] == 0
    assert block.foreign == [0, 1, 0, 0]
    assert block.entry_errors == [1, 0, 0, 0]


def test_counts_wrap():
    block = m.Block()
    block.tables = example_tables()
    block.enable = 1
    block.drops[0][12] = (1 << 64) - 1
    block.foreign[0] = 0xFFFFFFFF
    block.lookup(0, m.pack_request(0x0C000000, 12, 0, 1))
    block.lookup(0, m.pack_request(0x0C000000, 64, 0, 1))
    assert block.drops[0][12] == 0
    assert block.foreign[0] == 0


# UPDATE TRANSACTIONS
def test_update_words():
    assert m.header_word(9, 63) == 0x190000003F
    assert m.data_word(0, 0x4009, last=True) == 0x2000004009
    assert m.row_words(2, 5, 0x1111222233334444, last=True) == [0x1200000005, 0x0233334444, 0x2211112222]


def parse(words):
    transactions, rest = m.split_transactions(words)
    assert rest == []
    return [(t.rows, t.error) for t in transactions]


def test_parse_good():
    words = [0x1000000005, 0x000000BFF0, 0x1300000007, 0x0300000001, 0x2300000002]
    assert parse(words) == [([(0, 5, 0xBFF0), (3, 7, 0x0000000200000001)], 0)]


def test_parse_level0_upper_bits_ignored():
    assert parse([0x1000000005, 0x20ABCD4009]) == [([(0, 5, 0x4009)], 0)]


def test_parse_errors():
    header_l0 = 0x1000000005
    data_l0 = 0x0000004009
    last = 1 << 37
    assert parse([data_l0 | last]) == [([], 1)]
    assert parse([header_l0, data_l0, 0x1B00000000, data_l0 | last]) == [([], 2)]
    assert parse([header_l0, data_l0, 0x1900000040] + [0x0900000000] * 7 + [0x2900000000]) == [([], 3)]
    assert parse([0x1A0000003F] + [0x0A00000000] * 7 + [0x2A00000000]) == [([(10, 63, 0)], 0)]
    assert parse([0x1100000000, 0x0100000000, header_l0, data_l0 | last]) == [([], 4)]
    assert parse([0x1100000000, 0x0100000000, 0x0100000000, 0x2100000000]) == [([], 4)]
    assert parse([header_l0 | last]) == [([], 4)]
    assert parse([header_l0, data_l0, 0x1000000006, data_l0 | last]) == [([], 5)]
    assert parse([header_l0, data_l0 | (1 << 38) | last]) == [([], 6)]
    assert parse([0x1000000105, data_l0 | last]) == [([], 6)]


def test_first_error_wins():
    last = 1 << 37
    # reserved bit at word 1 comes before the unknown macro at word 2
    assert parse([0x1000000005, 0x4000004009, 0x1C00000000, 0x0000000000 | last]) == [([], 6)]
    # a data word without header before a row count error
    assert parse([0x0100000000, 0x1100000000, last | 0x0100000000]) == [([], 1)]
    # header with macro 12 and last set: codes 2 and 4 on one word
    assert parse([0x3C00000000]) == [([], 2)]


def test_parser_resynchronizes_after_last():
    words = [0x0000000001 | (1 << 37), 0x1000000005, 0x2000004009]
    assert parse(words) == [([], 1), ([(0, 5, 0x4009)], 0)]


def test_discard_changes_nothing():
    block = m.Block()
    block.update(m.transaction_words([(0, 5, 0x4009)]))
    block.update([0x1000000005, 0x0000008000, 0x1100000001, 0x0100000000, 0x2D00000000])
    assert block.tables.rows[0] == {5: 0x4009}
    assert block.tables.rows[1] == {}
    assert (block.commits, block.discards, block.error) == (1, 1, 2)


def test_later_transaction_overwrites_row():
    block = m.Block()
    block.update(m.transaction_words([(9, 3, (1 << 256) - 1)]))
    block.update(m.transaction_words([(9, 3, 1 << 200)]))
    assert block.tables.read_row(9, 3) == 1 << 200


# COMMITS
def commit_block(wait_limit):
    block = m.Block()
    block.tables = example_tables()
    block.enable = 0xF
    block.wait_limit = wait_limit
    block.take_beats(m.transaction_words([(0, 0x0C, 0x0000)]))
    return block


def loose(port, handle=7):
    return m.pack_request(0x0B000000, 64 * port + 5, 1, handle)


def test_commit_switches_whole_version():
    block = commit_block(4)
    block.update([])
    strict = m.pack_request(0x0B000000, 5, 0, 1)
    assert block.cycle([strict, None, None, None])[0] == 0x400001
    block.take_beats(m.transaction_words([(0, 0x0B, 0x4021), (9, 33, 0)]))
    assert block.cycle([strict, None, None, None])[0] == 0x300001
    assert block.pending == [True, False, False, False]


def test_forced_commit_after_wait_limit():
    block = commit_block(4)
    checked = [loose(port) for port in range(4)]
    verdicts = [block.cycle(checked) for _ in range(6)]
    assert [row[0] for row in verdicts] == [0x600007] * 4 + [0xA00007, 0x600007]
    assert verdicts[4] == [0xA00007] * 4
    assert block.forced == [1, 1, 1, 1]


def test_unchecked_slot_writes_commit():
    block = commit_block(2)
    checked = [loose(port) for port in range(4)]
    off = m.pack_request(0x0B000000, 5, 3, 8)
    foreign = m.pack_request(0x0B000000, 0, 0, 9)
    first = block.cycle(checked)
    second = block.cycle([off, foreign, None, checked[3]])
    assert second == [0x000008, 0x700009, None, 0x600007]
    assert block.pending == [False, False, False, True]
    third = block.cycle(checked)
    assert first == [0x600007] * 4
    assert third == [0x600007, 0x600007, 0x600007, 0xA00007]
    assert block.forced == [0, 0, 0, 1]
    assert block.foreign == [0, 1, 0, 0]


def test_enable_clear_slot_writes_commit():
    block = commit_block(1)
    block.enable = 0b1110
    checked = [loose(port) for port in range(4)]
    block.cycle(checked)
    assert block.cycle(checked) == [0x200007, 0xA00007, 0xA00007, 0xA00007]
    assert block.forced == [0, 1, 1, 1]


def test_no_limit_never_forces():
    block = commit_block(0)
    checked = [loose(port) for port in range(4)]
    for _ in range(3000):
        assert block.cycle(checked) == [0x600007] * 4
    assert block.forced == [0] * 4


def test_next_transaction_waits_for_all_ports():
    block = commit_block(0)
    block.take_beats(m.transaction_words([(0, 0x0B, 0x4021)]))
    block.cycle([None, None, None, loose(3)])
    assert block.commits == 1
    block.cycle([None, None, None, loose(3)])
    assert block.commits == 1
    block.cycle([loose(0), loose(1), loose(2), None])
    assert block.commits == 1
    block.cycle([None] * 4)
    assert block.commits == 2


# RING
def ring():
    block = m.Block()
    return block, m.RingSlave(block, 0x42)


def test_flits():
    assert m.command_flit(0x42, 0x0001) == 0x142000001
    assert m.command_flit(0x42, 0x0002, write=True) == 0x142400002
    assert m.data_flit(0x400) == 0x200000400


def test_ring_read_split():
    block, slave = ring()
    assert slave.packet(0x142000002, 0x200000000) == (0x142900002, None)
    assert slave.packet(0x142000002, 0x200000000) == (0x142900002, None)
    slave.complete()
    assert slave.packet(0x142000002, 0x200000000) == (0x142800002, 0x200000400)
    assert slave.packet(0x142000002, 0x200000000) == (0x142900002, None)


def test_ring_passes_other_flits():
    block, slave = ring()
    assert slave.packet(0x143000002, 0x200000005) == (0x143000002, 0x200000005)
    assert slave.packet(0x142800002, 0x200000005) == (0x142800002, 0x200000005)
    assert slave.packet(0x042000002, 0x200000005) == (0x042000002, 0x200000005)


def test_ring_write_posted():
    block, slave = ring()
    assert slave.packet(0x142400001, 0x2FFFFFFF5) == (0x142C00001, 0x2FFFFFFF5)
    assert slave.packet(0x142400002, 0x200000010) == (0x142E00002, 0x200000010)
    assert slave.access(m.ENABLE) == (m.BUSY, None)
    slave.complete()
    assert block.enable == 0x5
    assert block.wait_limit == 1024
    assert slave.access(m.ENABLE) == (m.PENDING, None)
    slave.complete()
    assert slave.access(m.ENABLE) == (m.GOOD, 5)


def test_ring_other_address_rules():
    block, slave = ring()
    assert slave.access(m.COMMITS) == (m.PENDING, None)
    assert slave.access(m.DISCARDS) == (m.BUSY, None)
    assert slave.access(m.ENABLE, write=True, value=1) == (m.BUSY, None)
    slave.complete()
    assert slave.access(m.DISCARDS) == (m.PENDING, None)
    slave.complete()
    assert slave.access(m.ENABLE, write=True, value=1) == (m.GOOD, None)
    slave.complete()
    assert slave.access(m.DISCARDS) == (m.PENDING, None)


def test_ring_errors():
    block, slave = ring()
    assert slave.access(0x0000) == (m.ERROR, None)
    assert slave.access(0x0007) == (m.ERROR, None)
    assert slave.access(0x001C) == (m.ERROR, None)
    assert slave.access(0x0400) == (m.ERROR, None)
    assert slave.access(m.COMMITS, write=True, value=1) == (m.ERROR, None)
    assert slave.access(0x0201, write=True, value=1) == (m.ERROR, None)
    slave.core_in_reset = True
    assert slave.access(m.ENABLE) == (m.ERROR, None)
    assert slave.access(0x0201) == (m.GOOD, 0)
    assert not slave.in_flight()


def test_ring_unowned_counter_at_128():
    block = m.Block(if_count=128)
    slave = m.RingSlave(block, 0x42)
    assert slave.access(0x0200 + 128 * 2 + 2 * 31) == (m.PENDING, None)
    slave.complete()
    assert slave.access(0x0200 + 128 * 2 + 2 * 32) == (m.ERROR, None)
    assert slave.access(0x0201 + 128 * 2 + 2 * 32) == (m.ERROR, None)


def test_ring_drop_halves():
    block, slave = ring()
    block.drops[2][7] = 0x0000000500000009
    address = 0x0200 + 128 * 2 + 2 * 7
    assert address == 0x030E
    assert slave.access(0x030E) == (m.PENDING, None)
    slave.complete()
    block.drops[2][7] = 0x0000000600000000
    assert slave.access(0x0201) == (m.GOOD, 0)
    assert slave.access(0x030E) == (m.GOOD, 9)
    assert slave.access(0x03FF) == (m.GOOD, 5)


def test_ring_resets_clear_flags():
    block, slave = ring()
    slave.access(m.COMMITS)
    slave.core_reset()
    assert slave.access(m.DISCARDS) == (m.PENDING, None)
    slave.ring_reset()
    assert slave.access(m.COMMITS) == (m.PENDING, None)


def test_core_reset_values():
    block = m.Block()
    block.enable = 0xF
    block.wait_limit = 3
    block.commits = 9
    block.drops[1][1] = 4
    tables = block.tables
    block.reset()
    assert (block.enable, block.wait_limit, block.commits, block.drops[1][1]) == (0, 1024, 0, 0)
    assert block.tables is tables


# VECTORS
def test_committed_vectors_are_current():
    files = gen_cases.generate()
    folder = Path(__file__).resolve().parent.parent / "tests" / "cases"
    for name, text in files.items():
        assert (folder / name).read_text() == text, name
