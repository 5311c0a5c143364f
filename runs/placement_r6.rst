..
   ===========================================================================
   placement_r6.rst   Run record: placement of the GROUPS 12 RTL (r6)
   ===========================================================================

=====================================
Placement of the GROUPS 12 RTL (r6)
=====================================

1  Run
======

The RTL of commit e860348 (GROUPS 12, the one-hot lookup group and the
parallel RS-Ack decision) was synthesized with the speed script (65,539
cells), floorplanned with a met4 strap pair in the middle of every gap,
and placed as in r5p on 8 threads. The stage took 75 minutes, 56 of them
in timing-driven global placement.

::

   setup func ss_100C_1v60  WNS   -3.706 ns  TNS   -1183.16 ns
   hold  func ff_n40C_1v95  WNS    0.118 ns (ideal clocks)
   cells 99113, 989062 um2 with taps, placed utilization 66.80 % of the core less macros
   power grid VPWR: every cell and macro supply pin reaches the grid
   power grid VGND: every cell and macro supply pin reaches the grid

The following table compares it with the first placement.

=====  ======  ==========  ============  ==========  ===========  ==========
Run    GROUPS  WNS (ns)    TNS (ns)      Hold (ns)   Placed util  Supplies
=====  ======  ==========  ============  ==========  ===========  ==========
r5p    16      -3.576      -1169.7       +0.117      65.65 %      VPWR open
r6     12      -3.706      -1183.2       +0.118      66.80 %      both joined
=====  ======  ==========  ============  ==========  ===========  ==========

2  Diagnosis
============

The RS-Ack paths of r5p are gone. The worst paths now start at a bank's
data pins on the falling edge and end in a channel FIFO's storage, which is
the half-cycle path of the plan: the fourth byte of a burst goes from the
bank through the bank and lane selection into the FIFO entry in the same
half cycle.

::

   u_bank6.u_macro/dout0[8]          6.449   (falling edge at 6.000)
   wire32613/X (9 repeaters)         8.804
   _075872_/X (or4_4, lane select)  11.866
   u_switch.g_channel[1].u_fifo.storage[192]/D
                                    14.840   slack -3.706 (VIOLATED)

A second timing session on the placed database (placement parasitics,
func constraints) counted 582 failing endpoints, grouped by start and end
in the following table.

================================================  =========  ==========
Paths                                             Endpoints  Worst (ns)
================================================  =========  ==========
bank data pins to channel FIFO storage            512        -3.706
bank data pins to the aligner's pack register     24         -2.639
aligner lookup and search registers               24         -3.273
LCAS rank sweep (rank_count, next_rank)           12         -2.105
LCAS table change (current tables, RS-Ack)        10         -0.648
================================================  =========  ==========

The flow's own constraints, which leave scan_en free against the 12 ns
clock so that shift paths get hold repair, add 10 to 17 ns of negative
slack on scan_en to every scan select, because the scan enable net was not
built as a timed tree. In sign-off the shift mode times scan_en against
50 ns with a 20 ns budget.

Bank 6 sits at the north-east corner and the channel FIFOs in the east
strip, so 2.4 ns go in repeaters before the selection starts, and another
2.2 ns after it. The half cycle leaves 5.1 ns after setup and uncertainty
for all of it, so no placement of these cells can meet it: the path needs
a register stage between the bank data and the FIFO, which costs a cycle of
the five-cycle read-to-channel latency, or a selection placed at each bank
pair with the pack register central to the banks and the FIFOs moved next
to it.

3  Result
=========

Placed timing misses the 5 % target (-0.60 ns) by 3.1 ns, so this item
stays open. The fix is an RTL change to the aligner's read pipeline and
the word switch, a further stage in the aligner's member search and the
LCAS rank sweep, and a flow constraint that budgets scan_en as the shift
mode does, with the five-cycle latency either kept through a
central pack register or revised in the plan, which then gets the same
review as the first plan.

4  Not checked
==============

No timing repair ran in this stage. Hold is with ideal clocks. The ring
domain and the shift mode were not timed here.
