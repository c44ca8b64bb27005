# Bad input for the gating check: one flop clocked from a logic gate's output
source flow/setup.tcl
source scripts/gating_share_trace.tcl

read_db $::env(MUTATE_IN)
set block [ord::get_db_block]

set flop [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [flop_insts $block]] 0]
set logic ""
foreach inst [$block getInsts] {
  if {[string match sg13g2_nand2_* [[$inst getMaster] getName]]} {
    set logic $inst
    break
  }
}
if {$logic eq ""} {
  puts "FAIL no nand2 to drive the clock"
  exit 1
}

set clock_pin [clock_iterm $flop]
$clock_pin disconnect
$clock_pin connect [[$logic findITerm Y] getNet]

write_db $::env(MUTATE_OUT)
puts "Clocked [$flop getName] from [$logic getName]/Y"
