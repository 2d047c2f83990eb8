#!/usr/bin/env python3
# =============================================================================
# generate.py : decoder test scenarios from the reference model
# =============================================================================
"""Receive scenarios and their expected deliveries, from the reference model.

A scenario is accepted only if every decoder size and timing variant delivers
the same packets as the reference, each at most once and with the right
contents.
"""

from __future__ import annotations

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model import fec_model as fm  # noqa: E402

HERE       = Path(__file__).resolve().parent
COMMAND    = "python3 tests/cases/generate.py"
BANK_SIZES = (4, 3, 2)

HOW_FORWARDED = 0
HOW_RECOVERED = 1
HOW_EITHER    = 2

VARIANTS = (
    dict(order="lifo"),
    dict(order="random", seed=1),
    dict(lag=1),
    dict(lag=2, early_claims=True),
    dict(lag=4, order="random", seed=2),
    dict(lag=8, early_claims=True, order="lifo"),
)


class ScenarioError(Exception):
    pass


# -----------------------------------------------------------------------------
# Packet names and link operations
# -----------------------------------------------------------------------------

class Names:
    """Identities of the packets of one sender epoch."""

    def __init__(self, epoch: int):
        self.epoch = epoch

    def data(self, group, slot, path):
        return (int(fm.Kind.DATA), self.epoch, group, slot, path)

    def row(self, group, slot):
        return (int(fm.Kind.ROW), self.epoch, group, slot, 0)

    def diagonal(self, group, diagonal):
        return (int(fm.Kind.DIAGONAL), self.epoch, group, diagonal, 0)


def encode(lengths, encoder):
    sent = []
    for length in lengths:
        for _ in range(length):
            sent += encoder.send()
        if length < fm.GROUP_SIZE:
            sent += encoder.close()
    return sent


def find(packets, ident):
    for index, packet in enumerate(packets):
        if packet.ident == ident:
            return index
    raise ScenarioError(f"no packet {ident}")


def drop(packets, *idents):
    doomed = {find(packets, ident) for ident in idents}
    return [packet for index, packet in enumerate(packets) if index not in doomed]


def move_after(packets, ident, anchor):
    packet = packets.pop(find(packets, ident))
    packets.insert(find(packets, anchor) + 1, packet)


def copy_after(packets, ident, anchor):
    packets.insert(find(packets, anchor) + 1, packets[find(packets, ident)])


def segments(packets):
    """Split a transmit sequence into runs of one group and epoch."""
    runs = []
    for packet in packets:
        if runs and (runs[-1][0].group, runs[-1][0].epoch) == (packet.group, packet.epoch):
            runs[-1].append(packet)
        else:
            runs.append([packet])
    return runs


def lane(packet):
    """Fabric path of a packet. Parity packets are spread over all eight."""
    if packet.kind == fm.Kind.DATA:
        return packet.path
    if packet.kind == fm.Kind.ROW:
        return packet.slot
    return (packet.slot + 3) % fm.PATHS


def skew(packets, delays):
    """Reorder each group by a fixed delay on each of the eight paths."""
    arrivals = []
    for run in segments(packets):
        order = sorted(range(len(run)), key=lambda index: index + delays[lane(run[index])])
        arrivals += [run[index] for index in order]
    return arrivals


# -----------------------------------------------------------------------------
# Scenarios
# -----------------------------------------------------------------------------

def single_loss():
    """One lost data packet in a row, repaired by the row parity."""
    names = Names(1)
    sent = encode([64, 64, 64], fm.Encoder(names.epoch))
    lost = [names.data(0, slot, (3 * slot + 1) % 8) for slot in range(8)]
    lost += [names.data(1, 0, 7), names.data(1, 2, 2), names.data(1, 5, 0),
             names.data(1, 7, 7)]

    # Row 0 of group 2 peels into a diagonal context still held by group 0
    lost += [names.data(2, 0, 5)]
    return sent, drop(sent, *lost)


def cascade():
    """Two or more losses in a row, repaired through the diagonals."""
    names = Names(2)
    sent = encode([64, 64, 64], fm.Encoder(names.epoch))

    # Three losses in row 2, so diagonal 3 is solved by a peel
    lost = [names.data(0, 2, 1), names.data(0, 2, 5), names.data(0, 2, 7)]

    # Chain of four: diagonal 5, row 3, diagonal 7, row 0
    lost += [names.data(1, 0, 0), names.data(1, 0, 1), names.data(1, 3, 4),
             names.data(1, 3, 6)]

    # Row 0 peels into diagonal 3 before any group 2 member of it arrived, two
    # groups after that context was left holding a recovered packet
    lost += [names.data(2, 0, 5), names.data(2, 7, 4)]
    return sent, drop(sent, *lost)


def parity_loss():
    """Lost parity packets, alone and together with data losses."""
    names = Names(3)
    sent = encode([64, 64, 64], fm.Encoder(names.epoch))
    lost = [names.row(0, 1), names.data(0, 1, 2),
            names.diagonal(0, 0), names.data(0, 5, 5),
            names.diagonal(0, 4), names.row(0, 6), names.diagonal(0, 2)]
    lost += [names.row(1, slot) for slot in range(8)]
    lost += [names.diagonal(1, diagonal) for diagonal in range(8)]

    # Both parities of (6,3) lost, so it cannot be rebuilt
    lost += [names.row(2, 6), names.diagonal(2, 3), names.data(2, 6, 3),
             names.data(2, 4, 4)]
    return sent, drop(sent, *lost)


def duplicates():
    """Duplicated packets and late copies of repaired ones."""
    names = Names(4)
    sent = encode([64, 64], fm.Encoder(names.epoch))
    packets = list(sent)

    # Plain duplicates of data and parity
    copy_after(packets, names.data(0, 0, 3), names.data(0, 0, 3))
    copy_after(packets, names.data(0, 1, 6), names.data(0, 4, 1))
    copy_after(packets, names.row(0, 2), names.data(0, 3, 0))
    copy_after(packets, names.data(1, 7, 7), names.diagonal(1, 0))
    copy_after(packets, names.data(1, 7, 7), names.diagonal(1, 0))
    copy_after(packets, names.diagonal(1, 0), names.diagonal(1, 0))

    # Lost, repaired, then a late copy
    copy_after(packets, names.data(0, 3, 1), names.data(0, 5, 0))
    packets = drop(packets, names.data(0, 3, 1))

    # Late original after its repair, in its own group and in the next
    move_after(packets, names.data(0, 4, 2), names.data(0, 5, 3))
    move_after(packets, names.data(0, 7, 1), names.data(1, 0, 0))
    move_after(packets, names.data(1, 2, 5), names.data(1, 6, 6))

    # Late copy of a repaired packet after group 1 has taken its diagonal
    # context at 2 and 3 banks. Row 2 still holds group 0 with the bit set.
    copy_after(packets, names.data(0, 2, 2), names.data(1, 0, 0))
    packets = drop(packets, names.data(0, 2, 2))
    return sent, packets


def reorder():
    """Packets of one group reordered by the skew of the paths."""
    names = Names(5)
    sent = encode([64, 64], fm.Encoder(names.epoch))
    kept = drop(sent,
                names.data(0, 1, 3), names.data(0, 4, 0), names.data(0, 6, 6),
                names.data(1, 0, 0), names.data(1, 3, 3), names.data(1, 3, 4),
                names.row(1, 5))
    return sent, skew(kept, [0, 9, 3, 14, 6, 1, 11, 4])


def short_groups():
    """Groups closed early at lengths 10 and 37 around full ones."""
    names = Names(6)
    sent = encode([10, 37, 64, 37, 10], fm.Encoder(names.epoch))

    # First group after reset, loss in its last slot
    lost = [names.data(0, 1, 1), names.data(0, 0, 3)]

    # Partial row 4 and diagonals that end at the length
    lost += [names.data(1, 4, 0), names.data(1, 4, 4), names.data(1, 2, 6)]
    lost += [names.data(2, 7, 7)]
    lost += [names.data(3, 0, 0), names.data(3, 1, 1), names.row(3, 4),
             names.data(3, 4, 2)]

    # Positions 10 to 63 of this record half still hold group 2 records
    lost += [names.data(4, 1, 0)]
    return sent, drop(sent, *lost)


def epoch_change():
    """Sender restart in mid-group with a new epoch, wrapping 15 to 0."""
    old = Names(15)
    new = Names(0)
    encoder = fm.Encoder(old.epoch)
    sent = encode([64], encoder)
    for _ in range(20):
        sent += encoder.send()
    encoder.restart(new.epoch)
    sent += encode([64, 12], encoder)

    arrivals = drop(sent, old.data(0, 2, 2), old.data(0, 5, 1), old.data(1, 1, 4),
                    old.data(1, 2, 1), new.data(0, 0, 0), new.data(0, 7, 7),
                    new.data(1, 1, 3))

    # Old epoch stragglers after the restart
    move_after(arrivals, old.data(1, 2, 3), new.data(0, 0, 5))
    move_after(arrivals, old.diagonal(0, 6), new.data(0, 0, 3))
    return sent, arrivals


def unrecoverable():
    """Too many losses in a group, some packets never delivered."""
    names = Names(7)
    sent = encode([64, 64, 64], fm.Encoder(names.epoch))

    # Rows 1 and 4 and diagonals 1 and 6 each miss two packets
    square = [names.data(0, 1, 0), names.data(0, 1, 3), names.data(0, 4, 3),
              names.data(0, 4, 6)]
    lost = square[1:] + [names.data(0, 6, 2)]
    lost += [names.data(1, 3, 1), names.data(1, 3, 2), names.diagonal(1, 2),
             names.diagonal(1, 1)]
    arrivals = drop(sent, *lost)

    # One of the square arrives after group 2 has taken its contexts
    move_after(arrivals, square[0], names.diagonal(2, 0))
    return sent, arrivals


def mixed():
    """Random losses, duplicates and skew over full and short groups."""
    generator = random.Random(20260101)
    sent = encode([64, 50, 64], fm.Encoder(9))
    arrivals = []
    for run in segments(sent):
        delays = [generator.randrange(12) for _ in range(fm.PATHS)]
        run = skew(run, delays)
        kept = [packet for packet in run if generator.random() >= 0.05]
        for index in reversed(range(len(kept))):
            if generator.random() < 0.03:
                target = min(len(kept), index + 1 + generator.randrange(12))
                kept.insert(target, kept[index])
        arrivals += kept
    return sent, arrivals


SCENARIOS = {
    "single_loss":   single_loss,
    "cascade":       cascade,
    "parity_loss":   parity_loss,
    "duplicates":    duplicates,
    "reorder":       reorder,
    "short_groups":  short_groups,
    "epoch_change":  epoch_change,
    "unrecoverable": unrecoverable,
    "mixed":         mixed,
}


# -----------------------------------------------------------------------------
# Expected deliveries
# -----------------------------------------------------------------------------

def run_decoder(arrivals, dec_banks, **settings):
    decoder = fm.Decoder(dec_banks, **settings)
    for packet in arrivals:
        decoder.receive(packet)
    decoder.finish()
    return decoder


def check_deliveries(name, decoder, sent_data):
    seen = {}
    for delivery in decoder.delivered:
        packet = delivery.packet
        ident = packet.ident
        if ident in seen:
            raise ScenarioError(f"{name}: {ident} delivered twice")
        if ident not in sent_data:
            raise ScenarioError(f"{name}: {ident} delivered but never sent")
        reference = fm.data_packet(packet.epoch, packet.group, packet.slot, packet.path)
        if packet.payload != reference.payload or packet.record != reference.record:
            raise ScenarioError(f"{name}: {ident} delivered with wrong contents")
        seen[ident] = packet.recovered
    return seen


def expected(name, sent, arrivals):
    """Reference deliveries with their form, after every decoder size and
    timing variant has been seen to agree."""
    sent_data = {packet.ident for packet in sent if packet.kind == fm.Kind.DATA}
    last_copy = {}
    for index, packet in enumerate(arrivals):
        if packet.kind == fm.Kind.DATA:
            last_copy[packet.ident] = index

    results = []
    for dec_banks in BANK_SIZES:
        reference = run_decoder(arrivals, dec_banks)
        forms = check_deliveries(name, reference, sent_data)

        # A recovered packet with a copy arriving at or after its peel may be
        # forwarded instead when the peel runs later
        entries = []
        for delivery in reference.delivered:
            packet = delivery.packet
            if not packet.recovered:
                how = HOW_FORWARDED
            elif last_copy.get(packet.ident, -1) >= delivery.arrival:
                how = HOW_EITHER
            else:
                how = HOW_RECOVERED
            entries.append((how, packet))

        # Timing variants
        for settings in VARIANTS:
            decoder = run_decoder(arrivals, dec_banks, **settings)
            variant = check_deliveries(name, decoder, sent_data)
            if variant.keys() != forms.keys():
                raise ScenarioError(f"{name}: delivered set changes with {settings}"
                                    f" at {dec_banks} banks")
            for how, packet in entries:
                if how != HOW_EITHER and variant[packet.ident] != (how == HOW_RECOVERED):
                    raise ScenarioError(f"{name}: form of {packet.ident} changes with"
                                        f" {settings} at {dec_banks} banks")
        results.append((entries, reference))

    # Decoder sizes
    entries, reference = results[0]
    listed = sorted((how, packet.ident) for how, packet in entries)
    for dec_banks, (other, _) in zip(BANK_SIZES[1:], results[1:]):
        if sorted((how, packet.ident) for how, packet in other) != listed:
            raise ScenarioError(f"{name}: deliveries differ at {dec_banks} banks")
    return entries, reference


# -----------------------------------------------------------------------------
# File formats
# -----------------------------------------------------------------------------

def packet_word(packet):
    return ((int(packet.kind) << 36) | (packet.group << 20) | (packet.slot << 16)
            | (packet.path << 12) | (packet.length << 4) | packet.epoch)


def expected_word(how, packet):
    return ((how << 28) | (packet.group << 12) | (packet.slot << 8)
            | (packet.path << 4) | packet.epoch)


def render(name):
    sent, arrivals = SCENARIOS[name]()
    entries, reference = expected(name, sent, arrivals)
    header = f"// Generated by {COMMAND} (scenario {name}"
    packets = [f"{header}), do not edit", f"{len(arrivals):010x}"]
    packets += [f"{packet_word(packet):010x}" for packet in arrivals]
    deliveries = [f"{header}), do not edit", f"{len(entries):08x}"]
    deliveries += [f"{expected_word(how, packet):08x}" for how, packet in entries]
    summary = {
        "packets":   len(arrivals),
        "delivered": len(entries),
        "recovered": sum(how == HOW_RECOVERED for how, _ in entries),
        "either":    sum(how == HOW_EITHER for how, _ in entries),
        "sent_data": sum(packet.kind == fm.Kind.DATA for packet in sent),
        "counters":  reference.counters,
    }
    return "\n".join(packets) + "\n", "\n".join(deliveries) + "\n", summary


def generate_all():
    """Text of every file, keyed by file name."""
    files = {}
    summaries = {}
    for name in SCENARIOS:
        packets, deliveries, summary = render(name)
        files[f"{name}.pkt.hex"] = packets
        files[f"{name}.exp.hex"] = deliveries
        summaries[name] = summary
    return files, summaries


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--check", action="store_true",
                        help="compare with the files on disk instead of writing")
    parser.add_argument("--out", type=Path, default=HERE)
    arguments = parser.parse_args()

    files, summaries = generate_all()
    for name, summary in summaries.items():
        print(f"{name:14s} {summary['packets']:4d} packets  {summary['delivered']:4d} delivered"
              f"  {summary['recovered']:3d} recovered  {summary['either']:2d} either")

    if arguments.check:
        stale = [file for file, text in files.items()
                 if not (arguments.out / file).is_file()
                 or (arguments.out / file).read_text() != text]
        for file in stale:
            print(f"differs: {file}")
        return 1 if stale else 0

    arguments.out.mkdir(parents=True, exist_ok=True)
    for file, text in files.items():
        (arguments.out / file).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
