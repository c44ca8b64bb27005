# Hand-off views of the routed block, one openroad session for each step:
# the Liberty model of a corner (slow also writes the abstract LEF), or the
# constraints of a mode (func also writes the netlist). With both corners
# loaded, the fast model would take the slow clock-to-output. Each corner
# reads the final stage's SPEF of its own RC corner (6_final_slow.spef at
# maximum RC, 6_final_fast.spef at minimum).
set step $::env(VIEW_STEP)
set build $::env(FLOW_BUILD)
set views $::env(VIEWS_BUILD)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set corners [dict create slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}]
file mkdir $views

set_thread_count $::env(FLOW_THREADS)
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Libraries: the step's corner, or both for the constraints
if {[dict exists $corners $step]} {
  set scenes [list $step]
} else {
  set scenes [dict keys $corners]
  define_corners {*}$scenes
}
foreach scene $scenes {
  lassign [dict get $corners $scene] cell_suffix sram_suffix
  set libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_suffix.lib]
  foreach macro $macros {
    lappend libs $kit/sg13g2_sram/lib/${macro}_$sram_suffix.lib
  }
  foreach lib $libs {
    if {[llength $scenes] > 1} {
      read_liberty -corner $scene $lib
    } else {
      read_liberty $lib
    }
  }
}
read_db $build/6_final.odb
set ::clock_tree_built 1

# Each mode as sign-off reads it: scan_en and test_mode held in func
if {$step in {func shift}} {
  set ::env(SIGNOFF_MODE) $step
  read_sdc $::env(VIEW_SDC)
  foreach scene $scenes {
    read_spef -corner $scene $build/6_final_$scene.spef
  }
  write_sdc -no_timestamp $views/tcon_od_$step.sdc
  if {$step eq "func"} {
    write_verilog $views/tcon_od.v
  }
  utl::info FLW 50 "Wrote the $step constraints to $views/tcon_od_$step.sdc"
} else {
  set ::env(SIGNOFF_MODE) func
  read_sdc constraints/tcon_od_views.sdc
  read_spef $build/6_final_$step.spef

  set lib $views/tcon_od_$step.lib
  write_timing_model -library_name tcon_od_$step $lib

  # Clock insertion that the model carries, read back from the file
  set text [read [open $lib]]
  set report [open $views/views_$step.rpt w]
  puts $report "Clock insertion delay in $lib (ns, rise)"
  foreach clock {pix_clk mem_clk} {
    set pattern [string map [list @clock@ $clock] {pin\("@clock@"\) \{(.*?)\n    \}}]
    if {![regexp $pattern $text -> body]} {
      utl::error FLW 51 "$lib has no pin $clock"
    }
    set insertion {}
    foreach role {min max} {
      set pattern [string map [list @role@ $role] {timing_type : @role@_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)}]
      if {![regexp $pattern $body -> value]} {
        utl::error FLW 52 "$lib: $clock has no ${role}_clock_tree_path"
      }
      lappend insertion $value
    }
    set line [format "%-8s min %.3f  max %.3f  spread %.3f" $clock {*}$insertion [expr {[lindex $insertion 1] - [lindex $insertion 0]}]]
    puts $report $line
    utl::info FLW 53 "$step model, $line"
  }
  close $report
}

# Abstract LEF, held to the floorplan's pin sides and layers
if {$step eq "slow"} {
  set lef $views/tcon_od.lef
  write_abstract_lef -bloat_occupied_layers $lef
  set sides {vin_* west vout_* east stat_* east axi_* north mem_clk north mem_rst_n north
    pix_clk south pix_rst_n south scan_* south test_mode south}
  set layers {north Metal2 south Metal2 west Metal3 east Metal3}
  set text [read [open $lef]]
  if {![regexp {SIZE ([0-9.]+) BY ([0-9.]+) ;} $text -> width height]} {
    utl::error FLW 54 "$lef has no SIZE"
  }

  # Use and shapes of each pin
  set pins {}
  set name ""
  foreach line [split $text "\n"] {
    if {[regexp {^  PIN (\S+)$} $line -> name]} {
      dict set pins $name {use "" shapes {}}
    } elseif {$name eq ""} {
      continue
    } elseif {[regexp {^  END } $line]} {
      set name ""
    } elseif {[regexp {USE (\S+) ;} $line -> use]} {
      dict set pins $name use $use
    } elseif {[regexp {LAYER (\S+) ;} $line -> layer]} {
    } elseif {[regexp {RECT\s+([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ;} $line -> x0 y0 x1 y1]} {
      dict set pins $name shapes [linsert [dict get $pins $name shapes] end [list $layer $x0 $y0 $x1 $y1]]
    }
  }

  set wrong {}
  set signals 0
  set supplies 0
  dict for {name pin} $pins {
    set shapes [dict get $pin shapes]
    if {![llength $shapes]} {
      lappend wrong "$name without a shape"
      continue
    }
    if {[dict get $pin use] in {POWER GROUND}} {
      incr supplies
      foreach shape $shapes {
        if {[lindex $shape 0] ne "TopMetal1"} {
          lappend wrong "$name on [lindex $shape 0]"
        }
      }
      continue
    }
    incr signals
    lassign [lindex $shapes 0] layer x0 y0 x1 y1
    set side [expr {$x0 <= 0 ? "west" : $x1 >= $width ? "east" : $y0 <= 0 ? "south" : $y1 >= $height ? "north" : "inside"}]
    set expected ""
    foreach {pattern wanted} $sides {
      if {[string match $pattern $name]} {
        set expected $wanted
        break
      }
    }
    if {$expected eq "" || $side ne $expected || $layer ne [dict get $layers $expected]} {
      lappend wrong "$name on $side $layer"
    }
  }
  set ports [llength [[ord::get_db_block] getBTerms]]
  if {$signals + $supplies != $ports} {
    lappend wrong "[expr {$signals + $supplies}] pins for $ports ports"
  }
  if {$supplies != 2} {
    lappend wrong "$supplies supply pins"
  }
  set report [open $views/views_$step.rpt a]
  if {[llength $wrong]} {
    puts $report "FAIL abstract $lef: [llength $wrong] pins off the floorplan: [lrange $wrong 0 4]"
    close $report
    utl::error FLW 55 "$lef: [llength $wrong] pins off the floorplan: [lrange $wrong 0 4]"
  }
  set line "$lef: $width x $height um, $signals signal pins on their sides and layers, $supplies supply pins on TopMetal1"
  puts $report "Abstract $line"
  close $report
  utl::info FLW 56 $line
}
