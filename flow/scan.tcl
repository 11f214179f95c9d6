proc scan_enable_net {block} {
  set port [$block findBTerm scan_en]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_en]
    $port connect $net
  }
  return $net
}

# every flop becomes a scan flop of the same name and connections
proc swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_master [$db findMaster sg13g2_sdfrbp_1]
  set enable [scan_enable_net $block]
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match sg13g2_dfrbp* [$master getName]]} continue
    set name [$inst getName]
    set nets {}
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL"} { dict set nets [[$term getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $enable
    incr count
  }
  puts "scan: $count flops swapped to [$scan_master getName]"
}

# the clock that reaches a flop, by the timer's clocks at its clock pin
proc flop_domain {inst} {
  set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"]
  set clocks [lsort [lmap clock [get_property $pin clocks] { get_name $clock }]]
  if {[llength $clocks] == 1} { return [lindex $clocks 0] }
  return [join $clocks ,]
}

proc q_net {block inst} {
  set term [$inst findITerm Q]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $term connect $net
  }
  return $net
}

# hand a tied-off scan output over to the last flop of its chain
proc drive_scan_out {block index flop} {
  set port [$block findBTerm "scan_out\[$index\]"]
  set old [$port getNet]
  if {$old ne "NULL"} {
    $port disconnect
    set drivers [lmap term [$old getITerms] { if {![$term isOutputSignal]} continue; set term }]
    if {[llength [$old getITerms]] == [llength $drivers] && [llength [$old getBTerms]] == 0} {
      foreach term $drivers { odb::dbInst_destroy [$term getInst] }
      odb::dbNet_destroy $old
    }
  }
  $port connect [q_net $block $flop]
}

# rows of flops in a boustrophedon by location
proc scan_order {insts} {
  set strip [um 60]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $strip}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key [$inst getName] $inst]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 3 }
}

# the flops with the last one that may end a run moved to the end: no
# synchronizer's first stage, and none of the barred registers; empty if
# none may
proc end_on_allowed {flops first_stage_pattern barred} {
  set last [llength $flops]
  while {$last > 0} {
    set name [[lindex $flops $last-1] getName]
    if {![string match $first_stage_pattern [string map {\\ {}} $name]] && ![dict exists $barred $name]} break
    incr last -1
  }
  if {$last == 0} { return {} }
  concat [lreplace $flops $last-1 $last-1] [list [lindex $flops $last-1]]
}

# chains by clock domain and location, each at most max_length long,
# with a lockup latch where a chain passes from one tree to the next
proc stitch_scan_chains {plan first_chain max_length first_stage_pattern} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set flops [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_sdfrbp_1"} continue; set inst }]
  set by_domain {}
  foreach inst $flops { dict lappend by_domain [flop_domain $inst] $inst }
  dict for {domain insts} $by_domain { puts "scan: domain $domain, [llength $insts] flops" }

  set unknown [unknown_registers $block]
  puts "scan: [dict size $unknown] registers and macros may hold unknown data after reset"
  set chain $first_chain
  set taken {}
  set report {}
  foreach {patterns count} $plan {
    set members {}
    set domains {}
    foreach pattern $patterns {
      dict for {domain insts} $by_domain {
        if {$domain in $taken || ![string match $pattern $domain]} continue
        lappend taken $domain
        lappend domains $domain
        # a tree's run of flops ends on a lockup latch where the chain goes
        # on into the next tree, and no synchronizer's first stage may feed one
        set ordered [scan_order $insts]
        set moved [end_on_allowed $ordered $first_stage_pattern {}]
        if {[llength $moved]} { set ordered $moved }
        lappend members {*}$ordered
      }
    }
    set total [llength $members]
    if {$total == 0} { error "scan: no flops for chains of $patterns" }
    set length [expr {($total + $count - 1) / $count}]
    # stitched all the same, so that the layout goes on; the floorplan check fails it
    if {$length > $max_length} { puts "scan: WARNING $total flops of $patterns need chains of $length, over $max_length" }
    for {set index 0} {$index < $count} {incr index} {
      set part [lrange $members [expr {$index * $length}] [expr {($index + 1) * $length - 1}]]
      if {![llength $part]} continue
      # no chain may end on a synchronizer's first stage, and each ends on a
      # register whose data are known after reset (unknown_registers), so
      # that scan_out is known after reset
      set part [end_on_allowed $part $first_stage_pattern $unknown]
      if {![llength $part]} { error "scan: chain $chain has no register that may end it" }
      set lockups [connect_chain $db $block $chain $part]
      lappend report [list $chain [llength $part] $lockups [flop_domain [lindex $part end]] [[lindex $part end] getName]]
      incr chain
    }
  }
  dict for {domain insts} $by_domain {
    if {$domain ni $taken} { error "scan: domain $domain is in no chain" }
  }
  return $report
}

# a register without a reset has its reset pin tied high
proc has_reset {inst} {
  set net [[$inst findITerm RESET_B] getNet]
  if {$net eq "NULL"} { return 0 }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tiehi* [[[$iterm getInst] getMaster] getName]]} { return 0 }
  }
  return 1
}

# Registers that may hold unknown data after reset: those without a reset,
# and every register that loads each cycle, through logic alone, from a
# macro's output or from another such register. The search's partial sums
# load each cycle from a register that loads the summed-histogram memory's
# output, and a chain that ended on one (R29) left its scan_out
# unknown in the four-state reset simulation. A register whose own output
# reaches its data input (an enable, a counter) counts as holding its reset
# value until logic changes it, and stops the walk: walked through, nearly
# every register of the partition counted, one chain's all. The four-state
# reset simulation of the routed netlists (make xprop-sim) checks the
# chain ends that this leaves.
proc unknown_registers {block} {
  set sources {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ([is_register $master] && ([$inst findITerm RESET_B] eq "NULL" || ![has_reset $inst]))} {
      lappend sources $inst
    }
  }
  set unknown {}
  set seen {}
  set todo {}
  foreach inst $sources {
    dict set unknown [$inst getName] 1
    foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { lappend todo [$iterm getNet] } }
  }
  while {[llength $todo]} {
    set net [lindex $todo end]
    set todo [lrange $todo 0 end-1]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [string match *lgcp* [$master getName]]} continue
      if {[is_register $master]} {
        if {[[$iterm getMTerm] getName] ne "D" || [dict exists $unknown [$inst getName]] || [holds_value $inst]} continue
        dict set unknown [$inst getName] 1
      }
      foreach output [$inst getITerms] { if {[$output isOutputSignal]} { lappend todo [$output getNet] } }
    }
  }
  return $unknown
}

# whether a register's own output reaches its data input through logic
proc holds_value {inst} {
  set own {}
  foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { dict set own [$iterm getNet] 1 } }
  set todo [list [[$inst findITerm D] getNet]]
  set seen {}
  while {[llength $todo]} {
    set net [lindex $todo end]
    set todo [lrange $todo 0 end-1]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    if {[dict exists $own $net]} { return 1 }
    dict set seen $net 1
    if {[dict size $seen] > 2000} { return 0 }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      set master [$driver getMaster]
      if {[$master isBlock] || [is_register $master]} continue
      foreach input [$driver getITerms] { if {[$input isInputSignal]} { lappend todo [$input getNet] } }
    }
  }
  return 0
}

proc is_register {master} {
  foreach pattern {sg13g2_sdf* sg13g2_df* sg13g2_dlh* sg13g2_dll*} {
    if {[string match $pattern [$master getName]]} { return 1 }
  }
  return 0
}

proc connect_chain {db block chain part} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $net
  }
  set lockups 0
  set previous ""
  foreach inst $part {
    if {$previous ne "" && [flop_domain $previous] ne [flop_domain $inst]} {
      set net [insert_lockup $db $block $previous $net]
      incr lockups
    }
    [$inst findITerm SCD] connect $net
    set net [q_net $block $inst]
    set previous $inst
  }
  drive_scan_out $block $chain [lindex $part end]
  return $lockups
}

# a latch open while the launching clock is low holds the last bit of a
# tree over the next tree's edge
proc insert_lockup {db block flop net} {
  set name "[$flop getName]_lockup"
  set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] $name]
  [$latch findITerm D] connect $net
  [$latch findITerm GATE_N] connect [[$flop findITerm CLK] getNet]
  set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] "${name}_tie"]
  set high [odb::dbNet_create $block "${name}_high"]
  [$tie findITerm L_HI] connect $high
  [$latch findITerm RESET_B] connect $high
  set out [odb::dbNet_create $block "${name}_q"]
  [$latch findITerm Q] connect $out
  lassign [$flop getLocation] x y
  $latch setLocation $x $y
  $tie setLocation $x $y
  $latch setPlacementStatus PLACED
  $tie setPlacementStatus PLACED
  return $out
}
