..
   ===========================================================================
   placement_flow.rst   Run record: placement flow, padding and the corners
   ===========================================================================

================================================================
Placement flow, cell padding and the north-west corner (p to c1)
================================================================

1  Cause
========

Run b8 is ``make route_trial`` of commit 6978458 on 8 threads, from an
empty build folder. Its placed database was also routed by the bounded
global route (flow/groute.tcl with three rip-up rounds and ideal clocks),
to separate the placement's share from the tree's and repair's.

==============================  =========  ========
Database of b8                  Demand     Overflow
==============================  =========  ========
Placement                       62.28 %    19,793
Tree and repair (route_trial)   65.93 %    30,976
==============================  =========  ========

At placement 494 nets cross tiles over the SRAMs, and 200 of them carry
11,105 of the 11,977 overflow on those tiles. Traced through their
repeaters, the largest groups are the register bank's status selects and
group flags between channel B and the north-west corner beside bank 4,
the write data of banks 3 and 6 from write buffers west of the context
SRAM, the context SRAM's read data into the extractor, and the word
switch's outputs from the south-east corner to the channel FIFOs in the
north-east corner across bank 3.

The north-west corner (west of bank 4, above the foot of row N) held
37,918 um2 of cells, among them the ring node and 486 cells of the register
bank (its counters, response and held registers and status selects), and
204 nets joined them to the rest of the block. The corner's one way out is
the upper end channel above bank 7, 81 um high, which holds about 235 met1
and 117 met3 tracks before the router's adjustment, and the channel's own
cells take most of its met1. The rest of these nets crossed banks 4 and 7.
The corner cells were counted, and the nets with pins both inside and
outside it, by a query of the placed database that is not kept in the
repository. flow/overflow_regions.py, new in ``make route_trial``, shares the
congestion report's overflow out by floorplan region. On b8 the tiles over
banks 4 and 7 and the upper end channel hold 6,295 of the 23,611 listed,
27 %.

2  Placement flow (p1 to p3)
============================

The pre-placement repair buffers 6,783 nets by fanout before any cell has
a place (6,167 buffers), so each tree groups its loads in netlist order.
Three variants of flow/place.tcl ran on b8's floorplan, each on 3 or 4
threads, and were routed at placement as in section 1. p1 and p3 then ran
the tree, repair and bounded route on 7 threads.

====  ===============================  =========  ========  ========  =========  ========  ===============
Run   Change                           Placed     Wire      At place  Overflow   Trial     Trial setup
====  ===============================  =========  ========  ========  =========  ========  ===============
b8    none                             -0.338 ns  4.404 m   62.28 %   19,793     65.93 %   30,976, -0.293
p1    no pre-placement repair, no TD   -2.891 ns  4.150 m   57.47 %   18,781     62.74 %   37,537, -2.934
p2    no timing-driven placement       -0.576 ns  4.625 m   69.07 %   35,457     --        --
p3    no pre-placement repair          -0.335 ns  4.254 m   59.42 %   22,241     63.16 %   36,040, -0.238
====  ===============================  =========  ========  ========  =========  ========  ===============

In the table "Placed" is setup at ss after placement, "Wire" the placed
half-perimeter wire, "At place" the demand and overflow of the route at
placement, and "Trial" the bounded route after the tree and repair with
its overflow and setup WNS. The fanout trees add 0.47 m of wire without
timing-driven placement (p2 against p1) and 0.15 m with it (b8 against
p3), and without them the trial's demand is 2.8 to 3.2 points lower. The overflow still rose
by 16 to 21 %, because p1 and p3 gather the aligner and the register bank
round the context SRAM and leave the west corners empty, so the overflow
moved onto the context SRAM (5,757 at placement in p3 against 3,300) and
the vertical channel east of it. p1's setup fails on the reset tree from
the north-west corner, which repair after placement leaves 2.4 ns late.
Timing-driven placement without the fanout trees took 541 s (156 s in b8).
The placement flow stays as it is.

3  Cell padding (q1, q2)
========================

Most overflow is on met1 (14,635 of 30,976 in b8), where the cells' pins
compete with the horizontal wires, so two trials padded every cell in the
global and detailed placement: q1 one site on the right at the flow's
density (the placer raised it to 0.64), q2 one site on each side at a
density of 0.70. Both ran ``make route_trial`` on 7 threads.

====  ==========================  =========  ========  ========
Run   Padding                     Demand     Overflow  Setup
====  ==========================  =========  ========  ========
b8    none                        65.93 %    30,976    -0.293
q1    right 1 site                68.03 %    45,099    -0.000
q2    1 site each side, 0.70      67.87 %    40,432    -0.396
====  ==========================  =========  ========  ========

Padding filled the corners and raised demand, so it is not taken.

4  Ring pins and the north-west corner (r1 to r3, c1)
=====================================================

The ring and scan pins drew the ring node, and with it the bank's
counters and response path, into the north-west corner. r1 and r2 moved
the 40 ring and scan pins over the gaps of row N between banks 4 and 5
and between banks 5 and 6, with the corner still placeable. Both stopped
in repair, where the detailed placement could not place one repeater
(``[INFO DPL-0035]  wire25814``). r3 moved the pins over the gap between
banks 5 and 6 and made the corner wire-only by the floorplan's
keep_wires_only. c1 is r3 as committed (1658f6b), with the ring_clk pin
buffer at the foot of that gap, on 14 threads. r3 gave the same figures on
5, 7 and 8 threads and c1 the same as r3, so the thread count does not
move the bounded route.

==============================  ==============  ==============
Figure                          b8              c1
==============================  ==============  ==============
Placed setup (func, ss)         -0.338 ns       -0.210 ns
Placed wire                     4.404 m         4.326 m
Channel B horizontal wire       0.468 m         0.321 m
Latest clk pin, skew            3.431, 0.375    3.476, 0.417
ring_clk insertion              0.802 ns        1.335 ns
Setup, hold after repair        -0.293, +0.087  -0.319, +0.093
Demand                          65.93 %         64.30 %
Overflow                        30,976          29,078
Tiles over the SRAMs            12,518          12,484
==============================  ==============  ==============

The regions compare as follows (overflow listed in the congestion report,
whose total counts tiles differently from the router's summary).

=================================  ======  ======
Region                             b8      c1
=================================  ======  ======
channel B                          5,098   3,515
over the context SRAM              4,156   5,220
over banks 4 and 7, upper west     6,295   2,420
end channel
over banks 0 and 3, lower west     1,651   4,867
end channel
over banks 1, 5 and 6              3,605   3,686
opening and channel A              2,725   3,864
smaller regions                    81      455
total listed                       23,611  24,027
=================================  ======  ======

The north-west corner and bank 4 are clear. The cells that left the corner
went largely to the south-west corner (west of bank 0, below the foot of
row S), which now holds 41,177 um2 with 245 nets to the rest of the block
(16,229 um2 and 103 in b8), and its way out
through the lower end channel above bank 0 overflows in turn. The change
is taken for the corner it clears and the 6 % less overflow, and because
the ring pins now stand where the register bank's data flow is. It was
reviewed as a change of the plan (design review section 7).

5  Not checked
==============

No trial went past the bounded global route, and no sign-off check ran on
any of them. The south-west corner keeps its cells, because the gfp\_ pins
of both revisions enter there. The clk insertion delay of c1 is 24 ps
under its 3.5 ns limit at the trial tree.
