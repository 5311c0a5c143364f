..
   ===========================================================================
   signoff_s20.rst   Run record: whole run s20 of release 2.1
   ===========================================================================

================================
Whole run s20 (commit af01b69)
================================

1  Run
======

s20 is ``make signoff THREADS=14 SIGNOFF_ARGS=--record`` in a clean clone
of commit af01b69, with an empty build folder and the locked limits beside
the clone, from 17:58 to 20:02 UTC on 2026-12-24. Against release 2.0 (s19,
runs/signoff_s19.rst) the member configuration (MBR_CFG) and its byte
lookup sit in the LCAS sink instead of the register bank, and global
placement starts every register where release 2.0's global placement put
it (runs/placement_balance.rst). Floorplan, constraints and every other
stage are those of s19.

The base's sign-off run of the make read SIGNOFF FAIL, only because the
pending rows of hold at tt_025C_1v80 named items that now pass. The
base's rows were renewed from its report and its ``signoff run`` was
repeated on the same build with ``--record`` (run s20r, 6 threads, from
19:05 to 19:51) and read ``SIGNOFF OPEN vcat_rx (not signed off): 23
passed; open: routing, antenna, drc, lvs, slack, electrical``. The ECO's
sign-off run of the make ended at 20:02 and read SIGNOFF FAIL for the
same reason, with the ECO's rows of hold at tt. Its rows were renewed in
the same way and its run repeated (run s20s, 14 threads, from 20:03),
which read ``SIGNOFF OPEN vcat_rx_eco (not signed off): 24 passed`` at
20:31 with the same open checks. Every figure of both repeated runs
equals the first runs' but the RTL simulation time. The clocks check passes in both.

===========  ========  =====================================================
Stage        Time      Result
===========  ========  =====================================================
synth        2 min     56,110 cells, 661,707 um2 (s19 56,126)
floorplan    0 min     starting utilization 46.47 % (s19 46.45 %)
place        4 min     setup WNS -0.858 ns, 51.4 % placed (s19 -0.614 ns)
cts          1 min     419 leaves, 196 taps, 24 ribs, 12 spines, 310 delay
                       cells
repair       2 min     setup WNS +0.008 ns (slow), hold +0.089 ns (fast)
groute       1 min     12,893 overflow after three rounds (s19 19,584)
droute       13 min    130,842 violations after one pass (s19 157,375)
finish       4 min     setup WNS -3.282 ns (slow), hold +0.209 ns (slow)
views        2 min     timing models, LEF, netlist, three SPEF, GDS, SDC
clocks       1 min     FAIL: clk insertion 3.553 ns, skew 0.650 ns, 6
                       clock-net pins over 0.75 ns (section 3)
targets      0 min     floorplan and scan targets pass
scan         2 min     shift through all nine chains of the final netlist
xcheck       0 min     four-state reset check passes
signoff      26 min    SIGNOFF FAIL on the stale rows of hold at tt
eco          23 min    1,015 changed cells, 1,773 nets routed again
eco_views    3 min     timing models, LEF, netlist, three SPEF, GDS, SDC
eco_count    0 min     1.530 % of the base
clock_cells  0 min     2,231 clock cells and 9 macros equal
eco_signoff  28 min    SIGNOFF FAIL on the stale rows of hold at tt
===========  ========  =====================================================

2  Base
=======

The figures compare with s19 as follows.

=================================  =====================  =====================
Figure                             s19 (84e8884)          s20 (af01b69)
=================================  =====================  =====================
Synthesized cells                  56,126                 56,110
Global-route overflow              19,584                 12,893
Router violations, one pass        157,375                130,842
Checker markers, shorts            36,871, 53,712         36,000, 43,347
Antenna nets                       1,039                  946
DRC markers                        24,756                 23,112
LVS shorts, SRAM met1 wires        1,110, 36,237          1,169, 21,485
Setup at ss                        -2.976 ns at 2,568     -3.286 ns at 1,861
ch\_ outputs at ss                 -1.192 ns at 18        -1.627 ns at 28
Hold at tt (func, shift)           -0.001 ns at 1         +0.016 ns
Hold at ff (func, shift)           -0.028 ns at 1         -0.019 ns at 3
Slew misses at ss, tt              2,144, 70              1,512, 45
Capacitance misses at ss, tt, ff   523, 64, 13            394, 62, 11
Port-register skew (func, ss)      0.350 ns               0.328 ns
Clock pin slew at tt               135.62 ps              134.39 ps
Power, IR drop                     116.4 mW, 0.42 %       116.8 mW, 0.42 %
=================================  =====================  =====================

The overflow fell by a third, and with it the router's violations by
17 %, the shorts by 19 %, the wires into the SRAMs' met1 by 41 % and the
electrical misses by about a quarter. Hold at tt now passes, and at ff
three scan data pins inside bank 7's write buffer miss by up to 0.019 ns
(u_aligner.g_bank[7].u_buffer.g_entry[2].data_q[20] to the SCD pin of
g_entry[4].data_q[27]). The checker's markers barely moved (36,000
against 36,871), and the DRC markers fell by 7 %.

Setup is worse at its worst path and better in count and total: -3.286
ns at 1,861 endpoints, 2,379 ns in all (s19 2,621 ns). The worst path
runs from the register bank's group enable (u_ring.u_bank.cfg_group_enable[0])
through a mux4 and three gates with edges of 1.6 to 2.1 ns on detoured
nets into an aligner group entry (u_aligner.g_entry[8].early_index_q[0]).
After repair the design met setup by 0.008 ns, so the loss lies in the
routed wires of a layout that still carries overflow. The extractor's
member select, s19's worst path, no longer leads. The ch\_ outputs miss
by 1.627 ns at 28 of 358 (u_switch.arrive_stream[7] to ch_data[75]).

3  Clock tree on the routed database
====================================

=====================================  ==============  ==============  ==============
Database, parasitics                   clk insertion   clk skew        worst net slew
=====================================  ==============  ==============  ==============
s19 final, maximum-RC SPEF             3.647 ns        0.753 ns        0.888 ns
s20 final, maximum-RC SPEF             3.553 ns        0.650 ns        0.824 ns
=====================================  ==============  ==============  ==============

Both rows take the constraints' derates at the slow corner. The routed
tree still misses both limits (3.5 and 0.6 ns), by 0.053 and 0.050 ns,
and 6 clock-net pins miss 0.75 ns (worst at ring_clk_pin/A). The latest
sink is u_aligner.g_bank[1].u_buffer.g_entry[6].data_q[0] at 3.553 ns,
the earliest u_aligner.g_bank[4].u_buffer.g_entry[5].data_q[6] at 2.903
ns. make clock_estimate was not run on s20's tree.

4  ECO revision
===============

The ECO changed 1,015 cells (288 added, none of them a flip-flop, 727
resized, 1.530 % of the base's 66,323 standard cells), with 2,231 clock
cells and 9 macros equal to the base's, and routed 1,773 nets again
(157,296 violations after its detailed-route pass, 882 s on 14 threads).
The frozen check passes. In the ECO stage the figures were as follows.

===================  =====================  =====================  =====================
Ports                Before the ECO         After its placement    After its route
===================  =====================  =====================  =====================
gfp\_ inputs         +1.950 ns              +1.929 ns              +1.845 ns
ch_ready             -1.700 ns at 813       -0.033 ns at 17        -1.048 ns at 386
ch\_ outputs         -2.826 ns at 163       +0.040 ns              -0.431 ns at 45
===================  =====================  =====================  =====================

After its placement 10 internal endpoints were worse than in the base,
after the internal repair none, and after the route 91 (s19: 1,017). The
ch\_ outputs kept more of the placement's gain than in s19 (-0.431 ns at
45 of 264 after the route, against -0.990 ns at 79), while ch_ready lost
more (-1.048 ns at 386 of 2,192, against -0.166 ns at 14): the route of
the changed nets still runs through crowded channels. At sign-off the
ECO's setup reads -3.279 ns at 2,144 endpoints (base -3.286 ns at
1,861), its hold -0.018 ns at 3 endpoints at ff and passes at tt, and
the ch\_ outputs miss the 6.6 ns budget by 0.436 ns at 48 of 358 (s19
1.003 ns at 81). Its layout checks read 36,950 checker markers and
54,343 shorts (base 43,347), 27,799 DRC markers, 937 antenna nets, 1,013
LVS shorts and 29,259 wires into the SRAMs' met1.

5  Not run
==========

No repair round follows the route in the base or in the ECO. The seeded
placement was run once on this netlist at 14 threads; trials sm, sm25 and
sm35 (runs/placement_balance.rst) give its spread on 3 and 7 threads at
three reweight settings. runs/signoff_s19.rst section 5 put the
difference between trial of and s19 down to the placement, but b30 on 7
threads and s19 on 14 reach the same placement and repair slacks, and n30
and n5t place every cell alike on 7 and 5 threads, so the thread count
changes the global route, not the placement.
