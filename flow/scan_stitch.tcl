source [file join [file dirname [info script]] common.tcl]

# chains follow the flops' places after the first global placement
load_stage 3_2_spare_cells
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set scan_members {}
set scan_enable_nets {}
source [stage_file 2_2_scan_groups tcl]
source [stage_file 3_2_spare_cells_scan tcl]

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# takes the constant driver off a scan output port
proc free_port_net {port} {
  set net [[$::block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      error "scan output $port already has a load"
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_buf* $master] && ![string match sg13g2_tie* $master]} {
      error "scan output $port is driven by $master"
    }
    odb::dbInst_destroy $inst
  }
  return $net
}

# serpentine over strips of rows, so each step of a chain is short
proc serpentine {insts strip} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {int($y / $strip)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

set test_port [$block findBTerm $scan_out_enable]
set test_net [$test_port getNet]
if {$test_net eq "NULL"} {
  set test_net [odb::dbNet_create $block $scan_out_enable]
  $test_port connect $test_net
}

# a register's cell is named after it, with the cell kind behind a dollar sign
proc register_output {name} {
  foreach inst [$::block getInsts] {
    if {[string first "$name\$" [string map {\\ {}} [$inst getName]]] == 0} {
      return [[$inst findITerm Q] getNet]
    }
  }
  error "no register $name"
}

# The net that opens a group's scan outputs: the enable port alone, or where the level names the
# groups' scan-enable copies, the port or the group's copy, through one gate for the group.
set open_nets {}
proc open_net {group x y} {
  if {![info exists ::scan_out_copies]} {
    return $::test_net
  }
  if {[dict exists $::open_nets $group]} {
    return [dict get $::open_nets $group]
  }
  set slot [dict get $::shift_slots $group]
  set copy [register_output [dict get $::scan_out_copies $group]]
  set gate [odb::dbInst_create $::block [$::db findMaster $::scan_out_open_cell] "scan_out_open_$slot"]
  set net [odb::dbNet_create $::block "scan_out_enable_$slot"]
  [$gate findITerm A] connect $::test_net
  [$gate findITerm B] connect $copy
  [$gate findITerm X] connect $net
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  dict set ::open_nets $group $net
  return $net
}

set chain_heads {}
set chain_lines {}
set strip [expr {round($scan_strip_height * $units)}]

foreach {group spec} $scan_groups {
  set chains [dict get $spec chains]
  set insts {}
  foreach name [dict get $scan_members $group] {
    lappend insts [$block findInst $name]
  }
  set ordered [serpentine $insts $strip]

  # Registers that the level names as a chain head lead the group's first chain, in the order
  # named, so a load fills them from scan_in first; the rest keep their serpentine order.
  if {[info exists chain_head] && [dict exists $chain_head $group]} {
    set head {}
    foreach name [dict get $chain_head $group] {
      set found {}
      foreach inst $ordered {
        set plain [string map {\\ {}} [$inst getName]]
        if {[string first "$name\$" $plain] == 0 || [string first "$name\[" $plain] == 0} {
          lappend found $inst
        }
      }
      if {$found eq ""} {
        error "chain head register $name is no scan member of group $group"
      }
      lappend head {*}$found
    }
    set rest {}
    foreach inst $ordered {
      if {$inst ni $head} {
        lappend rest $inst
      }
    }
    set ordered [concat $head $rest]
    puts "group $group: [llength $head] head registers lead chain [lindex $chains 0]"
  }
  set count [llength $ordered]
  set enable [$block findNet [dict get $scan_enable_nets $group]]
  set per_chain [expr {($count + [llength $chains] - 1) / [llength $chains]}]

  for {set index 0} {$index < [llength $chains]} {incr index} {
    set chain [lindex $chains $index]
    set flops [lrange $ordered [expr {$index * $per_chain}] [expr {($index + 1) * $per_chain - 1}]]

    # the tail must not be a synchronizer's first stage, which would shift in a crossing
    set tail [lindex $flops end]
    if {[string match $synchronizer_first_stage [$tail getName]]} {
      set flops [lreplace $flops end-1 end $tail [lindex $flops end-1]]
      set tail [lindex $flops end]
    }

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $flops {
      [$inst findITerm SCD] connect $previous
      set previous [output_net $inst]
    }

    # The scan output is gated, so it stays constant where the gate is shut. The group's scan-enable
    # copy alone would open it only 8 ns ahead of the group's first shift edge, too late for the output
    # budget, so the enable port takes part in every gate.
    lassign [$tail getLocation] x y
    set open [open_net $group $x $y]
    set out_net [free_port_net "scan_out\[$chain\]"]
    set gate [odb::dbInst_create $block [$db findMaster $scan_out_gate] "scan_out_gate_$chain"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $open
    [$gate findITerm X] connect $out_net
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED

    lappend chain_heads "# chain $chain: group $group, scan_in\[$chain\] to scan_out\[$chain\] through [$gate getName] gated by [$open getName], enable [$enable getName], [llength $flops] flops"
    set position 0
    foreach inst $flops {
      lappend chain_lines "$chain\t$position\t[$inst getName]"
      incr position
    }
    puts "chain $chain: group $group, [llength $flops] flops, scan_in\[$chain\] to scan_out\[$chain\]"
  }
}
# blocks keep their own chains; the top's ports must reach theirs, through buffers at most
proc reaches {net inst pin depth} {
  foreach iterm [$net getITerms] {
    set cell [$iterm getInst]
    if {[$cell getName] eq $inst && [[$iterm getMTerm] getName] eq $pin} {
      return 1
    }
    if {$depth > 0 && [$iterm isInputSignal] && [string match sg13g2_buf* [[$cell getMaster] getName]]} {
      if {[reaches [[$cell findITerm X] getNet] $inst $pin [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

proc driven_by {net inst pin depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set cell [$iterm getInst]
    if {[$cell getName] eq $inst && [[$iterm getMTerm] getName] eq $pin} {
      return 1
    }
    if {$depth > 0 && [string match sg13g2_buf* [[$cell getMaster] getName]]} {
      return [driven_by [[$cell findITerm A] getNet] $inst $pin [expr {$depth - 1}]]
    }
  }
  return 0
}

if {[info exists block_chains]} {
  set block_lines {}
  foreach line [split [string trim [read [open $::env(BLOCK_CHAINS)]]] "\n"] {
    if {[string index $line 0] ne "#"} {
      lappend block_lines [split $line "\t"]
    }
  }
  foreach {inst first} $block_chains {
    set local_chains [lsort -unique -integer [lmap entry $block_lines {lindex $entry 0}]]
    foreach local $local_chains {
      set chain [expr {$first + $local}]
      set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
      set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
      if {![reaches $in_net $inst "scan_in\[$local\]" 4] || ![driven_by $out_net $inst "scan_out\[$local\]" 4]} {
        error "chain $chain does not reach $inst's chain $local"
      }

      # The block's own gate is not seen through its timing view, so the top gates the chain
      # again by its own scan-out enable, and the output stays constant in functional and capture modes.
      # The port keeps its net, whose name it shares, and the chain's tail moves to a net of its own.
      set port [$block findBTerm "scan_out\[$chain\]"]
      set box [[lindex [$port getBPins] 0] getBBox]
      set open [open_net $inst [$box xMin] [expr {[$box yMin] - 20 * $units}]]
      set tail_net [odb::dbNet_create $block "scan_out_tail_$chain"]
      foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm disconnect
          $iterm connect $tail_net
        }
      }
      set gate [odb::dbInst_create $block [$db findMaster $scan_out_gate] "scan_out_gate_$chain"]
      [$gate findITerm A] connect $tail_net
      [$gate findITerm B] connect $open
      [$gate findITerm X] connect $out_net
      $gate setLocation [$box xMin] [expr {[$box yMin] - 20 * $units}]
      $gate setPlacementStatus PLACED
      set count 0
      foreach entry $block_lines {
        lassign $entry entry_chain position name
        if {$entry_chain == $local} {
          lappend chain_lines "$chain\t$position\t$inst/$name"
          incr count
        }
      }
      lappend chain_heads "# chain $chain: block $inst, its chain $local, scan_in\[$chain\] to scan_out\[$chain\] through [$gate getName] gated by [$open getName], $count flops"
    }
  }
}

# the stagger, for the test program: group g makes shift n on clk edge E + 2 + g + 5 (n - 1),
# counted from edge E at which the first scan-enable copy takes scan_en high
if {[info exists shift_slots]} {
  set stagger_file [open [stage_file scan_stagger tsv] w]
  puts $stagger_file "# written by flow/scan_stitch.tcl: group, slot, first shift edge after E, clk edges between shifts, chains"
  foreach {group slot} $shift_slots {
    set chains {}
    foreach head $chain_heads {
      if {[regexp "^# chain (\\d+): (?:group $group|block $group)," $head -> chain]} {
        lappend chains $chain
      }
    }
    if {$chains eq ""} {
      error "shift group $group has no chain"
    }
    puts $stagger_file "$group\t$slot\tE+[expr {2 + $slot}]\t[expr {[llength $shift_slots] / 2}]\t[join $chains ,]"
  }
  close $stagger_file
}

set chain_file [open [stage_file scan_chains tsv] w]
puts $chain_file "# written by flow/scan_stitch.tcl: chain, position from scan_in, flop"
puts $chain_file [join $chain_heads "\n"]
puts $chain_file [join $chain_lines "\n"]
close $chain_file

report_utilization
save_stage 3_3_scan_stitch
