# ============================================================================
# test_model.py   Checks of the vcat_rx reference model
# ============================================================================

import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import vcat_model as model  # noqa: E402


MULTIFRAME_BYTES = model.FRAMES_PER_MULTIFRAME * model.FRAME_BYTES
K4_OFFSET        = 3 * model.FRAME_BYTES


# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

def configure_group(rx, group, members, lcas=False, channel=None):
    for member in members:
        assert rx.write_register(model.ADDRESS_MBR_CFG + member, 1 << 31 | group) == model.STATUS_DONE
    assert rx.write_register(model.ADDRESS_GRP_CFG + group, 1 << 31 | int(lcas)) == model.STATUS_DONE
    if channel is not None:
        assert rx.write_register(model.ADDRESS_CH_MAP + channel, 1 << 31 | group) == model.STATUS_DONE


def single_member(word_for=None, count=32, bit1_for=None, payload_for=None):
    return model.member_stream(word_for or (lambda mfi: model.k4_encode(mfi=mfi)),
                            payload_for or (lambda frame, index: 0),
                            count=count, bit1_for=bit1_for)


def feed_member(rx, member, stream, stop=None):
    for data, frame, mframe, _ in stream[:stop]:
        rx.member_byte(member, data, frame, mframe)


def fixed_plan(sequence_numbers):
    return lambda mfi: {member: (model.CTRL_FIXED, sq) for member, sq in sequence_numbers.items()}


def k4_index(step):
    return step * MULTIFRAME_BYTES + K4_OFFSET


# ----------------------------------------------------------------------------
# CRC-3 and the K4 word
# ----------------------------------------------------------------------------

# A 1 at position i alone is x^(28-i) of the message, so its remainder is
# x^(31-i) mod (x^3 + x + 1). The powers repeat every 7:
# x^0 001, x^1 010, x^2 100, x^3 011, x^4 110, x^5 111, x^6 101.
CRC_EXAMPLES = [
    ([0] * 29,                        0b000),
    ([0] * 28 + [1],                  0b011),   # x^3
    ([0] * 27 + [1, 0],               0b110),   # x^4
    ([0] * 26 + [1, 0, 0],            0b111),   # x^5
    ([1] + [0] * 28,                  0b011),   # x^31 = x^3
    ([0] * 4 + [1] + [0] * 24,        0b101),   # x^27 = x^6, MFI = 1
    ([0] * 27 + [1, 1],               0b101),   # x^4 + x^3
]


@pytest.mark.parametrize("bits, remainder", CRC_EXAMPLES)
def test_crc3_hand_examples(bits, remainder):
    assert len(bits) == 29
    assert model.crc3(bits) == remainder


def test_crc3_of_encoded_words():
    assert model.k4_encode() == 0
    assert model.k4_encode(mfi=1) == 0x0800_0005

    # MFI 5, SQ 2, ADD: positions 2, 4, 9 and 14 give x^1, x^6, x^1, x^3
    word = model.k4_encode(mfi=5, sq=2, ctrl=model.CTRL_ADD)
    assert word & 0b111 == 0b010 ^ 0b101 ^ 0b010 ^ 0b011


K4_WORDS = [
    dict(mfi=0, sq=0, ctrl=model.CTRL_FIXED),
    dict(mfi=31, sq=63, ctrl=model.CTRL_DNU, gid=1, rs_ack=1, mst=0xFF),
    dict(mfi=9, sq=17, ctrl=model.CTRL_EOS, mst=0x5A),
    dict(mfi=22, sq=40, ctrl=model.CTRL_IDLE, rs_ack=1),
]


@pytest.mark.parametrize("fields", K4_WORDS)
def test_k4_round_trip(fields):
    word = model.k4_encode(**fields)
    decoded = model.k4_decode(word)
    assert decoded["crc_ok"]
    for name, value in fields.items():
        assert decoded[name] == value
    for position in range(32):
        assert not model.k4_decode(word ^ (1 << (31 - position)))["crc_ok"]


# ----------------------------------------------------------------------------
# Alignment signal, lock and MFI
# ----------------------------------------------------------------------------

def test_lock_at_position_10():
    rx = model.VcatRx()
    stream = single_member()
    feed_member(rx, 3, stream, k4_index(9) + 1)
    assert not rx.members[3].locked

    feed_member(rx, 3, stream[k4_index(9) + 1:], k4_index(10) - k4_index(9))
    assert rx.members[3].locked
    assert rx.members[3].position == 10
    assert not rx.members[3].mfi_valid


def test_no_lock_from_a_partial_signal():
    rx = model.VcatRx()
    stream = model.member_stream(lambda mfi: 0, lambda frame, index: 0, first_position=4, count=40)
    feed_member(rx, 0, stream, k4_index(32 - 4 + 10))
    assert not rx.members[0].locked
    feed_member(rx, 0, stream[k4_index(32 - 4 + 10):], 1)
    assert rx.members[0].locked and rx.members[0].position == 10


def test_mfi_from_first_good_word():
    rx = model.VcatRx()
    stream = single_member(lambda mfi: model.k4_encode(mfi=mfi, sq=5), count=33)
    feed_member(rx, 8, stream, k4_index(31))
    assert not rx.members[8].mfi_valid
    feed_member(rx, 8, stream[k4_index(31):], 1)
    assert rx.members[8].mfi_valid and rx.members[8].mfi == 0 and rx.members[8].sq == 5
    feed_member(rx, 8, stream[k4_index(31) + 1:])
    assert rx.members[8].mfi == 1 and rx.members[8].position == 0
    assert rx.frame_of(8) == model.frame_count(1, 0, 3)


def corrupt_bit1(bad_multiframes):
    def bit1_for(mfi, position):
        bit = model.K4_BIT1[position]
        return bit ^ 1 if mfi in bad_multiframes and position == 3 else bit
    return bit1_for


def test_loss_after_two_bad_multiframes():
    rx = model.VcatRx()
    stream = single_member(count=4 * 32, bit1_for=corrupt_bit1({1, 2}))
    feed_member(rx, 12, stream, k4_index(32 + 10) + 1)
    assert rx.members[12].locked and rx.members[12].mfi_valid

    feed_member(rx, 12, stream[k4_index(32 + 10) + 1:], k4_index(64 + 10) - k4_index(32 + 10))
    assert not rx.members[12].locked
    assert not rx.members[12].mfi_valid


def test_one_bad_multiframe_keeps_lock():
    rx = model.VcatRx()
    stream = single_member(count=5 * 32, bit1_for=corrupt_bit1({1, 3}))
    feed_member(rx, 12, stream, k4_index(10) + 1)
    for data, frame, mframe, _ in stream[k4_index(10) + 1:]:
        rx.member_byte(12, data, frame, mframe)
        assert rx.members[12].locked
    assert rx.members[12].mfi_valid


def test_crc_error_count():
    def word_for(mfi):
        word = model.k4_encode(mfi=mfi)
        return word ^ 1 if mfi == 1 else word

    rx = model.VcatRx()
    feed_member(rx, 20, single_member(word_for, count=2 * 32))
    status, value = rx.read_register(model.ADDRESS_MBR_STAT + 20)
    assert status == model.STATUS_DONE
    assert value >> 24 == 1
    assert value & 0b11 == 0b11
    assert (value >> 15) & 0x1F == 1

    assert rx.write_register(model.ADDRESS_MBR_STAT + 20, 0) == model.STATUS_DONE
    assert rx.read_register(model.ADDRESS_MBR_STAT + 20)[1] >> 24 == 0


# ----------------------------------------------------------------------------
# Address map
# ----------------------------------------------------------------------------

# Member 45 is bank 5 with row base 5 * 64 = 320.
ADDRESS_EXAMPLES = [
    (0,   0,  (5, 320 + 0,  0)),
    (0,   33, (5, 320 + 8,  1)),
    (1,   0,  (5, 320 + 8,  2)),
    (1,   33, (5, 320 + 16, 3)),
    (127, 0,  (5, 320 + 55, 2)),
    (127, 33, (5, 320 + 63, 3)),
    (128, 0,  (5, 320 + 0,  0)),
    (128, 33, (5, 320 + 8,  1)),
    (129, 0,  (5, 320 + 8,  2)),
]


@pytest.mark.parametrize("frame, index, location", ADDRESS_EXAMPLES)
def test_address_map(frame, index, location):
    assert model.bank_location(45, frame, index) == location


def test_bank_contents_at_frame_boundaries():
    rx = model.VcatRx()
    payload_for = lambda frame, index: (frame * 7 + index * 3) & 0xFF
    feed_member(rx, 45, single_member(count=33, payload_for=payload_for))
    for frame, index in ((127, 0), (127, 33), (128, 0), (128, 33), (129, 0)):
        bank, row, lane = model.bank_location(45, frame, index)
        stored = (rx.banks[bank][row] >> (8 * (3 - lane))) & 0xFF
        assert stored == payload_for(frame, index), (frame, index)


# ----------------------------------------------------------------------------
# Delay window
# ----------------------------------------------------------------------------

def test_window_difference():
    reference = model.payload_position(100, 10)
    assert model.window_difference(reference + 204, reference) == 204
    assert model.window_difference(reference - 204, reference) == -204
    assert model.window_difference(reference + 205, reference) == 205
    assert model.window_difference(model.payload_position(108, 0), reference) is None
    assert model.window_difference(model.payload_position(0, 2), model.payload_position(4095, 30)) == 6


@pytest.mark.parametrize("lag, refused", [(204, False), (205, True)])
def test_window_check(lag, refused):
    rx = model.VcatRx()
    configure_group(rx, 2, (1, 9), channel=0)
    source = model.GroupSource((1, 9), fixed_plan({1: 0, 9: 1}), multiframes=2)
    events = model.merge_streams(source.streams(), {9: lag})

    # Stop with the lead member, because the lagging member's tail closes the gap.
    last_lead = max(count for count, event in enumerate(events) if event[0] == 1)
    rx.feed(events[:last_lead + 1])

    status = rx.read_register(model.ADDRESS_MBR_STAT + 9)[1]
    assert bool(status & 0b100) == refused
    assert bool(status & 0b1000) == (not refused)
    assert rx.lcas_mst()[9] == int(refused)
    assert rx.lcas_mst()[1] == 0


# A (member 1) sets the reference. C (member 17) is enabled once A and B
# (member 9) are in service, and its lag is given against A. 600 us is about
# 163 payload bytes and 400 us about 109.
SPREAD_MEMBERS = {1: 0, 9: 1, 17: 2}


def spread_run(lags, leave=None, move=None):
    rx = model.VcatRx()
    configure_group(rx, 2, (1, 9), channel=0)
    source = model.GroupSource(SPREAD_MEMBERS, fixed_plan(SPREAD_MEMBERS), multiframes=2)
    events = model.merge_streams(source.streams(), lags)
    join = 3 * len(events) // 4
    rx.feed(events[:join])
    if leave is not None:
        assert rx.write_register(model.ADDRESS_MBR_CFG + leave, 0) == model.STATUS_DONE
    if move is not None:
        configure_group(rx, 3, (move,))
    assert rx.write_register(model.ADDRESS_MBR_CFG + 17, 1 << 31 | 2) == model.STATUS_DONE
    rx.feed(events[join:join + len(events) // 8])
    return rx


def alarm(rx, member):
    return bool(rx.read_register(model.ADDRESS_MBR_STAT + member)[1] & 0b100)


def test_spread_refuses_a_lead_beyond_the_most_delayed_member():
    rx = spread_run({1: 0, 9: 163, 17: -109})
    assert alarm(rx, 17)
    assert not alarm(rx, 1) and not alarm(rx, 9)
    assert rx.lcas_mst()[1] == 0 and rx.lcas_mst()[9] == 0 and rx.lcas_mst()[17] == 1


def test_spread_refuses_a_lag_beyond_the_least_delayed_member():
    rx = spread_run({1: 0, 9: -163, 17: 109})
    assert alarm(rx, 17)
    assert not alarm(rx, 1) and not alarm(rx, 9)


# C's byte meets B's byte of the slot before, one position older, and the
# spread is taken to the position after it, so it is the difference of the
# lags.
@pytest.mark.parametrize("lead", [41, 42])
def test_spread_edge(lead):
    rx = spread_run({1: 0, 9: 163, 17: -lead})
    assert alarm(rx, 17) == (163 + lead > model.WINDOW_BYTES)
    assert not alarm(rx, 1) and not alarm(rx, 9)


def test_spread_measured_afresh_when_the_earliest_member_leaves():
    rx = spread_run({1: 0, 9: 163, 17: -109}, leave=9)
    assert not alarm(rx, 17) and not alarm(rx, 1)
    assert rx.groups[2].reference_member == 17
    assert rx.groups[2].earliest_member == 1


def test_spread_measured_afresh_when_the_earliest_member_moves():
    rx = spread_run({1: 0, 9: 163, 17: -109}, move=9)
    assert not alarm(rx, 17) and not alarm(rx, 1) and not alarm(rx, 9)
    assert rx.groups[2].earliest_member == 1
    assert rx.groups[3].earliest_member == 9


# ----------------------------------------------------------------------------
# Sequence order through the sink
# ----------------------------------------------------------------------------

THREE_MEMBERS = {7: 2, 3: 0, 12: 1}


def test_interleave_round_trip():
    payload = bytes(range(150))
    columns = model.interleave(payload, THREE_MEMBERS)
    assert columns[3][:2] == [0, 3]
    assert columns[12][:2] == [1, 4]
    assert columns[7][:2] == [2, 5]
    assert model.deinterleave(columns, THREE_MEMBERS) == payload


def test_three_member_group_through_sink():
    rx = model.VcatRx()
    configure_group(rx, 5, THREE_MEMBERS, channel=3)
    source = model.GroupSource(THREE_MEMBERS, fixed_plan(THREE_MEMBERS), first_mfi=30, multiframes=3)
    rx.feed(model.merge_streams(source.streams(), {3: 0, 7: 60, 12: 150}))

    expected = source.payload_from(31)
    received = rx.channel_bytes(3)
    assert len(received) >= 3 * (2 * 128 * model.PAYLOAD_BYTES - model.READ_READY_BYTES - 4)
    assert received == expected[:len(received)]
    # Running, three carrying members, and RS-Ack still 0 in a fixed group
    assert rx.read_register(model.ADDRESS_GRP_STAT + 5)[1] == 1 | 0 << 1 | 3 << 2


def lcas_plan(mfi):
    if mfi <= 1:
        return {4: (model.CTRL_NORM, 0), 5: (model.CTRL_EOS, 1), 6: (model.CTRL_IDLE, 0)}
    if mfi == 2:
        return {4: (model.CTRL_NORM, 0), 5: (model.CTRL_EOS, 1), 6: (model.CTRL_ADD, 2)}
    if mfi <= 4:
        return {4: (model.CTRL_NORM, 0), 5: (model.CTRL_NORM, 1), 6: (model.CTRL_EOS, 2)}
    return {4: (model.CTRL_NORM, 0), 5: (model.CTRL_IDLE, 0), 6: (model.CTRL_EOS, 1)}


def test_lcas_add_and_remove():
    rx = model.VcatRx()
    configure_group(rx, 1, (4, 5, 6), lcas=True, channel=2)
    source = model.GroupSource((4, 5, 6), lcas_plan, multiframes=7, lcas=True)

    toggles = []
    for event in model.merge_streams(source.streams(), {4: 0, 5: 100, 6: 30}):
        before = rx.groups[1].rs_ack
        rx.member_byte(*event)
        if rx.groups[1].rs_ack != before:
            toggles.append(model.multiframe_of(rx.groups[1].read))

    expected = source.payload_from(1)
    received = rx.channel_bytes(2)
    assert len(received) >= len(expected) - 2 * (model.READ_READY_BYTES + 4)
    assert received == expected[:len(received)]
    assert toggles == [1, 4, 6]
    assert rx.read_register(model.ADDRESS_GRP_STAT + 1)[1] >> 2 == 2
    assert rx.lcas_mst()[4:7] == [0, 0, 0]


def test_blocked_channel_overruns_and_unmapped_group_discards():
    rx = model.VcatRx()
    configure_group(rx, 0, (10,), channel=4)
    configure_group(rx, 3, (11,))
    rx.set_ready(4, False)
    plan = fixed_plan({10: 0, 11: 0})
    source = model.GroupSource((10, 11), plan, multiframes=2)
    rx.feed(model.merge_streams(source.streams()))

    assert len(rx.fifos[4]) == model.CHANNEL_FIFO_DEPTH - 1
    assert rx.read_register(model.ADDRESS_GRP_OVERRUN + 0)[1] > 0
    assert rx.read_register(model.ADDRESS_GRP_DISCARD + 3)[1] == rx.groups[3].words_read > 0
    assert rx.write_register(model.ADDRESS_GRP_OVERRUN + 0, 0) == model.STATUS_DONE
    assert rx.read_register(model.ADDRESS_GRP_OVERRUN + 0)[1] == 0


# ----------------------------------------------------------------------------
# GFP streams
# ----------------------------------------------------------------------------

def test_gfp_packing_and_drop():
    rx = model.VcatRx()
    rx.write_register(model.ADDRESS_CH_MAP + 6, 1 << 31 | 1 << 8 | 1)
    rx.set_ready(6, False)
    for byte in range(40):
        rx.gfp_byte(1, byte)
    assert rx.fifos[6][0] == 0x0001_0203
    assert len(rx.fifos[6]) == 8
    assert rx.read_register(model.ADDRESS_GFP_DROP + 1)[1] == 2

    for byte in range(4):
        rx.gfp_byte(2, byte)
    assert rx.read_register(model.ADDRESS_GFP_DROP + 2)[1] == 1

    rx.set_ready(6, True)
    assert rx.delivered[6] == [int.from_bytes(bytes(range(4 * word, 4 * word + 4)), "big")
                               for word in range(8)]

    rx.write_register(model.ADDRESS_CH_MAP + 3, 1 << 31 | 1 << 8 | 0)
    rx.write_register(model.ADDRESS_CH_MAP + 1, 1 << 31 | 1 << 8 | 0)
    for byte in (0xA1, 0xB2, 0xC3, 0xD4):
        rx.gfp_byte(0, byte)
    assert rx.delivered[1] == [0xA1B2_C3D4]
    assert rx.delivered[3] == []

    assert rx.write_register(model.ADDRESS_GFP_DROP + 1, 0) == model.STATUS_DONE
    assert rx.read_register(model.ADDRESS_GFP_DROP + 1)[1] == 0


# ----------------------------------------------------------------------------
# Register map and ring frames
# ----------------------------------------------------------------------------

UNMAPPED = [
    0x0002, 0x000F, 0x0010 + model.CHANNELS, 0x003F,
    0x0080 + model.GROUPS, 0x00FF,
    0x0100 + model.MEMBERS, 0x0180 + model.GROUPS,
    0x01C0 + model.GROUPS, 0x01E0 + model.GROUPS,
    0x0200 + model.GFP_STREAMS, 0x0300, 0xFFFF,
]

MAPPED = [
    0x0000, 0x0001, 0x0010, 0x0010 + model.CHANNELS - 1, 0x0040 + model.MEMBERS - 1,
    0x0080 + model.GROUPS - 1, 0x0100, 0x0180 + model.GROUPS - 1, 0x01C0 + model.GROUPS - 1,
    0x01E0 + model.GROUPS - 1, 0x0200 + model.GFP_STREAMS - 1,
]


@pytest.mark.parametrize("address", UNMAPPED)
def test_unmapped_address(address):
    rx = model.VcatRx()
    assert rx.read_register(address) == (model.STATUS_ADDRESS_ERROR, 0)
    assert rx.write_register(address, 0x1234_5678) == model.STATUS_ADDRESS_ERROR

    answer = model.parse_ring_frame(rx.ring_node(model.ring_frame(1, address, 0x1234_5678)))
    assert answer["status"] == model.STATUS_ADDRESS_ERROR and answer["data"] == 0x1234_5678
    answer = model.parse_ring_frame(rx.ring_node(model.ring_frame(0, address, 0x1234_5678)))
    assert answer["status"] == model.STATUS_ADDRESS_ERROR and answer["data"] == 0


@pytest.mark.parametrize("address", MAPPED)
def test_mapped_address(address):
    assert model.VcatRx().read_register(address)[0] == model.STATUS_DONE


def test_register_values_and_ring():
    rx = model.VcatRx()
    assert rx.read_register(model.ADDRESS_ID) == (model.STATUS_DONE, 0x5643_0001)
    assert rx.read_register(model.ADDRESS_SIZES)[1] == 0x4000_0803 | model.GROUPS << 16

    assert rx.write_register(model.ADDRESS_ID, 0) == model.STATUS_DONE
    assert rx.read_register(model.ADDRESS_ID)[1] == 0x5643_0001
    rx.write_register(model.ADDRESS_CH_MAP + 2, 0xFFFF_FFFF)
    assert rx.read_register(model.ADDRESS_CH_MAP + 2)[1] == 0x8000_011F
    rx.write_register(model.ADDRESS_MBR_CFG + 7, 0xFFFF_FFFF)
    assert rx.read_register(model.ADDRESS_MBR_CFG + 7)[1] == 0x8000_001F
    rx.write_register(model.ADDRESS_GRP_CFG + 0, 0xFFFF_FFFF)
    assert rx.read_register(model.ADDRESS_GRP_CFG + 0)[1] == 0x8000_0001

    answer = rx.ring_node(model.ring_frame(0, model.ADDRESS_ID))
    assert answer == bytes([0x20, 0, 0, 0, 0x56, 0x43, 0x00, 0x01])

    forwarded = rx.ring_node(model.ring_frame(1, 0x0010, 0xAB, hop=2))
    assert forwarded == model.ring_frame(1, 0x0010, 0xAB, hop=1)
    assert rx.read_register(0x0010)[1] == 0
    done = model.ring_frame(0, 0x0000, 0, hop=0, status=model.STATUS_DONE)
    assert rx.ring_node(done) == done

    rx.assert_reset()
    answer = model.parse_ring_frame(rx.ring_node(model.ring_frame(0, model.ADDRESS_ID)))
    assert answer["status"] == model.STATUS_NOT_READY
    assert rx.lcas_mst() == [1] * model.MEMBERS
    rx.release_reset()
    assert rx.read_register(model.ADDRESS_CH_MAP + 2)[1] == 0
