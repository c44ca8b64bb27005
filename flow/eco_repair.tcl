# ECO stage, first session: on the routed database, with its wires
# extracted at sign-off's RC corners in a session of its own, take delay
# cells out of the latest clock chains, repair slew, capacitance, setup and
# hold, and reroute what changed. Writes 5_eco1.odb, which is extracted
# again before the second session (flow/eco.tcl) sizes cells on it.
#
# On release-3's route this first round took setup at the slow corner from
# -0.949 to -0.167 ns, met hold, cut the electrical misses from 82 and 76
# to 58 and 40 and the pix_clk arrivals from 2.420 to 3.211 ns to 2.420 to
# 2.987 ns, all on this stage's extraction (runs/eco-5).
source flow/eco_common.tcl

file delete $build/eco_timing.rpt $build/eco_clock.rpt
eco_open 5_route.odb eco_routed
set block [ord::get_db_block]
slack_report "Routed database, extracted at sign-off's RC corners"
set by_clock [arrivals]
arrival_report "Clock arrivals, routed database, slow corner" $by_clock

stamp "first round"
remove_fillers
set before [snapshot]
global_route -start_incremental

# Delay cells out of the latest chains. The clock stage pads the branches
# with placement parasitics, and the routed wires make some of them later
# than the rest. For each clock, every tree element whose latest sink lies
# above the 99th percentile of the arrivals loses delay cells of its own
# chain for the excess, but never so many that its earliest sink would fall
# below the first percentile.
set trimmed 0
set trim_nets {}
set log [open $build/eco_trim.rpt w]
set elements {}
foreach inst [$block getInsts] {
  if {![string match clock_pad_* [$inst getName]]} {
    continue
  }
  foreach load [loads [output_net $inst]] {
    if {![string match clock_pad_* [[$load getInst] getName]]} {
      lappend elements $load
    }
  }
}
dict for {clock times} $by_clock {
  set high [quantile $times 0.99]
  set low [quantile $times 0.01]
  puts $log "$clock: trim sinks above p99 $high ns, keeping every sink below above p1 $low ns"
  foreach element $elements {
    set latest ""
    set earliest ""
    foreach sink [sinks_below $element] {
      if {![info exists arrival_of($clock,$sink)]} {
        continue
      }
      set time $arrival_of($clock,$sink)
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
      if {$earliest eq "" || $time < $earliest} {
        set earliest $time
      }
    }
    if {$latest eq "" || $latest <= $high} {
      continue
    }
    set excess [expr {min($latest - $high, $earliest - $low)}]
    if {$excess <= 0} {
      continue
    }
    set pads [own_pads $element]
    foreach pad $pads {
      lappend trim_nets [[[$pad findITerm A] getNet] getName]
    }
    set count [trim_pads $element $excess]
    incr trimmed $count
    puts $log [format "  %-60s latest %.3f earliest %.3f excess %.3f: %d of %d delay cells out (%s)" \
      "[[$element getInst] getName]/[[$element getMTerm] getName]" $latest $earliest $excess $count [llength $pads] \
      [join [lmap pad $pads {[$pad getMaster] getName}] " "]]
  }
}
close $log
stamp "$trimmed delay cells taken out"

# Buffers beside the macro pins that miss their limits, then repair. New
# buffers are timed with a wire-load estimate until the next
# extraction (EST-0027), which the second session's sizing answers.
set count [macro_pin_buffers $build/eco_electrical_routed.rpt]
stamp "$count buffers beside macro pins"
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05 -max_utilization 75 -repair_tns 100
repair_timing -hold -hold_margin 0.05 -max_utilization 80
reroute $before $trim_nets first
write_db $build/5_eco1.odb
stamp "done"
