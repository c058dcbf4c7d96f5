# SRAM placement

source $::env(PROJECT_DIR)/flow/scripts/common.tcl
source $::env(PROJECT_DIR)/flow/scripts/slots.tcl
read_db $::env(INPUT_DB)
set block [ord::get_db_block]

# Read the die and the SRAM size
set die [$block getDieArea]
set die_width [to_um $block [$die dx]]
set die_height [to_um $block [$die dy]]
set srams [sram_instances $block]
set master [[lindex [dict values $srams] 0] getMaster]
set sram_width [to_um $block [$master getWidth]]
set sram_height [to_um $block [$master getHeight]]

# Place each SRAM in its slot
set slots [sram_slots $die_width $die_height $sram_width $sram_height]
if {[lsort [dict keys $slots]] ne [lsort [dict keys $srams]]} {
  error "macros: SRAMs [lsort [dict keys $srams]] do not match the slots [lsort [dict keys $slots]]"
}
set boxes [dict create]
dict for {name slot} $slots {
  lassign $slot x y orient
  set inst [dict get $srams $name]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  dict set boxes $name [list [to_um $block [$box xMin]] [to_um $block [$box yMin]] \
    [to_um $block [$box xMax]] [to_um $block [$box yMax]]]
  puts [format "macros: %-10s %-8s at %8.2f %8.2f, top edge %8.2f" $name $orient \
    [to_um $block [$box xMin]] [to_um $block [$box yMin]] [to_um $block [$box yMax]]]
}

# Cut the rows around the SRAMs and out of the keep-out channels
# Pieces shorter than a tap pitch are dropped, since they could hold no tap.
set site [[lindex [$block getRows] 0] getSite]
set site_width [to_um $block [$site getWidth]]
set row_height [to_um $block [$site getHeight]]
set pockets [port_pockets $block $boxes $die_width $row_height]
set bands [write_face_bands $block $boxes $row_height]
set keepouts [row_keepouts $die_width $die_height $boxes [concat $pockets $bands]]
set keepouts [concat $keepouts [band_offsets $block $boxes $bands $row_height]]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set name [$row getName]
  set orient [$row getOrient]
  set origin_x [$box xMin]
  set origin_y [$box yMin]
  set pieces [row_pieces [to_um $block $origin_x] [to_um $block [$box xMax]] \
    [to_um $block $origin_y] [to_um $block [$box yMax]] $keepouts $site_width $::env(ROW_MIN_WIDTH)]
  odb::dbRow_destroy $row
  set index 0
  foreach piece $pieces {
    lassign $piece x0 x1
    set sites [expr {round(($x1 - $x0) / $site_width)}]
    odb::dbRow_create $block "${name}_$index" $site [to_dbu $block $x0] $origin_y $orient HORIZONTAL $sites [$site getWidth]
    set row_area [expr {$row_area + $sites * $site_width * $row_height}]
    incr index
  }
}
puts [format "macros: %d rows, row area %.0f um2" [llength [$block getRows]] $row_area]

# Block the keep-outs for placement too, since global placement reads no rows
foreach box [lrange $keepouts 1 end] {
  odb::dbBlockage_create $block {*}[lmap value $box {to_dbu $block $value}]
}

# Hold the port pockets empty until the input buffers are placed in them
# The blockage is soft, since legalization counts a tap under a hard one as
# off its row (DPL-0004).
foreach pocket $pockets {
  set blockage [odb::dbBlockage_create $block {*}[lmap value $pocket {to_dbu $block $value}]]
  $blockage setSoft
  puts [format "macros: port pocket %.2f %.2f %.2f %.2f" {*}$pocket]
}

# Hold the write-face bands free of placed logic
# Their rows are for the buffers in front of the write-face pins, which the
# global route stage puts there; legalization reads no soft blockage.
foreach band $bands {
  set blockage [odb::dbBlockage_create $block {*}[lmap value $band {to_dbu $block $value}]]
  $blockage setSoft
  puts [format "macros: write-face band %.2f %.2f %.2f %.2f" {*}$band]
}

write_db $::env(OUTPUT_DB)
