..
   ===========================================================================
   sweep_fetch.rst   Run record: block counts, sweep prefetch, route settings
   ===========================================================================

==================================================================
Block counts, the sweep's octet prefetch and two route settings
==================================================================

Release 1.9 (s18, runs/signoff_s18.rst) left 34,323 overflow after the
bounded global route, against 12,605 for release 1.8. The trials below
took two RTL changes to the bounded route and tried two settings of the
route on s18's own repaired database, judged at the first detailed-route
pass and on the clock report of the routed tree. All ran on 7 threads at
03:54 to 05:35 UTC on 2026-12-24.

1  Completed blocks in place of completed words (bc)
====================================================

Each member's count of completed words (7 bits, modulo 128) became a
count of completed 16-byte blocks (5 bits, modulo 32), compared with the
block of the read in the read stage (commit fc5125b). Every bank read lies
at least 223 positions behind R and every accepted member at most 205, so
the block of a read is always complete for an accepted member, with 3
positions to spare (specification section 5.4). The commit first gave 225
positions and 5 to spare, which overlooked a group picked again in the
last lookup of its own burst (design review section 12). The bench passed
16 of 16 items. Trial bc ran ``make route_trial THREADS=7`` in a worktree of
fc5125b, against trial rs of s18's record (the committed flow on 7c98d39,
14 threads).

2  Octet prefetch of the rank sweep (of)
========================================

In bc's bounded route the opening held a column of overflow about 100 um
wide (x 1,380 to 1,480 um) from channel A to channel B. Of its 2,246
overflow, 2,229 was horizontal, and the nets named by its tiles were led
by the LCAS sink's snapshot (snap_group_q 1,722 times, snap_sq_q 1,153,
the K4 words' sq_q 751). The rank sweep fetched one member's entry a
cycle through a 64-to-1 select of 11 bits, so the 704 snapshot wires of
all members met where that select was placed. In commit 84e8884 each
octet of members registers the entry of the next step one cycle ahead,
and the fetch selects among the eight octet registers (specification
section 3.5). Step 0 follows the publish, so its entry is taken from the
values that the snapshot loads in that cycle. The sweep keeps its 66
cycles and every rank. The bench passed 16 of 16 items, coverage 3 of 3,
and the mutants 2 of 2 with the known channel FIFO survivor only. A
prefetch of the current step in place of the next (a deliberate fault)
failed 6 of the 12 bench runs on wrong words and RS-Ack.

=============================  ===========  ===========  ===========
Figure                         rs           bc           of
=============================  ===========  ===========  ===========
Synthesized cells              56,101       55,845       56,126
Starting utilization           46.45 %      46.12 %      46.45 %
Setup after repair (slow)      +0.046 ns    +0.019 ns    -0.343 ns
Hold after repair (fast)       +0.089 ns    +0.087 ns    +0.096 ns
Bounded route demand           63.5 %       62.28 %      62.41 %
Overflow                       34,043       25,981       19,286
Overflow in the column         --           2,246        1,277
=============================  ===========  ===========  ===========

In of's column the snapshot's nets appear 170 times in place of 1,722.
By region the opening fell from 5,126 to 3,286 and the tiles over the
context SRAM from 3,601 to 3,116. By driving register the register bank's
member configuration leads (9.6 %), then the clock (5.3 %) and the LCAS
sink's current group (4.9 %). of's setup miss after repair is the
extractor's write into the context SRAM (u_extractor.s2_member[0] to
u_context din0[12], -0.343 ns), a path that the change does not touch and
that led the misses of s10. Both changes were taken (release 2.0).

3  Route settings on s18's route (la, nd)
==========================================

Both trials read s18's repaired database, ran flow/groute.tcl with three
rounds and flow/droute.tcl with one pass (DROUTE_END_ITER=0, 7 threads),
and then extracted the routed database at the slow corner with the maximum
rules and ran scripts/clock_report.tcl on it. The same extraction and
report on s18's own detailed route repeated its clock figures exactly.

- la: layer adjustments 0.45, 0.35, 0.1 and 0.1 on met1 to met4 in place
  of 0.2 on each, to keep met1 and met2 for pin access, where the first
  pass had left most of its shorts.
- nd: a non-default rule of double width (0.28 um on met1 and met2, 0.6 um
  on met3 and met4) on the 166 nets of the clock tree's pin buffers,
  spines and ribs, whose routed wires made the insertion delay. In s18 the
  spine net clock_spine_1675_net had 686 um of its 2,928 um on met2, where
  the global route had given it met3 and met4 only, and its rib's delay
  read 1.465 ns against 0.484 ns on placement estimates.

=====================================  ===========  ===========  ===========
Figure                                 s18          la           nd
=====================================  ===========  ===========  ===========
Global-route overflow                  34,323       60,927       36,499
Demand against the derated capacity    63.54 %      72.26 %      65.80 %
Violations after the first pass        218,303      232,039      224,873
clk insertion (routed, ss, derates)    4.388 ns     4.654 ns     4.838 ns
clk skew                               1.393 ns     1.654 ns     1.806 ns
Clock-net pins over 0.75 ns            16           34           53
Worst clock-net slew                   1.652 ns     2.044 ns     2.129 ns
=====================================  ===========  ===========  ===========

s18's first pass ran on 14 threads. la's overflow counts against a
smaller met1 and met2, so only its violations and clock figures compare,
and both are worse. The wide rule made the trunk's wires harder to place in
the crowded channels, and the worst slew again fell at the rib of
clock_spine_1675_net (clock_rib_1673/A). Neither setting was taken. The
clock tree's routed figures follow the channels' congestion, so they are
judged again on the new RTL's route in s19 (runs/signoff_s19.rst).
