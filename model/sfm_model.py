from dataclasses import dataclass, field

from gen_h3 import h3

MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1

MSS_TABLE = (536, 1024, 1200, 1300, 1380, 1440, 1460, 8960)

BANKS = 8
ROWS = 4
BUCKETS = 512
COUNTER_MAX = 65535
DELTA_MIN = -9
DELTA_MAX = 9

FORWARD = 0
COOKIE = 1
ACCEPT = 2
DROP = 3

FLAG_FIN = 0x01
FLAG_SYN = 0x02
FLAG_RST = 0x04
FLAG_ACK = 0x10

RESET_KEY_WORD = 0x5A5A5A5A

REGISTER_RESET = {
    "ON_BASE": 1024,
    "ON_FLOOR": 64,
    "ON_STEP": 64,
    "OFF_THRESHOLD": 512,
    "RATIO": 128,
    "WINDOW": 0,
}


def rotl(value, count):
    return ((value << count) | (value >> (64 - count))) & MASK64


def sipround(v0, v1, v2, v3):
    v0 = (v0 + v1) & MASK64
    v1 = rotl(v1, 13)
    v1 ^= v0
    v0 = rotl(v0, 32)
    v2 = (v2 + v3) & MASK64
    v3 = rotl(v3, 16)
    v3 ^= v2
    v0 = (v0 + v3) & MASK64
    v3 = rotl(v3, 21)
    v3 ^= v0
    v2 = (v2 + v1) & MASK64
    v1 = rotl(v1, 17)
    v1 ^= v2
    v2 = rotl(v2, 32)
    return v0, v1, v2, v3


def siphash24(k0, k1, message):
    v0 = k0 ^ 0x736F6D6570736575
    v1 = k1 ^ 0x646F72616E646F6D
    v2 = k0 ^ 0x6C7967656E657261
    v3 = k1 ^ 0x7465646279746573

    # the last block carries the message length in its top byte
    tail = len(message) % 8
    blocks = [int.from_bytes(message[i:i + 8], "little") for i in range(0, len(message) - tail, 8)]
    last = int.from_bytes(message[len(message) - tail:], "little")
    blocks.append(last | ((len(message) & 0xFF) << 56))

    for block in blocks:
        v3 ^= block
        for _ in range(2):
            v0, v1, v2, v3 = sipround(v0, v1, v2, v3)
        v0 ^= block

    v2 ^= 0xFF
    for _ in range(4):
        v0, v1, v2, v3 = sipround(v0, v1, v2, v3)
    return v0 ^ v1 ^ v2 ^ v3


def key_halves(words):
    """k0 and k1 from the four 32-bit key words."""
    k0 = (words[1] << 32) | words[0]
    k1 = (words[3] << 32) | words[2]
    return k0, k1


# records

@dataclass
class Record:
    source: int = 0
    destination: int = 0
    source_port: int = 0
    destination_port: int = 0
    sequence: int = 0
    acknowledgment: int = 0
    flags: int = 0
    mss: int = 0
    ipv6: bool = False
    host_completion: bool = False
    handle: int = 0

    def pack(self):
        value = self.source << 176
        value |= self.destination << 144
        value |= self.source_port << 128
        value |= self.destination_port << 112
        value |= self.sequence << 80
        value |= self.acknowledgment << 48
        value |= self.flags << 40
        value |= self.mss << 24
        value |= int(self.ipv6) << 23
        value |= int(self.host_completion) << 22
        value |= self.handle
        return value

    @classmethod
    def unpack(cls, value):
        return cls(source=(value >> 176) & MASK32,
                   destination=(value >> 144) & MASK32,
                   source_port=(value >> 128) & 0xFFFF,
                   destination_port=(value >> 112) & 0xFFFF,
                   sequence=(value >> 80) & MASK32,
                   acknowledgment=(value >> 48) & MASK32,
                   flags=(value >> 40) & 0xFF,
                   mss=(value >> 24) & 0xFFFF,
                   ipv6=bool((value >> 23) & 1),
                   host_completion=bool((value >> 22) & 1),
                   handle=value & 0x3FFFFF)


def pack_verdict(action, handle, cookie=0, mss=0):
    return (action << 70) | (handle << 48) | (cookie << 16) | mss


# cookie

def mss_index(mss):
    index = 0
    for entry, value in enumerate(MSS_TABLE):
        if mss >= value:
            index = entry
    return index


def cookie_message(record, client_sequence, slot, index):
    message = record.source.to_bytes(4, "big")
    message += record.destination.to_bytes(4, "big")
    message += record.source_port.to_bytes(2, "big")
    message += record.destination_port.to_bytes(2, "big")
    message += client_sequence.to_bytes(4, "big")
    message += bytes([((slot & 0x1F) << 3) | (index & 0x7)])
    return message


def cookie_hash(words, record, client_sequence, slot, index):
    k0, k1 = key_halves(words)
    return siphash24(k0, k1, cookie_message(record, client_sequence, slot, index)) & 0xFFFFFF


def syn_cookie(words, record, slot):
    index = mss_index(record.mss)
    hash_bits = cookie_hash(words, record, record.sequence, slot, index)
    return ((slot & 0x1F) << 27) | (index << 24) | hash_bits


@dataclass
class Keys:
    current: tuple = (RESET_KEY_WORD,) * 4
    previous: tuple = (RESET_KEY_WORD,) * 4
    current_valid: bool = False
    previous_valid: bool = False


def validate_ack(keys, record, current_slot):
    """(valid, recovered MSS) for a pure ACK."""
    cookie = (record.acknowledgment - 1) & MASK32
    client_sequence = (record.sequence - 1) & MASK32
    slot = cookie >> 27
    index = (cookie >> 24) & 0x7
    hash_bits = cookie & 0xFFFFFF

    if slot not in (current_slot & 0x1F, (current_slot - 1) & 0x1F):
        return False, 0

    for words, valid in ((keys.current, keys.current_valid), (keys.previous, keys.previous_valid)):
        if valid and cookie_hash(words, record, client_sequence, slot, index) == hash_bits:
            return True, MSS_TABLE[index]
    return False, 0


class KeyStore:
    def __init__(self):
        self.reset()

    def reset(self):
        self.keys = Keys()
        self.staged = [RESET_KEY_WORD] * 4
        self.written = [False] * 4
        self.commit_ignored = False

    @property
    def staged_valid(self):
        return all(self.written)

    def stage(self, index, word):
        self.staged[index] = word & MASK32
        self.written[index] = True

    def commit(self):
        if not self.staged_valid:
            self.commit_ignored = True
            return False
        self.keys = Keys(current=tuple(self.staged), previous=self.keys.current,
                         current_valid=True, previous_valid=self.keys.current_valid)
        self.written = [False] * 4
        return True


# classification and verdict

IPV6 = "ipv6"
RST = "rst"
SYN = "syn"
HOST_COMPLETION = "host completion"
PURE_ACK = "pure ack"
OTHER = "other"


def classify(record):
    flags = record.flags
    if record.ipv6:
        return IPV6
    if flags & FLAG_RST:
        return RST
    if flags & FLAG_SYN and not flags & FLAG_ACK:
        return SYN
    if flags & FLAG_ACK and not flags & (FLAG_SYN | FLAG_RST | FLAG_FIN):
        return HOST_COMPLETION if record.host_completion else PURE_ACK
    return OTHER


def hysteresis(stored, minimum, on_threshold, off_threshold):
    return minimum >= off_threshold if stored else minimum >= on_threshold


def destination_hash(record):
    """(bank, four row indices) of the record's destination."""
    value = h3((record.destination << 16) | record.destination_port)
    bank = value & 0x7
    indices = tuple((value >> (3 + 9 * row)) & 0x1FF for row in range(ROWS))
    return bank, indices


@dataclass
class Decision:
    record_class: str
    action: int
    delta: int
    cookie: int = 0
    mss: int = 0
    valid: bool = False
    cookie_mode: bool = False
    mode_request: str = ""

    def verdict(self, handle):
        return pack_verdict(self.action, handle, self.cookie, self.mss)


def decide(record, keys, slot, cookies_enabled, stored, minimum, on_threshold, off_threshold):
    """Verdict of one record once its lookup has returned (stored mode bit, minimum after the update)."""
    record_class = classify(record)
    if record_class == IPV6:
        return Decision(record_class, FORWARD, 0)

    valid, recovered = False, 0
    if record_class == PURE_ACK and cookies_enabled:
        valid, recovered = validate_ack(keys, record, slot)

    mode = hysteresis(stored, minimum, on_threshold, off_threshold)
    request = ""
    if mode and not stored:
        request = "set"
    elif stored and not mode:
        request = "clear"

    decision = Decision(record_class, FORWARD, lookup_delta(record, valid), valid=valid,
                        cookie_mode=mode, mode_request=request)
    if record_class == SYN and mode and cookies_enabled:
        decision.action = COOKIE
        decision.cookie = syn_cookie(keys.current, record, slot)
    elif record_class == PURE_ACK and valid:
        decision.action = ACCEPT
        decision.mss = recovered
    elif record_class == PURE_ACK and mode and cookies_enabled:
        decision.action = DROP
    return decision


def lookup_delta(record, valid):
    record_class = classify(record)
    if record_class in (RST, HOST_COMPLETION):
        return -1
    if record_class == SYN:
        return 1
    if record_class == PURE_ACK and valid:
        return -1
    return 0


# count-min sketch and mode table

def saturate(value):
    return min(max(value, 0), COUNTER_MAX)


@dataclass
class Request:
    requester: int
    indices: tuple
    delta: int = 0
    op: str = "lookup"
    tag: int = 0


class Sketch:
    def __init__(self):
        self.counters = [[[0] * BUCKETS for _ in range(ROWS)] for _ in range(BANKS)]
        self.mode = [[False] * BUCKETS for _ in range(BANKS)]

    def clear(self):
        self.__init__()

    def halve(self, bank=None):
        for number in range(BANKS) if bank is None else (bank,):
            for row in self.counters[number]:
                row[:] = [value >> 1 for value in row]

    def update(self, bank, indices, delta, mode_set=False, mode_clear=False):
        """One merged request: (minimum after the update, stored mode bit after the operation)."""
        if not DELTA_MIN <= delta <= DELTA_MAX:
            raise ValueError(f"merged delta {delta} out of range")
        for row, index in enumerate(indices):
            self.counters[bank][row][index] = saturate(self.counters[bank][row][index] + delta)

        mode_index = indices[0]
        if mode_set:
            self.mode[bank][mode_index] = True
        elif mode_clear:
            self.mode[bank][mode_index] = False
        return self.minimum(bank, indices), self.mode[bank][mode_index]

    def minimum(self, bank, indices):
        return min(self.counters[bank][row][index] for row, index in enumerate(indices))

    def word(self, bank, row, address):
        """64-bit macro word: counter c at bits 16c+15:16c."""
        counters = self.counters[bank][row][4 * address:4 * address + 4]
        return sum(value << (16 * c) for c, value in enumerate(counters))


def merge(requests):
    """Group one bank's granted requests by their four indices: {indices: (delta, set, clear, requesters)}."""
    groups = {}
    for request in requests:
        delta, mode_set, mode_clear, members = groups.get(request.indices, (0, False, False, []))
        if request.op == "lookup":
            delta += request.delta
            members = members + [(request.requester, request.tag)]
        mode_set |= request.op == "set"
        mode_clear |= request.op == "clear"
        groups[request.indices] = (delta, mode_set, mode_clear, members)
    return groups


def apply_merged(sketch, bank, requests):
    """Responses {(requester, tag): (minimum, mode)} of requests that the arbiter merged into one grant."""
    groups = merge(requests)
    if len(groups) != 1:
        raise ValueError("a grant merges requests to one bucket only")
    (indices, (delta, mode_set, mode_clear, members)), = groups.items()
    minimum, mode = sketch.update(bank, indices, delta, mode_set, mode_clear)
    return {member: (minimum, mode) for member in members}


# threshold controller

class ThresholdController:
    def __init__(self, registers=None):
        self.registers = dict(REGISTER_RESET)
        self.registers.update(registers or {})
        self.on_threshold = self.registers["ON_BASE"]
        self.cycle = 0
        self.cookies = 0
        self.completions = 0
        self.window_cookies = 0
        self.window_completions = 0

    def limit(self):
        # off + 1 saturates at 65535, the largest on-threshold that a 16-bit register holds
        return min(self.registers["OFF_THRESHOLD"] + 1, COUNTER_MAX)

    def value(self):
        if self.registers["WINDOW"] == 0:
            return max(self.registers["ON_BASE"], self.limit())
        return max(self.on_threshold, self.limit())

    def close_window(self, cookies, completions):
        registers = self.registers
        self.window_cookies = cookies
        self.window_completions = completions
        low = cookies > 0 and completions * 256 < cookies * registers["RATIO"]
        target = registers["ON_FLOOR"] if low else registers["ON_BASE"]
        step = registers["ON_STEP"]
        if self.on_threshold > target:
            self.on_threshold = max(self.on_threshold - step, target)
        else:
            self.on_threshold = min(self.on_threshold + step, target)
        self.on_threshold = max(self.on_threshold, self.limit())

    def clock(self, cookies=0, completions=0):
        """One clk cycle with the events of all lanes in it."""
        if self.registers["WINDOW"] == 0:
            self.on_threshold = self.value()
            self.cycle = self.cookies = self.completions = 0
            return
        self.cookies += cookies
        self.completions += completions
        self.cycle += 1
        if self.cycle >= self.registers["WINDOW"]:
            self.close_window(self.cookies, self.completions)
            self.cycle = self.cookies = self.completions = 0


# lane in record order

@dataclass
class Engine:
    keys: Keys = field(default_factory=Keys)
    slot: int = 0
    key_fault: bool = False
    sketch: Sketch = field(default_factory=Sketch)
    on_threshold: int = REGISTER_RESET["ON_BASE"]
    off_threshold: int = REGISTER_RESET["OFF_THRESHOLD"]

    def cookies_enabled(self):
        return self.keys.current_valid and not self.key_fault

    def process(self, record):
        """Verdict and decision of one record, its lookup and mode request applied at once."""
        record_class = classify(record)
        if record_class == IPV6:
            decision = Decision(record_class, FORWARD, 0)
            return decision.verdict(record.handle), decision

        enabled = self.cookies_enabled()
        valid = False
        if record_class == PURE_ACK and enabled:
            valid, _ = validate_ack(self.keys, record, self.slot)
        bank, indices = destination_hash(record)
        minimum, stored = self.sketch.update(bank, indices, lookup_delta(record, valid))
        decision = decide(record, self.keys, self.slot, enabled, stored, minimum,
                          self.on_threshold, self.off_threshold)
        if decision.mode_request:
            self.sketch.update(bank, indices, 0, decision.mode_request == "set",
                               decision.mode_request == "clear")
        return decision.verdict(record.handle), decision
