# ==========================================================================
# rob_model.py
# Transaction-level reference model of Beaminster-ROB
# ==========================================================================

MASK32 = 0xFFFFFFFF
MASK64 = (1 << 64) - 1

RESIDUES_PER_BEAT = 16
TILE_BEATS = 16
EGRESS_BEATS = 64
COEFFICIENTS = 256
SLOTS = 8
PARTITIONS = 4
BANKS = 8

# --------------------------------------------------------------------------
# Register map
# --------------------------------------------------------------------------

ID_VALUE = 0x524F4201

REG_ID = 0x0000
REG_CONTROL = 0x0004
REG_STATUS = 0x0008
REG_ERROR = 0x000C
REG_BIST_CONTROL = 0x0010
REG_BIST_BANKS = 0x0014
REG_BIST_TABLES = 0x0018
REG_SLOTS = 0x001C
DESCRIPTOR_BASE = 0x0400
SCHEDULE_BASE = 0x0800
TABLE_END = 0x1000

OKAY = 0
ERROR = 1


class Deadlock(Exception):
    """A tile waits on a slot whose digit can never complete."""


# --------------------------------------------------------------------------
# Stimulus data
# --------------------------------------------------------------------------

def residue(inst, limb, coef):
    """Residue of coefficient coef of limb limb of digit instance inst.

    The value names its own source, so a misrouted residue is identified.
    The check field is never zero for the all-zero source, so every real
    residue differs from a zero lane.
    """
    check = (inst * 43 + limb * 149 + coef * 29 + 341) & 0x3FF
    return ((inst & 0xFFF) << 20) | ((limb & 3) << 18) | ((coef & 0xFF) << 10) | check


def tile_coefficients(inst, limb):
    return [residue(inst, limb, c) for c in range(COEFFICIENTS)]


def ingress_beat(coefficients, k):
    """Residues of ingress beat k of a tile (coefficient 16k+r in residue r)."""
    return [coefficients[16 * k + r] for r in range(RESIDUES_PER_BEAT)]


def pack(residues):
    word = 0
    for r, value in enumerate(residues):
        word |= (value & MASK32) << (32 * r)
    return word


def unpack(word):
    return [(word >> (32 * r)) & MASK32 for r in range(RESIDUES_PER_BEAT)]


def beat_hash(residues):
    """FNV-1 over the 16 residues of a beat, residue 0 first."""
    h = 0x811C9DC5
    for value in residues:
        h = ((h ^ value) * 0x01000193) & MASK32
    return h


def egress_beat(limb_data, limbs, j):
    """Egress beat j of a digit: coefficient 4j+c of limb l in residue 4c+l."""
    beat = [0] * RESIDUES_PER_BEAT
    for c in range(4):
        for l in range(4):
            if l < limbs:
                beat[4 * c + l] = limb_data[l][4 * j + c]
    return beat


# --------------------------------------------------------------------------
# Table entry fields
# --------------------------------------------------------------------------

def descriptor_entry(digit, slot, limb, modulus=0, spare=0):
    """Spare bits fill the unused fields, which are stored and read back."""
    value = (digit & 0xFF) | ((slot & 7) << 8) | ((limb & 3) << 12) | ((modulus & 0xFF) << 16)
    unused = 0xFF00_C800
    return value | (spare & unused)


def descriptor_fields(entry):
    return {"digit": entry & 0xFF, "slot": (entry >> 8) & 7,
            "limb": (entry >> 12) & 3, "modulus": (entry >> 16) & 0xFF}


def schedule_entry(tag, limbs, spare=0):
    unused = MASK64 & ~((3 << 32) | 0xFFFF)
    return (tag & 0xFFFF) | (((limbs - 1) & 3) << 32) | (spare & unused)


def schedule_fields(entry):
    return {"tag": entry & 0xFFFF, "limbs": ((entry >> 32) & 3) + 1}


# --------------------------------------------------------------------------
# Partition storage, used as a second derivation of the egress layout
# --------------------------------------------------------------------------

class Partition:
    """Banks of one partition with the mapping of the partition ports."""

    def __init__(self, index):
        self.index = index
        self.banks = [[0] * 128 for _ in range(BANKS)]

    @staticmethod
    def bank(pair, limb):
        return (pair + 2 * limb) % BANKS

    @staticmethod
    def address(slot, local_beat, limb):
        return 16 * slot + 4 * local_beat + limb

    def write(self, slot, limb, local_beat, residues):
        for pair in range(8):
            word = residues[2 * pair] | (residues[2 * pair + 1] << 32)
            self.banks[self.bank(pair, limb)][self.address(slot, local_beat, limb)] = word

    def read(self, slot, limbs, local_egress_beat):
        """Local egress beat e = 4m + q holds pairs 2q and 2q+1 of local beat m."""
        m, q = divmod(local_egress_beat, 4)
        beat = [0] * RESIDUES_PER_BEAT
        for half in range(2):
            pair = 2 * q + half
            for l in range(4):
                if l >= limbs:
                    continue
                word = self.banks[self.bank(pair, l)][self.address(slot, m, l)]
                beat[4 * (2 * half) + l] = word & MASK32
                beat[4 * (2 * half + 1) + l] = word >> 32
        return beat

    @staticmethod
    def global_beat(partition, local_egress_beat):
        m, q = divmod(local_egress_beat, 4)
        return 16 * m + 4 * partition + q


def partition_egress(tiles_by_limb, limbs, slot=0):
    """Egress beats of a digit derived through the four partitions."""
    partitions = [Partition(p) for p in range(PARTITIONS)]
    for limb, coefficients in tiles_by_limb.items():
        for k in range(TILE_BEATS):
            partitions[k % 4].write(slot, limb, k // 4, ingress_beat(coefficients, k))
    beats = [None] * EGRESS_BEATS
    for p in partitions:
        for e in range(16):
            beats[Partition.global_beat(p.index, e)] = p.read(slot, limbs, e)
    return beats


# --------------------------------------------------------------------------
# Block model
# --------------------------------------------------------------------------

class Slot:
    def __init__(self):
        self.free = True
        self.owner = None
        self.limbs = 0
        self.tag = 0
        self.accepted = set()
        self.data = {}
        self.claim_order = 0
        self.released = False
        self.inst = None


class Digit:
    """A released digit as it leaves the egress port."""

    def __init__(self, slot, owner, tag, limbs, data, inst):
        self.slot = slot
        self.owner = owner
        self.tag = tag
        self.limbs = limbs
        self.data = data
        self.inst = inst

    def beats(self):
        full = [self.data.get(l, [0] * COEFFICIENTS) for l in range(4)]
        return [egress_beat(full, self.limbs, j) for j in range(EGRESS_BEATS)]


class RobModel:
    def __init__(self):
        self.descriptor = [0] * 256
        self.schedule = [0] * 256
        self.bist_banks = 0
        self.bist_tables = 0
        self.core_reset()

    # reset
    def core_reset(self):
        self.enable = 0
        self.limb_range = 0
        self.staged_low = 0
        self.bist_busy = 0
        self.bist_done = 0
        self.bist_pass = 0
        self.bist_refused = 0
        self.bist_banks = 0
        self.bist_tables = 0
        self.slots = [Slot() for _ in range(SLOTS)]
        self.claims = 0
        self.release_queue = []
        self.egress = []
        self.discarded = 0

    # status
    def idle(self):
        return all(s.free for s in self.slots) and not self.release_queue

    def status(self):
        return (int(self.idle()) | (self.bist_busy << 1) | (self.bist_done << 2)
                | (self.bist_pass << 3) | (self.bist_refused << 4))

    def slots_register(self):
        claimed = sum(1 << i for i, s in enumerate(self.slots) if not s.free)
        released = sum(1 << i for i, s in enumerate(self.slots) if s.released)
        return claimed | (released << 8)

    # AHB-Lite
    def ahb(self, address, write, data=0, size=2):
        """One transfer; returns (response, read data)."""
        if size != 2 or address & 3:
            return ERROR, 0
        table = address >= DESCRIPTOR_BASE and address < TABLE_END
        if not table and address > REG_SLOTS:
            return ERROR, 0
        if table and self.bist_busy:
            return ERROR, 0
        if write:
            self._write(address, data & MASK32)
            return OKAY, 0
        return OKAY, self._read(address)

    def _read(self, address):
        if address == REG_ID:
            return ID_VALUE
        if address == REG_CONTROL:
            return self.enable
        if address == REG_STATUS:
            return self.status()
        if address == REG_ERROR:
            return self.limb_range
        if address == REG_BIST_CONTROL:
            return 0
        if address == REG_BIST_BANKS:
            return self.bist_banks
        if address == REG_BIST_TABLES:
            return self.bist_tables
        if address == REG_SLOTS:
            return self.slots_register()
        if address < SCHEDULE_BASE:
            return self.descriptor[(address - DESCRIPTOR_BASE) >> 2]
        entry = self.schedule[(address - SCHEDULE_BASE) >> 3]
        return (entry >> 32) & MASK32 if address & 4 else entry & MASK32

    def _write(self, address, data):
        if address == REG_CONTROL:
            if not self.bist_busy:
                self.enable = data & 1
            elif not data & 1:
                self.enable = 0
        elif address == REG_ERROR:
            if data & 1:
                self.limb_range = 0
        elif address == REG_BIST_CONTROL:
            if data & 1:
                self.bist_start()
        elif DESCRIPTOR_BASE <= address < SCHEDULE_BASE:
            self.descriptor[(address - DESCRIPTOR_BASE) >> 2] = data
        elif SCHEDULE_BASE <= address < TABLE_END:
            index = (address - SCHEDULE_BASE) >> 3
            if address & 4:
                self.schedule[index] = (data << 32) | self.staged_low
            else:
                self.staged_low = data

    # BIST, run to completion; every macro then holds zeros
    def bist_start(self, bank_fail=0, table_fail=0):
        if self.enable or not self.idle():
            self.bist_refused = 1
            return False
        self.descriptor = [0] * 256
        self.schedule = [0] * 256
        self.bist_banks = bank_fail & MASK32
        self.bist_tables = table_fail & 3
        self.bist_done = 1
        self.bist_pass = int(self.bist_banks == 0 and self.bist_tables == 0)
        return True

    # ingress
    def lookup(self, tag):
        desc = descriptor_fields(self.descriptor[tag & 0xFF])
        sched = schedule_fields(self.schedule[desc["digit"]])
        return desc, sched

    def tile(self, tag, coefficients, inst=None):
        """Offer one tile. Returns 'claimed', 'accepted', 'discarded' or 'stall'.

        A stalled tile is not taken. The caller reads out released digits
        and offers the same tile again.
        """
        desc, sched = self.lookup(tag)
        digit, slot_index, limb = desc["digit"], desc["slot"], desc["limb"]
        slot = self.slots[slot_index]
        # A tile joins the digit held on its slot only if its limb is below
        # the claim's limb count and not yet accepted; every other tile is
        # range-checked against its own lookup.
        if (not slot.free and slot.owner == digit and limb < slot.limbs
                and limb not in slot.accepted and not slot.released):
            outcome = "accepted"
        elif limb >= sched["limbs"]:
            self.limb_range = 1
            self.discarded += 1
            return "discarded"
        elif slot.free:
            slot.free = False
            slot.owner = digit
            slot.limbs = sched["limbs"]
            slot.tag = sched["tag"]
            slot.accepted = set()
            slot.data = {}
            slot.released = False
            slot.inst = inst
            self.claims += 1
            slot.claim_order = self.claims
            outcome = "claimed"
        else:
            return "stall"
        slot.accepted.add(limb)
        slot.data[limb] = list(coefficients)
        if len(slot.accepted) == slot.limbs:
            self._release_ready()
        return outcome

    def _release_ready(self):
        ready = [i for i, s in enumerate(self.slots)
                 if not s.free and not s.released and len(s.accepted) == s.limbs]
        ready.sort(key=lambda i: self.slots[i].claim_order)
        for i in ready:
            s = self.slots[i]
            s.released = True
            self.release_queue.append(i)

    def read_out(self):
        """Read out the oldest released slot, free it and return its digit."""
        index = self.release_queue.pop(0)
        s = self.slots[index]
        digit = Digit(index, s.owner, s.tag, s.limbs, dict(s.data), s.inst)
        s.free = True
        s.released = False
        self.egress.append(digit)
        return digit

    def offer(self, tag, coefficients, inst=None):
        """Offer a tile and resolve stalls by reading out released slots."""
        while True:
            outcome = self.tile(tag, coefficients, inst)
            if outcome != "stall":
                return outcome
            if not self.release_queue:
                raise Deadlock(f"tile tag {tag:#04x} waits on a slot that cannot be released")
            self.read_out()

    def drain(self):
        while self.release_queue:
            self.read_out()
        return self.egress
