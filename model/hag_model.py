# ============================================================================
# hag_model.py : transaction model of banks, passes and registers
# ============================================================================

from dataclasses import dataclass, field
from functools import lru_cache

from .hag_hash import LEVELS, fields as hash_fields

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------

BANKS          = 4
BUCKETS        = 128
PARTS          = 16
WAYS           = 4
WAYS_ACCEPTED  = (3, 4, 5)
SLOTS_IN       = 4
ROW_SLOTS      = 4
GROUP_RECORDS  = 3
BLOOM_WORDS    = 128

INIT_CYCLES    = 128
READY_LIMIT    = 140

MASK32         = 0xFFFFFFFF
MASK64         = 0xFFFFFFFFFFFFFFFF

# ----------------------------------------------------------------------------
# Engine states and registers
# ----------------------------------------------------------------------------

INIT, RUN, DRAIN, FLUSH, CLEAR = range(5)

ID_VALUE          = 0x48414701

ADDR_ID           = 0x000
ADDR_CONTROL      = 0x004
ADDR_STATUS       = 0x008
ADDR_LEVEL        = 0x010
ADDR_ENGINE       = 0x014
ADDR_PASS_COUNT   = 0x018
ADDR_ROWS_IN      = 0x01C
ADDR_ROWS_SPILLED = 0x020
ADDR_GROUPS_OUT   = 0x024
ADDR_FROZEN       = 0x040
ADDR_OCCUPANCY    = 0x100

STATUS_PASS_DONE  = 1 << 0
STATUS_DROPPED    = 1 << 1
STATUS_CORE_RESET = 1 << 2


@lru_cache(maxsize=1 << 16)
def fields(key, level):
    return hash_fields(key, level)


# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class BankOutput:
    """One transfer on a partition's out_* port."""
    group: bool
    key: int
    sum: int
    count: int
    part: int
    bloom: int


@dataclass(frozen=True)
class SpilledRow:
    key: int
    value: int
    part: int


@dataclass(frozen=True)
class GroupRecord:
    key: int
    sum: int
    count: int
    final: bool


@dataclass
class PassRecord:
    """Expected content of one pass on m_axis."""
    level: int
    rows: list = field(default_factory=list)
    outcomes: list = field(default_factory=list)
    spilled: list = field(default_factory=list)
    groups: list = field(default_factory=list)
    group_banks: list = field(default_factory=list)

    @property
    def spills(self):
        streams = [[] for _ in range(BANKS)]
        for bank, row in self.spilled:
            streams[bank].append(row)
        return streams

    def spilled_keys(self):
        return {row.key for _, row in self.spilled}


# ----------------------------------------------------------------------------
# Bank partition
# ----------------------------------------------------------------------------

class Bank:
    """One hag_bank: buckets of ways, frozen bits and occupancy per partition."""

    def __init__(self, ways=WAYS):
        if ways not in WAYS_ACCEPTED:
            raise ValueError(f"ways must be one of {WAYS_ACCEPTED}")
        self.ways = ways
        self.keys = [[0] * ways for _ in range(BUCKETS)]
        self.sums = [[0] * ways for _ in range(BUCKETS)]
        self.counts = [[0] * ways for _ in range(BUCKETS)]
        self.blooms = [[0] * ways for _ in range(BUCKETS)]
        self.reset()

    def reset(self):
        # Keys and sums are left stale, as in the SRAMs, because the walk clears only valid bits.
        self.valid = [[False] * self.ways for _ in range(BUCKETS)]
        self.frozen = [False] * PARTS
        self.occupancy = [0] * PARTS

    @property
    def frozen_bits(self):
        return sum(1 << part for part in range(PARTS) if self.frozen[part])

    def resident(self):
        return sum(sum(bucket) for bucket in self.valid)

    def take(self, key, value, bucket, part, bloom):
        """Outcome of one row, as 'hit', 'spill', 'allocate' or 'freeze'.

        Returns the outcome and the spilled row's out_* transfer, or None.
        """
        valid = self.valid[bucket]
        keys = self.keys[bucket]

        for way in range(self.ways):
            if valid[way] and keys[way] == key:
                self.sums[bucket][way] = (self.sums[bucket][way] + value) & MASK64
                self.counts[bucket][way] = (self.counts[bucket][way] + 1) & MASK32
                return "hit", None

        spilled = BankOutput(group=False, key=key, sum=value, count=0, part=part, bloom=bloom)
        if self.frozen[part]:
            return "spill", spilled

        for way in range(self.ways):
            if not valid[way]:
                valid[way] = True
                keys[way] = key
                self.sums[bucket][way] = value & MASK64
                self.counts[bucket][way] = 1
                self.blooms[bucket][way] = bloom
                self.occupancy[part] += 1
                return "allocate", None

        self.frozen[part] = True
        return "freeze", spilled

    def flush(self):
        """Groups in scan order, bucket by bucket and way by way."""
        groups = []
        for bucket in range(BUCKETS):
            for way in range(self.ways):
                if self.valid[bucket][way]:
                    groups.append(BankOutput(group=True,
                                             key=self.keys[bucket][way],
                                             sum=self.sums[bucket][way],
                                             count=self.counts[bucket][way],
                                             part=0,
                                             bloom=self.blooms[bucket][way]))
                    self.valid[bucket][way] = False
        self.frozen = [False] * PARTS
        self.occupancy = [0] * PARTS
        return groups


# ----------------------------------------------------------------------------
# Bloom filter
# ----------------------------------------------------------------------------

class BloomFilter:
    """Two arrays of 128 words of 64 bits, one per bloom index."""

    def __init__(self):
        self.clear()

    def clear(self):
        self.arrays = [[0] * BLOOM_WORDS, [0] * BLOOM_WORDS]

    @staticmethod
    def _split(bloom, array):
        index = (bloom >> (13 * array)) & 0x1FFF
        return index >> 6, index & 0x3F

    def set(self, bloom):
        for array in range(2):
            word, bit = self._split(bloom, array)
            self.arrays[array][word] |= 1 << bit

    def probe(self, bloom):
        hits = []
        for array in range(2):
            word, bit = self._split(bloom, array)
            hits.append((self.arrays[array][word] >> bit) & 1)
        return all(hits)


# ----------------------------------------------------------------------------
# Engine
# ----------------------------------------------------------------------------

class Engine:
    """Huqin-HAG at the level of beats, passes and APB accesses.

    A pass is processed when its tlast beat is accepted, so DRAIN, FLUSH and
    CLEAR are never seen between calls. Output beats wait in self.output
    until taken. A core reset drops the pass in progress, whose spilled rows
    may already have partly left the RTL.
    """

    def __init__(self, ways=WAYS):
        self.ways = ways
        self.banks = [Bank(ways) for _ in range(BANKS)]
        self.blooms = [BloomFilter() for _ in range(BANKS)]
        self.core_in_reset = False
        self.apb_in_reset = False
        self.irq_enable = 0
        self.pass_done = 0
        self.dropped = 0
        self._clear_core()

    # ------------------------------------------------------------------------
    # Resets
    # ------------------------------------------------------------------------

    def _clear_core(self):
        for bank in self.banks:
            bank.reset()
        for bloom in self.blooms:
            bloom.clear()
        self.level_pending = 0
        self.level_active = 0
        self.pass_count = 0
        self.rows_in = 0
        self.rows_spilled = 0
        self.groups_out = 0
        self.state = INIT
        self.init_left = INIT_CYCLES
        self.output = []
        self.records = []
        self.current = PassRecord(level=0)

    def assert_core_reset(self):
        self.core_in_reset = True
        self._clear_core()

    def release_core_reset(self):
        self.core_in_reset = False

    def core_reset(self):
        self.assert_core_reset()
        self.release_core_reset()

    def assert_apb_reset(self):
        self.apb_in_reset = True
        self.irq_enable = 0
        self.pass_done = 0
        self.dropped = 0

    def release_apb_reset(self):
        self.apb_in_reset = False

    def apb_reset(self):
        self.assert_apb_reset()
        self.release_apb_reset()

    # ------------------------------------------------------------------------
    # Row stream
    # ------------------------------------------------------------------------

    def idle(self, cycles):
        if self.core_in_reset:
            return
        if self.state == INIT:
            self.init_left -= cycles
            if self.init_left <= 0:
                self.state = RUN

    @property
    def s_axis_tready(self):
        return not self.core_in_reset and self.state == RUN

    def send(self, rows, last=False):
        """Offer one beat of up to four (key, value) rows, None for an empty slot.

        A beat offered during INIT waits for the walk to end. Returns False
        when no transfer can complete because rst_n is low.
        """
        if self.core_in_reset:
            return False
        if len(rows) > SLOTS_IN:
            raise ValueError("a beat holds at most four rows")
        if self.state == INIT:
            self.idle(self.init_left)

        for row in rows:
            if row is not None:
                self._take_row(row[0] & MASK64, row[1] & MASK64)
        if last:
            self._end_pass()
        return True

    def send_beat(self, tdata, tkeep, tlast):
        return self.send(unpack_input_beat(tdata, tkeep), tlast)

    def _take_row(self, key, value):
        level = self.level_active
        hashed = fields(key, level)
        bank = self.banks[hashed.bank]
        outcome, spilled = bank.take(key, value, hashed.bucket, hashed.part, hashed.bloom)

        self.current.rows.append((key, value))
        self.current.outcomes.append(outcome)
        self.rows_in = (self.rows_in + 1) & MASK32
        if spilled is not None:
            self.blooms[hashed.bank].set(spilled.bloom)
            self.current.spilled.append((hashed.bank, SpilledRow(key, value, spilled.part)))
            self.rows_spilled = (self.rows_spilled + 1) & MASK32

    def _end_pass(self):
        record = self.current

        for index, bank in enumerate(self.banks):
            for group in bank.flush():
                final = not self.blooms[index].probe(group.bloom)
                record.groups.append(GroupRecord(group.key, group.sum, group.count, final))
                record.group_banks.append(index)
        self.groups_out = (self.groups_out + len(record.groups)) & MASK32

        for bloom in self.blooms:
            bloom.clear()
        self.level_active = self.level_pending
        self.pass_count = (self.pass_count + 1) & MASK32

        # A pass that ends while apb_rst_n is low sets no PASS_DONE, since the
        # reset clears both sides of the handshake that carries it.
        if not self.apb_in_reset:
            self.pass_done = 1

        self.output.extend(pack_canonical(record))
        self.records.append(record)
        self.current = PassRecord(level=self.level_active)

    def take_output(self):
        beats = self.output
        self.output = []
        return beats

    # ------------------------------------------------------------------------
    # APB
    # ------------------------------------------------------------------------

    @property
    def irq(self):
        return bool(self.pass_done and self.irq_enable and not self.apb_in_reset)

    @staticmethod
    def is_core_register(address):
        address &= 0xFFC
        return (ADDR_LEVEL <= address <= ADDR_GROUPS_OUT
                or ADDR_FROZEN <= address < ADDR_FROZEN + 4 * BANKS
                or ADDR_OCCUPANCY <= address < ADDR_OCCUPANCY + 64 * BANKS)

    def _read_core(self, address):
        if address == ADDR_LEVEL:
            return self.level_pending | (self.level_active << 8)
        if address == ADDR_ENGINE:
            return self.state
        if address == ADDR_PASS_COUNT:
            return self.pass_count
        if address == ADDR_ROWS_IN:
            return self.rows_in
        if address == ADDR_ROWS_SPILLED:
            return self.rows_spilled
        if address == ADDR_GROUPS_OUT:
            return self.groups_out
        if ADDR_FROZEN <= address < ADDR_FROZEN + 4 * BANKS:
            return self.banks[(address - ADDR_FROZEN) // 4].frozen_bits
        offset = address - ADDR_OCCUPANCY
        return self.banks[offset // 64].occupancy[(offset % 64) // 4]

    def apb_read(self, address):
        """Returns (prdata, pslverr), or None when the access cannot complete."""
        if self.apb_in_reset:
            return None
        address &= 0xFFC
        if address == ADDR_ID:
            return ID_VALUE, False
        if address == ADDR_CONTROL:
            return self.irq_enable, False
        if address == ADDR_STATUS:
            status = STATUS_PASS_DONE if self.pass_done else 0
            status |= STATUS_DROPPED if self.dropped else 0
            status |= STATUS_CORE_RESET if self.core_in_reset else 0
            return status, False
        if not self.is_core_register(address):
            return 0, True
        if self.core_in_reset:
            self.dropped = 1
            return 0, True
        return self._read_core(address), False

    def apb_write(self, address, data, strb=0xF):
        """Returns pslverr, or None when the access cannot complete."""
        if self.apb_in_reset:
            return None
        address &= 0xFFC
        lane0 = bool(strb & 1)
        if address == ADDR_ID:
            return False
        if address == ADDR_CONTROL:
            if lane0:
                self.irq_enable = data & 1
            return False
        if address == ADDR_STATUS:
            if lane0 and data & STATUS_PASS_DONE:
                self.pass_done = 0
            if lane0 and data & STATUS_DROPPED:
                self.dropped = 0
            return False
        if not self.is_core_register(address):
            return True
        if self.core_in_reset:
            self.dropped = 1
            return True
        if address == ADDR_LEVEL and lane0:
            self.level_pending = data & (LEVELS - 1)
        return False


# ----------------------------------------------------------------------------
# Input beats
# ----------------------------------------------------------------------------

def pack_input_beat(rows):
    tdata = 0
    tkeep = 0
    for slot, row in enumerate(rows):
        if row is None:
            continue
        key, value = row
        tdata |= (key & MASK64) << (128 * slot)
        tdata |= (value & MASK64) << (128 * slot + 64)
        tkeep |= 0xFFFF << (16 * slot)
    return tdata, tkeep


def unpack_input_beat(tdata, tkeep):
    rows = []
    for slot in range(SLOTS_IN):
        if (tkeep >> (16 * slot)) & 1:
            key = (tdata >> (128 * slot)) & MASK64
            value = (tdata >> (128 * slot + 64)) & MASK64
            rows.append((key, value))
        else:
            rows.append(None)
    return rows


# ----------------------------------------------------------------------------
# Output beats
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class Beat:
    tdata: int
    tkeep: int
    tuser: int
    tlast: bool


def pack_row_beat(rows):
    if not 1 <= len(rows) <= ROW_SLOTS:
        raise ValueError("a row beat carries one to four rows")
    tdata = 0
    tkeep = 0
    tuser = 0
    for slot, row in enumerate(rows):
        tdata |= row.key << (128 * slot)
        tdata |= row.value << (128 * slot + 64)
        tkeep |= 0xFFFF << (16 * slot)
        tuser |= row.part << (4 * slot + 4)
    return Beat(tdata, tkeep, tuser, False)


def pack_group_beat(groups, last):
    if len(groups) > GROUP_RECORDS or (not groups and not last):
        raise ValueError("a group beat carries up to three records, none only with tlast")
    tdata = 0
    tkeep = 0
    tuser = 1
    for slot, group in enumerate(groups):
        tdata |= group.key << (160 * slot)
        tdata |= group.sum << (160 * slot + 64)
        tdata |= group.count << (160 * slot + 128)
        tkeep |= 0xFFFFF << (20 * slot)
        tuser |= int(group.final) << (1 + slot)
    return Beat(tdata, tkeep, tuser, last)


def _chunks(items, size):
    return [items[start:start + size] for start in range(0, len(items), size)]


def pack_canonical(record):
    """Spilled rows in arrival order, four per beat, then groups, three per beat."""
    rows = [row for _, row in record.spilled]
    beats = [pack_row_beat(chunk) for chunk in _chunks(rows, ROW_SLOTS)]
    chunks = _chunks(record.groups, GROUP_RECORDS) or [[]]
    for index, chunk in enumerate(chunks):
        beats.append(pack_group_beat(chunk, index == len(chunks) - 1))
    return beats



def pack_random(record, rng):
    """Any packing the interface allows: banks interleaved, beats part full."""
    streams = [list(stream) for stream in record.spills]
    rows = []
    while any(streams):
        bank = rng.choice([index for index, stream in enumerate(streams) if stream])
        rows.append(streams[bank].pop(0))

    beats = []
    while rows:
        size = rng.randint(1, ROW_SLOTS)
        beats.append(pack_row_beat(rows[:size]))
        rows = rows[size:]

    groups = list(record.groups)
    rng.shuffle(groups)
    while groups:
        size = rng.randint(1, GROUP_RECORDS)
        chunk = groups[:size]
        groups = groups[size:]
        beats.append(pack_group_beat(chunk, not groups and rng.random() < 0.5))
    if not beats or not beats[-1].tlast:
        beats.append(pack_group_beat([], True))
    return beats


# ----------------------------------------------------------------------------
# Output checker
# ----------------------------------------------------------------------------

class CheckError(AssertionError):
    pass


def _expect(condition, message):
    if not condition:
        raise CheckError(message)


def decode_beat(beat, index=0):
    """Format check of one beat. Returns ('row', rows) or ('group', records)."""
    where = f"beat {index}"
    _expect(beat.tdata >> 512 == 0, f"{where}: tdata wider than 512 bits")
    _expect(beat.tkeep >> 64 == 0, f"{where}: tkeep wider than 64 bits")
    _expect(beat.tuser >> 20 == 0, f"{where}: tuser wider than 20 bits")

    if beat.tuser & 1 == 0:
        count = next((n for n in range(1, ROW_SLOTS + 1) if beat.tkeep == (1 << (16 * n)) - 1), None)
        _expect(count is not None, f"{where}: row beat tkeep {beat.tkeep:#x} is not one to four slots from 0")
        _expect(not beat.tlast, f"{where}: row beat with tlast")
        _expect((beat.tuser >> 1) & 0x7 == 0, f"{where}: row beat with final marks")
        _expect(beat.tdata >> (128 * count) == 0, f"{where}: data in an unused row slot")
        _expect(beat.tuser >> (4 * count + 4) == 0, f"{where}: partition in an unused row slot")
        rows = []
        for slot in range(count):
            rows.append(SpilledRow(key=(beat.tdata >> (128 * slot)) & MASK64,
                                   value=(beat.tdata >> (128 * slot + 64)) & MASK64,
                                   part=(beat.tuser >> (4 * slot + 4)) & 0xF))
        return "row", rows

    count = next((n for n in range(GROUP_RECORDS + 1) if beat.tkeep == (1 << (20 * n)) - 1), None)
    _expect(count is not None, f"{where}: group beat tkeep {beat.tkeep:#x} is not zero to three records from 0")
    _expect(count > 0 or beat.tlast, f"{where}: empty group beat without tlast")
    _expect(beat.tuser >> 4 == 0, f"{where}: group beat with partition bits")
    _expect((beat.tuser >> (1 + count)) & 0x7 == 0, f"{where}: final mark of an absent record")
    _expect(beat.tdata >> (160 * count) == 0, f"{where}: data in an unused record or in bits 511:480")
    groups = []
    for slot in range(count):
        groups.append(GroupRecord(key=(beat.tdata >> (160 * slot)) & MASK64,
                                  sum=(beat.tdata >> (160 * slot + 64)) & MASK64,
                                  count=(beat.tdata >> (160 * slot + 128)) & MASK32,
                                  final=bool((beat.tuser >> (1 + slot)) & 1)))
    return "group", groups


def check_pass(beats, record, exact_marks=True):
    """Accepts any packing and interleaving of one pass that the interface allows.

    With exact_marks the final marks must equal the model's bloom probe,
    otherwise only the rule that a spilled key is never final is held.
    """
    _expect(beats, "pass has no beat")
    _expect(beats[-1].tlast, "pass does not end with tlast")

    rows = []
    groups = []
    seen_group = False
    for index, beat in enumerate(beats):
        _expect(not beat.tlast or index == len(beats) - 1, f"beat {index}: tlast before the end of the pass")
        kind, items = decode_beat(beat, index)
        if kind == "row":
            _expect(not seen_group, f"beat {index}: row beat after a group beat")
            rows.extend(items)
        else:
            seen_group = True
            groups.extend(items)

    streams = [[] for _ in range(BANKS)]
    for row in rows:
        streams[fields(row.key, record.level).bank].append(row)
    expected_streams = record.spills
    for bank in range(BANKS):
        _expect(streams[bank] == expected_streams[bank],
                f"spilled rows of bank {bank} differ in content or order")

    expected = {group.key: group for group in record.groups}
    spilled = record.spilled_keys()
    seen = set()
    for group in groups:
        _expect(group.key not in seen, f"group {group.key:#x} sent twice")
        seen.add(group.key)
        _expect(group.key in expected, f"group {group.key:#x} not resident")
        want = expected[group.key]
        _expect((group.sum, group.count) == (want.sum, want.count),
                f"group {group.key:#x}: SUM or COUNT differs")
        _expect(not (group.final and group.key in spilled), f"group {group.key:#x}: final but spilled")
        if exact_marks:
            _expect(group.final == want.final, f"group {group.key:#x}: final mark differs")
    _expect(seen == set(expected), f"{len(set(expected) - seen)} groups missing")


def split_passes(beats):
    passes = [[]]
    for beat in beats:
        passes[-1].append(beat)
        if beat.tlast:
            passes.append([])
    if not passes[-1]:
        passes.pop()
    return passes


def check_stream(beats, records, exact_marks=True):
    passes = split_passes(beats)
    _expect(len(passes) == len(records), f"{len(passes)} passes seen, {len(records)} expected")
    for number, (pass_beats, record) in enumerate(zip(passes, records)):
        try:
            check_pass(pass_beats, record, exact_marks)
        except CheckError as error:
            raise CheckError(f"pass {number}: {error}") from None


# ----------------------------------------------------------------------------
# Conservation
# ----------------------------------------------------------------------------

def conservation_errors(record):
    """Keys whose resident SUM and COUNT plus spilled rows miss the input."""
    totals = {}
    for key, value in record.rows:
        total, count = totals.get(key, (0, 0))
        totals[key] = ((total + value) & MASK64, count + 1)

    found = {}
    for group in record.groups:
        found[group.key] = (group.sum, group.count)
    for stream in record.spills:
        for row in stream:
            total, count = found.get(row.key, (0, 0))
            found[row.key] = ((total + row.value) & MASK64, count + 1)

    return sorted(key for key in set(totals) | set(found) if totals.get(key) != found.get(key))
