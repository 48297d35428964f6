# ----------------------------------------------------------------------
# margins.tcl
# Setup and hold repair margins by stage
# ----------------------------------------------------------------------

# Picoseconds, added to the SDC's uncertainty during repair at each stage.
# Each margin comes from the difference between the stage's estimate and the
# extracted routed block of run r2, worst slack against worst slack, with
# the RC table of flow/rc_table.tcl (scripts/stage_slacks.tcl on the stage
# databases of r2):
#
#   stage   estimate          setup ss   hold ff
#   place   placement             +5.1     -14.2     ideal clocks
#   cts     placement             -5.6      -1.5
#   grt     global routing        +1.1      -2.5
#   route   extracted             -6.8      +2.1
#
# Setup takes the estimate's optimism against extraction, rounded up to
# the next 5 ps; the clock tree stage's margin sits inside the 0 to 30 ps
# window of the stage-margin check (1.2 to 31.2 ps). Hold takes no margin
# where the estimate is pessimistic. The route margins serve the repair on
# extracted parasitics against sign-off's own extraction.

array set setup_margin {
  floorplan  0
  place      15
  cts        15
  grt        10
  route      5
}

array set hold_margin {
  floorplan  0
  place      0
  cts        0
  grt        0
  route      5
}
