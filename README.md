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

![Routed layout of run s3, standard cells by unit](runs/layout_units_s3.png)

The picture shows the routed block of run s3 with its standard cells
coloured by unit: LCAS sink red, aligner and write buffers blue, register
ring and bank green, word switch and channel FIFOs orange, overhead
extractor purple, SRAMs grey.

The specification is doc/specification.rst, the port and register datasheet
doc/interface.rst, the integration notes doc/integration.rst and the review
findings doc/design_review.rst.

## Status

vcat_rx is **not signed off**, in either revision. The global route of the
block does not converge on met1 to met4: the best bounded route (run o1)
leaves 57,916 overflow at 68.6 % of the capacity, and 50 rip-up rounds
raise it to 115,197 (runs/route_o1.rst). The RTL of the present commits
leaves 68,536 (run h0, commit 18b982f) and 66,285 (run h1, commit
a92465f), and channel B's through nets alone fill its horizontal tracks.
Density, channel heights, macro and pin moves, a fence for the LCAS sink,
clock gates from synthesis and routing over the SRAMs were tried against
it, and none comes near zero (runs/route_h.rst). Every layout figure below
therefore comes from a route carried on with overflow, and the routing,
antenna, DRC, LVS, slack and slew checks fail on its shorts. The timing ECO
revision is not yet run for the record.

The figures of this README come from the whole run s3, `make signoff` in a
clean clone of commit 4f2c74e on 14 threads (17:17 to 19:57 UTC,
runs/signoff_s3.rst), except where a row names a trial. Later commits
changed the RTL four times: 9671bb8 takes a setup regression of the
functional fixes off the read-start path (-1.285 ns after repair in s3,
-0.030 ns in trial tfix), 43511fa rewrites one part-select that Icarus
refused, which made the four-state check of s3 fail to compile, and e02ef39
clears a group's earliest position when its member moves to another group
(review G2); a fourth, a92465f, opens each channel FIFO's clock gate for a
waiting head word, so that ch_ready reaches no gate enable. Commit 779cfa7
builds the clk trunk with spines of two ribs and ribs of at most 600 um.
None of these has been through a whole run; a92465f went through the
bounded route (run h1), and the trunk through the tree and repair (ct3).

Closed:

- The outline restated on the scan-mapped netlist of the frozen RTL: core
  2,478.02 x 1,672.80 um, die 2,501.94 x 1,688.44 um (4.2244 mm2, goal
  4.24 mm2), 47.99 % starting utilization (specification section 6.1). The
  floorplan check binds 47.5 to 48.5 % on the frozen netlist and fails the
  old outline at 54.08 %; the netlist of commit 18b982f starts at 49.18 %
  in the same outline (run h0).
- The status reads through indexed, registered ports beside each table,
  with their review (design review section 4, G1 to G11), and the banks'
  unused port-1 clock held low. Together with the outline they
  took the bounded route's overflow from 107,224 to 57,916.
- The four functional misses, each with a directed test and a fix at its
  cause: latency on every burst (skip_latency), a K4 word at the 16 ms
  boundary (k4_boundary), the spread at the window's edge (spread_edge), and
  ring_node's unreachable branch, removed with its reason. A further test
  (rank_zero) catches the two mutants that the fixes left alive, and
  group_range shows that members configured beyond the last group take
  part in no group (review G1). group_move found that a group kept the
  earliest position of a member that had moved to another group, which
  the aligner now clears (review G2).
- Bench 16 of 16 items (12 runs), coverage 100 % of lines and branches
  (1,267 and 412), mutants 29 of 30 and 20 of 20, model tests 67 of 67, on
  commit a92465f. The survivor inverts arriving in a channel FIFO's
  clock-gate enable. Every arriving word is already counted in head_valid,
  so the mutant only opens the gate in more cycles, and no test can see
  it.
- The planned size corrected to about 63,000 cells (specification 5.7); the
  row synth_cells left signoff/pending.
- In s3: function, gate-level simulation on the final netlist, equivalence,
  crossings, structure, placement, macros, grid, power, IR, parasitics,
  corners and the constraint checks pass; scan shift through all nine
  chains of the final netlist passes; the clock tree meets 3.5 ns and 0.6 ns
  (3.499 ns and 0.414 ns on clk).

Open, each with its row in signoff/pending:

- Routing: the bounded route of s3 leaves 70,927 overflow, and one
  detailed-route pass leaves 355,209 violations. On commit a92465f the
  bounded route leaves 66,285 (run h1). The overflow lies at the corners
  of the opening and in channel B, whose through nets, most of them the
  LCAS sink's member-wide logic, alone fill its horizontal tracks.
  Routability-driven placement, shifted layer adjustments, write buffers
  placed at their banks (runs/route_o1.rst) and the ten trials of
  runs/route_h.rst did not remove it.
- On that layout: antennas (944 nets), DRC, LVS (shorts, and wires into
  the SRAMs' met1 where the route crosses them), setup -3.323 ns and hold
  -0.180 ns, 11,552 slew misses at ss_100C_1v60, and clock slew at
  tt_025C_1v80 (157.59 ps against 150 ps at 14 pins).
- The timing ECO revision: its scripts and configuration are written and
  tried on e3's and s3's routed bases (runs/eco_trial.rst), but not run by
  a whole make signoff.
- Review findings F2 (pins reached through the core-die margin; the banks'
  clk1 is now held low) and F4.

## Targets and results

Each target of the specification is listed in the following table with
the measured figure and the run that gave it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, ss 1.60 V 100 C with 5 % OCV | 12.0 ns (83.33 MHz) | -1.285 ns after the tree and repair, -3.323 ns at sign-off on the layout with shorts; -0.030 ns after repair on commit 9671bb8, -0.000 ns on a92465f and +0.009 ns with the new trunk | s3, tfix, h1, ct3 |
| Hold, ff -40 C 1.95 V | no violation | +0.094 ns after repair; -0.180 ns at 66 endpoints at sign-off | s3 |
| Ring clock | 50.0 ns, asynchronous | constrained, crossings check passes | s3 |
| Modes | func and shift | both timed at three corners; sdc, constrained and exceptions pass | s3 |
| Clock insertion delay | under 3.5 ns | 3.499 ns (clk), 0.810 ns (ring_clk); 3.303 ns on clk with the trunk of spines of two ribs, before routing | s3, ct3 |
| Clock skew | under 0.6 ns | 0.414 ns (clk), 0.045 ns (ring_clk); 0.422 ns on clk before routing | s3, ct3 |
| Clock pin slew at tt | 150 ps | 157.59 ps at 14 of 14,618 pins | s3 |
| Port budgets | mbr 5.4, gfp 4.8, ch 5.4, lcas 4.8, ring 20 ns | in the SDC, held by the sdc and constrained checks | s3 |
| Outline | 3:2, 48 % of the scan-mapped frozen netlist | core 2,478.02 x 1,672.80 um (1.481:1), 47.99 % | o0 |
| Die | under 4.24 mm2 | 2,501.94 x 1,688.44 um, 4.2244 mm2 | s3 |
| Placed utilization | about 68 % final | 59.1 % after placement | s3 |
| Routing | met1 to met4, no overflow, no violation | 70,927 overflow (57,916 in o1); 355,209 violations after one pass | s3, o1 |
| Signal layers | met1 to met4 | no signal wire above met4 | s3 |
| Scan | every flip-flop, 8 clk chains and 1 ring_clk chain | chains of 1,816 (six), 1,815 (two) and 92; shift simulation of the final netlist passes | s3 |
| Equivalence | final netlist equal to the RTL | passes (scan held off) | s3 |
| Cells | about 63,000 (planned 36,000), ceiling 72,000 | 64,058 synthesized (64,956 on commit 9671bb8) | s3, tfix |
| Throughput | at least 400 payload bytes a kilocycle | 1,269 | s3 |
| Bench | every run passes | 16 of 16 items | s3, CI |
| Coverage | 90 % of lines and branches | 100 % and 100 % | CI |
| Mutants | 85 % of 30, 70 % of 20 in control | 29 of 30 (the survivor cannot be seen at the ports), 20 of 20 | CI on a92465f |
| Power | estimate of about 68 mW | 144.0 mW in the sustained run at tt_025C_1v80: 64.8 mW SRAMs (21.8 mW from their Liberty, 43 mW stated per macro), 29.0 mW clock tree cells, 50.2 mW other logic (an estimate) | s3 |
| Static IR drop | 3 % per rail | 0.25 % on VPWR, 0.26 % on VGND (an estimate) | s3 |
| DRC and LVS | clean | 83,246 DRC markers; 1,249 shorts and 195,512 wires into SRAM met1 | s3 |

## ECO revision

The timing ECO moves the gfp\_ pins to the west end of the south edge and
repairs the block at the ECO budgets (gfp\_ 6.0 ns, ch\_ 6.6 ns) on the
routed base, with the RTL unchanged. It has run only as trials: in two
rounds on e3's routed base, as listed in the following table, and once by
its make targets on s3's routed base (trial eco5: gfp\_ +1.033 ns, ch\_
outputs -0.117 ns at 1 of 264, ch_ready -1.441 ns at 181, 157 changed cells
or 0.189 %, clock cells equal, and its sign-off run passing equivalence and
the frozen check), both in runs/eco_trial.rst.

| Figure | Limit | Trial |
|---|---|---|
| gfp\_ inputs, setup at ss | 6.0 ns budget | +0.796 ns |
| ch\_ outputs, setup at ss | 6.6 ns budget | -0.011 ns at 1 of 264 |
| ch_ready, setup at ss | 6.6 ns budget | -1.374 ns at 77 endpoints (seven of them FIFO clock-gate enables, which the RTL has since taken off ch_ready) |
| Hold at ff, these ports | no violation | +0.189 ns |
| Changed cells | 4 % of the base's cells less taps, fill and decap | 187 of 80,844 (0.231 %) |
| Clock cells and macros | equal to the base | equal (1,344 clock cells, 9 macros) |
| Frozen logic, clock tree, outline | kept | frozen check passes |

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
