..
   ===========================================================================
   route_h.rst   Run record: routing demand of commit 18b982f
   ===========================================================================

==========================================
Routing demand of commit 18b982f (h runs)
==========================================

1  Cause
========

The RTL fixes after o1 (commits 3aa2776, 9671bb8 and 43511fa) had not been
through a bounded route. Run h0 takes commit 18b982f through placement, the
planned tree, repair at both corners and the bounded route (three rip-up
rounds), as ``make route_trial`` runs them, on 4 threads. It leaves 68,536
overflow at 72.55 % of the derated met1 to met4 capacity, against 57,916 at
68.6 % in o1 (runs/route_o1.rst). The netlist grew from 62,832 to 64,956
cells with the fixes.

::

   met1            351083        269208           76.68%            10 /  2 / 23922
   met2            355401        283551           79.78%             2 / 10 / 25671
   met3            269458        190045           70.53%            10 /  1 / 10763
   met4            165999         85692           51.62%             1 /  5 /  8180
   Total          1141941        828496           72.55%            23 / 18 / 68536

flow/wire_report.py now also counts, at cuts every 200 um along each
channel, the nets whose pins lie on both sides of the cut, and gives the
channel's horizontal tracks on met1 and met3 beside them. In h0 the count
reaches 733 nets in channel B against 934 tracks, of which the router keeps
747 after the 0.2 adjustment, before any net local to the cut is counted.
Channel B therefore runs short of horizontal tracks from its through nets
alone. At x = 1,800 um, 652 of the 752 nets are internal to the LCAS sink
(trial cg below), whose tables fill the opening and channel B east of it.

The congestion maps of s3 (runs/congestion_s3.png) and of trial cgp show
the overflow at the two upper corners of the opening and in channel A
beside the context SRAM, and the bounded routes leave about 15,000 tiles of
zero capacity over the macros where wires were left after three rounds. Global routing blocks the whole area of every SRAM on met1 to
met4.

2  Runs
=======

Each trial changed one thing against h0 and was judged by the bounded route
of its placed database (no tree or repair), which runs in three minutes.
Trials cg, cgp, cge and cgf start from a netlist synthesized with clock
gating (section 3). The last column gives the largest count of through
nets at a cut of channel B. The runs compare as follows.

===  =================================================  =======  ========  =============
Run  Change against h0                                  Demand   Overflow  Channel B cut
===  =================================================  =======  ========  =============
h0   none (commit 18b982f)                              70.45 %  59,753    733
d70  placement density 0.70 in place of 0.60            63.87 %  59,377    812
hm   middle row 27.6 um lower, channels 183 and 240 um  69.71 %  58,926    810
hc   context SRAM beside bank 3, opening further west   75.21 %  94,438    1,001
hy   SRAM met4 blockages cut to the shapes of the GDS   70.53 %  60,198    733
cg   clock gates from synthesis                         60.63 %  53,486    752
cgp  cg, lcas\_ pins over the row N east gap            57.63 %  49,346    835
cge  cgp, middle row centred, openings at both ends     67.39 %  106,317   950
cgf  cg, LCAS sink fenced to the opening's columns      stopped  --        --
===  =================================================  =======  ========  =============

After the tree and repair, as ``make route_trial`` runs them:

======  =====================================  =========  ==========  ===================
Run     Change against h0                      Demand     Overflow    Setup / hold (ns)
======  =====================================  =========  ==========  ===================
h0      none                                   72.55 %    68,536      -0.063 / +0.096
d70     placement density 0.70                 66.00 %    68,478      -0.033 / +0.101
cg3     clock gates, copied to the leaves      64.18 %    67,415      -0.462 / +0.091
======  =====================================  =========  ==========  ===================

- d70 packs the cells closer and ends with the same overflow after repair.
- hm gives channel B the taller channel, which its through nets need, and
  gains 1.4 %. e2 of the first pass found the same (runs/index.rst).
- hc and cge move the opening or split it. The LCAS sink then spreads
  along the channels, and channel B's through nets rise to 950 and 1,001.
  The single opening beside the LCAS tables stays.
- cgf fenced the LCAS sink's cells (16,499, chosen from its registers by
  their nets) to the columns of the opening, 800 um wide over both
  channels. Placed setup fell from -0.166 to -2.823 ns (-0.617 ns after
  repair), because the fence cut the sink from the aligner's searches, and
  detailed placement had not finished after 17 minutes. It was stopped.
- cgp moves the 76 lcas\_ pins from the north-east corner to the row N gap
  between banks 5 and 6. The overflow falls by 8 %, although 76 pins need
  more tracks than the 27.6 um gap holds and channel B's largest cut count
  rises from 752 to 835. It is not taken alone.

3  Clock gates from synthesis (cg, cg3)
=======================================

In h0's netlist, 5,835 registers hold their value through a multiplexer,
under 409 enables. The write buffers' entries alone hold 2,624 of them
under 64 enables.
Yosys's clockgate, run ahead of dfflibmap with sky130_fd_sc_hd__sdlclkp_4
and at least eight registers an enable, took the netlist from 64,956 to
47,767 cells and the starting utilization from 49.18 to 43.14 %, with 518
gates (100 of them behind the RTL's own gates). The demand of the placed
database fell by ten points, the overflow by 10 %, and after the tree and
repair by 2 % only.

The planned tree treats a gate whose registers spread over more than one
tap as spread, and 202 of 411 gates were. The trial tree of cg3 copied every
gate once for each leaf-sized group of its registers and put each copy in a
leaf's place under a tap, with the gates behind RTL gates moved to the root
through an AND of both enables. It built 1,721 copies, and the clock report
failed:

::

   INFO clk       14536 sinks  earliest 3.440 ns at u_lcas.current_code\[51\]$_DFFE_PN0P_/CLK
   INFO clk                    latest   4.215 ns at u_extractor.history_valid\[63\]$_DFFE_PN0P_/CLK
   FAIL insertion_delay clk      4.215 ns, limit 3.500 ns
   FAIL skew clk                 0.775 ns, limit 0.600 ns

A copy driving 16 registers takes 0.66 ns at ss_100C_1v60, against about
0.35 ns for a clkbuf_16 leaf, and the tap pads of the planned tree then
delay every other tap to match. Copies of at most 8 or 4 registers made
the tree wider above them and read 4.477 and 4.668 ns, and the trunk of
section 5 with copies of 16 read 4.619 ns and 1.237 ns of skew. Clock gating from synthesis is therefore
not taken into the flow. It would need copies that drive fewer registers
or a shallower tree above them.

4  Routing over the SRAMs
=========================

The SRAM LEF blocks met1 to met4 over 97 to 99.5 % of each macro. Its GDS
was measured with klayout: met3 covers 5.2 % of the 512x32 macro and met4
2.4 %, mostly the supply rings, the pin stubs of port 0 and small pads
(0.84 % of the area inside the rings). Trial hy replaced the met4 blockage
of both masters by the merged met4 shapes of the GDS, grown by the met4
spacing, as routing obstructions of the block. The global router's met4
capacity did not change (225,648 tracks against 225,637), because it
blocks each macro's whole area on every layer up to that of its pins and
supply rings (met4). The change was not taken. It would also route signals
over the bit cell arrays, which the kit's abstract rules out and whose
effect on the macros' read margin is not characterized.

The global router's alternative engine (``global_route -use_cugr``) was
run once on h0's placed database. It reported overflow on 55,952 nets and
was not followed further.

5  Clock trunk trials
=====================

The planned tree of h0 meets the insertion limit by 17 ps, and that of h1
(commit 70aca6e, with the RTL changes of this record's day) by 1 ps. The
latest path runs through the port (0.473 ns, with the port's driver), the
pin buffer (0.592 ns) and a spine that drives three ribs over 0.634 pF
(0.550 ns, 0.677 ns slew). Trials on the placements of h0 and h1 changed
the trunk's group sizes in flow/clock_trunk.tcl:

=====  ==================================  ==========  ========  =======================  ==========
Run    Trunk                               Insertion   Skew      Setup / hold, repaired   Overflow
=====  ==================================  ==========  ========  =======================  ==========
h0     spines of 3 ribs, ribs of 800 um    3.483 ns    0.376 ns  -0.063 / +0.096 ns       68,536
--     h0, ribs of 600 um                  3.544 ns    0.378 ns  --                       --
--     h0, spines of 2 ribs                3.344 ns    0.369 ns  --                       --
ct2    h0, spines of 2, ribs of 600 um     3.336 ns    0.351 ns  -0.134 / +0.098 ns       68,755
h1     spines of 3 ribs, ribs of 800 um    3.499 ns    0.377 ns  -0.000 / +0.100 ns       66,285
ct3    h1, spines of 2, ribs of 600 um     3.303 ns    0.422 ns  +0.009 / +0.096 ns       66,634
=====  ==================================  ==========  ========  =======================  ==========

Spines of two ribs give about 0.2 ns of margin, and shorter ribs answer
the clock slew that s3 missed at tt_025C_1v80 on its longest ribs. On h1
the repaired slack is the same, so the flow now builds spines of two ribs
and ribs of at most 600 um. The clock slew can only be judged on a routed
layout, and no whole run has used this trunk yet.

6  Not checked
==============

No detailed route was made of any h run. Clock-tree and timing figures
before the tree rest on ideal clocks, and every slack through the SRAMs
rests on their typical-only Liberty (estimates). The trials ran from copies
of the working tree with each change applied, and none of their changes
except the cut count of flow/wire_report.py is committed.
