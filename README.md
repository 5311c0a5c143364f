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

![Placed layout of e3](runs/layout_place.png)

The specification is doc/specification.rst, the port and register datasheet
doc/interface.rst, the integration notes doc/integration.rst and the review
findings doc/design_review.rst.

## Status

vcat_rx is **not signed off**. The RTL is complete at full size and frozen,
the floorplan with the middle macro row at the core edges (e3) places
within the timing target, and the planned clock tree meets its limits. The
global route still leaves 106,903 overflow, so the routed layout and GDS
behind these figures come from a route carried on with overflow, and the
whole sign-off run (s2) lists every miss of that layout.

RTL freeze: the RTL of commit 5231969 is frozen. The routing runs of this
pass called for a change of the macro arrangement, not of the RTL
(runs/floorplan_e3.rst). Its outline, for the limits, is listed in the
following table (specification section 6.1).

| Figure | Value |
|---|---|
| Core | 2,432.02 x 1,623.84 um (3.9492 mm2), width to height 1.498 |
| Die | 2,455.94 x 1,639.48 um, 4.0265 mm2 |
| Starting utilization | 47.96 % of the core less the macros (687,280 um2 of cells, 23,620 um2 of taps) |

From now on an RTL change needs a reason from a report, a review or a
failing test, and CI runs coverage.

Closed: the specification and interface datasheet with the review findings
R1 to R9, the cases S1 to S3 and the review F1 to F6 of the floorplan
change, the Python reference model (66 tests), both Murphi models, the
full-size RTL (GROUPS 12), the self-checking testbench (12 runs, all
passing, 100 % of lines and 99.49 % of branches), the mutant check (30 of
30 and 20 of 20 caught), the four-state reset check, the scan shift
simulation of all nine chains, placed timing within 5 % of the period, the
planned clock tree within 3.5 ns and 0.6 ns, setup and hold after the tree
and repair at both corners, and the flow from synthesis to GDS and the
hand-off views, run stage by stage.

Open, with their records in runs/:

- Routing: e3's global route leaves 106,903 overflow after three rip-up
  rounds (81.3 % of the met1 to met4 capacity), in channel B above the
  context SRAM. The route carried on to the GDS has 538,518 router
  violations, 86 % of them shorts (runs/route_e3.rst), so routing, DRC,
  LVS and antennas fail, and the slack and slew of that layout are no
  measure of the design.
- The whole sign-off run s2 on that layout: the function, equivalence,
  crossing, structure, placement, macro, grid, power, IR, parasitics,
  corners, constraint and gate-level checks pass; routing, antennas,
  slack (setup -1.727 ns, hold -0.087 ns), electrical (11,610 slew
  misses) and clock slew at tt_025C_1v80 (172.75 ps against 150 ps at 73
  sinks) fail, each listed in signoff/pending. DRC finds 129,910 markers (most of them
  met1 and met2 spacing) and LVS 1,237 shorts, VPWR with VGND among them,
  and 245,759 places where a wire touches an SRAM's inner met1, where the
  carried-on route crossed the macros. The verdict was SIGNOFF FAIL
  because 16 rows of signoff/pending from the run without a layout no
  longer had a miss under them. Those rows are removed, and every miss of
  s2 has a row.
- `make signoff` has not run end to end on the committed scripts. The e3
  figures come from a separate checkout whose scripts differ in comments,
  in naming and in how route settings are passed, and the clock nets of
  its routed database were renamed by a one-off script before the finish
  stage (runs/route_e3.rst, section 4); the tree script now names them.
- The e3 floorplan's read-port pins on the core edges (review finding F2)
  are reached only through the margin between core and die. The
  carried-on route gave every net wires, but a clean route has not shown
  them reached.
- The synthesized netlist has 62,841 cells against the planned 36,000,
  within the ceiling of 72,000 and the sign-off's size bar.
- Known weaknesses: the latency assertion is released for bursts with a
  skipped member; a K4 word within about 130 cycles of its group's 16 ms
  boundary applies one multiframe late; the spread is measured one byte
  larger than the true delay difference; ring_node's branch for a
  WAIT_IDLE with the acknowledge still high is unreachable at the
  specified clocks and stays uncovered.
- The ECO revision has not been started.

The flow and sign-off figures come from the e3 runs (runs/floorplan_e3.rst,
runs/route_e3.rst) and the whole sign-off run s2, whose figures are in
runs/signoff.csv (written by `signoff run --record`). They were made in a
separate checkout of commit 7e7a960 that held the floorplan, pin and route
scripts of commits 620386b and 40eaf71 in an earlier wording. s2 ran from
this checkout, started on commit 9524104; only scripts/check_floorplan.tcl
changed while it ran, and the documents after it. The bench,
coverage and mutant figures come from CI. vcat_rx is one hardened level,
so flat timing across a hierarchy does not apply.

## Targets and results

Each target of the specification is listed in the following table with
the measured figure and the run that gave it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, ss 1.60 V 100 C with 5 % OCV | 12.0 ns (83.33 MHz) | placed WNS -0.048 ns; +0.015 ns after the tree and repair; -1.727 ns at sign-off on the layout with shorts | e3, s2 |
| Hold, ff -40 C 1.95 V | no violation | +0.096 ns after the tree and repair (0.1 ns margin); -0.087 ns at 17 endpoints at sign-off | e3, s2 |
| Ring clock | 50.0 ns, asynchronous | constrained, crossings check passes | s2 |
| Modes | func and shift | both timed at three corners; sdc, constrained and exceptions checks pass | s2 |
| Clock insertion delay | under 3.5 ns | 3.377 ns (clk); 1.335 ns (ring_clk) | e3 |
| Clock skew | under 0.6 ns | 0.384 ns (clk); 0.145 ns (ring_clk) | e3 |
| Port budgets | mbr 5.4, gfp 4.8, ch 5.4, lcas 4.8, ring 20 ns | in the SDC, held by the sdc and constrained checks | s2 |
| Outline | 3:2, 48 % starting utilization | core 2432.02 x 1623.84 um, 47.96 % | e3 |
| Die | from the outline | 2455.94 x 1639.48 um, 4.0265 mm2 | e3 |
| Placed utilization | about 68 % final | 65.00 % after placement | e3 |
| Routing | met1 to met4, no overflow, no violation | 106,903 overflow; 538,518 router violations | g3e, d3e |
| Signal layers | met1 to met4 | met1 to met4, no signal wire above met4 | s2, targets |
| Scan | every flip-flop, 8 clk chains and 1 ring_clk chain | chains of 1,800, seven of 1,799 and 92; the shift simulation of the final netlist passes (114 s) | s2 |
| Equivalence | final netlist equal to the RTL | passes (scan held off) | s2 |
| Cells | about 36,000, ceiling 72,000 | 62,841 synthesized | e3 |
| Throughput | at least 400 payload bytes a kilocycle | 1,269 (three times line rate) | workload run |
| Bench | every run passes | 12 of 12 pass on the RTL; every run passes on the final netlist | CI, s2 |
| Coverage | 90 % of lines and branches | 100 % of lines, 99.49 % of branches | s2 |
| Mutants | 85 % of 30, 70 % of 20 in control | 30 of 30, 20 of 20 | CI |
| Power | estimate of about 68 mW | 162.9 mW in the sustained run at tt_025C_1v80, 83.2 mW of it in the SRAMs (an estimate) | s2 |
| Static IR drop | 3 % per rail | 0.28 % on VPWR and VGND (5.1 mV at that power, an estimate) | s2 |
| DRC and LVS | clean | 129,910 DRC markers; 1,237 shorts and 245,759 wires into SRAM met1 | s2 |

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
| `make signoff` | Every stage down to the GDS and the views, with the route carried on while it overflows, the scan shift simulation of the final netlist, the four-state check, the target check and the whole `signoff run`, with a summary in build/signoff/summary.txt (hours, outside CI) |
| `make scan_shift`, `make reset_xcheck` | The scan shift simulation of a stitched netlist and the four-state reset check |
| `make global_place` | Global placement and scan stitching with the macro and supply checks |
| `make model` | The two Murphi models (outside CI) |

build/ is the scratch area and is never committed.
