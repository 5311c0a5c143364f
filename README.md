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

![Routed layout of run s9, standard cells by unit](runs/layout_units_s9.png)

The picture shows the routed base of release 1.5, made in run s9, with
its standard cells coloured by unit: LCAS sink red, aligner and write
buffers blue, register ring and bank green, word switch and channel FIFOs
orange, overhead extractor purple, SRAMs grey. The north-west corner
beside bank 4 is left for wires.

The specification is doc/specification.rst, the port and register datasheet
doc/interface.rst, the integration notes doc/integration.rst and the review
findings doc/design_review.rst.

## Status

vcat_rx is **not signed off**, in either revision. Release 1.5 is commit
1658f6b: `make signoff` ran both configurations end to end on it, in a
clean clone with an empty build folder on 14 threads with the locked
limits compared (whole run s9, 20:09 to 21:46 UTC on 2026-12-22,
runs/signoff_s9.rst). Every figure of this section, of the picture and of
signoff/pending comes from s9 unless it names another run; the tables
further down that name s6 or s7 are release 1.3's (a3f3576,
runs/signoff_s7.rst). Releases 1.4 (ac65122), 1.3, 1.2 (e2bc0e9), 1.1
(cc06a4a) and 1.0 (ce4a0ba) are recorded in runs/. The commits after
1658f6b add the run records, the review of the change and the fixes of
its documents and floorplan check; of the flow scripts they change one
comment in flow/macros.tcl.

Release 1.5 moves the ring and scan pins from the west end of the north
edge to the gap between banks 5 and 6 and makes the north-west corner
beside bank 4 wire-only (runs/placement_flow.rst, design review section
7). The ring node and part of the register bank had gathered in that
corner, whose one way out is the 81 um end channel above bank 7, and
their nets crossed banks 4 and 7. The global-route overflow fell from
31,768 to 28,798, the ch\_ outputs of the base from -0.927 ns to -0.497
ns, and hold misses at ff from 114 endpoints (-0.058 ns) to 4 (-0.025
ns). Worst setup went from -1.900 ns to -2.210 ns, the cells that left
the corner crowd the south-west corner instead, and the clock pin slew
at tt now fails (153.7 ps at 31 of 14,618 pins against 150 ps), on a
leaf below the context SRAM whose wire detours through channel A.

The base read SIGNOFF FAIL: 22 checks passed, the clocks check failed on
that slew, and routing, antenna, DRC, LVS, slack and electrical stay
open, each with its row in signoff/pending (28,798 overflow carried on,
36,500 checker markers and 60,454 shorts, 1,069 antenna nets, 37,552 DRC
markers, 1,219 LVS shorts). The ECO revision read SIGNOFF FAIL with 23
checks passed, the frozen check among them, 513 changed cells (0.699 %),
clock cells and macros equal, the same failed clocks check, since it
keeps the base's tree, and the same six open classes; its ch\_ outputs
miss the 6.6 ns budget by 0.792 ns at 64 endpoints (s8: 0.877 ns at 52),
on the base's detoured wires.

The trials before s9 are in runs/placement_flow.rst. Without the
pre-placement fanout trees the demand of the bounded route fell by 2.8
to 3.2 points but the overflow rose by 16 to 21 %, and cell padding
raised it by 31 to 46 %, so the placement flow is unchanged.

Every open class rests on one cause. The global route of the block does
not converge on met1 to met4: s6's bounded route leaves 31,073 overflow
after the tree and repair (37,286 in s5), more rip-up rounds on the same
database do not make it converge (24,154 after 15, 41,342 after 40, runs
g15p and g40p), the route is carried on, and one detailed-route pass
leaves 196,775 violations whose shorts the checks then see. The overflow
lies in channel B where the register bank and the LCAS tables meet the
aligner, and at the south-east corner of the context SRAM
(runs/congestion_s6.png). In s9 the largest shares lie over the context
SRAM (21 %) and in channel B (15 %), and the north-west corner is clear
(runs/congestion_s9.png, flow/overflow_regions.py). Shared out over the nets of the overflowing
channel tiles (flow/overflow_units.tcl), the register bank takes part in
about a third of it, mostly through the member configuration and the
selects over it, and the aligner's and LCAS sink's own nets in most of
the rest (runs/member_config.rst).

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
runs/antenna_repair.rst). The next steps are fewer wired selects over the
member table and a shorter write path across the context SRAM, with
specification, review and bench first, each judged at the bounded global
route, then a whole run.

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
  and 55,551 with the clock gates; the row synth_cells left
  signoff/pending.
- Clock insertion 3.476 ns and skew 0.417 ns on the project's clock
  report, and the port-register skew 0.390 ns against 0.5 ns in the
  functional mode (s9). The clock pin slew at tt, which passed in s7 and
  s8, fails in s9 (see the open items).
- In s7: lock, function, gate-level simulation, equivalence, RTL,
  structure, crossings, placement, macros, grid, power, IR, parasitics,
  corners, clocks, the constraint checks and the goals pass; scan shift
  through all nine chains of the final netlist, the four-state reset
  check, the floorplan and scan targets and the clock report pass.
- The ECO revision's own targets in s7: 572 changed cells (0.779 % of the
  base, limit 4 %), no flip-flop added, the clock cells and macros equal to
  the base's, equivalence and the frozen check passing, and the
  gfp\_ inputs (+0.879 ns) and ch_ready (+0.177 ns) within their budgets
  in the ECO stage.

Open, each with its row in signoff/pending (figures of s9):

- Routing: 28,798 overflow after three rounds, 190,462 violations after
  one detailed-route pass, 36,500 checker markers and 60,454 shorts.
- Antennas (1,069 nets; the repair on the carried-on route did not finish,
  runs/antenna_repair.rst), DRC (37,552 markers), LVS (1,219 shorts, and
  58,433 wires into the SRAMs' met1 where the route crosses them).
- Setup -2.210 ns at 972 endpoints (-0.319 ns after repair, before the
  route), the ch\_ outputs 0.497 ns short of the base budget at 13 of 358,
  hold -0.025 ns at ff_n40C_1v95 at 4 FIFO scan data pins in both modes,
  and 11,444 slew and 47 capacitance misses at ss_100C_1v60.
- Clock pin slew at tt: 153.7 ps at 31 of 14,618 pins against 150 ps.
- The ECO revision: the ch\_ outputs miss their 6.6 ns budget by 0.792 ns
  at 64 of 358 at sign-off (-0.051 ns after the ECO's placement, -0.625 ns
  after its route), the base's clock pin slew, and the base's open
  classes.
- Review findings F2 (pins reached through the core-die margin), F4, N1
  (the south-west corner's crowding) and N4 (scan chain starts).

## Targets and results

Each target of the specification is listed in the following table with
the measured figure and the run that gave it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, ss 1.60 V 100 C with 5 % OCV | 12.0 ns (83.33 MHz) | -0.319 ns after the tree and repair, -2.210 ns at 972 endpoints at sign-off on the layout with shorts | s9 |
| Hold, ff -40 C 1.95 V | no violation | +0.093 ns after repair; -0.025 ns at 4 endpoints at sign-off (func and shift), none at tt | s9 |
| Ring clock | 50.0 ns, asynchronous | constrained, crossings check passes | s9 |
| Modes | func and shift | both timed at three corners; sdc, constrained and exceptions pass | s9 |
| Clock insertion delay | under 3.5 ns | 3.476 ns (clk), 1.335 ns (ring_clk) | s9 |
| Clock skew | under 0.6 ns | 0.417 ns (clk), 0.015 ns (ring_clk); port-register skew 0.390 ns against 0.5 ns (func) | s9 |
| Clock pin slew at tt | 150 ps | 153.7 ps, 31 of 14,618 pins over (143.62 ps in s8) | s9 |
| Port budgets | mbr 5.4, gfp 4.8, ch 5.4, lcas 4.8, ring 20 ns | in the SDC, held by the sdc and constrained checks; ch\_ outputs -0.497 ns at 13 of 358 | s9 |
| Outline | 3:2, 48 % of the scan-mapped frozen netlist | core 2,478.02 x 1,672.80 um (1.481:1), 47.99 % | o0 |
| Die | under 4.24 mm2 | 2,501.94 x 1,688.44 um, 4.2244 mm2 | s9 |
| Placed utilization | about 68 % final | 54.62 % after placement | s9 |
| Routing | met1 to met4, no overflow, no violation | 28,798 overflow; 190,462 violations after one pass | s9 |
| Signal layers | met1 to met4 | no signal wire above met4 | s9 |
| Scan | every flip-flop, 8 clk chains and 1 ring_clk chain | chains of 1,816 (six), 1,815 (two) and 92; shift simulation of the final netlist passes | s9 |
| Equivalence | final netlist equal to the RTL | passes (scan held off) | s9 |
| Cells | about 63,000 (planned 36,000), ceiling 72,000 | 55,551 synthesized | s9 |
| Throughput | at least 400 payload bytes a kilocycle | 1,269 | s9 |
| Bench | every run passes | 16 of 16 items | s9, CI |
| Coverage | 90 % of lines and branches | 100 % and 100 % | s9, CI |
| Mutants | 85 % of 30, 70 % of 20 in control | 29 of 30 (the survivor cannot be seen at the ports), 20 of 20 | s9, CI |
| Power | estimate of about 68 mW | 114.5 mW in the sustained run at tt_025C_1v80: 64.8 mW SRAMs (from their Liberty and the stated per-macro figure), 19.5 mW clock tree cells, 30.2 mW other logic (an estimate) | s9 |
| Static IR drop | 3 % per rail | 0.42 % (7.49 mV, an estimate), worst at bank 7 | s9 |
| DRC and LVS | clean | 37,552 DRC markers; 1,219 shorts and 58,433 wires into SRAM met1 | s9 |

## ECO revision

The timing ECO moves the gfp\_ pins to the west end of the south edge and
repairs the block at the ECO budgets (gfp\_ 6.0 ns, ch\_ 6.6 ns) on the
routed base, with the RTL unchanged. Besides resizing and buffering on
failing paths, it puts a buffer beside each driver of a failing ch\_ path
whose slew exceeds 0.5 ns and repairs again, because the repair alone had
left an a221oi_4 driving 0.088 pF of the base's detoured wire at 1.8 ns of
slew (runs/eco_slow_drivers.rst). In s9 `make signoff` ran it on the base
of the same run, with its change count, clock-cell comparison and sign-off
run (runs/signoff_s9.rst, section 3). The ECO's sign-off run reads SIGNOFF
FAIL on the base's clock pin slew, with routing, antenna, DRC, LVS, slack
and electrical open as in the base. Its own figures are listed in the
following table.

| Figure | Limit | s9 |
|---|---|---|
| gfp\_ inputs, setup at ss | 6.0 ns budget | +0.729 ns in the ECO stage; not separately timed in the sign-off run, whose worst setup path is internal |
| ch_ready, setup at ss | 6.6 ns budget | +0.133 ns in the ECO stage; not separately timed in the sign-off run |
| ch\_ outputs, setup at ss | 6.6 ns budget | -1.695 ns at 120 of 264 before the ECO, -0.051 ns at 3 after placement, -0.625 ns at 38 in the ECO stage; -0.792 ns at 64 of 358 at sign-off (s8: -0.877 ns at 52) |
| Hold at ff, these ports | no violation | +0.202 ns (ch\_ outputs) in the ECO stage |
| Changed cells | 4 % of the base's cells less taps, fill and decap | 513 of 73,396 (0.699 %), no flip-flop added |
| Clock cells and macros | equal to the base | equal (2,002 clock cells, 9 macros) |
| Frozen logic, clock tree, outline | kept | frozen check passes (ports, logic, clock tree, outline) |
| Equivalence | ECO netlist equal to the RTL | passes |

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
| `make cts`, `make clock_report`, `make repair`, `make route_trial`, `make groute`, `make droute`, `make finish`, `make views` | The clock tree with its insertion and skew report, repair at both corners, a bounded global route with a congestion picture, global and detailed routing, fill and the GDS, and the hand-off views (timing model for each corner, abstract LEF, netlist, SPEF, GDS, constraints) |
| `make signoff` | Every stage down to the GDS and the views, with the route carried on while it overflows, the scan shift simulation of the final netlist, the four-state check, the target check and the whole `signoff run` of the base, then the ECO, its two checks and `signoff run signoff/vcat_rx_eco.toml`, with a summary in build/signoff/summary.txt (hours, outside CI) |
| `make eco`, `make eco_count`, `make clock_cells` | The timing ECO on the routed base (gfp_ pins to the south edge, repair by resizing and buffering, incremental route, netlist, SPEF, GDS and SDC in build/eco), its change count against 4 % of the base's standard cells, and the comparison of both databases' clock cells and macros |
| `make scan_shift`, `make reset_xcheck` | The scan shift simulation of a stitched netlist and the four-state reset check |
| `make global_place` | Global placement and scan stitching with the macro and supply checks |
| `make model` | The two Murphi models (outside CI) |

build/ is the scratch area and is never committed.
