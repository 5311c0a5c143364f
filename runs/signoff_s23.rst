..
   ===========================================================================
   signoff_s23.rst   Run record: whole run s23 of release 2.4
   ===========================================================================

================================
Whole run s23 (commit 6a8b75b)
================================

1  Run
======

s23 is ``make signoff THREADS=14 SIGNOFF_ARGS=--record`` in a clean clone
with an empty build folder and the locked limits beside the clone, started
at 01:53 UTC on 2026-12-26 on commit 6a8b75b. Against release 2.3 (s22,
runs/signoff_s22.rst) it has three changes:

- RTL: the aligner loads a member's block count also with the bytes of a
  member that takes part in no group (design review section 15, tests
  member_return and member_return_lead).
- Floorplan: the south-west corner beside bank 0 carries wires only
  (runs/route_corner.rst).
- Route: ten global-route rip-up rounds in place of three, and two
  detailed-route passes in place of one (Makefile, SIGNOFF_ROUTE).

Constraints, clock tree, repair, antenna repair, finishing, views and the
ECO are release 2.3's.

The base's sign-off run of the make read ``SIGNOFF FAIL vcat_rx (not
signed off): 22 passed; failed: slack, clocks, electrical; open: routing,
antenna, drc, lvs``: hold at every corner in both modes, the port-register
skew and the slew at ff failed with no pending row, and the two rows of
the clock pin slew at tt were stale, since those items now pass. The
rows were renewed with s23's figures (the stale rows removed, rows added
for the new misses), and the base's sign-off run was repeated on the same
build as run s23r (section 4).

=============  ========  =====================================================
Stage          Time      Result
=============  ========  =====================================================
synth          2 min     56,091 cells
floorplan      0 min     starting utilization 46.37 %
place          4 min     setup WNS -0.880 ns, 51.1 % placed
cts            1 min     405 leaves, 178 taps, 26 ribs, 14 spines, 317 delay
                         cells
repair         1 min     setup WNS -0.026 ns (slow), hold +0.091 ns (fast)
groute         7 min     5,242 overflow after ten rounds; antenna repair
                         with the congestion left, 5,737 diodes; setup
                         -4.278 ns and hold -0.227 ns on its parasitics
droute         30 min    158,782 violations after the first pass, 116,907
                         after the second
finish         4 min     setup WNS -6.816 ns (slow), hold -0.303 ns (slow)
                         and -0.200 ns (fast), 205 nets over the antenna
                         ratio
views          3 min     timing models, LEF, netlist, three SPEF, GDS, SDC
clocks         1 min     FAIL: clk insertion 4.200 ns, skew 1.218 ns, 24
                         clock-net pins over 0.75 ns
macro_drc      4 min     FAIL: 274 markers inside 7 of the 9 SRAMs
targets        0 min     floorplan and scan targets pass
scan           2 min     shift through all nine chains of the final netlist
xcheck         0 min     four-state reset check passes
signoff        29 min    SIGNOFF FAIL, 22 passed (rows to renew)
=============  ========  =====================================================

2  Base
=======

The figures compare with s22 as follows.

=================================  =====================  =====================
Figure                             s22 (595c251)          s23 (6a8b75b)
=================================  =====================  =====================
Synthesized cells                  55,754                 56,091
Global-route overflow              13,576 (3 rounds)      5,242 (10 rounds)
Antenna diodes                     6,053                  5,737
Router violations                  152,484 (one pass)     116,907 (two passes)
Checker markers, shorts            35,740, 52,444         35,175, 44,289
Antenna nets                       155                    205
DRC markers                        25,516                 18,224
LVS shorts                         1,143                  1,200
Markers inside the SRAMs           5,953                  274
Setup at ss                        -4.994 ns at 2,489     -6.858 ns at 3,195
ch\_ outputs at ss                 -0.929 ns at 39        -1.071 ns at 69
Hold at ff (func, shift)           +0.045 ns              -0.208 ns at 444
Slew misses at ss, tt, ff          2,481, 122, 0          2,885, 182, 29
Capacitance misses at ss, tt, ff   436, 82, 17            493, 72, 12
Port-register skew (func, ss)      0.244 ns               0.712 ns
Clock pin slew at tt               156.24 ps              passes
clk insertion, skew (routed)       3.561 ns, 0.630 ns     4.200 ns, 1.218 ns
Power, IR drop                     116.7 mW, 0.42 %       117.7 mW, 0.42 %
=================================  =====================  =====================

The overflow after the global route lies in the opening (1,480), channel
B (987) and channel A (496); 225 lie over the context SRAM and under 100
over each bank (runs/congestion_s23.png, read from the stage's congestion
report). No net crosses banks 0 and 7 any more, and the markers inside
the SRAMs fell from 5,953 to 274, none of them via.1a; via3.1 is left at
2 places, in bank 3 (section 3). The sign-off DRC lists 18,224 markers in
the core, via.1a_b at 6 and via3.1_b at 2 places where router vias
overlap; via2.1a is gone. The LVS check lists 1,200 shorts and 741 faults
where a wire touches an SRAM's inner met1 at its edge.

The timing is worse. The ten rounds route the nets that the overflow
pushes out of the channels the long way round. The worst setup path runs
through _46202_/Y, a nand2_4 whose net has 0.99 pF at ss and a 7.77 ns
slew at its loads, and the slew misses at ss rose from 2,481 to 2,885
pins. The clock nets are routed by the same global route: the routed
tree's insertion rose from 3.561 to 4.200 ns and its skew from 0.630 to
1.218 ns, while the tree and repair stages read as before (hold +0.091
ns after repair). Hold now misses at every corner in both modes, worst
at input ports whose budget is taken against a clock pin (gfp_data[1] to
u_gfp.byte_data[1], -0.208 ns at ff), and the
port-register skew misses its 0.5 ns (0.712 ns at
u_extractor.in_member[5]). The clock pin slew at tt passes (it missed by
6.24 ps in s22). Which of the ten rounds, the second detailed pass or
the new placement moved the clock nets was not measured apart.

The antenna class rose from 155 to 205 nets, 36 of them into SRAM inputs.
The worst, 11,542.53 against 400 on met4, is net18, the tie-off of
u_bank0.u_macro/clk1 on the SRAM's outer edge at the core's south edge.

3  The kit's rules inside the SRAMs
===================================

``make macro_drc`` of the make read as follows: markers inside each
SRAM's outline that the macro alone does not have.

::

   u_bank7.u_macro    at (11.960, 497.600) um: 8 new markers
   u_bank0.u_macro    at (200.100, 5.440) um: 0 new markers
   u_bank4.u_macro    at (200.100, 1261.700) um: 12 new markers
   u_context.u_macro  at (566.500, 645.800) um: 85 new markers
   u_bank1.u_macro    at (910.800, 5.440) um: 35 new markers
   u_bank5.u_macro    at (910.800, 1261.700) um: 27 new markers
   u_bank2.u_macro    at (1621.500, 5.440) um: 0 new markers
   u_bank6.u_macro    at (1621.500, 1261.700) um: 24 new markers
   u_bank3.u_macro    at (2073.440, 497.600) um: 83 new markers
   rules: m1.2 64, m1.7 4, m2.2 20, m3.2 59, m3.7 7, m4.1 12, m4.2 77,
   m4.7 1, via.2 5, via3.1 2, via3.1_a 4, via3.1_b 2, via3.2 17
   FAIL 274 markers inside 9 macros that the macros alone do not have

The sign-off's DRC again notes the kit's SRAMs as black boxes, not
checked inside (signoff 1.6d), so the pending row stays a 'tool:' row.

4  The base's repeated sign-off run (s23r)
==========================================

With the base's rows renewed (the two rows of the clock pin slew at tt
removed; rows added for hold at ss, tt and ff in both modes, the
port-register skew of clk at ss and the slew at ff in both modes; every
other row given s23's figure), ``signoff run signoff/vcat_rx.toml
--record`` ran again on the same build from 03:28 to 04:01 UTC on 6
threads, beside the ECO, and read ``SIGNOFF OPEN vcat_rx (not signed off):
22 passed; open: routing, antenna, drc, lvs, slack, clocks, electrical``.
Its figures equal the make's run.

5  ECO revision (s23e)
======================

The make ran the timing ECO on the base of the same run from 03:27 UTC.
Its stage read the base's sign-off SPEF, moved the 27 gfp\_ pins to the
south edge, repaired at the ECO budgets with 20 buffers beside slow
drivers of failing ch\_ paths, legalized 1,048 new or resized cells and
routed 1,799 nets again with two detailed-route passes on 14 threads
(1,454 s, 273,119 violations after the first and 163,318 after the
second). Its figures, from build/eco/eco.txt:

=====================  ========================  ======================  ======================
Endpoints at ss/ff     Before the ECO            After its placement     After its route
=====================  ========================  ======================  ======================
gfp\_ inputs, setup    +1.393 ns                 +1.163 ns               +1.281 ns
gfp\_ inputs, hold     -0.209 ns at 14 of 27     +0.184 ns               +0.115 ns
ch_ready, setup        -2.273 ns at 734 of 2192  +0.359 ns               -0.687 ns at 132
ch\_ outputs, setup    -2.27 ns at 227 of 264    +0.066 ns               -0.752 ns at 142
registers, setup       -6.753 ns at 3,062        -3.507 ns at 2,723      -7.631 ns at 3,033
registers, hold (ff)   -0.186 ns at 423          -0.186 ns at 423        -0.162 ns at 397
=====================  ========================  ======================  ======================

The register row after placement is after the ECO's internal repair (22
endpoints made worse by the placement, none after the repair). The route
made 877 internal endpoints worse than the base's, with no repair after
it. The ECO does not repair the base's own hold misses.

``make eco_count`` read 1,048 changed cells, 1.455 % of the base (418
added, none a flip-flop, 630 resized), and ``make clock_cells`` 2,211
clock cells and 9 macros equal to the base's. ``make eco_macro_drc`` read
2,312 markers inside 8 of the 9 SRAMs (bank 3 1,748, bank 2 276, bank 6
119, the context SRAM 85; rules m1.7 950, m1.2 601, m3.2 297, m2.2 155,
m4.2 143, via3.1 2 and others, no via.1a), against the base's 274: the
ECO's route crosses bank 3, beside the ch\_ pins of the east edge.

The ECO's sign-off run of the make ended at 04:40 UTC and read ``SIGNOFF
FAIL vcat_rx_eco (not signed off): 23 passed; failed: slack, clocks,
electrical; open: routing, antenna, drc, lvs``, for the same reasons as
the base's. Its figures against the base's:

=================================  =====================  =====================
Figure                             Base (s23)             ECO (s23e)
=================================  =====================  =====================
Checker markers, shorts            35,175, 44,289         35,825, 54,400
Antenna nets                       205                    262
DRC markers                        18,224                 23,620
LVS shorts, SRAM edge faults       1,200, 741             1,096, 6,556
Setup at ss                        -6.858 ns at 3,195     -7.654 ns at 3,204
ch\_ outputs at ss                 -1.071 ns at 69        -0.737 ns at 137
Hold at ff                         -0.208 ns at 444       -0.187 ns at 431
Port-register skew (func, ss)      0.712 ns               0.713 ns
Slew misses at ss, tt, ff          2,885, 182, 29         2,525, 184, 29
=================================  =====================  =====================

6  The ECO's repeated sign-off run (s23s)
=========================================

With the ECO's rows renewed in the same way as the base's,
``signoff run signoff/vcat_rx_eco.toml --record`` ran again on the same
build from 04:40 to 05:14 UTC on 14 threads and read ``SIGNOFF OPEN
vcat_rx_eco (not signed off): 23 passed; open: routing, antenna, drc,
lvs, slack, clocks, electrical``. Its figures equal the make's run.
