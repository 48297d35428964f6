# ----------------------------------------------------------------------
# vt_swap.tcl
# Metal-free repair: threshold-voltage swaps on a routed block
# ----------------------------------------------------------------------

# The kit's RVT, LVT and SLVT cells of one function and size share their
# outline and pin shapes, so a swap between them keeps every wire. Hold
# misses take a slower flavour on their data path. A swap stays only if
# every pin of the cell keeps its setup margin, or does not lose setup
# slack where it had less, and no hold slack at its pins falls below the
# hold margin. Slew misses on a routed block come from the wire, not the
# driver (run r4: 52 ps at the driver, 347 ps at the far loads), so they
# are left to buffer repair. Sourced by eco.tcl.

namespace eval vt_swap {
  variable slower {SL L L R}
  variable swaps {}
}

# The cell of the next flavour in the direction given, or "" at the end
proc vt_swap::variant {cell_name direction dont_use} {
  variable slower
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $cell_name match base flavour]} {
    return ""
  }
  set steps [dict create {*}[set $direction]]
  if {![dict exists $steps $flavour]} {
    return ""
  }
  set name $base[dict get $steps $flavour]
  foreach pattern $dont_use {
    if {[string match $pattern $name]} {
      return ""
    }
  }
  if {[llength [get_lib_cells -quiet */$name]] == 0} {
    return ""
  }
  return $name
}

# Worst setup and hold slack at any pin of an instance, in ps; a pin
# without a timed path reads as a large value
proc vt_swap::pin_slacks {inst} {
  set setup 1e9
  set hold 1e9
  foreach pin [get_pins -of_objects $inst] {
    set value [get_property $pin slack_max]
    if {$value ne "" && $value ne "INF" && $value < $setup} {
      set setup $value
    }
    set value [get_property $pin slack_min]
    if {$value ne "" && $value ne "INF" && $value < $hold} {
      set hold $value
    }
  }
  return [list $setup $hold]
}

# Worst setup and hold slack at the pins of each of a list of instances
proc vt_swap::guard_slacks {insts} {
  set found {}
  foreach inst $insts {
    lappend found [pin_slacks $inst]
  }
  return $found
}

# Worst setup slack at SS, worst hold slack at FF and the number of hold
# endpoints under the margin, over the whole block. Each figure is read
# before the next search, which frees the paths of the one before.
proc vt_swap::block_slacks {hold_margin} {
  set setup [get_property [lindex [find_timing_paths -corner ss -path_delay max -sort_by_slack] 0] slack]
  set hold [get_property [lindex [find_timing_paths -corner ff -path_delay min -sort_by_slack] 0] slack]
  set under [llength [find_timing_paths -corner ff -path_delay min -slack_max $hold_margin \
    -group_path_count 100000 -endpoint_path_count 1]]
  return [list $setup $hold $under]
}

# Swaps an instance and keeps the swap only if the pins of every guarded
# instance (the swapped one unless given) keep their margins, or lose no
# slack where they had less. A clock buffer's swap moves registers beyond
# the ones that it drives (behind clock gates, and through its input load
# on the level above), so its guard is the whole block: no worse slack
# where it was under the margin, and no more hold endpoints under it.
proc vt_swap::try {inst to setup_margin hold_margin {guards {}}} {
  variable swaps
  if {[llength $guards] == 0} {
    set guards [list $inst]
  }
  set from [get_property $inst ref_name]
  if {$guards eq "block"} {
    lassign [block_slacks $hold_margin] setup_before hold_before under_before
    replace_cell $inst $to
    lassign [block_slacks $hold_margin] setup_after hold_after under_after
    if {!($setup_after >= $setup_margin || $setup_after >= $setup_before)
        || !($hold_after >= $hold_margin || $hold_after >= $hold_before)
        || $under_after > $under_before} {
      replace_cell $inst $from
      return 0
    }
    lappend swaps [list [get_full_name $inst] $from $to]
    return 1
  }
  set before [guard_slacks $guards]
  replace_cell $inst $to
  set after [guard_slacks $guards]
  foreach was $before now $after {
    lassign $was setup_before hold_before
    lassign $now setup_after hold_after
    if {!($setup_after >= $setup_margin || $setup_after >= $setup_before)
        || !($hold_after >= $hold_margin || $hold_after >= $hold_before)} {
      replace_cell $inst $from
      return 0
    }
  }
  lappend swaps [list [get_full_name $inst] $from $to]
  return 1
}

# Hold: each endpoint under the margin at the fast corner gets slower
# flavours on its data path, from the launching cell onwards, then on the
# capturing cell and on the clock buffer that drives the launching
# register, until it meets the margin or no cell may change. Returns the
# number of swaps.
proc vt_swap::hold {hold_margin setup_margin dont_use {passes 4}} {
  set count 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    set ends [find_timing_paths -path_delay min -corner ff -slack_max $hold_margin \
      -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
      break
    }
    # Paths are read before any swap: a swap frees them
    set work {}
    foreach path_end $ends {
      set end_pin [get_property $path_end endpoint]
      set end_inst [get_full_name [get_cells -of_objects $end_pin]]
      # The data path's cells, the capturing one left out
      set insts {}
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} {
          continue
        }
        set inst [get_full_name [get_cells -of_objects $pin]]
        if {$inst ne $end_inst && [lsearch -exact $insts $inst] < 0} {
          lappend insts $inst
        }
      }
      # Then the capturing cell, whose hold time differs by flavour, and
      # the clock buffer that drives the launching register. The path
      # starts at the register's output, so the clock net is found from
      # the register's clock pin.
      set leaf ""
      set start_pin [get_property $path_end startpoint]
      if {![get_property $start_pin is_port]} {
        set launch [get_cells -of_objects $start_pin]
        set clock_pin [get_pins -quiet -of_objects $launch -filter "is_register_clock == 1"]
        set clock_net [get_nets -quiet -of_objects $clock_pin]
        if {[llength $clock_pin] == 1 && [llength $clock_net] == 1} {
          set driver [get_pins -quiet -of_objects $clock_net -filter "direction == output"]
          if {[llength $driver] == 1} {
            set leaf [get_full_name [get_cells -of_objects $driver]]
          }
        }
      }
      lappend work [list [get_full_name $end_pin] $insts $end_inst $leaf]
    }
    set changed 0
    foreach item $work {
      lassign $item end_name inst_names capture leaf
      set end_pin [get_pins $end_name]
      set steps {}
      foreach inst_name $inst_names {
        lappend steps $inst_name {}
      }
      lappend steps $capture {}
      if {$leaf ne ""} {
        lappend steps $leaf block
      }
      foreach {inst_name guards} $steps {
        if {[get_property $end_pin slack_min] >= $hold_margin} {
          break
        }
        set inst [get_cells $inst_name]
        # One step at a time, so that a cell goes no slower than needed
        while {[get_property $end_pin slack_min] < $hold_margin} {
          set to [variant [get_property $inst ref_name] slower $dont_use]
          if {$to eq "" || ![try $inst $to $setup_margin $hold_margin $guards]} {
            break
          }
          incr count
          incr changed
        }
      }
    }
    if {$changed == 0} {
      break
    }
  }
  return $count
}

# Writes the swaps kept, one line each: instance, from, to
proc vt_swap::write_list {file} {
  variable swaps
  set channel [open $file w]
  puts $channel "# instance from to, written by flow/vt_swap.tcl"
  foreach swap $swaps {
    puts $channel [join $swap " "]
  }
  close $channel
  return [llength $swaps]
}
