..
   ===========================================================================
   route_corner.rst   Run record: the south-west corner and the rip-up rounds
   ===========================================================================

==================================================================
The south-west corner and the rip-up rounds (b0, x1, x3, g1 to g8)
==================================================================

Runs of 2026-12-26 (UTC) on the RTL of commit 32ffaa3 (the aligner's block
counts of design review section 15), each in a clean clone with its own
build folder. Figures are read from each run's STATUS.txt, route_trial.txt,
congestion report and detailed-route log.

1  Why
======

The global route of every whole run so far overflowed, and the kit's rules
broke inside the SRAMs where the carried-on route crossed them
(runs/macro_drc.rst). The trials below looked for the nets that cross the
SRAMs and for their cause.

2  Where the overflow lay (b0, x1)
==================================

b0 (00:13, 4 threads) ran ``make route_trial`` on an earlier state of the
same aligner change, which loaded a member's block count with every byte
of a member that takes part in no group and had no comparison with R. x1
(00:43, 4 threads) ran it on the RTL of 32ffaa3 before an equivalent
rewrite of one assignment for Icarus Verilog. The trial route has three
rip-up rounds. The congestion report lists each overflowing routing cell
with its capacity and the nets through it.

====  ==============  ========  ===============  ===================  =====
Run   Cells           Overflow  Tile overflow    In cells without a   Nets
                                                 free track
====  ==============  ========  ===============  ===================  =====
b0    56,184          17,363    15,155           10,659               361
x1    55,934          11,501    9,942            5,918                259
====  ==============  ========  ===============  ===================  =====

The largest of those nets in b0 came from cells in the south-west corner
beside bank 0 (core x 12 to 198 um, y 5 to 422 um): wire buffers of the
GFP inputs, whose pins lie on the west edge at y 10 to 90 um, drove
buffers 1,000 to 1,400 um east in the channel above banks 1 and 2
(net8267 from (188, 35) to (1576, 449) um crossed 173 routing cells
without a free track), and a buffer at (175, 267) um drove bank 1's
addr0[3] on its west edge. The placer measures each wire straight, so it
took the corner to lie near those pins, and the global route then ran
straight across bank 0, where met1 and met2 are covered by the SRAM's
obstruction and met3 and met4 keep only slivers. The corner's only way
out to the rest of the block is the lower end channel below bank 7.
(The message of commit 6a8b75b gives b0's figures, 10,659 of 15,155 and
361 nets, as x1's.)

The picture runs/congestion_x1.png shows x1's overflowing cells.

3  The corner for wires only (x3)
=================================

x3 (00:43, 4 threads, beside x1) is x1 with a hard blockage over the
corner and its rows cut, as flow/macros.tcl does for the north-west corner
beside bank 4.

====  ==================  =========  ========  ===============  =================  =====
Run   Placement           Placed     Overflow  Tile overflow    In cells without   Nets
                          WNS (ns)                               a free track
====  ==================  =========  ========  ===============  =================  =====
x1    51.3 % placed       -0.387     11,501    9,942            5,918              259
x3    50.9 % placed       -0.849     9,940     8,079            2,032              162
====  ==================  =========  ========  ===============  =================  =====

After repair both reached setup -0.002 ns (x3) and +0.011 ns (x1) at the
slow corner and hold +0.089 and +0.092 ns at the fast corner. The demand
fell from 703,626 to 686,623 because the corner's nets no longer cross
bank 0. In x3 no net crosses banks 0 and 7. The overflow left lies in the
opening (3,281), channel B (1,764), over the context SRAM (1,000) and
channel A (923). The nets across the context SRAM run between cells on
its west side (x about 555 um) and the opening (x 1,165 to 1,650 um), or
upright between the rows below and above it (x about 810 um); those across
bank 3 run from its west side to the strip above it. The picture
runs/congestion_x3.png shows x3's overflowing cells.

4  Rip-up rounds and layer adjustments on x3's placement (g1 to g8)
===================================================================

Each trial read x3's repaired database and ran the global route alone with
the given adjustments of met1 to met4 and rip-up rounds, on 2 threads.
Overflow is the route's total.

=====  =====================  ======  ========  ========  ========================
Trial  Adjustments            Rounds  Demand    Overflow  Note
=====  =====================  ======  ========  ========  ========================
x3     0.2 0.2 0.2 0.2        3       686,623   9,940     the flow's trial route
g1     0.2 0.2 0.1 0.1        3       678,316   5,056
g3     0.2 0.2 0.2 0.2        10      701,201   4,460     2 min 48 s
g4     0.2 0.2 0.1 0.1        20      718,932   3,854     403 of it over bank 3
g5     0.2 0.2 0.2 0.2        30      739,926   7,735
g6     0.2 0.2 0.1 0.1        50      --        --        stopped after 25 rounds
g7     0.6 0.45 0.2 0.15      10      --        --        stopped before its end
g8     0.45 0.35 0.1 0.1      10      702,722   21,227
=====  =====================  ======  ========  ========  ========================

Ten rounds at the flow's adjustments left the least overflow with the
fewest routes over the SRAMs (g3: 213 over the context SRAM, 56 over bank
3). More rounds raised it again, as in g15p and g40p of earlier trials.
Lower adjustments of met3 and met4 add capacity on paper but put routes
back over banks 3 and 6, where the obstructions leave slivers (g4). Less
of met1 and met2 for the global route, as the detailed router's pin
access would need, overflowed five times as much (g8).

5  Detailed route of x3 (dx3)
=============================

dx3 (01:08) ran ``make droute`` on x3 with ten rounds, the overflow
carried on, and detailed passes 0 to 2 on 11 threads. The global-route
stage read 4,316 overflow, put 390 jumpers on 355 nets and 5,605 diodes
in 406 s, and estimated setup at -2.435 ns and hold at -0.261 ns with
its parasitics. The first detailed pass took 14 min 22 s and left 148,921
violations, about as many as s22's 152,484 after 13,576 overflow:

::

   Viol/Layer         li1   mcon   met1    via   met2   via2   met3   via3   met4
   Cut Spacing          0    196      0     11      0     44      0     14      0
   Metal Spacing        0      0  14317      0   6226      0   3681      0    487
   Min Hole             0      0     97      0      1      0      0      0      0
   NS Metal             0      0      0      0      0      0      0      0      7
   Recheck            214      0   8588      0   5090      0   1546      0    751
   Short                0     11  73147    159  24104     84   8454     24   1668

The second pass, of about 14 minutes, left 107,367. The third was stopped
to free the threads for the whole run. Shorts on met1 (73,147) are half of
the first pass's violations: the global route counts met1 at 80 % of its
tracks, and the detailed router cannot use them between the cells' pins.
The route with less met1 (g8) overflowed far more, so the netlist's wiring
does not fit the four layers that the detailed router can use with this
placement.

6  Taken
========

flow/macros.tcl keeps the south-west corner for wires, and
scripts/check_floorplan.tcl requires its blockage (it failed on x1's
placement, "wire-only area at x 12.0 y 5.4 has no hard blockage"). A
whole run routes globally for ten rounds and makes two detailed passes
(Makefile, SIGNOFF_ROUTE). Whole run s23 (runs/signoff_s23.rst) made the
layout of both revisions with them.
