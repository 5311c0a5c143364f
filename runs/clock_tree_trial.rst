..
   ===========================================================================
   clock_tree_trial.rst   Run record: trial clock trees
   ===========================================================================

=====================
Trial clock trees
=====================

1  Runs
=======

Trial trees were built on two placements and measured with
scripts/clock_report.tcl, which takes insertion delay and skew over every
sink of clk, the eighteen SRAM clock pins included, at ss_100C_1v60. The
limits are 3.5 ns of insertion and 0.6 ns of skew. The results are listed
in the following table.

=====  =====================  ==================================  ===============  =============
Run    Placement              Tree                                Insertion        Skew
=====  =====================  ==================================  ===============  =============
c1a    r3 global placement    stock tree                          7.4 to 10.2 ns   2.6 to 3.9 ns
c1b    r3 global placement    hand trunk, 32 taps                 5.6 ns           1.26 ns
c1c    r3 global placement    gates hung on the register tree     6.35 ns          1.96 ns
c2     r5p (GROUPS 16)        pin buffer in the north pocket,     5.795 ns         1.678 ns
                              trunk of 32 taps and 25 gates
c3     r6 (GROUPS 12)         as c2                               5.727 ns         1.527 ns
=====  =====================  ==================================  ===============  =============

On c2 the ring_clk tree had 3.182 ns of insertion (PASS) and 0.705 ns of
skew (FAIL). On c3, with 13,781 sinks, it had 1.164 ns and 0.013 ns (both
PASS).

2  Diagnosis
============

The stock tree balances the SRAM clock pins on a tree of their own and
then pads the register tree with delay buffers to meet it. The path to the
latest sink of c2 splits as follows: 0.41 ns from the port to the pin
buffer, 0.75 ns from the pocket down the gap to the tree root, 1.74 ns in
four trunk levels, 1.05 ns in the tap and its register split and 1.47 ns
in three branch levels. With 14,169 sinks spread over three macro rows the
branch levels cannot be cut below three without larger clusters.

3  Result
=========

Both limits are missed on every trial, so R8 of the review stays open.
The next tree must take the clock gates out of the balancing (they drive
whole branches) and drive the channel trunks with larger buffers on met4.
