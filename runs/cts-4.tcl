# Step of the cts-4 experiment (runs/cts-4.rst), kept as it ran. The flow
# took the same procedure into flow/clock_tree.tcl after the experiment
# (release-3); this copy is not sourced by the flow. Sourced into a copy of
# flow/cts.tcl after the legalization that follows the tree builder's
# clock_tree_synthesis, before the fanout limit
# and the padding (the tree builder puts each leaf tree's root buffer at its
# gate, and that legalization in the sparse channel rows takes them up to
# 300 um apart):
#
#   awk '{print} /-distance_between_buffers 300/ {tree = 1}
#        tree && /^detailed_placement/ {print "source runs/cts-4.tcl"; tree = 0}' \
#     flow/cts.tcl > build/cts4/cts.tcl
#   FLOW_BUILD=build/cts4 FLOW_THREADS=3 FLOW_SDC=constraints/tcon_od_func.sdc \
#     openroad -no_init -no_splash -exit -log build/cts4/cts.log build/cts4/cts.tcl
#
# with build/cts4/3_place.odb from make place and the other FLOW_ variables
# as flow/flow.mk exports them.
#
# A clock gate whose output drives one buffer (the first buffer of the leaf
# tree that the tree builder hung below it) gets that buffer placed at the
# gate when it stands min_um or more away, so that the gate drives a short
# wire and the buffer the long one (the specification's clock structure:
# each gate is followed at once by a buffer).

proc gate_buffers_beside {{min_um 20}} {
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_gate $inst]} {
      continue
    }
    set net [output_net $inst]
    set sinks [loads $net]
    if {[llength $sinks] != 1} {
      continue
    }
    set buffer [[lindex $sinks 0] getInst]
    if {![is_buffer $buffer] || [$buffer isFixed]} {
      continue
    }
    if {[distance [point_of $inst] [point_of $buffer]] < $min_um} {
      continue
    }
    place_at $buffer [point_of $inst]
    incr moved
  }
  return $moved
}

puts $report "Leaf-tree buffers moved beside their gates: [gate_buffers_beside]"
