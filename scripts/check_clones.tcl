# Register copy check

set failures 0
set database [expr {[info exists ::env(CLONE_CHECK_DB)] ? $::env(CLONE_CHECK_DB) : "build/wompoo_dpd/6_final.odb"}]
puts "clones: database $database"

# Print a failure and count it
proc fail {message} {
  incr ::failures
  puts "FAIL: $message"
}

# Stop with the summary line
proc finish {copies} {
  if {$::failures} {
    puts "clones: FAIL"
    exit 1
  }
  puts "clones: PASS ($copies copies)"
  exit 0
}

# Check the inputs
set corner [expr {[info exists ::env(CORNERS)] ? [lindex $::env(CORNERS) 0] : ""}]
set library_key "[string toupper $corner]_LIB_FILES"
if {$corner eq "" || ![info exists ::env($library_key)]} {
  fail "no libraries for corner '$corner'"
  finish 0
}
foreach file [concat $database $::env($library_key)] {
  if {![file readable $file]} {
    fail "missing file $file"
  }
}
if {$failures} {
  finish 0
}

# Load one corner, which is enough to find buffers and tie cells
source $::env(PROJECT_DIR)/flow/scripts/common.tcl
set ::env(CORNERS) $corner
read_corner_libraries
read_db $database
set block [ord::get_db_block]

# Return the Liberty cell of a master, or an empty string
proc liberty_cell {master} {
  set cell [sta::find_liberty_cell [$master getName]]
  return [expr {$cell eq "NULL" ? "" : $cell}]
}

# Name the source of a net, looking through buffers and tie cells
# Repair can buffer the data or clock of one register and not of its copy,
# so two pins count as the same net when they reach the same source.
proc net_source {net} {
  global sources
  set start $net
  if {[dict exists $sources $start]} {
    return [dict get $sources $start]
  }
  set source ""
  set steps 0
  while {$source eq ""} {
    if {[incr steps] > 1000} {
      set source "buffer loop at [$net getName]"
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      set source "net [$net getName]"
      break
    }
    set instance [$driver getInst]
    set cell [liberty_cell [$instance getMaster]]
    if {$cell eq ""} {
      set source "net [$net getName]"
      break
    }
    set port [$cell find_liberty_port [[$driver getMTerm] getName]]
    set function [expr {$port eq "NULL" ? "" : [$port function]}]
    if {$function in {0 1}} {
      set source "constant $function"
    } elseif {[$cell is_buffer]} {
      set input ""
      foreach iterm [$instance getITerms] {
        if {[$iterm isInputSignal]} {
          set input [$iterm getNet]
        }
      }
      if {$input eq "" || $input eq "NULL"} {
        set source "unconnected input of [$instance getName]"
      } else {
        set net $input
      }
    } else {
      set source "net [$net getName]"
    }
  }
  dict set sources $start $source
  return $source
}
set sources [dict create]

# Describe a register by its cell type and the sources of its functional inputs
# The drive strength is dropped from the master name. The scan inputs differ
# with the chain position and are left out.
proc register_key {instance} {
  set master [$instance getMaster]
  regsub {_[0-9]+$} [$master getName] "" key
  foreach iterm [lsort -command compare_pins [$instance getITerms]] {
    set pin [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || $pin in {SCD SCE}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    lappend key "$pin=[net_source $net]"
  }
  return $key
}
proc compare_pins {a b} {
  return [string compare [[$a getMTerm] getName] [[$b getMTerm] getName]]
}

# Find the flip-flops and latches by their pins
# A register master has a clock or gate input and a Q or Q_N output; the
# integrated clock gates drive GCLK and are not counted.
set registers {}
foreach instance [$block getInsts] {
  set pins {}
  foreach mterm [[$instance getMaster] getMTerms] {
    lappend pins [$mterm getName]
  }
  set clocked [expr {[llength [lsearch -all -inline -regexp $pins {^(CLK|CLK_N|GATE|GATE_N)$}]] > 0}]
  set stored [expr {[llength [lsearch -all -inline -regexp $pins {^(Q|Q_N)$}]] > 0}]
  if {$clocked && $stored} {
    lappend registers $instance
  }
}
if {[llength $registers] == 0} {
  fail "no flip-flops or latches in $database"
  finish 0
}

# Split them by name
# Yosys gives a cell that it makes itself an enumerated name (_9174_), and
# every register inferred from the RTL keeps its signal's name. An instance is
# a copy when the last part of its name is _<number>_ or starts with $.
set copies [dict create]
set named [dict create]
foreach instance $registers {
  set leaf [lindex [split [$instance getName] /] end]
  if {[regexp {^_[0-9]+_$} $leaf] || [string index $leaf 0] eq "\$"} {
    dict set copies [$instance getName] $instance
  } else {
    dict lappend named [register_key $instance] [$instance getName]
  }
}
puts "clones: [llength $registers] registers, [dict size $copies] without an RTL name"

# Match every copy with a named register
foreach name [lsort [dict keys $copies]] {
  set instance [dict get $copies $name]
  set key [register_key $instance]
  if {$key eq ""} {
    fail "[$instance getName] has an unconnected input"
  } elseif {[dict exists $named $key]} {
    set originals [lsort [dict get $named $key]]
    set others [expr {[llength $originals] > 1 ? " (and [expr {[llength $originals] - 1}] more)" : ""}]
    puts "clone: [$instance getName] of [lindex $originals 0]$others"
  } else {
    fail "[$instance getName] copies no named register ([join $key {, }])"
  }
}

finish [dict size $copies]
