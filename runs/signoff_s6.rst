..
   ===========================================================================
   signoff_s6.rst   Run record: make signoff of both revisions (s6)
   ===========================================================================

===================================================
Whole run s6 of make signoff on e2bc0e9
===================================================

1  Run
======

s6 is ``make signoff THREADS=14 SIGNOFF_ARGS=--record`` in a clean clone
of commit e2bc0e9, the first whole run with the clock gates of the LCAS
tables and write buffers and with the scan_en hold in repair. It started
at 18:20 UTC and ended at 21:51 UTC, with the locked limits beside the
clone, so both sign-off runs compared the lock. Trials r, r2 and t ran
beside it at low priority on 3 and 4 threads. Its stages took the
following times.

===========  ==========  ==================================================
Stage        Time        Result
===========  ==========  ==================================================
synth        5 min       55,551 cells, 650,165 um2
floorplan    0 min       starting utilization 45.78 %
place        11 min      setup WNS -0.338 ns, 54.88 % placed
cts          2 min       clk 3.431 ns insertion, 0.375 ns skew
repair       8 min       setup WNS -0.193 ns (slow), hold +0.087 ns (fast)
groute       3 min       31,073 overflow after three rounds, 0 diodes
droute       36 min      196,775 violations after one pass
finish       6 min       setup WNS -1.707 ns, hold +0.206 ns (fast)
views        4 min       timing model at slow, typical and fast, LEF,
                         netlist, SPEF, GDS, constraints
clocks       1 min       clock report passes (3.431 ns, 0.375 ns)
targets      1 min       floorplan and scan targets pass
scan shift   2 min       nine chains pass on the final netlist
xcheck       0 s         four-state reset check passes
signoff      57 min      SIGNOFF FAIL, see section 2
eco          21 min      485 changed cells, see section 5
eco_count    0 min       0.660 % of the base
clock_cells  0 min       1,987 clock cells and 9 macros equal
eco_signoff  52 min      SIGNOFF FAIL, see section 5
===========  ==========  ==================================================

2  Checks of the base
=====================

The checks of the base's sign-off run ended as listed in the following
table.

=============  ======  ==================================================
Check          Result  Figure or first miss
=============  ======  ==================================================
lock           PASS    2 of 2
design         PASS    14 of 14
size           PASS    55,532 cells
bench          PASS    16 of 16, 1,269 payload bytes a kilocycle
coverage       PASS    1,276 of 1,276 lines, 417 of 417 branches
mutants        PASS    29 of 30, 20 of 20 in control
gatesim        PASS    24 of 24 on the synthesized and final netlists
equiv          PASS    6 of 6
rtl            PASS    6 of 6
structure      PASS    6 of 6
crossings      PASS    10 of 10
placement      PASS    4 of 4
macros         PASS    11 of 11
grid           PASS    7 of 7
power          PASS    114.8 mW at tt_025C_1v80 in the sustained run
ir             PASS    0.416 % (7.49 mV), worst at bank 7
parasitics     PASS    3 of 3
corners        PASS    12 of 12
sdc            PASS    23 of 23
constrained    PASS    19 of 19
exceptions     PASS    3 of 3
goals          PASS    2 of 2, die 4.2244 mm2
clocks         FAIL    16 of 17: every tree, slew and port-skew item
                       passes (148.54 ps at tt), and the pending row of
                       s5 that nothing fails under
routing        OPEN    36,341 checker markers and 63,142 shorts
antenna        OPEN    1,027 nets
drc            OPEN    37,383 markers, most m1.2, m2.2, m1.7 and m3.2
lvs            OPEN    1,245 shorts, 66,643 wires into SRAM met1
slack          OPEN    setup -2.052 ns (1,438 endpoints), ch\_ outputs
                       -1.223 ns (9 of 358), hold -0.080 ns at ff (50 in
                       func, 53 in shift) and -0.070 ns at tt
electrical     OPEN    11,807 slew and 55 capacitance misses at ss
record         N/A     figures written to runs/signoff.csv
=============  ======  ==================================================

The verdict line read ``SIGNOFF FAIL vcat_rx (not signed off): 22
passed; failed: clocks; open: routing, antenna, drc, lvs, slack,
electrical``. The one failure is the clock-slew row of signoff/pending,
which s5's 153.91 ps had needed. The row is now removed, and the other
rows carry s6's figures.

3  Causes
=========

Every open class still rests on the global route, which leaves 31,073
overflow after three rounds and is carried on. The detailed route's one
pass leaves 196,775 violations, and the checks see their shorts. The
overflow lies in channel B where the register bank and the LCAS tables
meet the aligner, and at the south-east corner of the context SRAM
(runs/congestion_s6.png). By the overflow of the channel tiles, the
register bank takes part in about a third, mostly through the member
configuration and its selects (runs/member_config.rst).

- The worst setup path runs from an aligner group entry's read index to
  issue_slot (-2.052 ns), the member search that also led after repair
  (-0.193 ns). An inverter on it drives 182 fF with a 1.30 ns slew on a
  detoured net.
- The ch\_ outputs miss the base budget by 1.223 ns at 9 of 358, from
  u_switch.arrive_stream[0] to ch_data[16].
- Hold misses at the scan data pins of write-buffer entries (-0.080 ns at
  ff_n40C_1v95, 50 endpoints), which repair had left at +0.087 ns on
  placement parasitics, below its 0.1 ns margin.
- The clock slew passes for the first time (148.54 ps against 150 ps), on
  the tree with the gates in place of taps. Its cause was not looked into.
- The power of the sustained run fell from 143.7 to 114.8 mW with the
  clock gates: clock tree cells from 29.6 to 19.5 mW, other logic from
  49.3 to 30.6 mW, with the SRAMs at 64.8 mW in both.

4  Before and after
===================

The whole runs s5 (commit cc06a4a) and s6 (commit e2bc0e9, clock gates
and the scan_en hold) compare as follows.

=============================  ===================  ===================
Figure                         s5                   s6
=============================  ===================  ===================
Cells (synthesis)              64,383               55,551
Starting utilization           48.82 %              45.78 %
Global-route overflow          37,286               31,073
Detailed-route violations      232,210 (1 pass)     196,775 (1 pass)
Router checker markers         36,907               36,341
Shorts (routing check)         73,871               63,142
Antenna nets                   1,076                1,027
DRC markers                    53,118               37,383
LVS shorts                     1,250                1,245
Wires into SRAM met1 (LVS)     79,216               66,643
Setup after repair             +0.005 ns            -0.193 ns
Setup at sign-off              -2.331 ns, 980       -2.052 ns, 1,438
ch\_ outputs at sign-off       -1.280 ns, 17        -1.223 ns, 9
Hold at sign-off (ff, func)    -0.068 ns, 17        -0.080 ns, 50
Hold in shift                  -0.113 ns, 35 (tt)   -0.080 ns, 53 (ff)
Slew misses at ss              13,528               11,807
Clock slew at tt               153.91 ps, 35 pins   148.54 ps, none over
clk insertion and skew         3.408 ns, 0.345 ns   3.431 ns, 0.375 ns
Routed wire                    5.816 m              5.507 m
Power, sustained run           143.7 mW             114.8 mW
Static IR drop                 0.42 %               0.42 %
=============================  ===================  ===================

5  ECO revision
===============

The ECO stage read the base's routed database and the parasitics of its
sign-off run, and took 1,246 s, 745 s of it in the detailed route of the
899 changed nets on 14 threads. Its own report reads as follows.

::

   before ch_ready    setup slow worst  -0.622 ns, 198 of 2192 endpoints miss
   before ch_ outputs setup slow worst  -2.426 ns, 131 of 264 endpoints miss
   pins: 27 gfp_ pins moved to the south edge, x 21.96 to 102.20 um, pitch 3.09 um
   placed ch_ready    setup slow worst   0.353 ns,   0 of 2192 endpoints miss
   placed ch_ outputs setup slow worst  -1.243 ns,  12 of 264 endpoints miss
   placement: 485 new or resized cells legalized
   detailed route: 193580 violations, 0 unrouted nets, 745 s on 14 threads
   routed gfp_ inputs setup slow worst   0.856 ns,   0 of  27 endpoints miss
   routed ch_ready    setup slow worst    0.12 ns,   0 of 2192 endpoints miss
   routed ch_ outputs setup slow worst  -1.099 ns,  31 of 264 endpoints miss
   routed ch_ outputs hold  fast worst   0.249 ns,   0 of 264 endpoints miss
   PASS 485 changed cells, 0.660 % of the base
   PASS 1987 clock cells and 9 macros alike in master, place and orientation

The change count is 69 added cells (no flip-flop) and 416 resized ones
against 73,430 standard cells of the base, taps, fill and decap aside.
The frozen check passes on ports, logic, clock tree and outline. The
ECO's sign-off run compared the lock and passed design, size, bench,
coverage, mutants, gate-level simulation, equivalence, RTL, structure,
crossings, frozen, placement, macros, grid, power, IR, parasitics,
corners, the constraint checks and the goals. It left open the classes of
the base's route: routing (37,103 checker markers, 67,489 shorts), antenna
(1,005 nets), DRC (40,602 markers), LVS (1,172 shorts and 72,650 wires
into the SRAMs' met1), electrical (11,614 slew misses at ss_100C_1v60) and
slack. Its clocks check failed on its own pending row for s5's clock
slew, as the base's did. The verdict line read ``SIGNOFF FAIL vcat_rx_eco
(not signed off): 23 passed; failed: clocks; open: routing, antenna, drc,
lvs, slack, electrical``.

At the ECO budgets the ch\_ outputs miss by 1.203 ns at 53 of 358
endpoints at sign-off, from u_switch.arrive_group[0] to ch_data[18]. In
s5 the ECO's placement had met the 6.6 ns budget (+0.097 ns) and the
route lost it, while in s6 the placement repair already stopped at -1.243
ns on the base's placement and route of those paths. Why the repair
stopped there was looked at only afterwards, in the ECO stage's path
report of ch_data[16], the endpoint that the repair's log names as worst
throughout. There an a221oi_4 drives a single buffer through 0.088 pF of
the base's extracted, detoured wire (1.533 ns slew, 1.269 ns), and six
buffers follow before the output's last gate, 3.55 ns from the
a221oi_4's input to the last buffer. The repair upsized 639 cells
and inserted 61 buffers, none on that net, and its moves buffer at the
pins of a net rather than along its wire, so the net keeps its extracted
load. The trials that followed are in runs/eco_slow_drivers.rst. The
sign-off run's slack check gives its input paths only within the setup
item, whose worst path is internal, so the gfp\_ inputs and ch_ready were timed at
the ECO budgets in the ECO stage alone (+0.856 and +0.120 ns). The other
slack misses are the base's (setup -2.051 ns, the hold misses of section
2).

The ECO runs of s5 and s6 compare as follows.

=============================  ===================  ===================
Figure                         s5                   s6
=============================  ===================  ===================
gfp\_ inputs at ss             +0.819 ns (stage)    +0.856 ns (stage)
ch_ready at ss                 +0.267 ns (stage)    +0.120 ns (stage)
ch\_ outputs before repair     -2.481 ns, 179       -2.426 ns, 131
ch\_ outputs after placement   +0.097 ns            -1.243 ns, 12
ch\_ outputs, ECO stage        -1.425 ns, 42        -1.099 ns, 31
ch\_ outputs, sign-off         -1.635 ns, 68        -1.203 ns, 53
Changed cells                  469 (0.571 %)        485 (0.660 %)
Clock cells and macros         equal (1,394)        equal (1,987)
=============================  ===================  ===================

6  Not checked
==============

Every slack rests on the SRAMs' typical-only Liberty and on a layout with
shorts. The views hold one SPEF, extracted with the platform's single set
of extraction rules, which every corner's timing model reads. The trials
beside the run took idle cycles only, at low priority, but the stage
times are not those of an otherwise idle machine.
