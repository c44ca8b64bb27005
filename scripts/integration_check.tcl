# Integrator's check of the hand-off views against the routed block, in
# sessions of their own: block and model at each corner, then the report
set step $::env(INTEGRATION_STEP)
set out $::env(INTEGRATION_OUT)
set corners {slow fast}

# A model figure may differ from the block's by this much (ns), a fifth of
# the hold uncertainty
set tolerance 0.010

# Port groups of the interface, their clock, side and budget (ns, or a
# share of the period); scan ports are timed in the shift mode, not here
set groups {
  vin       {ports {vin_*}                          clock pix_clk side west  input 2.7}
  vout      {ports {vout_*}                         clock pix_clk side east  output 2.7}
  stat      {ports {stat_*}                         clock pix_clk side east  output 40%}
  axi_in    {ports {axi_awready axi_wready axi_b* axi_arready axi_r*} clock mem_clk side north input 3.3}
  axi_out   {ports {axi_aw* axi_w* axi_bready axi_ar* axi_rready} clock mem_clk side north output 3.3}
  pix_reset {ports {pix_rst_n}                      clock pix_clk side south input 40%}
  mem_reset {ports {mem_rst_n}                      clock mem_clk side north input 40%}
  test_mem  {ports {{scan_in\[6\]} {scan_in\[7\]}} clock mem_clk side south input none}
  test      {ports {scan_en test_mode scan_in*}     clock pix_clk side south input none}
  scan_out_mem {ports {{scan_out\[6\]} {scan_out\[7\]}} clock mem_clk side south output none}
  scan_out  {ports {scan_out*}                      clock pix_clk side south output none}
  clocks    {ports {pix_clk}                        clock pix_clk side south input none}
  mem_clock {ports {mem_clk}                        clock mem_clk side north input none}
}
set periods {pix_clk 6.734 mem_clk 6.024}
set setup_uncertainty {pix_clk 0.2 mem_clk 0.18}
set hold_uncertainty 0.05
set layers {north Metal2 south Metal2 west Metal3 east Metal3}

# Group of a port: the first whose patterns match, direction included
proc port_group {name direction} {
  foreach {group entry} $::groups {
    if {[dict exists $entry input] && $direction ne "input"} {
      continue
    }
    if {[dict exists $entry output] && $direction ne "output"} {
      continue
    }
    foreach pattern [dict get $entry ports] {
      if {[string match $pattern $name]} {
        return $group
      }
    }
  }
  return ""
}

# Port timing of the loaded design, on its own top ports, written as lines
# of the step's result file. Each port is timed against the clock of its
# group with no external delay. A figure is the setup or hold time that an
# input needs before or after the clock edge at the clock port, as the model
# writer counts it, or the clock-to-output delay of an output.
proc port_timing {channel} {
  set clocks [all_clocks]
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni {pix_clk mem_clk}} {
      lappend inputs $port
    }
  }
  foreach port $inputs {
    set group [port_group [get_full_name $port] input]
    set_input_delay 0 -clock [dict get $::groups $group clock] $port
  }
  foreach port [all_outputs] {
    set group [port_group [get_full_name $port] output]
    set_output_delay 0 -clock [dict get $::groups $group clock] $port
  }

  foreach port $inputs {
    set name [get_full_name $port]
    foreach clock $clocks {
      set figures {}
      foreach {delay sign} {max 1 min -1} {
        set ends [find_timing_paths -from $port -to $clock -path_delay $delay -group_path_count 1]
        if {![llength $ends]} {
          lappend figures -
          continue
        }
        set end [lindex $ends 0]
        set figure [expr {$sign * ([$end data_arrival_time] - [$end target_clk_delay]) + [$end margin]}]
        lappend figures [format %.4f [expr {1e9 * $figure}]]
      }
      if {$figures ne {- -}} {
        puts $channel "input $name [get_name $clock] $figures"
      }
    }
  }

  foreach port [all_outputs] {
    set name [get_full_name $port]
    set figures {}
    foreach {delay pick} {max max min min} {
      set arrivals {}
      foreach end [find_timing_paths -to $port -path_delay $delay -group_path_count 1] {
        lappend arrivals [expr {1e9 * [$end data_arrival_time]}]
      }
      lappend figures [expr {[llength $arrivals] ? [format %.4f [tcl::mathfunc::$pick {*}$arrivals]] : "-"}]
    }
    puts $channel "output $name $figures"
  }
}

# Liberty and SPEF files named by corner
proc corner_lib {corner} {
  return [string map [list @corner@ $corner] $::env(INTEGRATION_LIB)]
}
proc corner_spef {corner} {
  return [string map [list @corner@ $corner] $::env(INTEGRATION_SPEF)]
}

# Steps

if {$step eq "block"} {
  set corner $::env(INTEGRATION_CORNER)
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  set suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
  set sram_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$suffix.lib
  foreach macro {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
    read_liberty $kit/sg13g2_sram/lib/${macro}_$sram_suffix.lib
  }
  read_verilog $::env(INTEGRATION_NETLIST)
  link_design tcon_od

  # The constraints the model was written from, less what the model writer
  # sets aside: port delays, loads and derates. The functional SDC's own
  # port delays are never read, since one with a reference pin cannot be
  # replaced later.
  set ::clock_tree_built 1
  set ::env(SIGNOFF_MODE) func
  foreach command {set_input_delay set_output_delay set_load set_timing_derate} {
    rename $command block_$command
    proc $command {args} {}
  }
  read_sdc $::env(INTEGRATION_SDC)
  foreach command {set_input_delay set_output_delay set_load set_timing_derate} {
    rename $command {}
    rename block_$command $command
  }
  read_spef [corner_spef $corner]
  set_load 0.010 [all_outputs]
  set_load 0.020 [get_ports -filter "direction == output" axi_*]

  set channel [open $out/block_$corner.txt w]
  puts $channel "# routed netlist $::env(INTEGRATION_NETLIST), SPEF [corner_spef $corner], $corner corner"
  foreach port [all_inputs] {
    puts $channel "port [get_full_name $port] input"
  }
  foreach port [all_outputs] {
    puts $channel "port [get_full_name $port] output"
  }

  # Register clock arrival, as the model writer measures it
  foreach clock {pix_clk mem_clk} {
    sta::redirect_string_begin
    report_clock_latency -clock $clock -digits 4
    set text [sta::redirect_string_end]
    if {![regexp {\n\s*([-0-9.]+)\s+([-0-9.]+)\s+latency} $text -> early late]} {
      puts "FAIL $corner: no clock latency for $clock in\n$text"
      exit 1
    }
    puts $channel "insertion $clock $early $late"
  }
  port_timing $channel
  puts $channel "done"
  close $channel
  exit 0
}

if {$step eq "model"} {
  set corner $::env(INTEGRATION_CORNER)
  set lib [corner_lib $corner]
  set lef $::env(INTEGRATION_LEF)
  set tech_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
  set channel [open $out/model_$corner.txt w]
  puts $channel "# $lef, $lib, $corner corner"
  foreach file [list $tech_lef $lef $lib] {
    if {![file readable $file]} {
      puts $channel "unread $file"
      close $channel
      puts "FAIL $corner: cannot read $file"
      exit 1
    }
  }
  read_lef $tech_lef
  read_lef $lef
  read_liberty $lib
  foreach lib_port [get_lib_pins */tcon_od/*] {
    puts $channel "libport [get_name $lib_port]"
  }
  set master [[ord::get_db] findMaster tcon_od]
  if {$master eq "NULL"} {
    puts $channel "unread $lef has no macro tcon_od"
    close $channel
    exit 1
  }

  # Side and first shape of each block pin, in um from the block's origin
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  puts $channel "outline $width $height"
  set pins {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
      set layers_used {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend layers_used [[$box getTechLayer] getName]
        }
      }
      puts $channel "supply $name [lsort -unique $layers_used]"
      continue
    }
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set x0 [ord::dbu_to_microns [$box xMin]]
    set y0 [ord::dbu_to_microns [$box yMin]]
    set x1 [ord::dbu_to_microns [$box xMax]]
    set y1 [ord::dbu_to_microns [$box yMax]]
    set side [expr {$x0 <= 0 ? "west" : $x1 >= $width ? "east" : $y0 <= 0 ? "south" : $y1 >= $height ? "north" : "inside"}]
    set layer [[$box getTechLayer] getName]
    set direction [string tolower [$mterm getIoType]]
    dict set pins $name [list $side $layer $x0 $y0 $x1 $y1 $direction]
    puts $channel "pin $name $direction $side $layer"
  }

  # Wrapper: the block as a macro in the middle of a die 50 um larger on
  # every side, each wrapper port on the die edge beside its block pin
  set buses {}
  dict for {name pin} $pins {
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
      dict lappend buses $base $index
    } else {
      dict set buses $name {}
    }
  }
  set wrapper $out/tcon_od_wrapper_$corner.v
  set verilog [open $wrapper w]
  puts $verilog "// Wrapper of the tcon_od model, written by scripts/integration_check.tcl"
  puts $verilog "module tcon_od_wrapper ("
  puts $verilog "  [join [dict keys $buses] ",\n  "]"
  puts $verilog ");"
  dict for {base indices} $buses {
    set direction [lindex [dict get $pins [expr {[llength $indices] ? "$base\[[lindex $indices 0]\]" : $base}]] 6]
    set range [expr {[llength $indices] ? "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] " : ""}]
    puts $verilog "  $direction $range$base;"
  }
  set connections {}
  dict for {base indices} $buses {
    lappend connections ".$base\($base\)"
  }
  puts $verilog "  tcon_od u_block (\n    [join $connections ",\n    "]\n  );"
  puts $verilog "endmodule"
  close $verilog
  read_verilog $wrapper
  link_design tcon_od_wrapper

  set margin 50
  set die [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
  [ord::get_db_block] setDieArea [odb::new_Rect 0 0 {*}[lmap size [lrange $die 2 3] {ord::microns_to_dbu $size}]]
  make_tracks
  set block_inst [[ord::get_db_block] findInst u_block]
  $block_inst setOrigin [ord::microns_to_dbu $margin] [ord::microns_to_dbu $margin]
  $block_inst setPlacementStatus FIRM
  dict for {name pin} $pins {
    lassign $pin side layer x0 y0 x1 y1
    set x [expr {$margin + ($x0 + $x1) / 2}]
    set y [expr {$margin + ($y0 + $y1) / 2}]
    switch $side {
      west {set x 0}
      east {set x [lindex $die 2]}
      south {set y 0}
      north {set y [lindex $die 3]}
    }
    if {$side ne "inside"} {
      place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]] -force_to_die_boundary
    }
  }
  puts $channel "wrapper $wrapper, die [lrange $die 2 3] um, [dict size $pins] ports placed beside their block pins"

  # Port timing through the model, as in the block step
  foreach {clock period} $periods {
    create_clock -name $clock -period $period [get_ports $clock]
    set_clock_uncertainty -setup [dict get $setup_uncertainty $clock] [get_clocks $clock]
    set_clock_uncertainty -hold $hold_uncertainty [get_clocks $clock]
  }
  set_propagated_clock [all_clocks]
  set_load 0.010 [all_outputs]
  set_load 0.020 [get_ports -filter "direction == output" axi_*]
  port_timing $channel

  # Clock insertion that the model carries
  set text [read [open $lib]]
  foreach clock {pix_clk mem_clk} {
    set insertion {}
    set pattern [string map [list @clock@ $clock] {pin\("@clock@"\) \{(.*?)\n    \}}]
    if {[regexp $pattern $text -> body]} {
      foreach role {min max} {
        set pattern [string map [list @role@ $role] {timing_type : @role@_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)}]
        if {[regexp $pattern $body -> value]} {
          lappend insertion $value
        }
      }
    }
    if {[llength $insertion] != 2} {
      puts $channel "unread $lib has no clock tree path for $clock"
      close $channel
      exit 1
    }
    puts $channel "insertion $clock [join $insertion]"
    dict set middle $clock [expr {([lindex $insertion 0] + [lindex $insertion 1]) / 2}]
  }

  # Port budgets. The neighbours' clocks are balanced to the block's
  # registers, which the model gives only as the spread of its clock tree,
  # so the budgets count from its midpoint.
  unset_input_delay [all_inputs]
  unset_output_delay [all_outputs]
  foreach {group entry} $groups {
    set direction [expr {[dict exists $entry input] ? "input" : "output"}]
    set budget [dict get $entry $direction]
    if {$budget eq "none"} {
      continue
    }
    set clock [dict get $entry clock]
    if {[string match *% $budget]} {
      set budget [expr {[string trimright $budget %] / 100.0 * [dict get $periods $clock]}]
    }
    set ports [get_ports [dict get $entry ports] -filter "direction == $direction"]
    set shift [dict get $middle $clock]
    if {$direction eq "input"} {
      set_input_delay -clock $clock -max [expr {$shift + $budget}] $ports
      set_input_delay -clock $clock -min $shift $ports
    } else {
      set_output_delay -clock $clock -max [expr {$budget - $shift}] $ports
      set_output_delay -clock $clock -min [expr {-$shift}] $ports
    }
    set slacks {}
    foreach delay {max min} {
      set ends [expr {$direction eq "input" ? [find_timing_paths -from $ports -path_delay $delay -group_path_count 1]
                                             : [find_timing_paths -to $ports -path_delay $delay -group_path_count 1]}]
      set worst {}
      foreach end $ends {
        lappend worst [expr {1e9 * [$end slack]}]
      }
      lappend slacks [expr {[llength $worst] ? [format %.4f [tcl::mathfunc::min {*}$worst]] : "-"}]
    }
    puts $channel "budget $group $direction [format %.3f $budget] [format %.4f $shift] [join $slacks]"
  }
  puts $channel "done"
  close $channel
  exit 0
}

# Damaged copies of the views for the mutant run: a LEF without one pin and
# with another on the wrong layer, and a slow model that asks 0.2 ns more
# setup at one input
if {$step eq "damage"} {
  set kept {}
  set skip 0
  set pin ""
  foreach line [split [read [open $::env(INTEGRATION_LEF)]] "\n"] {
    regexp {^  PIN (\S+)$} $line -> pin
    if {$pin eq "vout_valid"} {
      set line [string map {Metal3 Metal4} $line]
    }
    if {$line eq "  PIN vin_data\[3\]"} {
      set skip 1
    }
    if {!$skip} {
      lappend kept $line
    }
    if {$line eq "  END vin_data\[3\]"} {
      set skip 0
    }
  }
  set channel [open $out/tcon_od.lef w]
  puts -nonewline $channel [join $kept "\n"]
  close $channel

  foreach corner $corners {
    set text [read [open [corner_lib $corner]]]
    if {$corner eq "slow"} {
      set start [string first {pin("vin_data[47]")} $text]
      set setup [string first "timing_type : setup_rising;" $text $start]
      set end [string first "\n      \}" $text $setup]
      set spans [regexp -all -inline -indices -start $setup {values\("([-0-9.]+)"\)} $text]
      set spans [lmap {whole span} $spans {expr {[lindex $span 1] < $end ? $span : [continue]}}]
      if {$start < 0 || $setup < 0 || ![llength $spans]} {
        puts "FAIL cannot find the setup of vin_data\[47\] in [corner_lib $corner]"
        exit 2
      }
      foreach span [lreverse $spans] {
        set value [string range $text {*}$span]
        set text [string replace $text {*}$span [format %.5f [expr {$value + 0.2}]]]
      }
    }
    set channel [open $out/tcon_od_$corner.lib w]
    puts -nonewline $channel $text
    close $channel
  }
  exit 0
}

# Report: compare the block and the model at each corner
proc read_result {file} {
  set result {input {} output {} insertion {} port {} pin {} libport {} supply {} budget {} unread {} done 0}
  if {![file readable $file]} {
    dict lappend result unread "no file $file"
    return $result
  }
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    set words [split [regsub -all {\s+} [string trim $line] " "]]
    switch [lindex $words 0] {
      input {dict set result input [lindex $words 1] [lindex $words 2] [lrange $words 3 4]}
      output {dict set result output [lindex $words 1] - [lrange $words 2 3]}
      insertion {dict set result insertion [lindex $words 1] [lrange $words 2 3]}
      port {dict set result port [lindex $words 1] [lindex $words 2]}
      pin {dict set result pin [lindex $words 1] [lrange $words 2 4]}
      libport {dict set result libport [lindex $words 1] 1}
      supply {dict set result supply [lindex $words 1] [lrange $words 2 end]}
      budget {dict set result budget [lindex $words 1] [lrange $words 2 end]}
      unread {dict lappend result unread [lrange $words 1 end]}
      done {dict set result done 1}
    }
  }
  close $channel
  return $result
}

set failures {}
set lines {}
lappend lines "Integration check of the hand-off views" ""
lappend lines "Views: LEF $::env(INTEGRATION_LEF), Liberty $::env(INTEGRATION_LIB) (@corner@ is slow or fast)."
lappend lines "Block: $::env(INTEGRATION_NETLIST) with $::env(INTEGRATION_SPEF), $::env(INTEGRATION_SDC)."
lappend lines "Tolerance $tolerance ns between a model figure and the block's. No derates, no port drivers, loads of 10 fF (20 fF on AXI outputs)."
lappend lines ""

foreach corner $corners {
  set block [read_result $out/block_$corner.txt]
  set model [read_result $out/model_$corner.txt]
  set unread 0
  foreach {what result} [list block $block model $model] {
    foreach problem [dict get $result unread] {
      lappend failures "$corner $what view unread: $problem"
      incr unread
    }
    if {![dict get $result done]} {
      lappend failures "$corner $what step did not finish (see $out/${what}_$corner.log)"
      incr unread
    }
  }
  if {$unread} {
    continue
  }

  # Ports, sides and layers
  if {$corner eq "slow"} {
    dict for {name direction} [dict get $block port] {
      if {![dict exists $model libport $name]} {
        lappend failures "port $name missing from the Liberty model"
      }
      if {![dict exists $model pin $name]} {
        lappend failures "port $name missing from the abstract LEF"
        continue
      }
      lassign [dict get $model pin $name] pin_direction side layer
      set group [port_group $name $direction]
      if {$group eq ""} {
        lappend failures "port $name in no group of the interface"
        continue
      }
      set wanted [dict get $groups $group side]
      if {$side ne $wanted || $layer ne [dict get $layers $wanted]} {
        lappend failures "port $name on the $side side on $layer, not $wanted on [dict get $layers $wanted]"
      }
      if {$pin_direction ne $direction} {
        lappend failures "port $name is $pin_direction in the LEF, $direction in the netlist"
      }
    }
    dict for {name pin} [dict get $model pin] {
      if {![dict exists $block port $name]} {
        lappend failures "LEF pin $name is no port of the netlist"
      }
    }
    foreach supply {VDD VSS} {
      if {![dict exists $model supply $supply] || [dict get $model supply $supply] ne "TopMetal1"} {
        lappend failures "supply $supply not on TopMetal1 alone in the LEF"
      }
    }
    lappend lines "Ports: [dict size [dict get $block port]] in the netlist, [dict size [dict get $model pin]] signal pins and\
      [dict size [dict get $model supply]] supply pins in the LEF, each on its side and layer." ""
  }

  # Port timing by group: worst figure of the block and of the model, and
  # the largest difference between the two at one port
  set rows {}
  foreach {kind index label} {input 0 "setup at input" input 1 "hold at input" output 0 "clock-to-output, max" output 1 "clock-to-output, min"} {
    set pick [expr {$label eq "clock-to-output, min" ? "min" : "max"}]
    set table {}
    dict for {name entry} [dict get $block $kind] {
      set group [port_group $name $kind]
      dict for {clock figures} $entry {
        set block_value [lindex $figures $index]
        set model_value [expr {[dict exists $model $kind $name $clock] ? [lindex [dict get $model $kind $name $clock] $index] : "-"}]
        if {$block_value eq "-" && $model_value eq "-"} {
          continue
        }
        set key [expr {$clock eq "-" ? $group : "$group $clock"}]
        if {$block_value eq "-" || $model_value eq "-"} {
          lappend failures "$corner $label at $name ($key): block $block_value, model $model_value"
          continue
        }
        set difference [expr {$model_value - $block_value}]
        dict lappend table $key [list $block_value $model_value $difference $name]

        # The model writer keeps only the latest clock-to-output, so its
        # early figure is the late one: listed, not judged
        if {$label ne "clock-to-output, min" && abs($difference) > $tolerance} {
          lappend failures "$corner $label at $name ($key): model [format %.3f $model_value] ns, block [format %.3f $block_value] ns, difference [format %+.3f $difference] ns"
        }
      }
    }
    dict for {key entries} $table {
      set block_worst [tcl::mathfunc::$pick {*}[lmap entry $entries {lindex $entry 0}]]
      set model_worst [tcl::mathfunc::$pick {*}[lmap entry $entries {lindex $entry 1}]]
      set largest [lindex [lsort -real -decreasing -index 0 [lmap entry $entries {list [expr {abs([lindex $entry 2])}] {*}[lrange $entry 2 3]}]] 0]
      lappend rows [format "%-22s %-18s %9.3f %9.3f %+9.3f  %s" $label $key $block_worst $model_worst {*}[lrange $largest 1 2]]
    }
  }
  lappend lines "$corner corner, port timing (ns): worst block and model figure of each group, largest difference at one port"
  lappend lines [format "%-22s %-18s %9s %9s %9s  %s" figure group block model diff port]
  lappend lines {*}$rows ""

  # Clock insertion
  lappend lines "$corner corner, clock insertion at the registers (ns)"
  lappend lines [format "%-8s %14s %14s %9s" clock "block min/max" "model min/max" "diff"]
  foreach clock {pix_clk mem_clk} {
    if {![dict exists $block insertion $clock] || ![dict exists $model insertion $clock]} {
      lappend failures "$corner clock insertion of $clock not found"
      continue
    }
    lassign [dict get $block insertion $clock] block_min block_max
    lassign [dict get $model insertion $clock] model_min model_max
    set difference [expr {max(abs($model_min - $block_min), abs($model_max - $block_max))}]
    lappend lines [format "%-8s %6.3f/%6.3f  %6.3f/%6.3f  %8.3f" $clock $block_min $block_max $model_min $model_max $difference]
    if {$difference > $tolerance} {
      lappend failures "$corner clock insertion of $clock: model $model_min/$model_max ns, block $block_min/$block_max ns"
    }
  }
  lappend lines ""

  # Budgets through the model
  lappend lines "$corner corner, port budgets through the model (ns), from the midpoint of the model's clock insertion"
  lappend lines [format "%-10s %-7s %7s %9s %9s %9s" group kind budget midpoint setup hold]
  dict for {group entry} [dict get $model budget] {
    lassign $entry direction budget shift setup hold
    lappend lines [format "%-10s %-7s %7s %9s %9s %9s" $group $direction $budget $shift $setup $hold]
    foreach {check slack} [list setup $setup hold $hold] {
      if {$slack ne "-" && $slack < 0} {
        lappend failures "$corner budget of $group: $check slack $slack ns through the model"
      }
    }
  }
  lappend lines ""
}

lappend lines "Result: [expr {[llength $failures] ? "FAIL" : "PASS"}]"
foreach failure $failures {
  lappend lines "  $failure"
}
set channel [open $out/report.txt w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
foreach failure $failures {
  puts "FAIL $failure"
}
exit [expr {[llength $failures] ? 1 : 0}]
