..
   ===========================================================================
   signoff_s4.rst   Run record: make signoff of both revisions (s4)
   ===========================================================================

===================================================
Whole run s4 of make signoff on 889c347 and ce4a0ba
===================================================

1  Run
======

s4 is ``make signoff THREADS=14 SIGNOFF_ARGS=--record`` in a clean clone,
the first whole run of both revisions: every base stage down to the GDS
and the views, the project's own checks and ``signoff run`` of the base,
then the timing ECO, its change count and clock-cell comparison, and
``signoff run`` of the ECO revision. It started at 02:35 UTC on commit
889c347 and ended at 06:48 UTC. Before the ECO step the clone was moved to ce4a0ba by a
fast-forward, which changes eco/eco.tcl alone (the ECO's setup margin). No
base stage reads that file, so the base stages of either commit are the
same. The locked limits were not beside the clone during the base's
sign-off run, so its lock check read N/A there. Its stages took the following times.

===========  ==========  ==================================================
Stage        Time        Result
===========  ==========  ==================================================
synth        4 min       64,383 cells, 701,147 um2
floorplan    0 min       starting utilization 48.87 %
place        15 min      setup WNS -0.211 ns, 58.88 % placed
cts          2 min       clk 3.303 ns insertion, 0.422 ns skew
repair       4 min       setup WNS +0.009 ns (slow), hold +0.096 ns (fast)
groute       3 min       66,816 overflow after three rounds, 0 diodes
droute       41 min      341,252 violations after one pass
finish       6 min       setup WNS -2.870 ns, hold +0.357 ns
views        3 min       timing model at slow, typical and fast, LEF,
                         netlist, SPEF, GDS, constraints
clocks       1 min       clock report passes (3.303 ns, 0.422 ns)
targets      1 min       floorplan and scan targets pass
scan shift   2 min       nine chains pass on the final netlist
xcheck       0 s         four-state reset check passes
signoff      74 min      SIGNOFF OPEN, see section 2
eco          20 min      145 changed cells, see section 5
eco_count    0 min       0.175 % of the base
clock_cells  0 min       1,313 clock cells and 9 macros equal
eco_signoff  77 min      SIGNOFF FAIL on a stale pending row, see section 5
===========  ==========  ==================================================

2  Checks of the base
=====================

The checks of the base's sign-off run ended as listed in the following
table. Every open item has a row in signoff/pending.

=============  ======  ==================================================
Check          Result  Figure or first miss
=============  ======  ==================================================
design         PASS    14 of 14
size           PASS    64,383 cells
bench          PASS    16 of 16, 1,269 payload bytes a kilocycle
coverage       PASS    100 % of lines and branches
mutants        PASS    29 of 30, 20 of 20 in control
gatesim        PASS    24 of 24 on the final netlist
equiv          PASS    6 of 6
rtl            PASS    6 of 6
structure      PASS    6 of 6
crossings      PASS    10 of 10
placement      PASS    4 of 4
macros         PASS    11 of 11
grid           PASS    7 of 7
power          PASS    144.0 mW at tt_025C_1v80 in the sustained run
ir             PASS    0.269 % (4.83 mV)
parasitics     PASS    3 of 3
corners        PASS    12 of 12
sdc            PASS    23 of 23
constrained    PASS    19 of 19
exceptions     PASS    3 of 3
goals          PASS    2 of 2, die 4.2244 mm2
routing        OPEN    38,925 checker markers and 93,063 shorts
antenna        OPEN    1,028 nets
drc            OPEN    84,115 markers, most m1.2, m2.2, m2.7 and m1.7
lvs            OPEN    1,315 shorts, 196,840 wires into SRAM met1
slack          OPEN    setup -3.226 ns (1,670 endpoints), hold -0.004 ns
                       (2 endpoints)
clocks         OPEN    slew 169.45 ps at tt (70 pins); tree and port skew
                       pass
electrical     OPEN    11,949 slew and 63 capacitance misses at ss
lock           N/A     no locked limits beside the clone
record         N/A     17 figures written to runs/signoff.csv
=============  ======  ==================================================

The verdict line read ``SIGNOFF OPEN vcat_rx (not signed off): 21
passed; open: routing, antenna, drc, lvs, slack, clocks, electrical``.

3  Causes
=========

Every open class rests on the global route, which leaves 66,816 overflow
after three rounds and is carried on, as in s3. The detailed route's one
pass leaves 341,252 violations, and the checks see their shorts: the
router's checker 38,925 markers, LVS 1,315 shorts (VPWR with VGND among
them) and wires that touch the SRAMs' inner met1, the decks 84,115
markers, and the antenna check 1,028 nets, whose repair is skipped while
the route overflows. The worst setup path at sign-off runs from the
aligner's held lookup group into its issue slot (-3.226 ns), on wires
detoured by the overflow; the same netlist met setup after repair
(+0.009 ns). Hold misses by 3.6 ps at two scan inputs of channel 2's FIFO
(-0.180 ns at 66 endpoints in s3). The clock slew misses at 70 leaf pins
of the aligner's group entries at tt_025C_1v80 (169.45 ps), against 14
pins in s3, although the ribs are now at most 600 um long, so the misses
lie on the leaf nets that the route detours. The cause of the overflow
and the floorplan change that followed this run are in
runs/floorplan_upright.rst.

4  Before and after
===================

The whole runs s3 (commit 4f2c74e) and s4 compare as follows.

=============================  ===================  ===================
Figure                         s3                   s4
=============================  ===================  ===================
Cells (synthesis)              64,049               64,383
Global-route overflow          70,927               66,816
Detailed-route violations      355,209 (1 pass)     341,252 (1 pass)
Router checker markers         38,662               38,925
Antenna nets                   944                  1,028
DRC markers                    83,246               84,115
LVS shorts                     1,249                1,315
Setup after repair             -1.285 ns            +0.009 ns
Setup at sign-off              -3.323 ns            -3.226 ns
Hold at sign-off               -0.180 ns, 66        -0.004 ns, 2
Slew misses at ss              11,552               11,949
Clock slew at tt               157.59 ps, 14 pins   169.45 ps, 70 pins
clk insertion and skew         3.499 ns, 0.414 ns   3.303 ns, 0.422 ns
Power, sustained run           144.0 mW             144.0 mW
Static IR drop                 0.26 %               0.27 %
=============================  ===================  ===================

5  ECO revision
===============

The ECO stage read the base's routed database and the parasitics of its
sign-off run, and took 1,173 s, 652 s of it in the detailed route of the
316 changed nets on 14 threads. Its own report reads as follows.

::

   before ch_ready    setup slow worst   -0.38 ns,  75 of 2192 endpoints miss
   before ch_ outputs setup slow worst  -0.941 ns,  85 of 264 endpoints miss
   pins: 27 gfp_ pins moved to the south edge, x 21.96 to 102.20 um, pitch 3.09 um
   placement: 145 new or resized cells legalized
   routed gfp_ inputs setup slow worst   1.425 ns,   0 of  27 endpoints miss
   routed ch_ready    setup slow worst   0.347 ns,   0 of 2192 endpoints miss
   routed ch_ outputs setup slow worst  -0.213 ns,   2 of 264 endpoints miss
   routed ch_ outputs hold  fast worst   0.286 ns,   0 of 264 endpoints miss
   PASS 145 changed cells, 0.175 % of the base
   PASS 1313 clock cells and 9 macros alike in master, place and orientation

The change count is 4 added cells (no flip-flop) and 141 resized ones
against 82,736 standard cells of the base, taps, fill and decap aside. The
ECO's sign-off run compared the lock (the locked limits were beside the clone by then)
and passed design, size, bench, coverage, mutants, gate-level simulation,
equivalence, RTL, structure, crossings, frozen, placement, macros, grid,
power, IR, parasitics, corners and the constraint checks. It left open the
classes of the base's route: routing (38,968 checker markers, 93,652
shorts), antenna (1,022 nets), DRC (80,918 markers), LVS (1,273 shorts and
wires into the SRAMs' met1), electrical, clocks (169.45 ps at 70 pins) and
slack. At the ECO budgets gfp\_ and ch_ready pass at sign-off, and the
ch\_ outputs miss by 0.316 ns at 6 of 358, from u_switch.arrive_group[1]
to ch_data[59], on the detoured wires of the base's route. The other slack
misses are the base's (setup -3.225 ns, hold -0.004 ns).

Its verdict line read ``SIGNOFF FAIL vcat_rx_eco (not signed off): 23
passed; failed: record``, with the open classes above. The record check
failed only on the pending row vcat_rx_eco:record, which said that
runs/signoff.csv held no ECO rows; the run's own ``--record`` wrote them,
so the row had nothing left to hold and is removed. With it gone the
verdict is SIGNOFF OPEN.

The ECO runs of e3's and s3's bases (runs/eco_trial.rst) and s4 compare
as follows.

=============================  ===================  ===================
Figure                         eco5 (s3's base)     s4
=============================  ===================  ===================
gfp\_ inputs at ss             +1.033 ns            +1.425 ns
ch_ready at ss                 -1.441 ns, 181       +0.347 ns, none
ch\_ outputs, ECO stage        -0.117 ns, 1         -0.213 ns, 2
ch\_ outputs, sign-off         -0.342 ns, 29        -0.316 ns, 6
Changed cells                  157 (0.189 %)        145 (0.175 %)
Clock cells and macros         equal                equal
=============================  ===================  ===================

The ch_ready misses of eco5 were FIFO clock-gate enables, which commit
70aca6e took off ch_ready. The larger setup margin of commit ce4a0ba (0.35
ns) left the ch\_ outputs +0.139 ns after placement, not the full margin,
and the detailed route on the congested base took the rest.

6  Not checked
==============

The base's lock check was not compared in s4 (section 1); the lock check
of CI compares it on every landing. Every slack rests on the SRAMs'
typical-only Liberty and on a layout with shorts. The views hold one SPEF,
extracted with the platform's single set of extraction rules, which every
corner's timing model reads.
