..
   ===========================================================================
   signoff_s21.rst   Run record: whole run s21 of release 2.2
   ===========================================================================

================================
Whole run s21 (commit b6417e2)
================================

1  Run
======

s21 is ``make signoff THREADS=14 SIGNOFF_ARGS=--record`` in a clean clone
of commit b6417e2, with an empty build folder and the locked limits beside
the clone, from 22:37 UTC on 2026-12-24 to 00:30 UTC on 2026-12-25. Against release 2.1 (s20,
runs/signoff_s20.rst) the aligner's block counts judge only the reads of
bursts that begin inside the read limit, and only accepted bytes load a
member's count (interface section 5.2, specification section 5.4, design
review section 14). Floorplan, seeds, constraints and every stage of the
flow are those of s20.

The base's sign-off run of the make read ``SIGNOFF FAIL vcat_rx (not
signed off): 22 passed; failed: slack, clocks``: the pending rows of hold
at ff_n40C_1v95 named items that now pass, and the clock pin slew at
tt_025C_1v80, which passed in s20, now misses with no row. The base's rows
were renewed from its report, with a row for each of the two clock slew
items, and its ``signoff run`` was repeated on the same build with
``--record`` (run s21r, 6 threads, from 23:46 to 00:15) and read ``SIGNOFF OPEN
vcat_rx (not signed off): 22 passed; open: routing, antenna, drc, lvs,
slack, clocks, electrical``.
The ECO's sign-off run of the make ended at 00:30 and read ``SIGNOFF FAIL
vcat_rx_eco (not signed off): 23 passed; failed: slack, clocks`` for the
same reasons, with the ECO's rows. Its rows were renewed in the same way
and its run repeated (run s21s, 7 threads, from 00:30), which read
``SIGNOFF OPEN vcat_rx_eco (not signed off): 23 passed; open: routing,
antenna, drc, lvs, slack, clocks, electrical`` at 01:00.

===========  ========  =====================================================
Stage        Time      Result
===========  ========  =====================================================
synth        2 min     55,754 cells (s20 56,110)
floorplan    0 min     starting utilization 46.42 % (s20 46.47 %)
place        4 min     setup WNS -0.713 ns, 51.5 % placed (s20 -0.858 ns)
cts          1 min     405 leaves, 208 taps, 21 ribs, 11 spines, 332 delay
                       cells
repair       2 min     setup WNS -0.008 ns (slow), hold +0.092 ns (fast)
groute       1 min     13,576 overflow after three rounds (s20 12,893)
droute       14 min    136,389 violations after one pass (s20 130,842)
finish       4 min     setup WNS -4.502 ns (slow), hold +0.031 ns (fast)
views        3 min     timing models, LEF, netlist, three SPEF, GDS, SDC
clocks       1 min     FAIL: clk insertion 3.620 ns, skew 0.700 ns, 5
                       clock-net pins over 0.75 ns (section 3)
targets      0 min     floorplan and scan targets pass
scan         1 min     shift through all nine chains of the final netlist
xcheck       0 min     four-state reset check passes
signoff      25 min    SIGNOFF FAIL on the stale hold rows and the clock
                       pin slew at tt
eco          19 min    662 changed cells, 1,196 nets routed again
eco_views    3 min     timing models, LEF, netlist, three SPEF, GDS, SDC
eco_count    0 min     1.000 % of the base
clock_cells  0 min     2,174 clock cells and 9 macros equal
eco_signoff  30 min    SIGNOFF FAIL on the stale hold rows and the clock
                       pin slew at tt
===========  ========  =====================================================

2  Base
=======

The figures compare with s20 as follows.

=================================  =====================  =====================
Figure                             s20 (af01b69)          s21 (b6417e2)
=================================  =====================  =====================
Synthesized cells                  56,110                 55,754
Global-route overflow              12,893                 13,576
Router violations, one pass        130,842                136,389
Checker markers, shorts            36,000, 43,347         36,001, 45,371
Antenna nets                       946                    979
DRC markers                        23,112                 23,228
LVS shorts, SRAM met1 wires        1,169, 21,485          1,118, 21,840
Setup at ss                        -3.286 ns at 1,861     -4.507 ns at 2,465
ch\_ outputs at ss                 -1.627 ns at 28        -0.888 ns at 34
Hold at tt (func, shift)           +0.016 ns              +0.097 ns
Hold at ff (func, shift)           -0.019 ns at 3         +0.020 ns
Slew misses at ss, tt              1,512, 45              1,513, 64
Capacitance misses at ss, tt, ff   394, 62, 11            395, 73, 12
Port-register skew (func, ss)      0.328 ns               0.228 ns
Clock pin slew at tt               134.39 ps              155.09 ps
Power, IR drop                     116.8 mW, 0.42 %       116.3 mW, 0.42 %
=================================  =====================  =====================

The change took 356 cells out of the synthesized netlist. The seeded
placement kept s20's arrangement of the units (runs/layout_units_s21.png),
and the overflow, the router's violations and the layout checks moved by
a few per cent either way. The congestion picture
(runs/congestion_s21.png) shows less overflow in the south-west corner
than s20's and a new hot column in the LCAS sink, east of the middle of
the opening.

Hold now passes at every corner in both modes (+0.020 ns at ff). Setup is
worse: -4.507 ns at 2,465 endpoints, 3,653 ns in all (s20 -3.286 ns at
1,861, 2,379 ns). The worst path is of s20's kind, from the register
bank's group enable (u_ring.u_bank.cfg_group_enable[8]) through a mux4,
the aligner's window check and a nor3 whose output slews 3.1 ns on a
detoured net into a group entry (u_aligner.g_entry[11].ref_frame_q[0]).
After repair the design missed setup by 0.008 ns, so the loss again lies
in the routed wires. The ch\_ outputs miss by 0.888 ns at 34 of 358
(u_switch.arrive_stream[8] to ch_data[65]), less than in s20.

The clock pin slew at tt_025C_1v80 misses at 16 of 15,148 flip-flop
clock pins, worst 155.09 ps against 150 ps at u_lcas.status_ctrl[2]. The
pins hang on clock_leaf_350_net, a leaf buffer with 16 sinks spread over
153 x 122 um in the LCAS sink, which the clock tree built on this
placement; s20's worst pin read 134.39 ps.

3  Clock tree on the routed database
====================================

=====================================  ==============  ==============  ==============
Database, parasitics                   clk insertion   clk skew        worst net slew
=====================================  ==============  ==============  ==============
s20 final, maximum-RC SPEF             3.553 ns        0.650 ns        0.824 ns
s21 final, maximum-RC SPEF             3.620 ns        0.700 ns        0.852 ns
=====================================  ==============  ==============  ==============

Both rows take the constraints' derates at the slow corner. The routed
tree misses both limits (3.5 and 0.6 ns), by 0.120 and 0.100 ns, and 5
clock-net pins miss 0.75 ns (worst at clock_rib_1495/A). The latest sink
is u_aligner.g_entry[5].ref_index_q[5] at 3.620 ns, the earliest
u_aligner.g_blocks[56].blocks_q[0] at 2.920 ns. make clock_estimate was
not run on s21's tree.

4  ECO revision
===============

The ECO changed 662 cells (208 added, none of them a flip-flop, 454
resized, 1.000 % of the base's 66,191 standard cells), with 2,174 clock
cells and 9 macros equal to the base's, and routed 1,196 nets again
(143,451 violations after its detailed-route pass, 642 s on 14 threads).
The frozen check passes. In the ECO stage the figures were as follows.

===================  =====================  =====================  =====================
Ports                Before the ECO         After its placement    After its route
===================  =====================  =====================  =====================
gfp\_ inputs         +2.223 ns              +2.151 ns              +2.164 ns
ch_ready             -2.166 ns at 740       -0.075 ns at 1         -0.316 ns at 179
ch\_ outputs         -2.092 ns at 152       +0.008 ns              -0.508 ns at 57
===================  =====================  =====================  =====================

After its placement 13 internal endpoints were worse than in the base,
after the internal repair none, and after the route 372 (s20: 91). The
route of the changed nets again lost most of the placement's gain on the
ch\_ outputs (-0.508 ns at 57 of 264) and less of it on ch_ready (-0.316
ns at 179 of 2,192, against -1.048 ns at 386 in s20). At sign-off the
ECO's setup reads -4.498 ns at 2,534 endpoints (base -4.507 ns at 2,465),
its hold passes at every corner (+0.025 ns at ff), the clock pin slew at
tt misses as in the base on the same tree, and the ch\_ outputs miss the
6.6 ns budget by 0.509 ns at 57 of 358 (s20 0.436 ns at 48). Its layout
checks read 36,144 checker markers and 52,705 shorts (base 45,371),
25,350 DRC markers, 957 antenna nets, 1,001 LVS shorts and 22,427 wires
into the SRAMs' met1.

5  Not run
==========

No repair round follows the route in the base or in the ECO. No bounded
route trial of release 2.2 ran before s21, so its placement was run once,
at 14 threads and the reweight of s20; the spread of the seeded placement
over three reweights is that of trials sm, sm25 and sm35 of release 2.1
(runs/placement_balance.rst).
