# The ECO stage's third session as eco-10 ran it (runs/eco-10.rst), kept as
# it ran at commit ccd8731 in place of flow/eco_close.tcl; not part of the flow,
# which reverted it. It sources flow/eco_common.tcl of that commit.

# ECO stage, third session: on the second session's database (5_eco2.odb,
# flow/eco.tcl), extracted in a session of its own, close what the antenna
# rounds and the earlier repairs leave, all with the routed wires' delays:
#
# - register clock pins whose slew at the slow corner exceeds
#   clock_slew_ns (0.18 ns, about 140 ps at the typical corner, where the
#   clocks check allows 150 ps; release-5 with 0.19 ns left one register
#   clock pin at 208 ps there) get a clock buffer at the middle of their
#   group. On release-4 the worst of them were leaf nets of the
#   configuration registers' shadow table, each a sg13g2_buf_16 beside its
#   gate driving six registers 330 um away and spread over 450 um (0.325 ns
#   at the slow corner, 250 ps at the typical one against 150 ps);
# - the drivers of the remaining slew and capacitance misses are sized up
#   within their family, or, where the family has no larger cell (nand3,
#   a22oi, the delay cells), buffered at their output; macro pins that
#   still miss get a buffer beside them (flow/eco_common.tcl);
# - each cell that these edits add or resize is put at the nearest free
#   row position to where the edit put it and locked there until the
#   reroute (place_near), as the legalizer of release-5 had moved two of
#   the buffers about 340 um from the gates they serve;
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

set clock_slew_ns 0.18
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

# The nearest free row position to (tx, ty), in database units, for a cell
# of the given width, within r of it in x and y; {cost x y orient} or ""
# when there is none. skip is a cell that does not count as occupying.
proc free_spot {skip width tx ty r} {
  set bin $::bin_dbu
  set occupied {}
  for {set b [expr {($tx - $r - $width) / $bin - 1}]} {$b <= ($tx + $r + $width) / $bin} {incr b} {
    foreach row $::rows {
      lassign $row row_y
      if {abs($row_y - $ty) > $r || ![dict exists $::cell_bins "$row_y $b"]} {
        continue
      }
      foreach other [dict get $::cell_bins "$row_y $b"] {
        if {$other ne $skip} {
          lappend occupied [dict get $::cell_boxes $other]
        }
      }
    }
  }
  foreach macro $::macro_boxes {
    lassign $macro mx0 my0 mx1 my1
    if {$mx1 > $tx - $r - $width && $mx0 < $tx + $r + $width && $my1 > $ty - $r && $my0 < $ty + $r} {
      lappend occupied $macro
    }
  }
  set best ""
  foreach row $::rows {
    lassign $row row_y row_top x0 x1 site_w orient
    if {abs($row_y - $ty) > $r || $x1 <= $tx - $r - $width || $x0 >= $tx + $r + $width} {
      continue
    }
    set intervals {}
    foreach o $occupied {
      lassign $o ox0 oy0 ox1 oy1
      if {$oy1 > $row_y && $oy0 < $row_top} {
        lappend intervals [list $ox0 $ox1]
      }
    }
    lappend intervals [list [expr {$tx + $r + $width}] [expr {$tx + $r + $width}]]
    set cursor [expr {max($x0, $tx - $r - $width)}]
    foreach interval [lsort -integer -index 0 $intervals] {
      lassign $interval ox0 ox1
      # the gap [cursor, min(ox0, row end)) on the site grid
      set start [expr {$x0 + (($cursor - $x0 + $site_w - 1) / $site_w) * $site_w}]
      set end [expr {min($ox0, $x1)}]
      if {$end - $start >= $width} {
        set last [expr {$x0 + (($end - $width - $x0) / $site_w) * $site_w}]
        set want [expr {$x0 + round(double($tx - $width / 2 - $x0) / $site_w) * $site_w}]
        set cx [expr {min(max($want, $start), $last)}]
        set cost [expr {abs($cx + $width / 2 - $tx) + abs($row_y - $ty)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $cx $row_y $orient]
        }
      }
      set cursor [expr {max($cursor, $ox1)}]
    }
  }
  return $best
}

# The placement index of place_near: each placed standard cell's box, the
# cells by row and 50 um bin of their left edge, the rows, and the macros
# with their halos; hard placement blockages are an error, as free_spot
# does not read them
proc index_cells {} {
  set block [ord::get_db_block]
  set ::bin_dbu [expr {50 * [$block getDbUnitsPerMicron]}]
  set ::cell_boxes {}
  set ::cell_bins {}
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
      index_add $inst
    }
  }
  set ::rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend ::rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
  }
  set ::macro_boxes [macro_boxes]
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
      utl::error FLW 67 "a hard placement blockage, which place_near does not read"
    }
  }
}

proc index_add {inst} {
  set box [$inst getBBox]
  set entry [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  dict set ::cell_boxes $inst $entry
  dict lappend ::cell_bins "[$box yMin] [expr {[$box xMin] / $::bin_dbu}]" $inst
}

proc index_remove {inst} {
  if {![dict exists $::cell_boxes $inst]} {
    return
  }
  lassign [dict get $::cell_boxes $inst] x0 y0
  set key "$y0 [expr {$x0 / $::bin_dbu}]"
  set list [dict get $::cell_bins $key]
  set at [lsearch -exact $list $inst]
  dict set ::cell_bins $key [lreplace $list $at $at]
  dict unset ::cell_boxes $inst
}

# Put a cell at a free spot and lock it there until the next reroute
proc put_cell {inst spot} {
  lassign $spot cost cx cy orient
  $inst setOrient $orient
  $inst setLocation $cx $cy
  $inst setPlacementStatus LOCKED
  lappend ::pinned $inst
  index_remove $inst
  index_add $inst
}

# The nearest free row position to (x, y) for an inserted or resized cell,
# with the row's orientation; the cell is then locked there, so that the
# legalizer, which runs with every unchanged cell locked, cannot move it.
# On release-5 the legalizer moved two buffers that driver_fixes had put at
# the outputs of line-buffer nand3_1 gates about 340 um away, as the rows
# of the pin channel around them were full, and each gate then drove the
# whole wire to its register, 323 um south across the line macros (240 fF,
# 3.24 ns of slew). Where nothing is free within 60 um, make_room moves
# cells out of the way first; then rows twice as far are searched, up to
# 960 um.
proc place_near {inst x y log {radius_um 60.0} {escalate 1}} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set tx [expr {round($x * $dbu)}]
  set ty [expr {round($y * $dbu)}]
  set width [[$inst getMaster] getWidth]
  set spot [free_spot $inst $width $tx $ty [expr {round($radius_um * $dbu)}]]
  if {$spot eq "" && $radius_um == 60.0} {
    set spot [make_room $inst $x $y $log]
  }
  if {$spot eq "" && !$escalate} {
    return 0
  }
  if {$spot eq ""} {
    if {$radius_um >= 960} {
      utl::error FLW 66 "no free place for [$inst getName] within $radius_um um of $x $y"
    }
    puts $log "no free place for [$inst getName] within $radius_um um of $x $y"
    return [place_near $inst $x $y $log [expr {2 * $radius_um}]]
  }
  put_cell $inst $spot
  lassign $spot cost cx cy
  puts $log [format "placed %s (%s) at %.2f %.2f, %.1f um from %.2f %.2f" [$inst getName] \
    [[$inst getMaster] getName] [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}] \
    [expr {double($cost) / $dbu}] $x $y]
  return 1
}

# Half-perimeter of the pins of a net other than those of inst, with inst's
# pin at (x, y) in database units, or without it when x is ""
proc net_hpwl {net inst x y} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $inst} {
      continue
    }
    lassign [$iterm getAvgXY] ok px py
    if {$ok} {
      lappend xs $px
      lappend ys $py
    }
  }
  if {$x ne ""} {
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} {
    return 0
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Whether a cell may move out of the way for make_room, and where to: a
# placed cell that this round has not added or resized, with no clock pin,
# no port and no tie, tap, fill, decap or diode master, whose nets lose at
# most 150 um of wire when it goes to the nearest free spot (within 100 um)
# to the middle of its nets' other pins, and which drives a path with at
# least 0.3 ns of setup slack at the slow corner plus 3 ps for each
# micrometre of wire that the move adds. {added_um slack spot} or "".
proc movable {cell} {
  if {[dict exists $::movable_cache $cell]} {
    return [dict get $::movable_cache $cell]
  }
  set result ""
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set master [$cell getMaster]
  if {[$cell getPlacementStatus] eq "PLACED" && ![dict exists $::fresh [$cell getName]]
      && ![regexp {tap|fill|decap|antenna|tie} [$master getName]] && ![$master isBlock]} {
    set nets {}
    set ok 1
    set sx 0.0
    set sy 0.0
    set n 0
    set output ""
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
        set ok 0
        break
      }
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
      lappend nets $net
      foreach other [$net getITerms] {
        if {[$other getInst] ne $cell} {
          lassign [$other getAvgXY] has px py
          if {$has} {
            set sx [expr {$sx + $px}]
            set sy [expr {$sy + $py}]
            incr n
          }
        }
      }
    }
    if {$ok && $output ne "" && $n > 0} {
      set cw [$master getWidth]
      # its own place counts as taken, so that the spot lies elsewhere
      set spot [free_spot "" $cw [expr {round($sx / $n)}] [expr {round($sy / $n)}] [expr {100 * $dbu}]]
      if {$spot ne ""} {
        lassign $spot cost nx ny
        lassign [$cell getLocation] x0 y0
        set added 0
        foreach net $nets {
          set added [expr {$added + [net_hpwl $net $cell [expr {$nx + $cw / 2}] $ny] \
            - [net_hpwl $net $cell [expr {$x0 + $cw / 2}] $y0]}]
        }
        set added_um [expr {double($added) / $dbu}]
        set slack [get_property [sta_pin $output] slack_max]
        if {$added_um <= 150 && $slack >= 0.3 + 0.003 * max($added_um, 0)} {
          set result [list $added_um $slack $spot]
        }
      }
    }
  }
  dict set ::movable_cache $cell $result
  return $result
}

# Free room for inst near (x, y) in full rows: of every row segment of
# inst's width whose left end lies within 40 um of x, in the rows within
# 12 um of y, the one whose cells all may move (movable) at the least cost
# (the wire that their moves add, plus half the segment's distance from
# (x, y)) is cleared, each of its cells going to its own free spot, and
# inst's spot is returned; "" when no segment can be cleared.
proc make_room {inst x y log} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tx [expr {round($x * $dbu)}]
  set ty [expr {round($y * $dbu)}]
  set width [[$inst getMaster] getWidth]
  set window_x [expr {40 * $dbu}]
  set window_y [expr {12 * $dbu}]
  set ::movable_cache {}
  set best ""
  foreach row $::rows {
    lassign $row row_y row_top rx0 rx1 site_w orient
    if {abs($row_y - $ty) > $window_y || $rx1 <= $tx - $window_x || $rx0 >= $tx + $window_x} {
      continue
    }
    # cells of the row near the window, by left edge
    set cells {}
    for {set b [expr {($tx - $window_x - $width) / $::bin_dbu - 1}]} {$b <= ($tx + $window_x + $width) / $::bin_dbu} {incr b} {
      if {[dict exists $::cell_bins "$row_y $b"]} {
        foreach cell [dict get $::cell_bins "$row_y $b"] {
          if {$cell ne $inst} {
            lappend cells [list {*}[dict get $::cell_boxes $cell] $cell]
          }
        }
      }
    }
    set cells [lsort -integer -index 0 $cells]
    # segment starts: the window's sites from the left end of each cell
    set starts {}
    foreach c $cells {
      set s [lindex $c 0]
      if {$s >= $rx0 && $s + $width <= $rx1 && abs($s + $width / 2 - $tx) <= $window_x} {
        lappend starts $s
      }
    }
    foreach s $starts {
      set cost [expr {0.5 * double(abs($s + $width / 2 - $tx) + abs($row_y - $ty)) / $dbu}]
      set victims {}
      set ok 1
      foreach c $cells {
        lassign $c cx0 cy0 cx1 cy1 cell
        if {$cx1 <= $s || $cx0 >= $s + $width} {
          continue
        }
        set move [movable $cell]
        if {$move eq ""} {
          set ok 0
          break
        }
        set cost [expr {$cost + max([lindex $move 0], 0)}]
        lappend victims $cell
      }
      if {$ok && ($best eq "" || $cost < [lindex $best 0])} {
        set best [list $cost $s $row_y $row_top $victims]
      }
    }
  }
  if {$best eq ""} {
    puts $log "make room for [$inst getName]: no row segment near $x $y can be cleared"
    return ""
  }
  lassign $best cost s row_y row_top victims
  # the segment is held while its cells find their own spots
  dict set ::cell_boxes reserved [list $s $row_y [expr {$s + $width}] $row_top]
  dict lappend ::cell_bins "$row_y [expr {$s / $::bin_dbu}]" reserved
  foreach cell $victims {
    lassign [$cell getLocation] ox oy
    set master [$cell getMaster]
    set box [dict get $::cell_boxes $cell]
    set cw [$master getWidth]
    lassign [movable $cell] added_um slack spot
    # the spot again, now that other cells may have taken it
    lassign $spot c0 nx ny
    set spot [free_spot $cell $cw [expr {$nx + $cw / 2}] $ny [expr {100 * $dbu}]]
    if {$spot eq ""} {
      utl::error FLW 68 "[$cell getName] lost its free spot"
    }
    put_cell $cell $spot
    lassign $spot c0 nx ny
    puts $log [format "make room for %s: %s (%s, %.3f ns) to %.2f %.2f, %.1f um more wire" \
      [$inst getName] [$cell getName] [$master getName] $slack \
      [expr {double($nx) / $dbu}] [expr {double($ny) / $dbu}] $added_um]
  }
  index_remove reserved
  set spot [free_spot $inst $width $tx $ty [expr {60 * $dbu}]]
  if {$spot eq ""} {
    utl::error FLW 69 "make room for [$inst getName]: the cleared segment does not hold it"
  }
  return $spot
}

# Each macro's outline with its halo, for place_near
proc macro_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      set x0 [expr {$x0 - [$halo xMin]}]
      set y0 [expr {$y0 - [$halo yMin]}]
      set x1 [expr {$x1 + [$halo xMax]}]
      set y1 [expr {$y1 + [$halo yMax]}]
    }
    lappend boxes [list $x0 $y0 $x1 $y1]
  }
  return $boxes
}

# Every cell added or resized since the snapshot and not yet placed by
# place_near goes to the nearest free place from where the edit put it
proc place_changed {before log} {
  set placed 0
  index_cells
  set changed {}
  set ::fresh {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" || [[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      continue
    }
    lappend changed $inst
    dict set ::fresh $name 1
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst $changed {
    set box [$inst getBBox]
    set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set y [expr {double([$box yMin]) / $dbu}]
    set name [$inst getName]
    if {[dict exists $before $name]} {
      # A resized cell that finds no room within 60 um keeps its old size
      if {![place_near $inst $x $y $log 60.0 0]} {
        set old [lindex [dict get $before $name] 0]
        puts $log "no room for $name as [[$inst getMaster] getName] within 60 um: back to $old"
        replace_cell $name $old
        index_remove $inst
        index_add $inst
        dict unset ::fresh $name
        continue
      }
    } else {
      place_near $inst $x $y $log
    }
    incr placed
  }
  return $placed
}

# The cells that place_near locked go back to PLACED after a reroute
proc release_pinned {} {
  foreach inst $::pinned {
    $inst setPlacementStatus PLACED
  }
  set ::pinned {}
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
set ::pinned {}
set count [place_changed $before $log]
stamp "$count new or resized cells placed at the nearest free place"
repair_timing -setup -setup_margin 0.05 -skip_buffering -skip_gate_cloning -skip_buffer_removal -repair_tns 100
repair_timing -hold -hold_margin 0.05 -max_utilization 80
reroute $before {} third
release_pinned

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
    place_changed $before $log
    reroute $before {} antenna$round
    release_pinned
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
