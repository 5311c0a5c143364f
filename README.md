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

![Routed layout of run s22, standard cells by unit](runs/layout_units_s22.png)

The picture shows the routed base of release 2.3, made in run s22, with
its standard cells coloured by unit: LCAS sink red, aligner and write
buffers blue, register ring and bank green, word switch and channel FIFOs
orange, overhead extractor purple, SRAMs grey. The north-west corner
beside bank 4 and eight rows in front of every SRAM pin edge are left for
wires.

The specification is doc/specification.rst, the port and register datasheet
doc/interface.rst, the integration notes doc/integration.rst and the review
findings doc/design_review.rst.

## Status

vcat_rx is **not signed off**, in either revision. Release 2.3 is commit
595c251. `make signoff` ran both configurations end to end on it, in a
clean clone with an empty build folder on 14 threads with the locked
limits compared (whole run s22, 21:21 to 23:15 UTC on 2026-12-25,
runs/signoff_s22.rst; its flow stages ran on commit 090bea3, whose stage
inputs equal 595c251's). The base's sign-off run of the make read
SIGNOFF OPEN (22 passed), with routing, antenna, DRC, LVS, slack, clocks
and electrical open, with release 2.2's pending rows, none of them stale.
The ECO revision's sign-off run of the make read SIGNOFF OPEN (23 passed)
with the same open checks. The base's SRAM rule check whose figures are
given here ran on the same build after the make's own step had stopped
without a result (runs/signoff_s22.rst, section 1). The pending rows
were then renewed with s22's figures. Every figure of this section, of the
picture, of the tables below and of signoff/pending comes from s22
unless it names another run. Releases 2.2 (b6417e2, runs/signoff_s21.rst),
2.1 (af01b69, runs/signoff_s20.rst), 2.0 (84e8884, runs/signoff_s19.rst),
1.9 (7c98d39), 1.8 (643c235), 1.7 (67e7a22), 1.6 (7b148b2), 1.5
(1658f6b), 1.4 (ac65122), 1.3 (a3f3576), 1.2 (e2bc0e9), 1.1 (cc06a4a) and
1.0 (ce4a0ba) are recorded in runs/. The commits after 595c251 add the
run's record, pictures and figures and renew the pending rows.

Release 2.3 keeps release 2.2's RTL, floorplan, placement and clock tree,
and answers layout faults that the kit's rules find in the GDS but the
sign-off checks did not show:

- Antennas. The global-route stage now repairs antennas also on the
  route that is carried on with overflow (`repair_antennas
  -allow_congestion`: jumpers first, then diodes; run an2,
  runs/antenna_repair.rst). 155 nets stay over the ratio after the
  detailed route's single pass (s21: 979, with no repair), for 6,053
  diodes, which take room in the congested channels: the router's
  violations rose from 136,389 to 152,484 and the shorts from 45,371 to
  52,444.
- The SRAMs' inputs. Both sign-off configurations now name the flow's
  run-time copies of the SRAM LEFs, which give every input pin a gate
  area of 0.06 um2, so the sign-off's antenna check sees the nets into the
  macros: 27 of the 155 nets end at SRAM inputs. The kit's cell LEF gives
  every signal input a gate area already.
- Faults inside the SRAMs. The sign-off's DRC and LVS read the kit's SRAMs
  as black boxes, so a router via over one of a macro's own vias (via.1a
  and via3.1: a cut that is not a rectangle) was not shown. `make
  macro_drc` (scripts/macro_drc.py, runs/macro_drc.rst) runs the kit's
  sky130A_mr.drc back-end rules on each SRAM's area of the GDS, pin and
  fill shapes counted as metal, and fails on every marker that the macro
  alone does not have. In s22 it finds 5,953 in all nine SRAMs (via.1a 2,
  via3.1 2, most of the rest met1 to met4 spacing) where the carried-on
  route crosses the macros. It stands in a pending row whose reason
  starts with 'tool:'.
- The antenna ratios that a check on the GDS measures on merged metal are
  not measured by the project. Where a net's GDS ratio far exceeds its
  database ratio (ring_leaf_1620_net: 3,090 on met1 in the GDS, at most
  32 in the database of the same tree), the net's metal is joined to
  others' by the route's shorts, and the fault goes with the route.

In s22 the global route's overflow reads 13,576 as in s21, the router's
violations after one pass 152,484, the checker's markers 35,740, the
shorts 52,444, the DRC markers 25,516 and the wires into the SRAMs' met1
23,359. Hold passes at every corner in both modes (+0.045 ns at ff).
Setup reads -4.994 ns at 2,489 endpoints (s21 -4.507 ns at 2,465), on a
path of s21's kind from the register bank's group enable into an aligner
group entry, after -0.008 ns at repair. The ch\_ outputs miss the base
budget by 0.929 ns at 39 of 358 (s21 0.888 ns at 34). The routed clock
tree reads 3.561 ns of insertion and 0.630 ns of skew (limits 3.5 and 0.6
ns), and 16 clock pins read up to 156.24 ps of slew at tt against 150 ps.

Every open class rests on one cause. The global route of the block does
not converge on met1 to met4: the route is carried on after three rounds,
more rip-up rounds did not make earlier routes converge (runs g15p and
g40p), and one detailed-route pass leaves violations whose shorts the
checks then see. The customer fixes the outline at 48 % starting
utilization, and the keep-outs leave the placer no white space: it raises
any target density to a uniform 0.68 (GPL-0302). In s22, as in s21, the
overflow lies over banks 0, 7 and 1 and the context SRAM, in the lower
end channel west, and in a column of the LCAS sink east of the middle of
the opening; the SRAMs over which it lies are those where macro_drc finds
most faults. The next steps are that south-west crossing, the member
search over the rank tables, a repair round after the route, antenna
repair that puts fewer diodes in the congested channels, and a clock tree
that keeps leaf buffers near their sinks, each judged on several
placements, since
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
  and final netlists (s22). The surviving mutant inverts arriving in a
  channel FIFO's clock-gate enable. Every arriving word is already counted
  in head_valid, so the mutant only opens the gate in more cycles, and no
  test can see it.
- The outline of the frozen RTL: core 2,478.02 x 1,672.80 um, die
  2,501.94 x 1,688.44 um (4.2244 mm2), 47.99 % starting utilization on the
  frozen netlist (specification section 6.1); the netlist of release 2.3
  starts at 46.42 %.
- The hand-off views of both revisions, each timing model and SPEF from
  its own corner's extraction, and the ECO revision's SDC read whole from
  its views folder.
- In s22: lock, design, size, bench, coverage, grid, structure,
  placement, macros, parasitics, corners, equivalence, exceptions,
  constrained, sdc, gate-level simulation, mutants, power, crossings, IR,
  RTL and the goals pass; hold passes at every corner in both modes; every
  port-register skew item of the clocks check passes (0.244 ns in func at
  ss); scan shift through all nine chains of the final netlist, the
  four-state reset check and the floorplan and scan targets pass.
- The ECO revision's own targets in s22: 646 changed cells (0.894 % of
  the base, limit 4 %), no flip-flop added, the clock cells and macros
  equal to the base's, equivalence and the frozen check passing, hold
  passing at every corner, and the gfp\_ inputs (+2.099 ns after the
  ECO's route) within their budget.

Open, each with its rows in signoff/pending (figures of s22):

- Routing: 13,576 overflow after three rounds, 152,484 violations after
  one detailed-route pass, 35,740 checker markers and 52,444 shorts.
- Antennas: 155 nets over the ratio, 27 of them into SRAM inputs (worst
  at u_bank6.u_macro/addr0[3], 15,665 against 6,103.52 on met3).
- DRC (25,516 markers, via2.1a at 4 places in the core among them) and
  LVS (1,143 shorts, and 23,359 wires into the SRAMs' met1 where the route
  crosses them).
- The kit's rules inside the SRAMs (make macro_drc, a row whose reason
  starts with 'tool:'): 5,953 markers in all nine SRAMs, via.1a 2 and
  via3.1 2 among them.
- Setup -4.994 ns at 2,489 endpoints (-0.008 ns after repair, before the
  route), the ch\_ outputs 0.929 ns short of the base budget at 39 of 358,
  and 2,481 slew and 436 capacitance misses at ss_100C_1v60.
- The clock pin slew at tt_025C_1v80: 156.24 ps against 150 ps at 16 of
  15,148 flip-flop clock pins, in both modes.
- The project's clock report on the routed database: insertion 3.561 ns
  and skew 0.630 ns against 3.5 and 0.6 ns, and 5 clock-net pins over
  0.75 ns.
- The ECO revision: the ch\_ outputs miss their 6.6 ns budget by 0.861 ns
  at 61 of 358 at sign-off (+0.120 ns after the ECO's placement, -0.851
  ns at 59 of 264 after its route), ch_ready misses its budget by 0.474 ns
  at 159 of 2,192 after the ECO's route (+0.269 ns after its placement;
  the sign-off run does not time it apart), the route left 68 internal
  endpoints worse than the base's with no repair after it, and the base's
  open classes remain: 175 antenna nets, 62,344 shorts, 28,845 DRC
  markers, 6,322 markers inside the SRAMs, the clock pin slew at tt among
  them.
- Design review findings L6 and L7 (a silent member that does not carry,
  the vacancy seen up to one sweep late), F2 (pins reached through the
  core-die margin), F4 and N1 (the south-west corner's crowding).

## Targets and results

Each target of the specification is listed in the following table with
the measured figure and the run that gave it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, ss 1.60 V 100 C with 5 % OCV | 12.0 ns (83.33 MHz) | -0.008 ns after the tree and repair, -4.994 ns at 2,489 endpoints at sign-off on the layout with shorts | s22 |
| Hold, ff -40 C 1.95 V | no violation | +0.092 ns after repair; +0.045 ns at sign-off (func and shift); passes at every corner | s22 |
| Ring clock | 50.0 ns, asynchronous | constrained, crossings check passes | s22 |
| Modes | func and shift | both timed at three corners; sdc, constrained and exceptions pass | s22 |
| Clock insertion delay | under 3.5 ns | 3.561 ns (clk) and 1.609 ns (ring_clk) on the routed database build/flow/final/vcat_rx.odb with its maximum-RC SPEF and the derates (`make clock_report`); `make clock_estimate` not run on this tree | s22 |
| Clock skew | under 0.6 ns | 0.630 ns (clk), 0.058 ns (ring_clk) on the routed database; port-register skew 0.244 ns against 0.5 ns (func, ss) at sign-off | s22 |
| Clock pin slew at tt | 150 ps | 156.24 ps at worst, 16 of 15,148 pins over | s22 |
| Clock net slew at ss | 0.75 ns (specification 4.4) | 0.837 ns at worst, 5 pins over, on the routed clock report | s22 |
| Port budgets | mbr 5.4, gfp 4.8, ch 5.4, lcas 4.8, ring 20 ns | in the SDC, held by the sdc and constrained checks; ch\_ outputs -0.929 ns at 39 of 358 | s22 |
| Outline | 3:2, 48 % of the scan-mapped frozen netlist | core 2,478.02 x 1,672.80 um (1.481:1), 47.99 % | o0 |
| Die | under 4.24 mm2 | 2,501.94 x 1,688.44 um, 4.2244 mm2 | s22 |
| Placed utilization | about 68 % final | 51.5 % of the core less macros after placement | s22 |
| Routing | met1 to met4, no overflow, no violation | 13,576 overflow; 152,484 violations after one pass | s22 |
| Signal layers | met1 to met4 | no signal wire above met4 | s22 |
| Scan | every flip-flop, 8 clk chains and 1 ring_clk chain | nine chains, every flip-flop on one; shift simulation of the final netlist passes | s22 |
| Equivalence | final netlist equal to the RTL | passes (scan held off) | s22 |
| Cells | about 63,000 (planned 36,000), ceiling 72,000 | 55,754 synthesized | s22 |
| Throughput | at least 400 payload bytes a kilocycle | 1,269 | s22 |
| Bench | every run passes | 16 of 16 items | s22, CI |
| Coverage | 90 % of lines and branches | 100 % and 100 % | s22, CI |
| Mutants | 85 % of 30, 70 % of 20 in control | 29 of 30 (the survivor cannot be seen at the ports), 20 of 20 | s22, CI |
| Power | estimate of about 68 mW | 116.7 mW in the sustained run at tt_025C_1v80: 64.8 mW SRAMs (from their Liberty and the stated per-macro figure), 21.3 mW clock tree cells, the rest other logic (an estimate) | s22 |
| Static IR drop | 3 % per rail | 0.42 % (7.5 mV, an estimate) | s22 |
| DRC and LVS | clean | 25,516 DRC markers; 1,143 shorts and 23,359 wires into SRAM met1; inside the SRAMs (make macro_drc) 5,953 markers | s22 |

## ECO revision

The timing ECO moves the gfp\_ pins to the west end of the south edge and
repairs the block at the ECO budgets (gfp\_ 6.0 ns, ch\_ 6.6 ns) on the
routed base, with the RTL unchanged. Besides resizing and buffering on
failing paths, it puts a buffer beside each driver of a failing ch\_ path
whose slew exceeds 0.5 ns and repairs again (runs/eco_slow_drivers.rst).
It then compares the register-to-register and register-to-clock-gate
endpoints of both corners with the base's and repairs those its placement
made worse, with no flop or clock cell touched. In s22 `make signoff` ran
it on the base of the same run, with its views, change count, clock-cell
comparison, SRAM rule check and sign-off run (runs/signoff_s22.rst,
section 5). The ECO places no antenna diodes of its own; the nets it
routes again keep the base's. Its own figures are listed in the following
table.

| Figure | Limit | s22 |
|---|---|---|
| gfp\_ inputs, setup at ss | 6.0 ns budget | +2.164 ns before the ECO, +2.099 ns after its route; not timed apart in the sign-off run, whose worst setup path is internal |
| ch_ready, setup at ss | 6.6 ns budget | -2.388 ns at 790 of 2,192 before the ECO, +0.269 ns after its placement, -0.474 ns at 159 after its route; not timed apart in the sign-off run |
| ch\_ outputs, setup at ss | 6.6 ns budget | -2.129 ns at 161 of 264 before the ECO, +0.120 ns after placement, -0.851 ns at 59 after its route; -0.861 ns at 61 of 358 at sign-off |
| Internal endpoints against the base | none made worse | 19 after placement, 0 after the internal repair, 68 after the route (not repaired) |
| Hold at ff, these ports | no violation | +0.275 ns (ch\_ outputs), +0.202 ns (ch_ready), +0.305 ns (gfp\_) after the ECO's route |
| Changed cells | 4 % of the base's cells less taps, fill and decap | 646 of 72,244 (0.894 %): 195 added, none a flip-flop, 451 resized |
| Clock cells and macros | equal to the base | equal (2,234 clock cells, 9 macros) |
| Frozen logic, clock tree, outline | kept | frozen check passes (ports, logic, clock tree, outline) |
| Equivalence | final netlist equal to the RTL | passes (scan held off) |
| The kit's rules inside the SRAMs | none broken | 6,322 markers in all nine SRAMs (`make eco_macro_drc`), via.1a 2 and via3.1 2 among them |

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
