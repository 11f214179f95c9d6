source [file join [file dirname [info script]] common.tcl]
source $flow_dir/eco_common.tcl

read_views slow
read_db $build/eco_1_patch.odb
set block [ord::get_db_block]

# Filler and metal fill go, to be laid again by the final stage: the new
# cells need the sites, and the rerouted nets the tracks.
remove_fillers
set fills 0
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
  incr fills
}
puts "eco_place: $fills metal fill shapes removed"

hold_start_cells
detailed_placement
check_placement -verbose

# displacement of the new cells from their places beside their fan-in
set patch [open $build/patch.txt]
set total 0.0
set count 0
while {[gets $patch line] >= 0} {
  set words [split $line " "]
  if {[lindex $words 0] ne "cell"} continue
  lassign $words - name master x y
  set inst [find_instance $block $name]
  lassign [$inst getLocation] now_x now_y
  set distance [expr {(abs($now_x - $x) + abs($now_y - $y)) / double([$block getDefUnits])}]
  set total [expr {$total + $distance}]
  incr count
  if {$distance > 20} { puts [format "eco_place: %s placed %.1f um from its fan-in" $name $distance] }
}
close $patch
if {$count} { puts [format "eco_place: %d new cells, %.1f um from their fan-in on average" $count [expr {$total / $count}]] }

if {[release_start_cells]} { error "eco_place: start cells moved" }
save_stage eco_2_place
