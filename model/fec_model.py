# =============================================================================
# fec_model.py : packet-level reference model of the codec
# =============================================================================
"""Packet-level reference model of the Kongur-FEC encoder and decoder.

A packet is handled whole. Its payload is one integer of 32 beats of 1024 bits
(beat k from bit 1024k, word i of a beat from bit 32i of the beat) and its
record is a 64-bit integer. Test packets take their contents from the test data
functions below, which the testbench computes in the same way.

The model is sequential. It takes one event at a time in arrival order, and with
the default decoder settings every peel that an event makes possible, cascades
included, completes before the next arrival is decided. This is the reference
order. The other decoder settings hold peels back for a number of arrivals or
pick them in another order, so that a scenario can be shown to deliver the same
packets whatever the timing. The bank streams of an arrival are issued at once,
so the tracker's arrival busy flag is not modelled. The decoder idle timeout is
an explicit event (Decoder.tick), and so is the early close of an encoder group
(Encoder.close).
"""

from __future__ import annotations

import enum
import functools
import random
from collections import Counter
from dataclasses import dataclass, field
from typing import NamedTuple

# -----------------------------------------------------------------------------
# Code constants
# -----------------------------------------------------------------------------

PATHS       = 8
SLOTS       = 8
GROUP_SIZE  = 64
BEATS       = 32
BEAT_BITS   = 1024
WORD_BITS   = 32
WORDS       = BEAT_BITS // WORD_BITS
GROUP_MASK  = 0xFFFF
GROUP_HALF  = 0x8000
EPOCH_MASK  = 0xF
EPOCH_HALF  = 8
WORD_MASK   = 0xFFFFFFFF
BEAT_MASK   = (1 << BEAT_BITS) - 1
DEAD_AGE    = 4
MAX_AGE     = 7
QUIET_TICKS = 4

GOLDEN      = 0x9E3779B9
RECORD_HIGH = 0x5BD1E995
RECORD_LOW  = 0x1B873593


class Kind(enum.IntEnum):
    DATA     = 0
    ROW      = 1
    DIAGONAL = 2
    RESERVED = 3


class ModelError(Exception):
    """A state that the rules say cannot happen."""


# -----------------------------------------------------------------------------
# Test data functions
# -----------------------------------------------------------------------------

def lowbias32(value: int) -> int:
    value &= WORD_MASK
    value ^= value >> 16
    value = (value * 0x7FEB352D) & WORD_MASK
    value ^= value >> 15
    value = (value * 0x846CA68B) & WORD_MASK
    value ^= value >> 16
    return value


def packet_key(epoch: int, group: int, slot: int, path: int) -> int:
    return ((epoch << 28) ^ (group << 12) ^ (slot << 6) ^ (path << 3)) & WORD_MASK


def payload_word(key: int, beat: int, word: int) -> int:
    return lowbias32(key ^ (beat << 24) ^ ((word * GOLDEN) & WORD_MASK))


def beat_data(key: int, beat: int) -> int:
    value = 0
    for word in range(WORDS):
        value |= payload_word(key, beat, word) << (WORD_BITS * word)
    return value


@functools.lru_cache(maxsize=None)
def packet_payload(key: int) -> int:
    words = bytearray()
    for beat in range(BEATS):
        for word in range(WORDS):
            words += payload_word(key, beat, word).to_bytes(4, "little")
    return int.from_bytes(words, "little")


def payload_beat(payload: int, beat: int) -> int:
    return (payload >> (BEAT_BITS * beat)) & BEAT_MASK


def packet_record(key: int) -> int:
    return (lowbias32(key ^ RECORD_HIGH) << 32) | lowbias32(key ^ RECORD_LOW)


# -----------------------------------------------------------------------------
# Code geometry
# -----------------------------------------------------------------------------

def position(slot: int, path: int) -> int:
    return PATHS * slot + path


def diagonal_of(slot: int, path: int) -> int:
    return (slot - path) % SLOTS


def member_of(kind: Kind, index: int, path: int) -> tuple[int, int]:
    """Slot and path of the member on a path of row or diagonal `index`."""
    if kind == Kind.ROW:
        return index, path
    return (index + path) % SLOTS, path


def equation_members(kind: Kind, index: int) -> list[tuple[int, int]]:
    return [member_of(kind, index, path) for path in range(PATHS)]


def group_newer(first: int, second: int) -> bool:
    """True when group `first` is newer than `second` in serial arithmetic."""
    return 1 <= ((first - second) & GROUP_MASK) < GROUP_HALF


def epoch_newer(first: int, second: int) -> bool:
    return 1 <= ((first - second) & EPOCH_MASK) < EPOCH_HALF


def row_bank(group: int, dec_banks: int) -> int:
    return 2 * (group % ((dec_banks + 1) // 2))


def diagonal_bank(group: int, dec_banks: int) -> int:
    return 2 * (group % (dec_banks // 2)) + 1


def record_address(group: int, slot: int, path: int) -> int:
    return ((group & 1) << 6) | (slot << 3) | path


# -----------------------------------------------------------------------------
# Packets
# -----------------------------------------------------------------------------

@dataclass(frozen=True)
class Packet:
    kind: Kind
    group: int
    slot: int
    path: int = 0
    length: int = 0
    epoch: int = 0
    record: int = 0
    payload: int = field(default=0, repr=False)
    recovered: bool = False
    framing_error: bool = False

    @property
    def ident(self) -> tuple[int, int, int, int, int]:
        """Kind, epoch, group, slot (or equation index) and path."""
        return (int(self.kind), self.epoch, self.group, self.slot, self.path)


class Delivery(NamedTuple):
    arrival: int
    packet: Packet


def data_packet(epoch: int, group: int, slot: int, path: int) -> Packet:
    key = packet_key(epoch, group, slot, path)
    return Packet(Kind.DATA, group, slot, path, 0, epoch,
                  packet_record(key), packet_payload(key))


def parity_packet(kind: Kind, epoch: int, group: int, index: int,
                  length: int = GROUP_SIZE) -> Packet:
    record = 0
    payload = 0
    for slot, path in equation_members(kind, index):
        if position(slot, path) >= length:
            continue
        key = packet_key(epoch, group, slot, path)
        record ^= packet_record(key)
        payload ^= packet_payload(key)
    return Packet(kind, group, index, 0, length, epoch, record, payload)


# -----------------------------------------------------------------------------
# Encoder
# -----------------------------------------------------------------------------

class Encoder:
    """Transmit side. Each call returns the packets that leave on tx_out."""

    def __init__(self, epoch: int = 0):
        self.rows = [None] * SLOTS
        self.diagonals = [None] * SLOTS
        self.records: dict[int, tuple[int, int]] = {}
        self.counters: Counter = Counter()
        self.restart(epoch)

    def restart(self, epoch: int) -> None:
        """Core reset followed by a configuration with a new epoch."""

        # Sequence and open group are lost, storage keeps its contents
        self.epoch = epoch & EPOCH_MASK
        self.group = 0
        self.count = 0
        self.diagonals_sent = 0

    def send(self) -> list[Packet]:
        """One data packet with the test contents of its sequence number."""
        slot, path = divmod(self.count, PATHS)
        key = packet_key(self.epoch, self.group, slot, path)
        payload = packet_payload(key)
        record = packet_record(key)

        # Accumulate into E0 and E1
        diagonal = diagonal_of(slot, path)
        if path == 0:
            self.rows[slot] = payload
        else:
            self.rows[slot] ^= payload
        if slot == 0:
            self.diagonals[diagonal] = payload
        else:
            self.diagonals[diagonal] ^= payload
        self.records[record_address(self.group, slot, path)] = (self.group, record)
        self.count += 1
        self.counters["TX_DATA"] += 1
        sent = [Packet(Kind.DATA, self.group, slot, path, 0, self.epoch,
                       record, payload)]

        # Completed equations
        if path == PATHS - 1:
            sent.append(self._readout(Kind.ROW, slot, GROUP_SIZE))
        if slot == SLOTS - 1:
            sent.append(self._readout(Kind.DIAGONAL, (SLOTS - 1 - path) % SLOTS,
                                      GROUP_SIZE))
        if self.count == GROUP_SIZE:
            self._next_group()
        return sent

    def close(self) -> list[Packet]:
        """Early close of the open group by the idle timeout or a flush."""
        length = self.count
        if length == 0:
            return []
        sent = []
        if length % PATHS:
            sent.append(self._readout(Kind.ROW, length // PATHS, length))
        for diagonal in range(SLOTS):
            if self.diagonals_sent >> diagonal & 1:
                continue
            if (SLOTS - diagonal) % SLOTS < length:
                sent.append(self._readout(Kind.DIAGONAL, diagonal, length))
        self._next_group()
        return sent

    def _readout(self, kind: Kind, index: int, length: int) -> Packet:
        record = 0
        for slot, path in equation_members(kind, index):
            if position(slot, path) >= self.count:
                continue
            group, value = self.records[record_address(self.group, slot, path)]
            if group != self.group:
                raise ModelError(f"encoder read a stale record at {slot}.{path}")
            record ^= value
        if kind == Kind.ROW:
            payload = self.rows[index]
        else:
            payload = self.diagonals[index]
            self.diagonals_sent |= 1 << index
        self.counters["TX_PARITY"] += 1
        return Packet(kind, self.group, index, 0, length, self.epoch, record, payload)

    def _next_group(self) -> None:
        self.group = (self.group + 1) & GROUP_MASK
        self.count = 0
        self.diagonals_sent = 0


# -----------------------------------------------------------------------------
# Decoder tracker entry
# -----------------------------------------------------------------------------

class State(enum.Enum):
    EMPTY    = "empty"
    OPEN     = "open"
    SOLVABLE = "solvable"
    PEELING  = "peeling"
    DEAD     = "dead"


class PeelMode(enum.Enum):
    XOR   = "xor"
    WRITE = "write"
    NONE  = "none"


@dataclass(eq=False)
class Context:
    bank: int
    index: int
    tag: int = 0
    state: State = State.EMPTY
    members: int = 0
    parity_seen: bool = False
    length: int = GROUP_SIZE
    parity_record: int = 0
    age: int = 0
    claim: int = 0
    peel_target: bool = False
    lock: bool = False
    mode: PeelMode = PeelMode.NONE
    partner: Context | None = field(default=None, repr=False)
    content: int | None = field(default=None, repr=False)

    @property
    def kind(self) -> Kind:
        return Kind.ROW if self.bank % 2 == 0 else Kind.DIAGONAL

    @property
    def protected(self) -> bool:
        return (self.state in (State.SOLVABLE, State.PEELING)
                or self.peel_target or self.lock)

    def holds(self, group: int) -> bool:
        return self.state != State.EMPTY and self.tag == group

    def holds_newer(self, group: int) -> bool:
        return self.state != State.EMPTY and group_newer(self.tag, group)

    def member(self, path: int) -> tuple[int, int]:
        return member_of(self.kind, self.index, path)

    def present(self, path: int) -> bool:
        return bool(self.members >> path & 1) or position(*self.member(path)) >= self.length

    def missing(self) -> list[int]:
        return [path for path in range(PATHS) if not self.present(path)]


# -----------------------------------------------------------------------------
# Decoder
# -----------------------------------------------------------------------------

class Decoder:
    """Receive side. Feed arrivals with receive() and call finish() at the end.

    dec_banks    decoder banks, 2 to 4
    lag          number of further arrivals that may be decided before the
                 peels that an arrival made possible are run (0 = reference)
    early_claims claim solvable equations after every arrival even when lag
                 holds their peels back
    order        "fifo", "lifo" or "random": which queued peel runs next, and
                 for "random" also the scan order of the claim step
    """

    def __init__(self, dec_banks: int = 4, lag: int = 0, early_claims: bool = False,
                 order: str = "fifo", seed: int = 0):
        if not 2 <= dec_banks <= 4:
            raise ValueError("dec_banks must be 2, 3 or 4")
        if order not in ("fifo", "lifo", "random"):
            raise ValueError(f"unknown peel order {order}")
        self.dec_banks = dec_banks
        self.lag = lag
        self.early_claims = early_claims
        self.order = order
        self.random = random.Random(seed)
        self.contexts = [Context(bank, index)
                         for bank in range(dec_banks) for index in range(SLOTS)]
        self.records: dict[int, tuple[int, int]] = {}
        self.queue: list[Context] = []
        self.epoch = 0
        self.epoch_valid = False
        self.epoch_age = 0
        self.counters: Counter = Counter()
        self.delivered: list[Delivery] = []
        self.arrivals = 0
        self.deferred = 0

    # ---- context lookup

    def row_context(self, group: int, slot: int) -> Context:
        return self.contexts[SLOTS * row_bank(group, self.dec_banks) + slot]

    def diagonal_context(self, group: int, diagonal: int) -> Context:
        return self.contexts[SLOTS * diagonal_bank(group, self.dec_banks) + diagonal]

    def equation_context(self, kind: Kind, group: int, index: int) -> Context:
        if kind == Kind.ROW:
            return self.row_context(group, index)
        return self.diagonal_context(group, index)

    # ---- events

    def receive(self, packet: Packet) -> list[Delivery]:
        first = len(self.delivered)
        if packet.kind == Kind.RESERVED:
            self.counters["RX_FRAME_ERR"] += 1
            self.arrivals += 1
            return []
        if packet.kind == Kind.DATA:
            self.counters["RX_DATA"] += 1
        else:
            self.counters["RX_PARITY"] += 1
        if packet.framing_error:
            self.counters["RX_FRAME_ERR"] += 1

        # Decision, after any peel that it must wait for
        while not self._arrive(packet):
            if not self._step():
                raise ModelError(f"arrival {packet.ident} waits and no peel can run")

        # Cascades
        self.deferred += 1
        if self.deferred > self.lag:
            self._run_all()
            self.deferred = 0
        elif self.early_claims:
            self._claim_all()
        self.arrivals += 1
        return self.delivered[first:]

    def finish(self) -> list[Delivery]:
        first = len(self.delivered)
        self._run_all()
        self.deferred = 0
        return self.delivered[first:]

    def tick(self) -> None:
        """One tick of the idle timeout prescaler."""
        if self.epoch_valid:
            self.epoch_age = min(self.epoch_age + 1, QUIET_TICKS)
        for context in self.contexts:
            if context.state == State.EMPTY:
                continue
            context.age = min(context.age + 1, MAX_AGE)
            if context.protected:
                continue
            if context.state == State.OPEN and context.age >= DEAD_AGE:
                self._count_abandon(context)
                context.state = State.DEAD
            elif context.state == State.DEAD and context.age == MAX_AGE:
                context.state = State.EMPTY

    # ---- arrival decision

    def _arrive(self, packet: Packet) -> bool:
        """Decide one arrival. False when it must wait for a peel."""

        # Epoch. Once the current epoch has been quiet for QUIET_TICKS ticks
        # any other epoch is taken as newer, because a sender reset in both
        # domains starts again at epoch 1.
        if not self.epoch_valid:
            self.epoch = packet.epoch
            self.epoch_valid = True
        elif packet.epoch != self.epoch:
            quiet = self.epoch_age >= QUIET_TICKS
            if not quiet and not epoch_newer(packet.epoch, self.epoch):
                self.counters["RX_STALE"] += 1
                if packet.kind == Kind.DATA:
                    self._deliver(packet)
                return True
            self._run_all()
            for context in self.contexts:
                context.state = State.EMPTY
            self.epoch = packet.epoch
        self.epoch_age = 0

        if packet.kind == Kind.DATA:
            return self._arrive_data(packet)
        return self._arrive_parity(packet)

    def _arrive_data(self, packet: Packet) -> bool:
        group, slot, path = packet.group, packet.slot, packet.path
        targets = (self.row_context(group, slot),
                   self.diagonal_context(group, diagonal_of(slot, path)))

        # Duplicate, checked ahead of the newer group so that a late copy
        # is still dropped after one of its contexts has moved on
        if any(context.holds(group) and context.members >> path & 1
               for context in targets):
            self.counters["RX_DUPLICATE"] += 1
            return True

        # Stale: a context already holds a newer group. The packet is
        # accumulated nowhere, and every other context becomes DEAD for its
        # group with the bit set, so that nothing rebuilds or passes it again.
        if any(context.holds_newer(group) for context in targets):
            if any(context.protected and not context.holds_newer(group)
                   for context in targets):
                return False
            for context in targets:
                if context.holds_newer(group):
                    continue
                if not context.holds(group):
                    self._abandon(context)
                    self._retag(context, group, 0, False, GROUP_SIZE, 0)
                    context.content = None
                context.state = State.DEAD
                context.members |= 1 << path
            self.counters["RX_STALE"] += 1
            self._deliver(packet)
            return True

        # Wait for a peel or a fill
        if any(context.lock or (context.protected and not context.holds(group))
               for context in targets):
            return False

        # Accumulate
        for context in targets:
            if context.holds(group):
                if context.state == State.OPEN and packet.framing_error:
                    context.state = State.DEAD
                elif context.state == State.OPEN:
                    context.content ^= packet.payload
                elif context.state != State.DEAD:
                    raise ModelError(f"data {packet.ident} into a {context.state.value} context")
                context.members |= 1 << path
            else:
                self._abandon(context)
                self._retag(context, group, 1 << path, False, GROUP_SIZE, 0)
                context.content = packet.payload
                if packet.framing_error:
                    context.state = State.DEAD

        # Forward and keep the record
        self.records[record_address(group, slot, path)] = (group, packet.record)
        self._touch(group)
        self._deliver(packet)
        return True

    def _arrive_parity(self, packet: Packet) -> bool:
        group = packet.group
        context = self.equation_context(packet.kind, group, packet.slot)
        if context.holds_newer(group):
            self.counters["RX_STALE"] += 1
            return True
        if context.holds(group) and context.parity_seen:
            self.counters["RX_DUPLICATE"] += 1
            return True
        if context.holds(group) and context.state == State.DEAD:
            return True
        if context.lock or (context.protected and not context.holds(group)):
            return False

        # Bad length poisons the equation
        if not 1 <= packet.length <= GROUP_SIZE:
            self.counters["RX_FRAME_ERR"] += 1
            if not context.holds(group):
                self._abandon(context)
                self._retag(context, group, 0, False, GROUP_SIZE, 0)
            context.state = State.DEAD
            return True

        # Accumulate
        if context.holds(group):
            if context.state != State.OPEN:
                raise ModelError(f"parity {packet.ident} into a {context.state.value} context")
            context.content ^= packet.payload
            context.parity_seen = True
            context.length = packet.length
            context.parity_record = packet.record
        else:
            self._abandon(context)
            self._retag(context, group, 0, True, packet.length, packet.record)
            context.content = packet.payload
        self._touch(group)
        return True

    # ---- tracker steps

    def _retag(self, context: Context, group: int, members: int, parity_seen: bool,
               length: int, record: int) -> None:
        context.tag = group
        context.state = State.OPEN
        context.members = members
        context.parity_seen = parity_seen
        context.length = length
        context.parity_record = record
        context.age = 0
        context.claim = 0

    def _count_abandon(self, context: Context) -> None:
        if context.state == State.OPEN and context.parity_seen and context.missing():
            self.counters["RX_UNRECOVERED"] += 1

    def _abandon(self, context: Context) -> None:
        if context.protected:
            raise ModelError(f"protected context {context.bank}.{context.index} abandoned")
        self._count_abandon(context)

    def _touch(self, group: int) -> None:
        for context in self.contexts:
            if context.holds(group):
                context.age = 0

    def _deliver(self, packet: Packet) -> None:
        self.delivered.append(Delivery(self.arrivals, packet))

    # ---- claims and peels

    def _claim_all(self) -> None:
        contexts = list(self.contexts)
        if self.order == "random":
            self.random.shuffle(contexts)
        claimed = True
        while claimed:
            claimed = False
            for context in contexts:
                claimed |= self._claim(context)

    def _claim(self, context: Context) -> bool:
        """Turn one equation SOLVABLE if the rules allow it now."""
        if context.state != State.OPEN or not context.parity_seen:
            return False
        if context.peel_target or context.lock:
            return False
        missing = context.missing()
        if len(missing) != 1:
            return False
        group = context.tag
        path = missing[0]
        slot, _ = context.member(path)
        if context.kind == Kind.ROW:
            other = self.diagonal_context(group, diagonal_of(slot, path))
        else:
            other = self.row_context(group, slot)

        # Other equation of the lost packet. A second claim into a context
        # that is already a peel target waits, because the first peel to
        # finish would clear the flag while the other is still queued.
        if other.holds(group):
            if other.lock or other.peel_target:
                return False
            if other.state == State.OPEN:
                mode = PeelMode.XOR
                other.peel_target = True
            elif other.state == State.DEAD:
                mode = PeelMode.NONE
            else:
                raise ModelError(f"lost packet {group}.{slot}.{path} claimed twice")
            other.members |= 1 << path
        elif other.holds_newer(group):
            mode = PeelMode.NONE
        elif other.protected:
            return False
        else:
            self._abandon(other)
            self._retag(other, group, 1 << path, False, GROUP_SIZE, 0)
            other.lock = True
            other.peel_target = True
            mode = PeelMode.WRITE

        context.state = State.SOLVABLE
        context.claim = path
        context.members |= 1 << path
        context.mode = mode
        context.partner = other
        self.queue.append(context)
        return True

    def _step(self) -> bool:
        """Claim what can be claimed, then run one peel. False when idle."""
        self._claim_all()
        if not self.queue:
            return False
        if self.order == "fifo":
            context = self.queue.pop(0)
        elif self.order == "lifo":
            context = self.queue.pop()
        else:
            context = self.queue.pop(self.random.randrange(len(self.queue)))
        self._peel(context)
        return True

    def _run_all(self) -> None:
        while self._step():
            pass

    def _peel(self, context: Context) -> None:
        context.state = State.PEELING
        group = context.tag
        slot, path = context.member(context.claim)

        # Record phase
        record = context.parity_record
        for member in range(PATHS):
            if member == context.claim or not context.members >> member & 1:
                continue
            record ^= self._read_record(group, *context.member(member))
        self.records[record_address(group, slot, path)] = (group, record)

        # Data phase
        other = context.partner
        if context.mode == PeelMode.XOR:
            other.content ^= context.content
        elif context.mode == PeelMode.WRITE:
            other.content = context.content
        if context.mode != PeelMode.NONE:
            other.peel_target = False
            other.lock = False
        self.counters["RX_RECOVERED"] += 1
        self._deliver(Packet(Kind.DATA, group, slot, path, 0, self.epoch, record,
                             context.content, recovered=True))

        context.state = State.OPEN
        context.partner = None
        context.mode = PeelMode.NONE

    def _read_record(self, group: int, slot: int, path: int) -> int:
        entry = self.records.get(record_address(group, slot, path))
        if entry is None or entry[0] != group:
            raise ModelError(f"record of {group}.{slot}.{path} read before it was written")
        return entry[1]
