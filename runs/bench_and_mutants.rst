..
   ===========================================================================
   bench_and_mutants.rst   Run record: testbench runs and mutant check
   ===========================================================================

===============================
Testbench runs and mutant check
===============================

1  Bench runs
=============

The twelve runs of tb/vcat_rx_tb.sv were built with Verilator (--binary
--timing) on the RTL of commit e860348 and the bench of commit a58734e.
Their cycle counts and wall times, one run after another on a loaded
machine, are listed in the following table.

=============  =========  ==========
Run            Cycles     Wall (s)
=============  =========  ==========
workload       336,515    12.2
model_cases    100,186    4.7
lcas           99,169     4.5
k4             56,455     2.9
bank_burst     51,603     2.2
registers      31,165     1.1
reconfig       30,286     1.4
core_reset     28,418     1.3
window         28,240     1.0
unmapped       23,769     1.2
backpressure   18,882     0.5
ring_reset     16,076     1.0
=============  =========  ==========

The workload run offers 63 VC-12 members in five fixed groups and three
VC-3 streams at three times line rate and prints
``FIGURE payload_bytes_per_kcycle 1269`` over a 30,000-cycle steady window.
Its gate-level time has not been measured yet.

2  Mutants
==========

The first mutant run on the passing bench caught 17 of 30 mutants over all
modules and 11 of 20 in control logic, against 85 % and 70 %.

::

   fail all: 56.667 % (at least 85), 17 of 30 caught (2 others proved equivalent)
   fail control: 55 % (at least 70), 11 of 20 caught (0 others proved equivalent)

The survivors sat in logic that the bench reached with one index only: the
MBR_CFG write select of members other than the first few, the CRC count
clear of a member above 15, group status of groups above 3, GFP streams on
channels other than 5 to 7, and RS-Ack in groups other than 0. The bench
was extended with register read-back after writes to alternate indices,
groups and members spread over the whole range, random channel
backpressure so that words pass through the FIFO storage, and RS-Ack
checks in several LCAS groups. The RTL was not changed.

=====  ===========  ===============
Run    All (of 30)  Control (of 20)
=====  ===========  ===============
m1     17           11
m2     30           19
=====  ===========  ===============

The one survivor of m2 clears a member from its old group at that group's
next table change. It shows only when a member moves to another LCAS group
and the old group goes through two more table changes, which costs 20,000
to 40,000 more cycles in some run.

3  Found and not fixed
======================

With Verilator's random start-up values (+verilator+rand+reset+2, seeds 5
and 7), several runs fail: when the second stage of the core reset
synchronizer starts at 0, the internal reset never falls, so the
registers behind clock gates that are off never see the reset. Real
hardware resets on the level, but the gate-level check starts from random
values and will show it.

4  RS-Ack of a lone member at one byte a cycle
==============================================

A first version of rs_ack_groups ran the last group's lone member at one
byte a cycle after the others stopped, and RS-Ack had not toggled 20
bytes after the removal's change point (GRP_OVERRUN read 0x40). The test
was run again on commit e2bc0e9 with the lone member's rate taken from a
plusarg and every toggle printed, in a trial copy of the bench. At 0.6
bytes a cycle RS-Ack of group 11 toggled 13 cycles after the member passed
byte 24 of frame 6 of multiframe 2. At one byte a cycle it toggled 29
cycles after that byte, 8 cycles after the test's check, and the group had
realigned at each overrun meanwhile. The toggle is late, not missing. It
follows the read position, which an overrun puts back to 224 bytes behind
the reference. One member at one byte a cycle takes the aligner's whole
read capacity and is almost five times the member stream's line rate of
0.212 bytes a cycle (section 5.2 of the specification).
