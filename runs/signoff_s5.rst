..
   ===========================================================================
   signoff_s5.rst   Run record: make signoff of both revisions (s5)
   ===========================================================================

===================================================
Whole run s5 of make signoff on cc06a4a
===================================================

1  Run
======

s5 is ``make signoff THREADS=14 SIGNOFF_ARGS=--record`` in a clean clone
of commit cc06a4a, the first whole run of the upright middle row, with the
end channels beside bank 3 wire-only. It started at 08:20 UTC and ended at
12:01 UTC, with the locked limits beside the clone, so both sign-off
runs compared the lock. Its stages took the following times.

===========  ==========  ==================================================
Stage        Time        Result
===========  ==========  ==================================================
synth        5 min       64,383 cells, 701,147 um2
floorplan    0 min       starting utilization 48.82 %
place        13 min      setup WNS -0.100 ns, 58.22 % placed
cts          1 min       clk 3.408 ns insertion, 0.345 ns skew
repair       4 min       setup WNS +0.005 ns (slow), hold +0.100 ns (fast)
groute       3 min       37,286 overflow after three rounds, 0 diodes
droute       36 min      232,210 violations after one pass
finish       5 min       setup WNS -1.663 ns, hold -0.165 ns (fast)
views        3 min       timing model at slow, typical and fast, LEF,
                         netlist, SPEF, GDS, constraints
clocks       1 min       clock report passes (3.408 ns, 0.345 ns)
targets      1 min       floorplan and scan targets pass
scan shift   2 min       nine chains pass on the final netlist
xcheck       0 s         four-state reset check passes
signoff      62 min      SIGNOFF OPEN, see section 2
eco          23 min      469 changed cells, see section 5
eco_count    0 min       0.571 % of the base
clock_cells  0 min       1,394 clock cells and 9 macros equal
eco_signoff  61 min      SIGNOFF OPEN, see section 5
===========  ==========  ==================================================

2  Checks of the base
=====================

The checks of the base's sign-off run ended as listed in the following
table. Every open item has a row in signoff/pending.

=============  ======  ==================================================
Check          Result  Figure or first miss
=============  ======  ==================================================
lock           PASS    2 of 2
design         PASS    14 of 14
size           PASS    64,383 cells
bench          PASS    16 of 16, 1,269 payload bytes a kilocycle
coverage       PASS    1,267 of 1,267 lines, 412 of 412 branches
mutants        PASS    29 of 30, 20 of 20 in control
gatesim        PASS    24 of 24 on the synthesized and final netlists
equiv          PASS    6 of 6
rtl            PASS    6 of 6
structure      PASS    6 of 6
crossings      PASS    10 of 10
placement      PASS    4 of 4
macros         PASS    11 of 11
grid           PASS    7 of 7
power          PASS    143.7 mW at tt_025C_1v80 in the sustained run
ir             PASS    0.424 % (7.63 mV), worst at the upright banks
parasitics     PASS    3 of 3
corners        PASS    12 of 12
sdc            PASS    23 of 23
constrained    PASS    19 of 19
exceptions     PASS    3 of 3
goals          PASS    2 of 2, die 4.2244 mm2
routing        OPEN    36,907 checker markers and 73,871 shorts
antenna        OPEN    1,076 nets
drc            OPEN    53,118 markers, most m1.2, m1.7, m2.2 and m3.2
lvs            OPEN    1,250 shorts, 79,216 wires into SRAM met1
slack          OPEN    setup -2.331 ns (980 endpoints), ch\_ outputs
                       -1.280 ns (17 of 358), hold -0.068 ns at ff (17)
                       and -0.113 ns in shift at tt (35)
clocks         OPEN    slew 153.91 ps at tt (35 pins); tree and port skew
                       pass
electrical     OPEN    13,528 slew and 66 capacitance misses at ss
record         N/A     17 figures written to runs/signoff.csv
=============  ======  ==================================================

The verdict line read ``SIGNOFF OPEN vcat_rx (not signed off): 22
passed; open: routing, antenna, drc, lvs, slack, clocks, electrical``.

3  Causes
=========

Every open class still rests on the global route, which leaves 37,286
overflow after three rounds and is carried on. The detailed route's one
pass leaves 232,210 violations, and the checks see their shorts. The
overflow lies in channel B over the opening's upper part, where the
register bank meets the LCAS tables, at the south-east corner of the
context SRAM, where the aligner meets them, and in the end channels
beside bank 7 (runs/congestion_s5.png). A bounded route of s5's repaired
database with thirty rip-up rounds in place of three ended at 40,084
overflow and 76.2 % demand (run g30), so more rounds do not converge.

- The worst setup path runs from the register bank's group enable into an
  aligner entry's clock gate (-2.331 ns), on detoured wires. The same
  netlist met setup after repair (+0.005 ns).
- The ch\_ outputs miss the base budget by 1.280 ns at 17 of 358. The
  worst path runs from a GFP holding register through the channel
  multiplexers, and one net of it (place20936) carries 451 fF after the
  route, against the 353 fF limit of its driver. In s4 the ch\_ outputs
  passed at +0.259 ns.
- Hold misses in the functional mode at 17 scan data pins of channel
  FIFOs (-0.068 ns at ff_n40C_1v95), which repair had left with its 0.1 ns
  margin on placement parasitics. The shift mode misses at scan enables of
  clk registers, a path that the flow's constraints did not time; commit
  38d7924 after this run brings it into repair (runs/scan_enable_hold.rst).
- The clock slew misses at 35 leaf pins of the aligner's group entries at
  tt_025C_1v80 (153.91 ps), against 70 pins and 169.45 ps in s4.
- The IR drop rose from 0.27 % to 0.42 %, with its worst points at the
  upright banks, which the grid reaches through their own met5 strips.

4  Before and after
===================

The whole runs s4 (lying middle row, commit 889c347) and s5 (upright
middle row, wire-only end channels beside bank 3) compare as follows.

=============================  ===================  ===================
Figure                         s4                   s5
=============================  ===================  ===================
Cells (synthesis)              64,383               64,383
Global-route overflow          66,816               37,286
Detailed-route violations      341,252 (1 pass)     232,210 (1 pass)
Router checker markers         38,925               36,907
Shorts (routing check)         93,063               73,871
Antenna nets                   1,028                1,076
DRC markers                    84,115               53,118
LVS shorts                     1,315                1,250
Wires into SRAM met1 (LVS)     196,840              79,216
Setup after repair             +0.009 ns            +0.005 ns
Setup at sign-off              -3.226 ns, 1,670     -2.331 ns, 980
ch\_ outputs at sign-off       +0.259 ns            -1.280 ns, 17
Hold at sign-off               -0.004 ns, 2         -0.113 ns, 35 (shift)
Slew misses at ss              11,949               13,528
Clock slew at tt               169.45 ps, 70 pins   153.91 ps, 35 pins
clk insertion and skew         3.303 ns, 0.422 ns   3.408 ns, 0.345 ns
Routed wire                    --                   5.816 m
Power, sustained run           144.0 mW             143.7 mW
Static IR drop                 0.27 %               0.42 %
=============================  ===================  ===================

5  ECO revision
===============

The ECO stage read the base's routed database and the parasitics of its
sign-off run, and took 1,372 s, 836 s of it in the detailed route of the
907 changed nets on 14 threads. Its own report reads as follows.

::

   before ch_ready    setup slow worst  -0.673 ns, 139 of 2192 endpoints miss
   before ch_ outputs setup slow worst  -2.481 ns, 179 of 264 endpoints miss
   pins: 27 gfp_ pins moved to the south edge, x 21.96 to 102.20 um, pitch 3.09 um
   placed ch_ready    setup slow worst   0.319 ns,   0 of 2192 endpoints miss
   placed ch_ outputs setup slow worst   0.097 ns,   0 of 264 endpoints miss
   placement: 469 new or resized cells legalized
   detailed route: 215530 violations, 0 unrouted nets, 836 s on 14 threads
   routed gfp_ inputs setup slow worst   0.819 ns,   0 of  27 endpoints miss
   routed ch_ready    setup slow worst   0.267 ns,   0 of 2192 endpoints miss
   routed ch_ outputs setup slow worst  -1.425 ns,  42 of 264 endpoints miss
   routed ch_ outputs hold  fast worst   0.198 ns,   0 of 264 endpoints miss
   PASS 469 changed cells, 0.571 % of the base
   PASS 1394 clock cells and 9 macros alike in master, place and orientation

The change count is 49 added cells (no flip-flop) and 420 resized ones
against 82,121 standard cells of the base, taps, fill and decap aside.
The frozen check counts 361 of the resized cells as moved as well, by
the legalization, and passes on ports, logic, clock tree and outline. The
ECO's sign-off run compared the lock and passed design, size, bench,
coverage, mutants, gate-level simulation, equivalence, RTL, structure,
crossings, frozen, placement, macros, grid, power, IR, parasitics,
corners, the constraint checks and the goals. It left open the classes of
the base's route: routing (37,078 checker markers, 79,122 shorts), antenna
(1,062 nets), DRC (54,339 markers), LVS (1,179 shorts and 78,806 wires
into the SRAMs' met1), electrical (13,201 slew misses at ss_100C_1v60),
clocks (153.91 ps at 35 pins) and slack. The verdict line read
``SIGNOFF OPEN vcat_rx_eco (not signed off): 23 passed; open: routing,
antenna, drc, lvs, slack, clocks, electrical``.

At the ECO budgets, timed on the ECO's layout with its sign-off
parasitics at ss_100C_1v60 (a script of its own, outside the run), the
gfp\_ inputs read +0.515 ns and ch_ready +0.138 ns. The ch\_ outputs miss
by 1.635 ns at 68 endpoints, from u_switch.gfp_held[9] to ch_data[105],
the base's worst output path with its 451 fF net. The repair met the 6.6
ns budget with placement estimates (+0.097 ns), and the route of the
changed nets through the base's congestion took 1.5 ns of it. The other
slack misses are the base's (setup -2.329 ns, the hold misses of section
2).

The ECO runs of s4 and s5 compare as follows.

=============================  ===================  ===================
Figure                         s4                   s5
=============================  ===================  ===================
gfp\_ inputs at ss             +1.425 ns (stage)    +0.515 ns
ch_ready at ss                 +0.347 ns (stage)    +0.138 ns
ch\_ outputs before repair     -0.941 ns, 85        -2.481 ns, 179
ch\_ outputs, ECO stage        -0.213 ns, 2         -1.425 ns, 42
ch\_ outputs, sign-off         -0.316 ns, 6         -1.635 ns, 68
Changed cells                  145 (0.175 %)        469 (0.571 %)
Clock cells and macros         equal (1,313)        equal (1,394)
=============================  ===================  ===================

The base's ch\_ outputs were 1.5 ns worse in s5 than in s4 before the
ECO, on the same netlist, so the ECO started further out and added more
cells.

6  Not checked
==============

Every slack rests on the SRAMs' typical-only Liberty and on a layout with
shorts. The views hold one SPEF, extracted with the platform's single set
of extraction rules, which every corner's timing model reads. The run
g30 read s5's repaired database from a folder of its own, on one thread.
