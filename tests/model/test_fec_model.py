# =============================================================================
# test_fec_model.py : code properties and reference model behaviour
# =============================================================================

import dataclasses
import importlib.util
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import fec_model as fm  # noqa: E402

EPOCH = 3


def load_generator():
    spec = importlib.util.spec_from_file_location("generate", ROOT / "tests/cases/generate.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def encode(lengths, epoch=EPOCH):
    encoder = fm.Encoder(epoch)
    sent = []
    for length in lengths:
        for _ in range(length):
            sent += encoder.send()
        if length < fm.GROUP_SIZE:
            sent += encoder.close()
    return sent


def decode(arrivals, **settings):
    decoder = fm.Decoder(**settings)
    for packet in arrivals:
        decoder.receive(packet)
    decoder.finish()
    return decoder


def data_ident(group, slot, path, epoch=EPOCH):
    return (int(fm.Kind.DATA), epoch, group, slot, path)


def parity_ident(kind, group, index, epoch=EPOCH):
    return (int(kind), epoch, group, index, 0)


def without(packets, *idents):
    return [packet for packet in packets if packet.ident not in idents]


def check_contents(decoder):
    """Every delivery equals the packet that was sent, each at most once."""
    seen = set()
    for delivery in decoder.delivered:
        packet = delivery.packet
        reference = fm.data_packet(packet.epoch, packet.group, packet.slot, packet.path)
        assert packet.payload == reference.payload, packet.ident
        assert packet.record == reference.record, packet.ident
        assert packet.ident not in seen, packet.ident
        seen.add(packet.ident)
    return seen


def recovered(decoder):
    return [delivery.packet.ident for delivery in decoder.delivered
            if delivery.packet.recovered]


# -----------------------------------------------------------------------------
# Code properties
# -----------------------------------------------------------------------------

def test_every_packet_in_one_row_and_one_diagonal():
    for slot in range(fm.SLOTS):
        for path in range(fm.PATHS):
            rows = [index for index in range(fm.SLOTS)
                    if (slot, path) in fm.equation_members(fm.Kind.ROW, index)]
            diagonals = [index for index in range(fm.SLOTS)
                         if (slot, path) in fm.equation_members(fm.Kind.DIAGONAL, index)]
            assert rows == [slot]
            assert diagonals == [fm.diagonal_of(slot, path)]


def test_row_meets_diagonal_in_one_packet():
    for row in range(fm.SLOTS):
        for diagonal in range(fm.SLOTS):
            common = (set(fm.equation_members(fm.Kind.ROW, row))
                      & set(fm.equation_members(fm.Kind.DIAGONAL, diagonal)))
            assert len(common) == 1


def test_row_and_diagonal_banks_differ():
    for dec_banks in (2, 3, 4):
        for group in range(8):
            row = fm.row_bank(group, dec_banks)
            diagonal = fm.diagonal_bank(group, dec_banks)
            assert row % 2 == 0 and diagonal % 2 == 1
            assert row < dec_banks and diagonal < dec_banks
    assert [fm.row_bank(group, 4) for group in range(4)] == [0, 2, 0, 2]
    assert [fm.diagonal_bank(group, 3) for group in range(4)] == [1, 1, 1, 1]


# -----------------------------------------------------------------------------
# Test data functions
# -----------------------------------------------------------------------------

def test_lowbias32_fixed_values():
    assert fm.lowbias32(0x00000000) == 0x00000000
    assert fm.lowbias32(0x00000001) == 0x688990C0
    assert fm.lowbias32(0x12345678) == 0xF5E71C96
    assert fm.lowbias32(0xFFFFFFFF) == 0x6768824A
    assert fm.lowbias32(0x9E3779B9) == 0x01FCE552


def test_packet_contents_fixed_values():
    assert fm.packet_key(15, 0xABCD, 7, 5) == 0xFABCD1E8
    key = fm.packet_key(1, 2, 3, 4)
    assert key == 0x100020E0
    payload = fm.packet_payload(key)
    assert fm.payload_beat(payload, 0) & fm.WORD_MASK == 0x24E2D24D
    assert fm.payload_beat(payload, 0) >> 992 == 0x0568B9BF
    assert fm.payload_beat(payload, 31) & fm.WORD_MASK == 0xDD5F003E
    assert fm.payload_beat(payload, 17) >> 288 & fm.WORD_MASK == 0x0B432CFB
    assert fm.beat_data(key, 17) == fm.payload_beat(payload, 17)
    assert fm.packet_record(key) == 0xFA8943282A95B97A
    assert fm.packet_record(fm.packet_key(15, 0xABCD, 7, 5)) == 0xC6A1CE2991D34837


def test_parity_fixed_values():
    row = fm.parity_packet(fm.Kind.ROW, 1, 2, 3)
    assert row.record == 0x7E44D4A72572A010
    assert row.payload & fm.WORD_MASK == 0xAAC0D817
    diagonal = fm.parity_packet(fm.Kind.DIAGONAL, 1, 2, 5, length=37)
    assert diagonal.record == 0xB50330CBFD8668A6
    assert fm.payload_beat(diagonal.payload, 5) >> 96 & fm.WORD_MASK == 0x360DA154


# -----------------------------------------------------------------------------
# Encoder
# -----------------------------------------------------------------------------

@pytest.mark.parametrize("length", [1, 10, 37, 63, 64])
def test_encoder_parities(length):
    sent = encode([length, 64])
    first = [packet for packet in sent if packet.group == 0]
    parities = [packet for packet in first if packet.kind != fm.Kind.DATA]

    # Every parity of group 0 leaves before group 1 starts
    assert sent[:len(first)] == first
    assert sum(packet.kind == fm.Kind.DATA for packet in first) == length

    # Contents are the masked XOR of the members
    for packet in parities:
        expected = fm.parity_packet(packet.kind, EPOCH, 0, packet.slot, packet.length)
        assert packet.payload == expected.payload
        assert packet.record == expected.record

    # Every equation with a member below the length is sent exactly once
    wanted = {(kind, index) for kind in (fm.Kind.ROW, fm.Kind.DIAGONAL)
              for index in range(fm.SLOTS)
              if any(fm.position(*member) < length
                     for member in fm.equation_members(kind, index))}
    assert sorted((packet.kind, packet.slot) for packet in parities) == sorted(wanted)

    # Equations completed before the close say 64, the rest the length
    for packet in parities:
        complete = all(fm.position(*member) < length
                       for member in fm.equation_members(packet.kind, packet.slot))
        assert packet.length == (64 if complete else length)


# -----------------------------------------------------------------------------
# Decoder
# -----------------------------------------------------------------------------

def test_lossless_stream_forwards_everything():
    sent = encode([64, 64])
    decoder = decode(sent)
    assert check_contents(decoder) == {packet.ident for packet in sent
                                       if packet.kind == fm.Kind.DATA}
    assert recovered(decoder) == []
    assert decoder.counters["RX_PARITY"] == 32


@pytest.mark.parametrize("lost_position", range(fm.GROUP_SIZE))
def test_any_single_loss_is_recovered(lost_position):
    slot, path = divmod(lost_position, fm.PATHS)
    sent = encode([64, 64])
    decoder = decode(without(sent, data_ident(0, slot, path)))
    assert len(check_contents(decoder)) == 128
    assert recovered(decoder) == [data_ident(0, slot, path)]


def test_cascade_through_rows_and_diagonals():
    chain = [data_ident(1, 3, 6), data_ident(1, 3, 4), data_ident(1, 0, 1),
             data_ident(1, 0, 0)]
    sent = encode([64, 64])
    decoder = decode(without(sent, *chain))
    assert len(check_contents(decoder)) == 128
    assert recovered(decoder) == chain
    arrivals = {delivery.arrival for delivery in decoder.delivered
                if delivery.packet.recovered}
    assert len(arrivals) == 1


def test_two_claims_into_one_row_with_late_peels():
    lost = [data_ident(0, 2, 1), data_ident(0, 2, 5), data_ident(0, 2, 7)]
    sent = encode([64])
    for settings in ({}, {"lag": 8, "early_claims": True, "order": "lifo"}):
        decoder = decode(without(sent, *lost), **settings)
        assert len(check_contents(decoder)) == 64
        assert sorted(recovered(decoder)) == sorted(lost)


@pytest.mark.parametrize("length", [10, 37])
def test_short_group_masks_missing_positions(length):
    last = divmod(length - 1, fm.PATHS)

    # Group 2 shares its record half with the full group 0
    sent = encode([64, 64, length])
    decoder = decode(without(sent, data_ident(2, *last)))
    assert len(check_contents(decoder)) == 128 + length
    assert recovered(decoder) == [data_ident(2, *last)]


def test_peel_into_context_of_an_older_group():
    sent = encode([64, 64, 64])
    lost = [data_ident(0, 2, 1), data_ident(0, 2, 5), data_ident(0, 2, 7),
            data_ident(2, 0, 5), data_ident(2, 7, 4)]
    decoder = decode(without(sent, *lost))
    assert len(check_contents(decoder)) == 192
    assert sorted(recovered(decoder)) == sorted(lost)


def test_duplicates_are_dropped():
    sent = encode([64])
    copy = next(packet for packet in sent if packet.ident == data_ident(0, 4, 4))
    parity = next(packet for packet in sent if packet.ident == parity_ident(fm.Kind.ROW, 0, 4))
    decoder = decode(sent + [copy, parity, copy])
    assert len(check_contents(decoder)) == 64
    assert decoder.counters["RX_DUPLICATE"] == 3


SQUARE = [data_ident(0, 1, 0), data_ident(0, 1, 3), data_ident(0, 4, 3),
          data_ident(0, 4, 6)]


@pytest.mark.parametrize("dec_banks", [2, 3])
def test_late_copy_is_dropped_after_its_diagonal_moved_on(dec_banks):
    sent = encode([64, 64])
    lost = data_ident(0, 2, 2)
    kept = data_ident(0, 3, 3)
    copies = [next(packet for packet in sent if packet.ident == ident)
              for ident in (kept, lost)]
    split = next(index for index, packet in enumerate(sent)
                 if packet.ident == data_ident(1, 0, 0)) + 1

    # Diagonal 0 now holds group 1 and rows 2 and 3 still hold group 0
    decoder = fm.Decoder(dec_banks)
    for packet in without(sent[:split], lost):
        decoder.receive(packet)
    assert decoder.diagonal_context(0, 0).holds_newer(0)
    assert decoder.row_context(0, 2).holds(0)
    assert decoder.row_context(0, 3).holds(0)

    for packet in copies + sent[split:]:
        decoder.receive(packet)
    decoder.finish()
    assert len(check_contents(decoder)) == 128
    assert recovered(decoder) == [lost]
    assert decoder.counters["RX_DUPLICATE"] == 2
    assert decoder.counters["RX_STALE"] == 0


@pytest.mark.parametrize("dec_banks, ahead", [(2, 1), (3, 2), (4, 2)])
def test_stale_packet_is_never_rebuilt(dec_banks, ahead):
    sent = encode([64] * (ahead + 1))
    late = data_ident(0, 0, 4)
    opener = data_ident(ahead, 0, 0)
    late_packet = next(packet for packet in sent if packet.ident == late)
    diagonal = [packet for packet in sent if packet.group == 0
                and (packet.ident != late)
                and ((packet.kind == fm.Kind.DATA and fm.diagonal_of(packet.slot, packet.path) == 4)
                     or (packet.kind == fm.Kind.DIAGONAL and packet.slot == 4))]

    # Row 0 moves on to a newer group before the late packet and the rest of
    # its diagonal arrive
    decoder = fm.Decoder(dec_banks)
    decoder.receive(next(packet for packet in sent if packet.ident == opener))
    decoder.receive(late_packet)
    for packet in diagonal:
        decoder.receive(packet)
    decoder.finish()
    delivered = check_contents(decoder)
    assert [ident for ident in delivered if ident == late] == [late]
    assert recovered(decoder) == []
    assert decoder.counters["RX_STALE"] == 1


def test_packet_of_an_older_group_is_forwarded_only():
    sent = encode([64, 64, 64])
    late = SQUARE[0]
    arrivals = without(sent, *SQUARE) + [next(packet for packet in sent if packet.ident == late)]
    decoder = decode(arrivals)
    assert len(check_contents(decoder)) == 189
    assert decoder.counters["RX_STALE"] == 1
    assert decoder.delivered[-1].packet.ident == late
    assert not decoder.delivered[-1].packet.recovered


def test_too_many_losses_are_not_delivered():
    sent = encode([64, 64, 64])
    decoder = decode(without(sent, *SQUARE))
    delivered = check_contents(decoder)
    assert len(delivered) == 188
    assert not delivered & set(SQUARE)

    # Group 2 evicts rows 1 and 4 and diagonals 1 and 6
    assert decoder.counters["RX_UNRECOVERED"] == 4


def test_epoch_change_empties_the_window():
    encoder = fm.Encoder(7)
    sent = []
    for _ in range(70):
        sent += encoder.send()
    encoder.restart(8)
    restarted = []
    for _ in range(64):
        restarted += encoder.send()
    straggler = sent.pop(next(index for index, packet in enumerate(sent)
                              if packet.ident == data_ident(1, 0, 2, epoch=7)))
    lost = data_ident(0, 3, 3, epoch=8)
    arrivals = sent + restarted[:5] + [straggler] + without(restarted[5:], lost)
    decoder = decode(arrivals)
    assert len(check_contents(decoder)) == 70 + 64
    assert recovered(decoder) == [lost]
    assert decoder.counters["RX_STALE"] == 1
    assert decoder.epoch == 8


def restart_after_quiet(ticks, refresh_after=None):
    """Epoch 5 stream, ticks, then a sender reset in both domains (epoch 1).
    A copy of an epoch 5 packet can arrive after `refresh_after` ticks."""
    old = encode([64, 20], epoch=5)
    new = encode([64], epoch=1)
    lost = data_ident(0, 6, 1, epoch=1)
    decoder = fm.Decoder()
    for packet in old:
        decoder.receive(packet)
    for count in range(ticks):
        if count == refresh_after:
            decoder.receive(old[-1])
        decoder.tick()
    for packet in without(new, lost):
        decoder.receive(packet)
    decoder.finish()
    return decoder, lost


def test_epoch_goes_back_after_quiet_ticks():
    decoder, lost = restart_after_quiet(fm.QUIET_TICKS)
    assert len(check_contents(decoder)) == 84 + 64
    assert recovered(decoder) == [lost]
    assert decoder.epoch == 1
    assert decoder.counters["RX_STALE"] == 0


@pytest.mark.parametrize("ticks, refresh_after", [(0, None), (fm.QUIET_TICKS - 1, None),
                                                  (fm.QUIET_TICKS + 2, 3)])
def test_older_epoch_is_stale_while_the_current_one_is_heard(ticks, refresh_after):
    decoder, lost = restart_after_quiet(ticks, refresh_after)
    delivered = check_contents(decoder)
    assert len(delivered) == 84 + 63
    assert lost not in delivered
    assert recovered(decoder) == []
    assert decoder.epoch == 5
    assert decoder.counters["RX_STALE"] == 63 + 16


def test_framing_errors_poison_equations():
    sent = encode([64])
    arrivals = []
    for packet in sent:
        if packet.ident == parity_ident(fm.Kind.ROW, 0, 3):
            packet = dataclasses.replace(packet, length=0)
        elif packet.ident == data_ident(0, 5, 2):
            packet = dataclasses.replace(packet, framing_error=True)
        arrivals.append(packet)
    arrivals.insert(10, fm.Packet(fm.Kind.RESERVED, 0, 0, epoch=EPOCH))

    # Only the poisoned row 3 could rebuild (3,1)
    lost = [data_ident(0, 3, 1), parity_ident(fm.Kind.DIAGONAL, 0, 2)]
    decoder = decode(without(arrivals, *lost))
    delivered = check_contents(decoder)
    assert len(delivered) == 63
    assert data_ident(0, 3, 1) not in delivered
    assert data_ident(0, 5, 2) in delivered
    assert decoder.counters["RX_FRAME_ERR"] == 3
    assert decoder.row_context(0, 3).state == fm.State.DEAD
    assert decoder.row_context(0, 5).state == fm.State.DEAD
    assert decoder.diagonal_context(0, fm.diagonal_of(5, 2)).state == fm.State.DEAD


def test_idle_timeout_abandons_an_open_equation():
    sent = encode([64])
    decoder = decode(without(sent, *SQUARE))
    context = decoder.row_context(0, 1)
    assert context.state == fm.State.OPEN
    for _ in range(fm.DEAD_AGE - 1):
        decoder.tick()
    assert context.state == fm.State.OPEN
    decoder.tick()
    assert context.state == fm.State.DEAD
    assert decoder.counters["RX_UNRECOVERED"] == 4
    for _ in range(fm.MAX_AGE - fm.DEAD_AGE):
        decoder.tick()
    assert context.state == fm.State.EMPTY


# -----------------------------------------------------------------------------
# Committed vectors
# -----------------------------------------------------------------------------

def test_vectors_on_disk_equal_a_fresh_generation():
    generator = load_generator()
    files, _ = generator.generate_all()
    cases = ROOT / "tests/cases"
    on_disk = {path.name for path in cases.glob("*.hex")}
    assert on_disk == set(files)
    for name, text in files.items():
        assert (cases / name).read_text() == text, name


def test_vectors_keep_their_purpose():
    generator = load_generator()
    _, summaries = generator.generate_all()
    assert 6 <= len(summaries) <= 10
    assert sum(summary["packets"] for summary in summaries.values()) < 2500
    assert summaries["cascade"]["recovered"] >= 7
    assert summaries["unrecoverable"]["sent_data"] - summaries["unrecoverable"]["delivered"] == 5
    assert summaries["duplicates"]["counters"]["RX_DUPLICATE"] > 0
    assert summaries["epoch_change"]["counters"]["RX_STALE"] == 2
    lengths = {int(line[7:9], 16) for line in
               (ROOT / "tests/cases/short_groups.pkt.hex").read_text().splitlines()[2:]}
    assert {10, 37, 64} <= lengths


def test_vector_files_replay_from_their_fields():
    cases = ROOT / "tests/cases"
    names = sorted(path.name[:-len(".pkt.hex")] for path in cases.glob("*.pkt.hex"))
    assert names
    for name in names:
        words = [int(line, 16) for line in (cases / f"{name}.pkt.hex").read_text().splitlines()
                 if not line.startswith("//")]
        assert words[0] == len(words) - 1, name

        # Contents from the header fields alone, as the testbench builds them
        arrivals = []
        for word in words[1:]:
            kind = fm.Kind(word >> 36 & 0xF)
            group, slot = word >> 20 & 0xFFFF, word >> 16 & 0xF
            path, length, epoch = word >> 12 & 0xF, word >> 4 & 0xFF, word & 0xF
            if kind == fm.Kind.DATA:
                assert length == 0
                arrivals.append(fm.data_packet(epoch, group, slot, path))
            else:
                assert path == 0
                arrivals.append(fm.parity_packet(kind, epoch, group, slot, length))
        decoder = decode(arrivals)
        delivered = check_contents(decoder)

        words = [int(line, 16) for line in (cases / f"{name}.exp.hex").read_text().splitlines()
                 if not line.startswith("//")]
        assert words[0] == len(words) - 1, name
        listed = {}
        for word in words[1:]:
            how = word >> 28
            ident = (0, word & 0xF, word >> 12 & 0xFFFF, word >> 8 & 0xF, word >> 4 & 0xF)
            assert how in (0, 1, 2) and ident not in listed, name
            listed[ident] = how
        assert set(listed) == delivered, name
        for delivery in decoder.delivered:
            how = listed[delivery.packet.ident]
            assert how == 2 or how == int(delivery.packet.recovered), name
