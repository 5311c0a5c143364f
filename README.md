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

![Routed layout of run s19, standard cells by unit](runs/layout_units_s19.png)

The picture shows the routed base of release 2.0, made in run s19, with
its standard cells coloured by unit: LCAS sink red, aligner and write
buffers blue, register ring and bank green, word switch and channel FIFOs
orange, overhead extractor purple, SRAMs grey. The north-west corner
beside bank 4 and eight rows in front of every SRAM pin edge are left for
wires.

The specification is doc/specification.rst, the port and register datasheet
doc/interface.rst, the integration notes doc/integration.rst and the review
findings doc/design_review.rst.

## Status

vcat_rx is **not signed off**, in either revision. Release 2.0 is commit
84e8884. `make signoff` ran both configurations end to end on it, in a
clean clone with an empty build folder on 14 threads with the locked
limits compared (whole run s19, 05:02 to 07:27 UTC on 2026-12-24,
runs/signoff_s19.rst). Both sign-off runs of the make read SIGNOFF FAIL,
because pending rows still named items that s19 passes (the clocks
check's port-register skew and clock pin slew, and hold at the slow
corner). The rows were renewed from those reports (commits f8a613d and
221b84c, no RTL, flow or constraint change) and the two `signoff run`
commands repeated on the same build read SIGNOFF OPEN for the base (23
passed) and for the ECO revision (24 passed), with routing, antenna,
DRC, LVS, slack and electrical open, and the same figures. Every figure of
this section, of the picture, of the tables below and of signoff/pending
comes from s19 unless it names another run. Releases 1.9 (7c98d39,
runs/signoff_s18.rst), 1.8 (643c235), 1.7 (67e7a22), 1.6 (7b148b2), 1.5
(1658f6b), 1.4 (ac65122), 1.3 (a3f3576), 1.2 (e2bc0e9), 1.1 (cc06a4a) and
1.0 (ce4a0ba) are recorded in runs/. The commits after 84e8884 add the
run's record, pictures and figures, renew the pending rows, and correct
the read margin in the specification and one comment of
rtl/group_aligner.sv (design review section 12), which changes no logic.
They also hold a trial change of the RTL and its proof (2580939, b9cb546),
which 7994bb6 takes back, so the RTL of the last commit is release 2.0's
(runs/placement_balance.rst).

Release 2.0 keeps the receive mends of release 1.9 (design review
section 11) in a cheaper form and removes the select that crowded the
opening. Each member's count of completed words became a count of
completed 16-byte blocks, which the read margins allow (specification
section 5.4), and the LCAS sink's rank sweep now fetches from eight octet
registers loaded a cycle ahead instead of selecting among all 64 snapshot
entries, whose wires met in one column of the opening (specification
section 3.5, runs/sweep_fetch.rst). The global route's overflow fell from
34,323 to 19,584, the router's violations after one pass from 218,303 to
157,375, the shorts from 65,578 to 53,712 and the DRC markers from 36,601
to 24,756. The clock tree's wires run through the same channels, so the
routed tree improved with them: 3.647 ns of insertion and 0.753 ns of
skew against 4.388 and 1.393 ns, still over the limits, while the
sign-off run's port-register skew (0.350 ns) and clock pin slew at tt
(135.62 ps) now pass. Hold misses fell from 533 endpoints to one scan data
pin (-0.028 ns at ff, -0.001 ns at tt). Setup got worse: -2.976 ns at
2,568 endpoints, led by the extractor's select of a member's position and
MFI registers into the context SRAM's write data (-0.343 ns after repair
on the same path), and the ch\_ outputs miss the base budget by 1.192 ns
at 18 of 358.

Every open class rests on one cause. The global route of the block does
not converge on met1 to met4: the route is carried on after three rounds,
more rip-up rounds did not make earlier routes converge (runs g15p and
g40p), and one detailed-route pass leaves violations whose shorts the
checks then see. Five diagnostic trials took one structure out of the
RTL each (runs/overflow_drivers.rst section 3). Without the rank tables
and the member search over them the bounded route left 7,210 overflow on
s13's flow, and neither an outline at 35 or 40 % utilization nor met5 for
signals closed it (runs/route_capacity.rst). Layer adjustments that keep
met1 and met2 for pin access and a wide rule on the clock trunk were both
worse at the first detailed-route pass on s18's route (runs/sweep_fetch.rst
section 3). By driving register the register bank's member configuration
leads the remaining overflow, then the clock and the LCAS sink's current
group. Registering the extractor's member state in stage 1 and taking the
K4 word's group from the register bank's byte lookup passed the bench and
an induction proof, but left 21,909 to 28,443 overflow in four trial
placements against 18,477 to 19,788 in three of release 2.0's RTL, because
the register bank then spread south of the context SRAM. They were taken
back. A placement region for the bank stopped the placer (GPL-0305), and
seating the write buffers in front of their banks raised the overflow to
97,884 (runs/placement_balance.rst). Placements of one RTL spread by
about 7 % and those of slightly changed RTL by 30 %, so the next steps are
a way to hold the register bank in one place and to judge each change on
several placements, then the member search over the rank tables and a
hold repair after the route. Earlier trials and their outcomes are listed
in runs/index.rst and the records it names.

Closed:

- The five receive faults of design review section 11, each with its
  test, and the eleven points of the interface document. The review of
  release 2.0's two changes (section 12) found one wrong margin in the
  documents, corrected.
- Bench 16 of 16 items (12 runs), coverage 100 % of lines and branches,
  mutants 29 of 30 and 20 of 20, gate-level simulation on the synthesized
  and final netlists (s19). The surviving mutant inverts arriving in a
  channel FIFO's clock-gate enable. Every arriving word is already counted
  in head_valid, so the mutant only opens the gate in more cycles, and no
  test can see it.
- The outline of the frozen RTL: core 2,478.02 x 1,672.80 um, die
  2,501.94 x 1,688.44 um (4.2244 mm2), 47.99 % starting utilization on the
  frozen netlist (specification section 6.1); the netlist of release 2.0
  starts at 46.45 %.
- The hand-off views of both revisions, each timing model and SPEF from
  its own corner's extraction, and the ECO revision's SDC read whole from
  its views folder.
- In s19: lock, design, size, bench, coverage, grid, structure,
  placement, macros, parasitics, corners, equivalence, exceptions,
  constrained, sdc, gate-level simulation, mutants, power, crossings, IR,
  RTL and the goals pass, and every item of the clocks check (port-register
  skew 0.350 ns, clock pin slew at tt 135.62 ps); scan shift through all
  nine chains of the final netlist, the four-state reset check and the
  floorplan and scan targets pass.
- The ECO revision's own targets in s19: 783 changed cells (1.179 % of
  the base, limit 4 %), no flip-flop added, the clock cells and macros
  equal to the base's, equivalence and the frozen check passing, and the
  gfp\_ inputs (+1.764 ns after the ECO's route) within their budget.

Open, each with its rows in signoff/pending (figures of s19):

- Routing: 19,584 overflow after three rounds, 157,375 violations after
  one detailed-route pass, 36,871 checker markers and 53,712 shorts.
- Antennas (1,039 nets), DRC (24,756 markers), LVS (1,110 shorts, and
  36,237 wires into the SRAMs' met1 where the route crosses them).
- Setup -2.976 ns at 2,568 endpoints (-0.343 ns after repair, before the
  route), the ch\_ outputs 1.192 ns short of the base budget at 18 of 358,
  hold -0.028 ns at ff_n40C_1v95 and -0.001 ns at tt_025C_1v80 at one scan
  data pin, in both modes, and 2,144 slew and 523 capacitance misses at
  ss_100C_1v60.
- The project's clock report on the routed database: insertion 3.647 ns
  and skew 0.753 ns against 3.5 and 0.6 ns, and 9 clock-net pins over
  0.75 ns.
- The ECO revision: the ch\_ outputs miss their 6.6 ns budget by 1.003 ns
  at 81 of 358 at sign-off (+0.104 ns after the ECO's placement, -0.990
  ns at 79 of 264 after its route), ch_ready misses its budget by 0.166 ns
  at 14 of 2,192 after the ECO's route (+0.354 ns after its placement; the
  sign-off run does not time it apart), hold misses by 0.046 ns at 4
  endpoints at ff, the route left 1,017 internal endpoints worse than the
  base's with no repair after it, and the base's open classes remain.
- Design review findings L6 and L7 (a silent member that does not carry,
  the vacancy seen up to one sweep late), F2 (pins reached through the
  core-die margin), F4 and N1 (the south-west corner's crowding).

## Targets and results

Each target of the specification is listed in the following table with
the measured figure and the run that gave it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, ss 1.60 V 100 C with 5 % OCV | 12.0 ns (83.33 MHz) | -0.343 ns after the tree and repair, -2.976 ns at 2,568 endpoints at sign-off on the layout with shorts | s19 |
| Hold, ff -40 C 1.95 V | no violation | +0.096 ns after repair; -0.028 ns at one endpoint at sign-off (func and shift), -0.001 ns at one at tt | s19 |
| Ring clock | 50.0 ns, asynchronous | constrained, crossings check passes | s19 |
| Modes | func and shift | both timed at three corners; sdc, constrained and exceptions pass | s19 |
| Clock insertion delay | under 3.5 ns | 3.647 ns (clk) and 1.550 ns (ring_clk) on the routed database build/flow/final/vcat_rx.odb with its maximum-RC SPEF and the derates (`make clock_report`); 3.178 ns (clk) on the clock tree stage's database with placement estimates (`make clock_estimate`) | s19 |
| Clock skew | under 0.6 ns | 0.753 ns (clk), 0.032 ns (ring_clk) on the routed database; 0.417 ns (clk) on placement estimates; port-register skew 0.350 ns against 0.5 ns (func, ss) at sign-off | s19 |
| Clock pin slew at tt | 150 ps | 135.62 ps | s19 |
| Clock net slew at ss | 0.75 ns (specification 4.4) | 0.888 ns at worst, 9 pins over, on the routed clock report; 0.635 ns on placement estimates | s19 |
| Port budgets | mbr 5.4, gfp 4.8, ch 5.4, lcas 4.8, ring 20 ns | in the SDC, held by the sdc and constrained checks; ch\_ outputs -1.192 ns at 18 of 358 | s19 |
| Outline | 3:2, 48 % of the scan-mapped frozen netlist | core 2,478.02 x 1,672.80 um (1.481:1), 47.99 % | o0 |
| Die | under 4.24 mm2 | 2,501.94 x 1,688.44 um, 4.2244 mm2 | s19 |
| Placed utilization | about 68 % final | 51.4 % of the core less macros after placement | s19 |
| Routing | met1 to met4, no overflow, no violation | 19,584 overflow; 157,375 violations after one pass | s19 |
| Signal layers | met1 to met4 | no signal wire above met4 | s19 |
| Scan | every flip-flop, 8 clk chains and 1 ring_clk chain | nine chains, every flip-flop on one; shift simulation of the final netlist passes | s19 |
| Equivalence | final netlist equal to the RTL | passes (scan held off) | s19 |
| Cells | about 63,000 (planned 36,000), ceiling 72,000 | 56,126 synthesized | s19 |
| Throughput | at least 400 payload bytes a kilocycle | 1,269 | s19 |
| Bench | every run passes | 16 of 16 items | s19, CI |
| Coverage | 90 % of lines and branches | 100 % and 100 % | s19, CI |
| Mutants | 85 % of 30, 70 % of 20 in control | 29 of 30 (the survivor cannot be seen at the ports), 20 of 20 | s19, CI |
| Power | estimate of about 68 mW | 116.4 mW in the sustained run at tt_025C_1v80: 64.8 mW SRAMs (from their Liberty and the stated per-macro figure), 21.2 mW clock tree cells, the rest other logic (an estimate) | s19 |
| Static IR drop | 3 % per rail | 0.42 % (7.5 mV, an estimate) | s19 |
| DRC and LVS | clean | 24,756 DRC markers; 1,110 shorts and 36,237 wires into SRAM met1 | s19 |

## ECO revision

The timing ECO moves the gfp\_ pins to the west end of the south edge and
repairs the block at the ECO budgets (gfp\_ 6.0 ns, ch\_ 6.6 ns) on the
routed base, with the RTL unchanged. Besides resizing and buffering on
failing paths, it puts a buffer beside each driver of a failing ch\_ path
whose slew exceeds 0.5 ns and repairs again (runs/eco_slow_drivers.rst).
It then compares the register-to-register and register-to-clock-gate
endpoints of both corners with the base's and repairs those its placement
made worse, with no flop or clock cell touched. In s19 `make signoff` ran
it on the base of the same run, with its views, change count, clock-cell
comparison and sign-off run (runs/signoff_s19.rst, section 4). Its own
figures are listed in the following table.

| Figure | Limit | s19 |
|---|---|---|
| gfp\_ inputs, setup at ss | 6.0 ns budget | +1.887 ns before the ECO, +1.764 ns after its route; not timed apart in the sign-off run, whose worst setup path is internal |
| ch_ready, setup at ss | 6.6 ns budget | -1.999 ns at 244 of 2,192 before the ECO, +0.354 ns after its placement, -0.166 ns at 14 after its route; not timed apart in the sign-off run |
| ch\_ outputs, setup at ss | 6.6 ns budget | -2.387 ns at 181 of 264 before the ECO, +0.104 ns after placement, -0.990 ns at 79 after its route; -1.003 ns at 81 of 358 at sign-off |
| Internal endpoints against the base | none made worse | 29 after placement, 0 after the internal repair, 1,017 after the route (not repaired) |
| Hold at ff, these ports | no violation | +0.288 ns (ch\_ outputs), +0.183 ns (ch_ready), +0.342 ns (gfp\_) after the ECO's route |
| Changed cells | 4 % of the base's cells less taps, fill and decap | 783 of 66,416 (1.179 %): 253 added, none a flip-flop, 530 resized |
| Clock cells and macros | equal to the base | equal (2,146 clock cells, 9 macros) |
| Frozen logic, clock tree, outline | kept | frozen check passes (ports, logic, clock tree, outline) |
| Equivalence | final netlist equal to the RTL | passes (scan held off) |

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
| `make cts`, `make clock_estimate`, `make repair`, `make route_trial`, `make groute`, `make droute`, `make finish`, `make clock_report`, `make views` | The clock tree with an estimate of its insertion and skew on placement parasitics, repair at both corners, a bounded global route with a congestion picture, global and detailed routing, fill and the GDS, the insertion and skew report on the routed database with its slow-corner SPEF and the constraints' derates, and the hand-off views in build/flow/views (timing model for each corner, abstract LEF, netlist, SPEF for each corner, GDS, constraints) |
| `make signoff` | Every stage down to the GDS and the views, with the route carried on while it overflows, the scan shift simulation of the final netlist, the four-state check, the target check and the whole `signoff run` of the base, then the ECO, its views, its two checks and `signoff run signoff/vcat_rx_eco.toml`, with a summary in build/signoff/summary.txt (hours, outside CI) |
| `make eco`, `make eco_views`, `make eco_count`, `make clock_cells` | The timing ECO on the routed base (gfp_ pins to the south edge, repair by resizing and buffering, incremental route, netlist, SPEF for each corner, GDS and SDC in build/eco), the ECO revision's hand-off views in build/eco/views from the base's view script, its change count against 4 % of the base's standard cells, and the comparison of both databases' clock cells and macros |
| `make scan_shift`, `make reset_xcheck` | The scan shift simulation of a stitched netlist and the four-state reset check |
| `make global_place` | Global placement and scan stitching with the macro and supply checks |
| `make model` | The two Murphi models (outside CI) |

build/ is the scratch area and is never committed.
