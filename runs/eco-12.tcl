# Eco-12 (runs/eco-12.rst, not part of the flow): a closing round on the
# third session's result, extracted at sign-off's RC corners, that fixes what
# the last reroute left and reroutes once more. Run from the checkout with
# FLOW_BUILD, FLOW_THREADS, FLOW_SDC, FIX_IN, FIX_SPEF, FIX_OUT and FIX_NAME
# set: openroad -exit runs/eco-12.tcl
#
# The pin channels between the line macros hold one row in three, and
# their rows are 96 to 100% full after the third session (release-7: five
# rows around the line-buffer gates that missed setup). A cell that is
# sized up or added there found no free site when every other cell was
# locked, and the legalizer put it hundreds of um away: release-7's buffer
# for the sg13g2_nand3_1 in front of tap_words[174] landed 340 um from the
# gate and left its 2.9 ns edge as it was. Here the cells within
# window_um of each changed cell are free to shift for it, and a new buffer
# that still lands more than buffer_move_um from its place is taken out.
#
# A register clock pin that slews late, or arrives after what the pix_clk
# skew cap allows, is moved to a nearer leaf of the same clock tree where
# the change of its arrival fits its setup and hold slack (the third
# session moves registers instead, which release-7 could not do for the
# registers that lacked 1.0 ns of setup slack).
set ::eco_procedures_only 1
source flow/eco_close.tcl

set round_in $::env(FIX_IN)
set spef_in $::env(FIX_SPEF)
set round_out $::env(FIX_OUT)
set round_name $::env(FIX_NAME)

set swap_slew_ns 0.17
set swap_near_um 150
set swap_setup_margin_ns 0.1
set swap_hold_margin_ns 0.03
set leaf_fanout 8
set window_um 40
set buffer_move_um 20
set early_delay_cell sg13g2_buf_1
set early_delay_ns 0.2

# Latest clock arrival of a pin in one scene
proc scene_arrival {pin scene} {
  set latest ""
  foreach vertex [$pin vertices] {
    set iterator [$vertex path_iterator rise max]
    while {[$iterator has_next]} {
      set path [$iterator next]
      if {![regexp "^\\S+ $scene \\S+ \\S+ \\^ \\(clock prop\\)" [$path tag]]} {
        continue
      }
      set time [expr {1e9 * [$path arrival]}]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
    $iterator finish
  }
  return $latest
}

proc worst_slack {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1]
  if {[llength $paths] == 0} {
    return ""
  }
  return [sta::time_sta_ui [[lindex $paths 0] slack]]
}

proc lower {a b} {
  if {$a eq ""} {
    return $b
  }
  if {$b eq ""} {
    return $a
  }
  return [expr {min($a, $b)}]
}

# Setup (slow) and hold (fast) slack of the paths into a register's data
# and scan inputs and out of its clock pin
proc side_slacks {inst clock_iterm} {
  set d_setup ""
  set d_hold ""
  foreach mterm {D SCD} {
    set iterm [$inst findITerm $mterm]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [sta_pin $iterm]
    set d_setup [lower $d_setup [worst_slack -to $pin -path_delay max -scenes slow]]
    set d_hold [lower $d_hold [worst_slack -to $pin -path_delay min -scenes fast]]
  }
  set pin [sta_pin $clock_iterm]
  set q_setup [worst_slack -from $pin -path_delay max -scenes slow]
  set q_hold [worst_slack -from $pin -path_delay min -scenes fast]
  return [list $d_setup $q_setup $d_hold $q_hold]
}

proc is_buffer {inst} {
  return [string match "sg13g2_buf_*" [[$inst getMaster] getName]]
}

# The element that roots a clock buffer's tree: the first cell above it
# that is not a buffer (a clock gate), or the port
proc tree_root {inst} {
  while {[is_buffer $inst]} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set bterms [$net getBTerms]
      return [expr {[llength $bterms] ? "port [[lindex $bterms 0] getName]" : ""}]
    }
    set inst [$driver getInst]
  }
  return [$inst getName]
}

# Clock buffers that drive register or macro clock pins, by tree root
proc leaf_drivers {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_buffer $inst]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $inst && ![is_buffer [$iterm getInst]]} {
        incr sinks
      }
    }
    if {$sinks > 0} {
      dict lappend leaves [tree_root $inst] $inst
    }
  }
  return $leaves
}

# Latest arrival among the register clock pins that a leaf drives now
proc leaf_sink_arrival {inst scene} {
  set latest ""
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm getInst] eq $inst || [is_buffer [$iterm getInst]]} {
      continue
    }
    set time [scene_arrival [sta_pin $iterm] $scene]
    if {$time ne "" && ($latest eq "" || $time > $latest)} {
      set latest $time
    }
  }
  return $latest
}

# Register clock pins that slew over the bound at the slow corner or
# arrive after the latest arrival the window allows go to the nearest leaf
# of their tree, within near_um, that has room under the fanout limit and
# keeps the arrival in the window. The arrival there is taken as that of
# the leaf's latest sink now, and its change must fit the register's slack:
# an earlier clock takes setup from the paths into the register and hold
# from the paths out of it, a later one the reverse. Returns the nets
# whose sinks changed.
proc clock_leaf_swaps {by_clock limits bound near_um fanout setup_margin hold_margin log} {
  global arrival_of
  set leaves [leaf_drivers]
  set touched {}
  set swaps 0
  foreach clock {pix_clk mem_clk} {
    lassign [arrival_window $clock $by_clock {*}$limits] earliest latest
    if {$clock eq "pix_clk"} {
      lassign $limits insertion skew margin
      set latest [expr {min($latest, [lindex [dict get $by_clock $clock] 0] + $skew - $margin)}]
    }
    set pins {}
    foreach pin [all_registers -clock_pins -clock $clock] {
      set iterm [sta::sta_to_db_pin $pin]
      if {[[[$iterm getInst] getMaster] isBlock] || ![info exists arrival_of($clock,$iterm)]} {
        continue
      }
      set slew [get_property $pin slew_max]
      set arrival $arrival_of($clock,$iterm)
      if {$slew > $bound || $arrival > $latest} {
        lappend pins [list $iterm $slew $arrival]
      }
    }
    foreach entry [lsort -real -decreasing -index 1 $pins] {
      lassign $entry iterm slew arrival
      set inst [$iterm getInst]
      set name [$inst getName]
      set old_net [$iterm getNet]
      set driver [$old_net getFirstOutput]
      if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
        puts $log [format "%s (clock slew %.3f ns, arrival %.3f ns) kept: no buffer drives it" $name $slew $arrival]
        continue
      }
      set root [tree_root [$driver getInst]]
      lassign [inst_center $inst] x y
      set candidates {}
      foreach leaf [expr {[dict exists $leaves $root] ? [dict get $leaves $root] : {}}] {
        if {$leaf eq [$driver getInst]} {
          continue
        }
        lassign [inst_center $leaf] lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$distance <= $near_um && [llength [[[$leaf findITerm X] getNet] getITerms]] <= $fanout} {
          lappend candidates [list $leaf $distance]
        }
      }
      if {[llength $candidates] == 0} {
        puts $log [format "%s (clock slew %.3f ns, arrival %.3f ns) kept: no leaf of %s within %d um with room" \
          $name $slew $arrival $root $near_um]
        continue
      }
      lassign [side_slacks $inst $iterm] d_setup q_setup d_hold q_hold
      set fast_arrival [scene_arrival [sta_pin $iterm] fast]
      set chosen ""
      set reasons {}
      foreach candidate [lsort -real -index 1 $candidates] {
        lassign $candidate leaf distance
        set new [leaf_sink_arrival $leaf slow]
        set new_fast [leaf_sink_arrival $leaf fast]
        if {$new eq "" || $new_fast eq "" || $fast_arrival eq ""} {
          continue
        }
        set change [expr {$new - $arrival}]
        set change_fast [expr {$new_fast - $fast_arrival}]
        if {$new < $earliest || $new > $latest} {
          lappend reasons [format "%s arrives at %.3f ns" [$leaf getName] $new]
          continue
        }
        if {$change < 0} {
          set setup_slack $d_setup
          set hold_slack $q_hold
        } else {
          set setup_slack $q_setup
          set hold_slack $d_hold
        }
        if {($setup_slack ne "" && $setup_slack < abs($change) + $setup_margin)
            || ($hold_slack ne "" && $hold_slack < abs($change_fast) + $hold_margin)} {
          lappend reasons [format "%s moves the clock by %+.3f ns against %s ns of setup and %s ns of hold" \
            [$leaf getName] $change $setup_slack $hold_slack]
          continue
        }
        set chosen $leaf
        break
      }
      if {$chosen eq ""} {
        puts $log [format "%s (clock slew %.3f ns, arrival %.3f ns) kept: %s" $name $slew $arrival [join $reasons "; "]]
        continue
      }
      set new_net [[$chosen findITerm X] getNet]
      $iterm disconnect
      $iterm connect $new_net
      dict set touched [$old_net getName] 1
      dict set touched [$new_net getName] 1
      incr swaps
      puts $log [format "%s (clock slew %.3f ns, arrival %.3f ns) from %s to %s, %.0f um away (%s ns)" \
        $name $slew $arrival [[$driver getInst] getName] [$chosen getName] $distance \
        [format %.3f [leaf_sink_arrival $chosen slow]]]
    }
  }
  return [list $swaps [dict keys $touched]]
}

# The pix_clk sinks that arrive so early that the latest sink is more than
# the skew cap after them get a buffer in front of the clock pin, where the
# paths out of the sink have the setup slack and the paths into it the hold
# slack for its delay (delay_ns, taken high). On release-7 one line macro's
# clock pin arrived at 2.366 ns, 0.05 ns before any other sink, and set the
# skew against the video clock gate's leaves at 2.992 ns.
proc early_sink_delays {by_clock limits cell delay_ns setup_margin hold_margin log} {
  lassign $limits insertion skew margin
  set times [dict get $by_clock pix_clk]
  set bound [expr {[lindex $times end] - $skew + $margin}]
  set added 0
  set nets {}
  foreach pin [all_registers -clock_pins -clock pix_clk] {
    set iterm [sta::sta_to_db_pin $pin]
    set arrival [late_arrival $pin]
    if {$arrival eq "" || $arrival >= $bound} {
      continue
    }
    set inst [$iterm getInst]
    set q_setup [worst_slack -from $pin -path_delay max -scenes slow]
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && $input ne $iterm
          && [[$input getNet] getSigType] eq "SIGNAL"} {
        lappend inputs [sta_pin $input]
      }
    }
    set d_hold [expr {[llength $inputs] ? [worst_slack -to $inputs -path_delay min -scenes fast] : ""}]
    if {($q_setup ne "" && $q_setup < $delay_ns + $setup_margin) || ($d_hold ne "" && $d_hold < $hold_margin)} {
      puts $log [format "%s (arrival %.3f ns, before %.3f ns) kept: %s ns of setup after it, %s ns of hold before it" \
        [get_full_name $pin] $arrival $bound $q_setup $d_hold]
      continue
    }
    set point [pin_xy $iterm]
    if {[[$inst getMaster] isBlock]} {
      # Beside the macro edge that holds the pin
      set box [$inst getBBox]
      set y [ord::microns_to_dbu [lindex $point 1]]
      set offset [expr {$y - [$box yMin] <= [$box yMax] - $y ? -4.0 : 4.0}]
      set point [list [lindex $point 0] [expr {[lindex $point 1] + $offset}]]
    }
    set old_net [$iterm getNet]
    set index [incr ::early_sink_index]
    insert_buffer -buffer_cell $cell -load_pins $pin -location $point \
      -buffer_name clock_delay_buf_$index -net_name clock_delay_net_$index
    set net [$iterm getNet]
    $net setSigType CLOCK
    set buffer [[[$net getFirstOutput] getInst] getName]
    dict set ::fix_points $buffer $point
    lappend nets [$old_net getName] [$net getName]
    incr added
    puts $log [format "%s (arrival %.3f ns, before %.3f ns, %s ns of setup after it, %s ns of hold before it) delayed by %s" \
      [get_full_name $pin] $arrival $bound $q_setup $d_hold $buffer]
  }
  return [list $added $nets]
}

# Drivers of the slew and capacitance misses (not macros, not clock nets):
# a larger cell of the family, two sizes up where the miss exceeds half the
# limit, else a buffer at the driver's output that takes over the loads.
# New buffers are recorded with their places for window_legalize.
proc closing_driver_fixes {report_file buffer_cell log} {
  set done {}
  set resized 0
  set buffered 0
  foreach violation [electrical_violators $report_file] {
    lassign $violation check name limit value
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      utl::error FLW 70 "no pin $name"
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set inst_name [$inst getName]
    if {[[$inst getMaster] isBlock] || [dict exists $done $inst_name]} {
      continue
    }
    dict set done $inst_name 1
    set master [[$inst getMaster] getName]
    set bigger [larger_master $master [expr {$value > 1.5 * $limit ? 2 : 1}]]
    if {$bigger ne ""} {
      replace_cell $inst_name $bigger
      incr resized
      puts $log "$check $name [format %.3f $value] (limit $limit): $inst_name $master to $bigger"
    } else {
      set index [incr ::fix_buffer_index]
      set point [pin_xy $driver]
      insert_buffer -buffer_cell $buffer_cell -net [get_nets -of_objects [sta_pin $driver]] \
        -location $point -buffer_name fix_buf_${::round_name}_$index -net_name fix_net_${::round_name}_$index
      foreach iterm [[$driver getNet] getITerms] {
        if {[$iterm getInst] ne $inst} {
          set buffer [[$iterm getInst] getName]
        }
      }
      dict set ::fix_points $buffer $point
      incr buffered
      puts $log "$check $name [format %.3f $value] (limit $limit): $inst_name ($master) buffered by $buffer"
    }
  }
  return [list $resized $buffered]
}

# Legalize the new and resized cells with the cells within window_um of
# them free to shift, every other cell locked. Returns the cells that moved.
proc window_legalize {before window_um} {
  set block [ord::get_db_block]
  set window [ord::microns_to_dbu $window_um]
  set bucket [expr {2 * $window}]
  set centers {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      continue
    }
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend centers "[expr {$cx / $bucket}],[expr {$cy / $bucket}]" [list $cx $cy]
  }
  set locked {}
  set free 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      continue
    }
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    set near 0
    for {set i -1} {$i <= 1 && !$near} {incr i} {
      for {set j -1} {$j <= 1 && !$near} {incr j} {
        set key "[expr {$cx / $bucket + $i}],[expr {$cy / $bucket + $j}]"
        if {![dict exists $centers $key]} {
          continue
        }
        foreach center [dict get $centers $key] {
          if {abs([lindex $center 0] - $cx) <= $window && abs([lindex $center 1] - $cy) <= $window} {
            set near 1
            break
          }
        }
      }
    }
    if {$near} {
      incr free
    } else {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  stamp "legalizing [dict size $centers] cell groups with $free neighbours free to shift"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# A new buffer that still landed more than move_um from its place is taken
# out: its loads go back to the net it was inserted on
proc far_buffers_out {points_var move_um log} {
  upvar #0 $points_var points
  set block [ord::get_db_block]
  set removed 0
  foreach {name point} $points {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    lassign [inst_center $inst] x y
    set moved [expr {hypot($x - [lindex $point 0], $y - [lindex $point 1])}]
    if {$moved <= $move_um} {
      puts $log [format "%s placed %.0f um from its place" $name $moved]
      continue
    }
    set source [[$inst findITerm A] getNet]
    set net [[$inst findITerm X] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $source
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    dict unset points $name
    incr removed
    puts $log [format "%s taken out: legalized %.0f um from its place" $name $moved]
  }
  return $removed
}

# Wires of every net on a changed or moved cell, and of the nets named,
# destroyed and routed again
proc closing_reroute {before extra_nets tag} {
  global build
  set block [ord::get_db_block]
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
  stamp "$tag: $cells cells changed or moved, [dict size $nets] nets touched, $destroyed wires destroyed"
  global_route -end_incremental -allow_congestion -congestion_report_file $build/eco_congestion_$tag.rpt
  filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
  global_connect
  detailed_route -output_drc $build/eco_drc_$tag.rpt -droute_end_iter 15 -verbose 1
  stamp "$tag: detailed route done"
}

set log [open $build/eco_fix.rpt a]
puts $log "== $round_name: $round_in with the $spef_in extraction"
eco_open $round_in $spef_in
set block [ord::get_db_block]
slack_report "Closing round $round_name: before, extracted at sign-off's RC corners"

remove_fillers
set before [snapshot]
global_route -start_incremental
set by_clock [arrivals]
lassign [clock_leaf_swaps $by_clock $clock_limits $swap_slew_ns $swap_near_um $leaf_fanout \
  $swap_setup_margin_ns $swap_hold_margin_ns $log] swaps swapped_nets
stamp "$swaps register clock pins moved to nearer leaves"

set ::fix_points {}
lassign [early_sink_delays $by_clock $clock_limits $early_delay_cell $early_delay_ns \
  $swap_setup_margin_ns $swap_hold_margin_ns $log] count delayed_nets
stamp "$count early pix_clk sinks delayed"
lassign [closing_driver_fixes $build/eco_electrical_$round_name.rpt $driver_buffer_cell $log] resized buffered
stamp "electrical misses: $resized drivers sized up, $buffered buffered"
set ::setup_buffer_points {}
lassign [setup_driver_fixes $setup_margin_ns $setup_slew_ns $driver_buffer_cell $log] resized buffered
stamp "slow edges on paths within $setup_margin_ns ns of setup: $resized drivers sized up, $buffered buffered"
set ::fix_points [dict merge $::fix_points $::setup_buffer_points]
set count [macro_pin_buffers $build/eco_electrical_macro_$round_name.rpt 0.5]
stamp "$count buffers beside macro pins"
repair_timing -setup -setup_margin 0.05 -skip_buffering -skip_gate_cloning -skip_buffer_removal -repair_tns 100
repair_timing -hold -hold_margin 0.05 -max_utilization 80

window_legalize $before $window_um
set count [far_buffers_out ::fix_points $buffer_move_um $log]
stamp "$count buffers taken out, legalized too far from their places"
closing_reroute $before [concat $swapped_nets $delayed_nets] $round_name

# Antenna rounds: diodes, then gate area where a diode did not help
for {set round 1} {$round <= 4} {incr round} {
  set violations [check_antennas -report_file $build/eco_antenna_${round_name}_$round.rpt]
  puts $log "antenna round $round: $violations nets over the ratio"
  if {$violations == 0} {
    break
  }
  remove_fillers
  if {$round % 2 == 1} {
    repair_antennas -iterations 1 -ratio_margin 10 -allow_congestion
    filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
    global_connect
    detailed_route -output_drc $build/eco_drc.rpt -droute_end_iter 15 -verbose 1
  } else {
    set before [snapshot]
    global_route -start_incremental
    gate_area_fixes $build/eco_antenna_${round_name}_$round.rpt $gate_buffer_cell $log
    window_legalize $before $window_um
    closing_reroute $before {} ${round_name}_antenna$round
  }
}

check_antennas -report_file $build/eco_antenna.rpt
write_db $build/$round_out
stamp "extraction"
extract $round_name
slack_report "Closing round $round_name: after, extracted at sign-off's RC corners"
arrival_report "Clock arrivals after closing round $round_name, slow corner" [arrivals]
report_check_types -max_slew -max_capacitance -violators -scene slow > $build/eco_electrical.rpt
puts $log "after: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses"
close $log
report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded > $build/eco_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 3 -format full_clock_expanded >> $build/eco_paths.rpt
stamp "done"
