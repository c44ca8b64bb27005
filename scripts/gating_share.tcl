# Share of flops behind clock gates, from a placed or routed database
source flow/setup.tcl
source scripts/gating_share_trace.tcl

set odb $::env(GATING_ODB)
set out $::env(GATING_OUT)
set bar 90.0
if {![file readable $odb]} {
  puts "FAIL cannot read database $odb"
  exit 2
}
file mkdir $out
read_db $odb
set block [ord::get_db_block]

set flops [flop_insts $block]

# Cross-check against the registers that timing sees, less the macros
set registers 0
foreach cell [all_registers -cells] {
  if {![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    incr registers
  }
}
set failures {}
if {$registers != [llength $flops]} {
  lappend failures "flop count [llength $flops] differs from the $registers registers that timing sees"
}
if {[llength $flops] == 0} {
  lappend failures "no flop found"
}

# Trace every flop's clock
set untraced {}
set ports {}
foreach inst $flops {
  set iterm [clock_iterm $inst]
  set name [string map {\\ ""} [$inst getName]]
  if {$iterm eq ""} {
    lappend untraced "$name: no single clock pin"
    continue
  }
  lassign [clock_root [$iterm getNet]] kind source
  if {$kind eq "port"} {
    set port $source
    set gated 0
  } elseif {$kind eq "gate"} {
    set port [clock_port [[$source findITerm CLK] getNet]]
    set gated 1
  } else {
    set port ""
  }
  if {$port eq ""} {
    lappend untraced "$name: $source"
    continue
  }
  if {[lsearch -exact $ports $port] < 0} {
    lappend ports $port
    set total($port) 0
    set behind_gate($port) 0
  }
  incr total($port)
  incr behind_gate($port) $gated
  if {!$gated} {
    set prefix [hierarchy_prefix $name]
    if {![info exists free($port,$prefix)]} {
      set free($port,$prefix) 0
    }
    incr free($port,$prefix)
  }
}
foreach line $untraced {
  lappend failures "clock traces to no port or gate: $line"
}

# Figures, overall and by domain
set flops_total [llength $flops]
set flops_gated 0
foreach port $ports {
  incr flops_gated $behind_gate($port)
}
set share [expr {$flops_total ? 100.0 * $flops_gated / $flops_total : 0.0}]
if {$share < $bar} {
  lappend failures [format "gated_flop_share_pct %.2f below %.1f" $share $bar]
}

set report [open $out/gating_share.rpt w]
puts $report "Clock gating share of $odb"
puts $report ""
puts $report [format "%-10s %8s %8s %8s" domain flops gated share]
foreach port [lsort $ports] {
  set domain_share [expr {100.0 * $behind_gate($port) / $total($port)}]
  puts $report [format "%-10s %8d %8d %7.2f%%" $port $total($port) $behind_gate($port) $domain_share]
}
puts $report [format "%-10s %8d %8d %7.2f%%" all $flops_total $flops_gated $share]
puts $report ""
puts $report "Free-running flops by hierarchy"
foreach port [lsort $ports] {
  puts $report ""
  puts $report [format "%-70s %6s" $port flops]
  foreach key [lsort [array names free $port,*]] {
    puts $report [format "  %-68s %6d" [string range $key [string length $port,] end] $free($key)]
  }
}
puts $report ""
if {[llength $failures]} {
  puts $report "Failures"
  foreach line [lrange $failures 0 199] {
    puts $report "  $line"
  }
  if {[llength $failures] > 200} {
    puts $report "  ... [expr {[llength $failures] - 200}] more"
  }
} else {
  puts $report "Pass: share at least $bar%, every flop traced to a clock port"
}
close $report

puts "FIGURE flops_total $flops_total"
puts "FIGURE flops_gated $flops_gated"
puts [format "FIGURE gated_flop_share_pct %.2f" $share]
foreach port [lsort $ports] {
  puts "FIGURE flops_total_$port $total($port)"
  puts "FIGURE flops_gated_$port $behind_gate($port)"
  puts [format "FIGURE gated_flop_share_pct_$port %.2f" [expr {100.0 * $behind_gate($port) / $total($port)}]]
}
foreach line [lrange $failures 0 19] {
  puts "FAIL $line"
}
if {[llength $failures]} {
  exit 1
}
puts "PASS gating share"
