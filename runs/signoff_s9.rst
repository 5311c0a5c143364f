..
   ===========================================================================
   signoff_s9.rst   Run record: whole run s9 on commit 1658f6b
   ===========================================================================

=============================
Whole run s9 (commit 1658f6b)
=============================

1  Run
======

s9 is ``make signoff THREADS=14 SIGNOFF_ARGS=--record`` in a clean clone
of commit 1658f6b (ring and scan pins over the gap between banks 5 and 6,
north-west corner wire-only, runs/placement_flow.rst), with an empty build
folder and the locked limits beside the clone. It started at 20:09 UTC on
2026-12-22 and ended at 21:46 UTC (96 min 28 s).

===========  ==========  ==================================================
Stage        Time        Result
===========  ==========  ==================================================
synth        1 min       55,551 cells, 650,165 um2
floorplan    0 min       starting utilization 45.70 %
place        3 min       setup WNS -0.210 ns, 54.6 % placed
cts          0 min       388 leaves, 133 taps, 19 ribs, 10 spines
repair       4 min       setup WNS -0.319 ns (slow), hold +0.093 ns (fast)
groute       1 min       28,798 overflow after three rounds (s8 31,768)
droute       13 min      190,462 violations after one pass (s8 196,163)
finish       2 min       setup WNS -1.893 ns (slow), hold +0.375 ns (fast)
views        1 min       timing models, LEF, netlist, SPEF, GDS, SDC
clocks       0 min       clock report passes, clk 3.476 ns, skew 0.417 ns
targets      0 min       floorplan and scan targets pass
signoff      27 min      SIGNOFF FAIL, 22 passed, see section 2
eco          9 min       513 changed cells, 898 nets rerouted
eco_count    0 min       0.699 % of the base
clock_cells  0 min       2,002 clock cells and 9 macros equal
eco_signoff  26 min      SIGNOFF FAIL, 23 passed, see section 3
===========  ==========  ==================================================

Every flow figure up to the bounded route equals trial c1's
(runs/placement_flow.rst), and the groute stage's three rounds leave
28,798 where the route trial left 29,078.

2  Base
=======

``SIGNOFF FAIL vcat_rx (not signed off): 22 passed; failed: clocks;
open: routing, antenna, drc, lvs, slack, electrical``. The figures
compare with s8 as follows.

===============================  ===================  ===================
Figure                           s8 (ac65122)         s9 (1658f6b)
===============================  ===================  ===================
Global-route overflow            31,768               28,798
Router violations, one pass      196,163              190,462
Checker markers, shorts          36,303, 63,081       36,500, 60,454
Antenna nets                     980                  1,069
DRC markers                      38,882               37,552
LVS shorts, SRAM met1 wires      1,303, 73,533        1,219, 58,433
Setup at ss                      -1.900 ns at 1,056   -2.210 ns at 972
ch\_ outputs at ss               -0.927 ns at 10      -0.497 ns at 13
Hold at ff (func, shift)         -0.058 ns at 114     -0.025 ns at 4
Hold at tt (func, shift)         -0.021, -0.057 ns    none
Slew, capacitance at ss          11,612, 60           11,444, 47
Clock pin slew at tt             143.62 ps            153.7 ps at 31 pins
Power, IR drop                   114.6 mW, 0.42 %     114.5 mW, 0.42 %
===============================  ===================  ===================

The worst setup path runs from u_aligner.g_entry[10].read_index_q[3] to
issue_slot[1], and the worst ch\_ output from u_switch.arrive_group[2] to
ch_data[81]. The four hold misses are FIFO scan data pins between channels
1 and 2.

The clock pin slew at tt fails, where s8 passed. The worst pin,
u_aligner.g_entry[7].ref_member_q[1]/CLK, hangs on clock_leaf_987, a
clkbuf_16 with 14 sinks within 110 by 106 um in channel A below the
context SRAM. Timed on the sign-off SPEF at tt, the leaf's net carries
0.104 pF of wire and 0.035 pF of pins, about twice the wire that such a
span needs, because the route detours through the overflowing channel, and
its pins see 0.15 ns. The clock nets are routed with the signal nets, so
the tree's leaves take the same detours. The item is open
(signoff/pending).

3  ECO revision
===============

``SIGNOFF FAIL vcat_rx_eco (not signed off): 23 passed; failed: clocks;
open: routing, antenna, drc, lvs, slack, electrical``, the frozen check
passing (ports, logic, clock tree and outline unchanged). 513 changed
cells (81 added, 432 resized, 0.699 % of the base), 2,002 clock cells and 9 macros equal. In the
ECO stage the gfp\_ inputs end at +0.729 ns, ch_ready at +0.133 ns and the
ch\_ outputs at -0.625 ns at 38 of 264 after the incremental route
(-1.695 ns at 120 before the ECO, -0.051 ns at 3 after its placement).

At sign-off the ch\_ outputs miss the 6.6 ns budget by 0.792 ns at 64 of
358 (s8 -0.877 ns at 52), from u_switch.arrive_stream[0] to ch_data[23].
Setup -2.207 ns at 951 endpoints, hold -0.028 ns at 4, routing 36,910
markers and 64,180 shorts, antenna 1,023 nets, DRC 40,006 markers, LVS
1,130 shorts and 73,793 SRAM wires, 11,388 slew and 49 capacitance misses
at ss, and the base's clock pin slew of 153.7 ps at 31 pins, since the
ECO keeps the tree.
