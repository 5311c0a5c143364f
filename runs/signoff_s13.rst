..
   ===========================================================================
   signoff_s13.rst   Run record: whole run s13 of release 1.7
   ===========================================================================

==============================
Whole run s13 (commit 67e7a22)
==============================

1  Run
======

s13 is ``make signoff THREADS=14 SIGNOFF_ARGS=--record`` in a clean clone
of commit 67e7a22, with an empty build folder and the locked limits beside
the clone. Against release 1.6 (s10 and s11, runs/signoff_s10.rst) its
flow holds data nets to the standard cells' own 1.5 ns slew limit, the
clk and ring_clk ports to 0.75 ns and every SRAM input to 0.70 ns in the
flow's own view of the macros, the clock report holds every clock net to
0.75 ns, and clk and rst_n stand over the gap between banks 4 and 5
(runs/overflow_drivers.rst section 4, design review section 9). It
started at 05:32 UTC on 2026-12-23 and ended at 07:08 (96 min).

===========  ==========  ==================================================
Stage        Time        Result
===========  ==========  ==================================================
synth        2 min       55,551 cells, 650,165 um2
floorplan    0 min       starting utilization 45.58 %
place        5 min       setup WNS -0.444 ns, 50.8 % placed (s10 54.4 %)
cts          0 min       401 leaves, 118 taps, 24 ribs, 13 spines, 274
                         delay cells
repair       2 min       setup WNS +0.002 ns (slow), hold +0.090 ns (fast),
                         worst SRAM input edge 0.712 ns
groute       1 min       14,926 overflow after three rounds (s10 18,469)
droute       13 min      148,061 violations after one pass (s10 163,106)
finish       2 min       setup WNS -2.316 ns (slow), hold +0.343 ns (fast)
views        1 min       timing models, LEF, netlist, SPEF, GDS, SDC
clocks       0 min       clock report passes, clk 3.039 ns, skew 0.438 ns,
                         clock nets 0.627 ns at worst
targets      0 min       floorplan and scan targets pass
signoff      27 min      SIGNOFF OPEN, 23 passed, section 2
eco          11 min      587 changed cells, 1,071 nets rerouted
eco_count    0 min       0.884 % of the base
clock_cells  0 min       2,015 clock cells and 9 macros equal
eco_signoff  28 min      SIGNOFF OPEN, 24 passed, section 3
===========  ==========  ==================================================

The bounded route of trial slp, on the flow before the two fixes of design
review section 9, left 15,229 overflow; the whole run's three rounds
leave 14,926. The new clock-net check in the clock report reads 18,296
pins on 1,864 clock nets, none over 0.75 ns, the worst 0.627 ns at
ring_clk_pin/A.

2  Base
=======

``SIGNOFF OPEN vcat_rx (not signed off): 23 passed; open: routing,
antenna, drc, lvs, slack, electrical``. No pending row was stale. The
figures compare with s10 as follows.

===============================  ===================  ===================
Figure                           s10 (a0b67e5)        s13 (67e7a22)
===============================  ===================  ===================
Global-route overflow            18,469               14,926
Router violations, one pass      163,106              148,061
Checker markers, shorts          37,005, 57,337       37,063, 51,546
Antenna nets                     1,040                1,086
DRC markers                      25,998               21,453
LVS shorts, SRAM met1 wires      1,336, 24,290        1,089, 15,295
Setup at ss                      -2.013 ns at 2,268   -2.734 ns at 2,845
ch\_ outputs at ss               -0.434 ns at 12      -0.867 ns at 32
Hold at ff (func, shift)         -0.116 ns at 61      -0.072 ns at 40
Hold at tt (func, shift)         -0.068 ns at 9       -0.047 ns at 19
Slew misses at ss, tt            12,277, 186          1,891, 59
Capacitance misses at ss, tt, ff 71, --, --           500, 79, 14
Clock pin slew at tt             143.92 ps            146.5 ps
Port-register skew (func, ss)    0.370 ns             0.394 ns
Power, IR drop                   114.5 mW, 0.42 %     114.7 mW, 0.42 %
===============================  ===================  ===================

The route figures fell by 9 to 37 %: overflow by 19 %, the router's
violations by 9 %, shorts by 10 %, DRC markers by 17 % and the wires into
the SRAMs' met1 by 37 %, while the checker's markers stayed at 37,000,
so the layout is no nearer to clean. The slew misses are counted against
1.5 ns now (0.75 ns in s10), so the two counts measure different limits.

Setup is worse on the routed layout although repair left +0.002 ns
(-0.476 ns in s10). The failing endpoints lie in the LCAS sink (1,380),
the extractor (853) and the aligner (446) (counted from the sign-off
timer's endpoint table). The worst path runs from u_aligner.read_valid
to the enable of u_aligner.g_entry[9]'s clock gate: its nets carry edges
of 1.5 to 2.1 ns at ss (a buf_4 driving 354 fF, a nor2_4 driving 222 fF)
on wires that the detailed router lengthened round the carried-on
overflow, and the gate, at the tree's root, is clocked 2.4 ns before the
register that launches. With the design limit at 1.5 ns, repair leaves
the placement's nets with slower edges, so the same detours cost more
delay and capacitance than in s10: 500 pins miss their capacitance limit
at ss where s10 had 71, and at ff the dout0[0] pins of banks 0 and 1
drive 32.6 fF against the SRAM's own 27.6 fF limit.

The hold misses are scan data pins, as in s10. The worst, at ff, is the
hop from u_lcas.g_word[16].sq_q[3], behind its word clock gate, to
u_lcas.g_publish[1].g_member[3].snap_sq_q[3], behind a publish gate: the
launch pin is clocked at 1.089 ns and the capture pin at 1.437 ns, 0.35
ns later, of which the publish branch's rib takes 0.409 ns. The repair
stage saw every hold path at +0.090 ns or more on placement parasitics.

The overflow shared out by unit and by driving register
(flow/overflow_units.tcl on the groute stage's congestion report and the
repair database, run by hand with one thread) keeps s10's order: u_ring
to u_lcas 14.7 %, within u_ring 14.0 %, u_lcas to u_aligner 9.9 %,
within u_lcas 8.1 %; by driver, u_ring.u_bank.cfg_member_group 11.8 %,
u_lcas.current_group 5.4 %, u_ring.u_bank.member_hit 5.0 % and the clock
4.6 %.

On s13's repair database, the fan-out cone of u_lcas.current_rank up to
the next registers (2,429 cells, traced by an analysis script outside the
repository) has its centroid at (1663, 700) um, within 2 um of the rank
registers' own, and ends mostly at the rank registers themselves and at
u_aligner.ahead_hit_held, whose 64 flip-flops stand at a median of
(1676, 695) um. The member search therefore already stands beside the
tables it reads. The LCAS sink's registers span about 1,200 to 1,970 um
in x and 600 to 1,150 um in y (10th to 90th percentile), with the
register bank's member configuration along its north side (median
(1477, 1046) um) and the aligner's group entries to its south-west
(median (1078, 540) um). Moving logic between units would not shorten
these nets; only fewer of them would lower the demand in the patch.

3  ECO revision
===============

``SIGNOFF OPEN vcat_rx_eco (not signed off): 24 passed; open: routing,
antenna, drc, lvs, slack, electrical``, the frozen check passing (ports,
logic, clock tree and outline unchanged). No pending row was stale.

The ECO changed 587 cells (165 added, none of them a flip-flop, 422
resized, 0.884 % of the base's 66,412 standard cells; s10 830 and
1.136 %), with 2,015 clock cells and 9 macros equal to the base's, and
routed 1,071 nets again. In the ECO stage the figures were as follows.

===================  =====================  =====================  =====================
Ports                Before the ECO         After its placement    After its route
===================  =====================  =====================  =====================
gfp\_ inputs         +1.892 ns              +1.848 ns              +2.015 ns
ch_ready             -1.652 ns at 728       +0.345 ns              +0.006 ns
ch\_ outputs         -2.065 ns at 177       +0.077 ns              -0.548 ns at 31
===================  =====================  =====================  =====================

The ECO stage counts the 264 ch_data and ch_valid outputs; sign-off
counts 358 ch\_ endpoints. At sign-off the ch\_ outputs miss the 6.6 ns
budget by 0.795 ns at 73 of 358 (s10 -0.776 ns at 93), from
u_switch.arrive_group[0] to ch_data[24]. The ECO's placement met every
port budget, and its route lost 0.63 ns on the ch\_ outputs (0.51 ns in s10),
on the base's detoured channel wires. Setup -2.734 ns at 2,780
endpoints, hold -0.074 ns at 40 at ff and -0.051 ns at 20 at tt (scan
data pins), routing 36,901 markers and 57,786 shorts, antenna 1,057 nets,
DRC 23,576 markers, LVS 1,009 shorts and 15,273 SRAM wires, 1,819 slew
and 483 capacitance misses at ss.

4  Not run
==========

No run repeated s13 on another thread count than 14. The capacitance
misses were counted by pin only, and which nets carry them was not
measured. On placement parasitics the repair stage's electrical report
lists 6 slew pins (1.55 ns at u_extractor.in_member[0], 0.71 ns at
u_bank0 addr0[2] against the view's 0.70 ns) and 1 capacitance pin, so
the misses of the sign-off run come with the route. The slew limit's
effect on routed setup was not separated from the route's own change
between s10 and s13.
