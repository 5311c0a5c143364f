..
   ===========================================================================
   route_e3.rst   Run record: route, GDS and whole sign-off run of e3
   ===========================================================================

============================================
Route, GDS and whole sign-off run of e3 (s2)
============================================

1  Runs
=======

The repaired e3 database (floorplan_e3.rst) was taken to a GDS with the
route carried on while it overflows: ``make finish ROUTE_OVERFLOW_ALLOWED=1
GROUTE_ITERATIONS=3 DROUTE_END_ITER=1 ROUTE_THREADS=12``, the settings that
``make signoff`` now passes. The stages are listed in the following table.

=====  =====  ==========================================  ========  ==========
Run    Start  Stage                                       Threads   Time
=====  =====  ==========================================  ========  ==========
g3e    11:09  global route, three rip-up rounds           8         216 s
d3e    11:13  fill, detailed route, passes 0 and 1        12        119 min
f3e    13:13  final checks, extraction, timing, GDS       8         6 min
s2     13:36  whole sign-off run, ``--record``            10        4,011 s
=====  =====  ==========================================  ========  ==========

The first try carried on r8's route after 20 rip-up rounds, which raised
its overflow (floorplan_e3.rst), and a second try on r8 with three rounds
was stopped in the router's first pass, at 10 % after 8.5 minutes, when e3
routed with half the overflow. The router was asked to stop after pass 1
and made passes 0 and 1, so DROUTE_END_ITER names the last pass.

2  Detailed route
=================

The router's totals after its two passes:

::

   [INFO DRT-0199]   Number of violations = 538518.
   Viol/Layer        mcon   met1    via   met2   via2   met3   via3   met4
   Cut Spacing        483      0    162      0    318      0    202      0
   Metal Spacing        0  28312      0  19571      0  20010      0   9119
   Short                0 210797    902 128517   1705  89361   1185  27757
   Total wire length = 5936151 um.
   Total number of vias = 839682.

Pass 0 ended with 551,645 violations and pass 1 with 538,518, so a further
pass gains little while the global route overflows. Shorts are 86 % of the
violations, where the router had to lay the wires that the global route
could not fit. Every net has wires. The router's report lists at most
10,000 markers of each type, so the stage's first count (25,074) was too
low; flow/droute.tcl now takes the router's own total.

3  Final database
=================

flow/finish.tcl wrote the database, DEF, netlist, SPEF and GDS:

::

   PASS placement        0 cells not placed
   PASS grid VPWR        check_power_grid
   PASS grid VGND        check_power_grid
   FAIL antenna          1134 nets over the ratio
   slow setup WNS  -1.314 ns TNS    -199.5 ns   hold WNS   0.156 ns TNS      0.0 ns
   fast setup WNS   2.910 ns TNS       0.0 ns   hold WNS  -0.016 ns TNS     -0.0 ns

The antenna repair was skipped with the overflowing route, so 1,134 nets
break the ratio. The slack rests on parasitics extracted from a layout
with shorts, and OpenSTA could not find pins named in 1,000 or more lines
of the SPEF (STA-1652), so it is no measure of the design. 8,885 lines of
electrical.txt report slew, capacitance or fanout misses.

4  Net names of the clock tree
==============================

The first finish of d3e wrote a netlist in which the 1,323 nets of the
clock trees had the names of the cells that drive them. The scan shift
simulation stopped in Icarus (``'clk_pin' has already been declared in
this scope``), the sign-off's equivalence check stopped in Yosys
(``Cannot add cell `\clk_pin' because a signal with the same name was
already created``), and OpenSTA left more than 1,000 pins of the SPEF
unannotated (STA-1652), which had given hold +0.156 ns at the slow corner
and -0.016 ns at the fast one. The first sign-off run was stopped, each of
the 1,323 nets of the routed database was renamed with a suffix _net by a
short script, and flow/finish.tcl and the GDS merge ran again on it. Every
figure below is from that database. flow/cts.tcl and flow/clock_trunk.tcl
now give the nets those names when the tree is built, so a rebuild needs
no renaming. After the renaming the extracted timing read as follows:

::

   slow setup WNS  -1.315 ns TNS    -234.9 ns   hold WNS   0.302 ns TNS      0.0 ns
   fast setup WNS   2.961 ns TNS       0.0 ns   hold WNS  -0.170 ns TNS     -3.6 ns

5  Whole sign-off run
=====================

``signoff run signoff/vcat_rx.toml -j 10 --record`` ran on the final
database, netlist and GDS, with the steps of ``make signoff`` before it:
the insertion and skew script on the tree, the floorplan and scan target
check on the final database, the scan shift simulation of the final
netlist and the four-state reset check. Those steps were run one by one
on the copied build, because the checkout's stage hashes differ from the
separate checkout's. Their results:

==========================  ======================================================
Step                        Result
==========================  ======================================================
clocks                      PASS: clk 3.377 ns, 0.384 ns; ring_clk 1.335 ns, 0.145 ns
targets                     FAIL in the run on two items that misread a routed
                            database (routing layers, chains through clock
                            inverters); PASS on every item after the fix
scan                        PASS: nine chains, 2,056 shift cycles, 114 s
xcheck                      PASS
==========================  ======================================================

The sign-off checks ended as follows.

=============  ======================================================================
Check          Result
=============  ======================================================================
design, size,  pass
bench, lock
coverage,      pass
mutants
gatesim        pass: every run on the synthesized and the final netlist, from three
               random starts and all ones
equiv          pass: the final netlist equals the RTL, with scan_en and scan_mode at 0
rtl,           pass
structure
crossings      pass
placement,     pass
macros, grid
corners,       pass
parasitics
sdc,           pass in both modes
constrained,
exceptions
power          pass (an estimate: the SRAM power is the specification's assumed figure)
ir             pass: 0.28 % worst drop on VPWR and VGND (5.0 mV at 1.80 V)
clocks         fail: clock slew 172.75 ps against 150 ps at 73 of 14,485 sinks at
               tt_025C_1v80; insertion and skew pass
slack          fail: setup -1.727 ns at ss_100C_1v60 (u_aligner.read_valid to a
               group entry's clock gate, 1,177 of 29,378 endpoints); hold -0.087
               ns at ff_n40C_1v95 (17 endpoints) and -0.072 ns at tt_025C_1v80
electrical     fail: 11,610 slew misses at ss_100C_1v60, worst 1.86 ns against 0.75
               ns; 53 capacitance misses; SRAM data pins over their limits at the
               tt and ff corners
antenna        fail: 1,134 nets
routing        fail: 39,313 markers of the router's checker, shorts and spacing
drc            fail: 129,910 markers of 20 rules, most m1.2 (49,850), m1.7
               (28,894) and m2.2 (27,785); the GDS holds every shape and cell
               of the database
lvs            fail: 1,237 shorts (VPWR with VGND among them), and 42,310 and
               203,449 places where a wire touches the inner met1 of the
               context SRAM and of the banks
record         17 figures written to runs/signoff.csv
=============  ======================================================================

Every check that passed had a row in signoff/pending left from the run
without a layout (s1), which the run reported as rows to remove; they are
removed. The misses are listed in signoff/pending with these figures.
The run's own last line:

::

   SIGNOFF FAIL vcat_rx (not signed off): 7 passed; failed: gatesim, equiv, rtl,
   structure, crossings, placement, macros, grid, power, ir, corners, parasitics,
   sdc, constrained, exceptions, record; open: routing, antenna, drc, lvs, slack,
   clocks, electrical; not applicable: frozen, rebuilt, levels, faults

Each "failed" check there failed only on a stale pending row. The run's
power is 162.9 mW at tt_025C_1v80 in the sustained run, 83.2 mW of it in
the SRAMs and 30.2 mW in the clock, against the plan's estimate of about
68 mW. The IR drop of 0.28 % was taken at that power.

6  Not checked
==============

The slack, slew and antenna figures rest on a layout with shorts and on
the SRAMs' typical-only Liberty, so they are no measure of the design and
are estimates. The hand-off views (flow/views.tcl: a timing model for
each corner in its own session, the abstract LEF) were written from the
same database and are therefore of no use to a top yet. No ECO was run.

