.. ----------------------------------------------------------------------
.. r10_build.rst
.. Record of run r10
.. ----------------------------------------------------------------------

==========================
Run r10: Build of a81d4a5
==========================

1. Run
======

Run r10 builds from an empty folder the RTL in which blocks without a
frame-start flag pass at once after a core reset (commit 069c5da), with
corner conditions read from the cells' Liberty (9edd6fe). Its stages are
those of commit a81d4a5, whose flow files equal those of 9edd6fe: it ran in
a clean clone at 9edd6fe with ``build`` linked to an empty folder under
``/var/cache``, ``make grt`` from synthesis and then ``make eco``, whose
detailed routing started at 23:46 UTC. A clone of a81d4a5 computes the same
stamps for every stage from floorplan to detailed routing on that folder,
so it continues the build without repeating a stage.

Beside it, a second clean clone built the trial of section 3 (r10a in the
run table), with hold margins of 25 ps at the tree and global-route stages (b287747, then
80e05a4). The two builds' placements are the same (97,104 cells other than
hold buffers after the tree stage in both).

2. Stage times
==============

The table below gives the stage times of run r10 at four threads, with the
trial's placement running beside it, against run r9.

==================  ==============  ==============
Stage               Run r10         Run r9
==================  ==============  ==============
Synthesis           2 min 32 s      1 min 46 s
Power grid          2 min 11 s      2 min 9 s
Global placement    16 min 43 s     11 min 59 s
Detailed placement  25 min 8 s      15 min 43 s
Scan stitching      2 min 27 s      1 min 18 s
Clock tree          11 min 18 s     6 min 55 s
Global route        18 min 34 s     11 min 56 s
==================  ==============  ==============

3. Trial: hold margins of 25 ps
===============================

Run r6's routed block before its ECO stage read -25.5 ps of hold at FF,
against -2.3 ps after the tree stage and -3.9 ps after global routing, so
both estimates were more than 20 ps optimistic and the stage margin check
misses by 22.2 ps (flow document, section 6). The trial raised both hold
margins to that optimism rounded up to 25 ps. The table below gives its
stage figures against run r10's, from ``reports/cts.rpt``,
``reports/grt.rpt``, the stage logs and a count of the ``hold*`` instances
of each database. The last column is the trial with a second hold repair
after the tree stage's legalization and mirroring (80e05a4).

============================  ================  =================  ================
Figure                        Run r10, 1, 0 ps  Trial, 25 ps       Trial, repaired
                                                                   twice
============================  ================  =================  ================
Synthesized cells             81,969            81,969             81,969
Design area, placement        25,278 um2 (54%)  25,278 um2 (54%)   25,278 um2 (54%)
Tree endpoints under margin   4,668             21,575             21,575, then 196
Hold buffers, tree stage      4,250             not counted        18,215
Tree stage, setup and hold    +18.7, -3.9 ps    +18.7, -6.1 ps     +19.4, +24.4 ps
Hold buffers, both stages     4,875             18,846             18,863
Global route, setup and hold  +35.1, -0.9 ps    +33.9, +25.0 ps    +35.0, +24.7 ps
Design area, global route     27,324 um2 (58%)  28,750 um2 (61%)   28,752 um2 (61%)
Global-route overflow         0                 0                  0
M2 usage, global route        47.14%            47.23%             47.85%
============================  ================  =================  ================

The margin cost about 14,000 hold buffers (``HB4xp67``, every one of them)
and 1,430 um2, three points of utilization, with no overflow and the same
setup. The tree stage's repair reports fewer insertions than the database
holds (6,628 reported against 18,215 counted with the second repair's 196),
so the count of instances stands in the table.

The router then needed 1 h 30 min for 90% of its first iteration, with
15,466 violations and 37.7 GB, where run r9 finished the whole first
iteration in 41 min on the same machine. At that rate the build would not
have been routed, repaired and signed off within a working session, so its
route was stopped at 23:45 UTC and the flow kept the former margins
(a81d4a5). The margin acts on every hold endpoint, while run r6's optimism
was measured on scan inputs only, whose first flops the routed tree clocked
about 46 ps after the mean arrival that the port delays count from.

With one repair, the tree stage ended its repair with a shift path
(``u_refwin.g_pair[1].coarse_select[0]_reg/SI``, launched at a clock
arrival of 188.3 ps and captured at 255.0 ps) at +17.4 ps, and its report
read it at -6.1 ps after detailed placement and mirroring. With the former
margins the repair left every endpoint at +2.0 ps or more, and the report
read an input path (``ref_data[204]``) at -3.9 ps the same way. The stage
margin check reads that report, so the post-CTS figure that it judges can
lie under the slack that the repair reached. A second hold repair after
legalization (80e05a4) mended that in the trial (196 endpoints, +24.4 ps),
and was withdrawn with the margins, since run r10 is built without it.

4. Open
=======

- Detailed routing, the ECO stage, finish, views, sign-off, own checks and
  the release run of run r10 had not ended when this record was written.
- The stage hold margin: with the former margins, run r10's tree stage
  reads -3.9 ps, so the check predicts -4.9 ps for the routed block before
  its ECO stage, which run r6 missed by 22.2 ps (``signoff/pending``). A
  margin on the scan-input paths alone, which run r6 found optimistic, is
  not built.
