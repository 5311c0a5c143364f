..
   ===========================================================================
   scan_enable_hold.rst   Run record: hold of scan_en in the shift mode
   ===========================================================================

===========================================
Hold of scan_en in the shift mode (sh runs)
===========================================

1  Cause
========

The whole run s5 left hold misses in the shift mode from scan_en to the
scan enables of clk registers, with the enable launched by ring_clk.

::

   fail hold/shift/tt_025C_1v80: -0.11344 ns (at least 0), scan_en to u_ring.u_bank.cfg_member_group[223]$_DFFE_PN0P_/SCE; 35 of 44279 endpoints miss
   fail hold/shift/ff_n40C_1v95: -0.073401 ns (at least 0), scan_en to u_ring.u_bank.cfg_member_group[223]$_DFFE_PN0P_/SCE; 45 of 44279 endpoints miss
   fail hold/shift/ss_100C_1v60: -0.012794 ns (at least 0), scan_en to u_ring.u_bank.cfg_member_group[224]$_DFFE_PN0P_/SCE; 7 of 44279 endpoints miss

The shift mode gives scan_en a budget against both clocks, so an enable
that changes at ring_clk's mean arrival (0.46 ns at tt) must not reach a
clk register before that register's clock (2.34 ns at tt, behind the
register bank's clock gate). The flow's constraints never timed that
check. Their multicycle for scan_en was written from the port, so it also
applied to the ring_clk launch, and with the clocks of the functional mode
(12 and 50 ns) it moved that hold check to the clk edge at -114 ns.
The false path across the clocks covered hold as well as setup. On s5's
repaired database, with placement parasitics at ff_n40C_1v95, the worst
hold from scan_en read +0.930 ns in the flow's constraints and +0.010 ns
in the shift mode's.

2  Fix
======

flow/constraints/vcat_rx_flow.sdc now names the launching clock in the
multicycles (clk through scan_en to clk) and keeps the false paths across
the clocks for setup only. The flow's constraints then read the same hold
from scan_en as the shift mode (+0.010 ns at ff_n40C_1v95 and +0.046 ns at
ss_100C_1v60 on s5's repaired database), and the hold repair with its
0.1 ns margin takes those paths in.

3  Trial
========

Run sh2 repeated the repair stage on s5's clock tree database with the
changed constraints, on 4 threads. The runs compare as follows.

=======================================  ==============  ==============
Figure                                   s5 repair       sh2
=======================================  ==============  ==============
Endpoints with hold misses found         84              218
Hold buffers inserted                    84              85
Setup WNS at ss_100C_1v60 after repair   +0.005 ns       +0.005 ns
Hold WNS at ff_n40C_1v95 after repair    +0.100 ns       +0.100 ns
scan_en hold in the shift mode, ff       +0.010 ns       +0.392 ns
scan_en hold in the shift mode, ss       +0.046 ns       +1.243 ns
=======================================  ==============  ==============

The shift-mode figures are from the shift mode's constraints with
placement parasitics on the repaired databases.

Run sh3 took commit 55d8970, which holds the change, through ``make
route_trial`` in a clean clone on 6 threads. Its placement, repair and
shift-mode figures equal sh2's (218 hold endpoints, 85 hold buffers,
setup +0.005 ns, scan_en hold +0.392 ns at ff_n40C_1v95), and its bounded
route leaves 36,666 overflow at 69.54 % of the capacity, against 36,688 in
t1r.

4  Not checked
==============

The flow repairs at ss_100C_1v60 and ff_n40C_1v95 only, where the misses
of s5 were worst at tt_025C_1v80. The change has not been through a
detailed route or sign-off; the next whole run gives those figures. The
functional-mode hold misses of s5 (scan data pins of channel FIFOs, -0.068
ns at ff_n40C_1v95) have another cause and are listed in
runs/signoff_s5.rst.

5  Hold margin after s6 (hm2)
=============================

In s6 repair left hold at +0.087 ns at ff_n40C_1v95, and the sign-off run
found -0.080 ns at 50 scan data pins of write-buffer entries (bank 6's
buffer, entry 0 to entry 6), so the route took up to 0.17 ns from paths
that repair had judged on placement parasitics. Trial hm2 repaired kp14's
clock-tree database (the same database as s6's) with a hold margin of
0.2 ns in place of 0.1 ns and routed it by the bounded global route, on 6
threads beside a CI run.

=====================  ===============  ===============
Figure                 kp14 (0.1 ns)    hm2 (0.2 ns)
=====================  ===============  ===============
Hold endpoints found   596              5,390
Hold buffers inserted  552              4,707
Setup after repair     -0.193 ns        -0.193 ns
Hold after repair      +0.087 ns        +0.191 ns
Demand                 66.02 %          66.61 %
Overflow               30,933           33,016
=====================  ===============  ===============

A margin that covers the route's change puts 4,155 more buffers into the
congested channels. The margin stays at 0.1 ns. The misses lie on short
scan hops between entries of one write buffer, so a larger margin for
scan data pins alone, or chains that do not hop between neighbouring
entries, is the next thing to try. Neither was run.

6  Chains ordered by clock gate (sc)
====================================

Trial sc orders each chain by nearest neighbour as before, but counts a
hop to a flip-flop behind another clock gate as 30 um longer than it is,
so that a chain takes the nearby flip-flops of one gate before it moves
on. The partition into eight chains is unchanged. The trial ran `make
route_trial` on 4 threads from s6's synthesis and floorplan, and b4 ran
the committed flow in the same way as its baseline. b4 matches kp14 (14
threads) within 34 overflow and to the picosecond in setup and hold, so
the thread count hardly moves the placement.

Direct scan hops were counted on the repaired databases as a flip-flop's
Q driving another's SCD with no cell between, across gates when the
first clock gate above the two clock pins differs.

=============================  ===============  ===============
Figure                         b4 (committed)   sc
=============================  ===============  ===============
Direct hops across gates       5,133            1,268
Of them into write buffers     2,488            578
Hold buffers inserted          553              364
Setup after repair             -0.193 ns        -0.223 ns
Hold after repair              +0.087 ns        +0.090 ns
Demand                         65.94 %          66.28 %
Overflow                       30,967           32,025
=============================  ===============  ===============

The scan shift simulation passed through all nine chains of sc's placed
netlist. The order leaves a quarter of the exposed hops and a third fewer
hold buffers, but whether the route's shift of up to 0.17 ns still breaks
the hops that remain was not measured, because sc was not routed. With the
overflow 3.4 % higher and no routed hold figure, the change was not
committed then.

After s6's release, `make groute` (three rounds, the overflow carried on,
4 threads) ran on the repaired databases of b4 and sc, and timed both on
the global route's parasitics. b4 reproduced s6's global route to the
unit and the picosecond.

=============================  ===============  ===============
Global-route stage             b4 (as s6)       sc
=============================  ===============  ===============
Overflow                       31,073           32,089
Setup at ss (propagated)       -1.054 ns        -1.354 ns
Hold at ff                     -0.126 ns        +0.011 ns
=============================  ===============  ===============

Ordered by gate, the chains meet hold on the global route's parasitics,
where the committed order misses it by 0.126 ns. The worst setup path in
both is the recovery of an aligner entry's flip-flop from the core
reset's synchronizer (u_core_reset.second_stage), 0.3 ns worse in sc.
sc's route was then carried on as the sign-off flow does (one
detailed-route pass and finish, on 8 threads, 197,145 violations against
s6's 196,775 on 14), and the timing group of the sign-off ran on it
(`signoff run --only timing`, run scr).

=============================  ================  ================
Sign-off timing                s7 (s6 layout)    scr
=============================  ================  ================
Hold at ff_n40C_1v95, func     -0.080 ns, 50     -0.065 ns, 3
Hold at ff_n40C_1v95, shift    -0.080 ns, 53     -0.065 ns, 3
Hold at tt_025C_1v80, func     -0.070 ns, 11     -0.002 ns, 1
Setup at ss (func)             -2.052 ns, 1,438  -2.349 ns, 1,091
ch\_ outputs (base budget)     -1.223 ns, 9      -1.212 ns, 9
Slew misses at ss              11,807            12,033
=============================  ================  ================

The hold misses at write-buffer scan hops are gone; the three that
remain are one hop from a write-buffer entry of bank 5 to the register
bank's drop_count[31], a hop between units and gates that the order
still makes where a gate's flip-flops run out. The worst setup path is
the same aligner member search as in s7, through the carried-on route,
whose detours differ between the two layouts.

The same timing group failed the clocks check on scr's layout: the clock
slew at tt_025C_1v80 reached 155.43 ps at 20 pins (limit 150 ps; s7 148.54
ps, no pin over), the worst at u_aligner.g_bank[4].u_buffer.fill[3]. Its
leaf, clock_leaf_167, drives 16 sinks over 154 by 251 um already on the
tree's database, where the corresponding leaf of s6 drove 8 sinks over 17
by 55 um, so the sinks beside the context SRAM and in channel B above it
share one leaf. Why the tree script grouped them so, against its 150 um
leaf span, was not traced.

The order was committed after release 1.3 (commit 50f7854) and is taken
out again, because the one routed layout made with it fails the clock
slew, which s7 passes with 1.5 ps to spare. It stays the
candidate for the hold class, together with more margin in the tree's
leaf slew.
