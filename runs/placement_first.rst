..
   ===========================================================================
   placement_first.rst   Run record: first full placement (r5p)
   ===========================================================================

=====================================
First full placement (r5p), GROUPS 16
=====================================

1  Run
======

The RTL of 23:58 at GROUPS 16, mapped with the speed script (61,903
cells), was placed with timing-driven global placement at a target
density of 0.6, scan stitching, electrical repair and detailed placement,
on 8 threads. The stage took 56 minutes, most of it in the two
repair_design passes over about 70,000 nets.

::

   setup func ss_100C_1v60  WNS   -3.576 ns  TNS   -1169.66 ns
   hold  func ff_n40C_1v95  WNS    0.117 ns (ideal clocks)
   cells 93317, 961231 um2 with taps, placed utilization 65.65 % of the core less macros
   power grid VPWR: FAILED (PSM-0069)

2  Diagnosis
============

Every one of the worst paths started at the aligner's lookup group
register and ended at an RS-Ack flip-flop of the LCAS sink. The binary
group number fanned out through seven buffer levels (5.0 ns) to the
per-member comparators, and the RS-Ack decision then ran through a
serial reduction over all 64 members (9.5 ns).

::

   u_aligner.lookup_group_held[1]/Q   0.931
   place26860/X (buf_4, fanout 10)     5.000
   _87894_/Y (nor3_4)                 10.595
   u_lcas.rs_ack[12]/D                14.515    slack -3.576 (VIOLATED)

The VPWR failure came from rows at the top of the gap above row N, which
had no strap of their own.

3  Fix
======

The RTL now keeps a one-hot copy of the lookup group for the per-group
selects, and works out the RS-Ack decision for every group in parallel
from the tables, so the changing group's select only picks one bit. The
power grid puts a pair of met4 straps in the middle of each gap. Both
changes are in run r6.

4  Not checked
==============

No timing repair ran in this stage, so the figures are those of the
netlist as placed and buffered. Hold is with ideal clocks.
