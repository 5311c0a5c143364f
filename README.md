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

![Routed layout of run s20, standard cells by unit](runs/layout_units_s20.png)

The picture shows the routed base of release 2.1, made in run s20, with
its standard cells coloured by unit: LCAS sink red, aligner and write
buffers blue, register ring and bank green, word switch and channel FIFOs
orange, overhead extractor purple, SRAMs grey. The north-west corner
beside bank 4 and eight rows in front of every SRAM pin edge are left for
wires.

The specification is doc/specification.rst, the port and register datasheet
doc/interface.rst, the integration notes doc/integration.rst and the review
findings doc/design_review.rst.

## Status

vcat_rx is **not signed off**, in either revision. Release 2.1 is commit
af01b69. `make signoff` ran both configurations end to end on it, in a
clean clone with an empty build folder on 14 threads with the locked
limits compared (whole run s20, 17:58 to 20:02 UTC on 2026-12-24,
runs/signoff_s20.rst). Both sign-off runs of the make read SIGNOFF FAIL,
only because pending rows still named hold at tt, which s20 passes. The
rows were renewed from those reports, and the `signoff run` of the base
repeated on the same build read SIGNOFF OPEN (23 passed), with routing,
antenna, DRC, LVS, slack and electrical open. The ECO revision's
repeated run read SIGNOFF OPEN (24 passed) with the same open checks. Every figure of this section, of the
picture, of the tables below and of signoff/pending comes from s20 unless
it names another run. Releases 2.0 (84e8884, runs/signoff_s19.rst), 1.9
(7c98d39), 1.8 (643c235), 1.7 (67e7a22), 1.6 (7b148b2), 1.5 (1658f6b), 1.4
(ac65122), 1.3 (a3f3576), 1.2 (e2bc0e9), 1.1 (cc06a4a) and 1.0 (ce4a0ba)
are recorded in runs/. The commits after af01b69 add the run's record,
pictures and figures and renew the pending rows.

Release 2.1 makes two changes to release 2.0 (runs/placement_balance.rst).
The member configuration (MBR_CFG, 384 flip-flops) and its byte lookup
moved from the register bank into the LCAS sink, which reads every member
of it in every cycle, so the wires between the two units that led the
overflow are gone (specification sections 3.4 and 3.5, design review
section 13). Global placement now starts every register where release
2.0's global placement put it (flow/seeds.tcl). Each change alone left a
worse route: the placements of this block fall into different
arrangements of the register bank and the LCAS sink with small changes of
the RTL, and the new RTL placed from the usual start left 32,507 to
33,890 overflow in three trials. Together they left 13,052 to 13,681. A
trial that registered the extractor's member state in stage 1 was taken
back, and a placement region for the register bank (GPL-0305) and write
buffers seated at their banks failed.

In s20 the global route's overflow fell from 19,584 to 12,893, the
router's violations after one pass from 157,375 to 130,842, the shorts
from 53,712 to 43,347, the DRC markers from 24,756 to 23,112, the wires
into the SRAMs' met1 from 36,237 to 21,485 and the slew misses at ss from
2,144 to 1,512. Hold at tt now passes, and at ff three scan data pins miss
by up to 0.019 ns. The routed clock tree reads 3.553 ns of insertion and
0.650 ns of skew (limits 3.5 and 0.6 ns). Setup reads -3.286 ns at 1,861
endpoints (s19 -2.976 ns at 2,568), on a path from the register bank's
group enable into an aligner group entry through edges of up to 2.1 ns on
detoured nets, after +0.008 ns at repair. The ch\_ outputs miss the base
budget by 1.627 ns at 28 of 358.

Every open class rests on one cause. The global route of the block does
not converge on met1 to met4: the route is carried on after three rounds,
more rip-up rounds did not make earlier routes converge (runs g15p and
g40p), and one detailed-route pass leaves violations whose shorts the
checks then see. The customer fixes the outline at 48 % starting
utilization, and the keep-outs leave the placer no white space: it raises
any target density to a uniform 0.68 (GPL-0302). In s20 the overflow
lies over bank 0, the context SRAM and bank 7 and in the lower end channel
west, where the gfp\_ inputs and the aligner's strip beside bank 0 cross to
the rest of the block. The next steps are that south-west crossing, the
member search over the rank tables, and a hold repair after the route,
each judged on several placements, since one placement of changed RTL can
land anywhere in a wide spread. Earlier trials and their outcomes are
listed in runs/index.rst and the records it names.

Closed:

- The five receive faults of design review section 11, each with its
  test, and the eleven points of the interface document. The reviews of
  release 2.0's two changes (section 12) and of release 2.1's member
  configuration in the LCAS sink (section 13) found one wrong margin in
  the documents, corrected, and no fault.
- Bench 16 of 16 items (12 runs), coverage 100 % of lines and branches,
  mutants 29 of 30 and 20 of 20, gate-level simulation on the synthesized
  and final netlists (s20). The surviving mutant inverts arriving in a
  channel FIFO's clock-gate enable. Every arriving word is already counted
  in head_valid, so the mutant only opens the gate in more cycles, and no
  test can see it.
- The outline of the frozen RTL: core 2,478.02 x 1,672.80 um, die
  2,501.94 x 1,688.44 um (4.2244 mm2), 47.99 % starting utilization on the
  frozen netlist (specification section 6.1); the netlist of release 2.1
  starts at 46.47 %.
- The hand-off views of both revisions, each timing model and SPEF from
  its own corner's extraction, and the ECO revision's SDC read whole from
  its views folder.
- In s20: lock, design, size, bench, coverage, grid, structure,
  placement, macros, parasitics, corners, equivalence, exceptions,
  constrained, sdc, gate-level simulation, mutants, power, crossings, IR,
  RTL and the goals pass, and every item of the clocks check (port-register
  skew 0.328 ns, clock pin slew at tt 134.39 ps); hold at tt passes in
  both modes; scan shift through all nine chains of the final netlist, the
  four-state reset check and the floorplan and scan targets pass.
- The ECO revision's own targets in s20: 1,015 changed cells (1.530 % of
  the base, limit 4 %), no flip-flop added, the clock cells and macros
  equal to the base's, equivalence and the frozen check passing, and the
  gfp\_ inputs (+1.845 ns after the ECO's route) within their budget.

Open, each with its rows in signoff/pending (figures of s20):

- Routing: 12,893 overflow after three rounds, 130,842 violations after
  one detailed-route pass, 36,000 checker markers and 43,347 shorts.
- Antennas (946 nets), DRC (23,112 markers), LVS (1,169 shorts, and
  21,485 wires into the SRAMs' met1 where the route crosses them).
- Setup -3.286 ns at 1,861 endpoints (+0.008 ns after repair, before the
  route), the ch\_ outputs 1.627 ns short of the base budget at 28 of 358,
  hold -0.019 ns at ff_n40C_1v95 at three scan data pins in bank 7's write
  buffer, in both modes, and 1,512 slew and 394 capacitance misses at
  ss_100C_1v60.
- The project's clock report on the routed database: insertion 3.553 ns
  and skew 0.650 ns against 3.5 and 0.6 ns, and 6 clock-net pins over
  0.75 ns.
- The ECO revision: the ch\_ outputs miss their 6.6 ns budget by 0.436 ns
  at 48 of 358 at sign-off (+0.040 ns after the ECO's placement, -0.431
  ns at 45 of 264 after its route), ch_ready misses its budget by 1.048 ns
  at 386 of 2,192 after the ECO's route (-0.033 ns at 17 after its
  placement; the sign-off run does not time it apart), hold misses by
  0.018 ns at 3 endpoints at ff, the route left 91 internal endpoints worse
  than the base's with no repair after it, and the base's open classes
  remain.
- Design review findings L6 and L7 (a silent member that does not carry,
  the vacancy seen up to one sweep late), F2 (pins reached through the
  core-die margin), F4 and N1 (the south-west corner's crowding).

## Targets and results

Each target of the specification is listed in the following table with
the measured figure and the run that gave it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, ss 1.60 V 100 C with 5 % OCV | 12.0 ns (83.33 MHz) | +0.008 ns after the tree and repair, -3.286 ns at 1,861 endpoints at sign-off on the layout with shorts | s20 |
| Hold, ff -40 C 1.95 V | no violation | +0.089 ns after repair; -0.019 ns at three endpoints at sign-off (func and shift); passes at tt | s20 |
| Ring clock | 50.0 ns, asynchronous | constrained, crossings check passes | s20 |
| Modes | func and shift | both timed at three corners; sdc, constrained and exceptions pass | s20 |
| Clock insertion delay | under 3.5 ns | 3.553 ns (clk) and 1.643 ns (ring_clk) on the routed database build/flow/final/vcat_rx.odb with its maximum-RC SPEF and the derates (`make clock_report`); `make clock_estimate` not run on this tree | s20 |
| Clock skew | under 0.6 ns | 0.650 ns (clk), 0.017 ns (ring_clk) on the routed database; port-register skew 0.328 ns against 0.5 ns (func, ss) at sign-off | s20 |
| Clock pin slew at tt | 150 ps | 134.39 ps | s20 |
| Clock net slew at ss | 0.75 ns (specification 4.4) | 0.824 ns at worst, 6 pins over, on the routed clock report | s20 |
| Port budgets | mbr 5.4, gfp 4.8, ch 5.4, lcas 4.8, ring 20 ns | in the SDC, held by the sdc and constrained checks; ch\_ outputs -1.627 ns at 28 of 358 | s20 |
| Outline | 3:2, 48 % of the scan-mapped frozen netlist | core 2,478.02 x 1,672.80 um (1.481:1), 47.99 % | o0 |
| Die | under 4.24 mm2 | 2,501.94 x 1,688.44 um, 4.2244 mm2 | s20 |
| Placed utilization | about 68 % final | 51.4 % of the core less macros after placement | s20 |
| Routing | met1 to met4, no overflow, no violation | 12,893 overflow; 130,842 violations after one pass | s20 |
| Signal layers | met1 to met4 | no signal wire above met4 | s20 |
| Scan | every flip-flop, 8 clk chains and 1 ring_clk chain | nine chains, every flip-flop on one; shift simulation of the final netlist passes | s20 |
| Equivalence | final netlist equal to the RTL | passes (scan held off) | s20 |
| Cells | about 63,000 (planned 36,000), ceiling 72,000 | 56,110 synthesized | s20 |
| Throughput | at least 400 payload bytes a kilocycle | 1,269 | s20 |
| Bench | every run passes | 16 of 16 items | s20, CI |
| Coverage | 90 % of lines and branches | 100 % and 100 % | s20, CI |
| Mutants | 85 % of 30, 70 % of 20 in control | 29 of 30 (the survivor cannot be seen at the ports), 20 of 20 | s20, CI |
| Power | estimate of about 68 mW | 116.8 mW in the sustained run at tt_025C_1v80: 64.8 mW SRAMs (from their Liberty and the stated per-macro figure), 21.2 mW clock tree cells, the rest other logic (an estimate) | s20 |
| Static IR drop | 3 % per rail | 0.42 % (7.5 mV, an estimate) | s20 |
| DRC and LVS | clean | 23,112 DRC markers; 1,169 shorts and 21,485 wires into SRAM met1 | s20 |

## ECO revision

The timing ECO moves the gfp\_ pins to the west end of the south edge and
repairs the block at the ECO budgets (gfp\_ 6.0 ns, ch\_ 6.6 ns) on the
routed base, with the RTL unchanged. Besides resizing and buffering on
failing paths, it puts a buffer beside each driver of a failing ch\_ path
whose slew exceeds 0.5 ns and repairs again (runs/eco_slow_drivers.rst).
It then compares the register-to-register and register-to-clock-gate
endpoints of both corners with the base's and repairs those its placement
made worse, with no flop or clock cell touched. In s20 `make signoff` ran
it on the base of the same run, with its views, change count, clock-cell
comparison and sign-off run (runs/signoff_s20.rst, section 4). Its own
figures are listed in the following table.

| Figure | Limit | s20 |
|---|---|---|
| gfp\_ inputs, setup at ss | 6.0 ns budget | +1.950 ns before the ECO, +1.845 ns after its route; not timed apart in the sign-off run, whose worst setup path is internal |
| ch_ready, setup at ss | 6.6 ns budget | -1.700 ns at 813 of 2,192 before the ECO, -0.033 ns at 17 after its placement, -1.048 ns at 386 after its route; not timed apart in the sign-off run |
| ch\_ outputs, setup at ss | 6.6 ns budget | -2.826 ns at 163 of 264 before the ECO, +0.040 ns after placement, -0.431 ns at 45 after its route; -0.436 ns at 48 of 358 at sign-off |
| Internal endpoints against the base | none made worse | 10 after placement, 0 after the internal repair, 91 after the route (not repaired) |
| Hold at ff, these ports | no violation | +0.251 ns (ch\_ outputs), +0.171 ns (ch_ready), +0.226 ns (gfp\_) after the ECO's route |
| Changed cells | 4 % of the base's cells less taps, fill and decap | 1,015 of 66,323 (1.530 %): 288 added, none a flip-flop, 727 resized |
| Clock cells and macros | equal to the base | equal (2,231 clock cells, 9 macros) |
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
