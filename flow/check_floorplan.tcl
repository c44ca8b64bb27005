# Holds the placed database to the floorplan, scan and constraint targets
source flow/setup.tcl

set database $build/3_place.odb
if {[info exists ::env(FLOW_CHECK_DB)]} {
  set database $::env(FLOW_CHECK_DB)
}
set groups {constraints floorplan supply scan}
if {[info exists ::env(FLOW_CHECKS)]} {
  set groups $::env(FLOW_CHECKS)
}
read_db $database
utl::info FLW 40 "Checking $database with $sdc: $groups"

set block [ord::get_db_block]
set failures 0
proc verdict {name passed detail} {
  global failures
  puts [format "%-4s %-22s %s" [expr {$passed ? "ok" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr failures
  }
}
proc microns {value} {
  return [ord::dbu_to_microns $value]
}
proc first_lines {text} {
  return [join [lrange [split [string trim $text] "\n"] 0 2] " | "]
}

# Every SDC name matches and every endpoint is constrained
utl::teeStringBegin
read_sdc $sdc
set messages [utl::teeStringEnd]
if {"constraints" in $groups} {
  set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*not found.*$} $messages]
  verdict "sdc names" [expr {$unmatched == 0}] "$unmatched names match nothing [first_lines [join [regexp -all -inline -line {^\[WARNING STA-\d+\].*not found.*$} $messages] \n]]"
  source $platform/setRC.tcl
  utl::teeStringBegin
  check_setup -verbose
  set messages [utl::teeStringEnd]
  set warnings [regexp -all -line {^Warning:.*$} $messages]
  verdict "constrained" [expr {$warnings == 0}] [first_lines $messages]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

if {"floorplan" in $groups} {
  # Utilization of cells and macros over the core, near the planned 52%
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set utilization [expr {100 * $used / ([microns [$core dx]] * [microns [$core dy]])}]
  verdict utilization [expr {abs($utilization - $target_utilization) <= 6}] [format "%.1f%% against %d%%" $utilization $target_utilization]

  # Macros inside the core, on the manufacturing grid and apart from each other
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set illegal {}
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend illegal "[$inst getName] outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend illegal "[$inst getName] off the grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend illegal "[$inst getName] not fixed"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend illegal "[$inst getName] overlaps [$other getName]"
      }
    }
  }
  verdict "macro placement" [expr {![llength $illegal]}] "[llength $macros] macros [lrange $illegal 0 1]"

  # No rows and no cells within the halo of a macro
  set halo_dbu [ord::microns_to_dbu $macro_halo]
  set intruders {}
  foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo_dbu + 1}]
    set y0 [expr {[$box yMin] - $halo_dbu + 1}]
    set x1 [expr {[$box xMax] + $halo_dbu - 1}]
    set y1 [expr {[$box yMax] + $halo_dbu - 1}]
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box xMin] < $x1 && $x0 < [$row_box xMax] && [$row_box yMin] < $y1 && $y0 < [$row_box yMax]} {
        lappend intruders [$row getName]
      }
    }
    foreach cell [$block getInsts] {
      set cell_box [$cell getBBox]
      if {![[$cell getMaster] isBlock] && [$cell_box xMin] < $x1 && $x0 < [$cell_box xMax] && [$cell_box yMin] < $y1 && $y0 < [$cell_box yMax]} {
        lappend intruders [$cell getName]
      }
    }
  }
  verdict "macro keep-outs" [expr {![llength $intruders]}] "halo $macro_halo um, [llength $intruders] rows or cells inside [lrange $intruders 0 1]"

  # Line rows from the top are R0, MX, R0 and so on, so that pins face a shared
  # channel and the last row faces south. Both even macros face north (MX).
  set line_rows {}
  set even_rows {}
  foreach inst $macros {
    set entry [list [[$inst getBBox] yMin] [$inst getOrient] [$inst getName]]
    if {[[$inst getMaster] getName] eq $line_macro} {
      lappend line_rows $entry
    } else {
      lappend even_rows $entry
    }
  }
  set wrong {}
  set row -1
  set last_y ""
  foreach entry [lsort -integer -decreasing -index 0 $line_rows] {
    lassign $entry y orient name
    if {$y ne $last_y} {
      incr row
      set last_y $y
    }
    if {$orient ne [expr {$row % 2 ? "MX" : "R0"}]} {
      lappend wrong "$name $orient"
    }
  }
  if {$row % 2} {
    lappend wrong "the last line row faces north"
  }
  foreach entry [lsort -integer -index 0 $even_rows] expected {MX MX} {
    if {[lindex $entry 1] ne $expected} {
      lappend wrong "[lindex $entry 2] [lindex $entry 1]"
    }
  }
  verdict "macro orientation" [expr {![llength $wrong] && [llength $line_rows] && [llength $even_rows] == 2}] \
    "[expr {$row + 1}] line rows, [llength $even_rows] even macros [lrange $wrong 0 1]"

  # Pin sides
  set sides {vin_* west vout_* east stat_* east axi_* north mem_clk north pix_clk south pix_rst_n south mem_rst_n north
    scan_en south test_mode south scan_in* south scan_out* south}
  set misplaced {}
  set axi_x {}
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set side [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" : [$box yMin] <= [$die yMin] ? "south" : [$box yMax] >= [$die yMax] ? "north" : "inside"}]
    set expected ""
    foreach {pattern wanted} $sides {
      if {[string match $pattern $name]} {
        set expected $wanted
        break
      }
    }
    if {$side ne $expected} {
      lappend misplaced "$name $side"
    }
    if {$expected eq "south" && abs([$box xCenter] - $middle) > [ord::microns_to_dbu 200]} {
      lappend misplaced "$name away from the middle"
    }
    if {[string match axi_* $name]} {
      lappend axi_x [$box xCenter]
    }
    if {$name eq "mem_clk"} {
      set clock_x [$box xCenter]
    }
  }
  set axi_x [lsort -integer $axi_x]
  if {![info exists clock_x] || $clock_x < [lindex $axi_x 0] || $clock_x > [lindex $axi_x end]} {
    lappend misplaced "mem_clk not amid the AXI pins"
  }
  verdict "pin sides" [expr {![llength $misplaced]}] "[llength [$block getBTerms]] ports [lrange $misplaced 0 2]"

  # Nothing routes over a macro, so no macro may stand between a pin and the
  # rows inside the edge
  set halo [ord::microns_to_dbu $macro_halo]
  set blocked {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    foreach macro $macros {
      set macro_box [$macro getBBox]
      set across_x [expr {[$box xCenter] > [$macro_box xMin] - $halo && [$box xCenter] < [$macro_box xMax] + $halo}]
      set across_y [expr {[$box yCenter] > [$macro_box yMin] - $halo && [$box yCenter] < [$macro_box yMax] + $halo}]
      set near_south [expr {[$macro_box yMin] - [$core yMin] < $halo}]
      set near_north [expr {[$core yMax] - [$macro_box yMax] < $halo}]
      set near_west [expr {[$macro_box xMin] - [$core xMin] < $halo}]
      set near_east [expr {[$core xMax] - [$macro_box xMax] < $halo}]
      if {($across_x && (([$box yMin] <= [$die yMin] && $near_south) || ([$box yMax] >= [$die yMax] && $near_north))) ||
          ($across_y && (([$box xMin] <= [$die xMin] && $near_west) || ([$box xMax] >= [$die xMax] && $near_east)))} {
        lappend blocked "[$bterm getName] behind [$macro getName]"
      }
    }
  }
  verdict "pins clear of macros" [expr {![llength $blocked]}] "[llength $blocked] pins behind a macro [lrange $blocked 0 1]"

  # Signals on Metal1 to Metal5 and supply pins on TopMetal1
  set tech [ord::get_db_tech]
  set top_signal [[$tech findLayer Metal5] getRoutingLevel]
  lassign [split $signal_layers -] lowest highest
  set problems {}
  if {[[$tech findLayer $lowest] getRoutingLevel] < 1 || [[$tech findLayer $highest] getRoutingLevel] != $top_signal} {
    lappend problems "flow routes signals on $signal_layers"
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
          if {$layer ne "TopMetal1"} {
            lappend problems "[$bterm getName] pin on $layer"
          }
        } elseif {[[$box getTechLayer] getRoutingLevel] > $top_signal} {
          lappend problems "[$bterm getName] pin on $layer"
        }
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      foreach shape [$wire getShapes] {
        if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_signal} {
          lappend problems "[$net getName] routed on [[$shape getTechLayer] getName]"
          break
        }
      }
    }
  }
  verdict "routing layers" [expr {![llength $problems]}] "signals $signal_layers [lrange $problems 0 1]"
}

if {"supply" in $groups} {
  # Every supply pin on its net, and each net a connected grid
  set loose {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND}} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}]} {
          lappend loose [$inst getName]/[[$iterm getMTerm] getName]
        }
      }
    }
  }
  verdict "supply pins" [expr {![llength $loose]}] "[llength $loose] not on their net [lrange $loose 0 1]"
  foreach net {VDD VSS} {
    set connected [expr {![catch {check_power_grid -net $net} message]}]
    verdict "grid $net" $connected [expr {$connected ? "connected" : $message}]
  }
}

if {"scan" in $groups} {
  # Trace each chain from scan_in through the flops to scan_out, across buffers
  proc loads {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
          lappend nets [[$inst findITerm X] getNet]
        } else {
          lappend found $iterm
        }
      }
      foreach bterm [$net getBTerms] {
        lappend found $bterm
      }
    }
    return $found
  }
  set domain {}
  foreach clock {pix_clk mem_clk} {
    foreach cell [all_registers -clock $clock -cells] {
      dict set domain [sta::sta_to_db_inst $cell] $clock
    }
  }
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
      incr scan_flops
    }
  }
  set chains {}
  set stitched 0
  set problems {}
  for {set chain 0} {[$block findBTerm scan_in\[$chain\]] ne "NULL"} {incr chain} {
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    set clocks {}
    set length 0
    set last ""
    while {1} {
      set next [lsearch -all -inline [lmap load [loads $net] {
        expr {[string match *BTerm* $load] ? ([$load getName] eq "scan_out\[$chain\]" ? "end" : "") : ([[$load getMTerm] getName] eq "SCD" ? [$load getInst] : "")}
      }] ?*]
      if {$next eq "end"} {
        break
      }
      if {[llength $next] != 1 || $length > $scan_flops} {
        lappend problems "chain $chain broken after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
        break
      }
      set last [lindex $next 0]
      incr length
      if {[dict exists $domain $last]} {
        dict set clocks [dict get $domain $last] 1
      }
      set net [[$last findITerm Q] getNet]
    }
    incr stitched $length
    if {[dict size $clocks] != 1} {
      lappend problems "chain $chain spans [dict keys $clocks]"
    }
    if {$last ne "" && [string match *stage_1_reg [$last getName]]} {
      lappend problems "chain $chain ends on [$last getName]"
    }
    lappend chains "[dict keys $clocks]:$length"
  }
  set expected [dict values $scan_chains]
  set counts [lmap clock [dict keys $scan_chains] {llength [lsearch -all $chains $clock:*]}]
  if {$counts ne $expected} {
    lappend problems "chains by domain $counts, planned $expected"
  }
  if {$stitched != $scan_flops} {
    lappend problems "$stitched of $scan_flops scan flops stitched"
  }
  verdict "scan chains" [expr {![llength $problems]}] "$chains [lrange $problems 0 2]"

  # Every clock gate and scan flop takes its test pin from scan_en, never from a tie
  set scan_enable [[$block findBTerm scan_en] getNet]
  set driven {}
  foreach load [loads $scan_enable] {
    dict set driven $load 1
  }
  set tied {}
  set gates 0
  foreach inst [$block getInsts] {
    set enable [$inst findITerm SCE]
    if {$enable eq "NULL"} {
      continue
    }
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      incr gates
    }
    if {![dict exists $driven $enable]} {
      lappend tied [$inst getName]
    }
  }
  verdict "test enables" [expr {![llength $tied]}] "$gates clock gates, [llength $tied] SCE pins not on scan_en [lrange $tied 0 1]"
}

if {$failures} {
  utl::error FLW 41 "$failures checks failed on $database"
}
