..
   ===========================================================================
   specification.rst   Block specification, floorplan and clocking of vcat_rx
   ===========================================================================

=====================
vcat_rx specification
=====================


1  Design
=========

vcat_rx is the receive half of the chip's VC-12 virtual-concatenation path
for its two STM-1 line ports. The low-order pointer processors deliver up
to 64 VC-12 members as one tagged byte stream. The block extracts the K4
overhead of each member, writes each member's payload into delay banks,
realigns the members of each group by their multiframe indicator (MFI) and
reads them in sequence order. A word switch places the groups and up to
three VC-3 GFP streams of the second port onto eight 32-bit channels toward
the deframers. An LCAS sink controller adds and removes members hitlessly,
refuses a member outside the delay window, and returns member status (MST)
and RS-Ack to the transmit side. Configuration and status are reached over
a daisy-chained register ring on its own clock.

The block is built in sky130hd at 83.33 MHz with nine SRAM macros of the
kit. It is hardened flat as one level named vcat_rx, with no hardened
partition inside, so flat timing across a hierarchy does not apply to it.
The base revision and the ECO revision (section 11) are two sign-off
configurations of that one level.

What is seen at the ports and registers is specified in the interface
document. The VC-12 multiframe, the K4 byte and the MFI and SQ of virtual
concatenation follow ITU-T G.707, "Network node interface for the
synchronous digital hierarchy (SDH)", sections on the VC-12 path overhead
and on virtual concatenation of VC-12. The LCAS sink follows ITU-T G.7042,
"Link capacity adjustment scheme (LCAS) for virtual concatenated signals",
sections on the control packet and the sink operation. The lock of a
member and its delay alarm play the parts of the loss-of-multiframe and
loss-of-alignment defects of ITU-T G.783, "Characteristics of synchronous
digital hierarchy (SDH) equipment functional blocks", but their detection
rules are this block's own. The inverse-multiplexing background, with the
receive-side alignment of members by frame count, MFI and SQ and the adding
and removing of links, follows the thesis "Design and Implementation of a
Multi-E1 Inverse Multiplexing Chip Based on FPGA", chapters 2 to 4.


2  Clocks, resets and modes
===========================

2.1  Clocks
-----------

The clocks and resets are listed in the following table.

==========  =========  =======  ==============================================
Port        Frequency  Period   Domain
==========  =========  =======  ==============================================
clk         83.33 MHz  12.0 ns  everything except the ring interface
ring_clk    20 MHz     50.0 ns  ring shift stages, request and answer holding
rst_n       async      none     resets the clk domain
ring_rst_n  async      none     resets the ring_clk domain
==========  =========  =======  ==============================================

ring_clk is asynchronous to clk. The configuration, status and counter
registers are in the clk domain. A ring access crosses by a four-phase
request and acknowledge, both low when idle, each through a two-stage
synchronizer. The address, data and write flag on the ring side, and the
read data on the clk side, stay stable in holding registers that are not
reset, so a reset can only ever lower a request. The crossing is qualified
by the handshake, and its paths are constrained by a maximum delay rather
than cut.

The ring node raises a request without waiting for the acknowledge of the
previous access, because that acknowledge is always low by then. A request
falls at least 17 ring_clk cycles before the next one rises (the eight
bytes of the answer, the eight of the next frame and the decision), and
after a ring reset the first request rises in the tenth ring_clk cycle. The
acknowledge falls within five clk cycles of a low request, counting a
synchronizer stage that settles late and an access that the core had just
taken, and the ring side then sees it low within three ring_clk cycles. It
is therefore low before the next request is raised as long as five clk
cycles are shorter than seven ring_clk cycles. This holds in both modes
(12.0 ns against 50.0 ns in func, 50.0 ns against 50.0 ns in shift), so the
node has no state that waits for the acknowledge to fall.

2.2  Modes
----------

Two modes are timed, as listed in the following table. The constraints are
one SDC file for each mode, arranged by clock and interface.

=======  ===========  ===========  =========  ======================  ===================
Mode     clk          ring_clk     scan_mode  scan_en                 Port budgets
=======  ===========  ===========  =========  ======================  ===================
func     12.0 ns      50.0 ns      0          0                       section 2 of the
                                                                      integration notes
shift    50.0 ns      50.0 ns      1          free, 20 ns budget      20 ns on every port
=======  ===========  ===========  =========  ======================  ===================

scan_en is left free in the shift mode so that the change from shift to
capture is timed. In the func mode the scan ports are listed as inserted.

2.3  Resets
-----------

Each reset is asserted asynchronously and released through a two-stage
reset synchronizer of its own domain. Each is also synchronized into the
other domain. A reset of one domain alone leaves the other domain running.

While rst_n is asserted, no member byte or GFP byte is accepted, every
ch_valid is 0, lcas_mst is all ones (FAIL), lcas_rs_ack is 0, every
configuration register and counter is 0, and the ring side answers a core
access with the not-ready status instead of waiting. After rst_n ends, the
core takes no ring request until it has seen the request low, so no access
is made twice. The context SRAM and the banks are not cleared. Each
context word in use has a valid flag in flip-flops, cleared by rst_n and
set by the byte that writes the word, and a word whose flag is clear reads
as zero, so a member starts from a fresh context and K4 decoding starts
afresh. The group
number of a member always comes from the configuration registers and never
from its context word.

While ring_rst_n is asserted, ring_out_valid and ring_out_data are 0,
ring_in is ignored, and the clk domain keeps its configuration and keeps
running. The cycle timing of both releases and of the ring answers around
them is given in the interface document, section 11.


3  Units and pipeline
=====================

3.1  Units
----------

The units follow the data flow from west to east, as listed in the
following table. Each unit is one module in one file. SRAMs, clock gates
and synchronizers are reached only through the wrappers sram_bank,
sram_context, clock_gate, sync_2ff and reset_sync.

==================  ==========================================================  ================================
Unit                Function                                                    State
==================  ==========================================================  ================================
overhead_extractor  registers the member stream, tracks each member's frame     context SRAM, 4 words a member
                    phase, finds the K4 multiframe and decodes the K4 bit-2
                    word
write_gather        packs payload bytes into 32-bit words and writes them to    partial words in the context
                    the member's bank at an address from its frame count        SRAM, a write buffer per bank
group_aligner       keeps one reference per group, checks each byte against     group table, each member's
                    the window, reads members in sequence order and emits at    count of completed blocks and
                    most one word a cycle with its group number                 pack registers in flip-flops
lcas_sink           per-member LCAS state, MST, RS-Ack, the sequence order of   flip-flops
                    each group and the frame at which a change takes effect
gfp_ingress         registers the three GFP byte streams and packs each into    flip-flops
                    32-bit words
word_switch         writes each word into the FIFO of the channel mapped to     channel map and FIFOs in
                    its source, one source a channel                            flip-flops
register_ring       the ring node and its crossing into clk                     flip-flops
register_bank       the configuration registers and counters, and the status    flip-flops
                    reads through the units' read ports (section 3.4)
==================  ==========================================================  ================================

3.2  Member byte path
---------------------

Every member byte reads its member's context on port 1 of the context SRAM,
and the updated context is written on port 0 two cycles later. Up to two
updates of one member can therefore be in flight, and both are bypassed
into the next read of that member, so a member may send bytes in
consecutive cycles. When a member's lane-3 byte arrives, write_gather
hands the complete word to the member's bank. This read-modify-write
pipeline, together with the group table of section 3.3, is model-checked
cycle by cycle, as the model-checking document describes.

3.3  Designed timing hazards
----------------------------

Three timing hazards are designed in from the start.

The first is the half-cycle SRAM read. Bank and context read data appear
after the falling edge of the cycle after the address, so about 5 ns remain
to the next rising edge (an estimate, from the typical-only Liberty of the
SRAMs). The aligner uses this time directly. Each byte goes from the bank's
data pins through a lane select beside the bank and a tree of two-input
ORs over the banks straight into the pack register, with no register of
its own. The pack register must therefore be placed within about 1.5 mm
of every bank.

The second is the group table. The reference of a group is read, compared
with the arriving byte's position and written back in one cycle, because
the next byte of that group can follow at once. The member's group number
comes from the member-to-group configuration registers one stage earlier.
The table is a flip-flop array of GROUPS entries with a bypass of its own
write, so a byte sees the update of the byte in the previous cycle. The
member search that follows the sequence order keeps a look-ahead copy of
its 64 hits in flip-flops, so the decision to end a burst comes from
registered hits instead of a live search. The look-ahead search is made
both for rank 0 and for the rank after the cursor's, and the rank wrap,
which comes late through the group's carrying count, only selects one of
the two results. A cursor reads the next table only when it has just
entered a multiframe, and every cursor write that marks a table change
pending also sets rank 0, so the next table is searched only for ranks 0
and 1. The LCAS sink therefore sends two flags of each member's next rank
(rank 0, rank 1) in place of the rank, and an assertion in the aligner
fails any run in which a group waits for its table change at another
rank. The OR of the selected hits decides in the same cycle
whether the reads of a burst start, as described below, so it cannot wait
for the wrap.

The third is the read-to-channel latency. Without backpressure the first
byte of an aligner read must reach its output channel within five cycles.
The cycles of one burst are listed in the following table.

======  ==================================================================
Cycle   Action
======  ==================================================================
0       bank read of byte 0
1       byte 0 into the pack register, bank read of byte 1
2       byte 1 into the pack register, bank read of byte 2
3       byte 2 into the pack register, bank read of byte 3
4       byte 3 into the pack register, word counted into the channel FIFO
        at the end of the cycle
5       word on ch_data with ch_valid through the FIFO's bypass, when the
        FIFO was empty, and stored at the end of the cycle if not taken
======  ==================================================================

A rank whose member no longer carries costs the member search a lookup
and gives no byte. The reads of a burst therefore start only when the
look-ahead search shows that the next lookup finds the fourth byte, so that
they take four consecutive cycles whatever ranks the burst passed. Cycle 0
is the cycle of that lookup, and the bytes found before it wait in a hold
entry for each slot. During a burst the aligner owns the bank port and line
writes wait in the bank's write buffer. A burst starts only when every
write buffer is empty, so a waiting write is always granted before the
next burst. The latency is asserted inside the top level for every burst
whose word is delivered and whose group keeps its channel until the word
switch decodes the map in cycle 3, so any run that breaks it fails.

3.4  Read ports of the member and group tables
----------------------------------------------

The register bank reads one member or one group in each ring access. The
state that MBR_STAT and GRP_STAT report stays in the unit that keeps it,
and each of these units has a read port beside its tables. The bank drives
status_index from the low six bits of its held address, which is loaded
on the edge that takes the request and enters the DECODE state, and stays
unchanged to the end of the access. DECODE lasts one cycle. Each unit selects a member by all six bits, or a group
by the low five, and registers the fields on every clk edge. The fields
are therefore ready in the EXECUTE state, where the bank joins them with
its own CRC error count and loads the response, so no state is added to
the access. The units' fields are taken one clk cycle before the bank's
own, which cannot be seen across the asynchronous ring. The fields of one
MBR_STAT read are not one snapshot of the member. Each unit updates its
own on its own events, so a read can show a new MFI together with the SQ
and CTRL of the previous K4 word, or an MST that has not yet followed its
condition. The units' status registers are clocked by the ungated clk.

The member configuration (MBR_CFG) is kept in the LCAS sink, because the
sink forms every member's MST condition and sequence code from it in
every cycle and its rank sweep copies every member's group at once. The
bank writes it with member_config_write in the EXECUTE state of a write
access, with the enable and group from the held data and the member
from status_index, and reads it back through the sink's status port like
the status fields. A write and a read of MBR_CFG therefore behave as if
the registers were in the bank.

The aligner's check of a byte needs the enable and group of the byte's
member. The overhead extractor gives its stage-2 member on
byte_lookup_member, and the LCAS sink returns byte_group and byte_enable
from flip-flops loaded on the same edge as byte_member. Both are taken
from the configuration of the cycle in which the byte leaves stage 2.

The ports are listed in the following table. Each is an output of the
unit named and comes straight from a flip-flop on clk, except the three
member configuration write ports, which the bank decodes from its state
and held registers. The status fields are loaded on every edge and have
no reset, like the bank's held address that selects them. byte_group and
byte_enable are reset by rst_n.

==================  =====================  ====  =============================================
Unit                Port                   Bits  Contents
==================  =====================  ====  =============================================
register_bank       status_index           6     held address [5:0], member or group number
register_bank       member_config_write    1     MBR_CFG write in EXECUTE, member in status_index
register_bank       member_config_enable   1     held data [31], the member's enable
register_bank       member_config_group    5     held data [4:0], the member's group
lcas_sink           status_member_enable   1     MBR_CFG enable of the member
lcas_sink           status_member_group    5     MBR_CFG group of the member
overhead_extractor  status_locked          1     lock flag of the member
overhead_extractor  status_mfi_valid       1     MFI valid flag of the member
overhead_extractor  status_mfi             5     current MFI of the member
group_aligner       status_delay_alarm     1     delay alarm of the member
group_aligner       status_running         1     running flag of the group
lcas_sink           status_carrying        1     carrying in the current table, and accepted
lcas_sink           status_mst             1     MST of the member, as on lcas_mst
lcas_sink           status_ctrl            4     CTRL of the member's last good word
lcas_sink           status_sq              6     SQ of the member's last good word
lcas_sink           status_rs_ack          1     RS-Ack of the group
lcas_sink           status_carrying_count  7     carrying members in the group's current table
overhead_extractor  byte_lookup_member     6     member in stage 2
lcas_sink           byte_group             5     group of byte_lookup_member
lcas_sink           byte_enable            1     enable of byte_lookup_member
==================  =====================  ====  =============================================

3.5  Member-wide buses
----------------------

A bus with a bit or field for every member leaves a unit only where its
consumer uses every member in the same cycle. Such a bus runs the length
of the tables on both sides, so every one-member read goes through a port
of section 3.4 instead. The buses that remain are listed in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 30 8 18 14 30

   * - Bus
     - Bits
     - From
     - To
     - Use of every member in one cycle
   * - member_locked, member_mfi_valid
     - 128
     - overhead_extractor
     - lcas_sink
     - Each member's MST condition is formed every cycle.
   * - member_delay_alarm
     - 64
     - group_aligner
     - lcas_sink
     - Each member's MST condition is formed every cycle.
   * - current_carrying, current_group, current_rank
     - 768
     - lcas_sink
     - group_aligner
     - Both member searches compare every member with the cursor's group
       and rank in the lookup cycle, and every group's live flag is
       reduced from all members.
   * - next_carrying, next_group, next_rank_zero, next_rank_one
     - 512
     - lcas_sink
     - group_aligner
     - Both member searches, when the cursor reads the next table, at
       rank 0 or rank 1 only (section 3.3).
   * - member_live
     - 64
     - lcas_sink
     - group_aligner
     - Both member searches and the group live flags.
   * - lcas_mst
     - 64
     - lcas_sink
     - port
     - One pin for each member.

The aligner also reads member_live for the earliest member of each group,
one member for each of the GROUPS groups. That select stays in the aligner
because the whole bus is there for the member searches, and a registered
port would drop a stale earliest position one cycle later.

The LCAS sink's rank sweep fetches one member's snapshot entry (carrying
flag, group and SQ) in each step. Each octet of members registers the
entry of the next step one cycle ahead, and the fetch selects among the
eight octet registers, so the 704 snapshot bits that the sweep reads never
meet at one select. The entry of step 0 is taken from the values that the
snapshot loads at the publish.


4  Memories
===========

4.1  Macros
-----------

The memories are macros of sky130_sram_macros, listed in the following
table. Each bank uses port 0 alone, so that its data pins face one
channel. Port 1 of each bank is deselected with its inputs tied.

=====================  =================================  =================  =====================  ==========================
Instance               Macro                              Size (um)          Ports used             Contents
=====================  =================================  =================  =====================  ==========================
u_bank0 to u_bank7     sky130_sram_2kbyte_1rw1r_32x512_8  683.10 x 416.54    port 0                 payload of 8 members each
u_context              sky130_sram_1kbyte_1rw1r_32x256_8  479.78 x 397.50    port 1 read, port 0    member contexts
                                                                             write
=====================  =================================  =================  =====================  ==========================

4.2  Bank map
-------------

Member m owns bank m[2:0] and the rows {m[5:3], w[5:0]} of that bank, 64
words or 256 bytes. A payload byte at position P has the byte address
A = P mod 256, word w = A[7:2] and lane A[1:0], with lane 0 in bits [31:24].
Because 128 frames of 34 bytes are 17 x 256 bytes, the address can be formed
from the low seven bits of the frame count, as (F[6:0] x 34 + b) mod 256.

4.3  Context map
----------------

The context SRAM row of member m and word k is {m[5:0], k[1:0]}. The words
are listed in the following table.

=====  ====================================================
Word   Contents
=====  ====================================================
0      byte index and the partial word (lanes 0 to 2)
1      K4 bit-1 and bit-2 histories
2      reserved
3      reserved
=====  ====================================================

4.4  Timing and power of the macros
-----------------------------------

The SRAMs have typical-corner Liberty only. They are timed with a 10%
derate, and their 0.04 ns input slew limit is listed as a macro pin limit
that no cell meets. The constraints hold data nets to the standard cells'
own limit of 1.5 ns and the clk and ring_clk ports to 0.75 ns. The timer
leaves the pins of a propagated clock out of its slew check, so the
clock report (scripts/clock_report.tcl) holds every pin of a clock net
to 0.75 ns at the slow corner. The flow's own view of the macros holds
every SRAM input to 0.70 ns, so that legal placement leaves them under
0.75 ns, because the macros' tables end at 0.04 ns and a slower edge is
timed only by extrapolation; the repair summary gives the worst SRAM
input edge. Sign-off reads the kit's SRAM Liberty and holds the listed
address and mask pins to the 1.5 ns design limit only. The SRAMs' power is taken as 5 mW for
each 512x32 macro and 3 mW for the 256x32 macro, 43 mW in all. Every figure in this document
that rests on the SRAM timing is marked as an estimate.


5  Sizes and margins
====================

5.1  Line rate
--------------

Two full STM-1 ports carry at most 63 VC-12 members on one port and three
VC-3 on the other. A VC-12 carries 34 payload bytes and a VC-3 756 payload
bytes every 125 us, so the two ports offer
63 x 34 + 3 x 756 = 2,142 + 2,268 = 4,410 payload bytes in 125 us. At
12.0 ns, 125 us is 10,417 cycles, so the line rate is 4,410 / 10,417 =
0.423 payload bytes a cycle. The sustained run fills the eight channels
with five groups and three GFP streams at that load, and the throughput
goal is 400 payload bytes each 1,000 cycles.

5.2  Aligner capacity and load
------------------------------

The aligner reads at most one byte a cycle from all banks together. The
groups' share of the line rate is 2,142 / 10,417 = 0.206 bytes a cycle, so
aligner reads use about 0.21 of its capacity, and line writes, one for each
four bytes, use about 0.05 of the bank port cycles. The member stream itself
carries 63 x 35 = 2,205 bytes in 125 us, 0.212 bytes a cycle, against its
limit of one. A bank is therefore idle most of the time, and only the
bursts of section 3.3 need the write buffers. The sustained run at three
times line rate loads the aligner to about 0.62.

5.3  Bank depth
---------------

The block must absorb 750 us of differential delay. 750 us is six frames
of 125 us, and a member carries 34 payload bytes a frame, so the window is
6 x 34 = 204 bytes (WINDOW_BYTES). A member owns 256 bytes of its bank,
which is 941 us of payload, and 256 - 204 = 52 bytes (about 190 us) remain
for the read position and the window edges.

5.4  Read lag, ready point and limit
------------------------------------

The read position Q trails the reference R, which is the position of the
least-delayed member. The figures are derived in the following table.

================  =====  =============================================================
Figure            Bytes  Derivation
================  =====  =============================================================
WINDOW_BYTES      204    750 us of delay, 6 frames x 34 bytes
READ_LAG_BYTES    224    204 + 4 + 16. The most-delayed accepted member lies up to
                         204 bytes behind R. Its bytes reach the bank only as whole
                         words, which costs 4 bytes. A completed word can wait up to
                         12 cycles for the bank port (a 4-cycle burst, then up to
                         seven older writes and its own), while R moves at most one
                         byte a cycle, and 16 bytes cover that wait in whole words.
READ_READY_BYTES  228    224 + 4. One burst moves Q by at most 4 positions (a group
                         with one carrying member).
READ_LIMIT_BYTES  252    256 - 4. The least-delayed member's word that holds R is
                         written when its fourth byte arrives, and covers up to 3
                         positions past R. Those positions share their bank addresses
                         with R - 256 to R - 253, so data at R - 252 and later is never
                         overwritten before it is read.
================  =====  =============================================================

A group can be picked again in the last lookup of its own burst, on lag
flags formed two positions earlier, so its next burst can start with
R - Q = 226 and read up to R - 223, and Q can stand at R - 222 after it. The
most-delayed accepted member, at most 205 behind R, then completed the
word of every read at least 15 positions and so at least 15 cycles
earlier, which still covers the 12-cycle write wait.

Of the 52 spare bytes, 20 therefore go to the read lag, 4 to the overwrite
margin, and 28 lie between the lag and the limit. From the ready point a
group can wait 252 - 228 = 24 bytes, about 88 us, for its channel before it
is realigned and its overrun is counted.

R moves on by up to one position a cycle while a burst waits for the write
buffers and steps through its lookups, so the limit is checked again at
the burst's first bank read, with the R of that cycle. A burst beyond it
delivers no word and realigns its group. Bytes read later in the burst lie
at or after the first and at most three cycles later, so they are still
intact.

The aligner also counts, for each member, the 16-byte blocks that the
member has completed with the bytes written into its bank, modulo 32 (512
positions). Each byte that loads the count loads the block of the
member's next position, with a class of two bits. An accepted byte loads
the count, and a byte outside the window leaves it as it is, so the count
of a member that takes part never lies ahead of R. A member that takes
part in no group is written into its bank all the same, so each of its
bytes loads the count too, compared with R of its configured group. A
read whose block lies 1 to 16 blocks behind the count is written for an
accepted byte and for such a byte inside the window at or behind R. Inside
the window ahead of R, the member's writes may already have reused the
bank addresses of reads 256 positions behind its next position, so only 1
to 15 blocks behind are written. Outside the window, or while that group
has no R, no read is written until the member's next byte.

The count stays fixed while its member sends nothing, and the reads come
round to the same block number 512 positions on, so the class follows R
of the group that the member's current table entry names, at every write
of R. A write moves R on by at most 205 positions, so by at most 13
blocks. When R lies 16 to 28 blocks past a count of the first two kinds,
every read within the limit lies at or past the member's next position,
and no read is written from then on. A count 15 or fewer blocks behind R
before a write lies in that band after it, and the reads, at least 13
blocks behind R, would take it as written again only at 29. An ahead
count lies at most 13 blocks ahead of R, so it comes into the band of 1
to 15 blocks behind R first; R has then passed the member's next
position, no read within the limit reaches a reused address, and the
class becomes the first. An R set afresh after the group had none bears
no relation to the counts, so it leaves no read written for any member
of the group; the member whose byte set it loads its count again with
its next byte, long before the group reads. A byte of the member in the
same cycle wins over R. A member that takes
part again and carries from its current table entry is therefore judged
by what its bank holds, however far R has moved since its last byte, and
so is an accepted member of a group whose reads stop while R moves on.
Every bank read lies at least 223 positions behind R, as
derived above, and an accepted member lies at most 205 positions behind
R. The block holding a read is therefore complete for every accepted
member, with 3 positions to spare. A carrying member read in a block that
it has not completed has fallen behind the window without sending. The
count tells that case apart from a member up to 256 positions ahead of
the reader, so the member is refused when the reader comes to it and the
word that needs its byte is dropped. The reads of a burst whose first read
lies within the limit lie at most 255 positions behind R, since R moves
at most three positions in the three cycles that follow. A burst beyond
the limit drops its word, and its reads, which can lie more than 256
positions behind a member, judge no member. Blocks need 5 bits a member
where whole words would need 7, and the class 2 more.

A byte ahead of R or E is measured to the position after the other
member's latest byte, so when a newcomer passes R, the latest byte of the
most-delayed member can lie 205 positions behind the new R until that
member's next byte arrives. The 16 bytes of the read lag cover that
position as well, because the write wait needs only 12.

A group also waits at its 16 ms boundary while a K4 word of one of its
members has not yet reached the next table (interface document, section
6.3). The LCAS sink forms the next table in a sweep of 66 cycles, so a word
reaches it at most 133 cycles after it arrives. A member that stays within
the window at one byte a cycle sends its last word of a multiframe at least
125 cycles before the table change falls due, since it and the leading
member each send about 60 bytes in between. Bursts stop six positions
before the boundary, about 12 cycles at that rate, so the wait is at most
about 20 cycles, and R moves at most 10 positions of the 24 in that time.
In the run ``k4_boundary`` the last word came 125 or 126 cycles before
the change was due, and the group waited 16 cycles at each of the two
boundaries where the word had just missed a sweep, without an overrun.

5.5  Write buffer depth
-----------------------

A bank holds eight members, and their words can be completed in eight
successive cycles. Each bank's write buffer has eight entries
(WRITE_BUFFER_DEPTH), first in first out, so the longest run of writes to
one bank fits even when the whole run meets a burst.

5.6  Channel FIFO depth and threshold
-------------------------------------

A burst counts its word into the FIFO at the end of cycle 4 and stores
its data at the end of cycle 5 unless the word is taken at once through
the bypass. The next burst of the group is picked in cycle 0, in the lookup
of the fourth byte, and the one after it four lookups later, in cycle 4,
before the first word is counted. Three words of one group can therefore
be in flight against one check, so a group is ready only when its FIFO has
at least three free entries. Each FIFO has eight entries
(CHANNEL_FIFO_DEPTH), which leaves five words, 20 bytes, to ride over short
stalls of the deframer. A channel can drain a word every cycle, while one
group fills it with at most one word every four cycles.

5.7  Group count
----------------

The group count GROUPS was planned to set most of the size, through the
group table, the pack and word registers and the group registers. It may
be set from 12 to 24 after the first synthesis, to whichever comes nearest
36,000 cells. Throughput does not depend on it, because the aligner and the
switch serve one word at a time. The cell ceiling is 72,000.

The first synthesis at GROUPS 16 gave 86,127 cells (84,276 on an earlier
snapshot) with the area-oriented ABC script and 61,903 with the
delay-oriented one, for the same cell area of about 0.67 mm2. A trial at
GROUPS 12 showed about 975 cells a group, so no group count reaches 36,000,
and GROUPS is 12, the value nearest the estimate.

The estimate of 36,000 cells scaled with the group count, while most of the
state scales with the member count, the banks and the channels. GROUPS 12
gives about 63,000 to 64,000 cells, which is the corrected estimate. The
flip-flops of the present netlist (64,058 cells with the nine SRAMs, 14,618
flip-flops) are listed by source in the following table.

=================================================  ===========
Source                                             Flip-flops
=================================================  ===========
LCAS tables, 64 members (received, snapshot,       4,988
next and current tables, rank counts)
Bank write buffers, 8 banks                        2,704
Channel FIFOs, 8 channels                          2,201
Register bank (configuration, CRC and group        1,611
counters)
Aligner group entries, 12 groups                   912
Overhead extractor, GFP ingress and the rest       2,202
=================================================  ===========

The status multiplexers of the register bank, a large part of the
combinational logic at the freeze, moved into the units' read ports of
section 3.4. The clock gates of section 10 in place of the load
multiplexers of the LCAS snapshot, next table and received words and of
the write-buffer entries took the netlist from 64,383 to 55,551 cells and
the starting utilization from 48.82 to 45.78 % (run kp). The count stays
under the ceiling of 72,000.

6  Outline
==========

The starting utilization is the standard-cell area of the netlist that
placement starts from, over the core area less the macro footprints. That
netlist holds the scan flip-flops that replace every synthesized flip-flop
at the floorplan, and the taps. The utilization is 48%, and the core has a
width to height ratio of 3:2. The macro area is listed in the following
table.

=====================  =====  ===================  ==================
Macro                  Count  Footprint (um2)      Total (mm2)
=====================  =====  ===================  ==================
32x512 bank            8      284,538              2.276
32x256 context         1      190,713              0.191
All macros                                         2.467
=====================  =====  ===================  ==================

The core area is therefore 2.467 mm2 plus the standard-cell area over 0.48.
The standard-cell area is taken from the first synthesis. Until then the
estimate is 36,000 cells x 12.5 um2 = 0.45 mm2, which gives a core of
2.467 + 0.45 / 0.48 = 3.405 mm2, about 2,260 x 1,510 um. The measured
figure replaces this estimate, and the outline is fixed at RTL freeze.

The synthesis of the GROUPS 12 RTL (commit e860348) gave 686,735 um2 of
standard cells and 23,764 um2 of taps. The core is therefore 2,431.10 x
1,623.84 um (3.948 mm2, width to height 1.497) and the die 2,455.02 x
1,639.48 um (4.025 mm2), at a starting utilization of 47.98%. The free
area is 1.481 mm2. Three macros and two 20 um gaps take 2,089 um of the
width, which leaves two strips of about 171 um. Three macro rows take
1,250 um of the height, which leaves two channels of about 190 and 184 um.
The frozen netlist gives the outline of section 6.1.

6.1  Outline at RTL freeze
--------------------------

The RTL is frozen at the commit that the README names. The first outline
of the freeze counted the synthesized netlist, before the scan swap, which
adds 90,716 um2 (14,485 flip-flops at 6.3 to 7.5 um2 each), so placement
started near 54%. The outline is therefore restated on the scan-mapped
netlist of the frozen RTL, as listed in the following table, and joins the
limits. flow/outline.py derives it, and scripts/check_floorplan.tcl counts
the starting utilization of the same netlist.

============================  ==========================================
Figure                        Value
============================  ==========================================
Standard cells                687,280 um2 synthesized (62,841 cells),
                              777,996 um2 with the scan flip-flops
Taps                          26,962 um2 (21,549 cells)
Core                          2,478.02 x 1,672.80 um (4.1452 mm2), 1.481:1
Die                           2,501.94 x 1,688.44 um (4.2244 mm2)
Core less macros              1.6782 mm2
Starting utilization          47.99 %
============================  ==========================================

The core height is 615 rows, so that the top edge of row N lies 1.54 um
above a line of the 6.9 um routing grid, which is why the ratio is 1.481
and not 1.5. The core lies 11.96 um inside the die at the west and east
edges, 5.44 um at the south edge and 10.20 um at the north edge.

The outline stays fixed from here on. A netlist of a later RTL change is
placed into it, and its starting utilization is reported as measured.


7  Floorplan
============

7.1  Macro rows
---------------

The macros stand in three rows. The north and south rows hold three banks
each, lying (long side east to west), flush with the core edges and 27.6 um
apart. The middle row stands upright and is flush with both side edges:
bank 7 at the west edge, turned by a quarter (R90), the context SRAM 138 um
(20 routing cells) east of it, lying, and bank 3 at the east edge, turned
the other way (R270). An upright bank takes 416.54 um of the width instead
of 683.10 um, so the free width of the middle row is one opening of
1,027.2 um between the context SRAM and bank 3, which joins channels A and
B over the middle of the block, and a space of 138 um between bank 7 and
the context SRAM. The row is centred in the 839.7 um band between rows S and N.
The upright banks leave an end channel of 75.6 um below them (channel A)
and 81.0 um above them (channel B), and the context SRAM about 221 um on
each side. The strips beside rows N and S are 188.1 um wide at the west and 185.4 um
at the east. The placement
is listed in the following table. In R0 port 0 of every macro is on its
south edge and its controls on its west edge.

=====  ===========  =========  ===========  ===============================
Row    West         Middle     East         Orientation and port 0
=====  ===========  =========  ===========  ===============================
N      u_bank4      u_bank5    u_bank6      R0, port 0 faces channel B
Mid    u_bank7      u_context  u_bank3      bank 7 R90, port 0 data east
                                            and controls south; context MY
                                            (write port to A, read port to
                                            B); bank 3 R270, port 0 data
                                            west and controls north
S      u_bank0      u_bank1    u_bank2      MX, port 0 faces channel A
=====  ===========  =========  ===========  ===============================

The drawing below shows the arrangement.

::

    north: clk (west gap), ring_ and scan_ (east gap), lcas_ (east end)
      +--------+----------+--+----------+--+----------+--------+
      |        |  bank 4  |  |  bank 5  |  |  bank 6  |        |
      |        +----------+--+----------+--+----------+        |
      +------+      channel B                          +------+ ch_ 0-3
      |      |  +--------+                             |      |
      |bank 7|  |context |          opening            |bank 3|
      |      |  +--------+                             |      |
      +------+      channel A                          +------+ ch_ 4-7
      | mbr_   +----------+--+----------+--+----------+        |
      | gfp_   |  bank 0  |  |  bank 1  |  |  bank 2  |        |
      +--------+----------+--+----------+--+----------+--------+
                south: gfp_ after the ECO, at the west end

The middle row lay down until commit ce4a0ba, with a 604.4 um opening.
Channel B's horizontal tracks then could not carry the nets through it,
most of them the LCAS sink's, which spread east from the opening along the
channel, and no density, channel height or macro move of the lying row
brought the global route near zero (runs/route_h.rst). Turning banks 7 and
3 upright widens the opening by 423 um, so the LCAS sink stands inside it.
After the tree and repair the bounded route's overflow fell from 66,816
to 39,601 (runs/floorplan_upright.rst).

7.2  Channels, opening, strips and gaps
---------------------------------------

Every SRAM blocks met1 to met4, so signals cannot cross a macro and all
routing runs in the channels, the opening, the strips beside rows N and S
and the gaps. The gaps between macros carry wires only. The control pins
of port 0 lie on a lying bank's short side, 40 to 185 um from the port-0
edge, and are reached through the gap, strip or opening beside it. Bank 7's
port 0 data pins face the space beside the context SRAM, where the cells
of its read and write paths stand, and its controls the lower end
channel. A wire-only gap of 27.6 um there left the half-cycle read from
bank 7 0.283 ns short of setup after repair. Bank 3's data pins face the opening and its controls the upper
end channel.

The end channels beside bank 3 carry wires only, like the gaps. Every net
from the opening to the east corners passes one of them: about 210 in
each, from the word switch to the channel FIFOs, the lcas\_ status and
bank 3's controls, against about 90 met3 tracks that the global router
keeps in a channel of 78 um. With cells in them, met1 went to their pins
and the route overflowed at the channels' mouths. The wire-only channels
take 65,500 um2 from the placeable area (runs/end_channels.rst). The end
channels beside bank 7 keep their cells, because the same change there
moved the overflow into the west part of the opening.

The north-west corner beside bank 4 carries wires only as well. Its one
way out is the upper end channel above bank 7, about 80 um high. With the
ring and scan pins at the west end of the north edge, the placer put the
ring node and the register bank's counters, response and held registers
in that corner, 37,900 um2 of cells in all, and some 200 nets joined it to
the rest of the block. They overflowed the end channel and crossed banks 4
and 7, which held 27 % of the bounded route's overflow. The ring and scan
pins now stand over the gap between banks 5 and 6, and the corner is
empty (runs/placement_flow.rst).

The south-west corner beside bank 0 carries wires only too. Its way out
is the lower end channel below bank 7, 75.6 um high, and the placer, which
measures wires straight, put there the GFP pin buffers, whose nets run to
the channel above banks 1 and 2, and drivers of bank 1's address pins.
Their global routes crossed bank 0, where the SRAM leaves no track: in the
bounded route of x1, 259 nets ran through 5,918 overflowing routing cells
over the SRAMs. With the corner for wires the overflow fell from 11,501
to 9,940 and the cells over the SRAMs from 5,918 to 2,032, and no net
crossed banks 0 and 7 (trial x3, runs/route_corner.rst). The gfp\_ pins
still enter at the west edge beside the corner, and their wires run up
through it.

Eight rows (21.76 um) in front of every pin edge carry wires only too:
the port-0 edges of the eight banks and both edges of the context SRAM.
Every data, mask and low address net of a bank ends at that edge, and
repair placed the buffers of those nets in the rows along it. The nets
that found no room there crossed the macros instead: in the bounded
route of ns1, 378 nets ran 123 mm over the SRAMs, nine tenths of it on
buffered nets. With the strips the overflow fell from 29,045 to 18,236
(trial h8, runs/route_capacity.rst). They take 0.130 mm2 of rows, which
leaves 1.336 mm2.

Of the unused port 1 of both upright banks, clk1 and
addr1[1:0] face the core edge, where their tie cells reach them through
the margin between core and die, and csb1 faces an end channel.

The LCAS tables, the aligner's group logic and its member search are the
most wired logic of the block. A first arrangement (r8) had the middle row
in the same three slots as the others, which split its free width into two
160 um strips, two gaps and a 212 um opening beside the context SRAM. The
LCAS tables then spread along the whole of channel B and drove 1.10 m of
the channel's 1.50 m of horizontal wire, and the global route overflowed
there. With the free width in one opening these units gather around it,
and the routing demand fell from 93.1 % to 81.3 % of the met1 to met4
capacity (runs/floorplan_e3.rst).

The member stream and the overhead extractor sit at the west end of
channel A, beside the mbr\_ pins, which enter at the lower end channel. The GFP input registers sit
above the south-west corner, in the lower end channel and the west end of
channel A (run s23).
The channel FIFOs and output registers sit in the east strips of rows N
and S, channels 0 to 3 in the north strip and 4 to 7 in the south strip.
The placer puts most of the FIFOs of channels 3 and 4 at the east side of
the opening instead (trial t1).

7.3  Pins
---------

The pin sides are listed in the following table. The order of the pins
along each edge is given in the integration notes.

=========  ==============  ==========================================  ======
Edge       Part            Ports                                       Pins
=========  ==============  ==========================================  ======
west       beside A        mbr\_                                       17
west       lower end       gfp\_ (base revision)                       27
south      west end        gfp\_ (ECO revision)                        27
east       beside A and B  ch\_ (0 to 3 north, 4 to 7 south)           272
north      row N east gap  ring_clk, ring_rst_n, ring\_, scan\_        40
north      row N west gap  clk, rst_n                                  2
north      east end        lcas\_                                      64 + GROUPS
=========  ==============  ==========================================  ======

7.4  Halos, density and layers
------------------------------

Macro halos are kept to the few microns that spacing and tap rows need,
because at 48% the placeable area is small. Only the pin edges get the
wire-only strips of section 7.2, in place of a wider halo all round. Scan, the clock tree and
repair are expected to add 10 to 20 points to the cell area, and a final
density near 68% has routed on met1 to met4 in this kit, so the placed
density of the placeable area is tracked from the first placement.

Signals use met1 to met4. met5 carries only the power straps over the
macro rows and no signal.


8  Clock tree
=============

clk enters over row N's west gap, between banks 4 and 5. Its pin buffers
stand in a pocket of three rows at the top of that gap, right under the
pin. The pin stood at the middle of the edge, over bank 5, until the port's
wire to the pocket (about 0.067 pF) slowed the assumed buf_2 driver to a
0.74 ns edge at ss_100C_1v60, which every pin buffer then passed on
(runs/overflow_drivers.rst). A planned tree of large clock buffers and inverters
runs from there into channel B, through the opening of the middle row into
channel A, and east and west along both channels, and the clock gates
stand in for a level rather than adding one. A gate whose registers fill at
most four leaves within a leaf's reach (150 um) stands in for a tap, a
gate of up to twelve leaves within a tap's reach (400 um) for a branch,
and a gate whose registers spread further drives a spine of its own from
the junction under the pin, with taps of half the usual leaves. Every register sees the
same number of stages. The farthest sinks lie about 3.4 mm of wire from the pin in
the south-east corner and 2.8 mm in the south-west corner. A stock tree
from a pin at the middle of the west edge would reach about 3.9 ns
(an estimate), and the planned tree measured 3.377 ns and 0.384 ns on
the e3 placement (runs/floorplan_e3.rst).

The limits are listed in the following table. They apply over all sinks,
the SRAM clock pins included, at the slow corner.

========================  ========
Figure                    Limit
========================  ========
Insertion delay           3.5 ns
Skew                      0.6 ns
Setup uncertainty         360 ps
Hold uncertainty          50 ps
========================  ========

A trial tree at the first placement checks both delay limits. The
half-cycle bank read path and the write path to the banks are judged with
propagated clocks from the first placement. Port registers are kept within
the sign-off's skew window of the mean clock arrival. The project's own
scripts measure insertion delay, skew and utilization, because the sign-off
figures cover only the registers of one level and the whole core. The
insertion delay and skew at SRAM clock pins rest on the typical-only
Liberty and are estimates.

ring_clk enters with the ring pins over the gap between banks 5 and 6, and
its pin buffer at the foot of the gap drives only the ring node, a small
tree of its own.


9  Power grid and IR drop
=========================

The grid carries VPWR and VGND on met1 rails and met4 straps in the
channels, strips and gaps. Each SRAM's supply ring has its sides along the
macro's height on met4 and along its width on met3, in R0, and can be
reached only from above, so met5 straps cross the three macro rows at the
chip grid's pitch and offset, where the top's own straps will lie. They
reach the met4 sides of the lying macros by via4. The upright banks turn
their met4 sides parallel to the straps, so there the straps reach the
upright met3 sides by stacked via4 and via3. The middle band of straps
spans the upright banks' height, 683.1 um. There are no met5 straps over
the end channels. The met5 straps are the block's
power pins and the feed points of the static IR analysis.

The budget is a static drop of 3% of the supply on each rail, 48 mV at
1.60 V. The load is about 43 mW of macros (8 x 5 mW + 3 mW) and an estimated
25 mW of logic, about 68 mW or 43 mA at 1.60 V. The logic figure is
replaced by the power of the sustained run, and the macro figures are the
assumed ones above, because the SRAM Liberty gives no slow-corner power. The
sustained run on the routed e3 layout gave 162.9 mW at tt_025C_1v80, 83.2
mW of it in the SRAMs and 30.2 mW in the clock tree, and a static drop of
0.28 % on each rail (run s2, an estimate on a layout with shorts).


10  Scan and clock gating
=========================

Every flip-flop is scanned. Eight chains hold the clk domain (scan_in[7:0],
scan_out[7:0]) and a ninth the ring_clk domain (scan_in[8],
scan_out[8]), so no chain changes clock and no lockup latch is needed.
Chains are stitched by placement, each from the flip-flop nearest its
scan_in pin onwards, and never end on the first stage of a synchronizer. Chain lengths come from the scan insertion.

Clock gates use the kit's sdlclkp cell behind the clock_gate wrapper, with
scan_en on the test enable. The flow uses no enable flip-flops, so a
register that holds its value costs a load multiplexer and its wires, and
the large sets of registers that load under one enable sit behind gates
instead. The gates are listed in the following table.

=================  =====  ==============================================  ===========================================
Unit               Gates  Registers behind each gate                      Opens for
=================  =====  ==============================================  ===========================================
group_aligner      12     the group's table entry and word registers      an update of the group's entry
lcas_sink          4      the snapshot and next-table entries of 16       a publish of the rank sweep
                          members (about 530)
lcas_sink          64     a member's received CTRL and SQ (10)            a word of that member
write_buffer       64     one entry of a bank's write buffer (41)         a push into that entry
channel_fifo       8      the FIFO's storage and head word                an arriving word or a waiting head word
register_bank      1      the configuration registers                     a configuration write
=================  =====  ==============================================  ===========================================

Their enables come from flip-flops or clean logic of the same domain: the
sweep counter, the K4 word register and the write pointer. A channel
FIFO's gate opens for an arriving word or a waiting head word, not for the
read itself, so that ch_ready reaches no gate enable. The LCAS sink's
current table stays on load multiplexers, because its load takes
table_change, which arrives late in the cycle from the aligner, and a gate
sees its clock ahead of its registers.

The gates of the aligner and of the received CTRL and SQ are held open
from the first clock edge in rst_n to the first edge after it, so that the
gated registers see a clock in simulation even when rst_n is low from time
zero. In that edge the received CTRL and SQ of every member load zero, the
reset value. The publish gates are open in reset as well, because the
sweep rests at its publish step, and that edge is a publish in any case.

scan_mode bypasses both reset synchronizers, so in test each domain's reset
follows its port. The shift mode holds scan_mode at 1 and leaves scan_en
free with its 20 ns budget. A scan shift simulation runs through every
chain.


11  ECO revision
================

The top-level floorplan revision moves the GFP input pins from the lower
west edge to the west end of the south edge, in the same order, and moves
the deframers farther out. The budgets that change are listed in the
following table. Every other budget is that of the base revision.

=================  ===========  ===========
Ports              Base         ECO
=================  ===========  ===========
gfp\_ inputs       4.8 ns       6.0 ns
ch\_ outputs       5.4 ns       6.6 ns
ch_ready inputs    5.4 ns       6.6 ns
=================  ===========  ===========

The change is a timing ECO on the routed base database, with the RTL
unchanged and proven equivalent. Macros and clock cells keep their places
and sizes, no cell is added to the clock tree, and no flip-flop is added.
At most 4% of the standard cells of the base database may be added, moved
or resized, counted on the routed base database's standard cells other
than taps, fill and decap (3,233 of the 80,844 such cells of e3's routed
database). scripts/eco_count.py reports that count, and
scripts/clock_cells.py compares the clock cells and macros of the two
databases, which must be equal.
The base is signed off to its own budgets, and the work is complete when the
ECO revision passes at the ECO budgets.


12  Verification
================

The specification, the interface document and a Python reference model
come before the RTL. The self-checking SystemVerilog testbench is written
from them alone, sees only the ports, and has the tests listed in the
following table. The bench allows twelve runs, so a run may name several
tests, each starting from its own reset of both domains: ``lcas`` runs
with ``k4_boundary``, ``window`` with ``spread_edge`` and ``mfi_jump``,
``k4`` with ``skip_latency`` and ``member_silent_reused``,
``bank_burst`` with ``rank_zero``,
``core_reset`` with ``stray_mframe``, ``read_limit`` and
``burst_pause``, ``ring_reset`` with ``rs_ack_groups``, ``registers``
with ``disabled_code``, and ``reconfig`` with ``group_outage``,
``silent_member``, ``map_move``, ``member_return`` and
``member_return_lead``. ``unmapped`` and ``group_range`` run with
``member_silent_outside`` and ``member_silent_ahead``, and
``backpressure`` and ``group_move`` with ``member_silent_long`` and
``member_silent_stalled``. The bench's budget is 40 s for all
runs together. The newer tests send at one byte a cycle until the first
K4 word of their members, since no group reads before it. In the bench
check of `signoff run --only lock,design,bench,coverage,mutants -j 8` on
the commit that added ``burst_pause`` and ``mfi_jump``, the runs took
40 s in all, which signoff notes as the limit for fast gate-level and
mutant runs.

===========================  ==============================================================
Test                         Purpose
===========================  ==============================================================
``workload``                 sustained load, throughput figure and activity for power
``lcas``                     adding and removing members, change timing, MST and RS-Ack
``window``                   reference, delay window, alarm and realignment
``k4``                       hunting, lock, loss of lock and CRC-3
``bank_burst``               a whole group in one bank during a run of line writes
``unmapped``                 more groups configured than mapped, discard counts
``backpressure``             channel stalls, FIFO threshold, GFP drops
``core_reset``               rst_n alone in mid-traffic, access right after its end
``ring_reset``               ring_rst_n alone in mid-traffic, access right after its end
``registers``                register map, access types, reset values, unmapped addresses
                             and read-only writes that leave every configuration register
``model_cases``              the counterexamples of the Murphi models
``reconfig``                 an LCAS group disabled and enabled again, a GFP stream moved
                             and a stalled channel
``spread_edge``              newcomers exactly at and beyond the window of the most-delayed
                             member
``k4_boundary``              LCAS changes whose last K4 word arrives just before the 16 ms
                             boundary of its group
``skip_latency``             bursts past ranks of members that left, FIFO room with three
                             words in flight
``rank_zero``                high-numbered members at rank 0 whose group ends a multiframe
                             on an empty rank and reads the next table within a burst
``group_range``              members configured with a group number of GROUPS and of 31
                             among a running group's members
``group_move``               the member that set a group's earliest position moves to
                             another group, and a newcomer refused by the spread to it
                             is taken
``rs_ack_groups``            RS-Ack of each of the twelve groups at its start, and at one
                             removal
``disabled_code``            a disabled member of an LCAS group stepping from IDLE to NORM,
                             which must not toggle RS-Ack
``stray_mframe``             mbr_mframe without mbr_frame on a payload byte of every frame,
                             which must not disturb the member's framing
``read_limit``               groups the aligner cannot keep up with (one member at one byte
                             a cycle, two members of one bank at 0.9, channel stops at
                             0.62), which are realigned and never deliver a byte from a
                             bank row written again
``group_outage``             every member of a group, and a group of one member, losing
                             lock at once and taken again after the relock with no
                             register write
``silent_member``            a carrying member that sends nothing while the other runs
                             236 positions on, which is refused before a stale byte of it
                             is delivered
``map_move``                 a group moved to a lower channel and back while its bursts
                             run, at 24 timings, and onto a full channel
``burst_pause``              a lone member sending bursts of 300 to 600 bytes at one byte a
                             cycle with pauses of 400 to 800 cycles, whose group's bursts
                             begin beyond the read limit and realign it while the member
                             keeps MST OK
``mfi_jump``                 three carrying members of a group of four whose K4 words move
                             their MFI one 16 ms multiframe ahead, refused from their next
                             byte on, while every other byte of the group comes in order
                             and no word is lost
``member_return``            a member of a fixed group disabled and enabled again before
                             its group's next table change, its stream going on inside
                             the window, which carries again with no word lost
``member_return_lead``       the same with the member three frames ahead of R, refused
                             at the first read with one word dropped
``member_silent_outside``    a disabled member whose last bytes lie outside the window,
                             enabled again after R has moved 300 positions on, refused
                             at the first read
``member_silent_ahead``      a disabled member whose last byte lies 150 positions ahead
                             of R, enabled again just before R reaches it, refused at
                             the block of its next position
``member_silent_long``       a disabled member silent inside the window, enabled again
                             after R has moved 700 positions on, refused at the first
                             read
``member_silent_stalled``    a carrying member silent while its channel takes no words
                             and R moves 700 positions on, refused at the first read
                             after the realignment
``member_silent_reused``     as ``member_silent_ahead``, enabled again when the reads come
                             to the block 16 behind the one holding its next position,
                             refused at the first read
===========================  ==============================================================

The sustained run carries 63 VC-12 members in five fixed groups of 13, 13,
13, 12 and 12 members on channels 0 to 4, and the three GFP streams on
channels 5 to 7. It offers both ports at three times line rate, so the
member stream carries about 0.635 bytes a cycle and each GFP stream about
0.218. Every member starts at multiframe position 0, so the first complete
K4 word arrives after 32 multiframes of 140 bytes and aligns the groups.
The run prints ``FIGURE payload_bytes_per_kcycle`` with the payload
delivered on all channels each 1,000 cycles over its steady window, and
the goal is at least 400. Its cycle count and its RTL and gate-level run
times are recorded in runs/.

Protocol runs present few members at up to one byte a cycle, because one
K4 word takes 16 ms, 1.33 million cycles at line rate, while a group of
four members at one byte a cycle sees a 16 ms multiframe in about 18,000
cycles. The project's own scripts cover a scan shift simulation through
every chain, a short four-state Icarus simulation in which no control
output is unknown after reset, and the targets that the sign-off command
does not measure: utilization, insertion delay, skew, the ECO's changed
cell count and its unchanged clock cell list.
