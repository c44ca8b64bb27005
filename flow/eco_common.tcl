# Shared by the two sessions of the ECO stage (flow/eco_repair.tcl, then
# flow/eco.tcl): the routed database with sign-off's constraints, reports
# of slack and clock arrival, and the incremental reroute of what changed.
source flow/setup.tcl
source flow/global_route.tcl
source flow/clock_tree.tcl
source flow/extract.tcl

proc eco_open {odb spef_name} {
  global build sdc platform dont_use signal_layers
  read_db $build/$odb
  set ::clock_tree_built 1
  read_sdc $sdc
  source $platform/setRC.tcl
  set_dont_use $dont_use
  set_routing_layers -signal $signal_layers -clock $signal_layers
  define_process_corner -ext_model_index 0 typical
  # Parasitics extracted in a session of their own (flow/extract.tcl)
  foreach corner {slow fast} {
    read_spef -corner $corner $build/${spef_name}_$corner.spef
  }
}

proc stamp {what} {
  utl::info FLW 42 "[clock format [clock seconds] -format %H:%M:%S] $what"
}

proc slack_report {title} {
  global build
  set report [open $build/eco_timing.rpt a]
  puts $report $title
  foreach scene {slow fast} {
    foreach clock {pix_clk mem_clk} {
      foreach delay {max min} {
        set ends [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -path_group $clock]
        set slack [expr {[llength $ends] ? [format %.3f [sta::time_sta_ui [[lindex $ends 0] slack]]] : "none"}]
        puts $report [format "  %-5s %-8s %-5s %8s ns" $scene $clock [expr {$delay eq "max" ? "setup" : "hold"}] $slack]
      }
    }
  }
  puts $report "  max slew violations [sta::max_slew_violation_count], max capacitance violations [sta::max_capacitance_violation_count]"
  close $report
}

# Late clock arrival at every register and macro clock pin, slow corner,
# sorted for each clock; arrival_of holds each pin's
proc arrivals {} {
  global arrival_of
  array unset arrival_of
  sta::find_timing -full_update
  set by_clock {}
  foreach clock {pix_clk mem_clk} {
    set times {}
    foreach pin [all_registers -clock_pins -clock $clock] {
      set time [late_arrival $pin]
      if {$time eq ""} {
        continue
      }
      set arrival_of($clock,[sta::sta_to_db_pin $pin]) $time
      lappend times $time
    }
    dict set by_clock $clock [lsort -real $times]
  }
  return $by_clock
}

proc quantile {sorted q} {
  return [lindex $sorted [expr {int($q * ([llength $sorted] - 1))}]]
}

proc arrival_report {title by_clock} {
  global build
  set report [open $build/eco_clock.rpt a]
  puts $report $title
  dict for {clock times} $by_clock {
    puts $report [format "  %-8s %5d sinks  min %.3f  p1 %.3f  median %.3f  p99 %.3f  max %.3f ns" $clock [llength $times] \
      [lindex $times 0] [quantile $times 0.01] [quantile $times 0.5] [quantile $times 0.99] [lindex $times end]]
  }
  close $report
}

# Master and location of every cell, before an edit
proc snapshot {} {
  set before {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $before
}

# After an edit that began with global_route -start_incremental: legalize
# the new and resized cells only (the others locked), destroy the wires of
# every net on a cell that changed and of the nets named, reroute them
# globally and then in detail. An incremental global route on release-3's
# route, which had left 41 overflowing edges, took 1 s (runs/eco-5).
proc reroute {before extra_nets tag} {
  global build
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] \
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set nets {}
  set cells 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    incr cells
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach name $extra_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set nets $name $net
    }
  }
  set destroyed 0
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  stamp "$tag: $cells cells changed, [dict size $nets] nets touched, $destroyed wires destroyed"
  global_route -end_incremental -allow_congestion -congestion_report_file $build/eco_congestion_$tag.rpt
  stamp "$tag: incremental global route done"
  filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
  global_connect
  detailed_route -output_drc $build/eco_drc_$tag.rpt -droute_end_iter 15 -verbose 1
  stamp "$tag: detailed route done"
}

# Slew and capacitance violators at the slow corner, as the timer reads
# them: a list of {check pin limit value} with check "slew" or
# "capacitance". Every line that names a violation must parse.
proc electrical_violators {report_file} {
  report_check_types -max_slew -max_capacitance -violators -scene slow > $report_file
  set file [open $report_file]
  set check ""
  set found {}
  foreach line [split [read $file] "\n"] {
    if {[regexp {^max slew} $line]} {
      set check slew
    } elseif {[regexp {^max capacitance} $line]} {
      set check capacitance
    } elseif {[string match "*VIOLATED*" $line]} {
      if {$check eq "" || ![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \(VIOLATED\)$} $line -> pin limit value slack]} {
        close $file
        utl::error FLW 47 "$report_file: unparsed line: $line"
      }
      lappend found [list $check $pin $limit $value]
    }
  }
  close $file
  return [lsort -unique $found]
}

# The line macros' input nets and the line stores' output nets cross the
# rowless space around the macros, some by detours that the repair's
# Steiner estimate does not see (release-3: A_DIN nets of 3 macros, 640 um
# apart by the estimate, extracted at 0.32 pF; runs/eco-7). A buffer beside
# each macro input that misses its slew limit drives that pin alone; a
# buffer beside each macro output that misses its capacitance limit takes
# over the net's loads. Both sit in the pin channel beside the pins. A pin
# gets its buffer only where its paths keep min_slack at the slow corner:
# on eco-7, a buffer behind a weak gate's 2 ns edge took 1.25 ns and the
# macro's read enable went from a small miss to -3.21 ns.
proc macro_pin_buffers {report_file {min_slack 1.5} {cell sg13g2_buf_2} {offset_um 4.0}} {
  set added 0
  set done {}
  foreach violation [electrical_violators $report_file] {
    lassign $violation check name limit value
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      utl::error FLW 48 "no pin $name"
    }
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock] || [dict exists $done $name]} {
      continue
    }
    dict set done $name 1
    # A pin that no path reaches (the BIST inputs, held in both modes)
    # takes its buffer
    set paths [find_timing_paths -through $pin -path_delay max -scenes slow -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      utl::info FLW 50 "$name: no timed path, buffered"
    } else {
      set slack [sta::time_sta_ui [[lindex $paths 0] slack]]
      if {$slack < $min_slack} {
        utl::info FLW 51 "$name: no buffer, slack [format %.3f $slack] ns"
        continue
      }
    }
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      utl::error FLW 49 "$name has no shape"
    }
    # Beside the macro edge that holds the pin
    set box [$inst getBBox]
    if {$y - [$box yMin] <= [$box yMax] - $y} {
      set offset [expr {-$offset_um}]
    } else {
      set offset $offset_um
    }
    set point [list [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns $y] + $offset}]]
    set index [incr ::macro_pin_buffer_index]
    if {$check eq "slew" && [$iterm isInputSignal]} {
      insert_buffer -buffer_cell $cell -load_pins $pin -location $point \
        -buffer_name macro_in_buf_$index -net_name macro_in_net_$index
      incr added
    } elseif {$check eq "capacitance" && [$iterm isOutputSignal]} {
      insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pin] -location $point \
        -buffer_name macro_out_buf_$index -net_name macro_out_net_$index
      incr added
    }
  }
  return $added
}
