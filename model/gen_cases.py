#!/usr/bin/env python3
import argparse
import random
import sys
from pathlib import Path

import urpf_model as m

SEED = 20250601
REQUESTS_PER_PORT = 1024
LEVEL0_ROWS = 64
REWRITTEN_ROWS = 12
NODE_BASES = {
    1: [0x7E8, 0x040, 0x105, 0x2C3, 0x4A0, 0x5F9],
    2: [0x7F5, 0x080, 0x1C7, 0x33A, 0x500, 0x6B1],
    3: [0x7C1, 0x0C0, 0x211, 0x3FF, 0x54E, 0x700],
    4: [0x7FF, 0x100, 0x2A9, 0x3C4, 0x600, 0x77D],
}
KIND_WEIGHTS = {
    0: {m.POINTER: 45, m.LEAF: 25, m.EMPTY: 15, m.RESERVED: 15},
    1: {m.POINTER: 35, m.LEAF: 35, m.EMPTY: 15, m.RESERVED: 15},
    2: {m.POINTER: 35, m.LEAF: 35, m.EMPTY: 15, m.RESERVED: 15},
    3: {m.POINTER: 35, m.LEAF: 35, m.EMPTY: 15, m.RESERVED: 15},
    4: {m.POINTER: 15, m.LEAF: 60, m.EMPTY: 15, m.RESERVED: 10},
}
UNUSED_BITS = {m.EMPTY: 0x3FFF, m.LEAF: 0x3FC0, m.POINTER: 0x3800, m.RESERVED: 0x3FFF}
GENERATOR = "model/gen_cases.py"


# TABLE CONTENT
def node_indices(base):
    return [(base + step) % 2048 for step in range(64)]


def pick(rng, weights):
    kinds = list(weights)
    return rng.choices(kinds, [weights[kind] for kind in kinds])[0]


def random_entry(rng, level):
    kind = pick(rng, KIND_WEIGHTS[level])
    if kind == m.POINTER:
        entry = m.make_entry(m.POINTER, rng.choice(NODE_BASES[level + 1]) if level < 4 else rng.getrandbits(11))
    elif kind == m.LEAF:
        entry = m.make_entry(m.LEAF, rng.getrandbits(6))
    else:
        entry = m.make_entry(kind)
    if rng.random() < 0.3:
        entry |= rng.getrandbits(14) & UNUSED_BITS[kind]
    return entry


def level_rows(rng, level):
    entries = {}
    for base in NODE_BASES[level]:
        for index in node_indices(base):
            entries[index] = random_entry(rng, level)
    rows = {}
    for index in sorted(entries):
        macro, row, slot = m.entry_place(level, index)
        rows.setdefault((macro, row), [m.make_entry(m.RESERVED)] * 4)
        rows[(macro, row)][slot] = entries[index]
    return {key: m.bank_row_value(slots) for key, slots in rows.items()}


def mask_rows(rng):
    boundaries = 0
    for port in range(4):
        boundaries |= (1 << (64 * port)) | (1 << (64 * port + 63))
    rows = {0: 0, 1: (1 << 256) - 1, 2: boundaries, 3: ((1 << 256) - 1) ^ boundaries}
    for row in range(4, 64):
        density = rng.choice([0.1, 0.5, 0.5, 0.9])
        value = 0
        for bit in range(256):
            if rng.random() < density:
                value |= 1 << bit
        rows[row] = value
    return rows


def final_writes(rng):
    writes = {macro: [] for macro in range(m.MACRO_COUNT)}
    level0 = [0x00, 0xFF] + rng.sample(range(1, 255), LEVEL0_ROWS - 2)
    for row in level0:
        writes[m.LEVEL0].append((row, random_entry(rng, 0)))
    for level in range(1, 5):
        for (macro, row), value in level_rows(rng, level).items():
            writes[macro].append((row, value))
    for macro in (m.ECMP, m.FEASIBLE_MASK):
        writes[macro] = sorted(mask_rows(rng).items())
    for macro in writes:
        rng.shuffle(writes[macro])
    return writes


def load_transactions(rng):
    writes = final_writes(rng)
    # stale contents first, so that every final write has to clear bits
    for macro in writes:
        stale = []
        for row, value in rng.sample(writes[macro], REWRITTEN_ROWS):
            stale.append((row, value ^ ((1 << (16 if macro == m.LEVEL0 else m.MACRO_WIDTH[macro])) - 1)))
        writes[macro] = stale + writes[macro]
    count = max(len(rows) for rows in writes.values())
    transactions = []
    for position in range(count):
        rows = [(macro, *writes[macro][position]) for macro in writes if position < len(writes[macro])]
        rng.shuffle(rows)
        transactions.append(m.transaction_words(rows))
    return transactions


# MALFORMED TRANSACTIONS
def malformed_transactions(rng, tables):
    level0 = sorted(tables.rows[m.LEVEL0])
    last = 1 << 37
    reserved = m.make_entry(m.RESERVED)

    def bank_row(macro):
        return rng.choice(sorted(tables.rows[macro]))

    def changed(macro, row):
        return tables.rows[macro][row] ^ 0x5A5A

    cases = []
    cases.append((1, [m.data_word(0, reserved)] + m.row_words(1, bank_row(1), changed(1, bank_row(1)), last=True)))
    cases.append((2, m.row_words(0, level0[3], reserved) + [m.header_word(11, 0), m.data_word(11, 0, last=True)]))
    cases.append((3, m.row_words(9, 5, 0) + m.row_words(10, 64, 0, last=True)))
    row = bank_row(3)
    cases.append((4, [m.header_word(3, row), m.data_word(3, 0)] + m.row_words(0, level0[4], reserved, last=True)))
    cases.append((4, m.row_words(9, 6, 0) + [m.data_word(9, 0, last=True)]))
    cases.append((4, m.row_words(0, level0[5], reserved) + [m.header_word(6, bank_row(6), last=True)]))
    row = bank_row(7)
    words = m.row_words(7, row, changed(7, row))
    words[2] |= 1 << 50
    cases.append((6, words + m.row_words(0, level0[6], reserved, last=True)))
    cases.append((6, [m.header_word(0, level0[7], extra=1 << 20), m.data_word(0, reserved, last=True)]))
    row = bank_row(2)
    words = m.row_words(2, row, changed(2, row))
    words[1] |= 1 << 63
    cases.append((6, words + [m.header_word(14, 0), m.data_word(14, 0, last=True)]))
    cases.append((5, m.row_words(0, level0[8], reserved) + m.row_words(1, bank_row(1), 0) + m.row_words(0, level0[9], reserved, last=True)))
    for code, words in cases:
        transactions, rest = m.split_transactions(words)
        assert rest == [] and len(transactions) == 1 and transactions[0].error == code, (code, transactions)
    return [words for code, words in cases]


# UPDATE STREAM
def update_stream(rng):
    beats = []
    for words in load_transactions(rng):
        beats.extend(words)
    block = m.Block()
    block.update(beats)
    for words in malformed_transactions(rng, block.tables):
        beats.extend(words)
    level0 = sorted(block.tables.rows[m.LEVEL0])
    beats.extend(m.transaction_words([(0, level0[10], m.make_entry(m.LEAF, 63)), (9, 63, 1 << 255)]))
    return beats


# REQUESTS
def choose_step(rng, tables, level, base, kinds):
    steps = [step for step in range(64) if m.entry_kind(tables.entry(level, (base + step) % 2048)) in kinds]
    return rng.choice(steps) if steps else rng.getrandbits(6)


def directed_source(rng, tables, depth, end_kinds):
    level0 = sorted(tables.rows[m.LEVEL0])
    wanted = end_kinds if depth == 0 else (m.POINTER,)
    candidates = [row for row in level0 if m.entry_kind(tables.entry(0, row)) in wanted]
    index = rng.choice(candidates)
    src = (index << 24) | rng.getrandbits(24)
    for level in range(1, depth + 1):
        base = m.entry_base(tables.entry(level - 1, index))
        wanted = end_kinds if level == depth else (m.POINTER,)
        step = choose_step(rng, tables, level, base, wanted)
        index = (base + step) % 2048
        shift = 24 - 6 * level
        src = (src & ~(0x3F << shift)) | (step << shift)
    return src


def request_iif(rng, port):
    roll = rng.random()
    if roll < 0.10:
        other = rng.choice([number for number in range(4) if number != port])
        return rng.choice([64 * other, 64 * other + 63, 64 * other + rng.getrandbits(6)])
    if roll < 0.30:
        return rng.choice([64 * port, 64 * port + 63])
    return 64 * port + rng.getrandbits(6)


def port_requests(rng, tables, port):
    targets = [(depth, kinds) for depth in range(5) for kinds in ((m.LEAF,), (m.LEAF,), (m.LEAF,), (m.EMPTY,), (m.RESERVED,))]
    targets.append((4, (m.POINTER,)))
    requests = []
    for _ in range(REQUESTS_PER_PORT):
        if rng.random() < 0.2:
            src = (rng.choice(sorted(tables.rows[m.LEVEL0])) << 24) | rng.getrandbits(24)
        else:
            src = directed_source(rng, tables, *rng.choice(targets))
        mode = pick(rng, {m.STRICT: 30, m.LOOSE: 25, m.FEASIBLE: 30, m.OFF: 15})
        word = m.pack_request(src, request_iif(rng, port), mode, rng.getrandbits(20), rng.getrandbits(2))
        requests.append(word)
    return requests


# COVERAGE
def coverage(tables, port, requests):
    seen = set()
    for word in requests:
        request = m.unpack_request(word)
        decision = m.decide(request, port, tables, True)
        seen.add(("rule", decision.rule))
        seen.add(("mode", request.mode))
        if decision.checked:
            result = m.walk(tables, request.src)
            seen.add(("walk", result.level, result.kind))
            if result.kind == "malformed":
                seen.add(("malformed", m.entry_kind(result.entry)))
            if request.iif in (64 * port, 64 * port + 63):
                seen.add(("owned edge", request.iif, decision.drop))
        if decision.rule == 3 and request.iif % 64 in (0, 63):
            seen.add(("foreign edge", request.iif))
    wanted = {("rule", rule) for rule in (2, 3, 5, 6, 7, 8, 9, 10, 11)}
    wanted |= {("mode", mode) for mode in range(4)}
    wanted |= {("walk", level, kind) for level in range(5) for kind in ("leaf", "empty", "malformed")}
    wanted |= {("malformed", m.RESERVED), ("malformed", m.POINTER)}
    wanted |= {("owned edge", 64 * port + offset, drop) for offset in (0, 63) for drop in (0, 1)}
    wanted |= {("foreign edge", 64 * other + offset) for other in range(4) if other != port for offset in (0, 63)}
    return wanted - seen


# FILES
def hex_file(description, words, digits):
    lines = [f"// Generated by {GENERATOR}, do not edit. {description}"]
    lines.append(f"{len(words):0{digits}x}")
    lines.extend(f"{word:0{digits}x}" for word in words)
    return "\n".join(lines) + "\n"


def register_words(block):
    entries = [(m.COMMITS, block.commits), (m.DISCARDS, block.discards), (m.ERROR_CODE, block.error)]
    for port in range(4):
        entries.append((m.FOREIGN_BASE + port, block.foreign[port]))
        entries.append((m.ENTRY_BASE + port, block.entry_errors[port]))
        entries.append((m.FORCED_BASE + port, block.forced[port]))
    for port in range(4):
        for row in range(64):
            address = m.DROP_BASE + 128 * port + 2 * row
            entries.append((address, block.drops[port][row] & m.MASK32))
            entries.append((address + 1, block.drops[port][row] >> 32))
    return [(address << 32) | value for address, value in entries]


def generate():
    rng = random.Random(SEED)
    beats = update_stream(rng)
    block = m.Block()
    block.update(beats)
    block.enable = 0xF
    files = {}
    files["vectors_update.hex"] = hex_file(
        "Update beats after a core reset: count, then one 64-bit beat per line in stream order.", beats, 16)
    for port in range(4):
        requests = port_requests(rng, block.tables, port)
        missing = coverage(block.tables, port, requests)
        if missing:
            raise m.ModelError(f"port {port} misses {sorted(missing, key=str)}")
        verdicts = [block.lookup(port, word) for word in requests]
        files[f"vectors_request_p{port}.hex"] = hex_file(
            f"Requests of port {port}: count, then one 64-bit request word per line.", requests, 16)
        files[f"vectors_verdict_p{port}.hex"] = hex_file(
            f"Verdicts of port {port} with every lookup enable set: count, then one 24-bit verdict per line.",
            verdicts, 6)
    files["vectors_registers.hex"] = hex_file(
        "Register values after the update stream and every request: count, then address in bits 47:32 and value"
        " in bits 31:0.", register_words(block), 12)
    return files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(Path(__file__).resolve().parent.parent / "tests" / "cases"))
    arguments = parser.parse_args()
    folder = Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)
    for name, text in generate().items():
        (folder / name).write_text(text)
        print(f"{folder / name}: {text.count(chr(10)) - 2} words")
    return 0


if __name__ == "__main__":
    sys.exit(main())
