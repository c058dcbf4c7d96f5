# Shared stage steps

# Read the cell and SRAM timing views of every corner
proc read_corner_libraries {} {
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    set key "[string toupper $corner]_LIB_FILES"
    foreach library $::env($key) {
      read_liberty -corner $corner $library
    }
  }
}

# Find the SRAM instances by their wrapper's name (u_cap_tx0 for u_cap_tx0/u_macro)
proc sram_instances {block} {
  set srams [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    if {![regexp {^([A-Za-z0-9_]+)[./]u_macro$} [$inst getName] - wrapper]} {
      error "macro [$inst getName] is not behind an SRAM wrapper"
    }
    dict set srams $wrapper $inst
  }
  return $srams
}

# Convert microns to database units and back
proc to_dbu {block value} {
  return [expr {round($value * [$block getDbUnitsPerMicron])}]
}
proc to_um {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

# Report setup and hold slack at every corner
proc report_corner_slack {prefix stage} {
  puts "$prefix: $stage"
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    set figures {}
    foreach side {max min} {
      lappend figures [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    }
    puts [format "%s: %-5s setup wns %8.3f tns %10.3f  hold wns %8.3f tns %10.3f" $prefix $corner {*}$figures]
  }
}
