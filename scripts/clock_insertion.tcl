# Clock insertion delay and skew over every register and macro clock pin
source flow/setup.tcl
source scripts/gating_share_trace.tcl

set odb $::env(CLOCK_ODB)
set out $::env(CLOCK_OUT)
set spef_slow [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
set spef_fast [expr {[info exists ::env(CLOCK_SPEF_FAST)] && $::env(CLOCK_SPEF_FAST) ne "" ? $::env(CLOCK_SPEF_FAST) : $spef_slow}]
set insertion_bar 3.0
set skew_bar 0.6
set barred_clock pix_clk
set scenes {slow fast}
foreach file [list $odb $spef_slow $spef_fast] {
  if {$file ne "" && ![file readable $file]} {
    puts "FAIL cannot read $file"
    exit 2
  }
}
file mkdir $out

read_db $odb
read_sdc $sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
if {$spef_slow ne ""} {
  read_spef -corner slow $spef_slow
  read_spef -corner fast $spef_fast
  if {$spef_fast eq $spef_slow} {
    set parasitics "SPEF $spef_slow for both scenes"
  } else {
    set parasitics "SPEF $spef_slow (slow), $spef_fast (fast)"
  }
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

sta::find_timing -full_update
set failures {}

# Arrival of each clock's rising edge at a pin, late and early, by scene.
# The scene, the min/max view and the clock edge are read from the path tag.
proc clock_arrivals {pin} {
  global failures
  set arrivals [dict create]
  foreach vertex [$pin vertices] {
    foreach rf {rise fall} {
      foreach min_max {max min} {
        set iterator [$vertex path_iterator $rf $min_max]
        while {[$iterator has_next]} {
          set path [$iterator next]
          set tag [$path tag]
          if {![regexp {^[0-9]+ (\S+) [\^v](max|min) (\S+) ([\^v]) (.*)$} $tag -> scene view clock edge rest]} {
            lappend failures "unparsed path tag at [get_full_name $pin]: $tag"
            continue
          }
          if {![string match "(clock prop)*" $rest]} {
            lappend failures "not a propagated clock arrival at [get_full_name $pin]: $tag"
            continue
          }
          if {$edge ne "^"} {
            continue
          }
          set time [expr {1e9 * [$path arrival]}]
          set key [list $scene $clock [expr {$view eq "max" ? "late" : "early"}]]
          if {![dict exists $arrivals $key]} {
            dict set arrivals $key $time
          } elseif {$view eq "max"} {
            dict set arrivals $key [expr {max([dict get $arrivals $key], $time)}]
          } else {
            dict set arrivals $key [expr {min([dict get $arrivals $key], $time)}]
          }
        }
        $iterator finish
      }
    }
  }
  return $arrivals
}

# Sinks: every register and macro clock pin, by clock and kind
proc sink_kind {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  set root [clock_root [$iterm getNet]]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    return macro
  }
  switch [lindex $root 0] {
    gate {return gated}
    port {return free}
  }
  return other
}

proc collect {pins role} {
  global failures sinks scenes clocks
  foreach pin $pins {
    set arrivals [clock_arrivals $pin]
    set name [get_full_name $pin]
    if {$role eq "sink"} {
      set kind [sink_kind $pin]
      if {$kind eq "other"} {
        lappend failures "sink $name traces to no clock port or gate"
      }
    } else {
      set kind gate
      clock_port [[sta::sta_to_db_pin $pin] getNet]
    }
    set found 0
    foreach key [dict keys $arrivals] {
      lassign $key scene clock view
      if {$view ne "late"} {
        continue
      }
      if {[lsearch -exact $clocks $clock] < 0} {
        lappend clocks $clock
      }
      set early_key [list $scene $clock early]
      if {![dict exists $arrivals $early_key]} {
        lappend failures "$role $name has no early $clock arrival at the $scene corner"
        continue
      }
      lappend sinks($role,$scene,$clock) [list [dict get $arrivals $key] [dict get $arrivals $early_key] $kind $name $pin]
      incr found
    }
    if {$found != [llength $scenes]} {
      lappend failures "$role $name has $found clock arrivals over [llength $scenes] scenes"
    }
  }
}

set clocks {}
collect [all_registers -clock_pins] sink
set gate_cells [get_cells -hierarchical -filter "ref_name =~ sg13g2_*lgcp_*" *]
set gate_pins {}
foreach cell $gate_cells {
  lappend gate_pins {*}[get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
}
collect $gate_pins gate

# Every net of the clock trees must be in the SPEF. The report lists the
# drivers that it leaves out below each count.
set unannotated 0
if {$spef_slow ne ""} {
  foreach scene $scenes {
    sta::redirect_string_begin
    report_parasitic_annotation -name $scene -report_unannotated
    set text [sta::redirect_string_end]
    set counted 0
    foreach line [split $text \n] {
      set line [string trim $line]
      if {$line eq ""} {
        continue
      }
      if {[regexp {^Found ([0-9]+) (partially )?unannotated drivers\.$} $line -> count]} {
        incr unannotated $count
        incr counted
      } elseif {[string match "* *" $line]} {
        lappend failures "unparsed line of the parasitic annotation report: $line"
      } elseif {[info exists clock_tree_drivers([string map {\\ ""} $line])]} {
        lappend failures "clock net driven by $line has no parasitics in the $scene SPEF"
      }
    }
    if {$counted != 2} {
      lappend failures "parasitic annotation report of the $scene SPEF not understood"
    }
  }
}

# Figures by clock and scene; insertion is the late arrival at a sink
proc spread {entries} {
  set late [lsort -real -index 0 $entries]
  set early [lsort -real -index 1 $entries]
  set max [lindex $late end 0]
  set min [lindex $late 0 0]
  return [list $max $min [expr {$max - $min}] [lindex $early 0 1] [llength $entries]]
}

set report [open $out/clock_insertion.rpt w]
puts $report "Clock insertion of $odb, propagated clocks, $parasitics"
puts $report "Insertion is the late arrival of the rising clock edge at each sink, from"
puts $report "the clock port, with the late derate. Skew is the spread of that figure."
if {$spef_slow ne ""} {
  puts $report "Drivers without parasitics, both SPEFs together: $unannotated"
}
set figures {}
foreach clock [lsort $clocks] {
  set short [lindex [split $clock _] 0]
  foreach scene $scenes {
    if {![info exists sinks(sink,$scene,$clock)]} {
      lappend failures "no $clock sink at the $scene corner"
      continue
    }
    set entries $sinks(sink,$scene,$clock)
    lassign [spread $entries] max min skew early count
    set suffix [expr {$scene eq "slow" ? "" : "_$scene"}]
    lappend figures [format "${short}_insertion_max_ns$suffix %.3f" $max]
    lappend figures [format "${short}_insertion_min_ns$suffix %.3f" $min]
    lappend figures [format "${short}_skew_ns$suffix %.3f" $skew]
    lappend figures [format "${short}_sinks$suffix %d" $count]

    puts $report ""
    puts $report "$clock, $scene corner"
    puts $report ""
    puts $report [format "%-10s %7s %9s %9s %9s %11s" sinks count max_ns min_ns skew_ns early_min_ns]
    foreach kind {all gated free macro} {
      if {$kind eq "all"} {
        set part $entries
      } else {
        set part [lsearch -all -inline -index 2 $entries $kind]
      }
      if {[llength $part] == 0} {
        puts $report [format "%-10s %7d" $kind 0]
        continue
      }
      lassign [spread $part] kind_max kind_min kind_skew kind_early kind_count
      puts $report [format "%-10s %7d %9.3f %9.3f %9.3f %11.3f" $kind $kind_count $kind_max $kind_min $kind_skew $kind_early]
    }
    if {[info exists sinks(gate,$scene,$clock)]} {
      lassign [spread $sinks(gate,$scene,$clock)] gate_max gate_min gate_skew gate_early gate_count
      puts $report [format "%-10s %7d %9.3f %9.3f %9.3f %11.3f" "gate CLK" $gate_count $gate_max $gate_min $gate_skew $gate_early]
    }

    if {$clock eq $barred_clock && $scene eq "slow"} {
      if {$max > $insertion_bar} {
        lappend failures [format "${short}_insertion_max_ns %.3f above %.1f" $max $insertion_bar]
      }
      if {$skew > $skew_bar} {
        lappend failures [format "${short}_skew_ns %.3f above %.1f" $skew $skew_bar]
      }
    }

    set sorted [lsort -real -decreasing -index 0 $entries]
    puts $report ""
    puts $report "Latest sinks"
    foreach entry [lrange $sorted 0 9] {
      lassign $entry late early kind name
      puts $report [format "  %8.3f  %-6s %s" $late $kind $name]
    }
    puts $report "Earliest sinks"
    foreach entry [lrange [lreverse $sorted] 0 9] {
      lassign $entry late early kind name
      puts $report [format "  %8.3f  %-6s %s" $late $kind $name]
    }
  }
}

# Cross-check against the clock paths of timing checks at the latest and
# earliest pix sinks: a hold check captures on the late arrival, a setup
# check on the early one
proc capture_arrival {pin delay} {
  set ends [find_timing_paths -to [get_cells -of_objects $pin] -path_delay $delay -scenes slow -group_path_count 1]
  if {[llength $ends] == 0} {
    return ""
  }
  set clock_path [[lindex $ends 0] target_clk_path]
  if {$clock_path eq "NULL" || [$clock_path pin] ne $pin} {
    return ""
  }
  return [expr {1e9 * [$clock_path arrival]}]
}

set checked 0
if {[info exists sinks(sink,slow,$barred_clock)]} {
  set sorted [lsort -real -decreasing -index 0 $sinks(sink,slow,$barred_clock)]
  foreach candidates [list [lrange $sorted 0 19] [lrange [lreverse $sorted] 0 19]] {
    foreach entry $candidates {
      lassign $entry late early kind name pin
      set hold [capture_arrival $pin min]
      set setup [capture_arrival $pin max]
      if {$hold eq "" || $setup eq ""} {
        continue
      }
      puts $report ""
      puts $report [format "Cross-check at %s: late %.3f ns, hold capture %.3f ns; early %.3f ns, setup capture %.3f ns" $name $late $hold $early $setup]
      if {abs($hold - $late) > 0.0005 || abs($setup - $early) > 0.0005} {
        lappend failures "arrivals at $name differ from the capture clock paths of its timing checks"
      }
      incr checked
      close $report
      report_checks -to [get_cells -of_objects $pin] -path_delay min -scenes slow -format full_clock_expanded >> $out/clock_insertion.rpt
      set report [open $out/clock_insertion.rpt a]
      break
    }
  }
}
if {$checked < 2} {
  lappend failures "only $checked of the latest and earliest sinks could be cross-checked against timing checks"
}

# Clock gate inputs, latest first
foreach clock [lsort $clocks] {
  if {![info exists sinks(gate,slow,$clock)]} {
    continue
  }
  puts $report ""
  puts $report "Clock gate CLK arrivals on $clock, slow corner"
  foreach entry [lsort -real -decreasing -index 0 $sinks(gate,slow,$clock)] {
    lassign $entry late early kind name
    puts $report [format "  %8.3f  %s" $late $name]
  }
}

puts $report ""
if {[llength $failures]} {
  puts $report "Failures"
  foreach line [lrange $failures 0 199] {
    puts $report "  $line"
  }
} else {
  puts $report "Pass: $barred_clock insertion at most $insertion_bar ns, skew at most $skew_bar ns (slow corner)"
}
close $report

foreach figure $figures {
  puts "FIGURE $figure"
}
foreach line [lrange $failures 0 19] {
  puts "FAIL $line"
}
if {[llength $failures]} {
  exit 1
}
puts "PASS clock insertion"
