# Bad input for the insertion check: a chain of buffers ahead of one pix_clk
# flop's clock pin, placed on the flop
source flow/setup.tcl
source scripts/gating_share_trace.tcl

set buffers [expr {[info exists ::env(MUTATE_BUFFERS)] ? $::env(MUTATE_BUFFERS) : 8}]
set buffer_cell sg13g2_buf_1
read_db $::env(MUTATE_IN)
set block [ord::get_db_block]

# First gated pix_clk flop by name
set sink ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [flop_insts $block]] {
  set iterm [clock_iterm $inst]
  lassign [clock_root [$iterm getNet]] kind source
  if {$kind eq "gate" && [clock_port [[$source findITerm CLK] getNet]] eq "pix_clk"} {
    set sink $inst
    break
  }
}
if {$sink eq ""} {
  puts "FAIL no gated pix_clk flop"
  exit 1
}

set master [[ord::get_db] findMaster $buffer_cell]
set clock_pin [clock_iterm $sink]
set net [$clock_pin getNet]
$clock_pin disconnect
lassign [$sink getLocation] x y
for {set i 0} {$i < $buffers} {incr i} {
  set buffer [odb::dbInst_create $block $master mutant_clock_buffer_$i]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block mutant_clock_net_$i]
  [$buffer findITerm X] connect $net
}
$clock_pin connect $net

write_db $::env(MUTATE_OUT)
set name [$sink getName]
set file [open [file rootname $::env(MUTATE_OUT)].sink w]
puts $file "[string map {\\ ""} $name]/[[$clock_pin getMTerm] getName]"
close $file
puts "Inserted $buffers $buffer_cell ahead of $name"
