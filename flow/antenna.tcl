# antenna ECO steps of the final stage
# {net pin} pairs that an antenna report marks VIOLATED, pin as INST/PIN; a
# report without its closing count, or one that can't be read, stops the run
proc antenna_flagged_pins {report} {
  set handle [open $report]
  set text [read $handle]
  close $handle
  set found {}
  set net ""
  set pin ""
  foreach line [split $text "\n"] {
    if {[regexp {^Net: (\S+)} $line -> net]} { set pin ""; continue }
    if {[regexp {^\s+Pin: +(\S+)} $line -> pin]} continue
    if {[string match "*VIOLATED*" $line]} {
      if {$net eq "" || $pin eq ""} { error "antenna_flagged_pins: a violation with no net or pin in $report" }
      if {[list $net $pin] ni $found} { lappend found [list $net $pin] }
    }
  }
  return $found
}

# a diode of the given cell beside each INST/PIN, just outside the instance
# edge that holds the pin; detailed placement makes it legal
proc add_pin_diodes {pins cell prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL" || $master eq ""} { error "add_pin_diodes: no cell $cell" }
  set offset [expr {2 * [$block getDefUnits]}]
  set count 0
  foreach entry $pins {
    lassign $entry net_name full
    set split [string last / $full]
    set inst [$block findInst [string range $full 0 $split-1]]
    if {$inst eq "NULL" || $inst eq ""} { error "add_pin_diodes: no instance for $full" }
    set term [$inst findITerm [string range $full $split+1 end]]
    if {$term eq "NULL" || $term eq ""} { error "add_pin_diodes: no pin $full" }
    set net [$term getNet]
    if {$net eq "NULL" || [$net getName] ne $net_name} { error "add_pin_diodes: $full is not on net $net_name" }
    set pin [$term getBBox]
    set body [$inst getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    # the nearest edge of the instance
    set gaps [list [expr {$y - [$body yMin]}] s [expr {[$body yMax] - $y}] n \
      [expr {$x - [$body xMin]}] w [expr {[$body xMax] - $x}] e]
    set edge [lindex [lsort -integer -stride 2 -index 0 $gaps] 1]
    switch $edge {
      s { set y [expr {[$body yMin] - $offset - [$master getHeight]}] }
      n { set y [expr {[$body yMax] + $offset}] }
      w { set x [expr {[$body xMin] - $offset - [$master getWidth]}] }
      e { set x [expr {[$body xMax] + $offset}] }
    }
    set diode [odb::dbInst_create $block $master "${prefix}_$count"]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr count
  }
  global_connect
  return $count
}
