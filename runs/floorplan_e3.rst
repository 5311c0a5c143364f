..
   ===========================================================================
   floorplan_e3.rst   Run record: middle macro row at the core edges
   ===========================================================================

=========================================
Middle macro row at the core edges (e3)
=========================================

1  Cause
========

The bounded global route of r8 after the tree and repair (d8b) left
203,800 overflow in channel B and over the middle row. Its global placement
was read by unit and by region, with the flip-flops named after their
registers and the half-perimeter length of each net taken in the channel
that holds its centre. The figures are listed in the following table.

===============================================  ===========  ===========
Figure (r8 global placement)                     Channel A    Channel B
===============================================  ===========  ===========
Horizontal half-perimeter wire                   0.74 m       1.50 m
of it, on nets driven from the LCAS tables       0.04 m       1.10 m
Vertical half-perimeter wire                     0.22 m       0.30 m
===============================================  ===========  ===========

The LCAS sink holds 4,944 flip-flops, a third of the block's, in tables of
64 members. The placer laid them along the whole 2.4 mm of channel B, 184 um
high, so nets among members of one table ran the channel's length. Only 314
nets cross the middle row from channel A to channel B, which the gaps,
strips and the opening beside the context SRAM carry easily. The channels'
vertical tracks were a quarter used. The shortage was of horizontal tracks
in channel B.

2  Runs
=======

Two floorplans were tried with the r8 netlist (62,841 cells), each through
placement, the planned tree, repair at both corners and the bounded route
(three rip-up rounds), as ``make route_trial`` runs them. e2 kept the rows
and moved the middle row 48 um south, so that channel B was 232 um high and
channel A 142 um. e3 kept the channel heights and pushed the middle row to
the core edges: bank 7 flush west (R180), the context SRAM one gap east of
it (MY), bank 3 flush east (R0). The row's free width is then one opening of
558 um between the context SRAM and bank 3, where r8 had two strips of 160
um, two gaps and an opening of 212 um. e2 ran on 6 threads and e3 on 4.

The lines of e3's bounded route:

::

   met1            304209        265615           87.31%            11 /  2 / 44260
   met2            314734        275717           87.60%             2 / 12 / 34264
   met3            238515        187087           78.44%             8 /  1 / 18312
   met4            147093         88402           60.10%             2 /  7 / 10388
   Total          1004551        816821           81.31%            23 / 22 / 107224

The three floorplans compare as follows.

============================  ==============  ==============  ==============
Figure                        r8 (d8b)        e2              e3
============================  ==============  ==============  ==============
Placed setup WNS / TNS        -0.412 / -2.07  -0.422 / -2.61  -0.048 / -0.11
Placed utilization            65.73 %         65.85 %         65.00 %
Cells after placement         98,664          98,851          98,177
clk insertion / skew          3.455 / 0.418   --              3.377 / 0.384
Setup WNS after repair        -0.007 ns       -0.013 ns       +0.015 ns
Hold WNS after repair (fast)  +0.093 ns       +0.093 ns       +0.096 ns
Route wirelength              8.83 m          8.71 m          7.64 m
Demand of capacity            93.1 %          91.5 %          81.3 %
Total overflow                203,800         193,884         107,224
============================  ==============  ==============  ==============

A taller channel B alone gained 5 % of the overflow, because the LCAS
tables still lay along the channel's whole length. With the opening, the
tables gathered around it and the east halves of both channels, the route
shortened by 13 % and the overflow halved. Timing gained 0.36 ns at
placement with the shorter wires, and the planned tree (flow/clock_trunk.tcl,
unchanged) met both limits with more margin. The ring_clk tree's insertion
rose from 0.716 ns to 1.335 ns, within the limit, because its pin and its
sinks are now further apart. e3 is now the floorplan (flow/macros.tcl,
flow/pins.tcl), and the channel FIFOs' pins leave the east edge beside bank
3 free.

A third arrangement (e4, 3 threads) put the opening at the west end of the
middle row instead, with the context SRAM one gap west of bank 3 (R0). It
placed with a WNS of -0.145 ns at 66.31 % (99,581 cells), met the tree
limits (3.366 ns and 0.367 ns) and repair (+0.011 ns, hold +0.098 ns), but
its bounded route needed 88.5 % of the capacity with 152,959 overflow and
8.42 m of wire, so e3 was kept. Where e4's congestion lies was not read.

A fourth run (e5, 3 threads) kept e3's middle row and moved it 28 um south,
for a channel B of 211 um and a channel A of 163 um, to give the remaining
hot spot above the context SRAM more tracks. It placed with a WNS of -0.187
ns at 65.00 % (97,972 cells), but legalization after repair failed:

::

   [INFO DPL-0035]  wire28302
   [INFO DPL-0035]  wire28289
   [ERROR DPL-0036] Detailed placement failed.

Two repair buffers found no site within repair.tcl's default displacement,
so no route was measured, and the run was not taken further.

.. image:: congestion_e3.png

3  Global route of e3
=====================

The groute stage can carry a route with overflow on to the GDS when
ROUTE_OVERFLOW_ALLOWED is 1, with GROUTE_ITERATIONS rip-up rounds, so that
the whole sign-off run can judge a layout while the route is not clean.
Twenty rounds on r8 (g20, 1,717 s) made it worse, not better: the demand
rose to 129.3 % and the overflow to 483,045, with met2 at 160 % as the
rip-up pushed wires into long detours. Such a route is therefore carried
on after three rounds. On e3 that gave the following (g3e, 216 s):

::

   Total          1004551        817096           81.34%            22 / 27 / 106903
   global route: OVERFLOW 106903 left after 3 rounds, 107 s, carried on by request
   setup ss_100C_1v60  WNS   -0.907 ns  TNS     -80.71 ns (propagated clocks)
   hold  ff_n40C_1v95  WNS   -0.057 ns

The slack is taken with global-route parasitics, including the detours of
an overflowing route.

4  Not checked
==============

The remaining overflow lies in channel B above the context SRAM, where the
register bank meets the LCAS tables, and at the north-west corner of the
opening. Most overflowing tiles (15,238 of 20,000 listed) lie over macros,
where a route with only three rounds still crosses. e3's placement was made
in a separate checkout with the same scripts, before their comments were
rewritten; flow/macros.tcl and flow/pins.tcl hold the same commands. Every
slack here rests on the SRAMs' typical-only Liberty and is an estimate.
