# Floorplan: outline, SRAM array, pins and region guides
source flow/setup.tcl

read_verilog $build/1_synth.v
link_design $design
write_db $build/1_synth.odb
read_sdc $sdc

# Outline
lassign $::env(FLOW_DIE) die_width die_height
set margin 15
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

# The kit's cells sit on a 0.48 um by 0.42 um grid, which the platform's tracks miss
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# The mapping buffers only served ABC's sizing, and repair_design buffers again after placement
remove_buffers

# One tie cell for each tied pin, instead of one for the whole block
foreach tie {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI} {
  repair_tie_fanout -separation 5 sg13g2_stdcell_slow_1p08V_125C/$tie
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set site_width 0.48
set row_height 3.78

# Macro corners on the site and row grid, rounded down
proc snap_x {x} {
  global core_left site_width
  return [expr {$core_left + floor(($x - $core_left) / $site_width) * $site_width}]
}
proc snap_y {y} {
  global core_bottom row_height
  return [expr {$core_bottom + floor(($y - $core_bottom) / $row_height) * $row_height}]
}

# Units of the region guides, found by their instance paths
set hierarchy {}
set file [open $build/synth_hierarchy.txt]
foreach {path module} [read $file] {
  dict lappend hierarchy $module $path
}
close $file

proc members {modules} {
  global hierarchy block
  set prefixes {}
  foreach module $modules {
    if {[dict exists $hierarchy $module]} {
      foreach path [dict get $hierarchy $module] {
        lappend prefixes $path.
      }
    }
  }
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set name [string map {\\ ""} [$inst getName]]
    foreach prefix $prefixes {
      if {[string first $prefix $name] == 0} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# Area after scan insertion, which swaps every flop for its larger scan twin
proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set scan [[ord::get_db] findMaster [string map {sg13g2_dfrbp sg13g2_sdfrbp} [$master getName]]]
    if {$scan ne "NULL"} {
      set master $scan
    }
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

# Each region box is sized for its unit's cells at 45%, which keeps every
# region under about 60% at global placement
set region_density 0.45
set regions {
  axi {axi_write_master axi_read_master}
  encoder {encoder}
  band {codec_decoder vertical_filter ycbcr_to_rgb}
  table {od_table od_interp}
}
set region_members {}
set region_area {}
foreach {name modules} $regions {
  dict set region_members $name [members $modules]
  dict set region_area $name [expr {[cell_area [dict get $region_members $name]] / $region_density}]
}

# Macros by master, in order of their instance names
set line_macros {}
set even_macros {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] \
    $line_macro {lappend line_macros [$inst getName]} \
    $even_macro {lappend even_macros [$inst getName]}
}
set line_macros [lsort -dictionary $line_macros]
set even_macros [lsort -dictionary $even_macros]

# Line macros along the north edge, west of the table strip. Signal pins lie
# on the bottom edge in R0. Rows face each other in pairs across a shared
# channel and meet back to back with only a halo between them, and the last
# row faces south into the read logic.
set halo $macro_halo
set channel 100

# The macros block Metal1 to Metal4 and Metal5 runs horizontally, so a net
# from a pin channel can reach the band south of the array only between the
# columns. The corridor there is 260 um of wiring without rows between the
# two halos, and the channels open into it.
set column_gap 300
set strip_width [expr {max(230, [dict get $region_area table] / ($core_top - $core_bottom))}]
set master [[ord::get_db] findMaster $line_macro]
set macro_width [ord::dbu_to_microns [$master getWidth]]
set macro_height [ord::dbu_to_microns [$master getHeight]]

set array_right [snap_x [expr {$core_right - $strip_width - $halo}]]
set array_left [snap_x [expr {$array_right - 2 * $macro_width - $column_gap}]]
set top $core_top
set row 0
set channels {}
foreach {west east} $line_macros {
  if {$row % 2 == 0} {
    set orient R0
  } else {
    set orient MX
  }
  set y [snap_y [expr {$top - $macro_height}]]
  place_macro -macro_name $west -location [list $array_left $y] -orientation $orient -exact
  if {$east ne ""} {
    place_macro -macro_name $east -location [list [expr {$array_right - $macro_width}] $y] -orientation $orient -exact
  }
  if {$row % 2 == 0} {
    set top [expr {$y - $channel}]
    if {2 * ($row + 1) < [llength $line_macros]} {
      lappend channels [list $top $y]
    }
  } else {
    set top [expr {$y - $halo}]
  }
  incr row
}
set array_bottom $y
set array_top $core_top

# Even-line macros along the south edge, both facing north into the encoder
# above them: one at the west corner and one under the east end of the array.
# Nothing routes north over a macro, so the south pins sit in the gap
# between them.
set master [[ord::get_db] findMaster $even_macro]
set even_width [ord::dbu_to_microns [$master getWidth]]
set even_height [ord::dbu_to_microns [$master getHeight]]
lassign $even_macros even_west even_east
place_macro -macro_name $even_west -location [list $core_left $core_bottom] -orientation MX -exact
set even_east_left [snap_x [expr {$array_right - $even_width}]]
place_macro -macro_name $even_east -location [list $even_east_left $core_bottom] -orientation MX -exact
set even_right [expr {$even_east_left + $even_width}]
set even_top [expr {$core_bottom + $even_height}]

# South pins in the gap, within 190 um of the middle of the edge
set middle [expr {$die_width / 2}]
set south_left [expr {max($core_left + $even_width + $halo, $middle - 190)}]
set south_right [expr {min($even_east_left - $halo, $middle + 190)}]
if {$south_right - $south_left < 150} {
  utl::error FLW 3 "The south pins need 150 um between the even-line macros near the middle, not [expr {$south_right - $south_left}] um."
}

foreach name [concat $line_macros $even_macros] {
  [$block findInst $name] setPlacementStatus FIRM
}
if {$array_bottom - $halo < $even_top + $halo || $even_right > $array_right} {
  utl::error FLW 2 "The macros do not fit the outline: even-line row ends at x = $even_right um."
}

# No rows within a halo of the macros
cut_rows -halo_width_x $halo -halo_width_y $halo

# The pin channels and the corridor carry the macro buses, but their capture
# registers, address drivers and repeaters belong beside the pins. Keeping
# one row in every FLOW_BAND_ROWS there holds the cells to a low density and
# leaves the rest of the space to the wires. Cut rows bind global placement,
# legalization and every repair alike.
proc cut_box {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  lassign [lmap value [list $x0 $y0 $x1 $y1] {ord::microns_to_dbu $value}] x0 y0 x1 y1
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set row_left [$box xMin]
    set row_right [$box xMax]
    set row_bottom [$box yMin]
    odb::dbRow_destroy $row
    set left_sites [expr {($x0 - $row_left) / $site_width}]
    if {$left_sites > 0} {
      odb::dbRow_create $block ${name}_w $site $row_left $row_bottom $orient HORIZONTAL $left_sites $site_width
    }
    set right_start [expr {$row_left + (($x1 - $row_left + $site_width - 1) / $site_width) * $site_width}]
    set right_sites [expr {($row_right - $right_start) / $site_width}]
    if {$right_sites > 0} {
      odb::dbRow_create $block ${name}_e $site $right_start $row_bottom $orient HORIZONTAL $right_sites $site_width
    }
  }
}

proc thin_rows {x0 y0 x1 y1} {
  global core_bottom row_height
  set keep $::env(FLOW_BAND_ROWS)
  set first [expr {int(ceil(($y0 - $core_bottom) / $row_height - 1e-6))}]
  set last [expr {int(floor(($y1 - $core_bottom) / $row_height + 1e-6)) - 1}]
  for {set index $first} {$index <= $last} {incr index} {
    if {$index % $keep} {
      set bottom [expr {$core_bottom + $index * $row_height}]
      cut_box $x0 [expr {$bottom + 0.1}] $x1 [expr {$bottom + $row_height - 0.1}]
    }
  }
}

foreach span $channels {
  lassign $span bottom top
  thin_rows $array_left $bottom [expr {$array_left + $macro_width}] $top
  thin_rows [expr {$array_right - $macro_width}] $bottom $array_right $top
}
thin_rows [expr {$array_left + $macro_width}] $array_bottom [expr {$array_right - $macro_width}] $array_top

# Pins
proc port_names {args} {
  set names {}
  foreach port [get_ports $args] {
    lappend names [get_full_name $port]
  }
  return $names
}
set axi_right [expr {$array_left - $halo}]
set clock_x [snap_x [expr {($margin + $axi_right) / 2}]]

# mem_clk and mem_rst_n sit amid the AXI pins, the write channels to their west and the read channels to their east
place_pin -pin_name mem_clk -layer Metal2 -location [list $clock_x $die_height] -pin_size {0.2 2} -force_to_die_boundary
place_pin -pin_name mem_rst_n -layer Metal2 -location [list [expr {$clock_x + 2.4}] $die_height] -pin_size {0.2 2} -force_to_die_boundary
set_io_pin_constraint -pin_names [port_names axi_aw* axi_w* axi_b*] -region top:$margin-[expr {$clock_x - 5}]
set_io_pin_constraint -pin_names [port_names axi_ar* axi_r*] -region top:[expr {$clock_x + 5}]-$axi_right
set_io_pin_constraint -pin_names [port_names vin_*] -region left:[expr {$even_top + $halo}]-[expr {$die_height * 0.6}]
set_io_pin_constraint -pin_names [port_names vout_* stat_*] -region right:*
set_io_pin_constraint -pin_names [port_names pix_clk pix_rst_n scan_* test_mode] \
  -region bottom:$south_left-$south_right
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks

# Region guides. Global placement keeps each unit's cells inside its box and
# other cells out of it. The AXI masters take the north-west under their pins,
# the encoder the strip above its macros, the decoders, filter and converter
# the band under the array, and the table and interpolation the east strip.
set west_right [expr {$array_left - $halo}]
set west_width [expr {$west_right - $core_left}]
set band_width [expr {$array_right - $array_left}]

set report [open $build/floorplan_regions.rpt w]
puts $report [format "%-8s %8s %8s %8s %8s %6s %9s  %s" region x0 y0 x1 y1 cells area_um2 modules]
foreach {name modules} $regions {
  set insts [dict get $region_members $name]
  set needed [dict get $region_area $name]
  if {![llength $insts]} {
    continue
  }
  switch $name {
    axi {
      set box [list $core_left [snap_y [expr {$core_top - $needed / $west_width}]] $west_right $core_top]
    }
    encoder {
      set bottom [expr {$even_top + $halo}]
      set encoder_top [snap_y [expr {$bottom + $needed / ($even_right - $core_left)}]]
      set box [list $core_left $bottom $even_right $encoder_top]
    }
    band {
      set top [expr {$array_bottom - $halo}]
      set box [list $array_left [expr {max($encoder_top, $top - $needed / $band_width)}] $array_right $top]
    }
    table {
      set box [list [expr {$array_right + $halo}] $core_bottom $core_right $core_top]
    }
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {ord::microns_to_dbu $value}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts $report [format "%-8s %8.1f %8.1f %8.1f %8.1f %6d %9.0f  %s" $name {*}$box [llength $insts] \
    [expr {$needed * $region_density}] $modules]
}
close $report

report_design_area
write_db $build/2_floorplan.odb
