from dataclasses import dataclass

from model.ccc_model import slot_aligned

QP_BITS = 24
SET_BITS = 9
BANKS = 4
ENTRY_BYTES = 8
ADDRESS_BYTES = 4
LINE_ENTRIES = 16
WINDOW_ENTRIES = 256
CLASSES = 8


@dataclass(frozen=True)
class Entry:
    valid: bool
    dirty: bool
    failed: bool
    qp: int
    context_type: int
    size_class: int
    slot: int


def set_index(qp):
    return qp & ((1 << SET_BITS) - 1)


def bank(qp):
    return set_index(qp) % BANKS


def table_address(table_base, qp):
    return table_base + ENTRY_BYTES * qp


def pack_entry(entry):
    if not 1 <= entry.size_class <= CLASSES:
        raise ValueError("size class out of range")
    word = int(entry.valid)
    word |= int(entry.dirty) << 1
    word |= int(entry.failed) << 2
    word |= (entry.qp >> SET_BITS) << 3
    word |= (entry.context_type & 0xF) << 18
    word |= (entry.size_class - 1) << 22
    word |= (entry.slot & 0xFFFFFFFF) << 25
    return word


# the table holds no set bits, so the queue pair comes from the entry's address
def unpack_entry(word, qp):
    if word >> 57:
        raise ValueError("bits 63:57 of a pointer entry must be zero")
    tag = (word >> 3) & 0x7FFF
    if word & 1 and tag != qp >> SET_BITS:
        raise ValueError("tag does not match the queue pair")
    return Entry(valid=bool(word & 1),
                 dirty=bool(word & 2),
                 failed=bool(word & 4),
                 qp=(tag << SET_BITS) | set_index(qp),
                 context_type=(word >> 18) & 0xF,
                 size_class=((word >> 22) & 0x7) + 1,
                 slot=(word >> 25) & 0xFFFFFFFF)


# the stack of a class is the host stack from index 0 to STACK_COUNT - 1 and
# then the window from bottom to top, and allocations pop the window's top
class FreeStack:

    def __init__(self, size_class, base, host):
        if base % (LINE_ENTRIES * ADDRESS_BYTES):
            raise ValueError("STACK_BASE must be 64-byte aligned")
        self.size_class = size_class
        self.base = base
        self.host = host
        self.count = 0
        self.window = []
        self.misaligned = []

    def entry_address(self, index):
        return self.base + ADDRESS_BYTES * index

    def load(self, slots):
        for index, slot in enumerate(slots):
            self.host[self.entry_address(index)] = slot
        self.write_count(len(slots))

    def write_count(self, count):
        self.count = count
        self.window = []

    def refill(self):
        if self.count == 0:
            return 0
        first = (self.count - 1) // LINE_ENTRIES * LINE_ENTRIES
        taken = self.count - first
        if len(self.window) + taken > WINDOW_ENTRIES:
            return 0

        slots = [self.host[self.entry_address(index)] for index in range(first, self.count)]
        self.misaligned += [slot for slot in slots if not slot_aligned(slot, self.size_class)]
        self.window = [slot for slot in slots if slot_aligned(slot, self.size_class)] + self.window
        self.count = first
        return taken

    def spill(self):
        taken = LINE_ENTRIES - self.count % LINE_ENTRIES
        if len(self.window) < taken:
            return 0

        for offset, slot in enumerate(self.window[:taken]):
            self.host[self.entry_address(self.count + offset)] = slot
        self.window = self.window[taken:]
        self.count += taken
        return taken

    def pop(self):
        if not self.window:
            return None
        return self.window.pop()

    def push(self, slot):
        if len(self.window) == WINDOW_ENTRIES:
            raise OverflowError("window full, it must spill first")
        self.window.append(slot)

    def contents(self):
        return [self.host[self.entry_address(index)] for index in range(self.count)] + self.window
