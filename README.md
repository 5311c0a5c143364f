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

![Routed layout of run s4, standard cells by unit](runs/layout_units_s4.png)

The picture shows the routed block of run s4 (release 1.0) with its
standard cells coloured by unit: LCAS sink red, aligner and write buffers
blue, register ring and bank green, word switch and channel FIFOs orange,
overhead extractor purple, SRAMs grey.

The specification is doc/specification.rst, the port and register datasheet
doc/interface.rst, the integration notes doc/integration.rst and the review
findings doc/design_review.rst.

## Status

vcat_rx is **not signed off**, in either revision. Release 1.0 is commit
ce4a0ba: `make signoff` has run both configurations end to end on it, in a
clean clone on 14 threads (whole run s4, 02:35 to 06:48 UTC,
runs/signoff_s4.rst), and every figure of this README comes from s4 unless
a row names another run. The base reads SIGNOFF OPEN: 21 checks pass, and
routing, antenna, DRC, LVS, slack, clocks and electrical stay open. The
ECO revision reads SIGNOFF FAIL, but only because a pending row that the
run itself made stale (vcat_rx_eco:record) had nothing left under it; that
row is now removed, and the revision is open in the same seven classes as
the base, with the ch\_ outputs 0.316 ns short of their 6.6 ns budget at 6
of 358 on the base's detoured wires.

Every open class rests on one cause. The global route of the block does
not converge on met1 to met4: s4's bounded route leaves 66,816 overflow
after the tree and repair, the route is carried on, and one detailed-route
pass leaves 341,252 violations whose shorts the checks then see. The
lying middle macro row left a 604 um opening, too small for the LCAS sink,
which spread east along channel B and filled its horizontal tracks
(runs/route_h.rst), and none of the trials that kept the row lying came
near zero. Commit e0e8c4a, after the release, stands banks 7 and 3 upright
in the middle row, which widens the opening to 1,027 um and takes the
bounded route after the tree and repair to 39,601 overflow (run u2), with
setup met after repair and the clock tree within its limits
(runs/floorplan_upright.rst). That floorplan has not been through a whole
run, and 39,601 is still far from zero.

Closed:

- The outline restated on the scan-mapped netlist of the frozen RTL: core
  2,478.02 x 1,672.80 um, die 2,501.94 x 1,688.44 um (4.2244 mm2, goal
  4.24 mm2), 47.99 % starting utilization (specification section 6.1). The
  floorplan check binds 47.5 to 48.5 % on the frozen netlist and fails the
  old outline at 54.08 %. The netlist of release 1.0 starts at 48.87 %.
- The status reads through indexed, registered ports beside each table,
  with their review (design review section 4, G1 to G11), and the banks'
  unused port-1 clock held low. Together with the outline they took the
  bounded route's overflow from 107,224 to 57,916 (run o1).
- The four functional misses, each with a directed test and a fix at its
  cause: latency on every burst (skip_latency), a K4 word at the 16 ms
  boundary (k4_boundary), the spread at the window's edge (spread_edge), and
  ring_node's unreachable branch, removed with its reason. A further test
  (rank_zero) catches the two mutants that the fixes left alive, and
  group_range shows that members configured beyond the last group take
  part in no group (review G1). group_move found that a group kept the
  earliest position of a member that had moved to another group, which
  the aligner now clears (review G2).
- Bench 16 of 16 items (12 runs), coverage 100 % of lines and branches,
  mutants 29 of 30 and 20 of 20, gate-level simulation 24 of 24 on the
  final netlist, model tests 67 of 67. The surviving mutant inverts
  arriving in a channel FIFO's clock-gate enable. Every arriving word is
  already counted in head_valid, so the mutant only opens the gate in more
  cycles, and no test can see it.
- The planned size corrected to about 63,000 cells (specification 5.7); the
  row synth_cells left signoff/pending.
- In s4: function, gate-level simulation, equivalence, RTL, structure,
  crossings, placement, macros, grid, power, IR, parasitics, corners, the
  constraint checks and the goals pass; scan shift through all nine chains
  of the final netlist, the four-state reset check, the floorplan and scan
  targets and the clock report pass (clk 3.303 ns insertion, 0.422 ns
  skew).
- The ECO revision's own targets in s4: 145 changed cells (0.175 % of the
  base, limit 4 %), no flip-flop added, the clock cells and macros equal to
  the base's, equivalence and the frozen check passing, gfp\_ (+1.425 ns)
  and ch_ready (+0.347 ns) within their budgets at sign-off.

Open, each with its row in signoff/pending:

- Routing: 66,816 overflow after three rounds and 341,252 violations after
  one detailed-route pass (s4); 39,601 on the upright floorplan (u2).
- On s4's layout: antennas (1,028 nets), DRC (84,115 markers), LVS (1,315
  shorts, and wires into the SRAMs' met1 where the route crosses them),
  setup -3.226 ns at 1,670 endpoints (+0.009 ns after repair, before the
  route) and hold -0.004 ns at 2, 11,949 slew misses at ss_100C_1v60, and
  clock slew at tt_025C_1v80 (169.45 ps against 150 ps at 70 leaf pins).
- The ECO revision: the ch\_ outputs miss their 6.6 ns budget by 0.316 ns
  at 6 of 358 on the base's detoured wires, and the base's open classes
  remain.
- Review findings F2 (pins reached through the core-die margin), F4, and
  U2 of the upright floorplan (the end channels beside bank 3).
- The base's lock check read N/A in s4, because the locked limits were
  not beside the clone during that run; the ECO's run and CI compared
  them.

## Targets and results

Each target of the specification is listed in the following table with
the measured figure and the run that gave it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, ss 1.60 V 100 C with 5 % OCV | 12.0 ns (83.33 MHz) | +0.009 ns after the tree and repair, -3.226 ns at sign-off on the layout with shorts; +0.039 ns after repair on the upright floorplan | s4, u2 |
| Hold, ff -40 C 1.95 V | no violation | +0.096 ns after repair; -0.004 ns at 2 endpoints at sign-off | s4 |
| Ring clock | 50.0 ns, asynchronous | constrained, crossings check passes | s4 |
| Modes | func and shift | both timed at three corners; sdc, constrained and exceptions pass | s4 |
| Clock insertion delay | under 3.5 ns | 3.303 ns (clk), 0.848 ns (ring_clk); 3.351 ns on the upright floorplan | s4, u2 |
| Clock skew | under 0.6 ns | 0.422 ns (clk), 0.080 ns (ring_clk); 0.358 ns on the upright floorplan | s4, u2 |
| Clock pin slew at tt | 150 ps | 169.45 ps at 70 of 14,618 pins | s4 |
| Port budgets | mbr 5.4, gfp 4.8, ch 5.4, lcas 4.8, ring 20 ns | in the SDC, held by the sdc and constrained checks | s4 |
| Outline | 3:2, 48 % of the scan-mapped frozen netlist | core 2,478.02 x 1,672.80 um (1.481:1), 47.99 % | o0 |
| Die | under 4.24 mm2 | 2,501.94 x 1,688.44 um, 4.2244 mm2 | s4 |
| Placed utilization | about 68 % final | 58.88 % after placement | s4 |
| Routing | met1 to met4, no overflow, no violation | 66,816 overflow; 341,252 violations after one pass; 39,601 overflow on the upright floorplan | s4, u2 |
| Signal layers | met1 to met4 | no signal wire above met4 | s4 |
| Scan | every flip-flop, 8 clk chains and 1 ring_clk chain | chains of 1,816 (six), 1,815 (two) and 92; shift simulation of the final netlist passes | s4 |
| Equivalence | final netlist equal to the RTL | passes (scan held off) | s4 |
| Cells | about 63,000 (planned 36,000), ceiling 72,000 | 64,383 synthesized | s4 |
| Throughput | at least 400 payload bytes a kilocycle | 1,269 | s4 |
| Bench | every run passes | 16 of 16 items | s4, CI |
| Coverage | 90 % of lines and branches | 100 % and 100 % | s4, CI |
| Mutants | 85 % of 30, 70 % of 20 in control | 29 of 30 (the survivor cannot be seen at the ports), 20 of 20 | s4, CI |
| Power | estimate of about 68 mW | 144.0 mW in the sustained run at tt_025C_1v80: 64.8 mW SRAMs (21.8 mW from their Liberty, 43 mW stated per macro), 29.2 mW clock tree cells, 50.0 mW other logic (an estimate) | s4 |
| Static IR drop | 3 % per rail | 0.27 % (4.83 mV, an estimate) | s4 |
| DRC and LVS | clean | 84,115 DRC markers; 1,315 shorts and 196,840 wires into SRAM met1 | s4 |

## ECO revision

The timing ECO moves the gfp\_ pins to the west end of the south edge and
repairs the block at the ECO budgets (gfp\_ 6.0 ns, ch\_ 6.6 ns) on the
routed base, with the RTL unchanged. In s4 `make signoff` ran it on the
base of the same run, with its change count, clock-cell comparison and
sign-off run (runs/signoff_s4.rst). The ECO's sign-off run reads SIGNOFF
FAIL, on a stale pending row of its own record check alone
(runs/signoff_s4.rst, section 5), with routing, antenna, DRC, LVS, slack,
clocks and electrical open as in the base. Its own figures are listed in
the following table.

| Figure | Limit | s4 |
|---|---|---|
| gfp\_ inputs, setup at ss | 6.0 ns budget | +1.425 ns in the ECO stage; passes at sign-off |
| ch_ready, setup at ss | 6.6 ns budget | +0.347 ns in the ECO stage; passes at sign-off (-1.441 ns at 181 endpoints in trial eco5, before the FIFO gate enable left ch_ready) |
| ch\_ outputs, setup at ss | 6.6 ns budget | -0.213 ns at 2 of 264 in the ECO stage; -0.316 ns at 6 of 358 at sign-off, on the detoured wires of the base's route |
| Hold at ff, these ports | no violation | +0.030 ns in the ECO stage |
| Changed cells | 4 % of the base's cells less taps, fill and decap | 145 of 82,736 (0.175 %): 4 added, 141 resized, no flip-flop |
| Clock cells and macros | equal to the base | equal (1,313 clock cells, 9 macros) |
| Frozen logic, clock tree, outline | kept | frozen check passes |
| Equivalence | ECO netlist equal to the RTL | passes |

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
