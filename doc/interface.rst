..
   ===========================================================================
   interface.rst   What vcat_rx shows at its ports and registers
   ===========================================================================

=================
vcat_rx interface
=================

vcat_rx receives up to 64 VC-12 members of two STM-1 line ports as one
tagged byte stream, realigns the members of each virtual-concatenation group
and delivers each group's payload, and up to three VC-3 GFP streams, as
32-bit words on eight valid/ready channels. Sizes are those of the package
vcat_pkg (MEMBERS 64, GROUPS 12, CHANNELS 8, GFP_STREAMS 3). GROUPS may be
set between 12 and 24, and every figure below that depends on it is written
with its name.

The VC-12 and K4 structure follows ITU-T G.707, "Network node interface
for the synchronous digital hierarchy (SDH)", sections on the VC-12 path
overhead and on virtual concatenation of VC-12. LCAS follows ITU-T G.7042,
"Link capacity adjustment scheme (LCAS) for virtual concatenated signals",
sink side.


1  Ports
========

1.1  Port list
--------------

The ports are listed in the following table. Every port is active high
unless its name ends in ``_n``. Sides are those of the base revision. The
ECO revision moves the gfp\_ ports to the west end of the south edge in the
same order.

=================  =======  =====  ========  ==========================================  =====================
Port               Width    Dir    Clock     Meaning                                     Side
=================  =======  =====  ========  ==========================================  =====================
clk                1        in     clock     core clock, 83.33 MHz (12.0 ns)             north, middle
rst_n              1        in     async     core reset, active low                      north, middle
ring_clk           1        in     clock     ring clock, 20 MHz (50.0 ns), asynchronous  north, row N east gap
ring_rst_n         1        in     async     ring reset, active low                      north, row N east gap
mbr_valid          1        in     clk       member byte present                         west
mbr_member         6        in     clk       member number m (0..63)                     west
mbr_data           8        in     clk       member byte                                 west
mbr_frame          1        in     clk       first byte of a VC-12 frame                 west
mbr_mframe         1        in     clk       first byte of a 500 us multiframe (V5)      west
gfp_valid          3        in     clk       GFP byte present, one bit a stream          west, lower end
gfp_data           24       in     clk       GFP bytes, stream s in [8s+7:8s]            west, lower end
ch_valid           8        out    clk       channel word present, one bit a channel     east
ch_data            256      out    clk       channel words, channel c in [32c+31:32c]    east
ch_ready           8        in     clk       channel word taken, one bit a channel       east
lcas_mst           64       out    clk       member status, 1 = FAIL, 0 = OK             north, east end
lcas_rs_ack        GROUPS   out    clk       RS-Ack bit of each group                    north, east end
ring_in_valid      1        in     ring_clk  ring byte present                           north, row N east gap
ring_in_data       8        in     ring_clk  ring byte                                   north, row N east gap
ring_out_valid     1        out    ring_clk  ring byte present                           north, row N east gap
ring_out_data      8        out    ring_clk  ring byte                                   north, row N east gap
scan_en            1        in     both      scan shift enable                           north, row N east gap
scan_mode          1        in     both      scan mode, reset synchronizers bypassed     north, row N east gap
scan_in            9        in     both      scan chain inputs                           north, row N east gap
scan_out           9        out    both      scan chain outputs                          north, row N east gap
=================  =======  =====  ========  ==========================================  =====================

Every output except scan_out and ch_data comes from flip-flops of its own
domain. ch_data passes the channel's source select and the FIFO's empty
bypass after a flip-flop (the aligner's pack register, a held GFP word or
the FIFO's head register). No path runs from an input to an output without
a flip-flop.

1.2  Clocks and modes
---------------------

clk and ring_clk are asynchronous to each other. The mbr\_, gfp\_, ch\_ and
lcas\_ ports are timed on clk, and the ring data ports on ring_clk. In the
functional mode scan_en and scan_mode are held at 0 and scan_in is unused.
scan_out is tied to 0 in the RTL and shows the last flip-flop of each chain
in the netlist, so a testbench must not check it. Chains 0 to 7 hold the clk
domain and chain 8 the ring_clk domain.


2  Member stream
================

2.1  Format
-----------

A member byte is presented with mbr_valid at 1, and mbr_member, mbr_data,
mbr_frame and mbr_mframe are read only in that cycle. At most one byte is
presented each cycle, and there is no backpressure. The bytes of different
members may be interleaved in any order.

A VC-12 frame of a member is 35 bytes. Byte 0 is the overhead byte (V5, J2,
N2 or K4) and bytes 1 to 34 are C-12 payload. mbr_frame is 1 on byte 0 of
every frame. mbr_mframe is 1, together with mbr_frame, on V5, the first byte
of the 500 us multiframe of four frames. mbr_mframe is read only when
mbr_frame is 1.

2.2  Framing
------------

Each member keeps a frame index fi (0 to 3, counted modulo 4) and a byte
index. A byte with mbr_frame and mbr_mframe sets fi to 0 and the byte
index to 0. A byte with mbr_frame alone increments fi and sets the byte
index to 0. Any other byte increments the byte index, whatever its
mbr_mframe. The overhead byte of fi = 0, 1, 2 and 3 is
V5, J2, N2 and K4, and only K4 is used.

The bytes of a member are ignored until its first byte with mbr_frame and
mbr_mframe after reset, or after its context became fresh (section 11.1). A byte whose index
would exceed 34 is ignored, and the index stays at 34 until the next frame
marker. The payload index of a payload byte is b = byte index - 1 (0 to 33).

Framing and K4 processing run for every member, whether or not it is
enabled or belongs to an enabled group.


3  K4 processing
================

3.1  Bits and positions
-----------------------

The K4 byte is the overhead byte of fi = 3. K4 bit 1 is mbr_data[7] (the
first bit in ITU-T numbering) and K4 bit 2 is mbr_data[6]. The position p
(0 to 31) counts 500 us multiframes within the 16 ms K4 multiframe.

3.2  Hunting and lock
---------------------

Every K4 byte of a hunting member shifts bit 1 into an 11-bit history,
oldest first. A hunting member becomes locked when its history reads
``0 1 1 1 1 1 1 1 1 1 0`` (the multiframe alignment signal). The member is
then locked with p = 10 for the current multiframe, and its bit-2 history
already holds positions 0 to 10.

A locked member advances p by one, modulo 32, at each of its V5 bytes.
Every K4 byte shifts bit 2 into a 32-bit word, position 0 first. At
positions 0 to 10 bit 1 is compared with the alignment signal. At the K4 of
p = 10 the 16 ms multiframe is bad if any of its eleven bits differed, and
good otherwise. Two consecutive bad multiframes lose the lock, so the member
returns to hunting and its MFI valid flag is cleared. A good multiframe
clears the count of bad ones. The K4 bytes received before a loss of lock
may or may not count toward the next alignment signal, so a new lock is
defined only from the eleventh K4 byte after the loss.

3.3  The K4 bit-2 word
----------------------

The word is complete at the K4 of p = 31. Its fields are listed in the
following table. Multi-bit fields are sent MSB first.

==========  ======  ==========================================
Positions   Field   Use in vcat_rx
==========  ======  ==========================================
0 to 4      MFI     frame count of the member
5 to 10     SQ      sequence number
11 to 14    CTRL    LCAS control word
15          GID     not used
16 to 19    R       reserved, not used
20          RS-Ack  not used (transmit direction)
21 to 28    MST     not used (transmit direction)
29 to 31    CRC-3   check of positions 0 to 28
==========  ======  ==========================================

The CTRL codes are listed in the following table.

=====  =====
Code   Name
=====  =====
0000   FIXED
0001   ADD
0010   NORM
0011   EOS
0101   IDLE
1111   DNU
=====  =====

The CRC-3 is the remainder of M(x) x\ :sup:`3` divided by
x\ :sup:`3` + x + 1, where M(x) holds positions 0 to 28 with position 0 as
the highest power. The register starts at 000 and the result is not
inverted. The remainder's MSB is at position 29. Two examples are given in
the following table.

=====  ==  ====  ===========================================
MFI    SQ  CTRL  Positions 29 to 31 (other fields zero)
=====  ==  ====  ===========================================
1      0   0000  101
5      3   0010  010
=====  ==  ====  ===========================================

A word with a good CRC sets the member's MFI to the word's MFI, sets its MFI
valid flag and passes member, SQ, CTRL and MFI to the LCAS sink. A word with
a bad CRC is dropped and increments the member's CRC error count (8 bits,
saturating).

3.4  Frame count
----------------

At each V5 where p wraps from 31 to 0, the member's MFI increments by one,
modulo 32, so the count runs on between words. The frame count of a member
is the 12-bit value F = {MFI, p, fi}, valid while MFI valid is set. A
payload byte has the payload position P = F x 34 + b.


4  Payload address map
======================

Member m owns bank m[2:0] and the rows {m[5:3], w[5:0]} of that bank, 64
words or 256 bytes. Payload byte b of frame F has the byte address
A = (F[6:0] x 34 + b) mod 256, which equals P mod 256. Its word is
w = A[7:2] and its lane A[1:0]. Lane 0 is bits [31:24] of the bank word and
holds the first byte in time, and lane 3 is bits [7:0].

Bytes are collected in the member's context until the lane-3 byte arrives,
and the complete word is then written to the bank. Only members with MFI
valid write to the banks. The banks and the context SRAM are not visible at
the ports, and their contents are never cleared.


5  Group reference and window
=============================

5.1  Membership
---------------

Member m takes part in group g = MBR_CFG[m].group when the member is
enabled, group g is enabled and the member's MFI valid flag is set. A
member whose group number is GROUPS or more takes part in no group, and its
MST reads FAIL.

5.2  Reference and window
-------------------------

Positions are compared modulo 4096 frames. The difference D between two
positions is formed from the signed 12-bit frame difference and the payload
index difference. A frame difference of more than seven either way is
outside every window.

Each group keeps a reference R, checked and updated for every payload byte
of a taking-part member, with the byte of the same group in the next cycle
seeing the update. The rules are:

- If the group has no reference, R := P.
- Otherwise, with D = P - R, the member is inside the window when
  -204 <= D and D - 1 <= 204 (WINDOW_BYTES, 750 us), and R := P when
  D > 0.
- Otherwise the member is outside the window. Its differential-delay alarm
  is set, R is unchanged and the member is not accepted, so it cannot carry
  and its MST is FAIL. The alarm clears at the member's next byte that is
  inside the window.

R is therefore the position of the least-delayed accepted member.

Beside R, each group keeps the earliest accepted position E and the
members that set R and E, so that a new member cannot stretch the group
beyond the window:

- A byte with D > 0 from a member other than the one that set R is
  accepted only when P - E - 1 <= 204 as well. Otherwise it is outside the
  window as above, and R and E are unchanged.
- An accepted byte sets E when the group has no E, when P < E, or when its
  member is the one that set E. E is therefore the latest accepted byte of
  the most-delayed member.
- When the member that set E stops taking part or its MST goes to FAIL, E
  is cleared by the fourth cycle after that member's refused byte or the
  change that removes it, and the next accepted byte sets it again, so the
  spread shrinks as members leave. A member moved to another group clears
  E in the old one with its first byte in the new one.

R is not lowered while the group has an accepted member. When the member
that set R leaves, reading pauses until a remaining member passes R.

Two rules act without a byte of the member:

- A carrying member that has not yet completed the 16-byte block holding
  the read position Q (positions 16k to 16k + 15, counted modulo 512) with
  the bytes written into its bank has fallen behind the window without
  sending. Its accepted bytes complete blocks, and a byte outside the
  window does not. No block at or beyond a member's next position is
  complete, however far R moves after its last byte. A member that takes
  part in no group is written into its bank all the same, so a member that
  takes part again and carries from its current table entry is judged by
  those bytes, each compared with R of its configured group: after one
  inside the window at or behind R, the blocks before the one holding its
  next position are complete; after one inside the window ahead of R, only
  the 15 blocks before that one are, since the bank addresses of reads
  further behind may already hold its later bytes, until R passes its next
  position; after one outside the window, or one sent while that group has
  no R, none is, until its next byte. When R is set afresh after its group
  had none, no block is complete for a member other than the one whose
  byte set it, until that member's next byte. When the reader comes to
  that position, the member's alarm is set as for a
  byte outside the window, so it is no longer accepted and its MST goes to
  FAIL. No word that needs one of its bytes from that position on is
  delivered, and nothing is counted. A member that does not carry is judged
  by its bytes alone, and the reads of a burst that begins beyond the read
  limit (section 5.3) judge no member.
- The LCAS sink passes every member once in 66 cycles. A group none of
  whose members is accepted when the sink passes it loses its reference, E
  and read position at the end of that sweep, and the next byte of a
  member that takes part sets R again. A group whose members all lose
  their lock, or are all refused, therefore takes them again once they are
  back and within the window of each other.

A byte behind R is compared with the latest byte of a member ahead of it,
and a byte ahead of R or E with the latest byte of a member behind it,
which lies between that byte and the next position. Each rule therefore
takes the smaller difference, R - P, P - R - 1 or P - E - 1, so a member
exactly at the window is never refused, and one less than a byte beyond
it may be accepted, depending on the order of the two members' bytes. A
group loses its reference, E, read position and tables when it is
disabled or reset, and its reference, E and read position when it has no
accepted member as above.

5.3  Read position
------------------

An enabled group with a reference and no read position starts. Its read
position Q is set to the first payload byte of the next 16 ms multiframe,
frame (M + 1) x 128 with b = 0, where M is the MFI part of the frame count
of R, and the table change of section 6.3 is
made on entering it. From then on the group is running (GRP_STAT.running).

A running group may start a read burst when it has carrying members,
R - Q >= 228 (READ_READY_BYTES) and its channel has room (section 8.2).
Ready groups are served round robin, starting after the group served last.
A running group with no carrying member delivers nothing. Its Q follows R
at R - 224 without counting overruns, and the table change is made whenever
Q enters a new 16 ms multiframe.

The aligner keeps pace with every group whose channel has room while the
member stream carries up to 0.62 payload bytes a cycle. Under a heavier
load, or without room, a group can fall behind. If R - Q > 252
(READ_LIMIT_BYTES), the group is realigned. The limit is also checked at
the first bank read of every burst, with the R of that cycle and the Q at
which the burst began, and a burst beyond it delivers no word and
realigns its group. In a realignment Q is set to
R - 224 (READ_LAG_BYTES) at the first carrying member in sequence order,
and the group's overrun count increments. A realignment that enters a new
16 ms multiframe makes the table change. The margins behind these figures
are derived in the specification, section 5.


6  Sequence order and LCAS
==========================

6.1  Carrying members
---------------------

A member carries according to the CTRL of its current table entry. In a
group with GRP_CFG.lcas = 0 (fixed group) a member carries when its CTRL is
FIXED. In an LCAS group a member carries when its CTRL is NORM or EOS. IDLE,
ADD and DNU members do not carry, and a DNU member keeps its SQ but is
skipped. A member that is not accepted, not locked or not MFI valid never
carries, and the current table holds a member as carrying only if it was
also accepted when the next table was formed (section 6.3). A member whose
frame count is set anew is therefore read at once if its current entry
holds it as carrying, and otherwise from its group's next table change on.
MBR_STAT.carrying shows whether it is read.

6.2  Words
----------

Within one payload position of a group, the carrying members are read in
increasing SQ order, and equal SQ values are taken in increasing member
number. The next position follows. Four consecutive bytes of this order
form one 32-bit word, with the first in bits [31:24], and the word goes to
the channel that the group is mapped to. A word may span several positions
and members.

6.3  Change timing
------------------

The CTRL and SQ of the word with MFI = M apply to the payload of the next
16 ms multiframe, from frame F = (M + 1) x 128 (payload index 0 of p = 0,
fi = 0 of MFI M + 1). Each group has a current table, which is used at its
read position, and a next table, which holds the latest good words. When
the group's read position first becomes due in a new 16 ms multiframe
(R - Q reaches 228 with Q in that multiframe), the current table of every
member of the group is loaded from the next table. The change is never
made when Q is merely set, because the words of the slower members for the
previous multiframe may not have arrived yet.

The next table is formed by a sweep over all members that takes 66 cycles,
so a word reaches it 68 to 133 cycles after it arrives. While a word of a
member of the group has not reached the next table, the change waits, and
so does every burst that starts in the last six positions of a 16 ms
multiframe, because a burst can pass six positions. In a group whose
members stay within the window at one byte a cycle, the last word for a
multiframe arrives at least 125 cycles before the change falls due, so the
wait is at most about 20 cycles, which the group's 24 spare positions
cover.

6.4  MST and RS-Ack
-------------------

lcas_mst[m] is 0 (OK) when member m is enabled, its group is enabled, and
the member is locked, MFI valid and without a differential-delay alarm.
Otherwise it is 1 (FAIL). lcas_mst shows the new value by cycle n + 8 for a
byte presented in cycle n that changes its condition, and within eight
cycles after a register write that changes it takes effect in the clk
domain.

lcas_rs_ack[g] toggles once for each table change of group g in which a
member that is NORM, EOS or DNU before or after the change changes its
CTRL or SQ. The decision uses the tables alone, so acceptance, lock and MFI
valid do not count, and neither do steps between IDLE and ADD or SQ changes
of ADD members. The rule applies to fixed groups as well, so the RS-Ack of
a fixed group whose members send FIXED stays at 0. RS-Ack starts at 0 after
reset, and it toggles at the second rising edge of clk after the cycle of
the table change. Section 3 of the model-checking notes gives the two cases
that rule out a rule based on carrying members.

Neither the RS-Ack nor the MST received in the K4 word is used, because
they belong to the transmit direction.


7  GFP streams
==============

Stream s presents a byte on gfp_data[8s+7:8s] with gfp_valid[s] at 1. Each
stream carries at most one byte a cycle and cannot be stalled. Four bytes of
a stream, counted from reset, form a word with the first byte in
bits [31:24]. If the fourth byte is presented in cycle n, the word is
counted into the FIFO of the channel that maps stream s at the end of cycle
n + 2, so it is on an empty channel in cycle n + 3.

A GFP word whose channel FIFO holds eight words, or that no enabled channel
maps, is dropped and increments GFP_DROP[s].


8  Output channels
==================

8.1  Channel map
----------------

CH_MAP[c] selects the source of channel c. With kind 0 the source is the
group given by index, and with kind 1 the GFP stream given by index. An
index of GROUPS or more for a group, or of 3 or more for a stream, selects
no source. A disabled channel selects no source. If several enabled
channels select one source, only the lowest-numbered receives its words. A
map change takes effect from the next word written into a FIFO, and words
already in a FIFO are delivered whatever the map says.

When a group is disabled, a burst of the group whose reads (section 8.2)
start no later than the cycle after the disable takes effect still delivers
its word, and the bytes that it reads after the disable are undefined. The
group's other bursts deliver nothing.

A group that no enabled channel maps is still aligned and runs LCAS. Its
bursts still run, so it keeps pace, and each of its words is discarded and
counted in GRP_DISCARD.

8.2  FIFO and handshake
-----------------------

Each channel has an 8-word FIFO (CHANNEL_FIFO_DEPTH). ch_valid[c] is 1 when
the FIFO is not empty, and ch_data[32c+31:32c] is then its oldest word. A
word leaves when ch_valid[c] and ch_ready[c] are both 1 at a rising edge of
clk. A word is counted into the FIFO at the end of one cycle and its data
arrives in the next. If the FIFO holds no other word, the arriving word is
on the channel in that cycle, through the FIFO's bypass, and it is stored
only if it is not taken. Once ch_valid[c] is 1, it and the word stay until the
word is taken, except through rst_n. ch_data is not defined while ch_valid
is 0.

A group has room (group_ready) when no enabled channel maps it, or when the
FIFO of the lowest-numbered channel that maps it has at least three free
entries. The aligner reads a word's four bytes in cycles 0 to 3 of a burst
and counts the word into the FIFO at the end of cycle 4, so without
backpressure the word is on the channel in cycle 5. The reads start only
once the burst's fourth byte has been found, so a rank whose member no
longer carries never stretches them. The word switch takes the channel
from the map of cycle 3. This latency is asserted inside the design for
every burst whose word is delivered and whose group the map gives the
same channel from cycle 0 to cycle 3, so a violation fails any run. A
burst that a map change moves to another channel in that time is not
checked. A group word that
finds its FIFO full, which can happen only after a map change, is discarded
and counted in GRP_DISCARD.


9  Register ring
================

9.1  Frame format
-----------------

The ring carries frames of eight bytes on consecutive ring_clk cycles with
ring_in_valid at 1. The bytes are listed in the following table.

=====  ========  ==============================================================
Byte   Bits      Contents
=====  ========  ==============================================================
0      7         1 write, 0 read
0      6:5       status: 00 request, 01 done, 10 core not ready, 11 address error
0      4:0       zero
1      7:0       hop count
2      7:0       register address [15:8]
3      7:0       register address [7:0]
4      7:0       data [31:24]
5      7:0       data [23:16]
6      7:0       data [15:8]
7      7:0       data [7:0]
=====  ========  ==============================================================

A frame ends after its eighth byte, and the next valid byte starts a new
frame. A frame whose valid drops before its eighth byte is discarded.

9.2  Node behaviour
-------------------

The node stores the whole frame and then acts on it. A frame with hop count
0 and status 00 is for this node:

- A read returns the register value in bytes 4 to 7 with status 01.
- A write updates the register, returns status 01 and echoes the data.
- An unmapped address returns status 11, with the data echoed for a write
  and zero for a read.
- If the clk domain is in reset when the access would be made, or enters
  reset while the access is pending, status 10 is returned. A write
  answered with status 10 leaves every register at its reset value,
  because rst_n clears the registers and the request stays low until the
  clk domain has left reset (section 11.1).

Every other frame is forwarded unchanged except that a hop count other than
0 is decremented. The answer keeps bytes 1 to 3 and bit 7 of byte 0 of the
request, and bits 4:0 of byte 0 are 0.

9.3  Timing
-----------

The answer or forwarded frame is sent as eight bytes on consecutive ring_clk
cycles with ring_out_valid at 1. Its first byte is sent no earlier than the
cycle after the eighth input byte and no later than 16 ring_clk cycles
after it. ring_out_data is not defined while ring_out_valid is 0. While the
node holds or sends a frame, arriving bytes are dropped, so a ring master
sends the next frame only after the last one has returned.


10  Registers
=============

10.1  Register map
------------------

Registers are 32-bit words at 16-bit word addresses. They are listed in the
following table. The reset value is 0 unless the table gives another.

===============  ===============  ===========================  ===========  ========================================
Address          Name             Access                       Reset        Fields
===============  ===============  ===========================  ===========  ========================================
0x0000           ID               RO                           0x5643_0001  identifier
0x0001           SIZES            RO                           see text     [31:24] members 64, [23:16] GROUPS,
                                                                            [15:8] channels 8, [7:0] GFP streams 3
0x0010 + c       CH_MAP[c]        RW                           0            [31] enable, [8] kind (1 GFP),
                                                                            [4:0] index
0x0040 + m       MBR_CFG[m]       RW                           0            [31] enable, [4:0] group
0x0080 + g       GRP_CFG[g]       RW                           0            [31] enable, [0] lcas (0 fixed group)
0x0100 + m       MBR_STAT[m]      RO, write clears CRC count   0x0000_0010  table below
0x0180 + g       GRP_STAT[g]      RO                           0            [0] running, [1] RS-Ack,
                                                                            [8:2] carrying members (0 to 64)
0x01C0 + g       GRP_DISCARD[g]   RO, write clears             0            [15:0] words discarded, saturating
0x01E0 + g       GRP_OVERRUN[g]   RO, write clears             0            [15:0] realignments, saturating
0x0200 + s       GFP_DROP[s]      RO, write clears             0            [15:0] GFP words dropped, saturating
===============  ===============  ===========================  ===========  ========================================

SIZES reads 0x400C_0803 while GROUPS is 12. GRP_STAT's count is the
number of members that carried in the group's current table when that
table last changed, and it reads 0 while the group is disabled. MBR_STAT's
carrying bit also requires that the member is accepted now (section 6.1),
so between two table changes the count need not equal the sum of the
members' carrying bits. The fields of MBR_STAT are listed in the following
table. Its reset value shows MST at 1 (FAIL).

=======  ===========  ================================================
Bits     Field        Meaning
=======  ===========  ================================================
0        locked       K4 multiframe found (section 3.2)
1        mfi_valid    a good K4 word has been received since lock
2        alarm        differential-delay alarm
3        carrying     carrying in the current table and accepted now,
                      not defined before the group's first table change
                      after it is enabled
4        mst          same as lcas_mst[m]
8:5      ctrl         CTRL of the last good word
14:9     sq           SQ of the last good word
19:15    mfi          current MFI
31:24    crc_errors   K4 words with a bad CRC, saturating at 255
=======  ===========  ================================================

10.2  Access rules
------------------

Fields not listed read 0 and ignore writes. Addresses in the GROUPS-sized
ranges at or beyond GROUPS, and every address not listed, are unmapped and
answer with status 11. A write to a read-only register other than a counter
is ignored and answers with status 01. A write of any data to a counter
clears it, and a write to MBR_STAT clears only its CRC error count. A
configuration change takes effect for the next byte or word that uses it.
A member moved to another group leaves the old group's read order at that
group's first table change after the move has reached the next table
(section 6.3), and enters the new group's at the new group's first such
change.


11  Resets
==========

11.1  Core reset (rst_n)
------------------------

rst_n is asserted asynchronously. From the moment it falls, the clk domain
is in reset and its outputs take their reset values without a clock edge:
every ch_valid is 0, lcas_mst is all ones and lcas_rs_ack is 0. Every
register except ID and SIZES is at its reset value, so every member, group
and channel is disabled, every counter is 0 and every channel FIFO is empty.
While the clk domain is in reset, no member byte or GFP byte is accepted.

rst_n is released through a two-stage synchronizer on clk. With rst_n
rising away from a clk edge, the clk domain leaves reset at the second
rising edge of clk after the rise. A member or GFP byte presented in the
cycle that ends with that second edge, or earlier, is ignored, and one
presented in the following cycle is accepted. A testbench may simply wait
three cycles.

The context SRAM and the banks are not cleared. Each context word in use
(words 0 and 1 of every member) has its own valid flag in flip-flops,
which rst_n clears and the byte that writes the word sets. A word whose
flag is clear reads as zero. The first byte a member presents after rst_n
is taken only with mbr_frame and mbr_mframe and writes word 0 afresh, and the member is
hunting and has no MFI. Its first K4 byte starts both K4 histories filled
with zeros, so the leading 0 of the alignment signal may come from the
fill, and a first word that began before that byte may count as a CRC
error.

rst_n alone leaves the ring domain running, and the ring side sees rst_n
through a two-stage synchronizer on ring_clk. A frame for this node whose
eighth byte is taken while rst_n is low is answered with status 10. One
whose eighth byte is taken at the fourth rising edge of ring_clk after
rst_n rises, or later, is served normally, and one taken between these
points may get either answer. A frame that is pending when rst_n falls is
answered as section 9.2 gives. rst_n also clears the ring side's request
at once, and the request stays low until the second rising edge of
ring_clk after rst_n rises, so a pending access is answered with status 10
and has no effect after the reset. After its reset the clk domain takes no
ring request until it has seen the request low, because its request
synchronizer resets to 1.

rst_n must be held low for at least three clk cycles (36 ns), and
ring_rst_n for at least three ring_clk cycles (150 ns).

11.2  Ring reset (ring_rst_n)
-----------------------------

ring_rst_n is asserted asynchronously and released through a two-stage
synchronizer on ring_clk, with the same timing as rst_n on its own clock.
While the ring domain is in reset, ring_out_valid and ring_out_data are 0
and ring_in is ignored. A frame being received, held or sent is lost, and a
write that has already been passed to the clk domain may or may not take
effect. The clk domain keeps its configuration and keeps running. A frame
whose first byte is presented in the cycle after the second ring_clk edge
following the release is taken and served normally.

11.3  Scan mode
---------------

While scan_mode is 1, both reset synchronizers are bypassed and each
domain's reset follows its port directly. scan_en drives the test enable of
every clock gate.


12  Where requests meet
=======================

Requests that can meet on one address or resource are listed in the
following table with their outcome.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Line write and aligner read on a bank port
     - The read wins. The write waits in the bank's 8-entry write buffer,
       first in first out, and a burst starts only when every write
       buffer is empty. No byte is lost.
   * - Context SRAM read (port 1) and write (port 0) on one row in one
       cycle
     - The read result is not used. The update in flight is bypassed.
   * - The same member in consecutive cycles
     - Up to two updates of one member are in flight and bypassed, so
       every byte counts.
   * - Two bytes of one group in consecutive cycles
     - The second sees R and E as written by the first.
   * - A byte passing R from a member other than the one that set R
     - Refused with the alarm when it lies more than 204 bytes ahead of
       E. R, E and the members in service are unchanged (section 5.2).
   * - Ring access against rst_n
     - Status 10, and a write leaves every register at its reset value
       (section 11.1).
   * - Ring access against ring_rst_n
     - No answer. A write already passed to the clk domain may or may not
       take effect (section 11.2).
   * - A channel FIFO without three free entries
     - The aligner starts no burst for that group. The group uses its
       spare buffer and is realigned past 252 bytes (GRP_OVERRUN).
   * - A GFP word against a full FIFO
     - The word is dropped and counted in GFP_DROP, also when a word
       leaves that FIFO in the same cycle.
   * - A counter write against an increment
     - The write wins and the counter reads 0 afterwards. The same holds
       for the CRC error count and a write to MBR_STAT.
   * - Two channels mapping one source
     - The lowest-numbered enabled channel receives every word and sets
       group_ready. The others receive nothing.
   * - Several groups ready in one cycle
     - Round robin, starting after the group served last.
   * - A register write against a byte or word that uses the register
     - The order is free. The change applies from the next byte or word
       that uses it.
