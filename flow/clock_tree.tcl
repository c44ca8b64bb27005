# Clock tree construction for the clock stage: root gates at the centre of
# each domain, scripted trunk and branches, leaf gate clones and padding

set clock_buffer sg13g2_buf_16
set clock_gate_cell sg13g2_slgcp_1
set stand_in_cell sg13g2_buf_2
set stage_length 500.0
set region_span 500.0
set group_span 200.0
# Two levels of fanout 8 reach 64 registers, but above about 40 the tree
# builder spreads a gate's registers over 16 cluster buffers, which then
# need a level of their own. Leaf gates and stand-ins take at most 32.
set leaf_registers 32
set net_fanout 8

# Padding cells and their delay at the slow corner with a light load (ns),
# longest first
set pad_cells {
  sg13g2_dlygate4sd3_1 0.72
  sg13g2_dlygate4sd2_1 0.44
  sg13g2_dlygate4sd1_1 0.34
  sg13g2_buf_1 0.14
}
set pad_tolerance 0.05

# The domain's target lies this far below its latest branch, since a delay
# cell ends up later rather than earlier than planned
set target_margin 0.08

set new_cells 0
proc unique_name {base} {
  global new_cells
  incr new_cells
  return ${base}_$new_cells
}

proc point_of {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc centroid {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    lassign $point x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $points]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# The centre of a domain's tree: the point with the shortest path from the
# port to the farthest element, and of those the one nearest the middle of
# the elements' box. The path length sets the insertion delay. The trunk runs
# free, but it is only a few buffers, so it need not be short.
proc tree_centre {port points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  set middle [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  set best ""
  for {set x $x0} {$x <= $x1} {set x [expr {$x + 25}]} {
    for {set y $y0} {$y <= $y1} {set y [expr {$y + 25}]} {
      set candidate [list $x $y]
      set reach 0.0
      foreach point $points {
        set reach [expr {max($reach, [distance $candidate $point])}]
      }
      set path [expr {[distance $port $candidate] + $reach}]
      set key [list [expr {round($path / 25)}] [distance $candidate $middle]]
      if {$best eq "" || [lindex $key 0] < [lindex $best 0] ||
          ([lindex $key 0] == [lindex $best 0] && [lindex $key 1] < [lindex $best 1])} {
        set best [concat $key [list $candidate]]
      }
    }
  }
  return [lindex $best 2]
}

proc distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# Keeps a point inside the core, so that legalization finds a row near it
proc inside_core {point} {
  set core [[ord::get_db_block] getCoreArea]
  lassign $point x y
  set x [expr {min(max($x, [ord::dbu_to_microns [$core xMin]] + 5), [ord::dbu_to_microns [$core xMax]] - 5)}]
  set y [expr {min(max($y, [ord::dbu_to_microns [$core yMin]] + 5), [ord::dbu_to_microns [$core yMax]] - 5)}]
  return [list $x $y]
}

proc place_at {inst point} {
  lassign [inside_core $point] x y
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
}

proc loads {net} {
  set found {}
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_gate {inst} {
  global clock_gate_cell
  return [expr {[[$inst getMaster] getName] eq $clock_gate_cell}]
}

proc is_buffer {inst} {
  set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
  return [expr {$cell ne "NULL" && $cell ne "" && ([$cell is_buffer] || [$cell is_inverter])}]
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![$master isBlock] && ![is_gate $inst]}]
}

# A new cell from driver net to a new net, placed at a point
proc add_cell {master_name name input_net point} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set output [odb::dbNet_create $block ${name}_clock]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $output
  place_at $inst $point
  return $inst
}

proc move_loads {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Splits items {x y payload} by location into groups of at most count items
# whose box is at most span wide and high. Each cut is made along the longer
# side of the box, in proportion to the groups needed on each side.
proc split_groups {items count span} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set total [llength $items]
  if {$total <= 1 || ($total <= $count && $width <= $span && $height <= $span)} {
    return [list $items]
  }
  set parts [expr {max(2, int(ceil(double($total) / $count)))}]
  set first [expr {int(round(double($total) * ($parts / 2) / $parts))}]
  set first [expr {min(max($first, 1), $total - 1)}]
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $items]
  return [concat [split_groups [lrange $sorted 0 [expr {$first - 1}]] $count $span] \
    [split_groups [lrange $sorted $first end] $count $span]]
}

proc items_of {iterms} {
  return [lmap iterm $iterms {list {*}[point_of [$iterm getInst]] $iterm}]
}

# Leaf gates with more registers than leaf_registers get clones with the
# same enable and test inputs, each taking a group of registers by location.
# Every leaf gate then sits at the centroid of its registers.
proc split_leaf_gate {gate} {
  global leaf_registers
  set block [ord::get_db_block]
  set net [[$gate findITerm GCLK] getNet]
  set sinks [loads $net]
  if {[llength $sinks] == 0} {
    return [list $gate]
  }
  set groups [split_groups [items_of $sinks] $leaf_registers 1e9]
  set gates {}
  foreach group $groups {
    set points [lmap item $group {lrange $item 0 1}]
    if {[llength $gates] == 0} {
      set part $gate
    } else {
      set part [odb::dbInst_create $block [$gate getMaster] [unique_name [$gate getName]_part]]
      foreach pin {CLK GATE SCE} {
        [$part findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set part_net [odb::dbNet_create $block [$part getName]_gclk]
      $part_net setSigType CLOCK
      [$part findITerm GCLK] connect $part_net
      move_loads [lmap item $group {lindex $item 2}] $part_net
    }
    place_at $part [centroid $points]
    lappend gates $part
  }
  return $gates
}

# True when an input port reaches the gate's enable through logic alone
proc enabled_from_port {gate} {
  foreach start [get_fanin -to [get_pins [$gate getName]/GATE] -startpoints_only -flat] {
    if {[$start is_top_level_port]} {
      return 1
    }
  }
  return 0
}

# A copy of a gate with the same clock, enable and test inputs, taking the
# given loads
proc clone_gate {gate iterms} {
  set block [ord::get_db_block]
  set part [odb::dbInst_create $block [$gate getMaster] [unique_name [$gate getName]_part]]
  foreach pin {CLK GATE SCE} {
    [$part findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  set part_net [odb::dbNet_create $block [$part getName]_gclk]
  $part_net setSigType CLOCK
  [$part findITerm GCLK] connect $part_net
  move_loads $iterms $part_net
  return $part
}

# Registers that hang straight on a root gate or on the port get a stand-in
# for the leaf gate that the others pass, in groups by location
proc add_stand_ins {net} {
  global stand_in_cell leaf_registers group_span
  set registers {}
  foreach iterm [loads $net] {
    if {[is_register [$iterm getInst]]} {
      lappend registers $iterm
    }
  }
  if {[llength $registers] == 0} {
    return {}
  }
  set cells {}
  foreach group [split_groups [items_of $registers] $leaf_registers $group_span] {
    set points [lmap item $group {lrange $item 0 1}]
    set cell [add_cell $stand_in_cell [unique_name [$net getName]_leaf] $net [centroid $points]]
    move_loads [lmap item $group {lindex $item 2}] [output_net $cell]
    lappend cells $cell
  }
  return $cells
}

# A chain of clock buffers from a point to another, the last at the end
proc add_chain {input_net name from to} {
  global clock_buffer stage_length
  lassign $from x0 y0
  lassign $to x1 y1
  set stages [expr {max(1, int(ceil([distance $from $to] / $stage_length)))}]
  set net $input_net
  set first ""
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set share [expr {double($stage) / $stages}]
    set point [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
    set inst [add_cell $clock_buffer [unique_name $name] $net $point]
    if {$first eq ""} {
      set first $inst
    }
    set net [output_net $inst]
  }
  return [list $first $net $stages]
}

# Most gating levels above any register of a net
proc gating_depth {net} {
  set depth 0
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    if {[is_gate $inst]} {
      set depth [expr {max($depth, 1 + [gating_depth [[$inst findITerm GCLK] getNet]])}]
    } elseif {[is_buffer $inst]} {
      set depth [expr {max($depth, [gating_depth [output_net $inst]])}]
    }
  }
  return $depth
}

# One domain: root gates to the centre, each with a strong buffer, branches
# out to their regions, the trunk from the port to the centre. Returns the
# branches as {name head regions}, where head is the input of the root
# buffer and each region is {head elements end_net}.
proc build_domain {clock} {
  global clock_buffer stand_in_cell net_fanout region_span report
  set block [ord::get_db_block]
  set port [$block findBTerm $clock]
  set port_net [$port getNet]
  set port_point [list [ord::dbu_to_microns [expr {([[$port getBBox] xMin] + [[$port getBBox] xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([[$port getBBox] yMin] + [[$port getBBox] yMax]) / 2}]]]

  set depth [gating_depth $port_net]
  puts $report "$clock: at most $depth gating levels above a register"
  if {$depth > 2} {
    utl::warn FLW 31 "$clock: registers behind $depth gating levels."
  }

  # Root gates are the RTL's clock_gate cells on the port net
  set root_gates {}
  foreach iterm [loads $port_net] {
    set inst [$iterm getInst]
    if {[is_gate $inst] && [string match *.u_cell [$inst getName]]} {
      lappend root_gates $inst
    }
  }

  # Leaf gates: split and moved to their registers
  set clones 0
  set leaf_gates 0
  foreach net [concat [list $port_net] [lmap gate $root_gates {[$gate findITerm GCLK] getNet}]] {
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      if {[is_gate $inst] && [lsearch -exact $root_gates $inst] < 0} {
        set parts [split_leaf_gate $inst]
        incr clones [expr {[llength $parts] - 1}]
        incr leaf_gates [llength $parts]
      }
    }
  }

  # A root gate enabled from an input port through logic alone would be
  # clocked at the centre about 2 ns before the mean register arrival that
  # the port's budget counts from. Such a gate stays with its registers
  # instead, one clone for each region, behind a free branch from the trunk.
  set gate_points {}
  foreach gate $root_gates {
    if {![enabled_from_port $gate]} {
      continue
    }
    set groups [split_groups [items_of [loads [[$gate findITerm GCLK] getNet]]] 1000000 $region_span]
    foreach group $groups {
      if {[dict exists $gate_points [$gate getName]]} {
        set part [clone_gate $gate [lmap item $group {lindex $item 2}]]
        lappend root_gates $part
      } else {
        set part $gate
      }
      dict set gate_points [$part getName] [centroid [lmap item $group {lrange $item 0 1}]]
    }
    puts $report "  [$gate getName]: enabled from a port, [llength $groups] gates beside their registers"
  }

  # Branches: each root gate, and the free-running loads behind a stand-in
  set free_loads {}
  foreach iterm [loads $port_net] {
    if {[lsearch -exact $root_gates [$iterm getInst]] < 0} {
      lappend free_loads $iterm
    }
  }
  set branches {}
  foreach gate $root_gates {
    set net [[$gate findITerm GCLK] getNet]
    add_stand_ins $net
    lappend branches [list [$gate getName] $gate [loads $net]]
  }
  set free_net [odb::dbNet_create $block ${clock}_free]
  $free_net setSigType CLOCK
  move_loads $free_loads $free_net
  add_stand_ins $free_net
  lappend branches [list ${clock}_free "" [loads $free_net]]
  odb::dbNet_destroy $free_net

  set points {}
  foreach branch $branches {
    foreach iterm [lindex $branch 2] {
      lappend points [point_of [$iterm getInst]]
    }
  }
  set centre [tree_centre $port_point $points]

  # Trunk from the port. When the root gates and the free branch are more
  # than one net may drive, its last stage is several buffers side by side.
  lassign [add_chain $port_net ${clock}_trunk $port_point $centre] trunk_first trunk_net trunk_stages
  set feeds [list $trunk_net]
  set last [[driver_of $trunk_net] getInst]
  set before [[$last findITerm A] getNet]
  set siblings [expr {int(ceil(double([llength $branches]) / $net_fanout)) - 1}]
  for {set index 0} {$index < $siblings} {incr index} {
    lappend feeds [output_net [add_cell $clock_buffer [unique_name ${clock}_trunk] $before $centre]]
  }

  set built {}
  set index 0
  foreach branch $branches {
    lassign $branch name gate elements
    set feed [lindex $feeds [expr {$index % [llength $feeds]}]]
    incr index
    set origin $centre
    if {$gate ne "" && [dict exists $gate_points $name]} {
      set origin [dict get $gate_points $name]
      lassign [add_chain $feed ${name}_feed $centre $origin] first feed stages
    }
    if {$gate ne ""} {
      [$gate findITerm CLK] disconnect
      [$gate findITerm CLK] connect $feed
      place_at $gate $origin
      set gated [[$gate findITerm GCLK] getNet]
    } else {
      set gated [output_net [add_cell $stand_in_cell [unique_name ${clock}_free_root] $feed $centre]]
    }
    set root [add_cell $clock_buffer [unique_name ${name}_root] $gated $origin]
    set root_net [output_net $root]

    # Regions of at most region_span across, widened until the root buffer
    # drives no more branches than the fanout limit
    set span $region_span
    while {1} {
      set groups [split_groups [items_of $elements] 1000000 $span]
      if {[llength $groups] <= $net_fanout} {
        break
      }
      set span [expr {$span * 1.25}]
    }
    set regions {}
    foreach group $groups {
      set members [lmap item $group {lindex $item 2}]
      set target [centroid [lmap item $group {lrange $item 0 1}]]
      lassign [add_chain $root_net ${name}_branch $origin $target] first end_net stages
      move_loads $members $end_net
      lappend regions [list [$first findITerm A] $members $end_net]
      puts $report [format "  %-48s region at (%6.0f, %6.0f) %3d elements, %d stages" \
        $name {*}$target [llength $members] $stages]
    }
    # A gate that stays with its registers takes its branch's padding above
    # it, so that its clock arrives as late as the enable allows
    if {$origin ne $centre} {
      lappend built [list $name [$gate findITerm CLK] $regions]
    } else {
      lappend built [list $name [$root findITerm A] $regions]
    }
  }
  puts $report [format "%s: trunk of %d stages from (%.0f, %.0f) to the centre (%.0f, %.0f), %d buffers in its last" \
    $clock $trunk_stages {*}$port_point {*}$centre [llength $feeds]]
  puts $report [format "%s: %d root gates, %d leaf gates (%d clones)" $clock [llength $root_gates] $leaf_gates $clones]
  return $built
}

# Nets that the tree builder gets: the branch ends and every net below them
# that drives registers or gates
proc leaf_nets {branches} {
  set nets {}
  foreach branch $branches {
    foreach region [lindex $branch 2] {
      lappend nets [lindex $region 2]
      foreach iterm [lindex $region 1] {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock]} {
          lappend nets [output_net $inst]
        }
      }
    }
  }
  return $nets
}

# Clock nets with more loads than the fanout limit get a level of buffers,
# one for each group of loads by location. The tree builder's first buffer
# can drive up to 16 cluster buffers.
# A clock gate whose output drives one buffer (the first buffer of the leaf
# tree that the tree builder hung below it) gets that buffer placed at the
# gate when it stands min_um or more away, so that the gate drives a short
# wire and the buffer the long one (the specification's clock structure:
# each gate is followed at once by a buffer). The tree builder puts that
# buffer at the gate; the legalization after it, in channel rows where one
# row in three is open, took them up to 300 um apart (runs/cts-4).
proc gate_buffers_beside {{min_um 20}} {
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_gate $inst]} {
      continue
    }
    set sinks [loads [output_net $inst]]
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

proc limit_fanout {clock} {
  global net_fanout
  set block [ord::get_db_block]
  set pending [list [[$block findBTerm $clock] getNet]]
  set split 0
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set net_loads [loads $net]
    if {[llength $net_loads] > $net_fanout} {
      foreach group [split_groups [items_of $net_loads] $net_fanout 1e9] {
        set points [lmap item $group {lrange $item 0 1}]
        set cell [add_cell sg13g2_buf_8 [unique_name clock_fanout] $net [centroid $points]]
        move_loads [lmap item $group {lindex $item 2}] [output_net $cell]
      }
      incr split
      set pending [linsert $pending 0 $net]
      continue
    }
    foreach iterm $net_loads {
      set inst [$iterm getInst]
      if {[is_gate $inst] || [is_buffer $inst]} {
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend pending $next
        }
      }
    }
  }
  return $split
}

# Latest arrival of the rising clock at a pin, slow corner, in ns
proc late_arrival {pin} {
  set latest ""
  foreach vertex [$pin vertices] {
    set iterator [$vertex path_iterator rise max]
    while {[$iterator has_next]} {
      set path [$iterator next]
      if {![regexp {^\S+ slow \S+ \S+ \^ \(clock prop\)} [$path tag]]} {
        continue
      }
      set time [expr {1e9 * [$path arrival]}]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
    $iterator finish
  }
  return $latest
}

# Clock pins below an element's input, through the buffers of its tree
proc sinks_below {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock] || [is_register $inst]} {
    return [list $iterm]
  }
  set found {}
  foreach load [loads [output_net $inst]] {
    lappend found {*}[sinks_below $load]
  }
  return $found
}

# Delay cells for a deficit. The cells are weak, so ahead of a strong buffer
# they take longer, by the given scale.
proc pad_chain {deficit {scale 1.0}} {
  global pad_cells pad_tolerance
  set cells {}
  while {$deficit > $pad_tolerance} {
    set chosen ""
    foreach {cell delay} $pad_cells {
      set delay [expr {$delay * $scale}]
      if {$delay <= $deficit + $pad_tolerance / 2} {
        set chosen $cell
        break
      }
    }
    if {$chosen eq ""} {
      if {$deficit < [lindex $pad_cells end] / 2} {
        break
      }
      set chosen [lindex $pad_cells end-1]
      set delay [expr {[lindex $pad_cells end] * $scale}]
    }
    lappend cells $chosen
    set deficit [expr {$deficit - $delay}]
  }
  return $cells
}

# Delay cells ahead of an input pin and any delay cells already there, so
# that the cell chosen to drive a macro's clock pin stays the last
proc insert_pad {iterm cells} {
  while {1} {
    set driver [driver_of [$iterm getNet]]
    if {$driver eq "" || ![string match clock_pad_* [[$driver getInst] getName]]} {
      break
    }
    set iterm [[$driver getInst] findITerm A]
  }
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  if {$found} {
    set point [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  } else {
    set point [point_of [$iterm getInst]]
  }
  $iterm disconnect
  foreach cell $cells {
    set net [output_net [add_cell $cell [unique_name clock_pad] $net $point]]
  }
  $iterm connect $net
  return [llength $cells]
}

# Late arrival of every register and macro clock pin, slow corner, once the
# delay cells are legalized
proc measure_arrivals {} {
  global arrival_of
  array unset arrival_of
  detailed_placement
  estimate_parasitics -placement
  sta::find_timing -full_update
  foreach pin [all_registers -clock_pins] {
    set arrival_of([sta::sta_to_db_pin $pin]) [late_arrival $pin]
  }
}

proc element_latest {element} {
  global arrival_of sinks_of
  if {![info exists sinks_of($element)]} {
    set sinks_of($element) [sinks_below $element]
  }
  set latest ""
  foreach sink $sinks_of($element) {
    if {[info exists arrival_of($sink)] && $arrival_of($sink) ne "" && ($latest eq "" || $arrival_of($sink) > $latest)} {
      set latest $arrival_of($sink)
    }
  }
  return $latest
}

# Latest sink below a set of elements, or with median set, the median of the
# elements' latest sinks
proc latest_below {elements {median 0}} {
  set times {}
  foreach element $elements {
    set latest [element_latest $element]
    if {$latest ne ""} {
      lappend times $latest
    }
  }
  if {[llength $times] == 0} {
    return ""
  }
  set times [lsort -real $times]
  return [lindex $times [expr {$median ? [llength $times] / 2 : "end"}]]
}

proc report_branches {domains} {
  global report
  foreach branches $domains {
    foreach branch $branches {
      lassign $branch name head regions
      set times {}
      foreach region $regions {
        set latest [latest_below [lindex $region 1]]
        if {$latest ne ""} {
          lappend times $latest
        }
      }
      if {[llength $times]} {
        puts $report [format "  %-50s %d regions, latest sink %.3f to %.3f ns" $name [llength $times] \
          [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
      }
    }
  }
}

# Padding from the bottom up: elements to the latest in their region, then
# regions to the latest in their branch, then branches to the latest in the
# domain. Every target is taken from the tree before padding, and a padded
# group is measured by its median element, so that a delay cell slower than
# expected raises nothing above it. A second round at each level fills what
# the first left short. Macro clock pins get a strong last cell, since they
# sit across the pin channels from the nearest row.
proc balance {domains} {
  global report clock_buffer target_margin
  measure_arrivals
  puts $report "Latest sink below each region before padding, slow corner"
  report_branches $domains
  foreach branches $domains {
    set domain_target ""
    foreach branch $branches {
      foreach region [lindex $branch 2] {
        set latest [latest_below [lindex $region 1]]
        set target($region) $latest
        if {$latest ne "" && ($domain_target eq "" || $latest > $domain_target)} {
          set domain_target $latest
        }
      }
    }
    set domain_target [expr {$domain_target - $target_margin}]
    foreach branch $branches {
      set target($branch) $domain_target
      set times [lsearch -all -inline -not -exact [lmap region [lindex $branch 2] {set target($region)}] ""]
      set branch_target [expr {[llength $times] ? [tcl::mathfunc::max {*}$times] : ""}]
      foreach region [lindex $branch 2] {
        set target($region,branch) $branch_target
      }
    }
  }

  set added 0
  foreach level {element region branch} {
    for {set round 1} {$round <= 2} {incr round} {
      if {$level ne "element" || $round > 1} {
        measure_arrivals
      }
      set plan {}
      foreach branches $domains {
        foreach branch $branches {
          lassign $branch name head regions
          if {$level eq "branch"} {
            set elements {}
            foreach region $regions {
              lappend elements {*}[lindex $region 1]
            }
            lappend plan [list $head [latest_below $elements 1] $target($branch)]
            continue
          }
          foreach region $regions {
            lassign $region region_head elements
            if {$level eq "region"} {
              lappend plan [list $region_head [latest_below $elements 1] $target($region,branch)]
              continue
            }
            foreach element $elements {
              lappend plan [list $element [element_latest $element] $target($region)]
            }
          }
        }
      }
      set count 0
      foreach entry $plan {
        lassign $entry pad_point time goal
        if {$time eq "" || $goal eq ""} {
          continue
        }
        set deficit [expr {$goal - $time}]
        set master [[$pad_point getInst] getMaster]
        if {[$master isBlock] && $deficit > 0.2 && $round == 1} {
          set cells [concat [pad_chain [expr {$deficit - 0.15}]] sg13g2_buf_4]
        } elseif {[$master getName] eq $clock_buffer} {
          set cells [pad_chain $deficit 1.8]
        } else {
          set cells [pad_chain $deficit]
        }
        if {[llength $cells]} {
          incr count [insert_pad $pad_point $cells]
        }
      }
      puts $report "  $level level, round $round: $count delay cells"
      incr added $count
      if {$count == 0} {
        break
      }
    }
  }

  # Every element against its domain's target, adding delay cells where it
  # is early and taking its own ones out where it is late
  for {set round 1} {$round <= 2} {incr round} {
    measure_arrivals
    set count 0
    set removed 0
    foreach branches $domains {
      set goal $target([lindex $branches 0])
      foreach branch $branches {
        foreach region [lindex $branch 2] {
          foreach element [lindex $region 1] {
            set time [element_latest $element]
            if {$time eq ""} {
              continue
            }
            set deficit [expr {$goal - $time}]
            if {$deficit > 0} {
              set cells [pad_chain $deficit]
              if {[llength $cells]} {
                incr count [insert_pad $element $cells]
              }
            } else {
              incr removed [trim_pads $element [expr {-$deficit}]]
            }
          }
        }
      }
    }
    puts $report "  final round $round: $count delay cells added, $removed taken out"
    incr added [expr {$count - $removed}]
    if {$count == 0 && $removed == 0} {
      break
    }
  }
  measure_arrivals
  puts $report "Latest sink below each region after padding, slow corner"
  report_branches $domains
  return $added
}

# Delay cells of an element's own chain, nearest the element first
proc own_pads {element} {
  set pads {}
  set iterm $element
  while {1} {
    set driver [driver_of [$iterm getNet]]
    if {$driver eq "" || ![string match clock_pad_* [[$driver getInst] getName]] ||
        [llength [loads [$iterm getNet]]] != 1} {
      break
    }
    lappend pads [$driver getInst]
    set iterm [[$driver getInst] findITerm A]
  }
  return $pads
}

# Takes delay cells out of an element's own chain for an excess arrival,
# each only when its delay fits in what is left of the excess
proc trim_pads {element excess} {
  global pad_cells pad_tolerance
  array set delay_of $pad_cells
  set removed 0
  foreach pad [own_pads $element] {
    if {$excess < $pad_tolerance} {
      break
    }
    set name [[$pad getMaster] getName]
    if {![info exists delay_of($name)] || $delay_of($name) > $excess + $pad_tolerance / 2} {
      continue
    }
    set input [[$pad findITerm A] getNet]
    set output [[$pad findITerm X] getNet]
    set pad_loads [loads $output]
    odb::dbInst_destroy $pad
    move_loads $pad_loads $input
    odb::dbNet_destroy $output
    set excess [expr {$excess - $delay_of($name)}]
    incr removed
  }
  return $removed
}

# Spread of the late arrivals over every register and macro clock pin of
# each clock, slow corner
proc arrival_spread {clock} {
  set times {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    set time [late_arrival $pin]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {[llength $times] == 0} {
    return {0 0 0}
  }
  return [list [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
