..
   ===========================================================================
   signoff_s18.rst   Run record: whole run s18 of release 1.9
   ===========================================================================

=================================
Whole run s18 (commit 7c98d39)
=================================

1  Run
======

s18 is ``make signoff THREADS=14 SIGNOFF_ARGS=--record`` in a clean clone
of commit 7c98d39, with an empty build folder and the locked limits beside
the clone, from 00:55 to 02:46 UTC on 2026-12-24. Against release 1.8
(s15, runs/signoff_s15.rst) its RTL carries the mends of design review
section 11 (mbr_mframe read only with mbr_frame, the read limit checked
again at a burst's first read, a group without an accepted member
dropping its reference, a carrying member refused at a word it has not
written, the latency assertion following a burst only while its channel
stays the same), the bench has the five tests of those faults, and the
flow measures the clock tree on the routed database, reads the ECO's SDC
whole from its own folder and compares the ECO's internal endpoints with
the base's.

Both sign-off runs of the make read SIGNOFF FAIL, because the clocks
check failed and had no pending row. The rows of signoff/pending were
then renewed from these reports (commit c30e0a8, which changes no RTL,
flow script or constraint), and both ``signoff run`` commands were run
again on the same build with ``--record``, 7 threads each, from 02:47
to 03:23 (runs s18r and s18s). They read ``SIGNOFF OPEN vcat_rx (not
signed off): 22 passed; open: routing, antenna, drc, lvs, slack, clocks,
electrical`` and ``SIGNOFF OPEN vcat_rx_eco (not signed off): 23 passed``
with the same open checks, every figure equal to the first runs', and
runs/signoff.csv unchanged.

===========  ========  =====================================================
Stage        Time      Result
===========  ========  =====================================================
synth        2 min     56,101 cells, 661,189 um2 (s15 54,089)
floorplan    0 min     starting utilization 46.45 % (s15 44.91 %)
place        4 min     setup WNS -0.878 ns, 51.4 % placed (s15 49.8 %)
cts          1 min     415 leaves, 175 taps, 310 delay cells
repair       2 min     setup WNS +0.046 ns (slow), hold +0.089 ns (fast)
groute       1 min     34,323 overflow after three rounds (s15 12,605)
droute       17 min    218,303 violations after one pass (s15 132,651)
finish       4 min     setup WNS -2.165 ns (slow), hold -0.027 ns (fast)
views        2 min     timing models, LEF, netlist, three SPEF, GDS, SDC
clocks       1 min     FAIL: clk insertion 4.388 ns, skew 1.393 ns, 16
                       clock-net pins over 0.75 ns (section 3)
targets      0 min     floorplan and scan targets pass
scan         1 min     shift through all nine chains of the final netlist
xcheck       0 min     four-state reset check passes
signoff      23 min    SIGNOFF FAIL, 22 passed, clocks failed
eco          14 min    534 changed cells, 1,040 nets routed again
eco_views    3 min     timing models, LEF, netlist, three SPEF, GDS, SDC
eco_count    0 min     0.791 % of the base
clock_cells  0 min     2,327 clock cells and 9 macros equal
eco_signoff  30 min    SIGNOFF FAIL, 23 passed, clocks failed
===========  ========  =====================================================

2  Base
=======

The figures compare with s15 as follows.

=================================  =====================  =====================
Figure                             s15 (643c235)          s18 (7c98d39)
=================================  =====================  =====================
Synthesized cells                  54,089                 56,101
Global-route overflow              12,605                 34,323
Router violations, one pass        132,651                218,303
Checker markers, shorts            37,003, 46,161         37,948, 65,578
Antenna nets                       1,045                  1,141
DRC markers                        21,373                 36,601
LVS shorts, SRAM met1 wires        1,086, 17,758          1,028, 49,165
Setup at ss                        -2.628 ns at 1,472     -2.180 ns at 1,842
ch\_ outputs at ss                 -0.822 ns at 15        -0.623 ns at 14
Hold at ff (func, shift)           -0.069 ns at 64        -0.216 ns at 533
Hold at tt (func, shift)           -0.035 ns at 6         -0.240 ns at 275
Slew misses at ss, tt              1,488, 62              1,609, 18
Capacitance misses at ss, tt, ff   435, 71, 14            427, 59, 19
Clock pin slew at tt               143.5 ps               160.65 ps (fail)
Port-register skew (func, ss)      0.296 ns               0.770 ns (fail)
Power, IR drop                     113.5 mW, 0.42 %       115.9 mW, 0.42 %
=================================  =====================  =====================

The mends added 2,012 cells: each member's count of completed words
(448 flip-flops behind 64 clock gates), its select in the aligner's match
stage, the first-read limit check and the LCAS sink's vacancy flags. The
first synthesis of the mend, with an enable on every bit of the counts,
had 56,893 cells (trial fix, outside the index). The bounded route of the
committed netlist (trial rs) left 34,043 overflow against ta's 12,917. Its
overflow by region moved over the context SRAM (25.2 % of the total,
s15's ta 14.4 %), with the opening 20.0 % and channel B 16.4 %. By driving
register the register bank's member configuration still comes first
(10.3 %), then the LCAS sink's snapshot group (7.4 %) and the clock
(6.8 %). The match stage's member select takes 2.1 % (match_bank,
match_member). A first whole run (s18a, commit 33eaaea), with the select
and the compare in one cycle, missed setup by 0.244 ns after repair at
u_aligner.hold_unwritten and left 30,323 overflow; it was stopped in the
detailed route, and the compare moved into the read stage (commit
7c98d39), which met setup after repair. The layout is further from clean
than s15's.

The hold misses changed place. The worst now run from a channel FIFO's
storage to the scan data pin of its read and write pointers
(u_switch.g_channel[0].u_fifo.storage[182] to write_pointer[2]/SCD),
-0.216 ns at ff and -0.240 ns at tt, on a routed clock tree whose skew
reads 1.375 ns in the sign-off run against 0.523 ns on the placement
estimates of the same tree. The repair stage met hold at +0.089 ns on the
estimates, and the flow has no repair round after the route.

3  Clock tree on the routed database
====================================

The clock report now runs on build/flow/final/vcat_rx.odb with the
finish stage's maximum-RC SPEF and the constraints' derates, at the slow
corner. ``make clock_estimate`` keeps the report on the clock tree stage's
database with placement estimates.

=====================================  ==============  ==============  ==============
Database, parasitics                   clk insertion   clk skew        worst net slew
=====================================  ==============  ==============  ==============
cts, placement estimates, derates      3.362 ns        0.523 ns        0.627 ns
final, maximum-RC SPEF, derates        4.388 ns        1.393 ns        1.652 ns
=====================================  ==============  ==============  ==============

The routed figures miss both limits (3.5 and 0.6 ns) and 16 clock-net
pins miss 0.75 ns (worst at clock_rib_1649/A). The latest sink is
u_switch.g_channel[5].u_fifo.storage[86] at 4.388 ns, the earliest
u_ring.u_bank.crc_count[350] at 2.995 ns. On s15's layout, in a run of
commit 3292323 to the finish stage on 8 threads (run pr, which repeated
s15's figures at every stage), the same report read 3.537 ns and 0.830 ns,
also over the limits, where the estimate had read 2.931 and 0.411 ns
without derates. The tree's clock wires are detoured by the route's
overflow, so the estimate understates the routed tree by about 1 ns.

4  ECO revision
===============

The ECO changed 534 cells (138 added, none of them a flip-flop, 396
resized, 0.791 % of the base's 67,541 standard cells), with 2,327 clock
cells and 9 macros equal to the base's, and routed 1,040 nets again. The
frozen check passes. In the ECO stage the figures were as follows.

===================  =====================  =====================  =====================
Ports                Before the ECO         After its placement    After its route
===================  =====================  =====================  =====================
gfp\_ inputs         +2.154 ns              +2.050 ns              +2.030 ns
ch_ready             -1.692 ns at 525       +0.353 ns              +0.019 ns
ch\_ outputs         -1.820 ns at 167       +0.057 ns              -0.675 ns at 36
===================  =====================  =====================  =====================

The ECO stage compares register-to-register and register-to-clock-gate
endpoints with the base's at both corners. After its placement 9
endpoints were worse than in the base, and after the internal repair
none. After the route 206 were worse (build/eco/internal_routed.txt),
because the route changes wires beside the clock nets and the clock
arrivals. At sign-off the ECO's hold reads -0.217 ns at 527 endpoints at
ff (base -0.216 ns at 533) and -0.241 ns at 273 at tt (base -0.240 ns at
275), and its setup -2.150 ns at 1,713 (base -2.180 ns at 1,842). The
ch\_ outputs miss the 6.6 ns budget by 0.679 ns at 36 of 358 at sign-off.

The ECO's func and shift SDC source the common file from their own
folder, and the ECO stage and its views copy it beside them. In a test
on run pr's ECO views, read from another working directory, the views'
SDC set both uncertainties, the
derates, 76 driving cells, 358 loads, the slew limits, the crossing
bounds and the reset bounds, and the old form stopped at its source line.

5  Not run
==========

No repair round follows the route in the base or in the ECO, and the
ECO's 206 endpoints made worse by its route were not repaired. The
bounded route was not repeated on a netlist close to the committed one,
so the share of the overflow rise that the mends cause, against the
spread of close netlists, is not measured. No run repeated s18 on another
thread count.
