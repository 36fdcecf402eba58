#!/usr/bin/env python3
# ============================================================================
# sge_model.py  Reference model of the gather engine's ports
# ============================================================================
"""Reference model of Sapajou-SGE as seen at its ports.

Run as a program it checks itself against hand-worked cases.
"""

import sys
import unittest
from dataclasses import dataclass, field

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

ADDRESS_MASK = (1 << 40) - 1
WORD_MASK    = (1 << 64) - 1
SECTOR_BYTES = 32
BEAT_BYTES   = 32
MAX_COUNT    = 256
MAX_BYTES    = 2048
BANKS        = 4
BANK_BYTES   = 8

# ----------------------------------------------------------------------------
# Chiplet memory pattern
# ----------------------------------------------------------------------------


def mix64(value):
    """splitmix64 finaliser, the hash behind the memory pattern."""
    z = (value + 0x9E3779B97F4A7C15) & WORD_MASK
    z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & WORD_MASK
    z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & WORD_MASK
    return z ^ (z >> 31)


def memory_byte(address, poisoned=False):
    """Byte that the chiplet holds at a 40-bit byte address.

    Each 8-byte word is a hash of its word address, so a sector or word taken
    from the wrong place differs in every byte. A poisoned copy, used for
    returns that the engine must drop, hashes another key.
    """
    word = (address & ADDRESS_MASK) >> 3
    if poisoned:
        word ^= 0xA5A5A5A5A5A5
    return (mix64(word) >> (8 * (address & 7))) & 0xFF


def sector_data(sector_address, poisoned=False):
    """256-bit sector field: byte j of the sector in bits 8j+7 to 8j."""
    value = 0
    for j in range(SECTOR_BYTES):
        value |= memory_byte(sector_address + j, poisoned) << (8 * j)
    return value

# ----------------------------------------------------------------------------
# Descriptors
# ----------------------------------------------------------------------------


@dataclass
class Descriptor:
    base: int
    size_code: int
    count: int
    dest: int = 0
    id: int = 0
    indices: list = field(default_factory=list)
    header_junk: int = 0

    @property
    def element_bytes(self):
        return 4 << self.size_code if self.size_code < 4 else 0


def header_word(descriptor):
    """256-bit header beat, with junk in the ignored bits 47:43 and 255:80."""
    junk = descriptor.header_junk
    word = descriptor.base & ADDRESS_MASK
    word |= (descriptor.size_code & 7) << 40
    word |= ((junk >> 200) & 0x1F) << 43
    word |= (descriptor.count & 0xFFFF) << 48
    word |= (descriptor.dest & 0xFF) << 64
    word |= (descriptor.id & 0xFF) << 72
    word |= (junk & ((1 << 176) - 1)) << 80
    return word


def parse_header(word):
    return {
        "base": word & ADDRESS_MASK,
        "size_code": (word >> 40) & 7,
        "count": (word >> 48) & 0xFFFF,
        "dest": (word >> 64) & 0xFF,
        "id": (word >> 72) & 0xFF,
    }


def index_beats(descriptor, filler=0):
    """Index beats: index k in bits 32(k mod 8)+31:32(k mod 8) of beat k/8."""
    beats = []
    for start in range(0, descriptor.count, 8):
        word = 0
        for lane in range(8):
            k = start + lane
            value = descriptor.indices[k] if k < descriptor.count else (filler >> (32 * lane)) & 0xFFFFFFFF
            word |= (value & 0xFFFFFFFF) << (32 * lane)
        beats.append(word)
    return beats


def reject_reason(fields):
    """Why a parsed header is rejected, or None when it is accepted."""
    size_code = fields["size_code"]
    count = fields["count"]
    if size_code > 3:
        return "size code"
    size = 4 << size_code
    if fields["base"] % size:
        return "misaligned base"
    if count == 0 or count > MAX_COUNT:
        return "count"
    if count * size > MAX_BYTES:
        return "over 2 KB"
    return None


def element_addresses(descriptor):
    size = descriptor.element_bytes
    return [(descriptor.base + index * size) & ADDRESS_MASK for index in descriptor.indices[:descriptor.count]]

# ----------------------------------------------------------------------------
# Output vectors
# ----------------------------------------------------------------------------


def vector_bytes(descriptor):
    size = descriptor.element_bytes
    data = bytearray()
    for address in element_addresses(descriptor):
        data.extend(memory_byte(address + b) for b in range(size))
    return bytes(data)


def keep_of_last_beat(total_bytes):
    return (1 << (((total_bytes - 1) % BEAT_BYTES) + 1)) - 1


def output_beats(descriptor):
    """Beats of the answer as (tdata, tkeep, tlast, tuser)."""
    if reject_reason(parse_header(header_word(descriptor))):
        return [(0, (1 << 32) - 1, 1, 1)]
    data = vector_bytes(descriptor)
    beats = []
    count = (len(data) + BEAT_BYTES - 1) // BEAT_BYTES
    for number in range(count):
        chunk = data[number * BEAT_BYTES:(number + 1) * BEAT_BYTES]
        last = number == count - 1
        keep = keep_of_last_beat(len(data)) if last else (1 << 32) - 1
        beats.append((int.from_bytes(chunk, "little"), keep, int(last), 0))
    return beats

# ----------------------------------------------------------------------------
# Coalescing
# ----------------------------------------------------------------------------


def staging_shift(descriptor):
    """4-byte vectors whose first element has address bit 2 set start 4 bytes later."""
    addresses = element_addresses(descriptor)
    return 4 if descriptor.element_bytes == 4 and addresses and addresses[0] & 4 else 0


def sector_requests(descriptor):
    """(requests, rereads) of one accepted descriptor alone in its lane.

    Elements are taken in order. An element joins the open slot of its sector
    when the banks it needs are free in that slot, or when the other 4-byte
    element of its staging bank word joined that slot just before it.
    Otherwise it opens a new slot, a reread if a slot was open. Every return
    is assumed to arrive after the last element reached the table.
    """
    size = descriptor.element_bytes
    shift = staging_shift(descriptor)
    open_banks = {}
    last_slot = {}
    requests = 0
    rereads = 0
    partner = None
    slot_number = 0
    for k, address in enumerate(element_addresses(descriptor)):
        position = k * size + shift
        word = position // BANK_BYTES
        sector = address >> 5
        banks = {(word + i) % BANKS for i in range(max(1, size // BANK_BYTES))}
        current = last_slot.get(sector)
        shares = (size == 4 and partner is not None and partner == (word, sector, current))
        if current is not None and (shares or not (open_banks[current] & banks)):
            open_banks[current] |= banks
        else:
            if current is not None:
                rereads += 1
            slot_number += 1
            current = slot_number
            open_banks[current] = set(banks)
            last_slot[sector] = current
            requests += 1
        partner = (word, sector, current)
    return requests, rereads


def lane_retries(arrivals):
    """Retries of one lane from its sectors per receive beat (0, 1 or 2 a cycle).

    The lane writes one sector a cycle and has one hold register, so a sector
    that finds both taken is requested again.
    """
    hold = 0
    retries = 0
    for arriving in arrivals:
        waiting = hold + arriving
        if waiting:
            waiting -= 1
        hold = min(waiting, 1)
        retries += waiting - hold
    return retries

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------


class ModelTest(unittest.TestCase):

    def test_header_round_trip(self):
        descriptor = Descriptor(0x12_3456_7890, 2, 77, 0xAB, 0xCD, header_junk=(1 << 176) - 1)
        fields = parse_header(header_word(descriptor))
        self.assertEqual(fields, {"base": 0x12_3456_7890, "size_code": 2, "count": 77, "dest": 0xAB, "id": 0xCD})

    def test_index_placement(self):
        descriptor = Descriptor(0, 0, 9, indices=list(range(100, 109)))
        beats = index_beats(descriptor)
        self.assertEqual(len(beats), 2)
        self.assertEqual((beats[0] >> 32 * 3) & 0xFFFFFFFF, 103)
        self.assertEqual(beats[1] & 0xFFFFFFFF, 108)

    def test_rejections(self):
        accepted = {"base": 64, "size_code": 1, "count": 8}
        self.assertIsNone(reject_reason(accepted))
        self.assertEqual(reject_reason({**accepted, "size_code": 5}), "size code")
        self.assertEqual(reject_reason({**accepted, "base": 68}), "misaligned base")
        self.assertEqual(reject_reason({**accepted, "count": 0}), "count")
        self.assertEqual(reject_reason({**accepted, "count": 257}), "count")
        self.assertIsNone(reject_reason({"base": 0, "size_code": 1, "count": 256}))
        self.assertEqual(reject_reason({"base": 0, "size_code": 2, "count": 129}), "over 2 KB")
        self.assertIsNone(reject_reason({"base": 0, "size_code": 3, "count": 64}))

    def test_address_wraps(self):
        descriptor = Descriptor(ADDRESS_MASK - 15, 2, 2, indices=[0, 1])
        self.assertEqual(element_addresses(descriptor), [ADDRESS_MASK - 15, 0])

    def test_memory_pattern(self):
        self.assertEqual(memory_byte(0x100 + 9), (mix64(0x21) >> 8) & 0xFF)
        self.assertNotEqual(sector_data(0x100), sector_data(0x100, poisoned=True))

    def test_vector_and_keep(self):
        descriptor = Descriptor(0x1000, 0, 9, indices=[3, 2, 1, 0, 4, 5, 6, 7, 8])
        beats = output_beats(descriptor)
        self.assertEqual(len(beats), 2)
        self.assertEqual(beats[1][1], 0xF)
        self.assertEqual(beats[0][0] & 0xFF, memory_byte(0x100C))
        self.assertEqual(beats[1][0] & 0xFF, memory_byte(0x1020))
        rejected = Descriptor(0x1004, 1, 3, indices=[0, 0, 0])
        self.assertEqual(output_beats(rejected), [(0, 0xFFFFFFFF, 1, 1)])

    def test_contiguous_4byte_runs(self):
        # 64 indices from 0 touch sectors 0 to 7 once each
        self.assertEqual(sector_requests(Descriptor(0, 0, 64, indices=list(range(64)))), (8, 0))
        # odd start: indices 7 to 70 touch sectors 0 to 8, shifted so each is read once
        self.assertEqual(sector_requests(Descriptor(0, 0, 64, indices=list(range(7, 71)))), (9, 0))

    def test_parity_change(self):
        # indices 0-5, then 7-14: element 14 (index 15) needs bank 3 of sector 1 again
        indices = list(range(0, 6)) + list(range(7, 16))
        self.assertEqual(sector_requests(Descriptor(0, 0, len(indices), indices=indices)), (3, 1))

    def test_repeats(self):
        self.assertEqual(sector_requests(Descriptor(0, 3, 4, indices=[3, 3, 3, 3])), (4, 3))
        self.assertEqual(sector_requests(Descriptor(0, 2, 2, indices=[9, 9])), (1, 0))
        self.assertEqual(sector_requests(Descriptor(0, 2, 3, indices=[9, 9, 9])), (2, 1))
        self.assertEqual(sector_requests(Descriptor(0, 2, 4, indices=[9, 9, 9, 9])), (2, 1))
        self.assertEqual(sector_requests(Descriptor(0, 1, 6, indices=[0] * 6)), (2, 1))
        # 4-byte index 5 repeated: shifted, 8 elements a slot after the padded first word
        self.assertEqual(sector_requests(Descriptor(0, 0, 32, indices=[5] * 32)), (5, 4))

    def test_retries(self):
        self.assertEqual(lane_retries([1, 2, 0, 0]), 0)
        self.assertEqual(lane_retries([0, 2, 2, 0]), 1)
        self.assertEqual(lane_retries([1, 2, 2, 2]), 2)
        self.assertEqual(lane_retries([2, 0, 2, 0, 2]), 0)


def main():
    result = unittest.TextTestRunner(verbosity=1).run(unittest.defaultTestLoader.loadTestsFromTestCase(ModelTest))
    failed = len(result.failures) + len(result.errors)
    print(f"{result.testsRun - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
