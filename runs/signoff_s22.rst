..
   ===========================================================================
   signoff_s22.rst   Run record: whole run s22 of release 2.3
   ===========================================================================

================================
Whole run s22 (commit 595c251)
================================

1  Run
======

s22 is ``make signoff THREADS=14 SIGNOFF_ARGS=--record`` in a clean clone
with an empty build folder and the locked limits beside the clone, started
at 21:21 UTC on 2026-12-25 on commit 090bea3. Against release 2.2 (s21,
runs/signoff_s21.rst) the global-route stage repairs antennas on the route
that is carried on with overflow, both sign-off configurations name the
SRAMs' run-time LEF copies, and the make runs the SRAM rule check
(``make macro_drc``, ``make eco_macro_drc``) after the clock report and
after the ECO's clock-cell comparison. RTL, floorplan, seeds, constraints
and every other stage are release 2.2's.

While the run went on, commits 4633810 and 595c251 were pulled into the
clone: they change only scripts/macro_drc.py, its make targets, tests and
records, none of them an input of a flow stage, so the stages of the run
are those of 595c251. The make's SRAM rule check of the base ran on
4633810's script, which gave the deck a relative report path; every deck
run wrote no report and the step stopped with exit 2 (it failed, as a
check that cannot run must). ``make macro_drc`` was then run again on the
same build with 595c251's script (22:08 to 22:13, beside the base's
sign-off run, at low priority); its result is in section 3.

The base's sign-off run of the make read ``SIGNOFF OPEN vcat_rx (not
signed off): 22 passed; open: routing, antenna, drc, lvs, slack, clocks,
electrical``, with s21's pending rows, none of them stale. The rows were
then renewed with s22's figures.

The ECO's sign-off run of the make ended at 23:15 and read ``SIGNOFF OPEN
vcat_rx_eco (not signed off): 23 passed; open: routing, antenna, drc,
lvs, slack, clocks, electrical``, with s21's rows, none of them stale; its
rows were renewed in the same way. Neither sign-off run was repeated,
since the renewed rows have the same keys.

=============  ========  =====================================================
Stage          Time      Result
=============  ========  =====================================================
synth          2 min     55,754 cells
floorplan      0 min     starting utilization 46.42 %
place          4 min     setup WNS -0.713 ns, 51.5 % placed
cts            1 min     405 leaves, 208 taps, 21 ribs, 11 spines, 332 delay
                         cells
repair         2 min     setup WNS -0.008 ns (slow), hold +0.092 ns (fast)
groute         3 min     13,576 overflow after three rounds; antenna repair
                         with the congestion left, 6,053 diodes
droute         13 min    152,484 violations after one pass (s21 136,389)
finish         3 min     setup WNS -4.988 ns (slow), hold +0.051 ns (fast),
                         155 nets over the antenna ratio
views          2 min     timing models, LEF, netlist, three SPEF, GDS, SDC
clocks         1 min     FAIL: clk insertion 3.561 ns, skew 0.630 ns, 5
                         clock-net pins over 0.75 ns (section 4)
macro_drc      4 min     FAIL: the deck wrote no report (relative path);
                         rerun in section 3
targets        0 min     floorplan and scan targets pass
scan           1 min     shift through all nine chains of the final netlist
xcheck         0 min     four-state reset check passes
signoff        24 min    SIGNOFF OPEN, 22 passed
eco            16 min    646 changed cells, 1,195 nets routed again
eco_views      3 min     timing models, LEF, netlist, three SPEF, GDS, SDC
eco_count      0 min     0.894 % of the base
clock_cells    0 min     2,234 clock cells and 9 macros equal
eco_macro_drc  4 min     FAIL: 6,322 markers inside the SRAMs
eco_signoff    26 min    SIGNOFF OPEN, 23 passed
=============  ========  =====================================================

2  Base
=======

The figures compare with s21 as follows.

=================================  =====================  =====================
Figure                             s21 (b6417e2)          s22 (595c251)
=================================  =====================  =====================
Synthesized cells                  55,754                 55,754
Global-route overflow              13,576                 13,576
Antenna diodes                     0                      6,053
Router violations, one pass        136,389                152,484
Checker markers, shorts            36,001, 45,371         35,740, 52,444
Antenna nets                       979                    155
DRC markers                        23,228                 25,516
LVS shorts, SRAM met1 wires        1,118, 21,840          1,143, 23,359
Markers inside the SRAMs           not run                5,953
Setup at ss                        -4.507 ns at 2,465     -4.994 ns at 2,489
ch\_ outputs at ss                 -0.888 ns at 34        -0.929 ns at 39
Hold at ff (func, shift)           +0.020 ns              +0.045 ns
Slew misses at ss, tt              1,513, 64              2,481, 122
Capacitance misses at ss, tt, ff   395, 73, 12            436, 82, 17
Port-register skew (func, ss)      0.228 ns               0.244 ns
Clock pin slew at tt               155.09 ps              156.24 ps
Power, IR drop                     116.3 mW, 0.42 %       116.7 mW, 0.42 %
=================================  =====================  =====================

Synthesis, floorplan, placement, clock tree and repair gave s21's
figures, so the congestion picture of the global route before the
antenna repair is s21's (runs/congestion_s21.png). The repair ran five
rounds in about 2 minutes on 14 threads; its jumpers and 6,053 diodes
then changed the detailed route. The antenna class fell from 979 nets to
155, 27 of them into SRAM inputs, which the sign-off's antenna check now
sees through the LEF copies (worst u_bank6.u_macro/addr0[3], 15,665
against 6,103.52 on met3). The diodes take room where the route already
overflows: the router's violations rose by 12 %, the shorts by 16 %, and
the slew misses at ss from 1,513 to 2,481 pins. Setup is worse by 0.49 ns,
on a path of s21's kind from the register bank's group enable
(u_ring.u_bank.cfg_group_enable[10]) into an aligner group entry
(u_aligner.g_entry[11].ref_index_q[3]).

The sign-off's DRC now lists via2.1a at 4 places in the core near y
1,207.59 um, where two router vias overlap; it reports the kit's SRAMs as
black boxes, not checked inside.

3  The kit's rules inside the SRAMs
===================================

``make macro_drc`` on s22's GDS (scripts/macro_drc.py, runs/macro_drc.rst)
read as follows: markers inside each SRAM's outline that the macro alone
does not have.

::

   u_bank7.u_macro    at (11.960, 497.600) um: 1618 new markers
   u_bank0.u_macro    at (200.100, 5.440) um: 1431 new markers
   u_bank4.u_macro    at (200.100, 1261.700) um: 11 new markers
   u_context.u_macro  at (566.500, 645.800) um: 2338 new markers
   u_bank1.u_macro    at (910.800, 5.440) um: 397 new markers
   u_bank5.u_macro    at (910.800, 1261.700) um: 61 new markers
   u_bank2.u_macro    at (1621.500, 5.440) um: 1 new markers
   u_bank6.u_macro    at (1621.500, 1261.700) um: 8 new markers
   u_bank3.u_macro    at (2073.440, 497.600) um: 88 new markers
   rules: m1.1 4, m1.2 2739, m1.7 524, m2.1 2, m2.2 1645, m2.7 56, m3.1 2,
   m3.2 486, m3.7 53, m4.1 12, m4.2 260, m4.4a 1, m4.7 6, via.1a 2,
   via.1a_a 2, via.2 30, via2.1a 2, via2.1a_a 6, via2.1a_b 8, via2.2 61,
   via3.1 2, via3.1_a 4, via3.1_b 2, via3.2 44
   FAIL 5953 markers inside 9 macros that the macros alone do not have

Against md1 on release 2.2's tree (5,165 in 8 SRAMs) the count rose with
the router's violations, and bank 2 now has one marker too.

4  Clock tree on the routed database
====================================

=====================================  ==============  ==============  ==============
Database, parasitics                   clk insertion   clk skew        worst net slew
=====================================  ==============  ==============  ==============
s21 final, maximum-RC SPEF             3.620 ns        0.700 ns        0.852 ns
s22 final, maximum-RC SPEF             3.561 ns        0.630 ns        0.837 ns
=====================================  ==============  ==============  ==============

Both rows take the constraints' derates at the slow corner. The routed
tree misses both limits (3.5 and 0.6 ns), by 0.061 and 0.030 ns, and 5
clock-net pins miss 0.75 ns (worst at clock_rib_1495/A). The latest sink
is u_aligner.g_entry[6].early_member_q[0] at 3.561 ns, the earliest
u_aligner.g_bank[4].u_buffer.g_entry[1].row_q[1] at 2.931 ns. ring_clk
reads 1.609 ns and 0.058 ns. make clock_estimate was not run on s22's
tree.

5  ECO revision
===============

The ECO changed 646 cells (195 added, none of them a flip-flop, 451
resized, 0.894 % of the base's 72,244 standard cells, which now include
the 6,053 diodes), with 2,234 clock cells and 9 macros equal to the
base's, and routed 1,195 nets again (170,952 violations after its
detailed-route pass, 499 s on 14 threads). It places no diodes of its
own; the nets it routes again keep the base's. The frozen check and
equivalence pass. In the ECO stage the figures were as follows.

===================  =====================  =====================  =====================
Ports                Before the ECO         After its placement    After its route
===================  =====================  =====================  =====================
gfp\_ inputs         +2.164 ns              +2.104 ns              +2.099 ns
ch_ready             -2.388 ns at 790       +0.269 ns              -0.474 ns at 159
ch\_ outputs         -2.129 ns at 161       +0.120 ns              -0.851 ns at 59
===================  =====================  =====================  =====================

After its placement 19 internal endpoints were worse than in the base,
after the internal repair none, and after the route 68 (s21: 372). At
sign-off the ECO's setup reads -4.982 ns at 2,524 endpoints (base -4.994
ns at 2,489), its hold passes at every corner (+0.046 ns at ff), the
clock pin slew at tt misses as in the base on the same tree (156.3 ps),
and the ch\_ outputs miss the 6.6 ns budget by 0.861 ns at 61 of 358 (s21
0.509 ns at 57). Its layout checks read 35,749 checker markers and 62,344
shorts (base 52,444), 28,845 DRC markers, 175 antenna nets (27 into SRAM
inputs), 1,029 LVS shorts and 26,050 wires into the SRAMs' met1, and
``make eco_macro_drc`` finds 6,322 markers inside the SRAMs (via.1a 2,
via3.1 2 among them).


6  Not run
==========

No repair round follows the route in the base or in the ECO. The antenna
repair ran once, with s21's ratio margin of 30 %; no trial with fewer
diodes ran. No check on the GDS measures antenna ratios on its merged
metal.
