source [file join [file dirname [info script]] common.tcl]
source $flow_dir/eco_common.tcl

read_views slow
read_db $start/6_final.odb
set block [ord::get_db_block]
set db [ord::get_db]
write_start_cells $build/start_cells.txt

proc patch_net {block target} {
  set split [string first : $target]
  set kind [string range $target 0 $split-1]
  set name [string range $target $split+1 end]
  switch $kind {
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
    }
    pin {
      set cut [string last / $name]
      set inst [find_instance $block [string range $name 0 $cut-1]]
      if {$inst eq "NULL"} { error "eco_patch: no instance for $name" }
      set net [[$inst findITerm [string range $name $cut+1 end]] getNet]
    }
    port {
      set net [[$block findBTerm $name] getNet]
    }
    default { error "eco_patch: cannot read $target" }
  }
  if {$net eq "NULL" || $net eq ""} { error "eco_patch: no net for $target" }
  return $net
}

# the patch, line by line
set touched {}
set removed {}
set added {}
set handle [open $build/patch.txt]
while {[gets $handle line] >= 0} {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set words [split $line " "]
  switch [lindex $words 0] {
    cell {
      lassign $words - name master x y
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      if {$inst eq "NULL"} { error "eco_patch: cannot add $name ($master)" }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend added $name $master
    }
    connect {
      lassign $words - name pin target
      set inst [find_instance $block $name]
      if {$inst eq "NULL"} { error "eco_patch: no instance $name" }
      set term [$inst findITerm $pin]
      if {$term eq "NULL"} { error "eco_patch: no pin $name/$pin" }
      set old [$term getNet]
      if {$old ne "NULL"} {
        lappend touched [$old getName]
        $term disconnect
      }
      set net [patch_net $block $target]
      $term connect $net
      lappend touched [$net getName]
    }
    drive {
      lassign $words - port target
      set term [$block findBTerm $port]
      set old [$term getNet]
      lappend touched [$old getName]
      $term disconnect
      set net [patch_net $block $target]
      $term connect $net
      lappend touched [$net getName]
    }
    remove {
      set name [lindex $words 1]
      set inst [find_instance $block $name]
      if {$inst eq "NULL"} { error "eco_patch: no instance $name to remove" }
      foreach term [$inst getITerms] {
        if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "SIGNAL"} { lappend touched [[$term getNet] getName] }
      }
      lappend removed [$inst getName] [[$inst getMaster] getName]
      odb::dbInst_destroy $inst
    }
    default { error "eco_patch: cannot read '$line'" }
  }
}
close $handle

# supply pins of the new cells
global_connect

# Nets left without pins go. One with loads and no driver means a wrong
# patch; one with a driver and no loads is dead logic that the patch missed.
set floating 0
set unused 0
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set drivers 0
  set loads 0
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { incr drivers } elseif {[$term isInputSignal]} { incr loads }
  }
  foreach term [$net getBTerms] {
    if {[$term getIoType] eq "INPUT"} { incr drivers } else { incr loads }
  }
  if {$drivers == 0 && $loads == 0} {
    odb::dbNet_destroy $net
  } elseif {$drivers == 0} {
    puts "eco_patch: net $name has loads and no driver"
    incr floating
  } elseif {$loads == 0} {
    puts "eco_patch: net $name has a driver and no loads"
    incr unused
  }
}
if {$floating} { error "eco_patch: $floating nets without a driver" }

write_net_list $build/eco_1_patch.nets.txt $touched
set out [open $build/eco_1_patch.cells.txt w]
foreach {name master} $added { puts $out "added $name $master" }
foreach {name master} $removed { puts $out "removed $name $master" }
close $out
puts "eco_patch: [expr {[llength $added] / 2}] cells added, [expr {[llength $removed] / 2}] removed,\
  [llength [read_net_list $build/eco_1_patch.nets.txt]] nets with other pins, $unused nets without loads"

save_stage eco_1_patch
