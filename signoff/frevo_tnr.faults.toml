# ----------------------------------------------------------------------
# frevo_tnr.faults.toml
# Review findings planted back into the RTL
# ----------------------------------------------------------------------

# Each patch undoes the fix of one finding of the Frevo-TNR Design Review
# Record, and the bench run that the record names for it must fail.

# ----------------------------------------------------------------------
# First review
# ----------------------------------------------------------------------

# DR-1 left predictor last
[[fault]]
patch = "tests/faults/dr01_left_not_last.patch"
fails = "bench:run/test=left,steady_period=16"

# DR-2 clamped window origin
[[fault]]
patch = "tests/faults/dr02_origin_unclamped.patch"
fails = "bench:run/test=edges,seed=5"

# DR-3 left loop cycle count
[[fault]]
patch = "tests/faults/dr03_left_loop_register.patch"
fails = "bench:run/test=left,steady_period=16"

# DR-4 fill buffer depth
[[fault]]
patch = "tests/faults/dr04_fill_buffer_8.patch"
fails = "bench:run/test=workload,fetch_latency=2"

# DR-6 direct fabric reset
[[fault]]
patch = "tests/faults/dr06_fabric_reset_synchronized.patch"
fails = "bench:run/test=fabric_reset,gaps=5,seed=10"

# DR-7 core reset in mid-block
[[fault]]
patch = "tests/faults/dr07_beat_count_kept.patch"
fails = "bench:run/test=core_reset,fetch_release=10,seed=9"

# DR-8 frame width limit
[[fault]]
patch = "tests/faults/dr08_width_3872.patch"
fails = "bench:run/test=wide,fetch_latency=2"

# DR-8 left edge clamp
[[fault]]
patch = "tests/faults/dr08_low_clamp_removed.patch"
fails = "bench:run/test=wide,fetch_latency=2"

# DR-9 set for one frame
[[fault]]
patch = "tests/faults/dr09_set_kept.patch"
fails = "bench:run/test=switch,gaps=10,seed=8"

# ----------------------------------------------------------------------
# Second reading
# ----------------------------------------------------------------------

# DR-11 drain before a set
[[fault]]
patch = "tests/faults/dr11_no_drain.patch"
fails = "bench:run/test=switch,gaps=10,seed=8"

# DR-12 column release limit
[[fault]]
patch = "tests/faults/dr12_early_release.patch"
fails = "bench:run/test=limits,fetch_latency=0,gaps=5,hold_far=300,seed=4"

# DR-13 credit hold after core reset
[[fault]]
patch = "tests/faults/dr13_no_credit_hold.patch"
fails = "bench:run/test=core_reset,fetch_release=10,seed=9"

# DR-14 discard after an early flag
[[fault]]
patch = "tests/faults/dr14_no_discard.patch"
fails = "bench:run/test=switch,gaps=10,seed=8"

# DR-15 pending commit at core reset
[[fault]]
patch = "tests/faults/dr15_pending_kept.patch"
fails = "bench:run/test=core_reset,fetch_release=10,seed=9"

# DR-15 active set at core reset
[[fault]]
patch = "tests/faults/dr15_active_set_kept.patch"
fails = "bench:run/test=core_reset,fetch_release=10,seed=9"

# DR-16 skipped blocks
[[fault]]
patch = "tests/faults/dr16_skip_passes.patch"
fails = "bench:run/test=static,gaps=10,seed=2"

# ----------------------------------------------------------------------
# Changes during specification
# ----------------------------------------------------------------------

# DR-18 slot wait for the blend
[[fault]]
patch = "tests/faults/dr18_no_slot_wait.patch"
fails = "bench:run/test=backpressure,seed=6"

# DR-18 output FIFO depth
[[fault]]
patch = "tests/faults/dr18_output_fifo_4.patch"
fails = "bench:run/test=left,steady_period=16"
