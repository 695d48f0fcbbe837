"""Capability decode and encode"""

from dataclasses import dataclass

# format sizes
MANTISSA_WIDTH = 14
MAX_EXPONENT = 52
ADDRESS_WIDTH = 64
LENGTH_WIDTH = 65
UNSEALED = 0x3FFFF

# permission bits, counted from bit 112
PERMIT_LOAD = 1 << 2
PERMIT_STORE = 1 << 3
PERMIT_LOAD_CAP = 1 << 4
PERMIT_STORE_CAP = 1 << 5
ALL_PERMS = PERMIT_LOAD | PERMIT_STORE | PERMIT_LOAD_CAP | PERMIT_STORE_CAP


def bits(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


@dataclass(frozen=True)
class Capability:
    metadata: int
    address: int
    base: int
    top: int
    perms: int
    otype: int
    exponent: int

    @property
    def sealed(self):
        return self.otype != UNSEALED

    @property
    def word(self):
        return (self.metadata << 64) | self.address

    def permits(self, mask):
        return (self.perms & mask) == mask


def fields(metadata):
    """Split the metadata half into its named fields."""
    return {
        "uperms": bits(metadata, 63, 60),
        "perms": bits(metadata, 59, 48),
        "reserved": bits(metadata, 47, 46),
        "flags": bits(metadata, 45, 45),
        "otype": bits(metadata, 44, 27),
        "internal_exponent": bits(metadata, 26, 26),
        "top": bits(metadata, 25, 14),
        "bottom": bits(metadata, 13, 0),
    }


def decode(word):
    """Decode a 128-bit register-form capability into bounds and permissions."""
    metadata = word >> 64
    address = word & ((1 << 64) - 1)
    field = fields(metadata)
    top_field = field["top"]
    bottom = field["bottom"]

    # exponent and mantissas
    if field["internal_exponent"]:
        exponent = (bits(top_field, 2, 0) << 3) | bits(bottom, 2, 0)
        top_low = top_field & ~0x7
        bottom = bottom & ~0x7
        length_msbs = 1
    else:
        exponent = 0
        top_low = top_field
        length_msbs = 0
    exponent = min(exponent, MAX_EXPONENT)

    # top mantissa bits 13:12
    carry = 1 if top_low < bits(bottom, 11, 0) else 0
    top_high = (bits(bottom, 13, 12) + length_msbs + carry) & 0x3
    top_mantissa = (top_high << 12) | top_low

    # region corrections against R = B - 2^12
    address_region = (address >> (exponent + MANTISSA_WIDTH - 3)) & 0x7
    bottom_region = bits(bottom, 13, 11)
    top_region = bits(top_mantissa, 13, 11)
    limit_region = (bottom_region - 1) & 0x7
    address_high = 1 if address_region < limit_region else 0
    bottom_high = 1 if bottom_region < limit_region else 0
    top_high_region = 1 if top_region < limit_region else 0
    base_correction = bottom_high - address_high
    top_correction = top_high_region - address_high

    # upper bits from the address
    shift = exponent + MANTISSA_WIDTH
    address_top = address >> shift if shift < ADDRESS_WIDTH else 0
    length_mask = (1 << LENGTH_WIDTH) - 1
    upper_base = (address_top + base_correction) & ((1 << 64) - 1)
    upper_top = (address_top + top_correction) & ((1 << 64) - 1)
    base = (((upper_base << MANTISSA_WIDTH) | bottom) << exponent) & length_mask
    top = (((upper_top << MANTISSA_WIDTH) | top_mantissa) << exponent) & length_mask

    # Invert top bit 64 when base and top lie more than one address space
    # apart, which happens when the representable region wraps.
    base_msbs = bits(base, 63, 63)
    top_msbs = bits(top, 64, 63)
    if exponent < MAX_EXPONENT - 1 and ((top_msbs - base_msbs) & 0x3) > 1:
        top ^= 1 << 64

    return Capability(
        metadata=metadata,
        address=address,
        base=base & ((1 << 64) - 1),
        top=top,
        perms=field["perms"],
        otype=field["otype"],
        exponent=exponent,
    )


def pack(perms, otype, internal_exponent, top_field, bottom_field, uperms=0, flags=0):
    """Assemble the metadata half from its fields."""
    return (
        (uperms << 60)
        | (perms << 48)
        | (flags << 45)
        | (otype << 27)
        | (internal_exponent << 26)
        | (top_field << 14)
        | bottom_field
    )


def encode(base, length, perms=ALL_PERMS, otype=UNSEALED, address=None):
    """Build a capability whose bounds are exactly [base, base + length)."""
    top = base + length
    if address is None:
        address = base
    if not (0 <= base < (1 << 64) and base <= top <= (1 << 64)):
        raise ValueError("bounds outside the address space")

    # small exponent first
    candidates = [(0, 0)]
    candidates += [(1, exponent) for exponent in range(MAX_EXPONENT + 1)]
    for internal_exponent, exponent in candidates:
        if internal_exponent:
            alignment = 1 << (exponent + 3)
            if base % alignment or top % alignment:
                continue
            bottom_field = ((base >> exponent) & 0x3FF8) | (exponent & 0x7)
            top_field = ((top >> exponent) & 0xFF8) | (exponent >> 3)
        else:
            bottom_field = base & 0x3FFF
            top_field = top & 0xFFF
        metadata = pack(perms, otype, internal_exponent, top_field, bottom_field)
        capability = decode((metadata << 64) | address)
        if capability.base == base and capability.top == top:
            return capability
    raise ValueError("bounds not exactly representable")
