..
   ===========================================================================
   signoff_s8.rst   Run record: whole run s8 on commit ac65122
   ===========================================================================

==========================================
Whole run s8 (commit ac65122)
==========================================

1  Run
======

s8 is ``make signoff THREADS=14 SIGNOFF_ARGS=--record`` in a clean clone
of commit ac65122 (leaf drivers beside the macros, runs/clock_slew.rst),
with an empty build folder and the locked limits beside the clone. It
started at 11:38 UTC and ended at 13:05 UTC on 2026-12-22 (87 min 38 s;
this machine ran the flow stages about three times faster than s6's).

===========  ==========  ==================================================
Stage        Time        Result
===========  ==========  ==================================================
synth        1 min       55,551 cells, 650,165 um2
floorplan    0 min       starting utilization 45.78 %
place        4 min       setup WNS -0.338 ns, 54.9 % placed
cts          0 min       386 leaves, 117 taps, 21 ribs, 11 spines
repair       4 min       setup WNS -0.293 ns (slow), hold +0.087 ns (fast)
groute       1 min       31,768 overflow after three rounds, 0 diodes
droute       11 min      196,163 violations after one pass
finish       2 min       setup WNS -1.616 ns (slow), hold -0.162 ns (fast)
views        1 min       timing models, LEF, netlist, SPEF, GDS, SDC
clocks       0 min       clock report passes
targets      0 min       floorplan and scan targets pass
scan shift   1 min       nine chains pass on the final netlist
xcheck       0 s         four-state reset check passes
signoff      22 min      SIGNOFF OPEN, 23 passed, see section 2
eco          9 min       545 changed cells, 961 nets rerouted
eco_count    0 min       0.742 % of the base
clock_cells  0 min       1,988 clock cells and 9 macros equal
eco_signoff  26 min      SIGNOFF OPEN, 24 passed, see section 3
===========  ==========  ==================================================

Every flow figure up to finish equals trial lf's (runs/clock_slew.rst),
so the committed script builds the same tree as the trial.

2  Base
=======

``SIGNOFF OPEN vcat_rx (not signed off): 23 passed; open: routing,
antenna, drc, lvs, slack, electrical``. Clock slew at tt_025C_1v80
143.62 ps (s7 148.54 ps), clk insertion 3.407 ns at ss. Routing 36,303
checker markers and 63,081 shorts; antenna 980 nets; DRC 38,882 markers;
LVS 1,303 shorts and 73,533 wires into SRAM met1; setup -1.900 ns at
1,056 endpoints (u_aligner.lookup_select[1] to issue_slot[0]), ch\_
outputs -0.927 ns at 10 of 358; hold -0.058 ns at ff_n40C_1v95 (114
endpoints in func, 117 in shift), -0.021 ns at tt (5), shift at tt
-0.057 ns (8, scan_en to cfg_member_group scan enables); 11,612 slew and
60 capacitance misses at ss_100C_1v60. Power 114.6 mW, IR 0.42 %.

3  ECO revision
===============

``SIGNOFF OPEN vcat_rx_eco (not signed off): 24 passed; open: routing,
antenna, drc, lvs, slack, electrical``, the frozen check passing. 545
changed cells (105 added, 440 resized, 0.742 % of the base), 1,988 clock
cells and 9 macros equal. ch\_ outputs -0.877 ns at 52 of 358 against
6.6 ns (s7 -0.737 ns at 61), from u_switch.arrive_stream[3] to
ch_data[34]. Routing 37,040 markers and 68,296 shorts, antenna 951, DRC
41,682, LVS 1,230 shorts and 81,425 SRAM wires.
