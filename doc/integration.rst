..
   ===========================================================================
   integration.rst   Notes for placing vcat_rx in the chip
   ===========================================================================

===========================
vcat_rx integration notes
===========================


1  Block and views
==================

vcat_rx is delivered as one hardened block, with no hardened partition
inside, in sky130hd with its nine SRAM macros. It is delivered in two
revisions. The base revision is signed off to the budgets of the present
top-level floorplan. The ECO revision is a timing ECO of the routed base
for the floorplan revision that moves the GFP inputs to the south edge and
the deframers farther out. Its RTL is the same, and the two are proven
equivalent. The chip uses the revision that matches the floorplan it
adopts.

The views of each revision are listed in the following table. ``make
views`` writes the base's into build/flow/views and ``make eco_views`` the
ECO revision's into build/eco/views, both from the same script, and
``make signoff`` builds both.

============  ==================================================================
View          Contents
============  ==================================================================
GDS           full layout, macros included
LEF           outline, pins, met1 to met4 obstruction, met5 power straps
Liberty       timing model at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, one
              corner a file, each written in a session of its own
Netlist       final Verilog netlist with scan inserted
SPEF          parasitics of the kit's extraction rules for each corner (maximum
              RC at ss, nominal at tt, minimum at ff, the rules that sign-off
              reads), one file a corner
SDC           constraints of the func mode and of the shift mode
============  ==================================================================

The slow corner is ss at 1.60 V and 100 C, with 5% OCV. The SRAMs have
typical-corner Liberty only, so every figure at the SRAM pins, and the
macro part of the block's Liberty, is an estimate. Each timing model holds
the block's arcs from its ports to its port registers and from them to its
ports, with the propagated clock tree, the constraints of the func mode
(the ECO revision's own for its views) and the parasitics of its corner. It is written with no driving cell on the inputs,
so its tables take the input slew that the top gives. The shift mode has no
model: the top times scan from the netlist and SPEF.


2  Port budgets
===============

A budget is the external delay that the chip may use, counted from the
mean clock arrival at the block's port registers. The block takes the rest
of the period. The budgets of the func mode are listed in the following
table.

===============================  =====  =========  ========  ========  ========
Ports                            Dir    Clock      Base      ECO       Period
===============================  =====  =========  ========  ========  ========
mbr\_ (all)                      in     clk        5.4 ns    5.4 ns    12.0 ns
gfp_valid, gfp_data              in     clk        4.8 ns    6.0 ns    12.0 ns
ch_valid, ch_data                out    clk        5.4 ns    6.6 ns    12.0 ns
ch_ready                         in     clk        5.4 ns    6.6 ns    12.0 ns
lcas_mst, lcas_rs_ack            out    clk        4.8 ns    4.8 ns    12.0 ns
ring_in_valid, ring_in_data      in     ring_clk   20 ns     20 ns     50.0 ns
ring_out_valid, ring_out_data    out    ring_clk   20 ns     20 ns     50.0 ns
every other port                 both   any        4.8 ns    4.8 ns    any
===============================  =====  =========  ========  ========  ========

In the shift mode both clocks run at 50.0 ns, and every port has a 20 ns
budget. The uncertainty is 360 ps for setup and 50 ps for hold in both
modes. The block's port registers sit within the sign-off skew window of
the mean clock arrival, so the chip may time each port against the mean
arrival that the Liberty gives. ch_data is the one output that passes
logic after its registers: the channel's source select and the FIFO's
empty bypass follow the aligner's pack register, a held GFP word or the
FIFO head, so the ECO's larger ch\_ budget leaves the block less time on
this path than on the others.


3  Pins
=======

The pin sides and the order along each edge are listed in the following
table, as flow/pins.tcl places them. On the west and east edges a bus runs
from its highest bit at the north end, and on the north edge from bit 0 at
the west end. The ECO revision moves only the gfp\_ pins, in the same order.

========================  ======================  ==================================================
Edge and part             Direction of order      Pins, in order
========================  ======================  ==================================================
west, lower end channel   north to south          mbr_valid, mbr_mframe, mbr_member[5:0], mbr_frame,
                                                  mbr_data[7:0]
west, lower end (base)    north to south          gfp_valid[2:0], gfp_data[23:0]
south, west end (ECO)     west to east            the same as the base, in the same order
east, beside channels     north to south          for c = 0 to 7: ch_valid[c], ch_ready[c],
                                                  ch_data[32c+31:32c]
north, row N east gap     west to east            ring_clk, ring_rst_n, ring_in_data[0:7],
                                                  ring_in_valid, ring_out_data[0:7], ring_out_valid,
                                                  scan_en, scan_in[0:8], scan_mode, scan_out[0:8]
north, row N west gap     west to east            clk, rst_n
north, east end           west to east            lcas_mst[0:63], lcas_rs_ack[0:11]
========================  ======================  ==================================================

Banks 7 and 3 stand upright at the west and east edges of the middle macro
row, so the mbr\_ pins enter at the end channel below bank 7, channels 0
to 3 are spread over the east edge north of bank 3 and channels 4 to 7 over
the edge south of it. Pin layers and exact positions are those of the LEF.


4  Power
========

The block's power pins are the VPWR and VGND straps on met5 that cross its
three macro rows. They lie at the pitch and offset of the chip's met5 grid,
taken as the grid of the kit's sky130hd platform (straps 1.6 um wide at a
27.2 um pitch and a 13.6 um offset). A top with another met5 grid must be
agreed before the block's grid is built. The block must be placed with its
origin on that pitch, so that the top's straps land on the block's. The
middle band of straps spans the height of the upright banks 7 and 3
(683.1 um), so the block has no met5 only over its two end channels (75.6
um below the middle row and 81.0 um above it), where the top's straps may
pass. Over the macro rows, including the strips of rows N and S and the
opening of the middle row, the block's met5 straps are its supply pins. No signal of the block uses met5.

The block's static IR budget is 3% of the supply on each rail, 48 mV at
1.60 V, measured from its met5 straps. Because the drops of the two levels
add, the top's own drop to those straps must fit in the rest of the chip's
budget. A chip budget of N% therefore leaves N - 3% for the top's grid at
the block. The plan gave about 68 mW, 43 mW of it for the macros (5 mW for
each 512x32 and 3 mW for the 256x32 macro) and 25 mW for logic. The
sustained workload of the testbench draws 114.8 mW at tt_025C_1v80 on the
routed layout of releases 1.2 and 1.3 (runs s6 and s7): 64.8 mW in the
SRAMs, 19.5 mW in the clock tree cells and 30.6 mW in the other logic, an
estimate on a layout whose route still has shorts. The block's own static
drop on that layout is 0.42 % (7.5 mV), worst at the upright banks 3 and 7.


5  Clocks and resets
====================

clk is 83.33 MHz (12.0 ns) and enters over the gap between banks 4 and 5 on
the north edge.
ring_clk is 20 MHz (50.0 ns), asynchronous to clk, and enters over the
gap between banks 5 and 6 on the north edge. The block's clock tree has an insertion delay under
3.5 ns and a skew under 0.6 ns over all its sinks. The top balances its own
tree against the insertion delay that the clock report of the whole run
measures on the routed database, with its extracted slow-corner parasitics
and the derates of the constraints.

rst_n and ring_rst_n are asynchronous, active low, and may be asserted at
any time. rst_n must be held low for at least three clk cycles (36 ns) and
ring_rst_n for at least three ring_clk cycles (150 ns). Each is released through a two-stage synchronizer inside the
block, and each domain may be reset alone while the other runs. While
scan_mode is 1 the synchronizers are bypassed, so the chip's test
controller must hold both resets high during shift and drive them only as
the test intends.


6  Scan
=======

The block has nine scan chains. Chains 0 to 7 hold the clk domain and
chain 8 the ring_clk domain, reached through scan_in[k] and scan_out[k].
No chain changes clock, so the block has no lockup latch. The top must add
one wherever it joins a block chain to a chain of another clock. Chain
lengths are those of the scan insertion, recorded with the runs.

scan_en drives the scan enables and the test enables of every clock gate,
and has a 20 ns budget in the shift mode. scan_mode is held at 1 in shift
and at 0 in the func mode, together with scan_en.


7  Register ring
================

The block is one node of the chip's daisy-chained register ring on
ring_clk. ring_in_valid and ring_in_data come from the previous node and
ring_out_valid and ring_out_data go to the next. The ring master reaches
vcat_rx with a hop count equal to the number of nodes that lie before it on
the ring, because each node decrements the hop count of a frame that is not
its own. The node stores a whole frame and sends it on, or its answer,
starting one to 16 ring_clk cycles after the frame's eighth byte, so each
ring access pays that latency at this node. The master sends one frame at
a time. The frame format and the register map are given in the interface
document, sections 9 and 10.
