..
   ===========================================================================
   macro_drc.rst   Run record: the kit's rules inside the SRAMs (md0, md1)
   ===========================================================================

==================================================
The kit's rules inside the SRAMs (b22, md0, md1)
==================================================

1  Why
======

The sign-off DRC takes the kit's SRAMs as black boxes. A router wire or
via drawn inside one, over the macro's own metal, shows there only as a
short, while the kit's sky130A_mr.drc run on the GDS with the macros'
layouts finds broken via rules (via.1a, via3.1: a via that is not a
rectangle) where a router via overlaps one of the macro's own vias.
scripts/macro_drc.py (``make macro_drc``, ``make eco_macro_drc``) cuts
each SRAM's area, with 2 um around it, out of the GDS with everything
that lies over it, counts pin (datatype 16) and fill (28) shapes as metal,
runs the deck's back-end rules on met1 to met5 and their vias, runs the
same rules on the macro alone, and fails on every marker inside the
macro's outline that the macro alone does not have.

2  Runs
=======

All three ran on 2026-12-25 (UTC) in a clean clone of commit 4729096
(release 2.2's tree).

- b22 (20:17): the flow from synthesis to the GDS on 14 threads with the
  whole run's route settings (three global-route rounds with the overflow
  carried on, one detailed-route pass). Its figures equal s21's: 55,754
  cells, 13,576 overflow, 136,389 violations after the pass, 979 nets
  over the antenna ratio, setup -4.502 ns at ss in the finish stage's
  report.
- md0 (20:49): the check on a GDS streamed from the floorplan database
  (macros, taps, power grid, no signal wire), 6 deck runs side by side on
  one thread each, about 4 minutes. It passed: 0 new markers in all nine
  SRAMs.
- md1 (20:53): the check on b22's final GDS, 4 deck runs side by side,
  about 8 minutes. It failed with 5,165 new markers inside the SRAMs.

Before the check was written, a flat count of the merged cuts of each via
layer in b22's GDS found 3 via, 6 via2 and 4 via3 shapes that are not
rectangles, none in the floorplan's GDS. The via and via3 ones lie inside
banks 7, 1 and 0 at the places where a router via overlaps one of the
macro's vias (for example a via3 at x 206.31 to 206.64 um in bank 0, the
macro's own cut being 206.31 to 206.51 um); the via2 ones lie in the
core, where two router vias overlap.

3  Result of md1
================

Markers that the macro alone does not have, by SRAM (instances numbered
from the south-west in this run, named here from the DEF):

===========  ======  ====================================================
SRAM         New     Rules with most markers, and the via rules
===========  ======  ====================================================
bank 7       541     m3.2 165, m1.2 121, m2.2 110, via.1a 2
bank 0       1,713   m1.2 1,297, m1.7 138, m2.2 107, via3.1 2
bank 4       9       m3.2 5, m1.2 2, via2.1a_b 2
context      2,326   m2.2 1,707, m1.2 324, m3.2 102, via3.1 2
bank 1       457     m1.2 326, m3.2 36, m1.7 34, via.1a 1
bank 5       20      m3.2 6, m4.2 6, m2.2 5
bank 2       0       --
bank 6       3       m4.2 2, m3.2 1
bank 3       96      m4.2 50, m3.2 35, m4.1 6, via2.1a_b 2
===========  ======  ====================================================

By rule: m1.2 2,074, m2.2 1,950, m3.2 436, m4.2 232, m1.7 194, m2.7 74,
via2.2 48, m3.7 44, via3.2 32, via.2 27, m4.1 12, via2.1a_b 8, via3.1_a
8, via.1a_a 6, via3.1 4, m4.7 4, via.1a 3, m1.1 2, m2.1 2, via2.1a_a 2,
via3.1_b 2, via2.1a 1.

The SRAMs with most markers are those over which the global route
overflows (banks 0, 7 and 1 and the context SRAM, runs/signoff_s21.rst):
the detailed router's single pass follows guides across the macros'
obstructions. The faults go with the route's overflow and stay open with
it (signoff/pending, rows macro_drc and eco_macro_drc).

4  Checks of the check
======================

tests/test_macro_drc.py draws a 20 um macro and runs the script on it:
a met1 wire clear of the macro passes; a via half over the macro's via
fails with via.1a; a met2 pin shape 0.05 um from the macro's met2 fails
with a met2 spacing rule; a missing top cell cannot run (exit 2); and a
DEF names the macro by its instance.
