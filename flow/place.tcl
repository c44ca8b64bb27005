# Placement: global, scan stitching, repair, detailed
source flow/setup.tcl
source flow/rebuffer.tcl
read_db $build/2_pdn.odb
read_sdc $sdc
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $signal_layers

# The SRAMs' Metal4 supply pins run from their pin edge into the array, but
# the global router counts only their obstructions and sends nets over the
# pins at the channel ends (route-1's shorts). The pins become routing
# obstructions, kept in the database for the routing stage.
proc block_macro_supply_pins {layer_name bloat} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set bloat [ord::microns_to_dbu $bloat]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set bbox [$inst getBBox]
    set orient [$inst getOrient]
    set flip_x [expr {$orient in {MY R180}}]
    set flip_y [expr {$orient in {MX R180}}]
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne $layer} {
            continue
          }
          if {$flip_x} {
            set x0 [expr {[$bbox xMax] - [$box xMax]}]
            set x1 [expr {[$bbox xMax] - [$box xMin]}]
          } else {
            set x0 [expr {[$bbox xMin] + [$box xMin]}]
            set x1 [expr {[$bbox xMin] + [$box xMax]}]
          }
          if {$flip_y} {
            set y0 [expr {[$bbox yMax] - [$box yMax]}]
            set y1 [expr {[$bbox yMax] - [$box yMin]}]
          } else {
            set y0 [expr {[$bbox yMin] + [$box yMin]}]
            set y1 [expr {[$bbox yMin] + [$box yMax]}]
          }
          odb::dbObstruction_create $block $layer [expr {$x0 - $bloat}] [expr {$y0 - $bloat}] \
            [expr {$x1 + $bloat}] [expr {$y1 + $bloat}]
          incr count
        }
      }
    }
  }
  return $count
}
block_macro_supply_pins Metal4 0.2

# Global placement, timing-driven, inside the region guides
global_placement -density 0.6 -timing_driven
write_db $build/3_global.odb

# Density of each region at global placement: cell area over the free row
# area inside its box
set block [ord::get_db_block]
set report [open $build/place_regions.rpt w]
puts $report [format "%-8s %10s %10s %8s" region cells_um2 rows_um2 density]
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
  }
  set cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set cells [expr {$cells + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
  }
  set rows 0.0
  foreach row [$block getRows] {
    set bbox [$row getBBox]
    set overlap_x [expr {min($x1, [$bbox xMax]) - max($x0, [$bbox xMin])}]
    set overlap_y [expr {min($y1, [$bbox yMax]) - max($y0, [$bbox yMin])}]
    if {$overlap_x > 0 && $overlap_y > 0} {
      set rows [expr {$rows + [ord::dbu_to_microns $overlap_x] * [ord::dbu_to_microns $overlap_y]}]
    }
  }
  puts $report [format "%-8s %10.0f %10.0f %7.1f%%" [$region getName] $cells $rows [expr {100 * $cells / max($rows, 1)}]]
}
close $report

# The regions only guide global placement. Repair buffers belong to no
# group, so the fences are lifted before repair and legalization.
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}


source flow/stitch.tcl

# Port buffers, then electrical and timing repair at the slow corner
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
repair_setup 70
detailed_placement
check_placement -verbose
global_connect

write_db $build/3_place.odb
write_def $build/3_place.def

# Reports
set report [open $build/place_timing.rpt w]
puts $report "Worst slack at the slow corner, placement parasitics"
foreach clock {pix_clk mem_clk} {
  foreach delay {max min} {
    set ends [find_timing_paths -path_delay $delay -scenes slow -group_path_count 1 -path_group $clock]
    set slack [expr {[llength $ends] ? [format %.3f [sta::time_sta_ui [[lindex $ends 0] slack]]] : "none"}]
    puts $report [format "%-8s %-4s %8s ns" $clock [expr {$delay eq "max" ? "setup" : "hold"}] $slack]
  }
}
close $report
report_checks -path_delay max -scenes slow -group_path_count 2 -format full_clock_expanded > $build/place_paths.rpt
report_tns >> $build/place_timing.rpt
report_design_area >> $build/place_timing.rpt

# Congestion from a global route
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
file delete -force $build/place_congestion.rpt
global_route -allow_congestion -congestion_iterations 10 -congestion_report_file $build/place_congestion.rpt -verbose

# The router writes its report only when some gcell overflows
if {![file exists $build/place_congestion.rpt]} {
  set report [open $build/place_congestion.rpt w]
  puts $report "# no gcell overflowed in the global route of the placed database"
  close $report
}
