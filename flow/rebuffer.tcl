# repair_timing can string long series of rebuffer cells along one path and
# then fail on it. The mended RTL's placement had one of 17 buf_1 cells in
# the vertical filter (-0.883 ns there, +0.018 ns on release-7's), and its
# clock tree stage series of 16 to 31 (-1.222 ns, release-7: -0.152 ns).
# Series of min_length or more are taken out, and a second repair without
# buffering sizes the paths instead.
proc rebuffer_series {min_length} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]]} {
      continue
    }
    set series [list [$inst getName]]
    set current $inst
    while {1} {
      set next ""
      foreach iterm [[[$current findITerm X] getNet] getITerms] {
        if {[$iterm getInst] ne $current && [string match rebuffer* [[$iterm getInst] getName]]} {
          set next [$iterm getInst]
        }
      }
      if {$next eq ""} {
        break
      }
      lappend series [$next getName]
      set current $next
    }
    if {[llength $series] >= $min_length} {
      lappend names {*}$series
    }
  }
  return $names
}

proc repair_setup {max_utilization} {
  repair_timing -setup -setup_margin 0.05 -max_utilization $max_utilization -repair_tns $::env(FLOW_TNS_PERCENT)
  set names [rebuffer_series 4]
  utl::info FLW 80 "[llength $names] rebuffer cells in series of 4 or more"
  # remove_buffers with no argument would take out every buffer
  if {[llength $names]} {
    remove_buffers {*}$names
    repair_timing -setup -setup_margin 0.05 -skip_buffering -max_utilization $max_utilization \
      -repair_tns $::env(FLOW_TNS_PERCENT)
  }
}
