..
   ===========================================================================
   synthesis.rst   Run record: mapping script and group count
   ===========================================================================

============================================
Synthesis runs: mapping script, group count
============================================

1  Mapping script
=================

The first synthesis of the full RTL (GROUPS 16, RTL of 23:58) mapped with
the ORFS ``abc_area.script`` gave 86,127 cells. An unplaced timing check of
that netlist at ss_100C_1v60 with the func constraints already missed the
clock on the channel FIFO head registers.

::

   u_switch.g_channel[2].u_fifo.head_data[4]/D   11.36   12.33   -0.97 (VIOLATED)

The same RTL mapped with ``abc_speed.script`` gave far fewer cells for the
same cell area, and met the clock before placement, so flow/synth.tcl uses
it from then on. The following table compares the two netlists.

=====================  ============  ============  ================
Script                 Cells         Cell area     Unplaced clk WNS
=====================  ============  ============  ================
abc_area.script        86,136        0.668 mm2     -0.97 ns
abc_speed.script       61,828        0.677 mm2     +0.87 ns
=====================  ============  ============  ================

2  Group count
==============

A trial synthesis at GROUPS 12 (area script) gave 82,230 cells against
86,127 at GROUPS 16, about 975 cells a group. The per-member LCAS tables
(about 4,900 flip-flops), the bank write buffers (2,624), the channel
FIFOs (2,048) and the register bank's status multiplexers dominate, so no
group count within 12 to 24 comes near the planned 36,000 cells. GROUPS is
12, the value nearest it. The cell count above the estimate stays open.

=====================  ======  ============  ============
Run                    GROUPS  Cells         Flip-flops
=====================  ======  ============  ============
r4 (area script)       16      86,127        14,112
g12 (area script)      12      82,230        --
r6 (speed script)      12      65,539        --
=====================  ======  ============  ============

Not checked here: the flip-flop count of g12 and r6 was not recorded.
