# Extraction at sign-off's RC corners. Sign-off times the slow corner with
# the maximum RC of the kit flow's rules and the fast one with the minimum,
# each about 11% from nominal (the timing part of the sign-off command's
# help): one nominal extraction, scaled for each corner, one SPEF a corner.
#
# Sourced by the ECO stage for its last measurement. Run on its own
# (EXTRACT_DB and EXTRACT_NAME set) for the routed database that the ECO
# stage then reads: the extraction reorders each net's wire in the
# database, and a detailed route after it in the same session stops on the
# reordered wires (DRT-1010, non-orthogonal wire, on release-3's first ECO
# start), so the ECO stage takes its parasitics from this session's SPEFs.
set rc_scale {slow 1.11 fast 0.89}
proc extract {name} {
  global build platform rc_scale
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set applied 1.0
  foreach {corner scale} $rc_scale {
    set factor [expr {$scale / $applied}]
    adjust_rc -res_factor $factor -cc_factor $factor -gndc_factor $factor
    set applied $scale
    write_spef $build/${name}_$corner.spef
  }
  foreach {corner scale} $rc_scale {
    read_spef -corner $corner $build/${name}_$corner.spef
  }
}

if {[info exists ::env(EXTRACT_DB)]} {
  source flow/setup.tcl
  read_db $build/$::env(EXTRACT_DB)
  define_process_corner -ext_model_index 0 typical
  extract $::env(EXTRACT_NAME)
  utl::info FLW 46 "Extracted $::env(EXTRACT_DB) to $build/$::env(EXTRACT_NAME)_slow.spef and _fast.spef"
}
