"""VLSU reference model"""

from dataclasses import dataclass, field

from model.cap import (
    PERMIT_LOAD,
    PERMIT_LOAD_CAP,
    PERMIT_STORE,
    PERMIT_STORE_CAP,
    Capability,
)

# operation kinds
UNIT = 0
STRIDED = 1
INDEXED = 2
RESERVED = 3

# fault causes
NONE = 0
TAG = 1
SEAL = 2
PERM_LOAD = 3
PERM_STORE = 4
PERM_STORE_CAP = 5
BOUNDS = 6
ALIGN = 7
RANGE = 8
ILLEGAL = 9

# unit shape
LANES = 8
PORTS = 16
ROW_BYTES = 128
WORD_BYTES = 8
GRANULE_BYTES = 16
LINE_BYTES = 1024
TAGGED_LIMIT = 1 << 53
NO_ELEMENT = 0x7FF
MASK64 = (1 << 64) - 1


def initial_word(address):
    """Content of an untouched 8-byte memory word."""
    word = address >> 3
    return ((word * 0x9E3779B97F4A7C15) & MASK64) ^ 0x0123456789ABCDEF


def initial_tags(line, tagged_lines):
    """Tags of an untouched line: a rotated pattern inside the tagged lines."""
    if line not in tagged_lines:
        return 0
    pattern = 0x96C35AF00FA53C69
    shift = line & 63
    return ((pattern << shift) | (pattern >> (64 - shift))) & MASK64


def register_byte(seed, position):
    """Byte of a store's source register group."""
    return (seed + position * 37 + (position >> 8) * 11) & 0xFF


class Memory:
    """Byte-addressed memory with tags, filled lazily from the initial pattern."""

    def __init__(self, tagged_lines=()):
        self.words = {}
        self.tags = {}
        self.tagged_lines = set(tagged_lines)

    def read_byte(self, address):
        word = self.words.get(address & ~7, initial_word(address & ~7))
        return (word >> (8 * (address & 7))) & 0xFF

    def write_byte(self, address, value):
        base = address & ~7
        word = self.words.get(base, initial_word(base))
        shift = 8 * (address & 7)
        self.words[base] = (word & ~(0xFF << shift)) | (value << shift)

    def read(self, address, length):
        return sum(self.read_byte(address + n) << (8 * n) for n in range(length))

    def line_tags(self, line):
        return self.tags.get(line, initial_tags(line, self.tagged_lines))

    def tag(self, address):
        return (self.line_tags(address >> 10) >> ((address >> 4) & 63)) & 1

    def set_tag(self, address, value):
        line = address >> 10
        bit = 1 << ((address >> 4) & 63)
        tags = self.line_tags(line)
        self.tags[line] = (tags | bit) if value else (tags & ~bit)


@dataclass
class Operation:
    kind: int
    store: bool
    eew: int
    cap_elem: bool
    masked: bool
    fof: bool
    vl: int
    address: int
    capability: Capability
    cap_tag: int = 1
    stride: int = 0
    index_base: int = 0
    index_step: int = 0
    bad_element: int = NO_ELEMENT
    bad_index: int = 0
    mask_pattern: int = MASK64
    tag_pattern: int = 0
    seed: int = 0

    @property
    def width(self):
        return 16 if self.cap_elem else 1 << self.eew

    def active(self, element):
        if not self.masked:
            return True
        return (self.mask_pattern >> (element % 64)) & 1 == 1

    def index(self, element):
        if element == self.bad_element:
            return self.bad_index
        return (self.index_base + element * self.index_step) & MASK64

    def store_tag(self, element):
        return (self.tag_pattern >> (element % 64)) & 1

    def element_address(self, element):
        if self.kind == UNIT:
            offset = element * self.width
        elif self.kind == STRIDED:
            offset = element * self.stride
        else:
            offset = self.index(element)
        return (self.address + offset) & MASK64


@dataclass
class Beat:
    port: int
    element: int
    data: int
    enables: int
    tag: int = 0
    optional: bool = False


@dataclass
class Outcome:
    vl: int
    fault: bool
    element: int
    cause: int
    causes: dict = field(default_factory=dict)
    beats: list = field(default_factory=list)
    writes: dict = field(default_factory=dict)
    tag_writes: dict = field(default_factory=dict)

    @property
    def passing(self):
        return sum(1 for cause in self.causes.values() if cause == NONE)


def operation_cause(operation):
    """Cause that fails every element, or NONE."""
    capability = operation.capability
    if operation.kind == RESERVED:
        return ILLEGAL
    if not operation.cap_tag:
        return TAG
    if capability.sealed:
        return SEAL
    if not operation.store and not capability.permits(PERMIT_LOAD):
        return PERM_LOAD
    if operation.store and not capability.permits(PERMIT_STORE):
        return PERM_STORE
    return NONE


def element_cause(operation, element):
    """First failing check of one active element."""
    common = operation_cause(operation)
    if common != NONE:
        return common
    capability = operation.capability
    width = operation.width
    address = operation.element_address(element)

    # capability store of a tagged element
    if operation.store and operation.cap_elem and operation.store_tag(element):
        if not capability.permits(PERMIT_STORE_CAP):
            return PERM_STORE_CAP

    if address % width:
        return ALIGN
    if address + width > TAGGED_LIMIT:
        return RANGE
    if address < capability.base or address + width > capability.top:
        return BOUNDS
    return NONE


def port_of(operation, element):
    """Register-file port of a data element."""
    return ((element * operation.width) % ROW_BYTES) // WORD_BYTES


def run(operation, memory):
    """Outcome of one operation, applied to memory in issue order."""
    if operation.kind == RESERVED:
        return Outcome(vl=operation.vl, fault=True, element=0, cause=ILLEGAL)

    # element checks
    causes = {}
    for element in range(operation.vl):
        if operation.active(element):
            causes[element] = element_cause(operation, element)
    failing = [element for element, cause in causes.items() if cause != NONE]
    first = min(failing) if failing else None

    # completion report
    if first is None:
        outcome = Outcome(vl=operation.vl, fault=False, element=0, cause=NONE)
    elif operation.fof and not operation.store and first > 0:
        outcome = Outcome(vl=first, fault=False, element=0, cause=NONE)
    else:
        outcome = Outcome(vl=operation.vl, fault=True, element=first, cause=causes[first])
    outcome.causes = causes
    trimmed = operation.fof and not operation.store and not outcome.fault

    # register-file beats and memory effects
    if operation.store:
        store_effects(operation, causes, memory, outcome)
    elif operation.cap_elem:
        capability_load_beats(operation, causes, memory, outcome, trimmed)
    elif operation.kind == UNIT:
        unit_load_beats(operation, causes, memory, outcome, trimmed)
    else:
        element_load_beats(operation, causes, memory, outcome, trimmed)
    return outcome


def passes(causes, element):
    return causes.get(element, BOUNDS) == NONE


def unit_load_beats(operation, causes, memory, outcome, trimmed):
    width = operation.width
    total = operation.vl * width
    for start in range(0, total, WORD_BYTES):
        data = 0
        enables = 0
        first_element = start // width
        for byte in range(WORD_BYTES):
            element = (start + byte) // width
            if start + byte < total and passes(causes, element):
                data |= memory.read_byte(operation.element_address(0) + start + byte) << (8 * byte)
                enables |= 1 << byte
        if enables:
            optional = trimmed and first_element >= outcome.vl
            port = (start % ROW_BYTES) // WORD_BYTES
            outcome.beats.append(Beat(port, first_element, data, enables, optional=optional))


def element_load_beats(operation, causes, memory, outcome, trimmed):
    width = operation.width
    for element in range(operation.vl):
        if not passes(causes, element):
            continue
        offset = (element * width) % WORD_BYTES
        value = memory.read(operation.element_address(element), width)
        enables = ((1 << width) - 1) << offset
        optional = trimmed and element >= outcome.vl
        outcome.beats.append(
            Beat(port_of(operation, element), element, value << (8 * offset), enables, optional=optional)
        )


def capability_load_beats(operation, causes, memory, outcome, trimmed):
    load_cap = operation.capability.permits(PERMIT_LOAD_CAP)
    for element in range(operation.vl):
        if not passes(causes, element):
            continue
        address = operation.element_address(element)
        tag = memory.tag(address) if load_cap else 0
        lane = element % LANES
        optional = trimmed and element >= outcome.vl
        for half in range(2):
            value = memory.read(address + 8 * half, 8)
            outcome.beats.append(Beat(2 * lane + half, element, value, 0xFF, tag, optional))


def store_effects(operation, causes, memory, outcome):
    width = operation.width
    for element in range(operation.vl):
        if not passes(causes, element):
            continue
        address = operation.element_address(element)
        for byte in range(width):
            value = register_byte(operation.seed, element * width + byte)
            memory.write_byte(address + byte, value)
            outcome.writes[address + byte] = value
        tag = operation.store_tag(element) if operation.cap_elem else 0
        for granule in range(address & ~15, address + width, GRANULE_BYTES):
            memory.set_tag(granule, tag)
            outcome.tag_writes[granule] = tag
