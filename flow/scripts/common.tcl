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
