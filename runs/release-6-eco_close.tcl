# The ECO stage's third session as release-6 ran it (runs/release-6.rst), kept as
# it ran at commit a5f9fe4 in place of flow/eco_close.tcl; not part of the flow,
# which replaced it. It sources flow/eco_common.tcl of that commit.

# ECO stage, third session: on the second session's database (5_eco2.odb,
# flow/eco.tcl), extracted in a session of its own, close what the antenna
# rounds and the earlier repairs leave, all with the routed wires' delays:
#
# - register clock pins whose slew at the slow corner exceeds
#   clock_slew_ns get a clock buffer at the middle of their group. On
#   release-4 the worst of them were leaf nets of the configuration
#   registers' shadow table, each a sg13g2_buf_16 beside its gate driving
#   six registers 330 um away and spread over 450 um (0.325 ns at the slow
#   corner, 250 ps at the typical one against 150 ps);
# - the drivers of the remaining slew and capacitance misses are sized up
#   within their family, or, where the family has no larger cell (nand3,
#   a22oi, the delay cells), buffered at their output; macro pins that
#   still miss get a buffer beside them (flow/eco_common.tcl);
# - setup repair by sizing only, then hold repair. On release-4's ECO
#   result this took the flow's slack from -1.327 to -0.177 ns (runs/eco-9):
#   the antenna rounds had rerouted a macro address net at three times its
#   load, and nothing repaired after them;
# - one reroute, then antenna rounds: diodes first; for a net that still
#   breaks the ratio, more gate area on the pin that reads it (a larger
#   cell of the family, or a buffer beside the pin). Two nets of release-4
#   kept their ratio with a diode each in two rounds: the router joined the
#   diode by a higher metal than the wire that breaks the ratio.
#
# The result is measured with the same extraction and written as 5_eco.odb.
source flow/eco_common.tcl

set clock_slew_ns 0.19
set clock_leaf_cell sg13g2_buf_8
set clock_group_um 150
set driver_buffer_cell sg13g2_buf_4
set gate_buffer_cell sg13g2_buf_4

# A larger cell of the same family (name ending in _N), steps sizes up,
# the largest there is when fewer; "" when the family has none
proc larger_master {name steps} {
  global dont_use
  if {![regexp {^(.*)_([0-9]+)$} $name -> family size]} {
    return ""
  }
  set sizes {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set other [$master getName]
      if {[string equal -length [expr {[string length $family] + 1}] $other ${family}_] \
        && [regexp {^[0-9]+$} [string range $other [expr {[string length $family] + 1}] end] bigger] \
        && $bigger > $size && $other ni $dont_use && [get_lib_cells -quiet */$other] ne ""} {
        lappend sizes $bigger
      }
    }
  }
  if {[llength $sizes] == 0} {
    return ""
  }
  set sizes [lsort -integer -unique $sizes]
  return ${family}_[lindex $sizes [expr {min($steps, [llength $sizes]) - 1}]]
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    utl::error FLW 60 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no shape"
  }
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc sta_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    utl::error FLW 61 "no pin $name"
  }
  return $pin
}

# Register clock pins over the slew bound at the slow corner, grouped by
# net and then by position (a new group where the next pin, in x, lies more
# than group_um away); each group gets its own buffer at its middle
proc clock_leaf_buffers {bound cell group_um log} {
  set block [ord::get_db_block]
  set by_net {}
  foreach clock {pix_clk mem_clk} {
    foreach pin [all_registers -clock_pins -clock $clock] {
      set slew [get_property $pin slew_max]
      if {$slew > $bound} {
        set iterm [sta::sta_to_db_pin $pin]
        dict lappend by_net [[$iterm getNet] getName] [list {*}[pin_xy $iterm] $iterm $slew]
      }
    }
  }
  set added 0
  dict for {net_name sinks} $by_net {
    set groups {}
    set group {}
    set last ""
    foreach sink [lsort -real -index 0 $sinks] {
      set x [lindex $sink 0]
      if {$last ne "" && $x - $last > $group_um} {
        lappend groups $group
        set group {}
      }
      lappend group $sink
      set last $x
    }
    lappend groups $group
    foreach group $groups {
      set sx 0.0
      set sy 0.0
      set pins {}
      set worst 0
      foreach sink $group {
        lassign $sink x y iterm slew
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        lappend pins [sta_pin $iterm]
        set worst [expr {max($worst, $slew)}]
      }
      set n [llength $group]
      set point [list [expr {$sx / $n}] [expr {$sy / $n}]]
      set index [incr ::clock_leaf_index]
      insert_buffer -buffer_cell $cell -load_pins $pins -location $point \
        -buffer_name clock_leaf_buf_$index -net_name clock_leaf_net_$index
      # insert_buffer appends a number to the names given
      set net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
      $net setSigType CLOCK
      incr added
      puts $log [format "%s on %s: %d sinks up to %.3f ns, at %.1f %.1f" \
        [[[$net getFirstOutput] getInst] getName] $net_name $n $worst {*}$point]
    }
  }
  return $added
}

# Drivers of the slew and capacitance misses (not macros, not clock nets):
# a larger cell of the family, two sizes up where the miss exceeds half the
# limit; else a buffer at the driver's output that takes over the loads
proc driver_fixes {report_file buffer_cell log} {
  set block [ord::get_db_block]
  set done {}
  set resized 0
  set buffered 0
  foreach violation [electrical_violators $report_file] {
    lassign $violation check name limit value
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      utl::error FLW 62 "no pin $name"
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
    set steps [expr {$value > 1.5 * $limit ? 2 : 1}]
    set bigger [larger_master $master $steps]
    if {$bigger ne ""} {
      replace_cell $inst_name $bigger
      incr resized
      puts $log "$check $name [format %.3f $value] (limit $limit): $inst_name $master to $bigger"
    } else {
      set index [incr ::driver_buffer_index]
      insert_buffer -buffer_cell $buffer_cell -net [get_nets -of_objects [sta_pin $driver]] \
        -location [pin_xy $driver] -buffer_name driver_buf_$index -net_name driver_net_$index
      incr buffered
      set loads [lsearch -all -inline -not [lmap iterm [[$driver getNet] getITerms] {[$iterm getInst] getName}] $inst_name]
      puts $log "$check $name [format %.3f $value] (limit $limit): $inst_name ($master) buffered by $loads"
    }
  }
  return [list $resized $buffered]
}

# Nets over the antenna ratio by check_antennas' report: a list of
# {net instance pin} for every pin with a violated ratio. Every line that
# names a violation must belong to a pin.
proc antenna_violators {report_file} {
  set file [open $report_file]
  set found {}
  set net ""
  set pin ""
  foreach line [split [read $file] "\n"] {
    if {[regexp {^Net: (\S+)} $line -> net]} {
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)/(\S+) \(} $line -> inst mterm]} {
      set pin [list $net $inst $mterm]
    } elseif {[string match "*VIOLATED*" $line]} {
      if {$pin eq ""} {
        close $file
        utl::error FLW 63 "$report_file: violation outside a pin: $line"
      }
      lappend found $pin
    }
  }
  close $file
  return [lsort -unique $found]
}

# More gate area on each pin that still breaks the ratio: a larger cell of
# the family whose pin has more gate area, else a buffer beside the pin
# that reads the long wire in its place (sg13g2_buf_4's input has 0.315
# um2 of gate against 0.181 for sg13g2_slgcp_1's GATE, by the kit's LEF)
proc gate_area_fixes {report_file buffer_cell log} {
  set block [ord::get_db_block]
  set changed 0
  foreach violation [antenna_violators $report_file] {
    lassign $violation net_name inst_name mterm_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      utl::error FLW 64 "no instance $inst_name"
    }
    set master [$inst getMaster]
    if {[$master isBlock]} {
      puts $log "antenna $net_name at $inst_name/$mterm_name: a macro pin, left"
      continue
    }
    set area [gate_area [$master getName] $mterm_name]
    set bigger [larger_master [$master getName] 1]
    if {$bigger ne "" && [gate_area $bigger $mterm_name] > $area} {
      replace_cell $inst_name $bigger
      puts $log "antenna $net_name at $inst_name/$mterm_name: [$master getName] to $bigger"
    } else {
      set iterm [$inst findITerm $mterm_name]
      set index [incr ::gate_buffer_index]
      insert_buffer -buffer_cell $buffer_cell -load_pins [sta_pin $iterm] -location [pin_xy $iterm] \
        -buffer_name antenna_buf_$index -net_name antenna_net_$index
      puts $log "antenna $net_name at $inst_name/$mterm_name ([$master getName]): [[[[$iterm getNet] getFirstOutput] getInst] getName] beside the pin"
    }
    incr changed
  }
  return $changed
}

# Gate area of a cell's pin, from the cell LEF's ANTENNAGATEAREA (the
# database keeps it, but its Tcl interface cannot return it)
proc gate_area {master_name pin_name} {
  global cell_lef gate_area_of
  if {![info exists gate_area_of]} {
    set file [open $cell_lef]
    set macro ""
    set pin ""
    foreach line [split [read $file] "\n"] {
      if {[regexp {^MACRO (\S+)} $line -> macro]} {
      } elseif {[regexp {^\s+PIN (\S+)} $line -> pin]} {
      } elseif {[regexp {^\s+ANTENNAGATEAREA ([0-9.]+)} $line -> area]} {
        if {![info exists gate_area_of($macro,$pin)] || $area > $gate_area_of($macro,$pin)} {
          set gate_area_of($macro,$pin) $area
        }
      }
    }
    close $file
  }
  if {![info exists gate_area_of($master_name,$pin_name)]} {
    utl::error FLW 65 "$cell_lef gives $master_name/$pin_name no gate area"
  }
  return $gate_area_of($master_name,$pin_name)
}

file delete $build/eco_close.rpt
set log [open $build/eco_close.rpt w]
eco_open 5_eco2.odb eco2
set block [ord::get_db_block]
slack_report "After the second session, extracted at sign-off's RC corners"
arrival_report "Clock arrivals after the second session, slow corner" [arrivals]

stamp "third round"
remove_fillers
set before [snapshot]
global_route -start_incremental
set count [clock_leaf_buffers $clock_slew_ns $clock_leaf_cell $clock_group_um $log]
stamp "$count clock buffers beside late-slewing registers"
lassign [driver_fixes $build/eco_electrical_second.rpt $driver_buffer_cell $log] resized buffered
stamp "electrical misses: $resized drivers sized up, $buffered buffered"
set count [macro_pin_buffers $build/eco_electrical_macro.rpt 0.5]
stamp "$count buffers beside macro pins"
repair_timing -setup -setup_margin 0.05 -skip_buffering -skip_gate_cloning -skip_buffer_removal -repair_tns 100
repair_timing -hold -hold_margin 0.05 -max_utilization 80
reroute $before {} third

# Antenna rounds: diodes, then gate area where a diode did not help
for {set round 1} {$round <= 4} {incr round} {
  set violations [check_antennas -report_file $build/eco_antenna_round$round.rpt]
  stamp "third session, antenna round $round: $violations nets over the ratio"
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
    gate_area_fixes $build/eco_antenna_round$round.rpt $gate_buffer_cell $log
    reroute $before {} antenna$round
  }
}
close $log

check_antennas -report_file $build/eco_antenna.rpt
write_db $build/5_eco.odb
stamp "extraction"
extract eco
slack_report "After the ECO, extracted at sign-off's RC corners"
arrival_report "Clock arrivals after the ECO, slow corner" [arrivals]
report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded > $build/eco_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 3 -format full_clock_expanded >> $build/eco_paths.rpt
report_check_types -max_slew -max_capacitance -violators -scene slow > $build/eco_electrical.rpt
stamp "done"
