# Steps of the rc-1 measurement (runs/rc-1.rst); not part of the flow.
#
# RC_STEP=caps: the routing stage's second global route again on
# 5_global.odb, its wire capacitance estimate for each net, then the same
# nets from the final nominal SPEF (one line a net: name, estimated wire
# capacitance, extracted wire capacitance, pin capacitance, type; farads)
# into RC_OUT.
# RC_STEP=lengths: routed length per layer of the nets named in RC_SAMPLE
# (runs/rc-1.py sample writes it), printed for runs/rc-1.py fit.
#
#   FLOW_BUILD=build/cts4 FLOW_THREADS=8 FLOW_SDC=constraints/tcon_od_func.sdc \
#     RC_STEP=caps RC_OUT=build/calib/caps.tsv openroad -no_init -no_splash -exit runs/rc-1.tcl
#   python3 runs/rc-1.py sample build/calib/caps.tsv build/calib/sample.txt
#   FLOW_BUILD=build/cts4 FLOW_THREADS=8 FLOW_SDC=constraints/tcon_od_func.sdc \
#     RC_STEP=lengths RC_SAMPLE=build/calib/sample.txt \
#     openroad -no_init -no_splash -exit runs/rc-1.tcl > build/calib/wl.txt
#   python3 runs/rc-1.py fit build/calib/wl.txt build/cts4/6_final.spef
source flow/setup.tcl
if {$::env(RC_STEP) eq "lengths"} {
  read_db $build/5_route.odb
  set names [split [string trim [read [open $::env(RC_SAMPLE)]]] "\n"]
  report_wire_length -net $names -detailed_route -verbose
  return
}
read_db $build/5_global.odb
set ::clock_tree_built 1
read_sdc $sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers
source flow/global_route.tcl
route_adjustments
global_route -congestion_iterations 30 -allow_congestion
estimate_parasitics -global_routing
set scene [sta::find_scene slow]
set estimates {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set sta_net [sta::find_net [$net getName]]
  if {$sta_net eq "NULL" || $sta_net eq ""} {
    continue
  }
  dict set estimates [$net getName] [list [$sta_net wire_capacitance $scene max] \
    [$sta_net pin_capacitance $scene max] [$net getSigType]]
}
read_spef $build/6_final.spef
set out [open $::env(RC_OUT) w]
dict for {name values} $estimates {
  lassign $values estimated pins kind
  puts $out "$name\t$estimated\t[[sta::find_net $name] wire_capacitance $scene max]\t$pins\t$kind"
}
close $out
