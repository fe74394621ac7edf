from dataclasses import dataclass

from lisr_fp import plane, fmul, fsub, fp16
from reciprocal import recip

SLOTS = 2048
REGISTERS = 128
QUADS = 32
COUNTER_MAX = 0xFFFF

ATTRIBUTE = 0
POSITION = 1
SAMPLE_S = 2
SAMPLE_T = 3


def parity(payload):
    bits = 0
    for group in range(16):
        ones = 0
        for index in range(group, 112, 16):
            ones ^= (payload >> index) & 1
        bits |= ones << group
    return bits


def make_entry(a, b, c, tag):
    payload = a | (b << 32) | (c << 64) | ((tag & 0xFFFF) << 96)
    return payload | (parity(payload) << 112)


def split_entry(entry):
    mask32 = 0xFFFFFFFF
    return entry & mask32, (entry >> 32) & mask32, (entry >> 64) & mask32, (entry >> 96) & 0xFFFF


def parity_good(entry):
    return parity(entry & ((1 << 112) - 1)) == entry >> 112


@dataclass
class Request:
    op: int = 0
    position: int = 0
    quad: int = 0
    quad_x: int = 0
    quad_y: int = 0
    mask: int = 0xF
    slot: int = 0
    count: int = 0
    dest: int = 0
    tag: int = 0
    texture: int = 0

    def word(self):
        return (self.op
                | self.position << 1
                | self.quad << 2
                | self.quad_x << 7
                | self.quad_y << 11
                | self.mask << 15
                | self.slot << 19
                | self.count << 30
                | self.dest << 33
                | self.tag << 40
                | self.texture << 56)

    @classmethod
    def from_word(cls, word):
        return cls(op=word & 1,
                   position=(word >> 1) & 1,
                   quad=(word >> 2) & 0x1F,
                   quad_x=(word >> 7) & 0xF,
                   quad_y=(word >> 11) & 0xF,
                   mask=(word >> 15) & 0xF,
                   slot=(word >> 19) & 0x7FF,
                   count=(word >> 30) & 0x7,
                   dest=(word >> 33) & 0x7F,
                   tag=(word >> 40) & 0xFFFF,
                   texture=(word >> 56) & 0x7F)


@dataclass
class RegisterWrite:
    register: int
    mask: int
    quad: int
    values: list
    checked: bool

    def word(self):
        word = self.register << 128 | self.mask << 135 | self.quad << 139
        if self.checked:
            for pixel, value in enumerate(self.values):
                word |= value << (32 * pixel)
        return word


@dataclass
class TextureRequest:
    s: list
    t: list
    texture: int
    mask: int
    ticket: int = 0

    def word(self):
        word = 0
        for pixel in range(4):
            word |= (self.s[pixel] | self.t[pixel] << 32) << (64 * pixel)
        word |= fp16(fsub(self.s[1], self.s[0])) << 256
        word |= fp16(fsub(self.t[1], self.t[0])) << 272
        word |= fp16(fsub(self.s[2], self.s[0])) << 288
        word |= fp16(fsub(self.t[2], self.t[0])) << 304
        return word | self.ticket << 320 | self.texture << 325 | self.mask << 332


def texel_writes(request, dest, quad):
    # the testbench's texture unit answers with channels 0 to 3 = s high, t high, s low, t low
    low = [(t >> 16) << 16 | (s >> 16) for s, t in zip(request.s, request.t)]
    high = [(t & 0xFFFF) << 16 | (s & 0xFFFF) for s, t in zip(request.s, request.t)]
    return [RegisterWrite(dest, request.mask, quad, low, True),
            RegisterWrite((dest + 1) % REGISTERS, request.mask, quad, high, True)]


class Core:
    def __init__(self, num_banks=8, control=0x7):
        self.num_banks = num_banks
        self.control = control
        self.store = {}
        self.in_flight = {}
        self.w_table = {}
        self.reset()

    def reset(self):
        # plane-equation store and w tables keep their contents
        self.has_w = set()
        self.counters = {"parity": 0, "tag": 0, "w": 0, "slot": 0}
        self.writes = [[] for port in range(4)]
        self.texture_requests = []

    def count(self, name):
        enable = {"parity": 0x1, "tag": 0x2, "w": 0x4, "slot": None}[name]
        if self.control & 0x100:
            return
        if enable is not None and not self.control & enable:
            return
        self.counters[name] = min(self.counters[name] + 1, COUNTER_MAX)

    def counter_values(self):
        return [self.counters[name] for name in ("parity", "tag", "w", "slot")]

    def slot_exists(self, slot):
        return slot < 256 * self.num_banks

    def announce(self, slot, entry):
        self.in_flight.setdefault(slot, []).append(entry)

    def setup(self, slot, entry):
        pending = self.in_flight.get(slot, [])
        if entry in pending:
            pending.remove(entry)
        if not self.slot_exists(slot):
            self.count("slot")
            return
        self.store[slot] = entry

    def read(self, slot):
        # a read that may race an announced setup write is not value-checked
        if slot not in self.store:
            raise ValueError(f"slot {slot} read before it was written")
        entry = self.store[slot]
        others = [other for other in self.in_flight.get(slot, []) if other != entry]
        for other in others:
            if parity_good(other) != parity_good(entry) or split_entry(other)[3] != split_entry(entry)[3]:
                raise ValueError(f"slot {slot} races a setup write with a different error outcome")
        return entry, not others

    def evaluate(self, request, slot):
        entry, certain = self.read(slot)
        if not parity_good(entry):
            self.count("parity")
        a, b, c, tag = split_entry(entry)
        if tag != request.tag:
            self.count("tag")
        values = []
        for pixel in range(4):
            x = 2 * request.quad_x + pixel % 2
            y = 2 * request.quad_y + pixel // 2
            values.append(plane(a, b, c, x, y))
        return values, certain

    def weight(self, request, values, certain):
        if request.quad not in self.has_w:
            self.count("w")
            return None
        w = self.w_table.get(request.quad)
        if w is None or not certain:
            return None
        return [fmul(value, factor) for value, factor in zip(values, w)]

    def issue(self, port, word):
        request = Request.from_word(word)
        if request.quad // 8 != port:
            raise ValueError(f"quad {request.quad} is not owned by sub-core {port}")

        if request.op:
            kinds = [SAMPLE_S, SAMPLE_T]
        else:
            kinds = [ATTRIBUTE] * (request.count + 1)
            if request.position:
                kinds[0] = POSITION

        coordinates = []
        for index, kind in enumerate(kinds):
            slot = (request.slot + index) % SLOTS
            dest = (request.dest + index) % REGISTERS
            if not self.slot_exists(slot):
                self.count("slot")
                if kind in (SAMPLE_S, SAMPLE_T):
                    raise ValueError("a sample with a missing slot has no defined outcome")
                continue
            values, certain = self.evaluate(request, slot)

            if kind == POSITION:
                self.w_table[request.quad] = [recip(value) for value in values] if certain else None
                self.has_w.add(request.quad)
                self.writes[port].append(RegisterWrite(dest, request.mask, request.quad, values, certain))
                continue

            weighted = self.weight(request, values, certain)
            if kind == ATTRIBUTE:
                self.writes[port].append(
                    RegisterWrite(dest, request.mask, request.quad, weighted or [0] * 4, weighted is not None))
            else:
                coordinates.append(weighted)

        if request.op:
            if None in coordinates:
                raise ValueError("a sample without a defined w has no defined texture request")
            texture_request = TextureRequest(coordinates[0], coordinates[1], request.texture, request.mask)
            self.texture_requests.append(texture_request)
            self.writes[port].extend(texel_writes(texture_request, request.dest, request.quad))
