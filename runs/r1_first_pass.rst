.. ----------------------------------------------------------------------
.. r1_first_pass.rst
.. Run r1: scan, clock tree, global and detailed route
.. ----------------------------------------------------------------------

=====================================
Run r1: First Pass Beyond Placement
=====================================

1. Run
======

Run r1 took the placed database of commit 79d68c7 through ``make finish``
at commit 94fa80a (eight threads). Scan stitching, the clock tree and global
routing finished; detailed routing was stopped in its first iteration. No
final database, GDS or sign-off verdict exists from this run.

2. Scan
=======

The stitching stage (157 s) gave the following chains.

==================  ==========================================
Item                Result
==================  ==========================================
Scan flops          16,790
Chains              16, of 1,049 or 1,050 flops
Lockup latches      1 (chain 15: 88 clk flops, then 961 hclk)
Shift simulation    SCAN PASS, 16 chains, on the stitched netlist
Broken-chain test   a chain cut in the middle fails, alone
==================  ==========================================

The shift simulation ran on the netlist of the stitched database, not on a
final netlist, which does not exist yet.

3. Clock tree
=============

The tree stage took 839 s. Latencies are midway between early and late, with
placement parasitics, measured by the flow's own report.

======  ======  ======  ========  =========  ========  ========
Clock   Corner  Sinks   Min ps    Mean ps    Max ps    Skew ps
======  ======  ======  ========  =========  ========  ========
clk     SS      15,842  296.1     330.6      363.2     67.1
clk     FF      15,842  201.3     225.6      258.4     57.1
hclk    SS      961     174.9     183.9      189.7     14.8
hclk    FF      961     114.0     117.6      121.6     7.5
======  ======  ======  ========  =========  ========  ========

The core clock misses the 350 ps insertion limit at SS by 13 ps. Reading the
latest paths showed the cause: the tree builder put the directly clocked
registers behind six delay buffers (about 120 ps at SS) to match the gated
branches, where each clock gate clone drives a two-level subtree of its own.
A stronger gate that drives its registers without a subtree was being tried
and was stopped unfinished.

Hold repair at FF inserted 12,043 buffers (6.5% of area), most of them on
scan inputs and the SRAM write data. After repair the design area is
28,204 um2 (60%), clk setup at SS +13.7 ps, hold at FF -10.8 ps.

4. Global route
===============

The stage took 539 s.

================================  =====================
Item                              Result
================================  =====================
Overflow                          0 (usage 22.83%)
Wire length                       881,736 um
clk setup at SS, after repair     +10.0 ps
clk hold at FF, after repair      +15.0 ps
hclk setup and hold               +243.6 ps, +18.3 ps
================================  =====================

5. Detailed route
=================

Detailed routing ran for 4.5 hours at eight threads and 37.8 GB and was still
in its first iteration (19,929 violations at 70%), so it was stopped as not
converging in the time left. The cause was not analysed; the pin access of
111,055 instances and the 12,043 hold buffers are the first suspects.
