..
   ===========================================================================
   signoff_s19.rst   Run record: whole run s19 of release 2.0
   ===========================================================================

=================================
Whole run s19 (commit 84e8884)
=================================

1  Run
======

s19 is ``make signoff THREADS=14 SIGNOFF_ARGS=--record`` in a clean clone
of commit 84e8884, with an empty build folder and the locked limits beside
the clone, from 05:02 to 07:27 UTC on 2026-12-24. Against release 1.9
(s18, runs/signoff_s18.rst) its RTL counts each member's completed 16-byte
blocks in place of its completed words, and the LCAS sink's rank sweep
fetches from eight octet registers loaded a cycle ahead instead of
selecting among all 64 snapshot entries (runs/sweep_fetch.rst). Flow,
floorplan and constraints are those of s18.

Both sign-off runs of the make read SIGNOFF FAIL, because pending rows
named items that now pass: the clocks check's port-register skew and
clock pin slew, and hold at the slow corner. The rows were renewed from
these reports (commits f8a613d and 221b84c, which change no RTL, flow
script or constraint), and both ``signoff run`` commands were run again
on the same build with ``--record`` (runs s19r and s19s), the base on 7
threads from 06:40 to 07:22 and the ECO on 14 from 07:28 to 07:59. They
read ``SIGNOFF OPEN vcat_rx (not signed off): 23 passed; open: routing,
antenna, drc, lvs, slack, electrical`` and ``SIGNOFF OPEN vcat_rx_eco
(not signed off): 24 passed`` with the same open checks and every figure
equal to the first runs'. The clocks check passes in both.
The base's rows of f8a613d were taken into the clone while the ECO stage
ran, so build/signoff/summary.txt names that commit, whose tree differs
from 84e8884 only in signoff/pending.

===========  ========  =====================================================
Stage        Time      Result
===========  ========  =====================================================
synth        2 min     56,126 cells, 661,468 um2 (s18 56,101)
floorplan    0 min     starting utilization 46.45 % (s18 46.45 %)
place        7 min     setup WNS -0.614 ns, 51.4 % placed (s18 -0.878 ns)
cts          1 min     409 leaves, 203 taps, 23 ribs, 12 spines, 319 delay
                       cells
repair       2 min     setup WNS -0.343 ns (slow), hold +0.096 ns (fast)
groute       2 min     19,584 overflow after three rounds (s18 34,323)
droute       23 min    157,375 violations after one pass (s18 218,303)
finish       5 min     setup WNS -2.973 ns (slow), hold -0.017 ns (fast)
views        3 min     timing models, LEF, netlist, three SPEF, GDS, SDC
clocks       1 min     FAIL: clk insertion 3.647 ns, skew 0.753 ns, 9
                       clock-net pins over 0.75 ns (section 3)
targets      0 min     floorplan and scan targets pass
scan         2 min     shift through all nine chains of the final netlist
xcheck       0 min     four-state reset check passes
signoff      36 min    SIGNOFF FAIL on stale rows of items that now pass
eco          22 min    783 changed cells, 1,624 nets routed again
eco_views    4 min     timing models, LEF, netlist, three SPEF, GDS, SDC
eco_count    0 min     1.179 % of the base
clock_cells  0 min     2,146 clock cells and 9 macros equal
eco_signoff  31 min    SIGNOFF FAIL on stale rows of items that now pass
===========  ========  =====================================================

2  Base
=======

The figures compare with s18 as follows.

=================================  =====================  =====================
Figure                             s18 (7c98d39)          s19 (84e8884)
=================================  =====================  =====================
Synthesized cells                  56,101                 56,126
Global-route overflow              34,323                 19,584
Router violations, one pass        218,303                157,375
Checker markers, shorts            37,948, 65,578         36,871, 53,712
Antenna nets                       1,141                  1,039
DRC markers                        36,601                 24,756
LVS shorts, SRAM met1 wires        1,028, 49,165          1,110, 36,237
Setup at ss                        -2.180 ns at 1,842     -2.976 ns at 2,568
ch\_ outputs at ss                 -0.623 ns at 14        -1.192 ns at 18
Hold at ss (func, shift)           -0.048 ns at 7         +0.212 ns
Hold at tt (func, shift)           -0.240 ns at 275       -0.001 ns at 1
Hold at ff (func, shift)           -0.216 ns at 533       -0.028 ns at 1
Slew misses at ss, tt              1,609, 18              2,144, 70
Capacitance misses at ss, tt, ff   427, 59, 19            523, 64, 13
Clock pin slew at tt               160.65 ps (fail)       135.62 ps
Port-register skew (func, ss)      0.770 ns (fail)        0.350 ns
Power, IR drop                     115.9 mW, 0.42 %       116.4 mW, 0.42 %
=================================  =====================  =====================

The overflow fell to 19,584, with demand at 62.33 % of the derated
capacity, and every layout class with it: the router's violations by
28 %, the shorts by 18 %, the DRC markers by 32 % and the wires into the
SRAMs' met1 by 26 %. The clock tree gained most, because its spines and
ribs run through the same channels (section 3), and the hold misses of
s18, which followed the routed clock skew, shrank to one scan data pin
(u_ring.u_bank.discard_count[14] to u_switch.g_channel[2].u_fifo.storage[11]
/SCD), -0.028 ns at ff and -0.001 ns at tt.

Setup got worse. The worst paths now run from the extractor's stage-2
member number through the select of that member's position and MFI
registers into the context SRAM's write data (u_extractor.s2_member[2] to
u_extractor.last_write_data[12], -2.976 ns). The same path missed by
0.343 ns after repair and by 1.993 ns at the global route, and its routed
nets carry edges of up to 2.15 ns (a nor4_4 into 0.101 pF). The failing
endpoints rose from 1,842 to 2,568 and the total from 821.3 to 2,621 ns,
most of them in the extractor's member state (u_extractor.position). The
ch\_ outputs miss by 1.192 ns at 18 of 358.

3  Clock tree on the routed database
====================================

=====================================  ==============  ==============  ==============
Database, parasitics                   clk insertion   clk skew        worst net slew
=====================================  ==============  ==============  ==============
s18 cts, placement estimates           3.362 ns        0.523 ns        0.627 ns
s18 final, maximum-RC SPEF             4.388 ns        1.393 ns        1.652 ns
s19 cts, placement estimates           3.178 ns        0.417 ns        0.635 ns
s19 final, maximum-RC SPEF             3.647 ns        0.753 ns        0.888 ns
=====================================  ==============  ==============  ==============

Every row takes the constraints' derates at the slow corner. The routed
tree still misses both limits (3.5 and 0.6 ns), and 9 clock-net pins miss
0.75 ns (worst at clock_rib_1454/A). The latest sink is
u_switch.g_channel[5].u_fifo.storage[5] at 3.647 ns, the earliest
u_aligner.g_bank[4].u_buffer.g_entry[3].data_q[3] at 2.894 ns. The gap
between the estimate and the routed tree fell from about 1 ns to 0.47 ns
with the overflow. The sign-off run's own clock items all pass: the
port-register skew (0.350 ns against 0.5 ns) and the clock pin slew at
tt (135.62 ps against 150 ps).

4  ECO revision
===============

The ECO changed 783 cells (253 added, none of them a flip-flop, 530
resized, 1.179 % of the base's 66,416 standard cells), with 2,146 clock
cells and 9 macros equal to the base's, and routed 1,624 nets again
(177,133 violations after its detailed-route pass, 679 s on 14 threads).
The frozen check passes. In the ECO stage the figures were as follows.

===================  =====================  =====================  =====================
Ports                Before the ECO         After its placement    After its route
===================  =====================  =====================  =====================
gfp\_ inputs         +1.887 ns              +1.761 ns              +1.764 ns
ch_ready             -1.999 ns at 244       +0.354 ns              -0.166 ns at 14
ch\_ outputs         -2.387 ns at 181       +0.104 ns              -0.990 ns at 79
===================  =====================  =====================  =====================

After its placement 29 internal endpoints were worse than in the base,
and after the internal repair none. After the route 1,017 were worse
(s18: 206), and ch_ready and the ch\_ outputs lost what the placement had
gained, because the route of the changed nets runs through the same
crowded channels. At sign-off the ECO's setup reads -2.992 ns at 2,410
endpoints (base -2.976 ns at 2,568), its hold -0.046 ns at 4 endpoints at
ff and -0.025 ns at 1 at tt (base -0.028 ns and -0.001 ns at 1), and the
ch\_ outputs miss the 6.6 ns budget by 1.003 ns at 81 of 358. Its layout
checks read 37,061 checker markers and 65,081 shorts (base 53,712),
27,796 DRC markers, 1,020 antenna nets, 996 LVS shorts and 36,236 wires
into the SRAMs' met1.

5  Not run
==========

No repair round follows the route in the base or in the ECO. No run
repeated s19 on another thread count; the bounded route of the same
netlist on 7 threads (trial of) left 19,286 overflow with a different
placement of the register bank, so placement depends on the thread
count.
