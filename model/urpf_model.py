from collections import namedtuple

IF_COUNT = 256
PORTS = 4
WAIT_LIMIT_RESET = 1024

# MODES AND REASONS
STRICT = 0
LOOSE = 1
FEASIBLE = 2
OFF = 3

PASS_OFF = 0
PASS_DISABLED = 1
PASS_STRICT = 2
PASS_LOOSE = 3
PASS_FEASIBLE = 4
PASS_NOT_CHECKED = 5

DROP_NO_ROUTE = 0
DROP_STRICT = 1
DROP_FEASIBLE = 2
DROP_FOREIGN = 3
DROP_MALFORMED = 4

# ENTRY TYPES
EMPTY = 0
LEAF = 1
POINTER = 2
RESERVED = 3

# MACROS
LEVEL0 = 0
ECMP = 9
FEASIBLE_MASK = 10
MACRO_COUNT = 11
MACRO_ROWS = [256] * 9 + [64, 64]
MACRO_WIDTH = [32] + [64] * 8 + [256, 256]
MACRO_CHUNKS = [1] + [2] * 8 + [8, 8]
MACRO_NAMES = ["L0", "L1A", "L1B", "L2A", "L2B", "L3A", "L3B", "L4A", "L4B", "ECMP", "FEASIBLE"]

# UPDATE ERRORS
ERROR_NO_HEADER = 1
ERROR_MACRO = 2
ERROR_ROW = 3
ERROR_CHUNKS = 4
ERROR_SECOND_HEADER = 5
ERROR_RESERVED = 6

# RING
KIND_COMMAND = 1
KIND_DATA = 2
GOOD = 0
PENDING = 1
BUSY = 2
ERROR = 3

ENABLE = 0x0001
WAIT = 0x0002
COMMITS = 0x0003
DISCARDS = 0x0004
ERROR_CODE = 0x0005
LEVEL = 0x0006
FOREIGN_BASE = 0x0010
ENTRY_BASE = 0x0014
FORCED_BASE = 0x0018
DROP_BASE = 0x0200

MASK32 = 0xFFFFFFFF
MASK64 = (1 << 64) - 1

Request = namedtuple("Request", "src iif mode handle")
Verdict = namedtuple("Verdict", "handle drop reason")
Walk = namedtuple("Walk", "kind level set_index reads entry")
Decision = namedtuple("Decision", "drop reason rule checked event counted")
Transaction = namedtuple("Transaction", "rows error")


class ModelError(Exception):
    pass


# REQUEST AND VERDICT WORDS
def pack_request(src, iif, mode, handle, reserved=0):
    word = src & MASK32
    word |= (iif & 0xFF) << 32
    word |= (mode & 0x3) << 40
    word |= (handle & 0xFFFFF) << 42
    word |= (reserved & 0x3) << 62
    return word


def unpack_request(word):
    return Request(word & MASK32, (word >> 32) & 0xFF, (word >> 40) & 0x3, (word >> 42) & 0xFFFFF)


def pack_verdict(handle, drop, reason):
    return (handle & 0xFFFFF) | (int(drop) << 20) | ((reason & 0x7) << 21)


def unpack_verdict(word):
    return Verdict(word & 0xFFFFF, (word >> 20) & 1, (word >> 21) & 0x7)


# ENTRIES
def make_entry(kind, value=0):
    if kind == POINTER:
        return (POINTER << 14) | (value & 0x7FF)
    if kind == LEAF:
        return (LEAF << 14) | (value & 0x3F)
    return (kind << 14) | (value & 0x3FFF)


def entry_kind(entry):
    return (entry >> 14) & 0x3


def entry_base(entry):
    return entry & 0x7FF


def entry_set(entry):
    return entry & 0x3F


def bank_macro(level, bank):
    return 2 * level - 1 + bank


def entry_place(level, index):
    if level == 0:
        return LEVEL0, index & 0xFF, 0
    bank = (index >> 2) & 1
    row = (index >> 3) & 0xFF
    slot = index & 0x3
    return bank_macro(level, bank), row, slot


def bank_row_value(entries):
    value = 0
    for slot, entry in enumerate(entries):
        value |= (entry & 0xFFFF) << (16 * slot)
    return value


# OWNERSHIP
def owns(port, iif, if_count=IF_COUNT):
    if iif >= if_count:
        return False
    shift = (if_count // 4).bit_length() - 1
    return ((iif >> shift) & 0x3) == port


def counter_row(iif, if_count=IF_COUNT):
    return iif % (if_count // 4)


# TABLES
class Tables:
    def __init__(self):
        self.rows = [dict() for _ in range(MACRO_COUNT)]

    def copy(self):
        other = Tables()
        other.rows = [dict(rows) for rows in self.rows]
        return other

    def write_row(self, macro, row, value):
        if not 0 <= macro < MACRO_COUNT or not 0 <= row < MACRO_ROWS[macro]:
            raise ModelError(f"row {row} of macro {macro} does not exist")
        self.rows[macro][row] = value & ((1 << MACRO_WIDTH[macro]) - 1)

    def read_row(self, macro, row):
        if row not in self.rows[macro]:
            raise ModelError(f"read of unwritten row {row} of {MACRO_NAMES[macro]}")
        return self.rows[macro][row]

    def entry(self, level, index):
        macro, row, slot = entry_place(level, index)
        value = self.read_row(macro, row)
        return (value >> (16 * slot)) & 0xFFFF

    def mask_bit(self, macro, set_index, iif):
        return (self.read_row(macro, set_index) >> iif) & 1


# TRIE WALK
def walk(tables, src):
    index = (src >> 24) & 0xFF
    reads = []
    for level in range(5):
        if level > 0:
            step = (src >> (24 - 6 * level)) & 0x3F
            index = (base + step) % 2048
        reads.append(entry_place(level, index)[:2])
        entry = tables.entry(level, index)
        kind = entry_kind(entry)
        if kind == EMPTY:
            return Walk("empty", level, None, reads, entry)
        if kind == LEAF:
            return Walk("leaf", level, entry_set(entry), reads, entry)
        if kind == RESERVED or level == 4:
            return Walk("malformed", level, None, reads, entry)
        base = entry_base(entry)
    raise ModelError("walk passed level 4")


# VERDICT RULES
def decide(request, port, tables, enabled, forced=False, if_count=IF_COUNT):
    if not enabled:
        return Decision(0, PASS_DISABLED, 1, False, None, False)
    if request.mode == OFF:
        return Decision(0, PASS_OFF, 2, False, None, False)
    if not owns(port, request.iif, if_count):
        return Decision(1, DROP_FOREIGN, 3, False, "foreign", False)
    if forced:
        return Decision(0, PASS_NOT_CHECKED, 4, True, "forced", False)
    result = walk(tables, request.src)
    if result.kind == "empty":
        return Decision(1, DROP_NO_ROUTE, 5, True, None, True)
    if result.kind == "malformed":
        return Decision(1, DROP_MALFORMED, 6, True, "entry", True)
    if request.mode == LOOSE:
        return Decision(0, PASS_LOOSE, 7, True, None, False)
    if request.mode == STRICT:
        if tables.mask_bit(ECMP, result.set_index, request.iif):
            return Decision(0, PASS_STRICT, 8, True, None, False)
        return Decision(1, DROP_STRICT, 9, True, None, True)
    if tables.mask_bit(FEASIBLE_MASK, result.set_index, request.iif):
        return Decision(0, PASS_FEASIBLE, 10, True, None, False)
    return Decision(1, DROP_FEASIBLE, 11, True, None, True)


def is_checked(request, port, enabled, if_count=IF_COUNT):
    return enabled and request.mode != OFF and owns(port, request.iif, if_count)


# UPDATE BEATS
def header_word(macro, row, last=False, extra=0):
    return (row & 0xFF) | ((macro & 0xF) << 32) | (1 << 36) | (int(last) << 37) | extra


def data_word(macro, payload, last=False, extra=0):
    return (payload & MASK32) | ((macro & 0xF) << 32) | (int(last) << 37) | extra


def row_words(macro, row, value, last=False):
    words = [header_word(macro, row)]
    for chunk in range(MACRO_CHUNKS[macro]):
        words.append(data_word(macro, (value >> (32 * chunk)) & MASK32))
    if last:
        words[-1] |= 1 << 37
    return words


def transaction_words(rows):
    words = []
    for macro, row, value in rows:
        words.extend(row_words(macro, row, value))
    words[-1] |= 1 << 37
    return words


def word_errors(word, state):
    # one word can break several rules; the lowest code is reported
    codes = []
    macro = (word >> 32) & 0xF
    header = (word >> 36) & 1
    last = (word >> 37) & 1
    if word >> 38:
        codes.append(ERROR_RESERVED)
    if header and word & 0xFFFFFF00:
        codes.append(ERROR_RESERVED)
    if macro >= MACRO_COUNT:
        codes.append(ERROR_MACRO)
    if header:
        if state["open"] is not None and len(state["chunks"]) != MACRO_CHUNKS[state["open"][0]]:
            codes.append(ERROR_CHUNKS)
        if macro in (ECMP, FEASIBLE_MASK) and (word & 0xFF) > 63:
            codes.append(ERROR_ROW)
        if macro in state["seen"]:
            codes.append(ERROR_SECOND_HEADER)
        if last:
            codes.append(ERROR_CHUNKS)
    else:
        if state["open"] is None:
            codes.append(ERROR_NO_HEADER)
        elif last and len(state["chunks"]) + 1 != MACRO_CHUNKS[state["open"][0]]:
            codes.append(ERROR_CHUNKS)
    return codes


def close_row(state):
    if state["open"] is None:
        return
    macro, row = state["open"]
    value = 0
    for chunk, payload in enumerate(state["chunks"]):
        value |= payload << (32 * chunk)
    if macro == LEVEL0:
        value &= 0xFFFF
    state["rows"].append((macro, row, value))


def parse_transaction(words):
    state = {"open": None, "chunks": [], "seen": set(), "rows": []}
    for word in words:
        codes = word_errors(word, state)
        if codes:
            return Transaction([], min(codes))
        payload = word & MASK32
        macro = (word >> 32) & 0xF
        if (word >> 36) & 1:
            close_row(state)
            state["open"] = (macro, payload & 0xFF)
            state["chunks"] = []
            state["seen"].add(macro)
        else:
            state["chunks"].append(payload)
    close_row(state)
    return Transaction(state["rows"], 0)


def split_transactions(beats):
    transactions = []
    current = []
    for word in beats:
        current.append(word)
        if (word >> 37) & 1:
            transactions.append(parse_transaction(current))
            current = []
    return transactions, current


# BLOCK
class Block:
    def __init__(self, if_count=IF_COUNT):
        self.if_count = if_count
        self.tables = Tables()
        self.reset()

    def reset(self):
        self.enable = 0
        self.wait_limit = WAIT_LIMIT_RESET
        self.commits = 0
        self.discards = 0
        self.error = 0
        self.level = 0
        self.foreign = [0] * PORTS
        self.entry_errors = [0] * PORTS
        self.forced = [0] * PORTS
        self.drops = [[0] * (self.if_count // 4) for _ in range(PORTS)]
        self.beats = []
        self.waiting = []
        self.pending = [False] * PORTS
        self.waited = [0] * PORTS

    # UPDATES
    def take_beats(self, beats):
        self.beats.extend(beats)
        transactions, self.beats = split_transactions(self.beats)
        self.waiting.extend(transactions)

    def apply(self, transaction):
        if transaction.error:
            self.discards = (self.discards + 1) & MASK32
            self.error = transaction.error
            return False
        for macro, row, value in transaction.rows:
            self.tables.write_row(macro, row, value)
        self.commits = (self.commits + 1) & MASK32
        return True

    def update(self, beats):
        self.take_beats(beats)
        while self.waiting:
            self.apply(self.waiting.pop(0))

    # LOOKUPS
    def enabled(self, port):
        return bool((self.enable >> port) & 1)

    def lookup(self, port, word, forced=False):
        request = unpack_request(word)
        decision = decide(request, port, self.tables, self.enabled(port), forced, self.if_count)
        self.count(port, request, decision)
        return pack_verdict(request.handle, decision.drop, decision.reason)

    def count(self, port, request, decision):
        if decision.event == "foreign":
            self.foreign[port] = (self.foreign[port] + 1) & MASK32
        if decision.event == "entry":
            self.entry_errors[port] = (self.entry_errors[port] + 1) & MASK32
        if decision.event == "forced":
            self.forced[port] = (self.forced[port] + 1) & MASK32
        if decision.counted:
            row = counter_row(request.iif, self.if_count)
            self.drops[port][row] = (self.drops[port][row] + 1) & MASK64

    # CYCLE STEP WITH COMMITS
    def cycle(self, requests):
        if not any(self.pending):
            while self.waiting:
                if self.apply(self.waiting.pop(0)):
                    self.pending = [True] * PORTS
                    self.waited = [0] * PORTS
                    break
        verdicts = []
        for port, word in enumerate(requests):
            forced = False
            checked = word is not None and is_checked(unpack_request(word), port, self.enabled(port), self.if_count)
            if self.pending[port]:
                if not checked:
                    self.pending[port] = False
                elif self.wait_limit and self.waited[port] >= self.wait_limit:
                    forced = True
                    self.pending[port] = False
                else:
                    self.waited[port] += 1
            verdicts.append(None if word is None else self.lookup(port, word, forced))
        return verdicts

    # REGISTERS
    def register_kind(self, address):
        if address in (ENABLE, WAIT):
            return "rw"
        if address in (COMMITS, DISCARDS, ERROR_CODE, LEVEL):
            return "ro"
        if FOREIGN_BASE <= address < FORCED_BASE + PORTS:
            return "ro"
        if DROP_BASE <= address < DROP_BASE + 128 * PORTS:
            row = ((address - DROP_BASE) % 128) >> 1
            if row >= self.if_count // 4:
                return None
            return "drop_hi" if address & 1 else "drop_lo"
        return None

    def read_register(self, address):
        if address == ENABLE:
            return self.enable
        if address == WAIT:
            return self.wait_limit
        if address == COMMITS:
            return self.commits
        if address == DISCARDS:
            return self.discards
        if address == ERROR_CODE:
            return self.error
        if address == LEVEL:
            return self.level
        if FOREIGN_BASE <= address < ENTRY_BASE:
            return self.foreign[address - FOREIGN_BASE]
        if ENTRY_BASE <= address < FORCED_BASE:
            return self.entry_errors[address - ENTRY_BASE]
        if FORCED_BASE <= address < FORCED_BASE + PORTS:
            return self.forced[address - FORCED_BASE]
        if self.register_kind(address) == "drop_lo":
            port = (address - DROP_BASE) >> 7
            row = ((address - DROP_BASE) & 0x7F) >> 1
            return self.drops[port][row]
        raise ModelError(f"no core register at {address:#06x}")

    def write_register(self, address, value):
        if address == ENABLE:
            self.enable = value & 0xF
        elif address == WAIT:
            self.wait_limit = value & 0xFFFF
        else:
            raise ModelError(f"no writable register at {address:#06x}")


# RING SLAVE
def command_flit(node, address, write=False, response=False, status=0, reserved=0):
    flit = KIND_COMMAND << 32
    flit |= (node & 0xFF) << 24
    flit |= int(response) << 23
    flit |= int(write) << 22
    flit |= (status & 0x3) << 20
    flit |= (reserved & 0xF) << 16
    flit |= address & 0xFFFF
    return flit


def data_flit(value):
    return (KIND_DATA << 32) | (value & MASK32)


class RingSlave:
    def __init__(self, block, ring_id):
        self.block = block
        self.ring_id = ring_id
        self.core_in_reset = False
        self.high = 0
        self.clear()

    def clear(self):
        self.read_address = None
        self.write_access = None
        self.result = None

    def ring_reset(self):
        self.clear()
        self.high = 0

    def core_reset(self):
        self.clear()

    def in_flight(self):
        return self.read_address is not None or self.write_access is not None

    def access(self, address, write=False, value=0):
        kind = self.block.register_kind(address)
        if kind is None:
            return ERROR, None
        if write and kind != "rw":
            return ERROR, None
        if kind == "drop_hi":
            return GOOD, self.high
        if self.core_in_reset:
            return ERROR, None
        if write:
            if self.in_flight():
                return BUSY, None
            self.write_access = (address, value & MASK32)
            self.result = None
            return GOOD, None
        if self.read_address == address:
            return PENDING, None
        if self.in_flight():
            return BUSY, None
        if self.result is not None and self.result[0] == address:
            value = self.result[1]
            self.result = None
            if kind == "drop_lo":
                self.high = (value >> 32) & MASK32
            return GOOD, value & MASK32
        self.result = None
        self.read_address = address
        return PENDING, None

    def complete(self):
        if self.write_access is not None:
            self.block.write_register(*self.write_access)
            self.write_access = None
        if self.read_address is not None:
            self.result = (self.read_address, self.block.read_register(self.read_address))
            self.read_address = None

    def packet(self, command, data):
        kind = (command >> 32) & 0x3
        node = (command >> 24) & 0xFF
        if kind != KIND_COMMAND or (command >> 23) & 1 or node != self.ring_id:
            return command, data
        write = bool((command >> 22) & 1)
        status, value = self.access(command & 0xFFFF, write, data & MASK32)
        answer = (command & ~(0x3 << 20)) | (1 << 23) | (status << 20)
        if write:
            return answer, data
        if value is None:
            return answer, None
        return answer, data_flit(value)
