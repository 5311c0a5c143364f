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

![Routed layout of run s18, standard cells by unit](runs/layout_units_s18.png)

The picture shows the routed base of release 1.9, made in run s18, with
its standard cells coloured by unit: LCAS sink red, aligner and write
buffers blue, register ring and bank green, word switch and channel FIFOs
orange, overhead extractor purple, SRAMs grey. The north-west corner
beside bank 4 and eight rows in front of every SRAM pin edge are left for
wires.

The specification is doc/specification.rst, the port and register datasheet
doc/interface.rst, the integration notes doc/integration.rst and the review
findings doc/design_review.rst.

## Status

vcat_rx is **not signed off**, in either revision. Release 1.9 is commit
7c98d39. `make signoff` ran both configurations end to end on it, in a
clean clone with an empty build folder on 14 threads with the locked
limits compared (whole run s18, 00:55 to 02:46 UTC on 2026-12-24,
runs/signoff_s18.rst). Both sign-off runs of the make read SIGNOFF FAIL on
the clocks check, which had no pending row. The rows were renewed from
those reports (commit c30e0a8, no RTL, flow or constraint change) and the
two `signoff run` commands repeated on the same build read SIGNOFF
OPEN for the base (22 passed) and for the ECO revision (23 passed), with
routing, antenna, DRC, LVS, slack, clocks and electrical open, and the
same figures. Every figure of this section, of the picture, of the tables
below and of signoff/pending comes from s18 unless it names another run.
Releases 1.8 (643c235, runs/signoff_s15.rst), 1.7 (67e7a22), 1.6
(7b148b2), 1.5 (1658f6b), 1.4 (ac65122), 1.3 (a3f3576), 1.2 (e2bc0e9), 1.1
(cc06a4a) and 1.0 (ce4a0ba) are recorded in runs/. The commits after
7c98d39 add the run's record, pictures and figures and renew the pending
rows.

Release 1.9 mends five receive faults found after layout, each with a
bench test that failed before the mend (design review section 11,
interface sections 2.2, 5.2, 5.3 and 8.2): a byte with mbr_mframe and
without mbr_frame no longer restarts a member's framing (stray_mframe),
the read limit is checked again at a burst's first bank read with the R of
that cycle (read_limit), a group left without an accepted member drops
its reference and takes its members again after a common loss of lock
(group_outage), a carrying member whose word at the read position is not
yet written is refused and the word dropped (silent_member), and the
read-to-channel assertion follows a burst only while its group keeps its
channel (map_move). The interface document also closes eleven points that
a verifier had to guess at. The flow now measures the clock tree on the
routed database with its extracted parasitics and the constraints'
derates, the ECO revision's SDC reads whole from its own folder, and the
ECO stage compares its internal endpoints with the base's and repairs
those its placement made worse.

The mends cost 2,012 cells (56,101 against 54,089), and the global
route's overflow rose from 12,605 (s15) to 34,323, mostly over the
context SRAM, in the opening and in channel B, with the match stage's
member select among the new drivers. On that layout the router's
violations after one pass rose from 132,651 to 218,303, the shorts from
46,161 to 65,578 and the DRC markers from 21,373 to 36,601, so the layout
is further from clean than release 1.8's. Setup reads -2.180 ns at 1,842
endpoints (from u_aligner.lookup_group_held[0] to u_aligner.issue_busy),
the ch\_ outputs miss the base budget by 0.623 ns at 14 of 358, and hold
misses by 0.216 ns at 533 endpoints at ff and 0.240 ns at 275 at tt, from
the channel FIFOs' storage to the scan data pins of their pointers, on a
routed clock skew of 1.375 ns. The clock report on the routed database
reads 4.388 ns of insertion and 1.393 ns of skew, both over the limits,
where the same tree on placement estimates reads 3.362 and 0.523 ns. The
clocks check fails on the port-register skew (0.770 ns against 0.5 ns)
and the clock pin slew at tt (160.65 ps against 150 ps).

Every open class rests on one cause. The global route of the block does
not converge on met1 to met4: the route is carried on after three rounds,
more rip-up rounds did not make earlier routes converge (runs g15p and
g40p), and one detailed-route pass leaves violations whose shorts the
checks then see. Five diagnostic trials took one structure out of the
RTL each (runs/overflow_drivers.rst section 3). Without the rank tables
and the member search over them the bounded route left 7,210 overflow on
s13's flow, and neither an outline at 35 or 40 % utilization nor met5 for
signals closed it (runs/route_capacity.rst). The register bank's member
configuration and the LCAS sink's tables lead the drivers of the overflow
in s18 as in s15 (trial rs). The next steps are the rank sweep and the current table's
search, a cheaper form of the members' completed-word counts, a hold
repair after the route, and the patch where the register bank meets the
LCAS sink, each judged at the bounded global route with specification,
review and bench first. Earlier trials and their outcomes are listed in
runs/index.rst and the records it names.

Closed:

- The five receive faults of design review section 11, each with its
  test, and the eleven points of the interface document.
- Bench 16 of 16 items (12 runs), coverage 100 % of lines and branches,
  mutants 29 of 30 and 20 of 20, gate-level simulation on the synthesized
  and final netlists (s18). The surviving mutant inverts arriving in a
  channel FIFO's clock-gate enable. Every arriving word is already counted
  in head_valid, so the mutant only opens the gate in more cycles, and no
  test can see it.
- The outline of the frozen RTL: core 2,478.02 x 1,672.80 um, die
  2,501.94 x 1,688.44 um (4.2244 mm2), 47.99 % starting utilization on the
  frozen netlist (specification section 6.1); the netlist of release 1.9
  starts at 46.45 %.
- The hand-off views of both revisions, each timing model and SPEF from
  its own corner's extraction, and the ECO revision's SDC read whole from
  its views folder.
- In s18: lock, design, size, bench, coverage, grid, structure,
  placement, macros, parasitics, corners, equivalence, exceptions,
  constrained, sdc, gate-level simulation, mutants, power, crossings, IR,
  RTL and the goals pass; scan shift through all nine chains of the final
  netlist, the four-state reset check and the floorplan and scan targets
  pass.
- The ECO revision's own targets in s18: 534 changed cells (0.791 % of
  the base, limit 4 %), no flip-flop added, the clock cells and macros
  equal to the base's, equivalence and the frozen check passing, the
  gfp\_ inputs (+2.030 ns after the ECO's route) and ch_ready (+0.019 ns)
  within their budgets.

Open, each with its rows in signoff/pending (figures of s18):

- Routing: 34,323 overflow after three rounds, 218,303 violations after
  one detailed-route pass, 37,948 checker markers and 65,578 shorts.
- Antennas (1,141 nets), DRC (36,601 markers), LVS (1,028 shorts, and
  49,165 wires into the SRAMs' met1 where the route crosses them).
- Setup -2.180 ns at 1,842 endpoints (+0.046 ns after repair, before the
  route), the ch\_ outputs 0.623 ns short of the base budget at 14 of 358,
  hold -0.216 ns at ff_n40C_1v95 at 533 endpoints, -0.240 ns at
  tt_025C_1v80 at 275 and -0.048 ns at ss_100C_1v60 at 7, in both modes,
  and 1,609 slew and 427 capacitance misses at ss_100C_1v60.
- Clocks: port-register skew 0.770 ns against 0.5 ns, clock pin slew at
  tt 160.65 ps against 150 ps, and on the project's clock report the
  routed insertion (4.388 ns) and skew (1.393 ns) and 16 clock-net pins
  over 0.75 ns.
- The ECO revision: the ch\_ outputs miss their 6.6 ns budget by 0.679 ns
  at 36 of 358 at sign-off (+0.057 ns after the ECO's placement, -0.675
  ns at 36 of 264 after its route), its route left 206 internal endpoints
  worse than the base's with no repair after it, and the base's open
  classes remain.
- Design review findings L6 and L7 (a silent member that does not carry,
  the vacancy seen up to one sweep late), F2 (pins reached through the
  core-die margin), F4 and N1 (the south-west corner's crowding).

## Targets and results

Each target of the specification is listed in the following table with
the measured figure and the run that gave it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, ss 1.60 V 100 C with 5 % OCV | 12.0 ns (83.33 MHz) | +0.046 ns after the tree and repair, -2.180 ns at 1,842 endpoints at sign-off on the layout with shorts | s18 |
| Hold, ff -40 C 1.95 V | no violation | +0.089 ns after repair; -0.216 ns at 533 endpoints at sign-off (func and shift), -0.240 ns at 275 at tt | s18 |
| Ring clock | 50.0 ns, asynchronous | constrained, crossings check passes | s18 |
| Modes | func and shift | both timed at three corners; sdc, constrained and exceptions pass | s18 |
| Clock insertion delay | under 3.5 ns | 4.388 ns (clk) and 2.157 ns (ring_clk) on the routed database build/flow/final/vcat_rx.odb with its maximum-RC SPEF and the derates (`make clock_report`); 3.362 ns (clk) on the clock tree stage's database with placement estimates (`make clock_estimate`) | s18 |
| Clock skew | under 0.6 ns | 1.393 ns (clk), 0.090 ns (ring_clk) on the routed database; 0.523 ns (clk) on placement estimates; port-register skew 0.770 ns against 0.5 ns (func, ss) at sign-off | s18 |
| Clock pin slew at tt | 150 ps | 160.65 ps, 36 of 15,183 pins over (143.5 ps in s15) | s18 |
| Clock net slew at ss | 0.75 ns (specification 4.4) | 1.652 ns at worst, 16 pins over, on the routed clock report; 0.627 ns on placement estimates | s18 |
| Port budgets | mbr 5.4, gfp 4.8, ch 5.4, lcas 4.8, ring 20 ns | in the SDC, held by the sdc and constrained checks; ch\_ outputs -0.623 ns at 14 of 358 | s18 |
| Outline | 3:2, 48 % of the scan-mapped frozen netlist | core 2,478.02 x 1,672.80 um (1.481:1), 47.99 % | o0 |
| Die | under 4.24 mm2 | 2,501.94 x 1,688.44 um, 4.2244 mm2 | s18 |
| Placed utilization | about 68 % final | 51.4 % of the core less macros after placement | s18 |
| Routing | met1 to met4, no overflow, no violation | 34,323 overflow; 218,303 violations after one pass | s18 |
| Signal layers | met1 to met4 | no signal wire above met4 | s18 |
| Scan | every flip-flop, 8 clk chains and 1 ring_clk chain | nine chains, every flip-flop on one; shift simulation of the final netlist passes | s18 |
| Equivalence | final netlist equal to the RTL | passes (scan held off) | s18 |
| Cells | about 63,000 (planned 36,000), ceiling 72,000 | 56,101 synthesized | s18 |
| Throughput | at least 400 payload bytes a kilocycle | 1,269 | s18 |
| Bench | every run passes | 16 of 16 items | s18, CI |
| Coverage | 90 % of lines and branches | 100 % and 100 % | s18, CI |
| Mutants | 85 % of 30, 70 % of 20 in control | 29 of 30 (the survivor cannot be seen at the ports), 20 of 20 | s18, CI |
| Power | estimate of about 68 mW | 115.9 mW in the sustained run at tt_025C_1v80: 64.8 mW SRAMs (from their Liberty and the stated per-macro figure), 21.0 mW clock tree cells, the rest other logic (an estimate) | s18 |
| Static IR drop | 3 % per rail | 0.42 % (7.5 mV, an estimate) | s18 |
| DRC and LVS | clean | 36,601 DRC markers; 1,028 shorts and 49,165 wires into SRAM met1 | s18 |

## ECO revision

The timing ECO moves the gfp\_ pins to the west end of the south edge and
repairs the block at the ECO budgets (gfp\_ 6.0 ns, ch\_ 6.6 ns) on the
routed base, with the RTL unchanged. Besides resizing and buffering on
failing paths, it puts a buffer beside each driver of a failing ch\_ path
whose slew exceeds 0.5 ns and repairs again (runs/eco_slow_drivers.rst).
It then compares the register-to-register and register-to-clock-gate
endpoints of both corners with the base's and repairs those its placement
made worse, with no flop or clock cell touched. In s18 `make signoff` ran
it on the base of the same run, with its views, change count, clock-cell
comparison and sign-off run (runs/signoff_s18.rst, section 4). Its own
figures are listed in the following table.

| Figure | Limit | s18 |
|---|---|---|
| gfp\_ inputs, setup at ss | 6.0 ns budget | +2.154 ns before the ECO, +2.030 ns after its route; not timed apart in the sign-off run, whose worst setup path is internal |
| ch_ready, setup at ss | 6.6 ns budget | -1.692 ns at 525 of 2,192 before the ECO, +0.353 ns after its placement, +0.019 ns after its route; not timed apart in the sign-off run |
| ch\_ outputs, setup at ss | 6.6 ns budget | -1.820 ns at 167 of 264 before the ECO, +0.057 ns after placement, -0.675 ns at 36 after its route; -0.679 ns at 36 of 358 at sign-off |
| Internal endpoints against the base | none made worse | 9 after placement, 0 after the internal repair, 206 after the route (not repaired) |
| Hold at ff, these ports | no violation | +0.253 ns (ch\_ outputs), +0.114 ns (ch_ready), +0.283 ns (gfp\_) after the ECO's route |
| Changed cells | 4 % of the base's cells less taps, fill and decap | 534 of 67,541 (0.791 %): 138 added, none a flip-flop, 396 resized |
| Clock cells and macros | equal to the base | equal (2,327 clock cells, 9 macros) |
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
