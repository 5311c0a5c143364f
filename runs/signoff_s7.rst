..
   ===========================================================================
   signoff_s7.rst   Run record: make signoff of both revisions (s7)
   ===========================================================================

===================================================
Whole run s7 of make signoff on a3f3576
===================================================

1  Run
======

s7 is ``make signoff THREADS=14 SIGNOFF_ARGS=--record`` in a clean clone
of commit a3f3576, the first whole run with the ECO step that buffers the
slow drivers of failing ch\_ paths (commit 9a3aab6). It started at 03:41
UTC and ended at 05:48 UTC on 2026-12-22, with the locked limits beside the
clone, so both sign-off runs compared the lock. Its build folder was a
copy of s6's. Each flow stage keeps its database when the hash of its
input files, settings and command matches that of its last good run
(flow/stage.sh), and between e2bc0e9 and a3f3576 no input of synthesis,
floorplan, placement, tree, repair, global and detailed route, finish or
views changed, so those stages printed ``inputs unchanged`` with their
keys and kept s6's databases. The ECO's input, eco/eco.tcl, had changed,
so the ECO and everything after it ran again, as did every step that
make signoff runs each time (clock report, targets, scan shift, the
four-state check and both sign-off runs). Trials wb, wb2, b4g, scg and
an1 ran beside it at low priority on 2 to 4 threads, and sc's detailed
route on 8 threads during the ECO's sign-off run.

===========  ==========  ==================================================
Step         Time        Result
===========  ==========  ==================================================
flow stages  kept        keys as in s6, databases of s6 (runs/signoff_s6.rst)
clocks       1 min       clock report passes (3.431 ns, 0.375 ns)
targets      1 min       floorplan and scan targets pass
scan shift   2 min       nine chains pass on the final netlist
xcheck       0 s         four-state reset check passes
signoff      48 min      SIGNOFF OPEN, see section 2
eco          18 min      572 changed cells, see section 3
eco_count    0 min       0.779 % of the base
clock_cells  0 min       1,987 clock cells and 9 macros equal
eco_signoff  58 min      SIGNOFF OPEN, see section 3
===========  ==========  ==================================================

2  Checks of the base
=====================

The base's sign-off run read ``SIGNOFF OPEN vcat_rx (not signed off): 23
passed; open: routing, antenna, drc, lvs, slack, electrical``. On the same
databases as s6 every figure of the open classes repeated s6's to the
unit: 36,341 checker markers and 63,142 shorts (routing), 1,027 antenna
nets, 37,383 DRC markers, 1,245 LVS shorts with 66,643 wires into the
SRAMs' met1, setup -2.052 ns at 1,438 endpoints (the aligner's read index
to issue_slot), the ch\_ outputs -1.223 ns at 9 of 358, hold -0.080 ns at
ff_n40C_1v95 (50 endpoints in func, 53 in shift, the write buffers' scan
data pins) and -0.070 ns at tt_025C_1v80, and 11,807 slew and 55
capacitance misses at ss_100C_1v60. The clocks check passed 16 of 16 now
that the stale row of s5 is gone, which is the one change of verdict
against s6 (22 passed and clocks failed there). The bench's runs took
58 s in all, which signoff notes as over the 40 s that keeps gatesim and
mutants quick.
Power (114.85 mW), IR, the goals and every other check passed as in s6,
and --record wrote the same 17 figures to runs/signoff.csv.

3  ECO revision
===============

The ECO stage read the base's routed database and the parasitics of the
base's sign-off run and took 1,085 s, 680 s of it in the detailed route
of 1,013 changed nets on 14 threads. Its own report reads as follows.

::

   before ch_ready    setup slow worst  -0.622 ns, 198 of 2192 endpoints miss
   before ch_ outputs setup slow worst  -2.426 ns, 131 of 264 endpoints miss
   pins: 27 gfp_ pins moved to the south edge, x 21.96 to 102.20 um, pitch 3.09 um
   drivers: 8 buffers beside slow drivers of failing ch_ paths
   placed ch_ready    setup slow worst   0.353 ns,   0 of 2192 endpoints miss
   placed ch_ outputs setup slow worst  -0.099 ns,   4 of 264 endpoints miss
   placement: 572 new or resized cells legalized
   detailed route: 194153 violations, 0 unrouted nets, 680 s on 14 threads
   routed gfp_ inputs setup slow worst   0.879 ns,   0 of  27 endpoints miss
   routed ch_ready    setup slow worst   0.177 ns,   0 of 2192 endpoints miss
   routed ch_ outputs setup slow worst   -0.57 ns,  41 of 264 endpoints miss
   routed ch_ outputs hold  fast worst   0.255 ns,   0 of 264 endpoints miss
   PASS 572 changed cells, 0.779 % of the base
   PASS 1987 clock cells and 9 macros alike in master, place and orientation

The change count is 109 added cells (no flip-flop) and 463 resized ones
against 73,430 standard cells of the base, taps, fill and decap aside.
The ECO's sign-off run read ``SIGNOFF OPEN vcat_rx_eco (not signed off):
24 passed; open: routing, antenna, drc, lvs, slack, electrical``. It
compared the lock and passed design, size, bench, coverage, mutants,
gate-level simulation, equivalence, RTL, structure, crossings, frozen
(ports, logic, clock tree and outline), placement, macros, grid, power
(114.85 mW), IR, parasitics, corners, clocks, the constraint checks and
the goals. The open classes are those of the base's route: routing
(36,929 checker markers and 68,047 shorts), antenna (995 nets), DRC
(39,726 markers), LVS (1,165 shorts and 73,341 wires into the SRAMs'
met1), electrical (11,692 slew and 56 capacitance misses at
ss_100C_1v60) and slack. At the ECO budgets the ch\_ outputs miss by
0.737 ns at 61 of 358 endpoints, from u_switch.arrive_stream[3] to
ch_data[34]. The other slack misses are the base's: setup -2.049 ns at
1,446 endpoints and hold -0.080 ns at ff_n40C_1v95 (47 endpoints in func,
50 in shift) and -0.070 ns at tt_025C_1v80. The gfp\_ inputs and ch_ready
were timed at the ECO budgets in the ECO stage (+0.879 and +0.177 ns),
since the sign-off run gives its input paths only within the setup item.

The ECO runs of s6, ecdr (the same step on s6's base, outside make
signoff) and s7 compare as follows.

=============================  ==============  ==============  ==============
Figure                         s6              ecdr            s7
=============================  ==============  ==============  ==============
gfp\_ inputs at ss (stage)     +0.856 ns       +0.873 ns       +0.879 ns
ch_ready at ss (stage)         +0.120 ns       +0.166 ns       +0.177 ns
ch\_ outputs after placement   -1.243 ns, 12   -0.099 ns, 4    -0.099 ns, 4
ch\_ outputs, ECO stage        -1.099 ns, 31   -0.594 ns, 40   -0.570 ns, 41
ch\_ outputs, sign-off         -1.203 ns, 53   -0.731 ns, 59   -0.737 ns, 61
Changed cells                  485 (0.660 %)   572 (0.779 %)   572 (0.779 %)
Clock cells and macros         equal (1,987)   equal (1,987)   equal (1,987)
Detailed-route violations      193,580         194,504         194,153
=============================  ==============  ==============  ==============

ecdr and s7 reached the same placed timing and change count; their routes
of the changed nets differ slightly. The ch\_ misses that remain run through the base's
chains of wire buffers across the detoured channel, which the ECO's moves
do not shorten (runs/eco_slow_drivers.rst).

4  Not checked
==============

The base's figures are s6's databases checked again, not a new placement
or route. Every slack rests on the SRAMs' typical-only Liberty and on a
layout with shorts, and the views hold one SPEF extracted with the
platform's single set of extraction rules.
