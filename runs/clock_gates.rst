..
   ===========================================================================
   clock_gates.rst   Run record: placement flow and clock gates as load enables
   ===========================================================================

==========================================================
Placement flow and clock gates as load enables (k runs)
==========================================================

1  Cause
========

The bounded global route of commit c34f5ef (sh3) leaves 36,666 overflow.
Routing the same run's databases stage by stage shows where it grows.

=======================================  ========  ========
Database of sh3                          Demand    Overflow
=======================================  ========  ========
Integration placement (c1, one thread)   57.02 %   7,811
Timing-driven placement                  67.03 %   28,833
Clock tree                               70.12 %   38,478
Repair at both corners                   69.54 %   36,666
=======================================  ========  ========

The timing-driven placement adds ten points of demand, the clock tree
three. Of the overflow that the route trial lists by tile, 15,767 of
24,748 lies on tiles of zero capacity, where wires were left over the
SRAMs, which block met1 to met4 over their whole area.

2  Placement flow (ka to kd)
============================

The placement stage was run in four variants on sh3's netlist and
floorplan, each on 3 threads and routed by the bounded global route.

====  ==============================================  =========  ========  ==========================
Run   Change in flow/place.tcl                        Placed     Overflow  Stage
====  ==============================================  =========  ========  ==========================
sh3   none (pre-placement repair, timing-driven)      -0.100 ns  28,833    placement
ka    timing pass without keeping its resizing        -0.306 ns  54,601    placement
kb    no timing-driven placement                      -0.364 ns  68,359    tree and repair
kc    no pre-placement repair                         --         --        stopped after 40 min
kd    ka and kc                                       --         --        stopped after 40 min
====  ==============================================  =========  ========  ==========================

Without the pre-placement repair the timing pass of the placer repairs
every high-fanout net itself and had not finished after 40 minutes. The
committed placement flow stays as it is.

3  Clock gates in place of load multiplexers
============================================

The kit's enable flip-flops are not used, so each register that holds its
value costs a load multiplexer and its wires. In sh3's netlist the LCAS
sink's per-member tables and the write buffers' entries are the largest
such sets. Gates were placed in the RTL of trial copies (clock_gate
wrapper, scan_en on the test enable), as follows.

====  =======================================================================  ======  ==========
Run   Gates added                                                              Cells   Start util
====  =======================================================================  ======  ==========
sh3   none                                                                     64,383  48.82 %
kg    one gate for the snapshot and next table, one per member for received    55,432  45.60 %
      CTRL and SQ, one per write-buffer entry (129)
kh    kg and two per member for the current table (257)                        54,393  --
kg2   kg without the snapshot and next-table gate (128)                        61,458  46.99 %
km    kg2 and one gate per member for its snapshot and next entry (192)        56,814  46.03 %
====  =======================================================================  ======  ==========

The bench (16 of 16), coverage (100 % of lines and branches) and mutants
passed on every trial. kg and kg2 kept the survivor of the committed RTL
(29 of 30, 20 of 20). kh read 27 of 30 with two new survivors (a clock
inverted at one current-table gate, and bit 4 of member 4's current SQ
stuck at 0), and km 28 of 30 and 19 of 20 (a bit of one member's next SQ
and one of another's snapshot code stuck). Each would need a test of its
own before the change could be taken.

The bounded routes after the tree and repair read as follows.

====  =========  ========  =====================  ================  ==============
Run   Demand     Overflow  Setup / hold repaired  Clock insertion   Clock skew
====  =========  ========  =====================  ================  ==============
sh3   69.54 %    36,666    +0.005 / +0.100 ns     3.408 ns (s5)     0.345 ns (s5)
kg    64.29 %    25,573    -0.294 / +0.092 ns     3.842 ns          0.506 ns
kg2   68.50 %    36,397    -0.016 / +0.094 ns     3.658 ns          0.542 ns
km    67.56 %    42,912    -0.074 / +0.095 ns     3.648 ns          0.431 ns
====  =========  ========  =====================  ================  ==============

kg's placed database reads 16,650 overflow at 61.17 % demand (28,833 at
67.03 % in sh3), and its placed utilization is 54.5 % (58.2 %). The gate
for the whole snapshot and next table carries most of the gain, and kg2
without it gains nothing after the tree. In km the registers of 28 of the
64 members spread beyond one tap's reach, so their gates each drove a
spine of their own from the junction (49 spread gates in all), and the
clock wires of those trees cost more than the multiplexers saved. The
global route of km's placed database stopped with GRT-0229, as X1 and u8
did.

4  Clock tree with the new gates
================================

flow/clock_trunk.tcl hangs a gate within one tap's reach on a rib in place
of a branch, with a tap of its own. With 129 new gates the ribs rose from
10 to 39 and the spines from 5 to 20, and each pin buffer drove six or
seven spines (0.84 ns). Trial trees on kg's placement changed the gates'
place in the tree, with the results below.

====  ==============================================================  ==========  ======
Tree  Change                                                          Insertion   Skew
====  ==============================================================  ==========  ======
kg    committed tree                                                  3.842 ns    0.506
kt1   a gate of at most four leaves within 150 um in place of a tap   3.808 ns    1.070
kt2   kt1, gated spines of two ribs, delay cells ahead of gates       4.098 ns    0.584
kt3   kt2 with gated taps of six leaves and one gated spine           3.752 ns    0.486
kt4   kt2 on kg2 without delay cells ahead of gates                   3.622 ns    0.875
====  ==============================================================  ==========  ======

In kt1 the trunk fell back to 21 ribs and 11 spines, and the gates in
place of a tap came out early (2.738 ns). The latest sinks then sat
behind the snapshot and next-table gate, whose spine drove five to eight
ribs (0.54 to 0.67 ns, 0.88 ns slew), then ribs of four taps (0.57 ns)
and taps of twelve leaves (0.61 ns). The path from the port reads as
follows in kt3.

::

   0.54   12.54 ^ clk (in)
   0.72   13.26 ^ clk_pin/X (sky130_fd_sc_hd__clkbuf_16)
   0.57   13.83 ^ u_lcas.u_publish_gate.u_gate/GCLK (sky130_fd_sc_hd__sdlclkp_4)
   0.67   14.50 v clock_spine_1164/Y (sky130_fd_sc_hd__clkinv_16)
   0.58   15.08 ^ clock_rib_1159/Y (sky130_fd_sc_hd__clkinv_16)
   0.45   15.53 ^ clock_tap_1135/X (sky130_fd_sc_hd__clkbuf_16)
   0.40   15.93 ^ clock_leaf_1014/X (sky130_fd_sc_hd__clkbuf_16)

In kt4 the latest sink is a channel FIFO's storage behind its spread gate
(3.622 ns), the path that set sh3's 3.408 ns, and the gates in place of a
tap are 0.875 ns early without delay cells. None of these trees meets the
3.5 ns limit.

5  The change taken (kp)
========================

kp splits kg's snapshot and next-table gate into four, one for each
quarter of the members (about 530 registers each), so that each gated
spine drives two ribs, and keeps kt3's tree: gates of at most four leaves
in place of a tap with delay cells like the taps, and taps of six leaves
below a spread gate. The current table stays on load multiplexers (K2 in
section 6). kp ran ``make route_trial`` on 8 threads in a trial copy of the
scripts that differs from the committed ones in comments only. The same
target on commit e95468c on 14 threads (kp14) gave the same placement,
tree and repair, and 30,933 overflow at 66.02 % demand.

::

   Clock trunk: 386 leaves, 117 taps, 21 ribs, 11 spines and 4 pin buffers for 5672 free sinks; 153 gates, 76 of them in place of a tap and 33 spread; 211 delay cells
   INFO clk       14536 sinks  earliest 3.056 ns at u_aligner.g_entry\[6\].read_frame_q\[0\]$_DFFE_PN0P_/CLK
   INFO clk                    latest   3.431 ns at u_aligner.g_bank\[7\].u_buffer.g_entry\[6\].data_q\[2\]$_DFF_P_/CLK
   PASS insertion_delay clk      3.431 ns, limit 3.500 ns
   PASS skew clk                 0.375 ns, limit 0.600 ns

The runs compare as follows.

=====================================  ==============  ==============
Figure                                 sh3             kp
=====================================  ==============  ==============
Synthesized cells                      64,383          55,551
Starting utilization                   48.82 %         45.78 %
Placed setup WNS, placed utilization   -0.100 ns,      -0.338 ns,
                                       58.2 %          54.9 %
Clock insertion and skew               3.408 ns,       3.431 ns,
                                       0.345 ns (s5)   0.375 ns
Setup / hold after repair              +0.005 /        -0.193 /
                                       +0.100 ns       +0.087 ns
Bounded route demand                   69.54 %         65.94 %
Bounded route overflow                 36,666          30,967
=====================================  ==============  ==============

The congestion map of kp14 is runs/congestion_kp14.png. It shows the
overflow left in channel B over the LCAS tables, at the south-east corner
of the context SRAM and beside bank 7. Per layer the bounded route of kp
reads as follows.

::

   met1            357419        247906           69.36%             7 /  2 / 14693
   met2            360884        251952           69.82%             1 /  7 / 6950
   met3            270689        181049           66.88%             7 /  1 / 7679
   met4            166960         81322           48.71%             1 /  4 / 1645
   Total          1155952        762229           65.94%            16 / 14 / 30967

The setup miss after repair is one of the aligner's member searches
(u_aligner.g_entry[0].read_rank_q[3] to u_aligner.issue_slot[0], -0.193
ns, 1.0 ns TNS), the path that s5 also missed at sign-off. kg, with one
gate for the whole table and the old tree, had routed to 25,573, so part
of kp's gain went to the extra gated spines and to placement noise.

A further trial (kf) gave each channel FIFO's storage entry a gate of its
own (56 more gates in place of a tap), which took the netlist to 52,477
cells. Its tree missed the insertion limit at those entries in the east
strips (3.752 ns), and its bounded route read 46,915 overflow, so it was
not taken. Its mutant draw also showed a survivor in the committed RTL
(section 7).

A trial of the enable flip-flops in place of the gates (ke: sedfxtp
allowed in synthesis and taken by the scan swap) gave 58,150 cells but
35,773 overflow at placement and 44,884 after the tree and repair, because
the larger cells take met1 (332,186 met1 tracks left against 357,684).
It was not taken.

6  Review
=========

The change was read like the plan, with only the requirements and the
changed specification sections 8 and 10, while kh still gated the current
table. Its six findings and their outcome are listed in the design review,
section 6 (K1 to K6). The gates in place of a tap came out 0.7 ns early
on kg's placement rather than late (K1), so they take delay cells like
the taps, and the current table stays on load multiplexers (K2).

7  Not checked
==============

The bounded routes of close netlists differ widely with their placement.
kg, kp, kf and km range from 25,573 to 46,915 for netlists within 4,000
cells of each other, so one run does not tell a change of less than about
a fifth from that spread. kp is the only k run of the change taken.

In kf's mutant draw a mutant that holds change_enabled at 0 for one group
(rtl/lcas_sink.sv, the comparison of change_select with the group)
survived, so the bench did not see every group's RS-Ack decision. The
committed RTL has the same logic. The bench's new test rs_ack_groups
starts all twelve groups in turn and removes one member. With the
comparison held false for group 9 in a copy of the RTL it fails as
follows, and it passes on the committed RTL.

::

   fail run/test=rs_ack_groups: BENCH FAIL, after: BENCH ERROR at 700146000, cycle 58345: RS-Ack of group 9 toggled 0 times after group 9 started, expected 1

More rip-up rounds on kp14's repaired database (g15p, g40p, 7 to 8
threads) gave 24,154 overflow after 15 rounds and 41,342 after 40 (42
minutes, demand 73.61 %, met2 at 84.15 %), so the route still does not
converge, and the sign-off route keeps its three rounds.

No k run went past the bounded global route, and the gate-level
simulation, equivalence and sign-off checks of the change wait for the
next whole run. The trial copies of the
other variants are not committed.
