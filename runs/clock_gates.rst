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
tap are 0.875 ns early without delay cells. None of the trees meets the
3.5 ns limit, so no gate is committed.

5  Review
=========

The change was read like the plan, with only the requirements and the
changed specification sections 8 and 10. The findings are listed in the
following table.

====  ========  ==================================================================  ========================================
ID    Severity  Failing case                                                        Outcome
====  ========  ==================================================================  ========================================
K1    high      A gate in place of a tap is slower than the tap and would put       Measured in kt1: those gates were early
                its registers past 3.5 ns                                           by 0.7 ns, and the limit was missed on
                                                                                    the spread gates' branches
K2    high      A gate in place of a tap sees its clock before its registers, so    The current table stays on load
                table_change (late from the aligner) cannot reach 128 gate          multiplexers (kh not followed)
                enables in time
K3    medium    A member leaving a group would keep carrying if a leave loaded      Not reached, because kh loads 0 on a
                the next table's bit                                                leave and kh was not followed
K4    medium    While the gates are held open through reset, each register loads    The trials force received CTRL and SQ to
                whatever its input carries                                          zero in that edge, and the snapshot and
                                                                                    next gates open only at a publish
K5    low       The current entry's group, rank and SQ are 17 bits, not 16          Corrected in the trial's table
K6    low       Gate clock pins are not register sinks for the skew limit           The clock report counts register and
                                                                                    SRAM clock pins only (14,628 sinks)
====  ========  ==================================================================  ========================================

6  Not checked
==============

No k run went past the bounded global route, and none of the trial RTL
went through gate-level simulation, equivalence or the four-state reset
check. The trial copies of the RTL and tree scripts are not committed.
The next step is a clock tree with about 0.4 ns less insertion below the
spread gates, so that kg's single snapshot and next-table gate can be
taken: a spine of fewer ribs and taps of fewer leaves below it, and the
spread gates split over more pin buffers. Per-member gates for registers
that the placer spreads (km) are not a way there.
