source [file join [file dirname [info script]] common.tcl]

read_views slow
read_db $build/4_place.odb
set block [ord::get_db_block]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]

# Print the first ten problems of each kind and count the rest, so that a
# netlist without any supply connections still gives a readable log.
array set found {}
proc problem {kind text} {
  global found
  if {![info exists found($kind)]} { set found($kind) 0 }
  if {[incr found($kind)] <= 10} { puts "check_placed: $text" }
}

proc microns {value} { format %.3f [expr {$value / double([um 1])}] }

# macros
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]]
set placed {}
foreach inst $macros {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    problem unplaced "macro $name is not placed ([$inst getPlacementStatus])"
    continue
  }
  lappend placed $inst
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    problem outside "macro $name lies outside the core: ([microns [$box xMin]] [microns [$box yMin]]) to\
      ([microns [$box xMax]] [microns [$box yMax]]) um"
  }
  foreach edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    if {$edge % $grid} {
      problem grid "macro $name is off the manufacturing grid of [microns $grid] um, at ([microns [$box xMin]] [microns [$box yMin]]) um"
      break
    }
  }
}

foreach first $placed {
  set a [$first getBBox]
  foreach second [lrange $placed [expr {[lsearch -exact $placed $first] + 1}] end] {
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      problem overlap "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# legal placement
if {[catch {check_placement -verbose} message]} {
  problem placement "check_placement rejects the placement: $message"
}

# supply pins
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$term getNet]
    set pin [[$term getMTerm] getName]
    if {$net eq "NULL"} {
      problem supply "supply pin $pin of [$inst getName] is not connected"
    } elseif {[$net getSigType] ne $type} {
      problem supply "supply pin $pin of [$inst getName] is on [$net getName], a [$net getSigType] net"
    }
  }
}

set total 0
foreach kind [lsort [array names found]] {
  if {$found($kind) > 10} { puts "check_placed: [expr {$found($kind) - 10}] more of kind $kind" }
  incr total $found($kind)
}
if {$total} {
  puts "check_placed: $total problems in $build/4_place.odb"
  exit 1
}
puts "check_placed: [llength $macros] macros legal, placement legal, every supply pin connected"
