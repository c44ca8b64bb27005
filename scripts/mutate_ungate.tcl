# Bad input for the gating check: a share of the gated flops moved onto the
# free-running clock port net of their domain
source flow/setup.tcl
source scripts/gating_share_trace.tcl

set fraction [expr {[info exists ::env(MUTATE_FRACTION)] ? $::env(MUTATE_FRACTION) : 0.10}]
read_db $::env(MUTATE_IN)
set block [ord::get_db_block]

set flops [flop_insts $block]
set gated {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops] {
  set iterm [clock_iterm $inst]
  lassign [clock_root [$iterm getNet]] kind source
  if {$kind eq "gate"} {
    set port [clock_port [[$source findITerm CLK] getNet]]
    if {$port ne ""} {
      lappend gated [list $iterm $port]
    }
  }
}

# Spread the moved flops evenly over the gated ones
set count [expr {int(ceil($fraction * [llength $flops]))}]
if {$count > [llength $gated]} {
  puts "FAIL only [llength $gated] gated flops to move"
  exit 1
}
set step [expr {double([llength $gated]) / $count}]
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $gated [expr {int($i * $step)}]] iterm port
  $iterm disconnect
  $iterm connect [[$block findBTerm $port] getNet]
}

write_db $::env(MUTATE_OUT)
puts "Moved $count of [llength $flops] flops onto their clock port nets"
