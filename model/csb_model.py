from collections import deque
from dataclasses import dataclass, field
from fractions import Fraction

BANKS = 4
QUEUES_PER_BANK = 1024
GROUP_SIZE = 16
GROUPS_PER_MACRO = QUEUES_PER_BANK // GROUP_SIZE
DEFAULT_PROFILES = 8

DEPTH_MIN = -(1 << 18)
DEPTH_MAX = (1 << 18) - 1
THRESHOLD_RESET = (1 << 18) - 1
THRESHOLD_MASK = (1 << 18) - 1
THRESHOLDS_PER_PROFILE = 7
DELTA_WIDTH = 12

# derived figures of the broadcaster
SLOT_PERIOD = BANKS
CHANGE_CEILING = Fraction(SLOT_PERIOD - 1, SLOT_PERIOD)
STALENESS_SLOTS = GROUPS_PER_MACRO
STALENESS_CYCLES = STALENESS_SLOTS * SLOT_PERIOD
REFRESH_GAP_MAX = 255

KIND_UPDATE = 0
KIND_REFRESH = 1
FULL_MASK = (1 << GROUP_SIZE) - 1
RECORD_TOP = 119
RECORD_END = 16
RECORD_MIN_BITS = 27
CRC_POLYNOMIAL = 0x1021
CRC_INIT = 0xFFFF

REQUEST = 0
DONE = 1
ERROR = 2
STATIONS = 6

# reset values of each release
RELEASE = "1.3"
BLOCK_ID = {"1.2": 0x43534201, "1.3": 0x43534202}
REFRESH_GAP_RESET = {"1.2": 0, "1.3": 3}


def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        return value - (1 << width)
    return value


def saturate(total):
    if total > DEPTH_MAX:
        return DEPTH_MAX, True
    if total < DEPTH_MIN:
        return DEPTH_MIN, True
    return total, False


def quantize(depth, last, thresholds, hysteresis):
    depth = max(depth, 0)
    rise = sum(depth >= threshold for threshold in thresholds)
    fall = sum(depth + hysteresis >= threshold for threshold in thresholds)
    if rise >= last:
        return rise
    return min(last, fall)


def crc16(data, crc=CRC_INIT):
    for byte in data:
        crc ^= byte << 8
        for _ in range(8):
            if crc & 0x8000:
                crc = (crc << 1) ^ CRC_POLYNOMIAL
            else:
                crc <<= 1
            crc &= 0xFFFF
    return crc


def flit_crc(flit):
    return crc16((flit >> 16).to_bytes(14, "big"))


@dataclass
class Record:
    group: int
    mask: int
    levels: dict = field(default_factory=dict)

    def queues(self):
        return {self.group * GROUP_SIZE + index: level for index, level in self.levels.items()}


@dataclass
class Flit:
    sequence: int
    kind: int
    records: list
    crc: int
    crc_ok: bool


# packer and framer

def pack_record(record):
    value = record.group << 16 | record.mask
    width = 24
    for index in range(GROUP_SIZE):
        if record.mask >> index & 1:
            value = value << 3 | record.levels[index]
            width += 3
    return value, width


def build_flit(sequence, kind, records):
    flit = (sequence & 0xFF) << 120 | kind << 119
    position = RECORD_TOP
    for record in records:
        value, width = pack_record(record)
        position -= width
        if position < RECORD_END:
            raise ValueError("records do not fit into one flit")
        flit |= value << position
    return flit | flit_crc(flit)


# receiver side

def decode_flit(flit):
    records = []
    position = RECORD_TOP
    while position - RECORD_END >= RECORD_MIN_BITS:
        group = flit >> (position - 8) & 0xFF
        mask = flit >> (position - 24) & FULL_MASK
        if mask == 0:
            break
        position -= 24
        if position - 3 * mask.bit_count() < RECORD_END:
            raise ValueError("record runs into the crc field")
        levels = {}
        for index in range(GROUP_SIZE):
            if mask >> index & 1:
                position -= 3
                levels[index] = flit >> position & 7
        records.append(Record(group, mask, levels))
    crc = flit & 0xFFFF
    return Flit(flit >> 120, flit >> 119 & 1, records, crc, crc == flit_crc(flit))


class Bank:
    def __init__(self, profiles=DEFAULT_PROFILES):
        if not 4 <= profiles <= 16:
            raise ValueError("PROFILES must be 4 to 16")
        self.profiles = profiles
        self.depth = [0] * QUEUES_PER_BANK
        self.level = [0] * QUEUES_PER_BANK
        self.profile = [0] * QUEUES_PER_BANK
        self.thresholds = [[THRESHOLD_RESET] * THRESHOLDS_PER_PROFILE for _ in range(profiles)]
        self.hysteresis = [0] * profiles
        self.saturations = 0

    # lane step
    def step(self, queue, delta=0, profile=None):
        total, saturated = saturate(self.depth[queue] + delta)
        if saturated:
            self.saturations = min(self.saturations + 1, 0xFFFF)
        self.depth[queue] = total
        if profile is not None:
            self.profile[queue] = profile

        number = self.profile[queue]
        level = quantize(total, self.level[queue], self.thresholds[number], self.hysteresis[number])
        if level == self.level[queue]:
            return None
        self.level[queue] = level
        return queue, level

    def event(self, queue, delta):
        return self.step(queue, signed(delta, DELTA_WIDTH))

    # requantize sweep
    def requantize(self):
        changes = []
        for queue in range(QUEUES_PER_BANK):
            change = self.step(queue)
            if change:
                changes.append(change)
        return changes

    def queue_word(self, queue):
        depth = self.depth[queue] & ((1 << 19) - 1)
        return self.profile[queue] << 22 | self.level[queue] << 19 | depth

    def access(self, write, address, data):
        changes = []

        if address < QUEUES_PER_BANK:
            profile = None
            if write:
                profile = data & 0xF
                if profile >= self.profiles:
                    return ERROR, 0, changes
            change = self.step(address, profile=profile)
            if change:
                changes.append(change)
            return DONE, self.queue_word(address), changes

        if 0x1000 <= address < 0x1000 + 8 * self.profiles:
            number, index = divmod(address - 0x1000, 8)
            if index < THRESHOLDS_PER_PROFILE:
                registers, entry = self.thresholds[number], index
            else:
                registers, entry = self.hysteresis, number
            if not write:
                return DONE, registers[entry], changes
            registers[entry] = data & THRESHOLD_MASK
            return DONE, 0, self.requantize()

        if address == 0x2000 and not write:
            return DONE, self.profiles << 8 | 1, changes
        if address == 0x2001:
            if write:
                self.saturations = 0
            return DONE, self.saturations, changes
        return ERROR, 0, changes


class Broadcaster:
    def __init__(self, release=RELEASE):
        self.mirror_level = [[0] * QUEUES_PER_BANK for _ in range(BANKS)]
        self.flags = [[0] * GROUPS_PER_MACRO for _ in range(BANKS)]
        self.pending = [[False] * GROUPS_PER_MACRO for _ in range(BANKS)]
        self.pick_pointer = [0] * BANKS
        self.refresh_pointer = [0] * BANKS
        self.last_read = [None] * BANKS
        self.written_since_read = [0] * BANKS
        self.inputs = [deque() for _ in range(BANKS)]
        self.refresh_enable = True
        self.refresh_gap = REFRESH_GAP_RESET[release]
        self.refresh_count = [0] * BANKS
        self.cycle = 0
        self.sequence = 0
        self.changes = 0
        self.flits = 0
        self.writes = []
        self.record = None
        self.kind = KIND_REFRESH

    def offer(self, bank, queue, level):
        self.inputs[bank].append((queue, level))

    def write_change(self, bank):
        queue, level = self.inputs[bank].popleft()
        group, index = divmod(queue, GROUP_SIZE)
        self.mirror_level[bank][queue] = level
        self.flags[bank][group] |= 1 << index
        self.pending[bank][group] = True
        if self.last_read[bank] and self.last_read[bank][0] == group:
            self.written_since_read[bank] |= 1 << index
        self.changes = (self.changes + 1) & 0xFFFFFFFF
        self.writes.append((bank, queue, level))

    def group_levels(self, bank, group, mask):
        base = group * GROUP_SIZE
        return {index: self.mirror_level[bank][base + index]
                for index in range(GROUP_SIZE) if mask >> index & 1}

    def slot(self, bank):
        excluded = None

        # clear of the previous read
        if self.last_read[bank]:
            group, flags_read = self.last_read[bank]
            kept = self.written_since_read[bank]
            self.flags[bank][group] &= ~(flags_read & ~kept)
            self.pending[bank][group] = kept != 0
            excluded = group

        # round-robin pick of a pending group
        pointer = self.pick_pointer[bank]
        for offset in range(GROUPS_PER_MACRO):
            group = (pointer + offset) % GROUPS_PER_MACRO
            if self.pending[bank][group] and group != excluded:
                flags_read = self.flags[bank][group]
                self.pick_pointer[bank] = (group + 1) % GROUPS_PER_MACRO
                self.last_read[bank] = (group, flags_read)
                self.written_since_read[bank] = 0
                self.count_slot(bank)
                record = Record(bank << 6 | group, flags_read, self.group_levels(bank, group, flags_read))
                return KIND_UPDATE, record

        # refresh in an idle slot, paced by the count of this macro
        if not self.refresh_enable or self.refresh_count[bank] < self.refresh_gap:
            self.last_read[bank] = None
            self.count_slot(bank)
            return KIND_REFRESH, None
        self.refresh_count[bank] = 0
        group = self.refresh_pointer[bank]
        if group == excluded:
            group = (group + 1) % GROUPS_PER_MACRO
        self.refresh_pointer[bank] = (group + 1) % GROUPS_PER_MACRO
        self.last_read[bank] = (group, self.flags[bank][group])
        self.written_since_read[bank] = 0
        return KIND_REFRESH, Record(bank << 6 | group, FULL_MASK, self.group_levels(bank, group, FULL_MASK))

    def count_slot(self, bank):
        self.refresh_count[bank] = min(self.refresh_count[bank] + 1, REFRESH_GAP_MAX)

    def step(self):
        self.writes = []
        slot_bank = self.cycle % SLOT_PERIOD
        for bank in range(BANKS):
            if bank == slot_bank:
                self.kind, self.record = self.slot(bank)
            elif self.inputs[bank]:
                self.write_change(bank)

        flit = build_flit(self.sequence, self.kind, [self.record] if self.record else [])
        self.sequence = (self.sequence + 1) & 0xFF
        self.flits = (self.flits + 1) & 0xFFFFFFFF
        self.cycle += 1
        return flit

    def access(self, write, address, data):
        # an access between two steps stands for one executed in the cycle of the earlier step, whose slot
        # kept the old value, so the write acts from the next step
        if address == 0x2000:
            if write:
                self.refresh_enable = bool(data & 1)
            return DONE, int(self.refresh_enable)
        if address == 0x2004:
            if write and data > REFRESH_GAP_MAX:
                return ERROR, 0
            if write:
                self.refresh_gap = data
            return DONE, self.refresh_gap
        if write:
            return ERROR, 0
        if address == 0x2001:
            return DONE, 1
        if address == 0x2002:
            return DONE, self.changes
        if address == 0x2003:
            return DONE, self.flits
        return ERROR, 0


def ring_word(station, write, address, data=0, tag=0, status=REQUEST):
    return station << 61 | int(write) << 60 | status << 58 | tag << 48 | address << 32 | data


class MalletCsb:
    def __init__(self, profiles=DEFAULT_PROFILES, release=RELEASE):
        self.profiles = profiles
        self.release = release
        self.core_reset()

    def core_reset(self):
        self.banks = [Bank(self.profiles) for _ in range(BANKS)]
        self.bcast = Broadcaster(self.release)

    def forward(self, bank, changes):
        for queue, level in changes:
            self.bcast.offer(bank, queue, level)

    def enqueue(self, queue, delta):
        bank = queue >> 10
        change = self.banks[bank].event(queue & (QUEUES_PER_BANK - 1), delta)
        self.forward(bank, [change] if change else [])

    def dequeue(self, pipe, queue, delta):
        change = self.banks[pipe].event(queue, delta)
        self.forward(pipe, [change] if change else [])

    def depth(self, queue):
        return self.banks[queue >> 10].depth[queue & (QUEUES_PER_BANK - 1)]

    def level(self, queue):
        return self.banks[queue >> 10].level[queue & (QUEUES_PER_BANK - 1)]

    def step(self):
        return self.bcast.step()

    def top_access(self, write, address, data):
        if address == 0x0000 and not write:
            return DONE, BLOCK_ID[self.release]
        if address == 0x0001 and not write:
            return DONE, 0xFF
        # the model has no credits and never drops an event, so the drop counters read 0
        if 0x0010 <= address < 0x0018:
            return DONE, 0
        return ERROR, 0

    def ring(self, word):
        station = word >> 61
        write = word >> 60 & 1
        status = word >> 58 & 3
        address = word >> 32 & 0xFFFF
        data = word & 0xFFFFFFFF
        if status != REQUEST or station >= STATIONS:
            return word

        if station == 0:
            status, read_data = self.top_access(write, address, data)
        elif station == 5:
            status, read_data = self.bcast.access(write, address, data)
        else:
            bank = station - 1
            status, read_data, changes = self.banks[bank].access(write, address, data)
            self.forward(bank, changes)

        if not write:
            data = read_data if status == DONE else 0
        return word & ~(3 << 58 | 0xFFFFFFFF) | status << 58 | data
