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

![Routed layout of run s23, standard cells by unit](runs/layout_units_s23.png)

The picture shows the routed base of release 2.4, made in run s23, with
its standard cells coloured by unit: LCAS sink red, aligner and write
buffers blue, register ring and bank green, word switch and channel FIFOs
orange, overhead extractor purple, SRAMs grey. The north-west corner
beside bank 4, the south-west corner beside bank 0 and eight rows in
front of every SRAM pin edge are left for wires.

The specification is doc/specification.rst, the port and register datasheet
doc/interface.rst, the integration notes doc/integration.rst and the review
findings doc/design_review.rst.

## Status

vcat_rx is **not signed off**, in either revision. Release 2.4 is commit
6a8b75b. `make signoff` ran both configurations end to end on it, in a
clean clone with an empty build folder on 14 threads with the locked
limits compared (whole run s23, 01:53 to 04:40 UTC on 2026-12-26,
runs/signoff_s23.rst). The base's sign-off run of the make read SIGNOFF
FAIL (22 passed): hold, the port-register skew and the slew at ff missed
with no pending row, and the rows of the clock pin slew at tt were stale
because that item now passes. The pending rows were renewed with s23's
figures, and the base's sign-off run, repeated on the same build (s23r),
read SIGNOFF OPEN (22 passed), with routing, antenna, DRC, LVS, slack,
clocks and electrical open. The ECO revision's sign-off run of the make
read SIGNOFF FAIL (23 passed) for the same reasons; with its rows renewed
it was repeated on the same build (s23s) and read SIGNOFF OPEN (23
passed) with the same open checks. Every figure of this section, of the
picture, of the tables below and of signoff/pending comes from s23 unless
it names another run. Releases 2.3 (595c251, runs/signoff_s22.rst), 2.2
(b6417e2), 2.1 (af01b69), 2.0 (84e8884), 1.9 (7c98d39), 1.8 (643c235),
1.7 (67e7a22), 1.6 (7b148b2), 1.5 (1658f6b), 1.4 (ac65122), 1.3
(a3f3576), 1.2 (e2bc0e9), 1.1 (cc06a4a) and 1.0 (ce4a0ba) are recorded
in runs/. The commits after 6a8b75b add the runs' records, pictures and
figures and renew the pending rows.

Release 2.4 keeps release 2.3's constraints and its clock-tree, repair,
antenna-repair, finishing and ECO stages, and changes three things:

- The aligner. A member of a fixed group that MBR_CFG disabled and
  enabled again before its group's next table change was refused at the
  first read after the enable (MST FAIL, a word lost), because its count
  of completed blocks had stopped at its last byte before the disable
  while its bank went on being written. Every byte of a member that takes
  part in no group now loads the count as well, compared with R of its
  configured group (design review section 15, interface section 5.2,
  specification section 5.4; tests member_return and member_return_lead).
- The floorplan. The south-west corner beside bank 0 carries wires only.
  The placer had put there the GFP pin buffers and drivers of bank 1's
  address pins, whose routes ran straight across bank 0 where the SRAM
  leaves no track (runs/route_corner.rst).
- The route. A whole run routes globally for ten rip-up rounds, which
  left the least overflow on the new placement, and makes two
  detailed-route passes.

Against release 2.3 (s22) the layout faults that the kit's rules find
fell and the timing got worse:

- The global route's overflow fell from 13,576 to 5,242, and no net
  crosses banks 0 and 7. The markers of the kit's rules inside the SRAMs
  (`make macro_drc`) fell from 5,953 to 274, with no via.1a; via3.1 is
  left at 2 places in bank 3. The router's violations after its passes
  fell from 152,484 to 116,907, the shorts from 52,444 to 44,289 and the
  sign-off's DRC markers from 25,516 to 18,224 (via.1a_b at 6 and
  via3.1_b at 2 places in the core among them).
- The antenna class rose from 155 to 205 nets, 36 of them into SRAM
  inputs; the worst is the tie-off of u_bank0.u_macro/clk1 on the SRAM's
  outer edge (11,542.53 against 400 on met4).
- With ten rounds the global route takes the nets that the overflow
  pushes out of the channels the long way round. Setup reads -6.858 ns
  at 3,195 endpoints (s22 -4.994 ns at 2,489) through a net of 0.99 pF,
  and the ch\_ outputs miss by 1.071 ns at 69 of 358. The routed clock
  tree reads 4.200 ns of insertion and 1.218 ns of skew (s22 3.561 and
  0.630 ns) from a tree that read as before after repair; which of the
  ten rounds, the second detailed pass or the new placement lengthened
  the clock nets was not measured apart. Hold, which passed in s22,
  misses at every corner in both modes (-0.208 ns at 444 endpoints at
  ff, worst gfp_data[1] to u_gfp.byte_data[1]), and the port-register
  skew misses (0.712 ns against 0.5 ns). The clock pin slew at tt now
  passes.

Every open class still rests on the route. The global route of the block
does not converge on met1 to met4, and the detailed router leaves met1
and met2 shorts in the opening and in channels A and B, where the LCAS
sink and the aligner's group logic gather. In s23's trials, more rip-up
rounds than ten raised the overflow again, and less of met1 and met2 for
the global route, as the detailed router's pin access would want,
overflowed five times as much (runs/route_corner.rst). The customer fixes
the outline at 48 % starting utilization, and the keep-outs leave the
placer no white space. The next steps are a timing and hold repair on the
routed database, a clock route that the signal detours cannot lengthen,
the member search over the rank tables, without which a diagnostic trial
routed with about half the overflow (runs/overflow_drivers.rst), and the
tie-offs of pins on the SRAMs' outer edges. Earlier trials and their outcomes are
listed in runs/index.rst and the records it names.

Closed:

- The five receive faults of design review section 11, the two of
  section 14 and the one of section 15, each with its test, and the
  eleven points of the interface document. The reviews of release 2.0's
  two changes (section 12) and of release 2.1's member configuration in
  the LCAS sink (section 13) found one wrong margin in the documents,
  corrected, and no fault.
- Bench 16 of 16 items (12 runs), coverage 100 % of lines and branches,
  mutants 29 of 30 and 20 of 20, gate-level simulation on the synthesized
  and final netlists (s23). The surviving mutant inverts arriving in a
  channel FIFO's clock-gate enable. Every arriving word is already counted
  in head_valid, so the mutant only opens the gate in more cycles, and no
  test can see it.
- The outline of the frozen RTL: core 2,478.02 x 1,672.80 um, die
  2,501.94 x 1,688.44 um (4.2244 mm2), 47.99 % starting utilization on the
  frozen netlist (specification section 6.1); the netlist of release 2.4
  starts at 46.37 %.
- The hand-off views of both revisions, each timing model and SPEF from
  its own corner's extraction, and the ECO revision's SDC read whole from
  its views folder.
- In s23: lock, design, size, bench, coverage, grid, structure,
  placement, macros, parasitics, corners, equivalence, exceptions,
  constrained, sdc, gate-level simulation, mutants, power, crossings, IR,
  RTL and the goals pass; the clock pin slew at tt passes; scan shift
  through all nine chains of the final netlist, the four-state reset check
  and the floorplan and scan targets pass.
- The ECO revision's own targets in s23: 1,048 changed cells (1.455 % of
  the base, limit 4 %), no flip-flop added, the clock cells and macros
  equal to the base's, equivalence and the frozen check passing, and the
  gfp\_ inputs (+1.281 ns after the ECO's route) within their budget.

Open, each with its rows in signoff/pending (figures of s23):

- Routing: 5,242 overflow after ten rounds, 116,907 violations after two
  detailed-route passes, 35,175 checker markers and 44,289 shorts.
- Antennas: 205 nets over the ratio, 36 of them into SRAM inputs (worst
  at u_bank0.u_macro/clk1, 11,542.53 against 400 on met4).
- DRC (18,224 markers, via.1a_b at 6 and via3.1_b at 2 places in the core
  among them) and LVS (1,200 shorts, and 741 faults where a wire touches
  an SRAM's inner met1 at its edge).
- The kit's rules inside the SRAMs (make macro_drc, a row whose reason
  starts with 'tool:', since signoff 1.6d still reads the kit's SRAMs as
  black boxes): 274 markers in 7 of the 9 SRAMs, via3.1 2 among them.
- Setup -6.858 ns at 3,195 endpoints (-0.026 ns after repair, before the
  route), the ch\_ outputs 1.071 ns short of the base budget at 69 of
  358, and 2,885 slew and 493 capacitance misses at ss_100C_1v60, 29 slew
  misses at ff_n40C_1v95.
- Hold at every corner in both modes: -0.322 ns at ss (23 endpoints),
  -0.279 ns at tt (239) and -0.208 ns at ff (444), on the routed clock
  tree; +0.091 ns after repair, before the route.
- The port-register skew of clk at ss: 0.712 ns against 0.5 ns at 17 of
  2,485 port registers.
- The project's clock report on the routed database: insertion 4.200 ns
  and skew 1.218 ns against 3.5 and 0.6 ns, and 24 clock-net pins over
  0.75 ns.
- The ECO revision: the ch\_ outputs miss their 6.6 ns budget by 0.737
  ns at 137 of 358 at sign-off (+0.066 ns after the ECO's placement,
  -0.752 ns at 142 of 264 after its route), ch_ready misses its budget by
  0.687 ns at 132 of 2,192 after the ECO's route (+0.359 ns after its
  placement; the sign-off run does not time it apart), the route left 877
  internal endpoints worse than the base's with no repair after it
  (setup -7.654 ns at 3,204), the base's hold misses stay (-0.187 ns at
  431 endpoints at ff), and the base's open classes remain: 262 antenna
  nets, 54,400 shorts, 23,620 DRC markers, 2,312 markers inside the SRAMs
  (1,748 in bank 3, where the ECO's route crosses it).
- Design review findings L6 and L7 (a silent member that does not carry,
  the vacancy seen up to one sweep late), F2 (pins reached through the
  core-die margin; the worst antenna net is such a tie-off), F4 (the
  context SRAM's read port facing channel B), N1 (the GFP pins beside the
  south-west corner, now wire-only), and the
  two cases left open in section 15 (a member enabled again together with
  a change of its group; a member enabled long after its last byte lay
  outside the window, with no byte since).

## Targets and results

Each target of the specification is listed in the following table with
the measured figure and the run that gave it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, ss 1.60 V 100 C with 5 % OCV | 12.0 ns (83.33 MHz) | -0.026 ns after the tree and repair, -6.858 ns at 3,195 endpoints at sign-off on the layout with shorts | s23 |
| Hold, ff -40 C 1.95 V | no violation | +0.091 ns after repair; -0.208 ns at 444 endpoints at sign-off (func and shift), -0.279 ns at tt and -0.322 ns at ss, on the routed clock tree | s23 |
| Ring clock | 50.0 ns, asynchronous | constrained, crossings check passes | s23 |
| Modes | func and shift | both timed at three corners; sdc, constrained and exceptions pass | s23 |
| Clock insertion delay | under 3.5 ns | 4.200 ns (clk) and 1.689 ns (ring_clk) on the routed database build/flow/final/vcat_rx.odb with its maximum-RC SPEF and the derates (`make clock_report`); `make clock_estimate` not run on this tree | s23 |
| Clock skew | under 0.6 ns | 1.218 ns (clk), 0.086 ns (ring_clk) on the routed database; port-register skew 0.712 ns against 0.5 ns (func, ss) at sign-off | s23 |
| Clock pin slew at tt | 150 ps | 138.81 ps at worst, no pin over | s23 |
| Clock net slew at ss | 0.75 ns (specification 4.4) | 1.263 ns at worst, 24 pins over, on the routed clock report | s23 |
| Port budgets | mbr 5.4, gfp 4.8, ch 5.4, lcas 4.8, ring 20 ns | in the SDC, held by the sdc and constrained checks; ch\_ outputs -1.071 ns at 69 of 358 | s23 |
| Outline | 3:2, 48 % of the scan-mapped frozen netlist | core 2,478.02 x 1,672.80 um (1.481:1), 47.99 % | o0 |
| Die | under 4.24 mm2 | 2,501.94 x 1,688.44 um, 4.2244 mm2 | s23 |
| Placed utilization | about 68 % final | 51.1 % of the core less macros after placement | s23 |
| Routing | met1 to met4, no overflow, no violation | 5,242 overflow after ten rounds; 116,907 violations after two passes | s23 |
| Signal layers | met1 to met4 | no signal wire above met4 | s23 |
| Scan | every flip-flop, 8 clk chains and 1 ring_clk chain | nine chains, every flip-flop on one; shift simulation of the final netlist passes | s23 |
| Equivalence | final netlist equal to the RTL | passes (scan held off) | s23 |
| Cells | about 63,000 (planned 36,000), ceiling 72,000 | 56,091 synthesized | s23 |
| Throughput | at least 400 payload bytes a kilocycle | 1,269 | s23 |
| Bench | every run passes | 16 of 16 items | s23, CI |
| Coverage | 90 % of lines and branches | 100 % and 100 % | s23, CI |
| Mutants | 85 % of 30, 70 % of 20 in control | 29 of 30 (the survivor cannot be seen at the ports), 20 of 20 | s23, CI |
| Power | estimate of about 68 mW | 117.7 mW in the sustained run at tt_025C_1v80: 64.8 mW SRAMs (from their Liberty and the stated per-macro figure), 21.7 mW clock tree cells, the rest other logic (an estimate) | s23 |
| Static IR drop | 3 % per rail | 0.42 % (7.5 mV, an estimate) | s23 |
| DRC and LVS | clean | 18,224 DRC markers; 1,200 shorts and 741 faults where a wire touches an SRAM's inner met1; inside the SRAMs (make macro_drc) 274 markers | s23 |

## ECO revision

The timing ECO moves the gfp\_ pins to the west end of the south edge and
repairs the block at the ECO budgets (gfp\_ 6.0 ns, ch\_ 6.6 ns) on the
routed base, with the RTL unchanged. Besides resizing and buffering on
failing paths, it puts a buffer beside each driver of a failing ch\_ path
whose slew exceeds 0.5 ns and repairs again (runs/eco_slow_drivers.rst).
It then compares the register-to-register and register-to-clock-gate
endpoints of both corners with the base's and repairs those its placement
made worse, with no flop or clock cell touched. In s23 `make signoff` ran
it on the base of the same run, with its views, change count, clock-cell
comparison, SRAM rule check and sign-off run (runs/signoff_s23.rst,
section 5). The ECO places no antenna diodes of its own; the nets it
routes again keep the base's. It does not repair the base's own hold
misses. Its own figures are listed in the following table.

| Figure | Limit | s23 |
|---|---|---|
| gfp\_ inputs, setup at ss | 6.0 ns budget | +1.393 ns before the ECO, +1.281 ns after its route; not timed apart in the sign-off run, whose worst setup path is internal |
| ch_ready, setup at ss | 6.6 ns budget | -2.273 ns at 734 of 2,192 before the ECO, +0.359 ns after its placement, -0.687 ns at 132 after its route; not timed apart in the sign-off run |
| ch\_ outputs, setup at ss | 6.6 ns budget | -2.27 ns at 227 of 264 before the ECO, +0.066 ns after placement, -0.752 ns at 142 after its route; -0.737 ns at 137 of 358 at sign-off |
| Internal endpoints against the base | none made worse | 22 after placement, 0 after the internal repair, 877 after the route (not repaired) |
| Hold at ff, these ports | no violation | +0.213 ns (ch\_ outputs), +0.137 ns (ch_ready), +0.115 ns (gfp\_; -0.209 ns at 14 of 27 before the ECO) after the ECO's route |
| Changed cells | 4 % of the base's cells less taps, fill and decap | 1,048 of 72,005 (1.455 %): 418 added, none a flip-flop, 630 resized |
| Clock cells and macros | equal to the base | equal (2,211 clock cells, 9 macros) |
| Frozen logic, clock tree, outline | kept | frozen check passes (ports, logic, clock tree, outline) |
| Equivalence | final netlist equal to the RTL | passes (scan held off) |
| The kit's rules inside the SRAMs | none broken | 2,312 markers in 8 of the 9 SRAMs (`make eco_macro_drc`), 1,748 of them in bank 3, via3.1 2 among them |

The ch\_ and ch_ready misses that remain run through the base's chains of
wire buffers across the detoured channels; the ECO's moves do not shorten
those wires, so a base whose route converges is their likely cure.

## Tools

The sign-off tool `signoff` (version 1.6d) is required: the project's
sign-off is its verdict on signoff/vcat_rx.toml, and only SIGNOFF PASS is
signed off. The flow uses Yosys with read_slang, OpenROAD, OpenSTA, KLayout,
Verilator and Icarus Verilog (Debian package iverilog, which .ci/run
installs where it is missing) as installed on the machine, the sky130A kit in $PDK_ROOT
(sky130_fd_sc_hd and sky130_sram_macros) and $FLOW_HOME for the platform's
technology files. The SRAM rule check runs KLayout's Python module
(klayout.db and klayout.rdb, in the machine's python3 and $PYTHON_EXE)
and the kit's KLayout deck. `make model` needs rumur (Debian package
rumur), and the model tests need pytest, which .ci/run installs.

## Commands

The test command is `make check`, which .ci/run calls.

| Command | What it does |
|---|---|
| `make check` | The test command, run by CI: sign-off of lock, design, bench, coverage and mutants, the model tests and the tests of the SRAM rule check, the four-state reset check, the flow through global placement and scan stitching, `signoff run --early` on the placed database and the floorplan and scan target check |
| `make synth`, `make floorplan`, `make place` | Flow stages; each keeps its database under build/flow/ and reruns only when the content of its inputs changed |
| `make cts`, `make clock_estimate`, `make repair`, `make route_trial`, `make groute`, `make droute`, `make finish`, `make clock_report`, `make views` | The clock tree with an estimate of its insertion and skew on placement parasitics, repair at both corners, a bounded global route with a congestion picture, global and detailed routing, fill and the GDS, the insertion and skew report on the routed database with its slow-corner SPEF and the constraints' derates, and the hand-off views in build/flow/views (timing model for each corner, abstract LEF, netlist, SPEF for each corner, GDS, constraints) |
| `make signoff` | Every stage down to the GDS and the views, with the route carried on while it overflows, the scan shift simulation of the final netlist, the four-state check, the target check, the SRAM rule check and the whole `signoff run` of the base, then the ECO, its views, its two checks, its SRAM rule check and `signoff run signoff/vcat_rx_eco.toml`, with a summary in build/signoff/summary.txt (hours, outside CI) |
| `make eco`, `make eco_views`, `make eco_count`, `make clock_cells` | The timing ECO on the routed base (gfp_ pins to the south edge, repair by resizing and buffering, incremental route, netlist, SPEF for each corner, GDS and SDC in build/eco), the ECO revision's hand-off views in build/eco/views from the base's view script, its change count against 4 % of the base's standard cells, and the comparison of both databases' clock cells and macros |
| `make macro_drc`, `make eco_macro_drc` | The kit's sky130A_mr.drc back-end rules on each SRAM's area of the base's or the ECO's GDS, pin and fill shapes counted as metal, against the same rules on the macro alone; fails on every new marker inside a macro (report in build/flow/final/macro_drc or build/eco/macro_drc; minutes) |
| `make scan_shift`, `make reset_xcheck` | The scan shift simulation of a stitched netlist and the four-state reset check |
| `make global_place` | Global placement and scan stitching with the macro and supply checks |
| `make model` | The two Murphi models (outside CI) |

build/ is the scratch area and is never committed.
