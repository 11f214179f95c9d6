# steps that the ECO's stages share; common.tcl comes first
set start $::env(START_DIR)

proc find_instance {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
  return $inst
}

# the start's cells: name, placement status, x, y and orientation
proc write_start_cells {path} {
  set out [open $path w]
  foreach inst [[ord::get_db_block] getInsts] {
    lassign [$inst getLocation] x y
    puts $out [list [$inst getName] [$inst getPlacementStatus] $x $y [$inst getOrient]]
  }
  close $out
}

proc read_start_cells {} {
  set cells {}
  set handle [open $::build/start_cells.txt]
  while {[gets $handle line] >= 0} {
    dict set cells [lindex $line 0] [lrange $line 1 end]
  }
  close $handle
  return $cells
}

# Every start cell is held while placement and repair run, so that only new
# cells move or change, and gets its own status back before the stage saves.
proc hold_start_cells {} {
  set block [ord::get_db_block]
  set ::start_cells [read_start_cells]
  set held 0
  dict for {name place} $::start_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    incr held
  }
  puts "eco: $held start cells held"
}

# Returns the count of start cells that moved; none may.
proc release_start_cells {} {
  set block [ord::get_db_block]
  set moved 0
  dict for {name place} $::start_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    lassign $place status x y orient
    $inst setDoNotTouch 0
    $inst setPlacementStatus $status
    lassign [$inst getLocation] now_x now_y
    if {$now_x != $x || $now_y != $y || [$inst getOrient] ne $orient} {
      if {[incr moved] <= 10} { puts "eco: start cell $name moved from $x $y $orient to $now_x $now_y [$inst getOrient]" }
    }
  }
  puts "eco: $moved start cells moved"
  return $moved
}

# nets whose pins changed since the start, which are routed again
proc read_net_list {path} {
  set names {}
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    if {$line ne ""} { lappend names $line }
  }
  close $handle
  return $names
}

proc write_net_list {path names} {
  set block [ord::get_db_block]
  set out [open $path w]
  foreach name [lsort -unique $names] {
    if {[$block findNet $name] ne "NULL"} { puts $out $name }
  }
  close $out
}

proc destroy_wires {names} {
  set block [ord::get_db_block]
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# The start's guides, less those of nets that the patch removed, which the
# reader refuses.
proc read_start_guides {} {
  set block [ord::get_db_block]
  set source [open $::start/5_grt.guide]
  set out [open $::build/start.guide w]
  set keep 0
  while {[gets $source line] >= 0} {
    if {$line ne "(" && $line ne ")" && [llength [split $line " "]] == 1} {
      set keep [expr {[$block findNet $line] ne "NULL"}]
    }
    if {$keep} { puts $out $line }
  }
  close $source
  close $out
  read_guides $::build/start.guide
}
