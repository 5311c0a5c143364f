..
   ===========================================================================
   global_route_trial.rst   Run record: trial global route (g1)
   ===========================================================================

============================
Trial global route (g1)
============================

1  Run
======

A trial global route ran on the placement of r3b (RTL of 23:00, GROUPS 16,
area mapping, about 96,000 cells with taps, 65.46 % placed utilization),
with signals on met1 to met4. It took 1 hour 36 minutes and finished with
congestion.

::

   [WARNING GRT-0115] Global routing finished with congestion.
   setup func ss_100C_1v60  WNS  -11.644 ns  TNS  -5381.6 ns

2  Diagnosis
============

The congestion report stops at 10,000 tiles a direction, so its figures are
lower bounds: at least 106,476 of overflow and 20,000 congested tiles.
14,209 of those tiles lie over the SRAMs, where met1 to met4 have no
capacity, so the router pushed wires across the macro rows outside the 20
um gaps. The slack collapses with those detours. The channel mouths and
the gaps are where the bank data and control buses must cross the rows.

3  Result
=========

R7 and R9 of the review stay open. The east strip itself was not the first
limit: the crossings of the macro rows were. The next floorplan must carry
the bank buses through wider gaps or route them along the channels to a
central selection, and global routing is judged again on the fixed RTL.

4  Not checked
==============

This run used an RTL older than r6 and the area mapping, so its cell count
and slack are not those of the current design. Antennas and detailed
routing were not run.
