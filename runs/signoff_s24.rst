..
   ===========================================================================
   signoff_s24.rst   Run record: whole run s24 of release 2.5
   ===========================================================================

================================
Whole run s24 (commit 5aa76a8)
================================

1  Runs
=======

Release 2.5 changes the RTL of release 2.4 (s23, runs/signoff_s23.rst) in
one place: the aligner keeps beside each member's block count a class of
two bits and lets that class follow R of the member's group, so that a
member that sends nothing is never read from bank addresses it did not
write (design review section 15, finding L11). Constraints, floorplan,
clock tree, repair, route settings, antenna repair, finishing, views and
the ECO are release 2.4's.

Two whole runs were started, each ``make signoff THREADS=14
SIGNOFF_ARGS=--record`` in a clean clone with an empty build folder and
the locked limits beside the clone, on 2026-12-26:

- s24a (14:47 UTC, commit 3370316) carried the first form of the mend, a
  5-bit distance, three bands and a 5-bit group compare in every member,
  4,134 cells more than release 2.4 in synthesis (60,234). Its global
  route overflowed 15,971 after ten rounds, over channel B (3,986), the
  opening (3,979), the context SRAM (2,891) and bank 5 (1,776), and its
  antenna repair stopped when the detailed placer found no site for one
  diode (DPL-0036, ANTENNA_1185), so the stage failed; the run was
  stopped there.
- s24 (15:33 UTC, commit 5aa76a8) carries the mend with one offset per
  member and a one-hot group match, 3,128 cells more than release 2.4
  (59,219). It ran to the end. The commits after 5aa76a8 change only the
  bench, the documents and the records, so the repeated sign-off runs of
  section 4 and 6, made on 69befa1 and later on the same build, read the
  bench of the head.

The base's sign-off run of the make read ``SIGNOFF FAIL vcat_rx (not
signed off): 22 passed; failed: clocks; open: routing, antenna, drc, lvs,
slack, electrical``: the clock pin slew at tt, which passed in s23, missed
again with no pending row (155.86 ps at 13 of 15,304 pins). The rows were
renewed with s24's figures and the base's sign-off run was repeated on the
same build as run s24r (section 4).

=============  ========  =====================================================
Stage          Time      Result
=============  ========  =====================================================
synth          3 min     59,219 cells
floorplan      0 min     starting utilization 47.87 %
place          5 min     setup WNS -1.081 ns, 52.63 % placed
cts            1 min     408 leaves, 265 taps, 24 ribs, 12 spines, 334 delay
                         cells
repair         2 min     setup WNS +0.029 ns (slow), hold +0.091 ns (fast)
groute         9 min     8,274 overflow after ten rounds; antenna repair
                         with the congestion left, 6,138 diodes; setup
                         -2.885 ns and hold -0.355 ns on its parasitics
droute         44 min    187,875 violations after the first pass, 150,231
                         after the second
finish         6 min     setup WNS -4.331 ns (slow), hold -0.412 ns (slow)
                         and -0.283 ns (fast), 201 nets over the antenna
                         ratio
views          3 min     timing models, LEF, netlist, three SPEF, GDS, SDC
clocks         1 min     FAIL: clk insertion 4.179 ns, skew 1.223 ns, 23
                         clock-net pins over 0.75 ns
macro_drc      5 min     FAIL: 1,280 markers inside 8 of the 9 SRAMs
targets        0 min     floorplan and scan targets pass
scan           2 min     shift through all nine chains of the final netlist
xcheck         0 min     four-state reset check passes
signoff        29 min    SIGNOFF FAIL, 22 passed (rows to renew)
=============  ========  =====================================================

2  Base
=======

The figures compare with s23 as follows.

=================================  =====================  =====================
Figure                             s23 (6a8b75b)          s24 (5aa76a8)
=================================  =====================  =====================
Synthesized cells                  56,091                 59,219
Starting utilization               46.37 %                47.87 %
Global-route overflow              5,242 (10 rounds)      8,274 (10 rounds)
Antenna diodes                     5,737                  6,138
Router violations                  116,907 (two passes)   150,231 (two passes)
Checker markers, shorts            35,175, 44,289         35,205, 54,743
Antenna nets                       205                    201
DRC markers                        18,224                 23,510
LVS shorts, SRAM edge faults       1,200, 741             1,216, 4,973
Markers inside the SRAMs           274                    1,280
Setup at ss                        -6.858 ns at 3,195     -4.387 ns at 3,283
ch\_ outputs at ss                 -1.071 ns at 69        -0.601 ns at 27
Hold at ff (func, shift)           -0.208 ns at 444       -0.320 ns at 251
Slew misses at ss, tt, ff          2,885, 182, 29         3,029, 136, 54
Capacitance misses at ss, tt, ff   493, 72, 12            523, 74, 23
Port-register skew (func, ss)      0.712 ns               0.745 ns
Clock pin slew at tt               passes                 155.86 ps at 13 pins
clk insertion, skew (routed)       4.200 ns, 1.218 ns     4.179 ns, 1.223 ns
Power, IR drop                     117.7 mW, 0.42 %       119.4 mW, 0.42 %
Mutants (all, control)             29 of 30, 20 of 20     28 of 30, 19 of 20
=================================  =====================  =====================

The mend's 3,128 cells raise the starting utilization by 1.5 points in
the fixed outline, and the global route's overflow rose from 5,242 to
8,274. Read from the stage's congestion report by region, it lies in the
opening (2,512), channel B (1,437), channel A (1,063), over the context
SRAM (748), over bank 5 (320) and over bank 1 (286)
(runs/congestion_s24.png). Against s23 the overflow over the context SRAM
and banks 1 and 5 grew most, and with it the markers of the kit's rules
inside the SRAMs (section 3) and the faults where a wire touches an
SRAM's inner met1 at its edge (741 to 4,973, 3,296 of them at the context
SRAM). Router violations, shorts and DRC markers rose with the overflow.

The setup slack is better than s23's (-4.387 ns against -6.858 ns), with
the worst path now in the overhead extractor (u_extractor.s2_member[1] to
u_extractor.mfi[125]); the routed clock tree reads about as in s23.
Hold misses at every corner in both modes, worst between two write-buffer
entries of bank 3 (-0.320 ns at 251 endpoints at ff), and the clock pin
slew at tt misses again (155.86 ps at u_aligner.g_entry[8].ref_index_q[5]).
Which part of the new placement moved these figures was not measured
apart.

The mutant check of this sign-off run read the bench of 5aa76a8, on which
member 33's group match and member 34's ahead band survived; the tests
of 4b5c4d6 catch both, and the repeated run s24r reads them (section 4).

3  The kit's rules inside the SRAMs
===================================

``make macro_drc`` of the make read as follows: markers inside each
SRAM's outline that the macro alone does not have.

::

   u_bank7.u_macro    at (11.960, 497.600) um: 11 new markers
   u_bank0.u_macro    at (200.100, 5.440) um: 0 new markers
   u_bank4.u_macro    at (200.100, 1261.700) um: 23 new markers
   u_context.u_macro  at (566.500, 645.800) um: 685 new markers
   u_bank1.u_macro    at (910.800, 5.440) um: 313 new markers
   u_bank5.u_macro    at (910.800, 1261.700) um: 178 new markers
   u_bank2.u_macro    at (1621.500, 5.440) um: 5 new markers
   u_bank6.u_macro    at (1621.500, 1261.700) um: 18 new markers
   u_bank3.u_macro    at (2073.440, 497.600) um: 47 new markers
   rules: m1.2 710, m1.7 47, m2.1 2, m2.2 177, m2.7 53, m3.2 110, m3.7 12,
   m4.1 12, m4.2 126, m4.7 1, via.1a 1, via.1a_a 2, via.2 2, via3.1 2,
   via3.1_a 4, via3.1_b 6, via3.2 13
   FAIL 1280 markers inside 9 macros that the macros alone do not have

The sign-off's DRC again notes the kit's SRAMs as black boxes, not
checked inside (signoff 1.6d), so the pending row stays a 'tool:' row.

4  The base's repeated sign-off run (s24r)
==========================================

With the base's rows renewed (rows added again for the clock pin slew at
tt in both modes; every other row given s24's figure), ``signoff run
signoff/vcat_rx.toml --record`` ran again on the same build, in a clean
clone of 69befa1 whose bench is the head's, from 17:39 to 18:18 UTC on 6
threads, beside the ECO, and read ``SIGNOFF OPEN vcat_rx (not signed
off): 22 passed; open: routing, antenna, drc, lvs, slack, clocks,
electrical``. Its layout and timing figures equal the make's run. Its
mutant check caught 29 of 30 and 20 of 20, with the known channel FIFO
survivor only: the tests of 4b5c4d6 caught the two mutants that the
make's run, on the bench of 5aa76a8, left.

5  ECO revision (s24e)
======================

The make ran the timing ECO on the base of the same run from 17:24 UTC.
Its stage read the base's sign-off SPEF, moved the 27 gfp\_ pins to the
south edge, repaired at the ECO budgets with 12 buffers beside slow
drivers of failing ch\_ paths, legalized 696 new or resized cells and
routed 1,245 nets again with two detailed-route passes on 14 threads
(1,228 s, 235,729 violations after the first and 182,430 after the
second). Its figures, from build/eco/eco.txt:

=====================  ========================  ======================  ======================
Endpoints at ss/ff     Before the ECO            After its placement     After its route
=====================  ========================  ======================  ======================
gfp\_ inputs, setup    +0.317 ns                 +0.417 ns               +0.783 ns
gfp\_ inputs, hold     -0.075 ns at 2 of 27      +0.380 ns               +0.270 ns
ch_ready, setup        -2.563 ns at 759 of 2192  +0.222 ns               -0.320 ns at 99
ch\_ outputs, setup    -1.792 ns at 238 of 264   +0.196 ns               -0.955 ns at 108
registers, setup       -4.387 ns at 3,143        -4.387 ns at 2,655      -4.334 ns at 2,979
registers, hold (ff)   -0.320 ns at 247          -0.320 ns at 246        -0.283 ns at 245
=====================  ========================  ======================  ======================

The register row after placement is after the ECO's internal repair (20
endpoints made worse by the placement, none after the repair). The route
made 1,411 internal endpoints worse than the base's, with no repair after
it. The ECO does not repair the base's own hold misses.

``make eco_count`` read 696 changed cells, 0.921 % of the base (218
added, none a flip-flop, 478 resized), and ``make clock_cells`` 2,330
clock cells and 9 macros equal to the base's. ``make eco_macro_drc`` read
1,733 markers inside 8 of the 9 SRAMs (the context SRAM 685, bank 1 313,
bank 2 222, bank 6 209, bank 5 178, bank 3 92, bank 4 23, bank 7 11;
rules m1.2 746, m2.2 325, m3.2 246, m4.2 168 and others, via.1a 1, via3.1
2), against the base's 1,280: the ECO's route crosses banks 2, 6 and 3
beside the ch\_ pins of the east edge.

The ECO's sign-off run of the make ended at 18:43 UTC and read ``SIGNOFF
FAIL vcat_rx_eco (not signed off): 23 passed; failed: clocks; open:
routing, antenna, drc, lvs, slack, electrical``, for the same reason as
the base's. Its figures against the base's:

=================================  =====================  =====================
Figure                             Base (s24)             ECO (s24e)
=================================  =====================  =====================
Checker markers, shorts            35,205, 54,743         34,859, 62,377
Antenna nets                       201                    232
DRC markers                        23,510                 26,464
LVS shorts, SRAM edge faults       1,216, 4,973           1,105, 4,961
Setup at ss                        -4.387 ns at 3,283     -4.390 ns at 3,125
ch\_ outputs at ss                 -0.601 ns at 27        -0.946 ns at 104
Hold at ff                         -0.320 ns at 251       -0.320 ns at 238
Port-register skew (func, ss)      0.745 ns               0.748 ns
Clock pin slew at tt               155.86 ps at 13        155.77 ps at 13
Slew misses at ss, tt, ff          3,029, 136, 54         2,553, 139, 54
=================================  =====================  =====================

6  The ECO's repeated sign-off run (s24s)
=========================================

With the ECO's rows renewed in the same way as the base's (rows added
again for the clock pin slew at tt), ``signoff run
signoff/vcat_rx_eco.toml --record`` ran again on the same build, in the
clean clone of section 4 brought to ec6f5d1, from 18:43 to 19:21 UTC on
14 threads and read ``SIGNOFF OPEN vcat_rx_eco (not signed off): 23
passed; open: routing, antenna, drc, lvs, slack, clocks, electrical``.
Its layout and timing figures equal the make's run; its mutant check,
on the bench of the head, left the known channel FIFO survivor only.
