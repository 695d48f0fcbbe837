"""Reference model tests"""

import pytest

from model import cap
from model import gen_cases
from model import vlsu_model as vm
from model.cap import ALL_PERMS, UNSEALED, decode, encode, pack


def word(metadata, address):
    return (metadata << 64) | address


# hand-decoded capabilities: (fields, address, base, top)
DECODE_CASES = [
    # all fields zero
    ((0, 0x000, 0x0000), 0x0, 0x0, 0x0),
    # internal exponent 52 with zero mantissas covers the whole space
    ((1, 0b110, 0b100), 0x1234, 0x0, 1 << 64),
    # small exponent, address inside
    ((0, 0x100, 0x1000), 0x1000, 0x1000, 0x1100),
    # top carries past B[11:0]; address one region above the base
    ((0, 0x100, 0x3F00), 0x4000, 0x3F00, 0x4100),
    # internal exponent 4
    ((1, 0x000, 0x1004), 0x10000, 0x10000, 0x20000),
    # top at the end of the address space
    ((0, 0x000, 0x3F00), 0xFFFFFFFFFFFFFF00, 0xFFFFFFFFFFFFFF00, 1 << 64),
    # address below the base wraps, so top bit 64 is inverted
    ((0, 0x100, 0x0000), 0xFFFFFFFFFFFFFFF0, 0x0, 0x100),
]


@pytest.mark.parametrize("fields, address, base, top", DECODE_CASES)
def test_decode_by_hand(fields, address, base, top):
    internal_exponent, top_field, bottom_field = fields
    metadata = pack(ALL_PERMS, UNSEALED, internal_exponent, top_field, bottom_field)
    capability = decode(word(metadata, address))
    assert (capability.base, capability.top) == (base, top)


def test_decode_fields():
    metadata = pack(cap.PERMIT_LOAD | cap.PERMIT_STORE_CAP, 5, 0, 0x100, 0x1000, uperms=0xF, flags=1)
    capability = decode(word(metadata, 0x1000))
    assert capability.permits(cap.PERMIT_LOAD)
    assert capability.permits(cap.PERMIT_STORE_CAP)
    assert not capability.permits(cap.PERMIT_STORE)
    assert capability.sealed
    assert capability.otype == 5
    assert (metadata >> 50) & 1 == 1


def test_exponent_clamped():
    # stored exponent 63 reads as 52
    metadata = pack(ALL_PERMS, UNSEALED, 1, 0b111, 0b111)
    assert decode(word(metadata, 0)).exponent == 52


@pytest.mark.parametrize(
    "base, length",
    [
        (0x100000, 0x100000),
        (0x1FFF00, 0xFC),
        (0x0, 0xFFF),
        (0xFFFFFFFFFFFFF000, 0x1000),
        (0x0, 1 << 64),
        (0x123456780000, 0x40000),
    ],
)
def test_encode_round_trip(base, length):
    capability = encode(base, length)
    assert (capability.base, capability.top) == (base, base + length)
    assert decode(capability.word) == capability


def test_encode_rejects_inexact():
    with pytest.raises(ValueError):
        encode(0x1001, 0x10000)


def test_bounds_hold_across_region():
    capability = encode(0x100000, 0x100000)
    for address in (0x100000, 0x1FFFF8, 0x0F0000, 0x210000):
        moved = decode((capability.metadata << 64) | address)
        assert (moved.base, moved.top) == (capability.base, capability.top)


DATA = encode(0x100000, 0x100000)


def operation(**settings):
    values = dict(
        kind=vm.STRIDED, store=False, eew=3, cap_elem=False, masked=False, fof=False,
        vl=16, address=0x100000, capability=DATA, stride=8,
    )
    values.update(settings)
    return vm.Operation(**values)


def test_placement():
    op = operation(eew=0)
    assert [vm.port_of(op, element) for element in (0, 7, 8, 127, 128)] == [0, 0, 1, 15, 0]
    op = operation(eew=2)
    assert [vm.port_of(op, element) for element in (0, 1, 2, 31, 32)] == [0, 0, 1, 15, 0]


def test_unit_load_beats():
    memory = vm.Memory()
    op = operation(kind=vm.UNIT, eew=1, vl=12)
    outcome = vm.run(op, memory)
    assert not outcome.fault
    assert [(beat.port, beat.element, beat.enables) for beat in outcome.beats] == [
        (0, 0, 0xFF), (1, 4, 0xFF), (2, 8, 0xFF)
    ]
    assert outcome.beats[1].data == memory.read(0x100008, 8)


def test_strided_beat_position():
    memory = vm.Memory()
    op = operation(eew=1, stride=-6, address=0x100100, vl=5)
    outcome = vm.run(op, memory)
    beat = outcome.beats[3]
    assert (beat.port, beat.element, beat.enables) == (0, 3, 0xC0)
    assert beat.data == memory.read(0x100100 - 18, 2) << 48


def test_capability_load_uses_both_slots():
    memory = vm.Memory(tagged_lines={0x180000 >> 10})
    op = operation(kind=vm.INDEXED, cap_elem=True, vl=9, address=0x180000, index_step=16)
    outcome = vm.run(op, memory)
    ports = [(beat.port, beat.element) for beat in outcome.beats]
    assert ports[:2] == [(0, 0), (1, 0)] and ports[-2:] == [(0, 8), (1, 8)]
    assert outcome.beats[0].tag == memory.tag(0x180000)


def test_capability_load_without_load_cap_clears_tags():
    memory = vm.Memory(tagged_lines={0x180000 >> 10})
    limited = encode(0x100000, 0x100000, perms=cap.PERMIT_LOAD)
    op = operation(kind=vm.UNIT, cap_elem=True, vl=64, address=0x180000, capability=limited)
    outcome = vm.run(op, memory)
    assert not outcome.fault
    assert all(beat.tag == 0 for beat in outcome.beats)


@pytest.mark.parametrize(
    "settings, cause",
    [
        (dict(cap_tag=0), vm.TAG),
        (dict(capability=encode(0x100000, 0x100000, otype=3)), vm.SEAL),
        (dict(capability=encode(0x100000, 0x100000, perms=cap.PERMIT_STORE)), vm.PERM_LOAD),
        (dict(store=True, capability=encode(0x100000, 0x100000, perms=cap.PERMIT_LOAD)), vm.PERM_STORE),
        (dict(address=0x100004), vm.ALIGN),
        (dict(address=0x1FFFF8), vm.BOUNDS),
        (dict(address=0x0F0000, stride=0x100000), vm.BOUNDS),
        (dict(kind=vm.RESERVED), vm.ILLEGAL),
    ],
)
def test_causes(settings, cause):
    outcome = vm.run(operation(**settings), vm.Memory())
    assert outcome.fault and outcome.cause == cause


def test_range_before_bounds():
    whole = encode(0, 1 << 64)
    op = operation(capability=whole, address=(1 << 53) - 16, stride=8, vl=4)
    outcome = vm.run(op, vm.Memory())
    assert (outcome.fault, outcome.element, outcome.cause) == (True, 2, vm.RANGE)


def test_store_cap_permission():
    limited = encode(0x100000, 0x100000, perms=cap.PERMIT_LOAD | cap.PERMIT_STORE)
    op = operation(store=True, cap_elem=True, kind=vm.UNIT, capability=limited, vl=4, tag_pattern=0b0100)
    outcome = vm.run(op, vm.Memory())
    assert (outcome.fault, outcome.element, outcome.cause) == (True, 2, vm.PERM_STORE_CAP)
    assert outcome.passing == 3


def test_fault_only_first_trims():
    op = operation(fof=True, kind=vm.INDEXED, index_step=8, bad_element=5, bad_index=0x200000)
    outcome = vm.run(op, vm.Memory())
    assert (outcome.vl, outcome.fault) == (5, False)
    assert all(beat.optional == (beat.element >= 5) for beat in outcome.beats)
    assert len(outcome.beats) == 15


def test_fault_only_first_at_element_zero():
    op = operation(fof=True, kind=vm.INDEXED, index_step=8, bad_element=0, bad_index=0x200000)
    outcome = vm.run(op, vm.Memory())
    assert (outcome.vl, outcome.fault, outcome.element, outcome.cause) == (16, True, 0, vm.BOUNDS)


def test_masked_elements_never_fail():
    op = operation(masked=True, mask_pattern=~(1 << 3) & vm.MASK64, kind=vm.INDEXED,
                   index_step=8, bad_element=3, bad_index=0x200000)
    outcome = vm.run(op, vm.Memory())
    assert not outcome.fault
    assert 3 not in [beat.element for beat in outcome.beats]


def test_failing_element_does_not_stop_later_ones():
    memory = vm.Memory()
    op = operation(store=True, kind=vm.INDEXED, index_step=8, bad_element=2, bad_index=0x200000, seed=9)
    outcome = vm.run(op, memory)
    assert (outcome.fault, outcome.element) == (True, 2)
    assert memory.read_byte(0x100000 + 3 * 8) == vm.register_byte(9, 3 * 8)
    assert 0x100000 + 2 * 8 not in outcome.writes


def test_masked_unit_store_keeps_other_granule_tags():
    memory = vm.Memory(tagged_lines={0x180000 >> 10})
    before = memory.line_tags(0x180000 >> 10)

    # write bytes 16 to 31 only
    op = operation(store=True, kind=vm.UNIT, eew=0, vl=64, address=0x180000, masked=True,
                   mask_pattern=0xFFFF << 16)
    vm.run(op, memory)
    assert memory.line_tags(0x180000 >> 10) == before & ~(1 << 1)


def test_capability_store_sets_tag():
    memory = vm.Memory()
    op = operation(store=True, cap_elem=True, kind=vm.STRIDED, stride=32, vl=2, address=0x150000,
                   tag_pattern=0b01)
    vm.run(op, memory)
    assert memory.tag(0x150000) == 1
    assert memory.tag(0x150020) == 0


def test_vl_zero_is_empty():
    outcome = vm.run(operation(vl=0, cap_tag=0), vm.Memory())
    assert not outcome.fault and outcome.beats == []


def test_vectors_match_generator():
    for name, text in gen_cases.render().items():
        assert (gen_cases.CASES / name).read_text() == text, f"tests/cases/{name} is stale; run model/gen_cases.py"
