# ----------------------------------------------------------------------
# margins.tcl
# Setup and hold repair margins by stage
# ----------------------------------------------------------------------

# Picoseconds, added to the SDC's uncertainty during repair at each stage.
# Each stage database was timed with its own estimate and compared with the
# extracted routed block before its ECO stage, worst slack against worst
# slack (scripts/stage_slacks.tcl for r2 and r3; the stage reports and the
# ECO stage's "Before" figures for r6):
#
#   stage   estimate          run r2             run r3             run r6
#                             setup ss  hold ff  setup ss  hold ff  hold ff
#   place   placement             +5.1    -14.2     +15.5    -14.2
#   cts     placement             -5.6     -1.5     +16.6     -4.6     -2.3
#   grt     global routing        +1.1     -2.5      +1.5    -31.7     -3.9
#   route   extracted             -6.8     +2.1     -32.7     -5.4    -25.5
#
# In r3 the global-route estimate was 34.2 ps optimistic on high-fanout
# nets (u_sched.sequence_busy), and hold repair at that stage put 112 ps
# buffers on those paths, because it protected setup only down to zero.
# Every hold repair therefore keeps its stage's setup margin, and global
# routing takes r3's optimism, rounded up to the next 5 ps. The tree and
# placement stages take their own optimism without that step: 1.2 and
# 11.9 ps in r2, 15.1 and 14.0 ps in r3 up to the global-route estimate.
# Hold takes the largest optimism of the three runs, rounded up to the
# next 5 ps: r6's 23.2 ps at the tree stage and 21.6 ps at global routing,
# on scan inputs whose flops the routed tree clocked about 46 ps after the
# mean arrival that the port delays count from. Placement repairs no hold.
# The route margins serve the repair on extracted parasitics against
# sign-off's own extraction, which read the worst hold 0.3 ps better than
# the flow's in r3.

array set setup_margin {
  floorplan  0
  place      15
  cts        20
  grt        35
  route      5
}

array set hold_margin {
  floorplan  0
  place      0
  cts        25
  grt        25
  route      2
}
