# Register copy check on a bad database

set source_db $::env(CLONE_TEST_SOURCE)
set test_dir $::env(CLONE_TEST_DIR)
set check_script $::env(PROJECT_DIR)/scripts/check_clones.tcl
set failures 0
file mkdir $test_dir

# Print one expectation and count a miss
proc expect {name ok} {
  if {$ok} {
    puts "test-clones: pass  $name"
  } else {
    incr ::failures
    puts "test-clones: FAIL  $name"
  }
}

# Run the check on a database, returning its exit status and output
proc run_check {database log} {
  set command [list openroad -exit -no_init -threads $::env(NUM_CORES) $::check_script]
  set status [catch {exec env CLONE_CHECK_DB=$database {*}$command > $log 2>@1}]
  set file [open $log]
  set output [read $file]
  close $file
  return [list $status $output]
}

# Find a free enumerated name beside an instance
proc free_name {block beside} {
  set prefix [file dirname [$beside getName]]
  set prefix [expr {$prefix eq "." ? "" : "$prefix/"}]
  set number 900000
  while {[$block findInst "${prefix}_${number}_"] ne "NULL"} {
    incr number
  }
  return "${prefix}_${number}_"
}

# Add a copy of a register with its own output net and the given input nets
proc add_copy {block original nets} {
  set name [free_name $block $original]
  set copy [odb::dbInst_create $block [$original getMaster] $name]
  foreach iterm [$copy getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[dict exists $nets $pin]} {
      $iterm connect [dict get $nets $pin]
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect [odb::dbNet_create $block "${name}_$pin"]
    }
  }
  return $copy
}

# Return the input nets of a register by pin
proc input_nets {instance} {
  set nets [dict create]
  foreach iterm [$instance getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  return $nets
}

# Drive a net from a cell of its own after the data net
proc add_cell {block master_name beside data} {
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] "[free_name $block $beside]_[string map {sky130_fd_sc_hd__ {}} $master_name]"]
  set output [odb::dbNet_create $block "[$cell getName]_out"]
  foreach iterm [$cell getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $data
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  return $output
}

# Pick the first named flip-flop
read_db $source_db
set block [ord::get_db_block]
puts "test-clones: source $source_db"
set flops {}
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  if {[$master findMTerm CLK] ne "NULL" && [$master findMTerm D] ne "NULL" && [$master findMTerm Q] ne "NULL"
      && ![regexp {^_[0-9]+_$} [lindex [split [$instance getName] /] end]]
      && [[$instance findITerm D] getNet] ne "NULL"} {
    lappend flops [list [$instance getName] $instance]
  }
}
if {[llength $flops] == 0} {
  puts "test-clones: FAIL  no named flip-flop in $source_db"
  exit 1
}
set original [lindex [lsort -index 0 $flops] 0 1]
set data [[$original findITerm D] getNet]
puts "test-clones: original [$original getName]"

# Add an exact copy, a copy behind a data buffer and a copy of the inverted data
# Only the last is no copy, because it holds the complement of the original.
set exact [add_copy $block $original [input_nets $original]]
set buffered_data [add_cell $block sky130_fd_sc_hd__buf_1 $original $data]
set buffered [add_copy $block $original [dict replace [input_nets $original] D $buffered_data]]
set inverted_data [add_cell $block sky130_fd_sc_hd__inv_1 $original $data]
set wrong [add_copy $block $original [dict replace [input_nets $original] D $inverted_data]]
puts "test-clones: exact copy [$exact getName], buffered copy [$buffered getName]"
puts "test-clones: wrong copy [$wrong getName], D on [$inverted_data getName]"
set bad_db $test_dir/copies.odb
write_db $bad_db

# Run the check on the altered database
puts "test-clones: running the check on $bad_db"
lassign [run_check $bad_db $test_dir/copies.log] status output
set fail_lines [regexp -all -inline -line {^FAIL: .*$} $output]
expect "exits with an error" [expr {$status != 0}]
expect "ends with clones: FAIL" [regexp -line {^clones: FAIL$} $output]
expect "one FAIL line, for [$wrong getName]" \
  [expr {[llength $fail_lines] == 1 && [string first "FAIL: [$wrong getName] " [lindex $fail_lines 0]] == 0}]
expect "[$exact getName] matched" [expr {[string first "clone: [$exact getName] of [$original getName]" $output] >= 0}]
expect "[$buffered getName] matched" [expr {[string first "clone: [$buffered getName] of [$original getName]" $output] >= 0}]
puts [join $fail_lines \n]

# Run the check on a missing database
set missing_db $test_dir/missing.odb
file delete $missing_db
puts "test-clones: running the check on $missing_db"
lassign [run_check $missing_db $test_dir/missing.log] status output
expect "missing database fails" [expr {$status != 0 && [regexp -line {^clones: FAIL$} $output]}]

if {$failures} {
  puts "test-clones: FAIL ($failures misses)"
  exit 1
}
puts "test-clones: PASS"
