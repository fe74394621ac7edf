import os
import random
import struct
import sys
from dataclasses import dataclass, replace

CASES = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(CASES, "..", "..", "model"))

from lisr_model import Core, Request, make_entry, REGISTERS
from reciprocal import recip

# writes closer than this on one port may still be outstanding together
REUSE_DISTANCE = 40


def fp32(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


@dataclass
class UncheckedTextureRequest:
    texture: int
    mask: int

    # bit 336 tells the testbench to match the texture index and mask alone
    def word(self):
        return 1 << 336 | self.mask << 332 | self.texture << 325


def issue(core, port, word):
    # the model gives no texture request for a sample whose quad has no w. at the ports such a sample counts and
    # writes as a two-component attribute request would, so the model is given one
    request = Request.from_word(word)
    if request.op and request.quad not in core.has_w:
        core.issue(port, replace(request, op=0, count=1).word())
        core.texture_requests.append(UncheckedTextureRequest(request.texture, request.mask))
        return
    core.issue(port, word)


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.random = random.Random(seed)
        self.setups = []
        self.issues = [[] for port in range(4)]
        self.next_slot = 0
        self.used_slots = set()
        self.registers = [0] * 4
        self.checked = True

    def take_slots(self, size, bank=None):
        while True:
            base = self.next_slot
            if bank is not None:
                base += (bank - base) % 8
            slots = [(base + index) % 2048 for index in range(size)]
            self.next_slot = base + size + self.random.randint(0, 3)
            if self.next_slot + size > 2048:
                raise ValueError(f"{self.name}: out of slots")
            if not self.used_slots.intersection(slots):
                self.used_slots.update(slots)
                return base

    def position_entry(self, tag):
        a = fp32(self.random.uniform(-0.012, 0.012))
        b = fp32(self.random.uniform(-0.012, 0.012))
        c = fp32(self.random.uniform(0.8, 2.0))
        return make_entry(a, b, c, tag)

    def attribute_entry(self, tag):
        a = fp32(self.random.uniform(-2.0, 2.0))
        b = fp32(self.random.uniform(-2.0, 2.0))
        c = fp32(self.random.uniform(-50.0, 50.0))
        return make_entry(a, b, c, tag)

    def primitive(self, barrier, size=8, bank=None, base=None):
        if base is None:
            base = self.take_slots(size, bank)
        else:
            self.used_slots.update((base + index) % 2048 for index in range(size))
        tag = self.random.getrandbits(16)
        entries = [self.position_entry(tag)] + [self.attribute_entry(tag) for index in range(size - 1)]
        for index, entry in enumerate(entries):
            self.setups.append((barrier, (base + index) % 2048, entry))
        return base, tag

    def dest(self, port, count):
        dest = self.registers[port] % REGISTERS
        self.registers[port] += count
        return dest

    def request(self, port, barrier, **fields):
        fields.setdefault("quad_x", self.random.randrange(16))
        fields.setdefault("quad_y", self.random.randrange(16))
        fields.setdefault("mask", self.random.randint(1, 15))
        if "dest" not in fields:
            components = 2 if fields.get("op") else fields.get("count", 0) + 1
            fields["dest"] = self.dest(port, components)
        self.issues[port].append((barrier, Request(**fields).word()))


def hex_lines(path, words, digits):
    with open(path, "w") as file:
        for word in words:
            file.write(f"{word:0{digits}x}\n")


def run(case):
    setup_barriers = [barrier for barrier, slot, entry in case.setups]
    if setup_barriers != sorted(setup_barriers):
        raise ValueError(f"{case.name}: setup writes out of barrier order")
    for port in range(4):
        issue_barriers = [barrier for barrier, word in case.issues[port]]
        if issue_barriers != sorted(issue_barriers):
            raise ValueError(f"{case.name}: issue{port} out of barrier order")

    # setup writes of later barriers can land at any time, so the model sees them as pending
    core = Core()
    for barrier, slot, entry in case.setups:
        core.announce(slot, entry)

    texel_registers = [set() for port in range(4)]
    barriers = sorted(set(setup_barriers) | {barrier for lines in case.issues for barrier, word in lines})
    for barrier in barriers:
        for setup_barrier, slot, entry in case.setups:
            if setup_barrier == barrier:
                core.setup(slot, entry)
        lines = [[word for line_barrier, word in case.issues[port] if line_barrier == barrier] for port in range(4)]
        for index in range(max(len(words) for words in lines)):
            for port in range(4):
                if index < len(lines[port]):
                    before = len(core.writes[port])
                    issue(core, port, lines[port][index])
                    if Request.from_word(lines[port][index]).op:
                        texel_registers[port].update(write.register for write in core.writes[port][before:])
    return core, texel_registers


def check_registers(case, core, texel_registers):
    for port in range(4):
        last_write = {}
        for index, write in enumerate(core.writes[port]):
            previous = last_write.get(write.register)
            if previous is not None and index - previous < REUSE_DISTANCE:
                raise ValueError(f"{case.name}: port {port} reuses register {write.register} too early")
            last_write[write.register] = index

        # texel writes can be held back for as long as the texture unit likes
        registers = [write.register for write in core.writes[port]]
        for register in texel_registers[port]:
            if registers.count(register) > 1:
                raise ValueError(f"{case.name}: port {port} reuses texel register {register}")


def save(case):
    core, texel_registers = run(case)
    check_registers(case, core, texel_registers)

    folder = os.path.join(CASES, case.name)
    os.makedirs(folder, exist_ok=True)
    hex_lines(os.path.join(folder, "setup.hex"),
              [barrier << 144 | slot << 128 | entry for barrier, slot, entry in case.setups], 38)
    for port in range(4):
        hex_lines(os.path.join(folder, f"issue{port}.hex"),
                  [barrier << 64 | word for barrier, word in case.issues[port]], 18)
        expected = []
        for write in core.writes[port]:
            write.checked = write.checked and case.checked
            expected.append(int(write.checked) << 144 | write.word())
        hex_lines(os.path.join(folder, f"expect{port}.hex"), expected, 37)
    hex_lines(os.path.join(folder, "texreq.hex"), [request.word() for request in core.texture_requests], 84)
    hex_lines(os.path.join(folder, "counters.hex"), core.counter_values(), 4)

    counts = [len(case.setups)]
    counts += [len(lines) for lines in case.issues]
    counts += [len(writes) for writes in core.writes]
    counts += [len(core.texture_requests)]
    hex_lines(os.path.join(folder, "count.hex"), counts, 8)

    unchecked = sum(not write.checked for writes in core.writes for write in writes)
    print(f"{case.name}: {counts[0]} setup, {sum(counts[1:5])} requests, {sum(counts[5:9])} writes "
          f"({unchecked} unchecked), {counts[9]} texture requests, counters {core.counter_values()}")


def workload():
    case = Case("workload", 1)
    primitives = []
    for index in sorted(case.random.sample(range(256), 32)):
        primitives.append(case.primitive(0, base=8 * index))
    for port in range(4):
        for index in range(96):
            base, tag = case.random.choice(primitives)
            case.request(port, 0, position=1, quad=8 * port + index % 8, mask=0xF,
                         slot=base, count=7, dest=8 * index % REGISTERS, tag=tag)
    return case


def latency():
    case = Case("latency", 2)
    for bank in range(8):
        port = bank % 4
        quad = 8 * port + bank // 4
        quad_x = case.random.randrange(16)
        quad_y = case.random.randrange(16)
        position_slot = 8 * (16 + bank) + bank
        attribute_slot = 8 * (48 + bank) + bank
        tag = case.random.getrandbits(16)
        case.setups.append((2 * bank, position_slot, case.position_entry(tag)))
        case.request(port, 2 * bank, position=1, quad=quad, quad_x=quad_x, quad_y=quad_y,
                     mask=0xF, slot=position_slot, count=0, tag=tag)
        case.setups.append((2 * bank + 1, attribute_slot, case.attribute_entry(tag)))
        case.request(port, 2 * bank + 1, quad=quad, quad_x=quad_x, quad_y=quad_y,
                     mask=0xF, slot=attribute_slot, count=0, tag=tag)
    return case


def sample_traffic(case, barrier, samples_per_port, texel_first, texture_wrap=None):
    # interpolations take registers 0 to 87 in blocks of eight, texel writes the rest
    primitives = [case.primitive(barrier) for index in range(20)]
    for port in range(4):
        positioned = []
        samples = 0
        interpolations = 0
        while samples < samples_per_port:
            quad = 8 * port + interpolations % 8
            base, tag = case.random.choice(primitives)
            quad_x = case.random.randrange(16)
            quad_y = case.random.randrange(16)
            mask = case.random.randint(1, 15)
            case.request(port, barrier, position=1, quad=quad, quad_x=quad_x, quad_y=quad_y, mask=mask,
                         slot=base, count=7, dest=8 * (interpolations % 11), tag=tag)
            positioned = [entry for entry in positioned if entry[0] != quad] + [(quad, quad_x, quad_y, mask)]
            interpolations += 1

            for repeat in range(case.random.randint(1, 2)):
                if samples == samples_per_port:
                    break
                quad, quad_x, quad_y, mask = case.random.choice(positioned[-3:])
                base, tag = case.random.choice(primitives)
                slot = base + case.random.randint(1, 6)
                if texture_wrap is not None and port == 0 and samples == 3:
                    slot, tag = texture_wrap
                case.request(port, barrier, op=1, quad=quad, quad_x=quad_x, quad_y=quad_y, mask=mask,
                             slot=slot, dest=texel_first + 2 * samples, tag=tag,
                             texture=case.random.randrange(128))
                samples += 1
    return case


def sample():
    case = Case("sample", 3)

    # one primitive wraps from slot 2047 to slot 0
    wrap_base, wrap_tag = case.primitive(0, size=8, base=2044)
    case.next_slot = 8
    return sample_traffic(case, 0, 20, 88, texture_wrap=(2047, wrap_tag))


def burst():
    # the testbench holds the returns and lets them go in bursts while interpolation goes on, with
    # samples from one sub-core in each of the first four barriers and from all of them in the last
    case = Case("burst", 10)
    samples = [0] * 4
    interpolations = [0] * 4
    for barrier in range(5):
        primitives = [case.primitive(barrier) for index in range(8)]
        for port in range(4):
            sampling = 12 if barrier == 4 else 8 if barrier == port else 0
            positioned = []
            for index in range(max(sampling, 6) + 4):
                quad = 8 * port + interpolations[port] % 8
                base, tag = case.random.choice(primitives)
                where = {"quad_x": case.random.randrange(16), "quad_y": case.random.randrange(16),
                         "mask": case.random.randint(1, 15)}
                case.request(port, barrier, position=1, quad=quad, slot=base, count=7,
                             dest=8 * (interpolations[port] % 11), tag=tag, **where)
                positioned.append((quad, where))
                interpolations[port] += 1
                if index < sampling:
                    quad, where = case.random.choice(positioned[-3:])
                    base, tag = case.random.choice(primitives)
                    case.request(port, barrier, op=1, quad=quad, slot=base + case.random.randint(1, 6),
                                 dest=88 + 2 * samples[port], tag=tag, texture=case.random.randrange(128),
                                 **where)
                    samples[port] += 1
    return case


def mixed_requests(case, port, barrier, primitives, count, positioned):
    for index in range(count):
        base, tag, size = case.random.choice(primitives)
        if positioned and case.random.random() < 0.25:
            quad = case.random.choice(sorted(positioned))
            components = case.random.randint(1, size - 1)
            case.request(port, barrier, quad=quad, slot=base + 1, count=components - 1, tag=tag)
        else:
            quad = 8 * port + case.random.randrange(8)
            components = case.random.randint(1, size)
            case.request(port, barrier, position=1, quad=quad, slot=base, count=components - 1, tag=tag)
            positioned.add(quad)


def rewrite(case, barrier, base, tag, first, last):
    for index in range(first, last):
        entry = case.position_entry(tag) if index == 0 else case.attribute_entry(tag)
        case.setups.append((barrier, (base + index) % 2048, entry))


def setup():
    case = Case("setup", 4)
    case.registers = [4] * 4
    positioned = [set() for port in range(4)]

    # primitives read in one barrier only are rewritten two barriers later
    steady = [case.primitive(0) + (8,) for index in range(8)]
    early = [case.primitive(0) + (8,) for index in range(2)]
    for port in range(4):
        mixed_requests(case, port, 0, steady, 7, positioned[port])
        base, tag, size = early[port % 2]
        case.request(port, 0, position=1, quad=8 * port + 7, slot=base, count=7, tag=tag)
        positioned[port].add(8 * port + 7)

    fresh = [case.primitive(1) + (8,) for index in range(6)]
    late = [case.primitive(1) + (8,) for index in range(2)]
    for port in range(4):
        mixed_requests(case, port, 1, steady + fresh, 7, positioned[port])
        base, tag, size = late[port % 2]
        case.request(port, 1, position=1, quad=8 * port + 7, slot=base, count=7, tag=tag)

    more = [case.primitive(2) + (8,) for index in range(4)]
    for base, tag, size in early:
        rewrite(case, 2, base, tag, 0, 8)
    for port in range(4):
        mixed_requests(case, port, 2, steady + fresh + more + early, 8, positioned[port])

    last = [case.primitive(3) + (8,) for index in range(4)]
    for base, tag, size in late:
        rewrite(case, 3, base, tag, 2, 6)
    for port in range(4):
        mixed_requests(case, port, 3, steady + fresh + more + early + late + last, 8, positioned[port])
    return case


def setup_traffic():
    # single entries rewritten under full traffic
    case = Case("setup_traffic", 15)
    tag, places = positioned_quads(case, range(4))
    case.used_slots.update(range(8))
    case.next_slot = 8
    busy = [case.take_slots(8) for index in range(12)]
    for base in busy:
        for index in range(8):
            case.setups.append((0, base + index, case.attribute_entry(tag)))

    groups = []
    for barrier in range(1, 17):
        others = [case.random.randint(1, 7) for index in range(2)]
        banks = [0, 0, others[0], 0, 0, others[1], 0, 0]
        groups.append([case.take_slots(1, bank) for bank in banks])
    for group in groups:
        for slot in group:
            case.setups.append((0, slot, case.attribute_entry(tag)))

    # each group is read in its own barrier only, after its rewrite, and ahead of eight-component traffic whose
    # queued tail keeps the banks busy while the next group is written
    for barrier, group in enumerate(groups, 1):
        for slot in group:
            case.setups.append((barrier, slot, case.attribute_entry(tag)))
        for port in range(4):
            for slot in group[2 * port:2 * port + 2]:
                quad = 8 * port + case.random.randrange(8)
                case.request(port, barrier, quad=quad, slot=slot, count=0, tag=tag, **places[quad])
            for index in range(6):
                quad = 8 * port + case.random.randrange(8)
                case.request(port, barrier, quad=quad, slot=case.random.choice(busy), count=7, tag=tag,
                             **places[quad])
    return case


def wrules():
    case = Case("wrules", 5)

    # components of a quad with no position since reset
    for port in range(4):
        base, tag = case.primitive(0, size=3)
        case.request(port, 0, quad=8 * port + 7, slot=base + 1, count=1, tag=tag)

    for port in range(4):
        quad = 8 * port

        # position and attributes in one request
        base, tag = case.primitive(0)
        case.request(port, 0, position=1, quad=quad, slot=base, count=7, tag=tag)

        # reused quad while the older attributes still wait
        first, first_tag = case.primitive(0, size=6)
        second, second_tag = case.primitive(0, size=6)
        where = {"quad_x": case.random.randrange(16), "quad_y": case.random.randrange(16)}
        case.request(port, 0, position=1, quad=quad + 1, slot=first, count=0, tag=first_tag, **where)
        case.request(port, 0, quad=quad + 1, slot=first + 1, count=4, tag=first_tag, **where)
        case.request(port, 0, position=1, quad=quad + 1, slot=second, count=0, tag=second_tag, **where)
        case.request(port, 0, quad=quad + 1, slot=second + 1, count=4, tag=second_tag, **where)
        for repeat in range(2):
            base, tag = case.primitive(0, size=4)
            case.request(port, 0, position=1, quad=quad + 2, slot=base, count=3, tag=tag)

        # lone position, then a new position of the same quad with an attribute
        base, tag = case.primitive(0, size=1)
        case.request(port, 0, position=1, quad=quad + 3, slot=base, count=0, tag=tag)
        base, tag = case.primitive(0, size=2)
        case.request(port, 0, position=1, quad=quad + 3, slot=base, count=1, tag=tag)

        # two lone positions, then attributes that read the first primitive
        first, first_tag = case.primitive(0, size=3)
        second, second_tag = case.primitive(0, size=1)
        case.request(port, 0, position=1, quad=quad + 4, slot=first, count=0, tag=first_tag)
        case.request(port, 0, position=1, quad=quad + 4, slot=second, count=0, tag=second_tag)
        case.request(port, 0, quad=quad + 4, slot=first + 1, count=1, tag=first_tag)

    # lone positions from every sub-core at once, then their attributes
    for port in range(4):
        primitives = [case.primitive(1, size=3) for index in range(8)]
        for index, (base, tag) in enumerate(primitives):
            case.request(port, 1, position=1, quad=8 * port + index, slot=base, count=0, tag=tag,
                         quad_x=index, quad_y=port)
        for index, (base, tag) in enumerate(primitives):
            case.request(port, 1, quad=8 * port + index, slot=base + 1, count=1, tag=tag,
                         quad_x=index, quad_y=port)

    # sub-core 1 waits for bank 1 while the others stream positions through bank 0
    streaming = [case.primitive(2, size=2, bank=0) for index in range(6)]
    starved = [case.primitive(2, size=4, bank=1) for index in range(6)]
    for port in (0, 2, 3):
        for index in range(24):
            base, tag = case.random.choice(streaming)
            case.request(port, 2, position=1, quad=8 * port + index % 8, slot=base, count=1, tag=tag)
    for index in range(12):
        base, tag = case.random.choice(starved)
        case.request(1, 2, position=1, quad=8 + index % 8, slot=base, count=3, tag=tag)
    return case


def wrules_sample():
    # after a core reset, each sub-core samples a quad that has no w and one that has, and sends an attribute
    # of a third quad that has no w
    case = Case("wrules_sample", 16)
    for port in range(4):
        base, tag = case.primitive(0)
        where = {"quad_x": case.random.randrange(16), "quad_y": case.random.randrange(16),
                 "mask": case.random.randint(1, 15)}
        case.request(port, 0, op=1, quad=8 * port + 6, slot=base + 1, dest=96, tag=tag, texture=8 * port,
                     **where)
        case.request(port, 0, position=1, quad=8 * port, slot=base, count=7, dest=0, tag=tag, **where)
        case.request(port, 0, op=1, quad=8 * port, slot=base + 3, dest=98, tag=tag, texture=8 * port + 1,
                     **where)
        case.request(port, 0, quad=8 * port + 5, slot=base + 5, count=0, dest=8, tag=tag)
    return case


def flat_group(case, port, quad, position, entries, quad_x=None, quad_y=None):
    # a lone position, then eight attributes that start one bank after it, so every bank reads one
    base = case.take_slots(9)
    tag = case.random.getrandbits(16)
    case.setups.append((0, base, make_entry(0, 0, position, tag)))
    for index, (a, b, c) in enumerate(entries):
        case.setups.append((0, base + 1 + index, make_entry(a, b, c, tag)))
    where = {}
    if quad_x is not None:
        where = {"quad_x": quad_x, "quad_y": quad_y}
    case.request(port, 0, position=1, quad=quad, slot=base, count=0, tag=tag, **where)
    case.request(port, 0, quad=quad, slot=base + 1, count=7, tag=tag, **where)


def rounding_patterns():
    # guard set and the low bits either zero (a tie) or a single bit, for both normalization shifts
    for top in (False, True):
        sticky_bits = 23 if top else 22
        for bit in [None] + list(range(sticky_bits)):
            yield top, bit


def tie_operand(case, top, bit):
    # solve v * w = pattern in the low product bits for a flat position and a flat attribute
    width = 25 if top else 24
    pattern = 1 << (width - 2)
    if bit is not None:
        pattern |= 1 << bit
    while True:
        position = fp32(case.random.uniform(0.8, 2.0))
        factor = recip(position) & 0x7FFFFF | 0x800000
        zeros = (factor & -factor).bit_length() - 1
        if pattern % (1 << zeros):
            continue
        modulus = 1 << (width - zeros)
        residue = (pattern >> zeros) * pow(factor >> zeros, -1, modulus) % modulus
        choices = [significand for significand in range(residue, 0x1000000, modulus)
                   if significand >= 0x800000 and (significand * factor >> 47 == 1) == top]
        if choices:
            significand = case.random.choice(choices[:64])
            return position, 0x3F800000 | (significand & 0x7FFFFF)


def flip(entry, bit):
    return entry ^ (1 << bit)


def errors():
    case = Case("errors", 6)
    good = [case.primitive(0) for index in range(8)]

    # one flipped bit in every parity group, parity bits included
    damaged = []
    for group in range(16):
        base, tag = case.primitive(0, size=4)
        index = case.random.randrange(4)
        bit = group + 16 * case.random.randrange(8)
        barrier, slot, entry = case.setups[-4 + index]
        case.setups[-4 + index] = (barrier, slot, flip(entry, bit))
        damaged.append((base, tag))

    # special values in attributes, ordinary position
    special = []
    values = [0x00000001, 0x807FFFFF, 0x7F800000, 0xFF800000, 0x7FC00000, 0xFFFFFFFF, 0x7F7FFFFF,
              0xFF7FFFFF, 0x80000000, 0x00800000, 0x7E800000, 0x01000000, 0x3F800000]
    for index in range(6):
        base = case.take_slots(8)
        tag = case.random.getrandbits(16)
        case.setups.append((0, base, case.position_entry(tag)))
        for component in range(1, 8):
            a, b, c = (case.random.choice(values) for count in range(3))
            case.setups.append((0, base + component, make_entry(a, b, c, tag)))
        special.append((base, tag))

    for port in range(4):
        for index in range(24):
            choice = case.random.random()
            quad = 8 * port + index % 8
            if choice < 0.3:
                base, tag = case.random.choice(damaged)
                case.request(port, 0, position=1, quad=quad, slot=base, count=3, tag=tag)
            elif choice < 0.45:
                base, tag = case.random.choice(good)
                wrong = tag ^ (1 << case.random.randrange(16))
                case.request(port, 0, position=1, quad=quad, slot=base, count=case.random.randrange(8), tag=wrong)
            elif choice < 0.6:
                base, tag = case.random.choice(special)
                case.request(port, 0, position=1, quad=quad, slot=base, count=7, tag=tag)
            else:
                base, tag = case.random.choice(good)
                case.request(port, 0, position=1, quad=quad, slot=base, count=7, tag=tag)

    # products of v and w whose rounding rests on one low bit
    for index, (top, bit) in enumerate(rounding_patterns()):
        position, value = tie_operand(case, top, bit)
        flat_group(case, index % 4, 8 * (index % 4) + index // 4 % 8, position, [(0, 0, value)] * 8)

    # a + b with an exponent field of one halves below 2^-126 at pixel 0, and at pixel 2 or 3
    smallest = 0x00800000
    middle = 0x00C00000
    negative = 0x80000000
    underflow = [(0, middle, 0), (middle, 0, negative), (0, middle | negative, 0x3F800000),
                 (middle | negative, 0, negative), (middle, smallest | negative, 0x01000000),
                 (middle | negative, smallest, 0), (0, middle, 0x80800000), (middle, 0, 0xC0000000)]
    for port in range(4):
        flat_group(case, port, 8 * port + 7, fp32(case.random.uniform(0.8, 2.0)), underflow, 0, 0)
    return case


def ring():
    case = Case("ring", 7)
    good = [case.primitive(0) for index in range(4)]
    damaged = case.primitive(0, size=2)
    barrier, slot, entry = case.setups[-1]
    case.setups[-1] = (barrier, slot, flip(entry, 37))
    for port in range(4):
        for index in range(6):
            quad = 8 * port + index % 8
            if index == 2:
                base, tag = damaged
                case.request(port, 0, position=1, quad=quad, slot=base, count=1, tag=tag)
            elif index == 4 and port % 2:
                base, tag = case.random.choice(good)
                case.request(port, 0, position=1, quad=quad, slot=base, count=3, tag=tag ^ 0x8000)
            else:
                base, tag = case.random.choice(good)
                case.request(port, 0, position=1, quad=quad, slot=base, count=7, tag=tag)
    return case


def reset_pre():
    case = Case("reset_pre", 8)
    case.checked = False
    return sample_traffic(case, 0, 10, 88)


def reset_post():
    # slots from 1024 up are written here only, so nothing depends on the store before the reset
    case = Case("reset_post", 9)
    case.next_slot = 1024
    return sample_traffic(case, 0, 4, 88)


def credits():
    # sub-core 0 takes every ticket in barrier 0 while the testbench holds the returns, and the
    # testbench keeps barrier 1 back until then. each sub-core then sends a sample, which waits for
    # a credit, and one attribute on the bank of its s
    case = Case("credits", 11)
    fill = [case.primitive(0) for index in range(4)]
    probes = []
    for port, bank in enumerate(case.random.sample(range(8), 4)):
        sample_base, sample_tag = case.primitive(0, bank=(bank - 1) % 8)
        attribute_base, attribute_tag = case.primitive(0, bank=(bank - 3) % 8)
        where = {"quad_x": case.random.randrange(16), "quad_y": case.random.randrange(16),
                 "mask": case.random.randint(1, 15)}
        probes.append((sample_base, sample_tag, attribute_base, attribute_tag, where))

    # registers 0 to 39 take interpolated values, the rest texels
    for port, (sample_base, sample_tag, attribute_base, attribute_tag, where) in enumerate(probes):
        case.request(port, 0, position=1, quad=8 * port + 7, slot=sample_base, count=0, dest=0,
                     tag=sample_tag, **where)

    positioned = []
    for index, (base, tag) in enumerate(fill):
        where = {"quad_x": case.random.randrange(16), "quad_y": case.random.randrange(16),
                 "mask": case.random.randint(1, 15)}
        case.request(0, 0, position=1, quad=index, slot=base, count=7, dest=1 + 8 * index, tag=tag, **where)
        positioned.append((index, where))

    # no two samples give the same texels, so the testbench can tell their writes apart
    choices = [(quad, primitive, offset) for quad in range(4) for primitive in range(4) for offset in range(1, 7)]
    for index, (quad, primitive, offset) in enumerate(case.random.sample(choices, 32)):
        where = positioned[quad][1]
        base, tag = fill[primitive]
        case.request(0, 0, op=1, quad=quad, slot=base + offset, dest=40 + 2 * index, tag=tag,
                     texture=case.random.randrange(128), **where)

    for port, (sample_base, sample_tag, attribute_base, attribute_tag, where) in enumerate(probes):
        case.request(port, 1, op=1, quad=8 * port + 7, slot=sample_base + 1, dest=110, tag=sample_tag,
                     texture=case.random.randrange(128), **where)
        case.request(port, 1, quad=8 * port + 7, slot=attribute_base + 3, count=0, dest=33, tag=attribute_tag,
                     **where)
    return case


def positioned_quads(case, ports):
    # quad 8p + j takes its w from the 1/w plane in slot j
    tag = case.random.getrandbits(16)
    for slot in range(8):
        case.setups.append((0, slot, case.position_entry(tag)))
    places = {}
    for port in ports:
        for index in range(8):
            quad = 8 * port + index
            places[quad] = {"quad_x": case.random.randrange(16), "quad_y": case.random.randrange(16),
                            "mask": case.random.randint(1, 15)}
            case.request(port, 0, position=1, quad=quad, slot=index, count=0, tag=tag, **places[quad])
    return tag, places


def starvation():
    # sub-cores 0 and 1 send one-component attributes to bank 1 only
    case = Case("starvation", 12)
    tag, places = positioned_quads(case, (0, 1))
    for entry in range(1, 30):
        case.setups.append((0, 1 + 8 * entry, case.attribute_entry(tag)))
    for port in (0, 1):
        for index in range(64):
            quad = 8 * port + index % 8
            case.request(port, 1, quad=quad, slot=1 + 8 * case.random.randint(1, 29), count=0, tag=tag,
                         **places[quad])
    return case


def starvation_pair():
    # every sub-core sends two components, on banks 1 and 2
    case = Case("starvation_pair", 13)
    tag, places = positioned_quads(case, range(4))
    for entry in range(1, 30):
        case.setups.append((0, 1 + 8 * entry, case.attribute_entry(tag)))
        case.setups.append((0, 2 + 8 * entry, case.attribute_entry(tag)))
    for port in range(4):
        for index in range(32):
            quad = 8 * port + index % 8
            case.request(port, 1, quad=quad, slot=1 + 8 * case.random.randint(1, 29), count=1, tag=tag,
                         **places[quad])
    return case


def attributes():
    # one to eight attributes from slots 8 to 255, from every sub-core
    case = Case("attributes", 14)
    tag, places = positioned_quads(case, range(4))
    for slot in range(8, 256):
        case.setups.append((0, slot, case.attribute_entry(tag)))
    for port in range(4):
        for index in range(64):
            components = case.random.randint(1, 8)
            quad = 8 * port + case.random.randrange(8)
            case.request(port, 1, quad=quad, slot=case.random.randint(8, 256 - components), count=components - 1,
                         tag=tag, **places[quad])
    return case


def texel_returns():
    # the testbench returns a sample's texels as many cycles after its round's release as its texture index,
    # while the round's first sub-core streams attributes and keeps its port busy
    case = Case("texel_returns", 15)
    tag, places = positioned_quads(case, range(4))
    for slot in range(8, 48):
        case.setups.append((0, slot, case.attribute_entry(tag)))

    # two returns for the busy sub-core around one for an idle sub-core, then an idle sub-core's return
    # at each distance from the busy one's, with and without an earlier return ahead of both
    rounds = []
    for port in range(4):
        idle = (port + 1) % 4
        rounds.append((port, [(port, 0), (idle, 1), (port, 2), (idle, 3)]))
    for gap in range(2, 23):
        for ahead in (True, False):
            port = len(rounds) % 4
            idle = (port + 1 + len(rounds) // 4 % 3) % 4
            rounds.append((port, ([(idle, 0)] if ahead else []) + [(port, 1), (idle, 1 + gap)]))

    # texel writes take registers 48 and up, each once, and the streams cycle through 8 to 47
    texel = [48] * 4
    streamed = [0] * 4

    def sample(port, barrier, texture):
        if texel[port] > 126:
            raise ValueError(f"texel_returns: port {port} is out of texel registers")
        quad = 8 * port + case.random.randrange(8)
        case.request(port, barrier, op=1, quad=quad, slot=case.random.randint(8, 46), dest=texel[port], tag=tag,
                     texture=texture, **places[quad])
        texel[port] += 2

    for number, (busy, returns) in enumerate(rounds):
        for port, when in returns:
            sample(port, number + 1, when)
        for index in range(16):
            quad = 8 * busy + index % 8
            case.request(busy, number + 1, quad=quad, slot=8 + 8 * case.random.randrange(5), count=7,
                         dest=8 + 8 * (streamed[busy] % 5), tag=tag, **places[quad])
            streamed[busy] += 1

    # one sample for every ticket
    for index in range(32):
        sample(index % 4, len(rounds) + 1, case.random.randrange(128))
    return case


if __name__ == "__main__":
    for build in (workload, latency, sample, burst, setup, setup_traffic, wrules, wrules_sample, errors, ring,
                  reset_pre, reset_post, credits, starvation, starvation_pair, attributes, texel_returns):
        save(build())
