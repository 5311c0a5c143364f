..
   ===========================================================================
   route_passes.rst   Run record: detailed-route passes and macro crossings
   ===========================================================================

===============================================================
Detailed-route passes and the nets across the SRAMs (dp to nw1)
===============================================================

1  Detailed-route passes on s6's route (dp)
===========================================

The sign-off route stops the detailed router after its first pass
(DROUTE_END_ITER=0), because the global route carries overflow. Run dp
let the router go on, on s6's global route (31,073 overflow after three
rounds) and flow/droute.tcl with DROUTE_END_ITER=64, on 14 threads. It
was stopped early in pass 4, 2 hours 11 minutes after it started at
22:38. Pass 0 ran alone, while passes 1 to 3 shared the machine with
trials sc, b4, nw1 and g15d's global route, so their times are long.
The router's totals after each pass were as follows.

=====  ==========  ========  ===========  ===========  ===========  ======
Pass   Violations  Shorts    met1 shorts  met2 shorts  met3 shorts  Time
=====  ==========  ========  ===========  ===========  ===========  ======
0      196,775     150,593   82,972       32,125       25,733       22 min
1      147,194     121,778   77,853       27,436       11,099       28 min
2      145,559     119,818   78,738       26,725       9,715        23 min
3      102,011     81,553    49,000       21,022       7,593        53 min
=====  ==========  ========  ===========  ===========  ===========  ======

Metal spacing made most of the rest (30,513 after pass 0, 20,224 after
pass 3). From pass 0 to pass 3 the count fell by half, and met1 shorts
stayed the largest class. At a third off in each of the next passes,
about nine more passes of 20 minutes or more would be needed before a
few thousand remain, so a route to zero does not fit a whole run, and
carrying the overflow into the router does not replace a global route
that converges.

2  Fifteen rounds of global route first (g15d)
==============================================

Run g15d repeated s6's global route from its repaired database with
fifteen rip-up rounds in place of three (flow/groute.tcl with
GROUTE_ITERATIONS=15, 577 s on 2 threads), and then two detailed-route
passes on 14 threads with nothing else running. The global route left
24,232 overflow at 68.13 % of the capacity (31,073 at 66.01 % after three
rounds), with met1 at 11,681 and met2 at 5,002.

=====================  ===============  ================
Figure                 dp (3 rounds)    g15d (15 rounds)
=====================  ===============  ================
Global-route overflow  31,073           24,232
Wire after pass 0      5.507 m          5.627 m
Violations, pass 0     196,775          192,810
Shorts, pass 0         150,593          144,380
Violations, pass 1     147,194          141,868
Shorts, pass 1         121,778          116,426
Time of passes 0, 1    22, 28 min       21, 24 min
=====================  ===============  ================

A fifth less overflow gave 2 to 4 % fewer violations, on 2 % more wire.
The rounds do not remove the crowding that the router meets, and the
sign-off route keeps three.

3  Nets across the SRAMs
========================

Of the 23,505 overflow listed in s6's congestion report, 15,107 lies in
12,241 tiles without capacity, all but 522 of it over the SRAMs, which
have no track on met1 to met4, and 8,398 in the channels. The tiles
without capacity are crossed by 679 nets,
and 100 of them carry 7,352 of that overflow (500 carry 14,928), so it is
a few hundred nets that cut through a macro rather than take the way
round. flow/overflow_units.tcl skips tiles without capacity, so it was
given s6's global-route database and, for each SRAM, a copy of the report
with only the tiles over it and their capacity written as 1. It classes
them as in the following table (overflow of the tiles, shared over their
nets).

==========  ========  =================================================
SRAM        Overflow  Largest classes
==========  ========  =================================================
context     4,206     u_context to u_extractor 1,157, u_aligner and
                      u_gather to u_bank3 1,125, within u_extractor 527
bank 4      2,913     within u_ring 1,475, u_lcas and u_ring 211
bank 5      2,859     u_aligner and u_gather to u_bank6 856, within
                      u_ring 517, u_ring to u_lcas 263
bank 7      2,569     within u_ring 698, clock 447, u_aligner and
                      u_gather to u_bank4 266
bank 3      1,037     not classed
banks 0-2   1,162     not classed
bank 6      189       not classed
==========  ========  =================================================

The context SRAM is read on its north edge and written on its south edge,
while the extractor's logic sits in channel B above it, so the write data
and its pipeline cross the macro. The aligner reaches bank 3 at the east
edge from the west side of the context SRAM. The register bank is split:
16,294 of its 49,630 um2 of flip-flops lie in the north-west corner beside
bank 4, the rest in channel B east of the corner, and its own nets cross
banks 4 and 7 between the two.

4  North-west corner without cells (nw1)
========================================

Trial nw1 made the north-west corner beside bank 4 wire-only by the
floorplan's keep_wires_only, but for a strip of 40 um under the ring
pins, so that the register bank would gather in channel B. It ran `make
route_trial` on 4 threads beside dp, against b4 (the committed flow on 4
threads, runs/scan_enable_hold.rst section 6).

=============================  ===============  ===============
Figure                         b4               nw1
=============================  ===============  ===============
Starting utilization           45.78 %          45.71 %
Placed setup (func)            -0.338 ns        -0.118 ns
Latest clock pin (clk)         3.43 ns          3.61 ns
Hold buffers inserted          553              1,011
Setup, hold after repair       -0.193, +0.087   -0.102, +0.088
Demand                         65.94 %          66.83 %
Overflow                       30,967           35,803
Tiles over the SRAMs           12,352           14,434
=============================  ===============  ===============

The 0.08 mm2 of the corner went to channel B, which was already the most
crowded area, the overflow rose by 16 % and the latest clock pin moved
past the 3.5 ns insertion limit. The corner stays placeable.

5  Not run
==========

No trial moved the extractor's write path or the aligner's path to bank
3 off the context SRAM, and none made the register bank's layout compact
by a region. dp, g15d and nw1 did not go past the stages named, and no
sign-off check ran on them.
