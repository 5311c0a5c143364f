..
   ===========================================================================
   clock_slew.rst   Run record: leaf drivers beside the macros (lf)
   ===========================================================================

==========================================
Leaf drivers beside the macros (lf)
==========================================

1  Cause
========

The clock slew at tt_025C_1v80 passes in s7 by 1.5 ps (148.54 ps against
150 ps), and the layout of trial scr failed it (155.43 ps at 20 pins,
runs/scan_enable_hold.rst). Both worst pins sit on a leaf whose driver is
far from its sinks. flow/clock_trunk.tcl puts each buffer at the centre
of its loads, and a centre that falls on a macro was moved to the centre
line of the nearer channel. For a leaf whose sinks surround a corner of
the context SRAM, that line lies 150 to 300 um away.

=========  =================  ============================  ================
Layout     Leaf               Sinks (um)                    Driver at (um)
=========  =================  ============================  ================
s6 (s7)    clock_leaf_242     16, x 970-1,091, y 915-1,054  1,029.5, 1,222.7
scr        clock_leaf_167     16, x 522-676, y 972-1,067    597.6, 1,222.7
=========  =================  ============================  ================

clock_leaf_242 carries s7's worst pin (u_lcas.current_sq[351]) and spans
428 um of half-perimeter, the longest leaf of the tree; clock_leaf_167
carries scr's (u_aligner.g_bank[4].u_buffer.fill[3]). The context SRAM's
north edge is at y 1,043 um, so both drivers could have stood beside
their sinks.

2  Fix
======

off_macros in flow/clock_trunk.tcl now moves a point on a macro 10 um
outside the macro's nearest edge, and to the nearer channel's centre line
only where that spot lies on another macro or outside the core. It serves
every level of the tree and the gates placed at the centre of their
leaves.

3  Trial (lf)
=============

Trial lf ran the committed flow with the fix from s6's placement (the
place stage kept by its key) through the tree, repair, the global route
(three rounds, carried on), one detailed-route pass and finish on 14
threads, and then the timing group of the sign-off (`signoff run --only
timing`).

=================================  ===================  ===================
Figure                             s7 (committed tree)  lf (fix)
=================================  ===================  ===================
Leaves over 250 um half-perimeter  23                   19
Longest leaf                       428 um               295 um
Setup after repair (slow)          -0.193 ns (s6)       -0.293 ns
Hold after repair (fast)           +0.087 ns (s6)       +0.087 ns
Global-route overflow              31,073 (s6)          31,768
Setup at global route              -1.054 ns (s6)       -0.977 ns
Hold at global route               -0.126 ns (s6)       -0.067 ns
Sign-off clocks items              16 of 16, 148.54 ps  16 of 16
Sign-off setup (func)              -2.052 ns at 1,438   -1.900 ns at 1,056
Sign-off ch\_ outputs              -1.223 ns at 9       -0.927 ns at 10
Sign-off hold at ff (func)         -0.080 ns at 50      -0.058 ns at 114
Sign-off hold at tt (func)         -0.070 ns            -0.021 ns at 5
Slew misses at ss                  11,807               11,612
Capacitance misses                 55                   60
=================================  ===================  ===================

The trial's figures come from the sign-off's timing group on trial lf's
layout (`signoff run --only timing`); s6 and s7 ran the same flow and
sign-off without the fix, on the same placement. Trial lf's copy of the
script was not kept; the committed form of the fix was written again to
the rule of section 2, so whole run s8 (section 4) measures the committed
script, and its figures, not lf's, stand in the README.

The hold misses at ff rise in number (50 to 114) while the worst of them
improves by 22 ps: with the leaf drivers beside their sinks the leaves'
arrivals moved, and hold repair ran on placement parasitics with the same
0.1 ns margin as before. Trial lf's shift-mode hold at tt missed by
0.057 ns at 8 endpoints (scan_en into the member-group register's scan
enable).

4  Whole run s8
===============

Whole run s8 (make signoff on commit ac65122, runs/signoff_s8.rst) built
every flow stage from an empty folder with the committed fix, and its
figures up to the finished layout equal lf's to the unit (repair -0.293
/ +0.087 ns, 31,768 overflow, 196,163 violations, finish -1.616 ns). The
clock slew at tt reads 143.62 ps (s7 148.54 ps) and the clocks check
passes; the timing figures of the table repeat in s8's sign-off. The fix
is taken.
