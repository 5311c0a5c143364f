..
   ===========================================================================
   signoff_s15.rst   Run record: whole runs s14 and s15 of release 1.8
   ===========================================================================

========================================================
Whole runs s14 (commit 866a9d3) and s15 (commit 643c235)
========================================================

1  Runs
=======

Both are ``make signoff THREADS=14 SIGNOFF_ARGS=--record`` in a clean
clone, with an empty build folder and the locked limits beside the clone.
Against release 1.7 (s13, runs/signoff_s13.rst) their RTL sends two flags
of each member's next rank in place of the rank (specification sections
3.3 and 3.4, design review section 10, runs/overflow_drivers.rst section
5), and the repair stage's legal placement searches 1,000 sites. s15 adds
the parasitics of each corner from the kit's rules that sign-off reads
(maximum RC at ss, nominal at tt, minimum at ff) in the finish stage, the
ECO and the hand-off views, and the ECO revision's own views (``make
eco_views``). s14 ran from 08:28 to 09:48 UTC on 2026-12-23 (80 min),
s15 from 09:10 to 10:36 (86 min), the two overlapping from 09:10 to 09:48.

s15 is the release. Every stage up to the detailed route, and the base's
sign-off run, gave the same figures in both runs, since the sign-off run
extracts the layout itself; the finish stage, the views and the ECO
stage's own figures after its route differ by the extraction rules alone
(section 4).

===========  ==========  ==================================================
Stage        Time (s15)  Result
===========  ==========  ==================================================
synth        1 min       54,089 cells, 638,878 um2 (s13 55,551)
floorplan    0 min       starting utilization 44.91 % (s13 45.58 %)
place        3 min       setup WNS -0.183 ns, 49.8 % placed (s13 50.8 %)
cts          0 min       396 leaves, 134 taps, 21 ribs, 11 spines, 230
                         delay cells
repair       1 min       setup WNS +0.006 ns (slow), hold +0.092 ns (fast),
                         worst SRAM input edge 0.689 ns
groute       1 min       12,605 overflow after three rounds (s13 14,926)
droute       15 min      132,651 violations after one pass (s13 148,061)
finish       3 min       setup WNS -2.627 ns (slow, maximum RC), hold
                         -0.043 ns (fast, minimum RC); s14 on the nominal
                         file -2.136 and +0.245 ns
views        2 min       timing models, LEF, netlist, three SPEF, GDS, SDC
clocks       0 min       clock report passes, clk 2.931 ns, skew 0.411 ns,
                         clock nets 0.627 ns at worst
targets      0 min       floorplan and scan targets pass
signoff      21 min      SIGNOFF OPEN, 23 passed, section 2
eco          11 min      755 changed cells, 1,283 nets rerouted
eco_views    2 min       timing models, LEF, netlist, three SPEF, GDS, SDC
eco_count    0 min       1.172 % of the base
clock_cells  0 min       1,907 clock cells and 9 macros equal
eco_signoff  20 min      SIGNOFF OPEN, 24 passed, section 3
===========  ==========  ==================================================

2  Base
=======

``SIGNOFF OPEN vcat_rx (not signed off): 23 passed; open: routing,
antenna, drc, lvs, slack, electrical``. No pending row was stale. The
figures compare with s13 as follows.

=================================  =====================  =====================
Figure                             s13 (67e7a22)          s15 (643c235)
=================================  =====================  =====================
Global-route overflow              14,926                 12,605
Router violations, one pass        148,061                132,651
Checker markers, shorts            37,063, 51,546         37,003, 46,161
Antenna nets                       1,086                  1,045
DRC markers                        21,453                 21,373
LVS shorts, SRAM met1 wires        1,089, 15,295          1,086, 17,758
Setup at ss                        -2.734 ns at 2,845     -2.628 ns at 1,472
Setup TNS at ss                    -2,961 ns              -1,165 ns
ch\_ outputs at ss                 -0.867 ns at 32        -0.822 ns at 15
Hold at ff (func, shift)           -0.072 ns at 40        -0.069 ns at 64
Hold at tt (func, shift)           -0.047 ns at 19        -0.035 ns at 6
Slew misses at ss, tt              1,891, 59              1,488, 62
Capacitance misses at ss, tt, ff   500, 79, 14            435, 71, 14
Clock pin slew at tt               146.5 ps               143.5 ps
Port-register skew (func, ss)      0.394 ns               0.296 ns
clk insertion, skew                3.039, 0.438 ns        2.931, 0.411 ns
Power, IR drop                     114.7 mW, 0.42 %       113.5 mW, 0.42 %
=================================  =====================  =====================

The flags took 1,462 cells out, and the overflow fell by 16 %, the
router's violations by 10 %, the shorts by 10 % and the failing setup
endpoints by half, while the checker's markers stayed at 37,000 and the
wires into the SRAMs' met1 rose by 16 %. The layout is no nearer to
clean. The worst setup path now runs from u_extractor.s2_member[0] to
u_gather.line_data[8] (in s13 the enable of an aligner clock gate). The
worst hold misses are functional this time: u_lcas.g_word[16].sq_q[2],
behind its word clock gate, to the D pin of
u_lcas.g_publish[1].g_member[0].snap_sq_q[2], behind a publish gate, at
-0.069 ns at ff, 64 endpoints in all. The worst capacitance miss at ss is
u_lcas.lcas_mst[35] driving 561 fF against 351 fF, and at ff the dout0
pins of bank 1 drive 32.4 fF against the SRAM's 27.6 fF.

The overflow shared out by unit and by driving register
(flow/overflow_units.tcl on the groute stage's congestion report and the
repair database, run by hand with one thread) keeps s13's order: u_ring
to u_lcas 15.8 %, within u_ring 11.6 %, u_lcas to u_aligner 10.7 %,
within u_lcas 9.3 %; by driver, u_ring.u_bank.cfg_member_group 12.1 %,
u_lcas.current_group 5.3 %, u_ring.u_bank.member_hit 4.8 % and the clock
4.7 %. By region, the opening, channel B and the tiles over bank 7, the
context SRAM, bank 0 and bank 5 hold most of it (runs/congestion_s15.png).

3  ECO revision
===============

``SIGNOFF OPEN vcat_rx_eco (not signed off): 24 passed; open: routing,
antenna, drc, lvs, slack, electrical``, the frozen check passing (ports,
logic, clock tree and outline unchanged). No pending row was stale.

The ECO changed 755 cells (256 added, none of them a flip-flop, 499
resized, 1.172 % of the base's 64,423 standard cells; s13 587 and
0.884 %), with 1,907 clock cells and 9 macros equal to the base's, and
routed 1,283 nets again. In the ECO stage the figures were as follows;
the column after the route is on the kit's maximum-RC rules now
(section 4).

===================  =====================  =====================  =====================
Ports                Before the ECO         After its placement    After its route
===================  =====================  =====================  =====================
gfp\_ inputs         +2.209 ns              +2.234 ns              +2.150 ns
ch_ready             -0.771 ns at 324       +0.323 ns              +0.000 ns
ch\_ outputs         -2.023 ns at 191       +0.021 ns              -0.613 ns at 74
===================  =====================  =====================  =====================

At sign-off the ch\_ outputs miss the 6.6 ns budget by 0.619 ns at 77 of
358 (s13 -0.795 ns at 73), from u_switch.arrive_stream[0] to
ch_data[15], within 6 ps of the stage's own figure after its route. The
ECO's placement met every port budget, and its route lost 0.63 ns on the
ch\_ outputs, on the base's detoured channel wires. Setup -2.629 ns at
1,475 endpoints, hold -0.074 ns at 64 at ff and -0.044 ns at 8 at tt,
routing 37,053 markers and 53,122 shorts, antenna 1,020 nets, DRC 23,796
markers, LVS 957 shorts and 18,722 SRAM wires, 1,444 slew and 420
capacitance misses at ss.

In s14, from the same base and the same 755 edits, the ECO's detailed
route left 141,409 violations where s15's left 141,694, and its sign-off
run read the ch\_ outputs at -0.678 ns at 78; the detailed route on 14
threads did not repeat exactly between the two runs. s14 ran its ECO
while s15's flow stages ran beside it.

4  Stage figures against sign-off
=================================

The ECO stage of s13 read the ch\_ outputs at -0.548 ns at 31 endpoints
after its route, and its sign-off run -0.795 ns at 73. Two causes were
found. The stage counts the 264 ch_data and ch_valid outputs, while the
sign-off run's output_setup item counts all 358 outputs of the block;
all 73 misses are ch\_ outputs. And the stage extracted its route with
the platform's single rule file, which is nominal, while sign-off takes
the kit's maximum-RC rules at the slow corner. A timer session on s13's
ECO database (outside the repository, one thread) read the ch\_ outputs
as follows.

==========================================  ==========================
Parasitics                                  ch\_ outputs at ss
==========================================  ==========================
sign-off's own SPEF of the ECO revision     -0.796 ns at 73 of 264
platform rule file (the stage until s14)    -0.567 ns at 34
kit rules, maximum RC                       -0.800 ns at 74
kit rules, nominal                          -0.525 ns at 30
==========================================  ==========================

The finish stage, the ECO and the hand-off views now extract each corner
with the kit's rules for it (flow/extract.tcl). On s13's routed base the
finish stage's slow setup moved from -2.316 to -2.716 ns (sign-off
-2.734 ns), and in s15 it reads -2.627 ns against sign-off's -2.628 ns.
The fast corner's hold reads -0.043 ns in the finish stage against
-0.069 ns at sign-off; that 26 ps was not traced. The timing models of
both revisions were built from a SPEF of their own corner; before, every
model took the nominal file.

5  Not run
==========

No run repeated s15 on another thread count than 14. The capacitance
misses were counted by pin only. The hold gap of section 4 between the
finish stage and sign-off at ff was not traced, and neither the base nor
the ECO has a repair round after the route.
