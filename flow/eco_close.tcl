# ECO stage, third session: on the second session's database (5_eco2.odb,
# flow/eco.tcl), extracted in a session of its own, close what the antenna
# rounds and the earlier repairs leave, all with the routed wires' delays:
#
# - register clock pins whose slew at the slow corner exceeds
#   clock_slew_ns: the register moves beside its leaf clock driver where its
#   data paths have the slack for it, else its group gets a clock buffer at
#   its middle; neither may take a sink's clock arrival out of the window
#   that the clock's insertion and skew caps leave (procedures below);
# - the drivers of the remaining slew and capacitance misses are sized up
#   within their family, or, where the family has no larger cell (nand3,
#   a22oi, the delay cells), buffered at their output; macro pins that
#   still miss get a buffer beside them (flow/eco_common.tcl);
# - drivers with slow edges on paths that miss setup, or nearly, are sized
#   up, or buffered at their output where their family has no larger cell;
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
set clock_leaf_cost_ns 0.2
set clock_leaf_move_um 40
# pix_clk insertion and skew caps at the slow corner, and the margin kept
set clock_limits {3.0 0.6 0.03}
set register_move_slack_ns 1.0
set register_near_um 150
set setup_margin_ns 0.05
set setup_slew_ns 0.8
set setup_buffer_move_um 40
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

# Register clock pins over the slew bound at the slow corner, as a list of
# {iterm clock slew arrival}, arrival at the slow corner from arrivals
proc late_slewing_clock_pins {bound} {
  global arrival_of
  set found {}
  foreach clock {pix_clk mem_clk} {
    foreach pin [all_registers -clock_pins -clock $clock] {
      set slew [get_property $pin slew_max]
      if {$slew > $bound} {
        set iterm [sta::sta_to_db_pin $pin]
        if {![info exists arrival_of($clock,$iterm)]} {
          utl::error FLW 66 "[get_full_name $pin] has no clock arrival"
        }
        lappend found [list $iterm $clock $slew $arrival_of($clock,$iterm)]
      }
    }
  }
  return $found
}

# The window that a sink's clock arrival may take without widening the
# clock's insertion or skew: for pix_clk, the requirement's caps (insertion
# at most 3.0 ns and skew at most 0.6 ns at the slow corner, measured by
# make clock-insertion on the same extraction) less a margin; for mem_clk,
# which has no cap of its own, the span its sinks have now
proc arrival_window {clock by_clock insertion_ns skew_ns margin_ns} {
  set times [dict get $by_clock $clock]
  set earliest [lindex $times 0]
  set latest [lindex $times end]
  if {$clock eq "pix_clk"} {
    return [list [expr {$latest - $skew_ns + $margin_ns}] [expr {$insertion_ns - $margin_ns}]]
  }
  return [list $earliest $latest]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Worst setup slack at the slow corner of the paths through a register's
# data and scan inputs and its output
proc register_slack {inst} {
  set worst ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {D SCD Q} || [$iterm getNet] eq "NULL"} {
      continue
    }
    set paths [find_timing_paths -through [sta_pin $iterm] -path_delay max -scenes slow -group_path_count 1]
    if {[llength $paths]} {
      set slack [sta::time_sta_ui [[lindex $paths 0] slack]]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# A register whose clock pin slews late, far from its leaf clock driver, is
# moved beside that driver where its data paths have min_slack to spare and
# the driver's own arrival keeps the sink inside the clock's window. On
# release-6 every register clock pin over the bound sat 300 to 800 um of
# route from its driver, most in the full pin-channel rows between macro
# rows (slews of 0.22 to 0.36 ns), with 1.8 to 4.6 ns of setup slack. One at
# a time: the register goes to its driver, is legalized with every other
# cell locked, and goes back where it was unless it lands within near_um of
# the driver. Returns the pins it moved; the rest get leaf buffers.
proc clock_register_moves {pins by_clock limits min_slack near_um log} {
  set moved {}
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  # The slowest first, so that they take the places nearest their drivers
  foreach entry [lsort -real -decreasing -index 2 $pins] {
    lassign $entry iterm clock slew arrival
    set inst [$iterm getInst]
    set name [$inst getName]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] isBlock]} {
      continue
    }
    set driver_inst [$driver getInst]
    set driver_arrival [late_arrival [sta_pin $driver]]
    lassign [arrival_window $clock $by_clock {*}$limits] earliest latest
    if {$driver_arrival eq "" || $driver_arrival < $earliest} {
      puts $log [format "%s not moved: its driver %s arrives at %s ns, before %.3f ns" $name \
        [$driver_inst getName] [expr {$driver_arrival eq "" ? "none" : [format %.3f $driver_arrival]}] $earliest]
      continue
    }
    set slack [register_slack $inst]
    if {$slack ne "" && $slack < $min_slack} {
      puts $log [format "%s not moved: setup slack %.3f ns" $name $slack]
      continue
    }
    lassign [inst_center $driver_inst] dx dy
    lassign [inst_center $inst] x y
    set old [$inst getLocation]
    set old_orient [$inst getOrient]
    $inst setPlacementStatus PLACED
    $inst setLocation [ord::microns_to_dbu $dx] [ord::microns_to_dbu $dy]
    detailed_placement
    lassign [inst_center $inst] nx ny
    set distance [expr {abs($nx - $dx) + abs($ny - $dy)}]
    if {$distance > $near_um} {
      # The legalizer may have flipped it for another row
      $inst setOrient $old_orient
      $inst setLocation {*}$old
      $inst setPlacementStatus LOCKED
      puts $log [format "%s not moved: legalized %.0f um from its driver %s" $name $distance [$driver_inst getName]]
      continue
    }
    $inst setPlacementStatus LOCKED
    lappend moved $iterm
    puts $log [format "%s (clock slew %.3f ns, arrival %.3f ns, setup slack %s ns) moved from %.1f %.1f to %.1f %.1f, %.0f um from its driver %s (arrival %.3f ns)" \
      $name $slew $arrival [expr {$slack eq "" ? "none" : [format %.3f $slack]}] $x $y $nx $ny $distance [$driver_inst getName] $driver_arrival]
  }
  check_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  return $moved
}

# The other late-slewing register clock pins, grouped by net and then by
# position (a new group where the next pin lies more than group_um further
# in x, then in y); a group whose latest sink would leave the clock's window
# with a leaf buffer's delay (cost_ns) keeps its pins as they are, the others
# get a buffer at their middle. On release-6 such a buffer added 0.15 to 0.2
# ns to sinks near it, and a group spread 460 um in y had its latest sink
# 460 um from its buffer.
proc clock_leaf_buffers {pins by_clock limits cell group_um cost_ns log} {
  set by_net {}
  foreach entry $pins {
    lassign $entry iterm clock slew arrival
    dict lappend by_net [[$iterm getNet] getName] [list {*}[pin_xy $iterm] $iterm $slew $arrival $clock]
  }
  set added 0
  dict for {net_name sinks} $by_net {
    set groups {}
    foreach column [split_by_gap $sinks 0 $group_um] {
      lappend groups {*}[split_by_gap $column 1 $group_um]
    }
    foreach group $groups {
      set sx 0.0
      set sy 0.0
      set pins {}
      set worst 0
      set latest 0
      foreach sink $group {
        lassign $sink x y iterm slew arrival clock
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        lappend pins [sta_pin $iterm]
        set worst [expr {max($worst, $slew)}]
        set latest [expr {max($latest, $arrival)}]
      }
      set n [llength $group]
      set point [list [expr {$sx / $n}] [expr {$sy / $n}]]
      lassign [arrival_window $clock $by_clock {*}$limits] earliest limit
      if {$latest + $cost_ns > $limit} {
        puts $log [format "no buffer on %s for %d sinks at %.1f %.1f: latest arrival %.3f ns, slew up to %.3f ns" \
          $net_name $n {*}$point $latest $worst]
        continue
      }
      set index [incr ::clock_leaf_index]
      insert_buffer -buffer_cell $cell -load_pins $pins -location $point \
        -buffer_name clock_leaf_buf_$index -net_name clock_leaf_net_$index
      # insert_buffer appends a number to the names given
      set net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
      $net setSigType CLOCK
      dict set ::clock_leaf_points [[[$net getFirstOutput] getInst] getName] $point
      incr added
      puts $log [format "%s on %s: %d sinks up to %.3f ns, latest arrival %.3f ns, at %.1f %.1f" \
        [[[$net getFirstOutput] getInst] getName] $net_name $n $worst $latest {*}$point]
    }
  }
  return $added
}

# Sinks sorted by one coordinate (index 0 for x, 1 for y), split where the
# next lies more than gap_um further on
proc split_by_gap {sinks index gap_um} {
  set groups {}
  set group {}
  set last ""
  foreach sink [lsort -real -index $index $sinks] {
    set value [lindex $sink $index]
    if {$last ne "" && $value - $last > $gap_um} {
      lappend groups $group
      set group {}
    }
    lappend group $sink
    set last $value
  }
  lappend groups $group
  return $groups
}

# Legalize new buffers with every older cell locked, and take out each one
# that lands more than move_um from its place (points_var names a dict of
# buffer and point): its loads go back to the net they came from. On
# release-6 the two clock leaf buffers that the legalizer put 350 and 460
# um from their registers left their slew as it was (0.342 to 0.338 ns) or
# worse (0.221 to 0.259 ns) and added 0.15 to 0.22 ns of insertion. The
# others stay locked until the reroute, so the cells added after them cannot
# push them away.
proc buffer_placement {before points_var move_um log} {
  upvar #0 $points_var points
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set removed 0
  foreach {name point} $points {
    set inst [$block findInst $name]
    lassign [inst_center $inst] x y
    set moved [expr {hypot($x - [lindex $point 0], $y - [lindex $point 1])}]
    if {$moved <= $move_um} {
      continue
    }
    set source [[$inst findITerm A] getNet]
    set output [$inst findITerm X]
    set net [$output getNet]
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
  dict for {name point} $points {
    [$block findInst $name] setPlacementStatus LOCKED
  }
  return $removed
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

# Weak drivers on the paths that miss setup at the slow corner by less than
# margin_ns: each driver output on such a path whose edge is slower than
# slew_ns, on no clock net, gets a larger cell of its family, or a buffer
# at its output that takes over the loads where the family has none. On
# the mended RTL's second layout the worst path after the second session
# ended at a clock gate's enable through a sg13g2_nand4_1 whose 0.116 pF
# wire gave it a 2.06 ns edge and 1.71 ns of delay (-0.238 ns), and a
# sg13g2_nand3_1 drove a line-buffer register with a 3.75 ns edge; on
# release-6 the one endpoint that missed was behind such a sg13g2_nand3_1.
# Sizing alone, the repair after it, has no larger cell for either.
proc setup_driver_fixes {margin_ns slew_ns buffer_cell log} {
  set done {}
  set resized 0
  set buffered 0
  foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 200 \
                      -endpoint_path_count 1 -slack_max $margin_ns] {
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {$slew <= $slew_ns} {
        continue
      }
      set driver [sta::sta_to_db_pin $pin]
      set inst [$driver getInst]
      set inst_name [$inst getName]
      set net [$driver getNet]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [[$inst getMaster] isBlock] \
        || [dict exists $done $inst_name]} {
        continue
      }
      dict set done $inst_name 1
      set master [[$inst getMaster] getName]
      set slack [format %.3f [sta::time_sta_ui [$path_end slack]]]
      set bigger [larger_master $master 1]
      if {$bigger ne ""} {
        replace_cell $inst_name $bigger
        incr resized
        puts $log "setup $slack ns at [get_full_name [$path_end pin]]: $inst_name $master to $bigger (edge [format %.3f $slew] ns)"
      } else {
        set index [incr ::setup_buffer_index]
        insert_buffer -buffer_cell $buffer_cell -net [get_nets -of_objects $pin] \
          -location [pin_xy $driver] -buffer_name setup_buf_$index -net_name setup_net_$index
        foreach iterm [[$driver getNet] getITerms] {
          if {[$iterm getInst] ne $inst} {
            dict set ::setup_buffer_points [[$iterm getInst] getName] [pin_xy $driver]
          }
        }
        incr buffered
        puts $log "setup $slack ns at [get_full_name [$path_end pin]]: $inst_name ($master, edge [format %.3f $slew] ns) buffered at its output"
      }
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

# runs/eco-12.tcl sources the procedures above without the session
if {[info exists ::eco_procedures_only]} {
  return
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
set by_clock [arrivals]
set pins [late_slewing_clock_pins $clock_slew_ns]
set moved [clock_register_moves $pins $by_clock $clock_limits $register_move_slack_ns $register_near_um $log]
stamp "[llength $moved] of [llength $pins] late-slewing registers moved beside their clock drivers"
set rest {}
foreach entry $pins {
  if {[lindex $entry 0] ni $moved} {
    lappend rest $entry
  }
}
set ::clock_leaf_points {}
set count [clock_leaf_buffers $rest $by_clock $clock_limits $clock_leaf_cell $clock_group_um $clock_leaf_cost_ns $log]
stamp "$count clock buffers for the other late-slewing registers"
set count [buffer_placement $before ::clock_leaf_points $clock_leaf_move_um $log]
stamp "$count clock buffers taken out, legalized too far from their registers"
foreach iterm $moved {
  [$iterm getInst] setPlacementStatus LOCKED
}
lassign [driver_fixes $build/eco_electrical_second.rpt $driver_buffer_cell $log] resized buffered
stamp "electrical misses: $resized drivers sized up, $buffered buffered"
set ::setup_buffer_points {}
lassign [setup_driver_fixes $setup_margin_ns $setup_slew_ns $driver_buffer_cell $log] resized buffered
stamp "slow edges on paths within $setup_margin_ns ns of setup: $resized drivers sized up, $buffered buffered"
set count [buffer_placement $before ::setup_buffer_points $setup_buffer_move_um $log]
stamp "$count of those buffers taken out, legalized too far from their drivers"
set held [concat [lmap iterm $moved {$iterm getInst}] \
  [lmap {name point} [concat $::clock_leaf_points $::setup_buffer_points] {$block findInst $name}]]
set count [macro_pin_buffers $build/eco_electrical_macro.rpt 0.5]
stamp "$count buffers beside macro pins"
repair_timing -setup -setup_margin 0.05 -skip_buffering -skip_gate_cloning -skip_buffer_removal -repair_tns 100
repair_timing -hold -hold_margin 0.05 -max_utilization 80
reroute $before {} third
foreach inst $held {
  $inst setPlacementStatus PLACED
}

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
