..
   ===========================================================================
   overflow_drivers.rst   Run record: what drives the bounded route's overflow
   ===========================================================================

==========================================
Registers behind the overflow, and slew
==========================================

The whole run s10 left 18,469 overflow after the bounded route, and its
tables by unit (flow/overflow_units.tcl) put most of it where the register
bank meets the LCAS sink. The trials below asked which registers drive the
overflowing nets, whether cell padding or a routability-driven placement
thins the patch out, and which logic the overflow follows when it is taken
away. Every trial ran ``make route_trial`` and ``make clock_report`` on 4
threads in a worktree of 5d5fdd6 (the flow of a0b67e5), from s11's
synthesized netlist unless its RTL changed, at 03:24 to 05:05 on
2026-12-23. h8c is the committed flow's own trial (runs/route_capacity.rst).

1  Driving registers
====================

flow/overflow_units.tcl now also shares each overflowing tile out over the
registers, SRAMs and ports that drive its nets through buffers and logic,
named without bit indices (OVERFLOW_FAMILIES, written by ``make
route_trial``). On s10's global route, the register bank's member
configuration comes first, as the following excerpt shows.

::

   Driving registers                                                 Overflow   Share
   u_ring.u_bank.cfg_member_group                                      1113.8   12.0%
   u_ring.u_bank.member_hit                                             466.4    5.0%
   u_lcas.current_group                                                 446.0    4.8%
   clock                                                                428.4    4.6%
   u_lcas.lcas_mst                                                      308.7    3.3%
   u_ring.u_bank.crc_count                                              295.7    3.2%
   u_extractor.s2_member                                                247.9    2.7%
   u_aligner.g_entry.read_frame_q                                       239.8    2.6%
   u_ring.u_bank.cfg_member_enable                                      230.0    2.5%
   u_ring.u_bank.cfg_group_enable                                       228.3    2.5%
   total                                                               9262.0 in 5270 tiles with capacity

One bit of cfg_member_group reaches the LCAS sink's snapshot of its
member, the read-back, the byte lookup for the extractor and the LCAS
sink's own lookup for K4 words, which stood 350 um apart in h8. In the
tiles over the macros, which have no capacity and are left out of the
table, the write buffers of banks 1, 3, 6 and 7 stand out: all eight
buffers sit beside the write gather at the west end, 900 to 1,600 um from
banks 1, 2, 3, 5 and 6, so their data and address cross the SRAMs, and the
gfp\_ inputs cross bank 0 on their way from the south-west corner to the
ingress beside the word switch.

2  Trials on the patch
======================

- a1: the LCAS sink takes each K4 word's group from the register bank's
  byte lookup, which is registered on the same edge as word_member,
  instead of its own 64-to-1 select over cfg_member_group.
- dup: a1, and the LCAS sink keeps its own copy of the member and group
  configuration behind its own clock gate, written from the bank's held
  address and data in the cycle that the bank writes its copy. The bench
  passed 16 of 16 items on this RTL.
- pp: the cells standing in tiles where h8's bounded route overflowed
  (11,217 cells in 4,833 tiles) get one site of padding on each side, and
  global placement runs again from their positions.
- rd: the placement's global step routability-driven.

The following table lists the results against h8c.

=============================  ===========  ===========  ===========  ===========  ===========
Figure                         h8c          a1           dup          pp           rd
=============================  ===========  ===========  ===========  ===========  ===========
Cells and taps (um2)           912,883      915,412      920,300      912,883      --
Setup after repair (slow)      -0.476 ns    -0.061 ns    -0.008 ns    -0.406 ns    --
clk insertion delay            3.488 ns     3.524 ns     3.630 ns     3.456 ns     3.815 ns
Bounded route demand           62.56 %      63.60 %      64.13 %      62.61 %      --
Overflow                       18,626       17,877       32,796       19,453       --
=============================  ===========  ===========  ===========  ===========  ===========

a1 is within the spread of close netlists. dup did what it was meant to
do at the boundary (u_ring to u_lcas fell from 1,467 to 162 of the shared
overflow), but the register bank then moved to the south-west beside the
extractor, the LCAS sink packed itself into the north of the opening, and
the overflow within it rose from 849 to 2,421, with more over the context
SRAM and bank 0. The padding moved the overflow without lowering it. rd
raised the target density step by step to 0.84 and the legalization after
the tree failed (DPL-0036), as in the earlier trials xrd and o2.

3  Which logic the overflow follows
===================================

Five diagnostic trials took one structure out of the RTL each. None is a
design: each breaks a function, and only the synthesized netlist and the
bounded route were looked at.

- s1: the aligner's member search compares only the rank with the member
  number, not the tables' group and rank. Synthesis then drops the rank
  tables and the rank sweep's comparators too.
- s2: the rank sweep adds nothing, so every rank is zero.
- s3: a group counts as live when its carrying count is not zero, without
  the OR over the members' live bits.
- s4: the member search reads the current table only.
- s5: the aligner's second search (the rank after the cursor's) is left
  out.

The following table lists their netlists and bounded routes.

=============================  ===========  ===========  ===========  ===========  ===========  ===========
Figure                         h8c          s1           s2           s3           s4           s5
=============================  ===========  ===========  ===========  ===========  ===========  ===========
Synthesized cells              55,551       48,730       48,693       54,687       53,671       53,523
Cells and taps (um2)           912,883      808,757      810,182      900,581      890,620      887,706
Setup after repair (slow)      -0.476 ns    +0.005 ns    +0.042 ns    -0.365 ns    +0.001 ns    -0.237 ns
Bounded route demand           62.56 %      56.29 %      56.14 %      60.01 %      60.67 %      60.80 %
Overflow                       18,626       7,210        9,059        13,164       14,977       18,609
=============================  ===========  ===========  ===========  ===========  ===========  ===========

The ranks and the member search over them take about 11 % of the placed
area, hold the worst setup paths, and half to three fifths of the
overflow. Removing them lowers the overflow far more than their share of
the area, as the larger outlines did (runs/route_capacity.rst), because the
overflow grows steeply with the density of the opening. The remaining
overflow of s1 keeps the same shares by unit as h8c, so no single net
class is left to remove.

4  Slew limit and clock pin
===========================

The SDC held every net to 0.75 ns, half the standard cells' own limit,
only so that the SRAM pins whose Liberty limit no cell meets had a limit
that repair can meet. Repair then buffered long data nets for slew alone.
Trial sl set the design-wide limit to 1.5 ns. Trial slp kept clock nets at
0.75 ns (set_max_transition -clock_path), held every SRAM input to 0.75 ns
through the flow's run-time Liberty copy of the macros (flow/macro_views.py),
and moved clk and rst_n from the middle of the north edge, over bank 5, to
the gap between banks 4 and 5, above the pocket of the clock's pin
buffers. In sl the latest sink was clocked at 3.560 ns, and the clock
path showed why the insertion delay had stood near its limit in every
trial: the port's wire of about 400 um to the pocket loaded the buf_2
driver that the limits assume with 0.097 pF, which gave a 0.741 ns edge
and 0.570 ns at the port, and a 0.744 ns pin buffer after it.

=============================  ===========  ===========  ===========
Figure                         h8c          sl           slp
=============================  ===========  ===========  ===========
Buffers of placement repair    4,808        1,832        2,037
Cells and taps (um2)           912,883      849,796      852,350
Placed utilization             54.40 %      50.64 %      50.79 %
Setup after repair (slow)      -0.476 ns    -0.026 ns    -0.199 ns
Hold after repair (fast)       +0.091 ns    +0.091 ns    +0.093 ns
clk insertion delay            3.488 ns     3.560 ns     3.059 ns
clk skew                       0.385 ns     0.456 ns     0.442 ns
Bounded route demand           62.56 %      60.97 %      61.22 %
Overflow                       18,626       15,153       15,229
=============================  ===========  ===========  ===========

slp is taken into the flow (specification sections 4.4, 7.3 and 8). The
overflow falls by about a fifth, at the edge of the spread of close
netlists, with 6.6 % less cell area, and the insertion delay gains 0.43 ns
of margin, so that placement changes no longer decide whether the clocks
check passes. In sl, 178 of the 529 SRAM inputs had edges over 0.75 ns
(1.48 ns at u_bank4 din0[24]), which slp's view holds back.

The flow taken after slp differs from it in two lines, from the reading
recorded in doc/design_review.rst section 9 (findings S1 and S2): the
clock-path limit, which the timer applies to no pin of a propagated
clock, gave way to a 0.75 ns limit on the clk and ring_clk ports and a
clock-net edge check in scripts/clock_report.tcl, and the macro view
holds the SRAM inputs to 0.70 ns, since slp's legal placement left
u_bank0 addr0[4] at 0.77 ns. No bounded route was run on that flow
alone; the next whole run gives its figures.

5  Next-rank flags
==================

A cursor reads the next table only when it has just entered a
multiframe, and every cursor write that marks a table change pending
also sets rank 0 (doc/design_review.rst section 10). The next table is
therefore searched at ranks 0 and 1 only, and the LCAS sink now sends
two flags of each member's next rank in place of the six-bit rank, so
the two searches that compared the next rank with the cursor's rank
and the rank after it read one flag instead. The change keeps every
cycle of the read order and the hitless table change; an assertion in
the aligner holds the claim in every simulation. Both trials ran
``make route_trial`` and ``make clock_report`` on 4 threads in
worktrees of 37fa7cd at 07:41 to 07:53 on 2026-12-23: t0 on the
committed RTL, ta with the flags.

=============================  ===========  ===========
Figure                         t0           ta
=============================  ===========  ===========
Synthesized cells              55,551       54,089
Starting utilization           45.58 %      44.91 %
Placed utilization             50.8 %       49.8 %
Setup after placement (slow)   -0.444 ns    -0.183 ns
Setup after repair (slow)      +0.002 ns    +0.006 ns
Hold after repair (fast)       +0.090 ns    +0.092 ns
clk insertion delay            3.039 ns     2.931 ns
clk skew                       0.438 ns     0.411 ns
Bounded route demand           61.29 %      59.80 %
Overflow                       14,955       12,917
Overflow on met1               5,117        4,774
Overflow on met2               3,550        2,974
Overflow on met3               4,440        3,930
Overflow on met4               1,848        1,239
=============================  ===========  ===========

t0 repeats whole run s13's stages to the figure (the whole run's own
global route left 14,926). The flags take 1,462 cells out and the
overflow falls by 13.6 %, more than the spread of close netlists (a1,
section 2). By unit, within u_ring fell from 997 to 659 and u_ring to
u_lcas from 1,052 to 920; cfg_member_group still drives the largest
share of what is left (12.1 %), then current_group (5.6 %) and the
register bank's member_hit (4.9 %).

Three further exact changes, each on top of the flags and each with the
bench at 16 of 16 items, complete coverage and the mutants' two items
passed, were judged the same way, at 07:56 to 08:22:

- tb: the current table's group, rank and SQ load behind a clock gate
  of each member in place of their hold multiplexers (64 gates). The
  mutants gave two new survivors on the gates (an inverted gate clock, and
  table_change stuck at 1 in one member's gate enable), which the bench
  would need a new test to kill.
- tc: the register bank keeps each member's copy of its group's enable and
  LCAS bits, written with the member's group and with every write of the
  group, so the LCAS sink drops its two 12-way group selects for each
  member (128 flip-flops more). Its repair stage first failed to legalize
  two cells of the clk pin pocket (DPL-0036); the figures below come from
  the rerun with the placement stage's search of 1,000 sites, which
  flow/repair.tcl now uses.
- td: the 64 CRC counters share one incrementer, read and written back in
  the cycle of the event.

=============================  ===========  ===========  ===========  ===========
Figure                         ta           tb           tc           td
=============================  ===========  ===========  ===========  ===========
Synthesized cells              54,089       53,160       54,310       54,198
Starting utilization           44.91 %      44.31 %      44.81 %      44.95 %
Setup after placement (slow)   -0.183 ns    -0.490 ns    -1.093 ns    -0.925 ns
Setup after repair (slow)      +0.006 ns    -0.137 ns    -0.143 ns    -0.167 ns
Bounded route demand           59.80 %      60.36 %      60.68 %      61.22 %
Overflow                       12,917       15,009       17,162       19,002
Within u_ring                  659          769          1,402        1,513
Within u_lcas                  522          757          749          800
=============================  ===========  ===========  ===========  ===========

None is taken. Each moved the overflow into the logic it changed: the
gates raised the LCAS sink's own share and the clock's (276 to 377), and
both changes in the register bank doubled its own share, tc with the
copies' write logic beside the configuration registers and td with the
shared incrementer's 64-way select and its broadcast back to every
counter. Trial tn, the flags with one aligner signal renamed, placed and
routed exactly as ta did (12,917), so a rename does not perturb the flow,
and the spread of close netlists was not measured in this round.

The repair stage's wider search was checked on ta: with either setting
the stage gave the same figures and the bounded route the same 12,917.

6  Not checked
==============

The trials measured the bounded route only. Whether the current table's
search and the rank sweep can be narrowed further without changing the
aligner's read order and the hitless table change was not studied beyond
section 5. pp's padding was taken from h8's own congestion report, so it
was never a flow that stands alone.
