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

![Routed layout of run s5, standard cells by unit](runs/layout_units_s5.png)

The picture shows the routed block of run s5 (release 1.1) with its
standard cells coloured by unit: LCAS sink red, aligner and write buffers
blue, register ring and bank green, word switch and channel FIFOs orange,
overhead extractor purple, SRAMs grey.

The specification is doc/specification.rst, the port and register datasheet
doc/interface.rst, the integration notes doc/integration.rst and the review
findings doc/design_review.rst.

## Status

vcat_rx is **not signed off**, in either revision. Release 1.1 is commit
cc06a4a: `make signoff` ran both configurations end to end on it, in a
clean clone on 14 threads with the locked limits compared (whole run s5,
08:20 to 12:01 UTC, runs/signoff_s5.rst), and every figure of this README
comes from s5 unless a row names another run. Release 1.0 (commit ce4a0ba,
whole run s4, runs/signoff_s4.rst) had the middle macro row lying. The
base reads SIGNOFF OPEN: 22 checks pass, and routing, antenna, DRC, LVS,
slack, clocks and electrical stay open. The ECO revision reads SIGNOFF
OPEN as well: 23 checks pass, the frozen check among them, and it is open
in the same seven classes, with the ch\_ outputs 1.635 ns short of their
6.6 ns budget at 68 endpoints on the base's detoured wires.

Every open class rests on one cause. The global route of the block does
not converge on met1 to met4: s5's bounded route leaves 37,286 overflow
after the tree and repair (66,816 in s4), the route is carried on, and one
detailed-route pass leaves 232,210 violations whose shorts the checks then
see. Thirty rip-up rounds in place of three end at 40,084 (run g30). The
upright middle row (commit e0e8c4a) and the wire-only end channels beside
bank 3 (commit cc06a4a) took the overflow down from s4's, and the
congestion left lies where the LCAS tables meet the register bank and
the aligner. The nets inside the LCAS sink and the aligner carry 42 % of
the placed wire and the nets between units less than a tenth
(runs/end_channels.rst), so the next step is less wired logic inside those
two units: the LCAS sink's member tables and rank sweep, and the aligner's
member search over the 64-member current and next tables.

Commit 38d7924, after the release, brings the hold of scan_en that the
shift mode signs off into the flow's repair (runs/scan_enable_hold.rst).
It has been through the bounded global route only (run sh3, 36,666
overflow).

The runs recorded after it (runs/clock_gates.rst) route sh3's databases
stage by stage: the timing-driven placement adds ten points of routing
demand to the integration placement and the clock tree three, and no
variant of the placement stage did better. HEAD therefore puts clock gates
in place of the load multiplexers of the LCAS sink's snapshot and next
table (four gates), of its received CTRL and SQ (one a member) and of the
write buffers' entries (one an entry), with the tree placing small gates
in place of a tap (specification sections 8 and 10, design review section
6). `make route_trial` on commit e95468c (run kp14, 14 threads) took the
netlist from 64,383 to 55,551 cells, the starting utilization to
45.78 %, and the bounded route after the tree and repair from 36,666 to
30,933 overflow, with clock insertion 3.431 ns and skew 0.375 ns
(congestion map runs/congestion_kp14.png). More rip-up
rounds do not make it converge (24,154 after 15 rounds, 41,342 after 40).
Setup after repair reads -0.193 ns on one of the aligner's member
searches (+0.005 ns in sh3). HEAD has been through the bounded global
route only, so the table below still gives release 1.1. A mutant
drawn in one of these trials showed that the bench saw the RS-Ack
decision of only four groups, and the test rs_ack_groups now checks all
twelve.

Closed:

- The outline restated on the scan-mapped netlist of the frozen RTL: core
  2,478.02 x 1,672.80 um, die 2,501.94 x 1,688.44 um (4.2244 mm2, goal
  4.24 mm2), 47.99 % starting utilization (specification section 6.1). The
  floorplan check binds 47.5 to 48.5 % on the frozen netlist and fails the
  old outline at 54.08 %. The netlist of release 1.1 starts at 48.82 %.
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
  the aligner now clears (review G2).
- Bench 16 of 16 items (12 runs), coverage 100 % of lines and branches,
  mutants 29 of 30 and 20 of 20, gate-level simulation 24 of 24 on the
  synthesized and final netlists, model tests 67 of 67. The surviving
  mutant inverts arriving in a channel FIFO's clock-gate enable. Every
  arriving word is already counted in head_valid, so the mutant only opens
  the gate in more cycles, and no test can see it.
- The planned size corrected to about 63,000 cells (specification 5.7); the
  row synth_cells left signoff/pending.
- In s5: lock, function, gate-level simulation, equivalence, RTL,
  structure, crossings, placement, macros, grid, power, IR, parasitics,
  corners, the constraint checks and the goals pass; scan shift through all
  nine chains of the final netlist, the four-state reset check, the
  floorplan and scan targets and the clock report pass (clk 3.408 ns
  insertion, 0.345 ns skew).
- The ECO revision's own targets in s5: 469 changed cells (0.571 % of the
  base, limit 4 %), no flip-flop added, the clock cells and macros equal to
  the base's, equivalence and the frozen check passing, gfp\_ (+0.515 ns) and ch_ready
  (+0.138 ns) within their budgets on the ECO's sign-off parasitics.

Open, each with its row in signoff/pending:

- Routing: 37,286 overflow after three rounds, 232,210 violations after
  one detailed-route pass, 36,907 checker markers and 73,871 shorts.
- On s5's layout: antennas (1,076 nets), DRC (53,118 markers), LVS (1,250
  shorts, and 79,216 wires into the SRAMs' met1 where the route crosses
  them), setup -2.331 ns at 980 endpoints (+0.005 ns after repair, before
  the route), the ch\_ outputs 1.280 ns short of the base budget at 17 of
  358 on one detoured net, hold -0.068 ns at 17 FIFO scan data pins and
  -0.113 ns in the shift mode at 35 scan enables, 13,528 slew misses at
  ss_100C_1v60, and clock slew at tt_025C_1v80 (153.91 ps against 150 ps at
  35 leaf pins).
- The ECO revision: the ch\_ outputs miss their 6.6 ns budget by 1.635 ns
  at 68 endpoints, on the base's worst output net, and the base's open
  classes remain.
- Review findings F2 (pins reached through the core-die margin) and F4.

## Targets and results

Each target of the specification is listed in the following table with
the measured figure and the run that gave it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, ss 1.60 V 100 C with 5 % OCV | 12.0 ns (83.33 MHz) | +0.005 ns after the tree and repair, -2.331 ns at sign-off on the layout with shorts | s5 |
| Hold, ff -40 C 1.95 V | no violation | +0.100 ns after repair; -0.068 ns at 17 endpoints at sign-off, and -0.113 ns in shift at tt at 35 | s5 |
| Ring clock | 50.0 ns, asynchronous | constrained, crossings check passes | s5 |
| Modes | func and shift | both timed at three corners; sdc, constrained and exceptions pass | s5 |
| Clock insertion delay | under 3.5 ns | 3.408 ns (clk), 0.856 ns (ring_clk) | s5 |
| Clock skew | under 0.6 ns | 0.345 ns (clk), 0.039 ns (ring_clk); port-register skew 0.415 ns against 0.5 ns | s5 |
| Clock pin slew at tt | 150 ps | 153.91 ps at 35 of 14,618 pins | s5 |
| Port budgets | mbr 5.4, gfp 4.8, ch 5.4, lcas 4.8, ring 20 ns | in the SDC, held by the sdc and constrained checks; ch\_ outputs -1.280 ns at 17 of 358 | s5 |
| Outline | 3:2, 48 % of the scan-mapped frozen netlist | core 2,478.02 x 1,672.80 um (1.481:1), 47.99 % | o0 |
| Die | under 4.24 mm2 | 2,501.94 x 1,688.44 um, 4.2244 mm2 | s5 |
| Placed utilization | about 68 % final | 58.22 % after placement | s5 |
| Routing | met1 to met4, no overflow, no violation | 37,286 overflow; 232,210 violations after one pass | s5 |
| Signal layers | met1 to met4 | no signal wire above met4 | s5 |
| Scan | every flip-flop, 8 clk chains and 1 ring_clk chain | chains of 1,816 (six), 1,815 (two) and 92; shift simulation of the final netlist passes | s5 |
| Equivalence | final netlist equal to the RTL | passes (scan held off) | s5 |
| Cells | about 63,000 (planned 36,000), ceiling 72,000 | 64,383 synthesized | s5 |
| Throughput | at least 400 payload bytes a kilocycle | 1,269 | s5 |
| Bench | every run passes | 16 of 16 items | s5, CI |
| Coverage | 90 % of lines and branches | 100 % and 100 % | s5, CI |
| Mutants | 85 % of 30, 70 % of 20 in control | 29 of 30 (the survivor cannot be seen at the ports), 20 of 20 | s5, CI |
| Power | estimate of about 68 mW | 143.7 mW in the sustained run at tt_025C_1v80: 64.8 mW SRAMs (21.8 mW from their Liberty, 43 mW stated per macro), 29.6 mW clock tree cells, 49.3 mW other logic (an estimate) | s5 |
| Static IR drop | 3 % per rail | 0.42 % (7.63 mV, an estimate), worst at the upright banks | s5 |
| DRC and LVS | clean | 53,118 DRC markers; 1,250 shorts and 79,216 wires into SRAM met1 | s5 |

## ECO revision

The timing ECO moves the gfp\_ pins to the west end of the south edge and
repairs the block at the ECO budgets (gfp\_ 6.0 ns, ch\_ 6.6 ns) on the
routed base, with the RTL unchanged. In s5 `make signoff` ran it on the
base of the same run, with its change count, clock-cell comparison and
sign-off run (runs/signoff_s5.rst, section 5). The ECO's sign-off run
reads SIGNOFF OPEN, with routing, antenna, DRC, LVS, slack, clocks and
electrical open as in the base. Its own
figures are listed in the following table.

| Figure | Limit | s5 |
|---|---|---|
| gfp\_ inputs, setup at ss | 6.0 ns budget | +0.819 ns in the ECO stage; +0.515 ns on the sign-off parasitics |
| ch_ready, setup at ss | 6.6 ns budget | +0.267 ns in the ECO stage; +0.138 ns on the sign-off parasitics |
| ch\_ outputs, setup at ss | 6.6 ns budget | +0.097 ns after placement, -1.425 ns at 42 of 264 in the ECO stage, -1.635 ns at 68 at sign-off, on the detoured wires of the base's route |
| Hold at ff, these ports | no violation | +0.198 ns (ch\_ outputs) in the ECO stage |
| Changed cells | 4 % of the base's cells less taps, fill and decap | 469 of 82,121 (0.571 %): 49 added, 420 resized, no flip-flop |
| Clock cells and macros | equal to the base | equal (1,394 clock cells, 9 macros) |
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
