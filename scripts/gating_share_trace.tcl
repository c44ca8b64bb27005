# Clock source of a pin, traced back through the tree in the database

proc is_clock_gate {master} {
  return [expr {[string match sg13g2_*lgcp_* [$master getName]] && [$master findMTerm GCLK] ne "NULL"}]
}

proc is_tree_cell {master} {
  set cell [sta::find_liberty_cell [$master getName]]
  if {$cell eq "NULL" || $cell eq ""} {
    return 0
  }
  return [expr {[$cell is_buffer] || [$cell is_inverter]}]
}

# The clock port that a net traces back to, or an empty string. Clock gates
# are passed through on their CLK pin.
proc clock_port {net} {
  set root [clock_root $net]
  lassign $root kind name
  if {$kind eq "port"} {
    return $name
  }
  if {$kind eq "gate"} {
    return [clock_port [[$name findITerm CLK] getNet]]
  }
  return ""
}

# Walks from a net through buffers and inverters to its source, which is one
# of: {port NAME}, {gate INST} for a clock gate's GCLK, or {other TEXT}.
# Results are cached by net, since thousands of sinks share each net, and
# the drivers passed on the way are kept in clock_tree_drivers.
proc clock_root {net} {
  global clock_root_cache clock_tree_drivers
  if {$net eq "NULL" || $net eq ""} {
    return {other unconnected}
  }
  set key [$net getName]
  if {[info exists clock_root_cache($key)]} {
    return $clock_root_cache($key)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [list port [$bterm getName]]
    }
  }
  if {$root eq ""} {
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      }
    }
    if {[llength $drivers] != 1} {
      set root [list other "[llength $drivers] drivers on net $key"]
    } else {
      set driver [lindex $drivers 0]
      set inst [$driver getInst]
      set master [$inst getMaster]
      set pin [[$driver getMTerm] getName]
      if {[is_clock_gate $master] && $pin eq "GCLK"} {
        set root [list gate $inst]
      } elseif {[is_tree_cell $master]} {
        set inputs {}
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            lappend inputs $iterm
          }
        }
        if {[llength $inputs] != 1} {
          set root [list other "[$inst getName] ([$master getName]) has [llength $inputs] inputs"]
        } else {
          set root [clock_root [[lindex $inputs 0] getNet]]
        }
      } else {
        set root [list other "[$inst getName]/$pin ([$master getName])"]
      }
    }
  }
  set clock_root_cache($key) $root
  foreach bterm [$net getBTerms] {
    set clock_tree_drivers([$bterm getName]) 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set clock_tree_drivers([string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]) 1
    }
  }
  return $root
}

# Flops are the sequential standard cells other than the clock gates
proc flop_insts {block} {
  set flops {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![is_clock_gate $master]} {
      lappend flops $inst
    }
  }
  return $flops
}

# Clock pin of a sequential instance: its only CLOCK terminal
proc clock_iterm {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lappend found $iterm
    }
  }
  if {[llength $found] != 1} {
    return ""
  }
  return [lindex $found 0]
}

# Parent hierarchy of an instance, with generate indices folded
proc hierarchy_prefix {name} {
  set name [string map {\\ ""} $name]
  set dot [string last . $name]
  if {$dot < 0} {
    return (top)
  }
  regsub -all {\[[0-9]+\]} [string range $name 0 [expr {$dot - 1}]] {[*]} prefix
  return $prefix
}
