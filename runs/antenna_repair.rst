..
   ===========================================================================
   antenna_repair.rst   Run record: antenna repair on the carried-on route (an1)
   ===========================================================================

==============================================
Antenna repair on the carried-on route (an1)
==============================================

1  Why
======

flow/groute.tcl repairs antennas only when the global route ends without
overflow, so the sign-off runs s6 and s7 find 1,027 nets over the ratio
with no diode in the layout. Trial an1 ran the repair on a route that
overflows, to see whether it can serve while the route does not converge.

2  Run
======

an1 read s6's repaired database, set the flow's layers and adjustments,
ran the global route with three rounds (the overflow carried on), then
check_antennas, ``repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5
-ratio_margin 30`` as flow/groute.tcl calls it, check_antennas again and
check_placement, on 2 threads at low priority under a 50-minute limit,
beside the whole run s7. Its log reads as follows.

::

   [WARNING GRT-0115] Global routing finished with congestion.
   [INFO ANT-0002] Found 955 net violations.
   [INFO ANT-0001] Found 1143 pin violations.
   [INFO GRT-0012] Found 1616 antenna violations.
   [INFO GRT-0302] Inserted 370 jumpers for 350 nets.
   [INFO GRT-0012] Found 1329 antenna violations.
   [WARNING GRT-0243] Unable to repair antennas on net with diodes.
   [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
   [INFO GRT-0015] Inserted 3881 diodes.

After the diodes were legalized the repair went on alone on one thread
for about 40 minutes without a further line, until the limit stopped it
(exit 124), so neither the second check_antennas nor the placement check
ran.

3  Result
=========

On the overflowing route the repair put 370 jumpers on 350 nets and 3,881
diodes, about four for each net that the first check listed, and did not
finish its iterations. The diodes
would also take room in the channels that already overflow. The flow
keeps the repair behind a route without overflow, and the antenna class
stays open on its cause, the route (signoff/pending).

4  Repair with the congestion left (an2)
=========================================

Run an2 (2026-12-25, 20:49 UTC) took the repaired database of a flow run
of commit 4729096 in a clean clone (run b22, whose global route and
detailed route gave s21's figures: 13,576 overflow and 136,389 violations
after one pass), ran the global route as flow/groute.tcl does, with three
rounds and the overflow carried on, on 4 threads, and then
``repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
-allow_congestion``. The flag lets each round's incremental route end with
the congestion as it is. The rounds read as follows.

=====  ==========  =======  ===================  ======
Round  Violations  Jumpers  Left after jumpers   Diodes
=====  ==========  =======  ===================  ======
1      1,484       355      1,246                3,561
2      496         142      397                  1,427
3      161         36       135                  573
4      48          9        43                   246
5      41          5        36                   246
=====  ==========  =======  ===================  ======

The repair took 331 s and put 6,053 diodes. check_antennas then found 14
nets over the ratio on the global route. Setup at ss on global-route
parasitics read -2.783 ns (b22 -2.347 ns), hold at ff +0.046 ns. One
detailed-route pass of flow/droute.tcl on 10 threads (14 minutes) left
152,484 violations (b22 136,389), and check_antennas on its database
found 155 nets over the ratio (188 pins), where b22's final database had
979.

A scan of the platform's merged cell LEF for input pins without
ANTENNAGATEAREA found only the DIODE pins of sky130_fd_sc_hd__diode_2 and
sky130_ef_sc_hd__fakediode_2 and the supply pins of
sky130_ef_sc_hd__decap_12, so the cells need no copy of their LEF. The
SRAMs' run-time LEF copies (flow/macro_views.py) already gave each input
pin a gate area of 0.06 um2 to the flow; both sign-off configurations now
name those copies under their macros, so that the sign-off's antenna
check sees the same gate areas.

The repair is now part of flow/groute.tcl for a route carried on with
overflow. Its diodes take room in the channels that overflow, and the
router's violations rose by about 12 %; the route itself stays open
(signoff/pending).
