from dataclasses import dataclass, field

MASK64 = (1 << 64) - 1

STATUS_DONE = 0
STATUS_FAULT = 1
STATUS_ERROR = 2
STATUS_RETRY = 3

HINT_PAGE = 0
HINT_LAST = 1
HINT_DROPPED = 2
HINT_ERROR = 3

CHECKERS = 11
CHECK_TLB_ECC = 0
CHECK_TAG_PARITY = 1
CHECK_INDEX_PARITY = 2
CHECK_MULTIPLE_HIT = 3
CHECK_MERGE_PARITY = 4
CHECK_CONCAT_PARITY = 5
CHECK_L2_PARITY = 6
CHECK_RESIDUE = 7
CHECK_ADDRESS_PARITY = 8
CHECK_LOCKSTEP = 9
CHECK_WALK_CACHE_ECC = 10
CHECK_ALL = (1 << CHECKERS) - 1

INJECTIONS = 13
INJECT_TLB_SINGLE = 0
INJECT_TLB_DOUBLE = 1
INJECT_TAG_PARITY = 2
INJECT_INDEX_PARITY = 3
INJECT_MULTIPLE_HIT = 4
INJECT_MERGE_PARITY = 5
INJECT_CONCAT_PARITY = 6
INJECT_L2_PARITY = 7
INJECT_RESIDUE = 8
INJECT_ADDRESS_PARITY = 9
INJECT_LOCKSTEP = 10
INJECT_WALK_CACHE_SINGLE = 11
INJECT_WALK_CACHE_DOUBLE = 12

ERROR_TLB_CORRECTED = 0
ERROR_TLB_UNCORRECTABLE = 1
ERROR_TAG_PARITY = 2
ERROR_INDEX_PARITY = 3
ERROR_MULTIPLE_HIT = 4
ERROR_MERGE_PARITY = 5
ERROR_CONCAT_PARITY = 6
ERROR_L2_DATA = 7
ERROR_RESIDUE = 8
ERROR_ADDRESS_PARITY = 9
ERROR_LOCKSTEP = 10
ERROR_WALK_CACHE_CORRECTED = 11
ERROR_WALK_CACHE_UNCORRECTABLE = 12

COUNTER_OF_CLASS = {
    ERROR_TLB_CORRECTED: "corrected",
    ERROR_WALK_CACHE_CORRECTED: "corrected",
    ERROR_TLB_UNCORRECTABLE: "uncorrectable",
    ERROR_WALK_CACHE_UNCORRECTABLE: "uncorrectable",
    ERROR_TAG_PARITY: "parity",
    ERROR_INDEX_PARITY: "parity",
    ERROR_MULTIPLE_HIT: "parity",
    ERROR_MERGE_PARITY: "parity",
    ERROR_CONCAT_PARITY: "parity",
    ERROR_L2_DATA: "l2_error",
    ERROR_RESIDUE: "mismatch",
    ERROR_ADDRESS_PARITY: "mismatch",
    ERROR_LOCKSTEP: "mismatch",
}

REG_ID = 0x000
REG_COMMAND = 0x004
REG_STATUS = 0x008
REG_DIR_BASE_LOW = 0x010
REG_DIR_BASE_HIGH = 0x014
REG_CHECK_ENABLE = 0x018
REG_INJECT = 0x01C
REG_ERROR_LOG = 0x020
REG_ERROR_ADDRESS = 0x024
REG_CORRECTED_COUNT = 0x040
REG_UNCORRECTABLE_COUNT = 0x044
REG_PARITY_COUNT = 0x048
REG_L2_ERROR_COUNT = 0x04C
REG_MISMATCH_COUNT = 0x050
REG_SENSOR_CONTROL = 0x060
REG_SENSOR_READING = 0x064

COUNTER_REGISTERS = {
    REG_CORRECTED_COUNT: "corrected",
    REG_UNCORRECTABLE_COUNT: "uncorrectable",
    REG_PARITY_COUNT: "parity",
    REG_L2_ERROR_COUNT: "l2_error",
    REG_MISMATCH_COUNT: "mismatch",
}

MAPPED_REGISTERS = (
    REG_ID, REG_COMMAND, REG_STATUS, REG_DIR_BASE_LOW, REG_DIR_BASE_HIGH,
    REG_CHECK_ENABLE, REG_INJECT, REG_ERROR_LOG, REG_ERROR_ADDRESS,
    REG_CORRECTED_COUNT, REG_UNCORRECTABLE_COUNT, REG_PARITY_COUNT,
    REG_L2_ERROR_COUNT, REG_MISMATCH_COUNT, REG_SENSOR_CONTROL,
    REG_SENSOR_READING,
)

ID_PART = 0x504B
ID_REVISION = 0x01

TLB_SETS = 256
TLB_WAYS = 8
WALK_CACHE_ENTRIES = 128


def parity(value):
    return bin(value).count("1") & 1


def bits(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def byte_lanes(value, lanes=8):
    return sum(parity(bits(value, 8 * i + 7, 8 * i)) << i for i in range(lanes))


def frame_lanes(frame):
    groups = ((3, 0), (11, 4), (19, 12), (27, 20), (35, 28), (39, 36))
    return sum(parity(bits(frame, high, low)) << i for i, (high, low) in enumerate(groups))


def ra_lanes(ra):
    return byte_lanes(ra, 6) | (parity(bits(ra, 51, 48)) << 6)


def predicted_ra_lanes(frame_par, offset):
    lane0 = parity(bits(offset, 7, 0))
    lane1 = (frame_par & 1) ^ parity(bits(offset, 11, 8))
    return lane0 | (lane1 << 1) | ((frame_par >> 1) << 2)


# sec-ded (64,57)

DATA_POSITIONS = [position for position in range(1, 64) if position & (position - 1)]


def secded_encode(data):
    word = 0
    for index, position in enumerate(DATA_POSITIONS):
        if (data >> index) & 1:
            word |= 1 << position
    for j in range(6):
        check = 0
        for position in DATA_POSITIONS:
            if (position >> j) & 1 and (word >> position) & 1:
                check ^= 1
        word |= check << (1 << j)
    word |= parity(word)
    return word


def secded_extract(word):
    return sum(((word >> position) & 1) << index for index, position in enumerate(DATA_POSITIONS))


def secded_decode(word):
    syndrome = 0
    for position in range(1, 64):
        if (word >> position) & 1:
            syndrome ^= position
    overall = parity(word)
    if syndrome == 0 and overall == 0:
        return secded_extract(word), "clean"
    if overall == 1:
        return secded_extract(word ^ (1 << syndrome)), "corrected"
    return secded_extract(word), "double"


# page-table entries

@dataclass
class PageTableEntry:
    present: int
    leaf: int
    attr: int
    frame: int


def pte_decode(word):
    return PageTableEntry(
        present=word & 1,
        leaf=(word >> 1) & 1,
        attr=bits(word, 9, 2),
        frame=bits(word, 51, 12),
    )


def pte_encode(present, leaf, attr, frame, ignored_low=0, ignored_high=0):
    return (
        (present & 1)
        | ((leaf & 1) << 1)
        | ((attr & 0xFF) << 2)
        | ((ignored_low & 3) << 10)
        | ((frame & ((1 << 40) - 1)) << 12)
        | ((ignored_high & 0xFFF) << 52)
    )


def level_index(va, level):
    low = 12 + 9 * (level - 1)
    return bits(va, low + 8, low)


def walk_cache_index(va, asid):
    return bits(va, 36, 30) ^ (asid & 0x7F)


# tlb and walk-cache words

def tlb_tag_word(va, asid):
    vpn_high = bits(va, 56, 20)
    return (
        vpn_high
        | (asid << 37)
        | (1 << 49)
        | (parity(vpn_high) ^ parity(asid)) << 50
        | parity(bits(va, 19, 12)) << 51
    )


def tlb_data_word(frame, frame_par, attr, attr_par, set_index):
    return (
        frame
        | (frame_par << 40)
        | (attr << 46)
        | (attr_par << 54)
        | parity(set_index) << 55
    )


def walk_cache_tag_word(va, asid, index):
    region = bits(va, 56, 37)
    return (
        region
        | (asid << 20)
        | (1 << 32)
        | (parity(region) ^ parity(asid)) << 33
        | parity(index) << 34
    )


def walk_cache_data_word(frame, index):
    return frame | (frame_lanes(frame) << 40) | (parity(index) << 46)


@dataclass
class Translation:
    status: int
    frame: int = 0
    attr: int = 0
    hit: bool = False
    l2_addresses: list = field(default_factory=list)

    def ra(self, va):
        if self.status != STATUS_DONE:
            return 0
        return (self.frame << 12) | bits(va, 11, 0)

    def ra_par(self, va):
        return ra_lanes(self.ra(va)) if self.status == STATUS_DONE else 0

    def attr_out(self):
        return self.attr if self.status == STATUS_DONE else 0

    def attr_par(self):
        return parity(self.attr) if self.status == STATUS_DONE else 0


@dataclass
class HintResult:
    status: int
    frame: int = 0

    def frame_par(self):
        return frame_lanes(self.frame) if self.status in (HINT_PAGE, HINT_LAST) else 0


@dataclass
class WalkEntry:
    asid: int
    vpn: int
    requesters: dict = field(default_factory=dict)
    completing: bool = False
    purged: bool = False


class WalkTable:
    def __init__(self, slots=6):
        self.slots = [None] * slots
        self.closed = False

    def miss(self, port, asid, va, request_id=0):
        vpn = bits(va, 56, 12)
        if self.closed:
            return "retry", None
        for slot, entry in enumerate(self.slots):
            if entry is None or entry.asid != asid or entry.vpn != vpn:
                continue
            if entry.completing or entry.purged or port in entry.requesters:
                return "retry", slot
            entry.requesters[port] = request_id
            return "attach", slot
        for slot, entry in enumerate(self.slots):
            if entry is None:
                self.slots[slot] = WalkEntry(asid, vpn, {port: request_id})
                return "allocate", slot
        return "retry", None

    def complete(self, slot):
        self.slots[slot].completing = True

    def release(self, slot):
        entry = self.slots[slot]
        self.slots[slot] = None
        return entry.requesters

    def purge(self):
        for entry in self.slots:
            if entry is not None:
                entry.purged = True


class PickaxeModel:

    def __init__(self, walk_slots=6):
        self.walk_slots = walk_slots
        self.memory = {}
        self.l2_faults = []
        self.apb_valid = False
        self.apb_base = 0
        self.apb_check = CHECK_ALL
        self.sensor_enable = 1
        self.sensor_interval = 0
        self.core_base = 0
        self.core_check = CHECK_ALL
        self.walk_va = 0
        self.walk_slot = 0
        self.power_on()

    # resets

    def power_on(self):
        self.apb_valid = False
        self.reset_apb_registers()
        self.core_reset()
        self.apb_refill()

    def reset_apb_registers(self):
        self.apb_valid = False
        self.apb_base = 0
        self.apb_check = CHECK_ALL
        self.sensor_enable = 1
        self.sensor_interval = 0

    def apb_refill(self):
        self.apb_base = self.core_base
        self.apb_check = self.core_check
        self.apb_valid = True

    def apb_reset(self):
        self.reset_apb_registers()
        self.apb_refill()

    def core_reset(self):
        if self.apb_valid:
            self.core_base = self.apb_base
            self.core_check = self.apb_check
        else:
            self.core_base = 0
            self.core_check = CHECK_ALL
        self.armed = 0
        self.log = 0
        self.log_address = 0
        self.counters = {name: 0 for name in ("corrected", "uncorrectable", "parity", "l2_error", "mismatch")}
        self.l2_faults = []
        self.initialize_arrays()

    def overlapped_reset(self):
        self.reset_apb_registers()
        self.core_reset()
        self.apb_refill()

    def initialize_arrays(self):
        self.tlb_tag = [[0] * TLB_WAYS for _ in range(TLB_SETS)]
        self.tlb_data = [[0] * TLB_WAYS for _ in range(TLB_SETS)]
        self.walk_cache_tag = [0] * WALK_CACHE_ENTRIES
        self.walk_cache_data = [0] * WALK_CACHE_ENTRIES
        self.round_robin = 0

    def purge(self):
        self.core_base = self.apb_base
        self.initialize_arrays()

    # error reporting

    def enabled(self, checker):
        return (self.core_check >> checker) & 1

    def report(self, classes, location, set_index, va):
        if not classes:
            return
        for error_class in set(classes):
            name = COUNTER_OF_CLASS[error_class]
            self.counters[name] = min(self.counters[name] + 1, 0xFFFF)
        lowest = min(classes)
        if self.log >> 31:
            self.log |= 1 << 30
        else:
            self.log = (1 << 31) | ((lowest + 1) << 24) | ((location & 7) << 16) | (set_index & 0xFF)
            self.log_address = bits(va, 43, 12)

    def take(self, injection):
        if (self.armed >> injection) & 1:
            self.armed &= ~(1 << injection)
            return True
        return False

    # tlb lookup

    def lookup(self, va, asid, concatenated=True):
        set_index = bits(va, 19, 12)
        request_tag_par = parity(bits(va, 56, 20)) ^ parity(asid)
        index_par = parity(set_index)
        ecc = self.enabled(CHECK_TLB_ECC)
        events = []
        hits = []
        valid_ways = []
        bad_ways = []
        for way in range(TLB_WAYS):
            tag_raw = self.tlb_tag[set_index][way]
            data_raw = self.tlb_data[set_index][way]
            if ecc:
                tag, tag_kind = secded_decode(tag_raw)
                data, data_kind = secded_decode(data_raw)
            else:
                tag, tag_kind = secded_extract(tag_raw), "clean"
                data, data_kind = secded_extract(data_raw), "clean"
            if "corrected" in (tag_kind, data_kind):
                events.append((ERROR_TLB_CORRECTED, way))
            if "double" in (tag_kind, data_kind):
                events.append((ERROR_TLB_UNCORRECTABLE, way))
                bad_ways.append(way)
                continue
            if (tag >> 49) & 1:
                valid_ways.append(way)
                if bits(tag, 36, 0) == bits(va, 56, 20) and bits(tag, 48, 37) == asid:
                    hits.append((way, tag, data))
        outcome = {"set": set_index, "valid": valid_ways, "bad": bad_ways, "kind": "miss"}
        if hits:
            way, tag, data = hits[0]
            errors = []
            stored_tag_par = (tag >> 50) & 1
            if self.take(INJECT_TAG_PARITY):
                stored_tag_par ^= 1
            if self.enabled(CHECK_TAG_PARITY) and stored_tag_par != request_tag_par:
                errors.append(ERROR_TAG_PARITY)
            data_index_par = (data >> 55) & 1
            if self.take(INJECT_INDEX_PARITY):
                data_index_par ^= 1
            if self.enabled(CHECK_INDEX_PARITY) and (((tag >> 51) & 1) != index_par or data_index_par != index_par):
                errors.append(ERROR_INDEX_PARITY)
            multiple = len(hits) > 1
            if self.take(INJECT_MULTIPLE_HIT):
                multiple = True
            if self.enabled(CHECK_MULTIPLE_HIT) and multiple:
                errors.append(ERROR_MULTIPLE_HIT)
            frame = bits(data, 39, 0)
            frame_par = bits(data, 45, 40)
            attr = bits(data, 53, 46)
            attr_par = (data >> 54) & 1
            if self.take(INJECT_MERGE_PARITY):
                frame ^= 1
            if self.enabled(CHECK_MERGE_PARITY) and (frame_lanes(frame) != frame_par or parity(attr) != attr_par):
                errors.append(ERROR_MERGE_PARITY)
            # a hint result carries the frame alone, so only an L1 lookup has a concatenation to check
            if concatenated and self.take(INJECT_CONCAT_PARITY) and self.enabled(CHECK_CONCAT_PARITY):
                errors.append(ERROR_CONCAT_PARITY)
            events += [(error_class, way) for error_class in errors]
            outcome.update(kind="error" if errors else "hit", way=way, frame=frame, frame_par=frame_par, attr=attr)
        if events:
            lowest, location = min(events)
            self.report([error_class for error_class, _ in events], location, set_index, va)
        return outcome

    # install

    def install(self, va, asid, frame, attr, outcome):
        set_index = outcome["set"]
        if outcome["bad"]:
            way = min(outcome["bad"])
        else:
            free = [way for way in range(TLB_WAYS) if way not in outcome["valid"]]
            if free:
                way = free[0]
            else:
                way = self.round_robin
                self.round_robin = (self.round_robin + 1) & 7
        tag = secded_encode(tlb_tag_word(va, asid))
        data = secded_encode(tlb_data_word(frame, frame_lanes(frame), attr, parity(attr), set_index))
        if self.take(INJECT_TLB_SINGLE):
            tag ^= 1 << 3
        if self.take(INJECT_TLB_DOUBLE):
            data ^= (1 << 3) | (1 << 5)
        self.tlb_tag[set_index][way] = tag
        self.tlb_data[set_index][way] = data
        return way

    # walk

    def fetch(self, address, fetched):
        for _ in range(2):
            fetched.append(address)
            word = self.memory.get(address, 0)
            bad = False
            if self.l2_faults:
                kind = self.l2_faults.pop(0)
                bad = kind == "err" or self.enabled(CHECK_L2_PARITY)
            if self.take(INJECT_L2_PARITY):
                if self.enabled(CHECK_L2_PARITY):
                    bad = True
                else:
                    word ^= 1
            if not bad:
                return word
            self.report([ERROR_L2_DATA], self.walk_slot, 0, self.walk_va)
        return None

    def walk_cache_lookup(self, va, asid):
        index = walk_cache_index(va, asid)
        ecc = self.enabled(CHECK_WALK_CACHE_ECC)
        tag_raw = self.walk_cache_tag[index]
        data_raw = self.walk_cache_data[index]
        if ecc:
            tag, tag_kind = secded_decode(tag_raw)
            data, data_kind = secded_decode(data_raw)
        else:
            tag, tag_kind = secded_extract(tag_raw), "clean"
            data, data_kind = secded_extract(data_raw), "clean"
        classes = []
        if "corrected" in (tag_kind, data_kind):
            classes.append(ERROR_WALK_CACHE_CORRECTED)
        if "double" in (tag_kind, data_kind):
            classes.append(ERROR_WALK_CACHE_UNCORRECTABLE)
        self.report(classes, self.walk_slot, index, va)
        if "double" in (tag_kind, data_kind):
            return None
        if (tag >> 32) & 1 and bits(tag, 19, 0) == bits(va, 56, 37) and bits(tag, 31, 20) == asid:
            return bits(data, 39, 0)
        return None

    def walk_cache_fill(self, va, asid, origin):
        index = walk_cache_index(va, asid)
        tag = secded_encode(walk_cache_tag_word(va, asid, index))
        data = secded_encode(walk_cache_data_word(origin, index))
        if self.take(INJECT_WALK_CACHE_SINGLE):
            tag ^= 1 << 3
        if self.take(INJECT_WALK_CACHE_DOUBLE):
            data ^= (1 << 3) | (1 << 5)
        self.walk_cache_tag[index] = tag
        self.walk_cache_data[index] = data

    def walk(self, va, asid):
        self.walk_va = va
        self.walk_slot = 0
        fetched = []
        restarts = 0
        use_cache = True
        while True:
            mismatch = [injection for injection in (INJECT_RESIDUE, INJECT_ADDRESS_PARITY, INJECT_LOCKSTEP)
                        if (self.armed >> injection) & 1]
            if mismatch:
                injection = mismatch[0]
                self.take(injection)
                checker = {INJECT_RESIDUE: CHECK_RESIDUE, INJECT_ADDRESS_PARITY: CHECK_ADDRESS_PARITY,
                           INJECT_LOCKSTEP: CHECK_LOCKSTEP}[injection]
                error_class = {INJECT_RESIDUE: ERROR_RESIDUE, INJECT_ADDRESS_PARITY: ERROR_ADDRESS_PARITY,
                               INJECT_LOCKSTEP: ERROR_LOCKSTEP}[injection]
                if self.enabled(checker):
                    self.report([error_class], self.walk_slot, 0, va)
                    restarts += 1
                    if restarts > 2:
                        return Translation(STATUS_ERROR, l2_addresses=fetched)
                    use_cache = False
            result = self.walk_once(va, asid, use_cache, fetched)
            return result

    def walk_once(self, va, asid, use_cache, fetched):
        origin = self.walk_cache_lookup(va, asid) if use_cache else None
        level = 2
        if origin is None:
            entry = self.fetch((self.core_base & ~0x7FFF) + 8 * asid, fetched)
            if entry is None:
                return Translation(STATUS_ERROR, l2_addresses=fetched)
            if not entry & 1:
                return Translation(STATUS_FAULT, l2_addresses=fetched)
            origin = bits(entry, 51, 12)
            level = 5
        while True:
            address = (origin << 12) + 8 * level_index(va, level)
            word = self.fetch(address, fetched)
            if word is None:
                return Translation(STATUS_ERROR, l2_addresses=fetched)
            pte = pte_decode(word)
            if not pte.present:
                return Translation(STATUS_FAULT, l2_addresses=fetched)
            if pte.leaf:
                if level >= 4:
                    return Translation(STATUS_FAULT, l2_addresses=fetched)
                if level == 3:
                    frame = (bits(pte.frame, 39, 18) << 18) | bits(va, 29, 12)
                elif level == 2:
                    frame = (bits(pte.frame, 39, 9) << 9) | bits(va, 20, 12)
                else:
                    frame = pte.frame
                return Translation(STATUS_DONE, frame=frame, attr=pte.attr, l2_addresses=fetched)
            if level == 1:
                return Translation(STATUS_FAULT, l2_addresses=fetched)
            if level == 3 and use_cache:
                self.walk_cache_fill(va, asid, pte.frame)
            origin = pte.frame
            level -= 1

    # translation and hints

    def translate(self, va, asid):
        if va >> 57:
            return Translation(STATUS_FAULT)
        outcome = self.lookup(va, asid)
        if outcome["kind"] == "hit":
            return Translation(STATUS_DONE, frame=outcome["frame"], attr=outcome["attr"], hit=True)
        if outcome["kind"] == "error":
            return Translation(STATUS_ERROR, hit=True)
        result = self.walk(va, asid)
        if result.status == STATUS_DONE:
            self.install(va, asid, result.frame, result.attr, outcome)
        return result

    def expected(self, va, asid):
        if va >> 57:
            return Translation(STATUS_FAULT)
        saved = (self.armed, self.log, self.log_address, dict(self.counters), list(self.l2_faults),
                 list(self.walk_cache_tag), list(self.walk_cache_data))
        self.armed = 0
        self.l2_faults = []
        self.walk_va = va
        result = self.walk_once(va, asid, False, [])
        (self.armed, self.log, self.log_address, self.counters, self.l2_faults,
         self.walk_cache_tag, self.walk_cache_data) = saved
        return result

    def resident(self, va, asid):
        set_index = bits(va, 19, 12)
        for way in range(TLB_WAYS):
            tag, kind = secded_decode(self.tlb_tag[set_index][way])
            if kind != "double" and (tag >> 49) & 1 and bits(tag, 36, 0) == bits(va, 56, 20) \
                    and bits(tag, 48, 37) == asid:
                return True
        return False

    def hint(self, vpn, pages, asid):
        results = []
        for page in range(pages + 1):
            number = vpn + page
            if number >> 45:
                results.append(HintResult(HINT_DROPPED))
                break
            outcome = self.lookup(number << 12, asid, concatenated=False)
            if outcome["kind"] == "error":
                results.append(HintResult(HINT_ERROR))
                break
            if outcome["kind"] == "miss":
                results.append(HintResult(HINT_DROPPED))
                break
            status = HINT_LAST if page == pages else HINT_PAGE
            results.append(HintResult(status, outcome["frame"]))
        return results

    # apb

    def status_register(self):
        return 0b101

    def apb_read(self, offset):
        if offset not in MAPPED_REGISTERS:
            return 0, True
        value = {
            REG_ID: (ID_PART << 16) | (ID_REVISION << 8) | (self.walk_slots & 0xF),
            REG_COMMAND: 0,
            REG_STATUS: self.status_register(),
            REG_DIR_BASE_LOW: self.apb_base & 0xFFFF8000,
            REG_DIR_BASE_HIGH: (self.apb_base >> 32) & 0xFFFFF,
            REG_CHECK_ENABLE: self.apb_check,
            REG_INJECT: self.armed,
            REG_ERROR_LOG: self.log,
            REG_ERROR_ADDRESS: self.log_address,
            REG_SENSOR_CONTROL: self.sensor_enable | (self.sensor_interval << 8),
            REG_SENSOR_READING: 0,
        }.get(offset)
        if offset in COUNTER_REGISTERS:
            value = self.counters[COUNTER_REGISTERS[offset]]
        return value, False

    def apb_write(self, offset, data):
        if offset not in MAPPED_REGISTERS:
            return True
        if offset == REG_COMMAND and data & 1:
            self.purge()
        elif offset == REG_DIR_BASE_LOW:
            self.apb_base = (self.apb_base & ~0xFFFFFFFF) | (data & 0xFFFF8000)
        elif offset == REG_DIR_BASE_HIGH:
            self.apb_base = (self.apb_base & 0xFFFFFFFF) | ((data & 0xFFFFF) << 32)
        elif offset == REG_CHECK_ENABLE:
            self.apb_check = data & CHECK_ALL
            self.core_check = self.apb_check
        elif offset == REG_INJECT:
            self.armed |= data & ((1 << INJECTIONS) - 1)
        elif offset == REG_ERROR_LOG:
            self.log = 0
        elif offset in COUNTER_REGISTERS:
            self.counters[COUNTER_REGISTERS[offset]] = 0
        elif offset == REG_SENSOR_CONTROL:
            self.sensor_enable = data & 1
            self.sensor_interval = (data >> 8) & 0xFF
        return False


class PageTableBuilder:
    def __init__(self, model, rng, directory_base):
        self.model = model
        self.rng = rng
        self.directory_base = directory_base
        self.continues = set()
        self.tables = {}
        self.used_frames = set()

    def new_table(self):
        while True:
            frame = self.rng.getrandbits(40)
            if frame not in self.used_frames and frame >> 3 != self.directory_base >> 15:
                self.used_frames.add(frame)
                return frame

    def write(self, address, word, continues):
        self.model.memory[address] = word & MASK64
        if continues:
            self.continues.add(address)
        else:
            self.continues.discard(address)

    def root(self, asid):
        key = ("root", self.directory_base, asid)
        if key not in self.tables:
            frame = self.new_table()
            self.tables[key] = frame
            junk = self.rng.getrandbits(11) << 1
            entry = 1 | (junk & 0xFFE) | (frame << 12) | (self.rng.getrandbits(12) << 52)
            self.write(self.directory_base + 8 * asid, entry, True)
        return self.tables[key]

    def invalid_root(self, asid):
        address = self.directory_base + 8 * asid
        self.write(address, self.rng.getrandbits(63) << 1, False)

    def table(self, asid, va, level):
        origin = self.root(asid)
        for current in range(5, level, -1):
            key = ("table", self.directory_base, asid, current, va >> (12 + 9 * (current - 1)))
            if key not in self.tables:
                frame = self.new_table()
                self.tables[key] = frame
                address = (origin << 12) + 8 * level_index(va, current)
                self.write(address, pte_encode(1, 0, self.rng.getrandbits(8), frame,
                                               self.rng.getrandbits(2), self.rng.getrandbits(12)), True)
            origin = self.tables[key]
        return origin

    def entry_address(self, asid, va, level):
        return (self.table(asid, va, level) << 12) + 8 * level_index(va, level)

    def map(self, asid, va, frame, attr, level=1):
        address = self.entry_address(asid, va, level)
        low_junk = self.rng.getrandbits(9 * (level - 1)) if level > 1 else 0
        stored = frame | low_junk if level > 1 else frame
        self.write(address, pte_encode(1, 1, attr, stored, self.rng.getrandbits(2), self.rng.getrandbits(12)), False)
        return address

    def not_present(self, asid, va, level):
        address = self.entry_address(asid, va, level)
        self.write(address, self.rng.getrandbits(63) << 1, False)
        return address

    def leaf_at(self, asid, va, level, attr=0x11):
        address = self.entry_address(asid, va, level)
        self.write(address, pte_encode(1, 1, attr, self.rng.getrandbits(40)), False)
        return address

    def non_leaf_level_one(self, asid, va):
        address = self.entry_address(asid, va, 1)
        self.write(address, pte_encode(1, 0, 0x22, self.rng.getrandbits(40)), False)
        return address
