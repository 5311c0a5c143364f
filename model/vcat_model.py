#!/usr/bin/env python3
# ============================================================================
# vcat_model.py   Transaction-level reference model of vcat_rx
# ============================================================================

import argparse
import random
import re
import sys
from pathlib import Path


# ----------------------------------------------------------------------------
# Sizes and codes, taken from the RTL package
# ----------------------------------------------------------------------------

PACKAGE_FILE = Path(__file__).resolve().parent.parent / "rtl" / "vcat_pkg.sv"


def read_package(path=PACKAGE_FILE):
    text = path.read_text()
    values = {}
    for name, value in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", text):
        values[name] = int(value)
    for name, value in re.findall(r"localparam\s+logic\s*\[3:0\]\s*(\w+)\s*=\s*4'b([01]{4})\s*;", text):
        values[name] = int(value, 2)
    return values


PACKAGE = read_package()

MEMBERS            = PACKAGE["MEMBERS"]
GROUPS             = PACKAGE["GROUPS"]
CHANNELS           = PACKAGE["CHANNELS"]
GFP_STREAMS        = PACKAGE["GFP_STREAMS"]
BANKS              = PACKAGE["BANKS"]
FRAME_BYTES        = PACKAGE["FRAME_BYTES"]
PAYLOAD_BYTES      = PACKAGE["PAYLOAD_BYTES"]
FRAME_COUNT_W      = PACKAGE["FRAME_COUNT_W"]
WINDOW_BYTES       = PACKAGE["WINDOW_BYTES"]
READ_LAG_BYTES     = PACKAGE["READ_LAG_BYTES"]
READ_READY_BYTES   = PACKAGE["READ_READY_BYTES"]
READ_LIMIT_BYTES   = PACKAGE["READ_LIMIT_BYTES"]
CHANNEL_FIFO_DEPTH = PACKAGE["CHANNEL_FIFO_DEPTH"]

CTRL_FIXED = PACKAGE["CTRL_FIXED"]
CTRL_ADD   = PACKAGE["CTRL_ADD"]
CTRL_NORM  = PACKAGE["CTRL_NORM"]
CTRL_EOS   = PACKAGE["CTRL_EOS"]
CTRL_IDLE  = PACKAGE["CTRL_IDLE"]
CTRL_DNU   = PACKAGE["CTRL_DNU"]

CTRL_NAMES = {CTRL_FIXED: "FIXED", CTRL_ADD: "ADD", CTRL_NORM: "NORM",
              CTRL_EOS: "EOS", CTRL_IDLE: "IDLE", CTRL_DNU: "DNU"}

FRAMES_PER_MULTIFRAME = 4
POSITIONS             = 32
FRAME_COUNT           = 1 << FRAME_COUNT_W
POSITION_MODULUS      = FRAME_COUNT * PAYLOAD_BYTES
BYTES_PER_MEMBER      = 256
WINDOW_FRAME_LIMIT    = 7
MFI_MODULUS           = 32


# ----------------------------------------------------------------------------
# K4 multiframe alignment signal and bit-2 word
# ----------------------------------------------------------------------------

ALIGNMENT_BITS    = (0, 1, 1, 1, 1, 1, 1, 1, 1, 1, 0)
ALIGNMENT_PATTERN = int("".join(str(bit) for bit in ALIGNMENT_BITS), 2)
ALIGNMENT_MASK    = (1 << len(ALIGNMENT_BITS)) - 1
LOCK_POSITION     = len(ALIGNMENT_BITS) - 1
WORD_POSITION     = POSITIONS - 1

# Bit 1 of the K4 byte at each position; positions past the signal are sent as 0.
K4_BIT1 = ALIGNMENT_BITS + (0,) * (POSITIONS - len(ALIGNMENT_BITS))

# Field layout of the bit-2 word as (first position, width); position 0 is
# word bit 31, so the word reads in the order its bits arrive.
K4_FIELDS = {
    "mfi":      (0, 5),
    "sq":       (5, 6),
    "ctrl":     (11, 4),
    "gid":      (15, 1),
    "reserved": (16, 4),
    "rs_ack":   (20, 1),
    "mst":      (21, 8),
    "crc":      (29, 3),
}

CRC_POLYNOMIAL = 0b011


def crc3(bits):
    """CRC-3 (x^3 + x + 1) of a bit sequence, first bit first."""
    register = 0
    for bit in bits:
        feedback = ((register >> 2) & 1) ^ (bit & 1)
        register = (register << 1) & 0b111
        if feedback:
            register ^= CRC_POLYNOMIAL
    return register


def word_bits(word, count=32):
    return [(word >> (31 - position)) & 1 for position in range(count)]


def k4_field(word, name):
    first, width = K4_FIELDS[name]
    return (word >> (32 - first - width)) & ((1 << width) - 1)


def k4_crc(word):
    return crc3(word_bits(word, 29))


def k4_encode(mfi=0, sq=0, ctrl=CTRL_FIXED, gid=0, rs_ack=0, mst=0, crc=None):
    """Build a K4 bit-2 word; crc=None inserts the correct CRC-3."""
    fields = {"mfi": mfi, "sq": sq, "ctrl": ctrl, "gid": gid,
              "reserved": 0, "rs_ack": rs_ack, "mst": mst, "crc": 0}
    word = 0
    for name, (first, width) in K4_FIELDS.items():
        value = fields[name]
        if value >> width:
            raise ValueError(f"K4 field {name} = {value} does not fit {width} bits")
        word |= value << (32 - first - width)
    return word | (k4_crc(word) if crc is None else crc)


def k4_decode(word):
    fields = {name: k4_field(word, name) for name in K4_FIELDS}
    fields["crc_ok"] = fields["crc"] == k4_crc(word)
    return fields


def k4_byte(bit1, bit2, other=0):
    return (bit1 << 7) | (bit2 << 6) | (other & 0x3F)


# ----------------------------------------------------------------------------
# Payload positions and the bank address map
# ----------------------------------------------------------------------------

def frame_count(mfi, position, frame_index):
    return (mfi << 7) | (position << 2) | frame_index


def payload_position(frame, index):
    return (frame * PAYLOAD_BYTES + index) % POSITION_MODULUS


def byte_address(frame, index):
    return ((frame & 0x7F) * PAYLOAD_BYTES + index) % BYTES_PER_MEMBER


def bank_location(member, frame, index):
    """Bank, row and lane of one payload byte of a member."""
    address = byte_address(frame, index)
    return member & 7, ((member >> 3) << 6) | (address >> 2), address & 3


def signed_frames(difference):
    difference %= FRAME_COUNT
    return difference - FRAME_COUNT if difference >= FRAME_COUNT // 2 else difference


def window_difference(position, reference):
    """D = position - reference, or None when more than seven frames apart."""
    frames = signed_frames(position // PAYLOAD_BYTES - reference // PAYLOAD_BYTES)
    if abs(frames) > WINDOW_FRAME_LIMIT:
        return None
    return frames * PAYLOAD_BYTES + position % PAYLOAD_BYTES - reference % PAYLOAD_BYTES


def position_distance(later, earlier):
    """Signed distance later - earlier over the whole 4096-frame ring."""
    difference = (later - earlier) % POSITION_MODULUS
    return difference - POSITION_MODULUS if difference >= POSITION_MODULUS // 2 else difference


def multiframe_of(position):
    return (position // PAYLOAD_BYTES) >> 7


# ----------------------------------------------------------------------------
# Source side: member streams and group payload
# ----------------------------------------------------------------------------

def member_stream(word_for, payload_for, first_mfi=0, first_position=0, count=32,
                  bit1_for=None, overhead=0):
    """VC-12 bytes of one member over count 500 us multiframes.

    word_for(mfi) gives the K4 bit-2 word sent in 16 ms multiframe mfi and
    payload_for(frame, index) the payload byte. Each element is
    (data, frame_marker, multiframe_marker, position), where position is the
    unwrapped payload position of a payload byte and None for overhead.
    """
    bit1_for = bit1_for or (lambda mfi, position: K4_BIT1[position])
    stream = []
    for step in range(first_position, first_position + count):
        position = step % POSITIONS
        mfi_total = first_mfi + step // POSITIONS
        mfi = mfi_total % MFI_MODULUS
        word = word_for(mfi)
        for frame_index in range(FRAMES_PER_MULTIFRAME):
            frame = frame_count(mfi, position, frame_index)
            if frame_index == 3:
                bit2 = (word >> (31 - position)) & 1
                data = k4_byte(bit1_for(mfi, position), bit2)
            else:
                data = overhead
            stream.append((data, True, frame_index == 0, None))
            unwrapped = (mfi_total * 128 + (frame & 0x7F)) * PAYLOAD_BYTES
            for index in range(PAYLOAD_BYTES):
                stream.append((payload_for(frame, index), False, False, unwrapped + index))
    return stream


def merge_streams(streams, lags=None):
    """Interleave member streams into one tagged stream.

    A member with lag L sends its payload byte of position q together with
    the lead member's byte of position q + L, so it trails by exactly L
    payload bytes. Overhead bytes go just before the next payload byte.
    Returns (member, data, frame_marker, multiframe_marker) tuples.
    """
    lags = lags or {}
    keyed = []
    for member, stream in streams.items():
        lag = lags.get(member, 0)
        pending = []
        for data, frame, mframe, position in stream:
            pending.append((data, frame, mframe))
            if position is None:
                continue
            for order, item in enumerate(pending):
                keyed.append((position + lag, order, member, item))
            pending = []
        for order, item in enumerate(pending):
            keyed.append((float("inf"), order, member, item))
    keyed.sort(key=lambda entry: (entry[0], lags.get(entry[2], 0), entry[2], entry[1]))
    return [(member, *item) for _, _, member, item in keyed]


def sequence_order(sequence_numbers):
    """Members in increasing SQ, ties by member number."""
    return sorted(sequence_numbers, key=lambda member: (sequence_numbers[member], member))


def interleave(payload, sequence_numbers):
    """Split a group payload over its members, one byte each per position."""
    order = sequence_order(sequence_numbers)
    columns = {member: [] for member in order}
    for count, byte in enumerate(payload):
        columns[order[count % len(order)]].append(byte)
    return columns


def deinterleave(columns, sequence_numbers):
    order = sequence_order(sequence_numbers)
    depth = min(len(columns[member]) for member in order)
    return bytes(columns[member][row] for row in range(depth) for member in order)


def carries(ctrl, lcas):
    return ctrl in (CTRL_NORM, CTRL_EOS) if lcas else ctrl == CTRL_FIXED


class GroupSource:
    """Payload and K4 words of one group over whole 16 ms multiframes.

    plan(mfi) returns {member: (ctrl, sq)} as sent in the words of
    multiframe mfi; they set the order of the payload of multiframe mfi + 1.
    The group payload is pseudo-random unless given.
    """

    def __init__(self, members, plan, first_mfi=0, multiframes=4, lcas=False,
                 payload=None, fill=0x00, seed=1):
        self.members = list(members)
        self.plan = plan
        self.first_mfi = first_mfi
        self.multiframes = multiframes
        self.lcas = lcas
        self.fill = fill
        self.words = {}
        self.columns = {member: {} for member in self.members}
        self.start = {}
        generator = random.Random(seed)
        source = iter(payload) if payload is not None else iter(lambda: generator.getrandbits(8), None)
        sent = []

        for offset in range(multiframes):
            mfi_total = first_mfi + offset
            mfi = mfi_total % MFI_MODULUS
            table = plan(mfi)
            for member in self.members:
                ctrl, sq = table.get(member, (CTRL_IDLE, 0))
                self.words[(member, mfi)] = k4_encode(mfi=mfi, sq=sq, ctrl=ctrl)

            previous = plan((mfi - 1) % MFI_MODULUS)
            order = sequence_order({member: sq for member, (ctrl, sq) in previous.items()
                                    if carries(ctrl, lcas)})
            self.start[mfi_total] = len(sent)
            for frame_low in range(128):
                frame = (mfi << 7) | frame_low
                for index in range(PAYLOAD_BYTES):
                    for member in order:
                        byte = next(source)
                        sent.append(byte)
                        self.columns[member][(frame, index)] = byte
        self.payload = bytes(sent)

    def stream(self, member, bit1_for=None):
        return member_stream(
            word_for=lambda mfi: self.words[(member, mfi)],
            payload_for=lambda frame, index: self.columns[member].get((frame, index), self.fill),
            first_mfi=self.first_mfi, count=self.multiframes * POSITIONS, bit1_for=bit1_for)

    def streams(self):
        return {member: self.stream(member) for member in self.members}

    def payload_from(self, mfi_total):
        return self.payload[self.start[mfi_total]:]


# ----------------------------------------------------------------------------
# Register ring frames
# ----------------------------------------------------------------------------

STATUS_REQUEST       = 0b00
STATUS_DONE          = 0b01
STATUS_NOT_READY     = 0b10
STATUS_ADDRESS_ERROR = 0b11


def ring_frame(write, address, data=0, hop=0, status=STATUS_REQUEST):
    control = (int(bool(write)) << 7) | (status << 5)
    return bytes([control, hop, address >> 8, address & 0xFF]) + data.to_bytes(4, "big")


def parse_ring_frame(frame):
    return {"write": frame[0] >> 7, "status": (frame[0] >> 5) & 3, "hop": frame[1],
            "address": (frame[2] << 8) | frame[3], "data": int.from_bytes(frame[4:8], "big")}


# ----------------------------------------------------------------------------
# Register addresses
# ----------------------------------------------------------------------------

ID_VALUE = 0x5643_0001

ADDRESS_ID          = 0x0000
ADDRESS_SIZES       = 0x0001
ADDRESS_CH_MAP      = 0x0010
ADDRESS_MBR_CFG     = 0x0040
ADDRESS_GRP_CFG     = 0x0080
ADDRESS_MBR_STAT    = 0x0100
ADDRESS_GRP_STAT    = 0x0180
ADDRESS_GRP_DISCARD = 0x01C0
ADDRESS_GRP_OVERRUN = 0x01E0
ADDRESS_GFP_DROP    = 0x0200

CH_MAP_MASK  = 0x8000_011F
MBR_CFG_MASK = 0x8000_001F
GRP_CFG_MASK = 0x8000_0001

COUNTER_LIMIT     = 0xFFFF
CRC_COUNTER_LIMIT = 0xFF


def register_name(address):
    """(name, index) of a mapped address, or None."""
    ranges = (
        ("CH_MAP", ADDRESS_CH_MAP, CHANNELS),
        ("MBR_CFG", ADDRESS_MBR_CFG, MEMBERS),
        ("GRP_CFG", ADDRESS_GRP_CFG, GROUPS),
        ("MBR_STAT", ADDRESS_MBR_STAT, MEMBERS),
        ("GRP_STAT", ADDRESS_GRP_STAT, GROUPS),
        ("GRP_DISCARD", ADDRESS_GRP_DISCARD, GROUPS),
        ("GRP_OVERRUN", ADDRESS_GRP_OVERRUN, GROUPS),
        ("GFP_DROP", ADDRESS_GFP_DROP, GFP_STREAMS),
    )
    if address == ADDRESS_ID:
        return "ID", 0
    if address == ADDRESS_SIZES:
        return "SIZES", 0
    for name, base, count in ranges:
        if base <= address < base + count:
            return name, address - base
    return None


# ----------------------------------------------------------------------------
# Sink: the block itself
# ----------------------------------------------------------------------------

class Member:
    def __init__(self):
        self.started = False
        self.frame_index = 0
        self.byte_index = 0
        self.bit1_history = 0
        self.bit2_word = 0
        self.locked = False
        self.position = 0
        self.bad_multiframes = 0
        self.mfi = 0
        self.mfi_valid = False
        self.crc_errors = 0
        self.partial = 0
        self.alarm = False
        self.ctrl = CTRL_FIXED
        self.sq = 0
        self.current_ctrl = CTRL_FIXED
        self.current_sq = 0


class Group:
    def __init__(self):
        self.reference = None
        self.reference_member = None
        self.earliest = None
        self.earliest_member = None
        self.read = None
        self.slot = 0
        self.applied_multiframe = None
        self.pack = []
        self.rs_ack = 0
        self.discards = 0
        self.overruns = 0
        self.words_read = 0

    def stop(self):
        self.reference = None
        self.reference_member = None
        self.earliest = None
        self.earliest_member = None
        self.read = None
        self.slot = 0
        self.applied_multiframe = None
        self.pack = []


class VcatRx:
    def __init__(self):
        self.banks = [[0] * 512 for _ in range(BANKS)]
        self.in_reset = False
        self.reset()

    # Reset
    def assert_reset(self):
        self.in_reset = True
        self.members = [Member() for _ in range(MEMBERS)]
        self.groups = [Group() for _ in range(GROUPS)]
        self.member_cfg = [0] * MEMBERS
        self.group_cfg = [0] * GROUPS
        self.channel_map = [0] * CHANNELS
        self.fifos = [[] for _ in range(CHANNELS)]
        self.gfp_packers = [[] for _ in range(GFP_STREAMS)]
        self.gfp_drops = [0] * GFP_STREAMS

    def release_reset(self):
        self.in_reset = False

    def reset(self):
        self.assert_reset()
        self.release_reset()
        self.ready = [True] * CHANNELS
        self.delivered = [[] for _ in range(CHANNELS)]

    # Configuration fields
    def member_enabled(self, member):
        return bool(self.member_cfg[member] >> 31)

    def member_group(self, member):
        return self.member_cfg[member] & 0x1F

    def group_enabled(self, group):
        return group < GROUPS and bool(self.group_cfg[group] >> 31)

    def group_lcas(self, group):
        return bool(self.group_cfg[group] & 1)

    def taking_part(self, member):
        state = self.members[member]
        group = self.member_group(member)
        return (self.member_enabled(member) and self.group_enabled(group)
                and state.locked and state.mfi_valid)

    # Member stream
    def member_byte(self, member, data, frame=False, mframe=False):
        if self.in_reset:
            return
        state = self.members[member]

        # A multiframe marker is taken as a frame marker even when mbr_frame is low.
        if mframe:
            if state.locked:
                state.position = (state.position + 1) % POSITIONS
                if state.position == 0:
                    state.mfi = (state.mfi + 1) % MFI_MODULUS
            state.started = True
            state.frame_index = 0
            state.byte_index = 0
        elif not state.started:
            return
        elif frame:
            state.frame_index = (state.frame_index + 1) % FRAMES_PER_MULTIFRAME
            state.byte_index = 0
        elif state.byte_index >= PAYLOAD_BYTES:
            return
        else:
            state.byte_index += 1

        if state.byte_index == 0:
            if state.frame_index == 3:
                self._k4(member, state, data)
            return
        self._payload(member, state, state.byte_index - 1, data)

    def feed(self, events):
        for member, data, frame, mframe in events:
            self.member_byte(member, data, frame, mframe)

    def _k4(self, member, state, data):
        bit1 = (data >> 7) & 1
        bit2 = (data >> 6) & 1
        state.bit1_history = ((state.bit1_history << 1) | bit1) & ALIGNMENT_MASK
        state.bit2_word = ((state.bit2_word << 1) | bit2) & 0xFFFF_FFFF

        if not state.locked:
            if state.bit1_history == ALIGNMENT_PATTERN:
                state.locked = True
                state.position = LOCK_POSITION
                state.bad_multiframes = 0
            return

        if state.position == LOCK_POSITION:
            if state.bit1_history == ALIGNMENT_PATTERN:
                state.bad_multiframes = 0
            else:
                state.bad_multiframes += 1
                if state.bad_multiframes >= 2:
                    state.locked = False
                    state.mfi_valid = False
                    state.bad_multiframes = 0
        elif state.position == WORD_POSITION:
            word = k4_decode(state.bit2_word)
            if word["crc_ok"]:
                state.mfi = word["mfi"]
                state.mfi_valid = True
                state.ctrl = word["ctrl"]
                state.sq = word["sq"]
            else:
                state.crc_errors = min(state.crc_errors + 1, CRC_COUNTER_LIMIT)

    def frame_of(self, member):
        state = self.members[member]
        return frame_count(state.mfi, state.position, state.frame_index)

    def _payload(self, member, state, index, data):
        if not state.mfi_valid:
            return
        frame = frame_count(state.mfi, state.position, state.frame_index)

        # write gather
        bank, row, lane = bank_location(member, frame, index)
        shift = 8 * (3 - lane)
        state.partial = (state.partial & ~(0xFF << shift)) | (data << shift)
        if lane == 3:
            self.banks[bank][row] = state.partial

        # A member that set E and has moved to another group clears E in the
        # old one with its first byte.
        for number, other in enumerate(self.groups):
            if number != self.member_group(member) and other.earliest_member == member:
                other.earliest = None
                other.earliest_member = None

        # window check
        if not self.taking_part(member):
            state.alarm = False
            return
        group_number = self.member_group(member)
        group = self.groups[group_number]
        position = payload_position(frame, index)
        if group.reference is None:
            group.reference = position
            group.reference_member = member
            group.earliest = position
            group.earliest_member = member
        else:
            # The spread is measured afresh once the earliest member leaves.
            if group.earliest is not None and not self.qualifies(group.earliest_member):
                group.earliest = None
                group.earliest_member = None
            if self._accepts(group, member, position):
                state.alarm = False
                if window_difference(position, group.reference) > 0:
                    group.reference = position
                    group.reference_member = member
                below = group.earliest is not None and (window_difference(position, group.earliest) or 0) < 0
                if group.earliest is None or member == group.earliest_member or below:
                    group.earliest = position
                    group.earliest_member = member
            else:
                state.alarm = True

        # The first table change waits until the start position falls due,
        # because the words that set it are still arriving from trailing members.
        if group.read is None:
            start_frame = ((multiframe_of(group.reference) + 1) % MFI_MODULUS) << 7
            group.read = payload_position(start_frame, 0)
            group.slot = 0
            group.pack = []
        self._service(group_number)

    def qualifies(self, member):
        return self.taking_part(member) and not self.members[member].alarm

    @staticmethod
    def _accepts(group, member, position):
        """The window of R, and the spread of the group for a new lead.

        A member that passes R, other than the one that set it, is accepted
        only if the most-delayed member stays within the window of it. A
        byte ahead is measured to the position after the latest byte of the
        member behind it, which lies between the two.
        """
        difference = window_difference(position, group.reference)
        if difference is None or not -WINDOW_BYTES <= difference <= WINDOW_BYTES + 1:
            return False
        if difference <= 0 or member == group.reference_member or group.earliest is None:
            return True
        spread = window_difference(position, group.earliest)
        return spread is not None and spread - 1 <= WINDOW_BYTES

    # Sequence order and LCAS tables
    def carrying(self, member):
        state = self.members[member]
        group_number = self.member_group(member)
        if not self.taking_part(member) or state.alarm:
            return False
        if self.groups[group_number].read is None:
            return False
        return carries(state.current_ctrl, self.group_lcas(group_number))

    def group_members(self, group):
        return [member for member in range(MEMBERS) if self.member_group(member) == group]

    def carrying_set(self, group):
        return {member: self.members[member].current_sq
                for member in self.group_members(group) if self.carrying(member)}

    def read_order(self, group):
        return sequence_order(self.carrying_set(group))

    def _table_change(self, group):
        """Load the current tables and toggle RS-Ack by the tables alone.

        A member that is NORM, EOS or DNU before or after the change and
        changes its CTRL or SQ toggles RS-Ack once. Acceptance, lock and MFI
        valid do not count, and neither do steps between IDLE and ADD.
        """
        acknowledged = (CTRL_NORM, CTRL_EOS, CTRL_DNU)
        toggle = False
        for member in self.group_members(group):
            state = self.members[member]
            before = (state.current_ctrl, state.current_sq)
            after = (state.ctrl, state.sq)
            if before != after and (before[0] in acknowledged or after[0] in acknowledged):
                toggle = True
            state.current_ctrl = state.ctrl
            state.current_sq = state.sq
        if toggle:
            self.groups[group].rs_ack ^= 1

    def _enter(self, group_number):
        group = self.groups[group_number]
        multiframe = multiframe_of(group.read)
        if group.applied_multiframe != multiframe:
            group.applied_multiframe = multiframe
            self._table_change(group_number)

    def lcas_mst(self):
        if self.in_reset:
            return [1] * MEMBERS
        return [int(not (self.taking_part(member) and not self.members[member].alarm))
                for member in range(MEMBERS)]

    def lcas_rs_ack(self):
        return [0 if self.in_reset else group.rs_ack for group in self.groups]

    # Reading
    def _read_byte(self, member, position):
        address = position % BYTES_PER_MEMBER
        row = ((member >> 3) << 6) | (address >> 2)
        return (self.banks[member & 7][row] >> (8 * (3 - (address & 3)))) & 0xFF

    def _advance(self, group, order_length):
        group.slot += 1
        if group.slot >= order_length:
            group.slot = 0
            group.read = (group.read + 1) % POSITION_MODULUS

    def _service(self, group_number):
        group = self.groups[group_number]
        while group.read is not None:
            lead = position_distance(group.reference, group.read)
            if lead > READ_LIMIT_BYTES:
                group.read = (group.reference - READ_LAG_BYTES) % POSITION_MODULUS
                group.slot = 0
                group.pack = []
                group.overruns = min(group.overruns + 1, COUNTER_LIMIT)
                self._enter(group_number)
                continue
            if lead < READ_READY_BYTES:
                return

            self._enter(group_number)
            order = self.read_order(group_number)
            if not order:
                group.slot = 0
                group.read = (group.read + 1) % POSITION_MODULUS
                continue
            if not self.group_ready(group_number):
                return

            # A word that runs out of carrying members stays in the pack
            # register and is completed by the next burst.
            while len(group.pack) < 4 and order:
                if group.slot >= len(order):
                    group.slot = 0
                    group.read = (group.read + 1) % POSITION_MODULUS
                    self._enter(group_number)
                    order = self.read_order(group_number)
                    continue
                group.pack.append(self._read_byte(order[group.slot], group.read))
                self._advance(group, len(order))
                if group.slot == 0:
                    self._enter(group_number)
                    order = self.read_order(group_number)
            if len(group.pack) == 4:
                self._group_word(group_number, int.from_bytes(bytes(group.pack), "big"))
                group.pack = []
                group.words_read += 1

    def service_all(self):
        for group_number in range(GROUPS):
            self._service(group_number)

    # Word switch
    def channel_for(self, kind, index):
        for channel in range(CHANNELS):
            entry = self.channel_map[channel]
            if entry >> 31 and (entry >> 8) & 1 == kind and entry & 0x1F == index:
                return channel
        return None

    def group_ready(self, group):
        channel = self.channel_for(0, group)
        return channel is None or CHANNEL_FIFO_DEPTH - len(self.fifos[channel]) >= 2

    def _push(self, channel, word):
        if self.ready[channel]:
            self.delivered[channel].append(word)
        else:
            self.fifos[channel].append(word)

    def _group_word(self, group, word):
        channel = self.channel_for(0, group)
        if channel is None:
            self.groups[group].discards = min(self.groups[group].discards + 1, COUNTER_LIMIT)
        else:
            self._push(channel, word)

    def gfp_byte(self, stream, data):
        if self.in_reset:
            return
        packer = self.gfp_packers[stream]
        packer.append(data)
        if len(packer) < 4:
            return
        word = int.from_bytes(bytes(packer), "big")
        packer.clear()
        channel = self.channel_for(1, stream)
        if channel is None or len(self.fifos[channel]) >= CHANNEL_FIFO_DEPTH:
            self.gfp_drops[stream] = min(self.gfp_drops[stream] + 1, COUNTER_LIMIT)
        else:
            self._push(channel, word)

    def set_ready(self, channel, ready):
        self.ready[channel] = ready
        if ready:
            self.delivered[channel].extend(self.fifos[channel])
            self.fifos[channel].clear()
            self.service_all()

    def pop(self, channel):
        word = self.fifos[channel].pop(0)
        self.delivered[channel].append(word)
        self.service_all()
        return word

    def channel_bytes(self, channel):
        return b"".join(word.to_bytes(4, "big") for word in self.delivered[channel])

    # Registers
    def member_status(self, member):
        state = self.members[member]
        mst = self.lcas_mst()[member]
        return (int(state.locked)
                | int(state.mfi_valid) << 1
                | int(state.alarm) << 2
                | int(self.carrying(member)) << 3
                | mst << 4
                | state.ctrl << 5
                | state.sq << 9
                | state.mfi << 15
                | state.crc_errors << 24)

    def group_status(self, group):
        running = int(self.groups[group].read is not None)
        return running | self.groups[group].rs_ack << 1 | len(self.carrying_set(group)) << 2

    def read_register(self, address):
        """(status, value) of a register read."""
        if self.in_reset:
            return STATUS_NOT_READY, 0
        found = register_name(address)
        if found is None:
            return STATUS_ADDRESS_ERROR, 0
        name, index = found
        value = {
            "ID":          lambda: ID_VALUE,
            "SIZES":       lambda: MEMBERS << 24 | GROUPS << 16 | CHANNELS << 8 | GFP_STREAMS,
            "CH_MAP":      lambda: self.channel_map[index],
            "MBR_CFG":     lambda: self.member_cfg[index],
            "GRP_CFG":     lambda: self.group_cfg[index],
            "MBR_STAT":    lambda: self.member_status(index),
            "GRP_STAT":    lambda: self.group_status(index),
            "GRP_DISCARD": lambda: self.groups[index].discards,
            "GRP_OVERRUN": lambda: self.groups[index].overruns,
            "GFP_DROP":    lambda: self.gfp_drops[index],
        }[name]()
        return STATUS_DONE, value

    def write_register(self, address, data):
        if self.in_reset:
            return STATUS_NOT_READY
        found = register_name(address)
        if found is None:
            return STATUS_ADDRESS_ERROR
        name, index = found
        if name == "CH_MAP":
            self.channel_map[index] = data & CH_MAP_MASK
        elif name == "MBR_CFG":
            self.member_cfg[index] = data & MBR_CFG_MASK
        elif name == "GRP_CFG":
            self.group_cfg[index] = data & GRP_CFG_MASK
            if not data >> 31:
                self.groups[index].stop()
        elif name == "MBR_STAT":
            self.members[index].crc_errors = 0
        elif name == "GRP_DISCARD":
            self.groups[index].discards = 0
        elif name == "GRP_OVERRUN":
            self.groups[index].overruns = 0
        elif name == "GFP_DROP":
            self.gfp_drops[index] = 0
        self.service_all()
        return STATUS_DONE

    def ring_node(self, frame):
        """Answer or forward one 8-byte ring frame."""
        fields = parse_ring_frame(frame)
        if fields["hop"] != 0 or fields["status"] != STATUS_REQUEST:
            hop = fields["hop"] - 1 if fields["hop"] else 0
            return bytes([frame[0], hop]) + bytes(frame[2:8])
        if fields["write"]:
            status = self.write_register(fields["address"], fields["data"])
            data = fields["data"]
        else:
            status, data = self.read_register(fields["address"])
        return ring_frame(fields["write"], fields["address"], data, 0, status)


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

K4_EXAMPLES = (
    dict(),
    dict(mfi=1),
    dict(mfi=5, sq=2, ctrl=CTRL_ADD),
    dict(mfi=5, sq=2, ctrl=CTRL_NORM),
    dict(mfi=6, sq=2, ctrl=CTRL_EOS),
    dict(mfi=17, sq=12, ctrl=CTRL_FIXED),
    dict(mfi=30, sq=0, ctrl=CTRL_IDLE, rs_ack=1),
    dict(mfi=31, sq=63, ctrl=CTRL_DNU, gid=1, rs_ack=1, mst=0xFF),
)


def print_k4_examples(out=sys.stdout):
    print("K4 bit 2 words, position 0 = bit 31 (sent first); CRC-3 = x^3 + x + 1 over positions 0..28",
          file=out)
    print(f"{'MFI':>3} {'SQ':>3} {'CTRL':<5} {'GID':>3} {'RS':>2} {'MST':>4}  {'word':<10}  "
          f"{'CRC':<3}  bit 2 by position 0..31", file=out)
    for fields in K4_EXAMPLES:
        word = k4_encode(**fields)
        decoded = k4_decode(word)
        bits = "".join(str(bit) for bit in word_bits(word))
        grouped = " ".join((bits[0:5], bits[5:11], bits[11:15], bits[15], bits[16:20],
                            bits[20], bits[21:29], bits[29:32]))
        print(f"{decoded['mfi']:>3} {decoded['sq']:>3} {CTRL_NAMES[decoded['ctrl']]:<5} "
              f"{decoded['gid']:>3} {decoded['rs_ack']:>2} 0x{decoded['mst']:02X}  "
              f"0x{word:08X}  {decoded['crc']:03b}  {grouped}", file=out)
    bit1 = "".join(str(bit) for bit in K4_BIT1)
    print(f"K4 bit 1 by position 0..31: {bit1}", file=out)


def main(argv=None):
    parser = argparse.ArgumentParser(description="vcat_rx reference model")
    parser.add_argument("--k4-examples", action="store_true",
                        help="print known-good K4 words with their CRC-3")
    arguments = parser.parse_args(argv)
    if arguments.k4_examples:
        print_k4_examples()
        return 0
    parser.print_help()
    return 1


if __name__ == "__main__":
    sys.exit(main())
