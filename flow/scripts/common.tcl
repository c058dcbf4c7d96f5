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

# Rename each net that shares its name with an instance
# The clock tree stage names a new driver and its output net alike, which
# Verilog does not allow in one module, and a SPEF reader then takes the net's
# nodes for the instance's pins (STA-1652 on 26 clock nets of Full pass 2).
proc rename_instance_named_nets {block} {
  set instance_names [dict create]
  foreach inst [$block getInsts] {
    dict set instance_names [$inst getName] 1
  }
  set renamed 0
  foreach net [$block getNets] {
    if {[dict exists $instance_names [$net getName]]} {
      $net rename "[$net getName]_net"
      incr renamed
    }
  }
  return $renamed
}

# Masters of the physical-only cells (fill, taps, decap), which a netlist
# for simulation or hand-off leaves out
proc physical_only_masters {} {
  set masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match *__decap_* [$master getName]]} {
        lappend masters [$master getName]
      }
    }
  }
  return $masters
}
