# ----------------------------------------------------------------------
# margins.tcl
# Setup and hold repair margins by stage
# ----------------------------------------------------------------------

# Picoseconds, added to the SDC's uncertainty during repair at each stage.
# Each margin covers the estimate error between its stage and the
# extracted routed block.

array set setup_margin {
  floorplan  0
  place      20
  cts        15
  grt        10
  route      0
}

array set hold_margin {
  floorplan  0
  place      0
  cts        20
  grt        15
  route      5
}
