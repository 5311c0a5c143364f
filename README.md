# vcat_rx

vcat_rx is the receive half of a VC-12 virtual-concatenation path for two
STM-1 line ports, in sky130hd at 83.33 MHz with nine SRAM macros of the kit.
It takes up to 64 VC-12 members as one tagged byte stream, decodes the K4
overhead of each, writes their payload into eight delay banks that absorb
750 us of differential delay, realigns the members of each group and reads
them in sequence order. An LCAS sink adds and removes members hitlessly, and
a word switch places the groups and three VC-3 GFP streams onto eight 32-bit
valid/ready channels. Configuration is reached over a daisy-chained register
ring on its own 20 MHz clock.

![Routed layout of run s15, standard cells by unit](runs/layout_units_s15.png)

The picture shows the routed base of release 1.8, made in run s15, with
its standard cells coloured by unit: LCAS sink red, aligner and write
buffers blue, register ring and bank green, word switch and channel FIFOs
orange, overhead extractor purple, SRAMs grey. The north-west corner
beside bank 4 and eight rows in front of every SRAM pin edge are left for
wires.

The specification is doc/specification.rst, the port and register datasheet
doc/interface.rst, the integration notes doc/integration.rst and the review
findings doc/design_review.rst.

## Status

vcat_rx is **not signed off**, in either revision. Release 1.8 is commit
643c235. `make signoff` ran both configurations end to end on it, in a
clean clone with an empty build folder on 14 threads with the locked
limits compared (whole run s15, 09:10 to 10:36 UTC on 2026-12-23,
runs/signoff_s15.rst), and read SIGNOFF OPEN for the base (23 passed) and
for the ECO revision (24 passed), with routing, antenna, DRC,
LVS, slack and electrical open. Every figure of this section, of the
picture, of the tables below and of signoff/pending comes from s15 unless
it names another run. Whole run s14 on commit 866a9d3, with the same RTL
and the earlier extraction, gave the same base figures at every stage up
to the detailed route and in the base's sign-off run. Releases 1.7
(67e7a22, runs/signoff_s13.rst), 1.6 (7b148b2), 1.5 (1658f6b), 1.4
(ac65122), 1.3 (a3f3576), 1.2 (e2bc0e9), 1.1 (cc06a4a) and 1.0 (ce4a0ba)
are recorded in runs/. The commits after 643c235 add the run's record,
its pictures and figures, and renew the pending rows; they change no
flow script or RTL.

Release 1.8 sends two flags of each member's next rank (rank 0, rank 1)
from the LCAS sink to the aligner in place of the six-bit rank: a cursor
reads the next table only when it has just entered a multiframe, and
every cursor write that marks a table change pending also sets rank 0,
which an assertion in the aligner holds in every simulation and which
fails 5 of the bench's 16 items on a deliberately wrong cursor
(specification sections 3.3 and 3.4, design review section 10). The
read order and the hitless table change keep every cycle. The netlist
lost 1,462 cells, the bounded route's overflow fell from 14,955 to 12,917
in trials t0 and ta (runs/overflow_drivers.rst section 5), and the whole
run's from 14,926 (s13) to 12,605. Three further exact
changes on top of it (the current table behind clock gates, each
member's copy of its group's bits, one shared CRC incrementer) each
raised the overflow (15,009 to 19,002) and were not taken. The release
also extracts each corner with the kit's rules that sign-off reads, in
the finish stage, the ECO and the hand-off views, which until now all
took one nominal file: the finish stage's slow setup now reads -2.627 ns
against sign-off's -2.628 ns (s13: -2.316 against -2.734), and the
timing models of each corner come from that corner's SPEF. The ECO
revision gets its own hand-off views (`make eco_views`).

The base reads SIGNOFF OPEN: 23 checks passed, the clocks check among
them (clock pin slew at tt 143.5 ps, none of 14,618 pins over), and
routing, antenna, DRC, LVS, slack and electrical stay open, each with its
row in signoff/pending. Against s13 the router's violations after one
pass fell from 148,061 to 132,651, the shorts from 51,546 to 46,161 and
the failing setup endpoints from 2,845 to 1,472, while the checker's
markers stayed at 37,000, the DRC markers at 21,400 and the wires into
the SRAMs' met1 rose from 15,295 to 17,758, so the layout is no nearer to
clean. On that layout setup reads -2.628 ns (from u_extractor.s2_member[0]
to u_gather.line_data[8]), the ch\_ outputs miss the base budget by
0.822 ns at 15 of 358, 435 pins miss their capacitance limit at ss, and
hold at ff reads -0.069 ns at 64 endpoints, from the LCAS sink's word
registers, behind their word clock gates, to its snapshot, behind a
publish gate.

The ECO revision reads SIGNOFF OPEN with 24 checks passed, the frozen
check among them, and the same six open classes: 755 changed cells
(1.172 %), clock cells and macros equal, and the ch\_ outputs 0.619 ns
short of the 6.6 ns budget at 77 endpoints (s13: 0.795 ns at 73), on the
base's detoured wires. The ECO stage's own figure after its route now
reads -0.613 ns, within 6 ps of sign-off, where s13's read -0.548 ns on
the nominal extraction (runs/signoff_s15.rst section 4). Its hand-off
views build beside the base's.

Five diagnostic trials took one structure out of the RTL each
(runs/overflow_drivers.rst section 3). Without the rank tables and the
member search over them the bounded route left 7,210 overflow where the
committed RTL left 18,626 on the same flow, with 11 % less placed area:
these structures hold half to three fifths of the overflow, and no
outline, layer or placement change reached as far.

Three diagnostic trials asked whether the block lacks area or a layer
as a whole (runs/route_capacity.rst). With the outline at 40 % and 35 %
starting utilization the bounded route still leaves 12,267 and 11,983
overflow, nearly all in one patch where the register bank meets the LCAS
sink in channel B below bank 5, and met5 for signals on the committed
outline leaves 18,876. Neither more area nor a fifth layer closes the
route, and the requirements fix both. Two more strips, at the control
edges of banks 7 and 0 and at the context SRAM's sides (hs, hx), raised
the overflow and the insertion delay and were not taken, and clock
leaves of 12 sinks left 1 ps of insertion margin (lf12).

The trials before s9 are in runs/placement_flow.rst. Without the
pre-placement fanout trees the demand of the bounded route fell by 2.8
to 3.2 points but the overflow rose by 16 to 21 %, and cell padding
raised it by 31 to 46 %, so the placement flow is unchanged.

Every open class rests on one cause. The global route of the block does
not converge on met1 to met4: s15's leaves 12,605 overflow after three
rounds, more rip-up rounds did not make earlier routes converge (on s6's
database 24,154 after 15 and 41,342 after 40, runs g15p and g40p), the
route is carried on, and one detailed-route pass leaves 132,651
violations whose shorts the checks then see. In s15 the overflow lies in
the opening, in channel B below bank 5 where the register bank meets the
LCAS sink, over the context SRAM and over banks 0, 5 and 7
(runs/congestion_s15.png). Shared out over the nets of the overflowing
channel tiles (flow/overflow_units.tcl), u_ring to u_lcas takes 15.8 %,
nets within u_ring 11.6 % and u_lcas to u_aligner 10.7 %; by driving
register the register bank's member configuration comes first (12.1 %),
then the LCAS sink's current group (5.3 %) and the bank's member decode
(4.8 %) (runs/signoff_s15.rst section 2, runs/member_config.rst,
runs/route_capacity.rst).

Releases 1.2 and 1.3 carry the clock gates in place of the load multiplexers of
the LCAS sink's snapshot and next table, its received CTRL and SQ and the
write buffers' entries (specification sections 8 and 10, design review
section 6, runs/clock_gates.rst), and the scan_en hold in repair
(runs/scan_enable_hold.rst). Against s5 they took the netlist from 64,383
to 55,551 cells, the starting utilization from 48.82 to 45.78 %, the
overflow from 37,286 to 31,073, the DRC markers from 53,118 to 37,383 and
the power of the sustained run from 143.7 to 114.8 mW, and the clock slew
now passes. Setup after repair reads -0.193 ns on one of the aligner's
member searches (+0.005 ns in s5), and hold after repair +0.087 ns, below
the 0.1 ns margin, while the sign-off run finds hold misses of up to
0.080 ns on the routed layout.

After release 1.2, moving the member configuration from the register bank
into the LCAS sink (trials r and r2) lowered the demand by 1.4 and 2.9
points but left the overflow within the spread of close netlists, and
both clock trees missed the 3.5 ns insertion limit (3.589 and 3.726 ns),
so it was not taken. Its review led to a read-back of every configuration
register after the read-only and unmapped writes, and a mutant of its
draw to the test disabled_code. A hold margin of 0.2 ns everywhere added
4,707 hold buffers and 7 % overflow (trial hm2,
runs/scan_enable_hold.rst), so the margin stays at 0.1 ns.

Letting the detailed router go on past its first pass on s6's route
(run dp) left 102,011 violations after four passes and 2 hours 11
minutes, 81,553 of them shorts, and fifteen global-route rounds ahead of
it (g15d, 24,232 overflow) changed the first pass by 2 % (192,810). The
route therefore has to converge in the global router. Nearly two thirds
of the overflow in s6's congestion report lies over the SRAMs, on a few
hundred nets that cut through them: the extractor's write path across the context SRAM, the
aligner's path to bank 3 and the register bank's own nets between the
north-west corner and channel B (runs/route_passes.rst). Making that
corner wire-only (nw1) raised the overflow by 16 %. Holding the write
buffers of the five banks east of the context SRAM beside their banks
(wb2) shortened the SRAMs' pin nets from 231 to 140 mm but took their
room in the opening and channel B, and the overflow rose by 12 % (34,710,
runs/write_buffers.rst); the global placer's own regions diverged in this
build (GPL-0307). Scan chains ordered by clock gate (sc) left a quarter
of the scan hops between gates and a third fewer hold buffers, and met
hold on the global route's parasitics (+0.011 ns against -0.126 ns), and
on their own routed layout left 3 hold misses at sign-off where s7 has 50
(-0.065 ns at ff), for 3.3 % more overflow. That layout failed the clock
slew at tt (155.43 ps at 20 pins, on a leaf that spans 251 um), which s7
passes with 1.5 ps to spare, so the order is not taken
(runs/scan_enable_hold.rst). Antenna repair on the carried-on route put
3,881 diodes and did not finish within 50 minutes (an1,
runs/antenna_repair.rst). The next-rank flags of release 1.8 took
the first exact step on the rank tables and the member search, which
the diagnostic trials s1 and s2 show to hold half to three fifths of the
overflow. The next steps are the current table's search and the rank
sweep (each further change must keep the aligner's read order and the
hitless table change, with specification, review and bench first; the
three tried in this round moved the overflow into the logic they
changed), the patch where the register bank meets the LCAS sink, the
extractor's write path across the context SRAM, and the hold misses
between the LCAS sink's gated branches on the routed layout, each judged
at the bounded global route, then a whole run.

Closed:

- The outline restated on the scan-mapped netlist of the frozen RTL: core
  2,478.02 x 1,672.80 um, die 2,501.94 x 1,688.44 um (4.2244 mm2, goal
  4.24 mm2), 47.99 % starting utilization (specification section 6.1). The
  floorplan check binds 47.5 to 48.5 % on the frozen netlist and fails the
  old outline at 54.08 %. The netlist of releases 1.2 and 1.3 starts at
  45.78 %.
- The status reads through indexed, registered ports beside each table,
  with their review (design review section 4, G1 to G11), and the banks'
  unused port-1 clock held low. Together with the outline they took the
  bounded route's overflow from 107,224 to 57,916 (run o1).
- The upright middle row and its met5 strips (design review section 5,
  U1 to U6). The end channels beside bank 3 carry wires only, which closed
  finding U2 (runs/end_channels.rst).
- The four functional misses, each with a directed test and a fix at its
  cause: latency on every burst (skip_latency), a K4 word at the 16 ms
  boundary (k4_boundary), the spread at the window's edge (spread_edge), and
  ring_node's unreachable branch, removed with its reason. A further test
  (rank_zero) catches the two mutants that the fixes left alive, and
  group_range shows that members configured beyond the last group take
  part in no group (review G1). group_move found that a group kept the
  earliest position of a member that had moved to another group, which
  the aligner now clears (review G2). rs_ack_groups checks the RS-Ack of
  all twelve groups, and disabled_code that a disabled member's CTRL is
  no part of the RS-Ack decision.
- Bench 16 of 16 items (12 runs), coverage 100 % of lines and branches,
  mutants 29 of 30 and 20 of 20, gate-level simulation 24 of 24 on the
  synthesized and final netlists, model tests 67 of 67. The surviving
  mutant inverts arriving in a channel FIFO's clock-gate enable. Every
  arriving word is already counted in head_valid, so the mutant only opens
  the gate in more cycles, and no test can see it. On HEAD, with
  disabled_code and the read-back, the bench, coverage and mutants give
  the same counts (trial t, runs/member_config.rst).
- The planned size corrected to about 63,000 cells (specification 5.7),
  55,551 with the clock gates and 54,089 with the next-rank flags; the row synth_cells left
  signoff/pending.
- Clock insertion 2.931 ns and skew 0.411 ns on the project's clock
  report, every pin of the 1,756 clock nets under 0.75 ns at ss (worst
  0.627 ns at ring_clk_pin/A), the port-register skew 0.296 ns against
  0.5 ns in the functional mode, and the clock pin slew at tt 143.5 ps
  against 150 ps with none of 14,618 pins over (s15). It had failed in s9
  at 153.7 ps.
- Review findings N4 (scan chains now start at the flip-flop nearest
  their scan_in pin), P1 (delay pads stepped down on the legal
  placement) and P2 (design review sections 7 and 8), and S1 to S3 of
  the slew limits and the clock pin (section 9), and N1 of the
  next-rank flags (section 10).
- The hand-off views of both revisions, each timing model and SPEF from
  its own corner's extraction (s15; before, one nominal file for every
  corner, and no timing models or abstract for the ECO revision).
- In s15: lock, design, size, bench, coverage, grid, structure,
  placement, macros, parasitics, corners, equivalence, exceptions,
  constrained, clocks, sdc, gate-level simulation, mutants, power,
  crossings, IR, RTL and the goals pass; scan shift
  through all nine chains of the final netlist, the four-state reset
  check, the floorplan and scan targets and the clock report pass.
- The ECO revision's own targets in s15: 755 changed cells (1.172 % of
  the base, limit 4 %), no flip-flop added, the clock cells and macros
  equal to the base's, equivalence and the frozen check passing, the
  gfp\_ inputs (+2.150 ns after the ECO's route) and ch_ready (+0.000 ns)
  within their budgets.

Open, each with its row in signoff/pending (figures of s15):

- Routing: 12,605 overflow after three rounds, 132,651 violations after
  one detailed-route pass, 37,003 checker markers and 46,161 shorts.
- Antennas (1,045 nets; the repair on the carried-on route did not finish,
  runs/antenna_repair.rst), DRC (21,373 markers), LVS (1,086 shorts, and
  17,758 wires into the SRAMs' met1 where the route crosses them).
- Setup -2.628 ns at 1,472 endpoints (+0.006 ns after repair, before the
  route), the ch\_ outputs 0.822 ns short of the base budget at 15 of 358,
  hold -0.069 ns at ff_n40C_1v95 at 64 and -0.035 ns at tt_025C_1v80 at 6
  endpoints in both modes (the LCAS sink's word registers to its
  snapshot), and 1,488 slew misses (against 1.5 ns) and 435 capacitance
  misses at ss_100C_1v60, 14 capacitance misses at ff_n40C_1v95 on SRAM
  dout0 pins.
- The ECO revision: the ch\_ outputs miss their 6.6 ns budget by 0.619 ns
  at 77 of 358 at sign-off (+0.021 ns after the ECO's placement, -0.613
  ns at 74 of 264 after its route), and the base's open classes remain.
- Review findings F2 (pins reached through the core-die margin), F4 and
  N1 (the south-west corner's crowding).

## Targets and results

Each target of the specification is listed in the following table with
the measured figure and the run that gave it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, ss 1.60 V 100 C with 5 % OCV | 12.0 ns (83.33 MHz) | +0.006 ns after the tree and repair, -2.628 ns at 1,472 endpoints at sign-off on the layout with shorts | s15 |
| Hold, ff -40 C 1.95 V | no violation | +0.092 ns after repair; -0.069 ns at 64 endpoints at sign-off (func and shift), -0.035 ns at 6 at tt | s15 |
| Ring clock | 50.0 ns, asynchronous | constrained, crossings check passes | s15 |
| Modes | func and shift | both timed at three corners; sdc, constrained and exceptions pass | s15 |
| Clock insertion delay | under 3.5 ns | 2.931 ns (clk), 1.334 ns (ring_clk) | s15 |
| Clock skew | under 0.6 ns | 0.411 ns (clk), 0.049 ns (ring_clk); port-register skew 0.296 ns against 0.5 ns (func) | s15 |
| Clock pin slew at tt | 150 ps | 143.5 ps, none of 14,618 pins over (153.7 ps in s9) | s15 |
| Clock net slew at ss | 0.75 ns (specification 4.4) | 0.627 ns at worst, none of 18,041 pins over, on the clock report | s15 |
| Port budgets | mbr 5.4, gfp 4.8, ch 5.4, lcas 4.8, ring 20 ns | in the SDC, held by the sdc and constrained checks; ch\_ outputs -0.822 ns at 15 of 358 | s15 |
| Outline | 3:2, 48 % of the scan-mapped frozen netlist | core 2,478.02 x 1,672.80 um (1.481:1), 47.99 % | o0 |
| Die | under 4.24 mm2 | 2,501.94 x 1,688.44 um, 4.2244 mm2 | s15 |
| Placed utilization | about 68 % final | 49.8 % of the core less macros after placement (50.8 % in s13) | s15 |
| Routing | met1 to met4, no overflow, no violation | 12,605 overflow; 132,651 violations after one pass | s15 |
| Signal layers | met1 to met4 | no signal wire above met4 | s15 |
| Scan | every flip-flop, 8 clk chains and 1 ring_clk chain | chains of 1,816 (six), 1,815 (two) and 92; shift simulation of the final netlist passes | s15 |
| Equivalence | final netlist equal to the RTL | passes (scan held off) | s15 |
| Cells | about 63,000 (planned 36,000), ceiling 72,000 | 54,089 synthesized | s15 |
| Throughput | at least 400 payload bytes a kilocycle | 1,269 | s15 |
| Bench | every run passes | 16 of 16 items | s15, CI |
| Coverage | 90 % of lines and branches | 100 % and 100 % | s15, CI |
| Mutants | 85 % of 30, 70 % of 20 in control | 29 of 30 (the survivor cannot be seen at the ports), 20 of 20 | s15, CI |
| Power | estimate of about 68 mW | 113.5 mW in the sustained run at tt_025C_1v80: 64.8 mW SRAMs (from their Liberty and the stated per-macro figure), 19.5 mW clock tree cells, 29.2 mW other logic (an estimate) | s15 |
| Static IR drop | 3 % per rail | 0.42 % (7.50 mV, an estimate), worst at bank 7 | s15 |
| DRC and LVS | clean | 21,373 DRC markers; 1,086 shorts and 17,758 wires into SRAM met1 | s15 |

## ECO revision

The timing ECO moves the gfp\_ pins to the west end of the south edge and
repairs the block at the ECO budgets (gfp\_ 6.0 ns, ch\_ 6.6 ns) on the
routed base, with the RTL unchanged. Besides resizing and buffering on
failing paths, it puts a buffer beside each driver of a failing ch\_ path
whose slew exceeds 0.5 ns and repairs again, because the repair alone had
left an a221oi_4 driving 0.088 pF of the base's detoured wire at 1.8 ns of
slew (runs/eco_slow_drivers.rst). In s15 `make signoff` ran it on the base
of the same run, with its views, change count, clock-cell comparison and
sign-off run (runs/signoff_s15.rst, section 3). The ECO's sign-off run reads
SIGNOFF OPEN, with routing, antenna, DRC, LVS, slack and electrical open
as in the base. Its own figures are listed in the following table.

| Figure | Limit | s15 |
|---|---|---|
| gfp\_ inputs, setup at ss | 6.0 ns budget | +2.209 ns before the ECO, +2.150 ns after its route; not timed apart in the sign-off run, whose worst setup path is internal |
| ch_ready, setup at ss | 6.6 ns budget | -0.771 ns at 324 of 2,192 before the ECO, +0.323 ns after its placement, +0.000 ns after its route; not timed apart in the sign-off run |
| ch\_ outputs, setup at ss | 6.6 ns budget | -2.023 ns at 191 of 264 before the ECO, +0.021 ns after placement, -0.613 ns at 74 after its route; -0.619 ns at 77 of 358 at sign-off (s13: -0.795 ns at 73) |
| Hold at ff, these ports | no violation | +0.232 ns (ch\_ outputs), +0.185 ns (ch_ready), +0.139 ns (gfp\_) after the ECO's route |
| Changed cells | 4 % of the base's cells less taps, fill and decap | 755 of 64,423 (1.172 %): 256 added, none a flip-flop, 499 resized |
| Clock cells and macros | equal to the base | equal (1,907 clock cells, 9 macros) |
| Frozen logic, clock tree, outline | kept | frozen check passes (ports, logic, clock tree, outline) |
| Equivalence | final netlist equal to the RTL | passes (scan held off) | s15 |

The ch\_ misses that remain run through the base's chains of wire buffers
across the detoured channel; the ECO's moves do not shorten those wires,
so a base whose route converges is their likely cure.

## Tools

The sign-off tool `signoff` (version 1.6d) is required: the project's
sign-off is its verdict on signoff/vcat_rx.toml, and only SIGNOFF PASS is
signed off. The flow uses Yosys with read_slang, OpenROAD, OpenSTA, KLayout,
Verilator and Icarus Verilog (Debian package iverilog, which .ci/run
installs where it is missing) as installed on the machine, the sky130A kit in $PDK_ROOT
(sky130_fd_sc_hd and sky130_sram_macros) and $FLOW_HOME for the platform's
technology files. `make model` needs rumur (Debian package rumur), and the
model tests need pytest, which .ci/run installs.

## Commands

The test command is `make check`, which .ci/run calls.

| Command | What it does |
|---|---|
| `make check` | The test command, run by CI: sign-off of lock, design, bench, coverage and mutants, the model tests, the four-state reset check, the flow through global placement and scan stitching, `signoff run --early` on the placed database and the floorplan and scan target check |
| `make synth`, `make floorplan`, `make place` | Flow stages; each keeps its database under build/flow/ and reruns only when the content of its inputs changed |
| `make cts`, `make clock_report`, `make repair`, `make route_trial`, `make groute`, `make droute`, `make finish`, `make views` | The clock tree with its insertion and skew report, repair at both corners, a bounded global route with a congestion picture, global and detailed routing, fill and the GDS, and the hand-off views in build/flow/views (timing model for each corner, abstract LEF, netlist, SPEF for each corner, GDS, constraints) |
| `make signoff` | Every stage down to the GDS and the views, with the route carried on while it overflows, the scan shift simulation of the final netlist, the four-state check, the target check and the whole `signoff run` of the base, then the ECO, its views, its two checks and `signoff run signoff/vcat_rx_eco.toml`, with a summary in build/signoff/summary.txt (hours, outside CI) |
| `make eco`, `make eco_views`, `make eco_count`, `make clock_cells` | The timing ECO on the routed base (gfp_ pins to the south edge, repair by resizing and buffering, incremental route, netlist, SPEF for each corner, GDS and SDC in build/eco), the ECO revision's hand-off views in build/eco/views from the base's view script, its change count against 4 % of the base's standard cells, and the comparison of both databases' clock cells and macros |
| `make scan_shift`, `make reset_xcheck` | The scan shift simulation of a stitched netlist and the four-state reset check |
| `make global_place` | Global placement and scan stitching with the macro and supply checks |
| `make model` | The two Murphi models (outside CI) |

build/ is the scratch area and is never committed.
