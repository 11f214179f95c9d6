source [file join [file dirname [info script]] ../../../flow/common.tcl]

read_views slow
read_db $build/4_place.odb
set block [ord::get_db_block]
set core [$block getCoreArea]

proc move {name x y} {
  set inst [$::block findInst $name]
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  puts "damage: $name moved to ($x, $y)"
}

# lower histogram macro 20 um west of the core edge
set low [$block findInst u_hist.u_hist_low.u_macro]
move u_hist.u_hist_low.u_macro [expr {[$core xMin] - [um 20]}] [lindex [$low getLocation] 1]

# upper histogram macro unplaced
[$block findInst u_hist.u_hist_high.u_macro] setPlacementStatus UNPLACED
puts "damage: u_hist.u_hist_high.u_macro unplaced"

# even code macro half over the odd one, which is nudged off the grid
set odd [$block findInst u_code_fetch.u_code_odd.u_macro]
lassign [$odd getLocation] x y
set height [[$odd getBBox] dy]
move u_code_fetch.u_code_even.u_macro $x [expr {$y + $height / 10 * 5}]
move u_code_fetch.u_code_odd.u_macro [expr {$x - 1}] $y

# first register by name half a site aside, and its power pin cut
set flop [lindex [lsort [lmap inst [$block getInsts] {
  if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} continue; $inst getName }]] 0]
lassign [[$block findInst $flop] getLocation] x y
move $flop [expr {$x + [um 0.24]}] $y
foreach term [[$block findInst $flop] getITerms] {
  if {[[$term getMTerm] getSigType] eq "POWER"} {
    puts "damage: supply pin [[$term getMTerm] getName] of $flop cut from [[$term getNet] getName]"
    $term disconnect
  }
}

write_db $build/4_place.odb
