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

![Routed layout of run s21, standard cells by unit](runs/layout_units_s21.png)

The picture shows the routed base of release 2.2, made in run s21, with
its standard cells coloured by unit: LCAS sink red, aligner and write
buffers blue, register ring and bank green, word switch and channel FIFOs
orange, overhead extractor purple, SRAMs grey. The north-west corner
beside bank 4 and eight rows in front of every SRAM pin edge are left for
wires.

The specification is doc/specification.rst, the port and register datasheet
doc/interface.rst, the integration notes doc/integration.rst and the review
findings doc/design_review.rst.

## Status

vcat_rx is **not signed off**, in either revision. Release 2.2 is commit
b6417e2. `make signoff` ran both configurations end to end on it, in a
clean clone with an empty build folder on 14 threads with the locked
limits compared (whole run s21, 22:37 UTC on 2026-12-24 to 00:30 UTC on
2026-12-25, runs/signoff_s21.rst). The base's sign-off run of the make
read SIGNOFF FAIL: the pending rows of hold at ff named items that s21 passes, and the
clock pin slew at tt, which passed in s20, missed with no row. The rows
were renewed from that report, and the `signoff run` of the base repeated
on the same build read SIGNOFF OPEN (22 passed), with routing, antenna,
DRC, LVS, slack, clocks and electrical open. The ECO revision's run of the
make read SIGNOFF FAIL for the same reasons, and its repeated run with
renewed rows read SIGNOFF OPEN (23 passed) with the same open checks.
Every figure of this section, of the picture, of the tables below and of
signoff/pending comes from s21 unless it names another run. Releases 2.1 (af01b69,
runs/signoff_s20.rst), 2.0 (84e8884, runs/signoff_s19.rst), 1.9
(7c98d39), 1.8 (643c235), 1.7 (67e7a22), 1.6 (7b148b2), 1.5 (1658f6b), 1.4
(ac65122), 1.3 (a3f3576), 1.2 (e2bc0e9), 1.1 (cc06a4a) and 1.0 (ce4a0ba)
are recorded in runs/. The commits after b6417e2 add the run's record,
pictures and figures and renew the pending rows.

Release 2.2 mends two faults of the aligner's block counts (design review
section 14, interface section 5.2, specification section 5.4), each with
a bench test that failed before the change. The reads of a burst whose
first read lies beyond the read limit no longer judge a member by its
block count, so a member in order is no longer refused with MST FAIL when
its group's bursts fall behind (test burst_pause), and a byte outside the
window no longer loads its member's count, so a member whose MFI jumps
is refused without losing a word of its group (test mfi_jump). Release
2.1's member configuration in the LCAS sink and its seeded global
placement (runs/placement_balance.rst) are kept, and every other stage
of the flow is unchanged.

In s21 the change took 356 cells out of the synthesized netlist, and the
seeded placement kept release 2.1's arrangement of the units. The global
route's overflow reads 13,576 (s20 12,893), the router's violations after
one pass 136,389 (s20 130,842), the shorts 45,371, the DRC markers 23,228
and the wires into the SRAMs' met1 21,840. Hold now passes at every
corner in both modes. Setup reads -4.507 ns at 2,465 endpoints (s20
-3.286 ns at 1,861), on a path of s20's kind from the register bank's
group enable into an aligner group entry through a net that slews 3.1 ns,
after -0.008 ns at repair. The ch\_ outputs miss the base budget by
0.888 ns at 34 of 358 (s20 1.627 ns). The routed clock tree reads 3.620
ns of insertion and 0.700 ns of skew (limits 3.5 and 0.6 ns), and 16
clock pins on one leaf of the LCAS sink read up to 155.09 ps of slew at tt
against 150 ps.

Every open class rests on one cause. The global route of the block does
not converge on met1 to met4: the route is carried on after three rounds,
more rip-up rounds did not make earlier routes converge (runs g15p and
g40p), and one detailed-route pass leaves violations whose shorts the
checks then see. The customer fixes the outline at 48 % starting
utilization, and the keep-outs leave the placer no white space: it raises
any target density to a uniform 0.68 (GPL-0302). In s21 the overflow
lies over banks 0, 7 and 1 and the context SRAM, in the lower end channel
west, and in a column of the LCAS sink east of the middle of the opening.
The next steps are that south-west crossing, the member search over the
rank tables, a repair round after the route, and a clock tree that keeps
leaf buffers near their sinks, each judged on several placements, since
one placement of changed RTL can land anywhere in a wide spread. Earlier
trials and their outcomes are listed in runs/index.rst and the records it
names.

Closed:

- The five receive faults of design review section 11 and the two of
  section 14, each with its test, and the eleven points of the interface
  document. The reviews of release 2.0's two changes (section 12) and of
  release 2.1's member configuration in the LCAS sink (section 13) found
  one wrong margin in the documents, corrected, and no fault.
- Bench 16 of 16 items (12 runs), coverage 100 % of lines and branches,
  mutants 29 of 30 and 20 of 20, gate-level simulation on the synthesized
  and final netlists (s21). The surviving mutant inverts arriving in a
  channel FIFO's clock-gate enable. Every arriving word is already counted
  in head_valid, so the mutant only opens the gate in more cycles, and no
  test can see it.
- The outline of the frozen RTL: core 2,478.02 x 1,672.80 um, die
  2,501.94 x 1,688.44 um (4.2244 mm2), 47.99 % starting utilization on the
  frozen netlist (specification section 6.1); the netlist of release 2.2
  starts at 46.42 %.
- The hand-off views of both revisions, each timing model and SPEF from
  its own corner's extraction, and the ECO revision's SDC read whole from
  its views folder.
- In s21: lock, design, size, bench, coverage, grid, structure,
  placement, macros, parasitics, corners, equivalence, exceptions,
  constrained, sdc, gate-level simulation, mutants, power, crossings, IR,
  RTL and the goals pass; hold passes at every corner in both modes; every
  port-register skew item of the clocks check passes (0.228 ns in func at
  ss); scan shift through all nine chains of the final netlist, the
  four-state reset check and the floorplan and scan targets pass.
- The ECO revision's own targets in s21: 662 changed cells (1.000 % of
  the base, limit 4 %), no flip-flop added, the clock cells and macros
  equal to the base's, equivalence and the frozen check passing, hold
  passing at every corner, and the gfp\_ inputs (+2.164 ns after the
  ECO's route) within their budget.

Open, each with its rows in signoff/pending (figures of s21):

- Routing: 13,576 overflow after three rounds, 136,389 violations after
  one detailed-route pass, 36,001 checker markers and 45,371 shorts.
- Antennas (979 nets), DRC (23,228 markers), LVS (1,118 shorts, and
  21,840 wires into the SRAMs' met1 where the route crosses them).
- Setup -4.507 ns at 2,465 endpoints (-0.008 ns after repair, before the
  route), the ch\_ outputs 0.888 ns short of the base budget at 34 of 358,
  and 1,513 slew and 395 capacitance misses at ss_100C_1v60.
- The clock pin slew at tt_025C_1v80: 155.09 ps against 150 ps at 16 of
  15,148 flip-flop clock pins, all on one leaf buffer of the LCAS sink
  whose 16 sinks spread over 153 x 122 um, in both modes.
- The project's clock report on the routed database: insertion 3.620 ns
  and skew 0.700 ns against 3.5 and 0.6 ns, and 5 clock-net pins over
  0.75 ns.
- The ECO revision: the ch\_ outputs miss their 6.6 ns budget by 0.509 ns
  at 57 of 358 at sign-off (+0.008 ns after the ECO's placement, -0.508
  ns at 57 of 264 after its route), ch_ready misses its budget by 0.316 ns
  at 179 of 2,192 after the ECO's route (-0.075 ns at 1 after its
  placement; the sign-off run does not time it apart), the route left 372
  internal endpoints worse than the base's with no repair after it, and
  the base's open classes remain, the clock pin slew at tt among them.
- Design review findings L6 and L7 (a silent member that does not carry,
  the vacancy seen up to one sweep late), F2 (pins reached through the
  core-die margin), F4 and N1 (the south-west corner's crowding).

## Targets and results

Each target of the specification is listed in the following table with
the measured figure and the run that gave it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, ss 1.60 V 100 C with 5 % OCV | 12.0 ns (83.33 MHz) | -0.008 ns after the tree and repair, -4.507 ns at 2,465 endpoints at sign-off on the layout with shorts | s21 |
| Hold, ff -40 C 1.95 V | no violation | +0.092 ns after repair; +0.020 ns at sign-off (func and shift); passes at every corner | s21 |
| Ring clock | 50.0 ns, asynchronous | constrained, crossings check passes | s21 |
| Modes | func and shift | both timed at three corners; sdc, constrained and exceptions pass | s21 |
| Clock insertion delay | under 3.5 ns | 3.620 ns (clk) and 1.527 ns (ring_clk) on the routed database build/flow/final/vcat_rx.odb with its maximum-RC SPEF and the derates (`make clock_report`); `make clock_estimate` not run on this tree | s21 |
| Clock skew | under 0.6 ns | 0.700 ns (clk), 0.052 ns (ring_clk) on the routed database; port-register skew 0.228 ns against 0.5 ns (func, ss) at sign-off | s21 |
| Clock pin slew at tt | 150 ps | 155.09 ps at worst, 16 of 15,148 pins over, on one leaf of the LCAS sink | s21 |
| Clock net slew at ss | 0.75 ns (specification 4.4) | 0.852 ns at worst, 5 pins over, on the routed clock report | s21 |
| Port budgets | mbr 5.4, gfp 4.8, ch 5.4, lcas 4.8, ring 20 ns | in the SDC, held by the sdc and constrained checks; ch\_ outputs -0.888 ns at 34 of 358 | s21 |
| Outline | 3:2, 48 % of the scan-mapped frozen netlist | core 2,478.02 x 1,672.80 um (1.481:1), 47.99 % | o0 |
| Die | under 4.24 mm2 | 2,501.94 x 1,688.44 um, 4.2244 mm2 | s21 |
| Placed utilization | about 68 % final | 51.5 % of the core less macros after placement | s21 |
| Routing | met1 to met4, no overflow, no violation | 13,576 overflow; 136,389 violations after one pass | s21 |
| Signal layers | met1 to met4 | no signal wire above met4 | s21 |
| Scan | every flip-flop, 8 clk chains and 1 ring_clk chain | nine chains, every flip-flop on one; shift simulation of the final netlist passes | s21 |
| Equivalence | final netlist equal to the RTL | passes (scan held off) | s21 |
| Cells | about 63,000 (planned 36,000), ceiling 72,000 | 55,754 synthesized | s21 |
| Throughput | at least 400 payload bytes a kilocycle | 1,269 | s21 |
| Bench | every run passes | 16 of 16 items | s21, CI |
| Coverage | 90 % of lines and branches | 100 % and 100 % | s21, CI |
| Mutants | 85 % of 30, 70 % of 20 in control | 29 of 30 (the survivor cannot be seen at the ports), 20 of 20 | s21, CI |
| Power | estimate of about 68 mW | 116.3 mW in the sustained run at tt_025C_1v80: 64.8 mW SRAMs (from their Liberty and the stated per-macro figure), 21.1 mW clock tree cells, the rest other logic (an estimate) | s21 |
| Static IR drop | 3 % per rail | 0.42 % (7.5 mV, an estimate) | s21 |
| DRC and LVS | clean | 23,228 DRC markers; 1,118 shorts and 21,840 wires into SRAM met1 | s21 |

## ECO revision

The timing ECO moves the gfp\_ pins to the west end of the south edge and
repairs the block at the ECO budgets (gfp\_ 6.0 ns, ch\_ 6.6 ns) on the
routed base, with the RTL unchanged. Besides resizing and buffering on
failing paths, it puts a buffer beside each driver of a failing ch\_ path
whose slew exceeds 0.5 ns and repairs again (runs/eco_slow_drivers.rst).
It then compares the register-to-register and register-to-clock-gate
endpoints of both corners with the base's and repairs those its placement
made worse, with no flop or clock cell touched. In s21 `make signoff` ran
it on the base of the same run, with its views, change count, clock-cell
comparison and sign-off run (runs/signoff_s21.rst, section 4). Its own
figures are listed in the following table.

| Figure | Limit | s21 |
|---|---|---|
| gfp\_ inputs, setup at ss | 6.0 ns budget | +2.223 ns before the ECO, +2.164 ns after its route; not timed apart in the sign-off run, whose worst setup path is internal |
| ch_ready, setup at ss | 6.6 ns budget | -2.166 ns at 740 of 2,192 before the ECO, -0.075 ns at 1 after its placement, -0.316 ns at 179 after its route; not timed apart in the sign-off run |
| ch\_ outputs, setup at ss | 6.6 ns budget | -2.092 ns at 152 of 264 before the ECO, +0.008 ns after placement, -0.508 ns at 57 after its route; -0.509 ns at 57 of 358 at sign-off |
| Internal endpoints against the base | none made worse | 13 after placement, 0 after the internal repair, 372 after the route (not repaired) |
| Hold at ff, these ports | no violation | +0.262 ns (ch\_ outputs), +0.187 ns (ch_ready), +0.279 ns (gfp\_) after the ECO's route |
| Changed cells | 4 % of the base's cells less taps, fill and decap | 662 of 66,191 (1.000 %): 208 added, none a flip-flop, 454 resized |
| Clock cells and macros | equal to the base | equal (2,174 clock cells, 9 macros) |
| Frozen logic, clock tree, outline | kept | frozen check passes (ports, logic, clock tree, outline) |
| Equivalence | final netlist equal to the RTL | passes (scan held off) |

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
technology files. `make model` needs rumur (Debian package rumur), and the
model tests need pytest, which .ci/run installs.

## Commands

The test command is `make check`, which .ci/run calls.

| Command | What it does |
|---|---|
| `make check` | The test command, run by CI: sign-off of lock, design, bench, coverage and mutants, the model tests, the four-state reset check, the flow through global placement and scan stitching, `signoff run --early` on the placed database and the floorplan and scan target check |
| `make synth`, `make floorplan`, `make place` | Flow stages; each keeps its database under build/flow/ and reruns only when the content of its inputs changed |
| `make cts`, `make clock_estimate`, `make repair`, `make route_trial`, `make groute`, `make droute`, `make finish`, `make clock_report`, `make views` | The clock tree with an estimate of its insertion and skew on placement parasitics, repair at both corners, a bounded global route with a congestion picture, global and detailed routing, fill and the GDS, the insertion and skew report on the routed database with its slow-corner SPEF and the constraints' derates, and the hand-off views in build/flow/views (timing model for each corner, abstract LEF, netlist, SPEF for each corner, GDS, constraints) |
| `make signoff` | Every stage down to the GDS and the views, with the route carried on while it overflows, the scan shift simulation of the final netlist, the four-state check, the target check and the whole `signoff run` of the base, then the ECO, its views, its two checks and `signoff run signoff/vcat_rx_eco.toml`, with a summary in build/signoff/summary.txt (hours, outside CI) |
| `make eco`, `make eco_views`, `make eco_count`, `make clock_cells` | The timing ECO on the routed base (gfp_ pins to the south edge, repair by resizing and buffering, incremental route, netlist, SPEF for each corner, GDS and SDC in build/eco), the ECO revision's hand-off views in build/eco/views from the base's view script, its change count against 4 % of the base's standard cells, and the comparison of both databases' clock cells and macros |
| `make scan_shift`, `make reset_xcheck` | The scan shift simulation of a stitched netlist and the four-state reset check |
| `make global_place` | Global placement and scan stitching with the macro and supply checks |
| `make model` | The two Murphi models (outside CI) |

build/ is the scratch area and is never committed.
