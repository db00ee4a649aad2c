source [file join [file dirname [info script]] common.tcl]

# Spare modules go in after the first global placement and are fixed there, so detailed placement
# legalizes the logic around them and the stitch takes their flops into the chains.
load_stage 3_1_global_place
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
source [stage_file 2_2_scan_groups tcl]

# module contents and width
set module_width 0
foreach {kind cell count} $spare_module {
  set master [$db findMaster $cell]
  if {$master eq "NULL"} {
    error "no spare cell $cell"
  }
  incr module_width [expr {$count * [$master getWidth]}]
}
foreach cell [list $spare_tie_low $spare_tie_high] {
  incr module_width [[$db findMaster $cell] getWidth]
}

# the rows as rectangles of equal extent, bottom to top
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] $row]
}
set rows [lsort -integer -index 2 $rows]
set regions {}
foreach entry $rows {
  lassign $entry x0 x1 y0 y1
  set merged 0
  for {set index 0} {$index < [llength $regions]} {incr index} {
    lassign [lindex $regions $index] rx0 rx1 ry0 ry1
    if {$rx0 == $x0 && $rx1 == $x1 && $ry1 == $y0} {
      lset regions $index [list $rx0 $rx1 $ry0 $y1]
      set merged 1
      break
    }
  }
  if {!$merged} {
    lappend regions [list $x0 $x1 $y0 $y1]
  }
}

# the row nearest a point that holds a whole module, and the module's legal left edge in it
proc module_site {x y} {
  set best ""
  set best_gap 0
  set half [expr {$::module_width / 2.0}]
  foreach entry $::rows {
    lassign $entry x0 x1 y0 y1 row
    if {$x1 - $x0 < $::module_width} {
      continue
    }
    set gap_x [expr {$x < $x0 + $half ? $x0 + $half - $x : ($x > $x1 - $half ? $x - $x1 + $half : 0)}]
    set gap_y [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
    set gap [expr {hypot($gap_x, $gap_y)}]
    if {$best eq "" || $gap < $best_gap} {
      set best $row
      set best_gap $gap
    }
  }
  if {$best eq ""} {
    error "no row holds a spare module of [expr {$::module_width / double($::units)}] um"
  }
  set box [$best getBBox]
  set step [[$best getSite] getWidth]
  set left [expr {max([$box xMin], min([$box xMax] - $::module_width, round($x - $half)))}]
  set left [expr {[$box xMin] + (($left - [$box xMin]) / $step) * $step}]
  return [list $best $left]
}

# Each region of rows gets its own even grid at no more than the pitch, so the modules sit
# regularly over it and reach its edges.
set pitch [expr {round($spare_pitch * $units)}]
set centres {}
foreach region $regions {
  lassign $region x0 x1 y0 y1
  set columns [expr {max(1, int(ceil(double($x1 - $x0) / $pitch)))}]
  set lines [expr {max(1, int(ceil(double($y1 - $y0) / $pitch)))}]
  for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend centres [list [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}] \
        [expr {$y0 + ($line + 0.5) * ($y1 - $y0) / $lines}]]
    }
  }
}

proc farthest_row_point {places} {
  set step [expr {round(10.0 * $::units)}]
  set worst 0.0
  set worst_point {}
  foreach entry $::rows {
    lassign $entry x0 x1 y0 y1
    set y [expr {($y0 + $y1) / 2.0}]
    for {set x [expr {$x0 + $step / 2}]} {$x < $x1} {incr x $step} {
      set near 1e30
      foreach place $places {
        lassign $place px py
        set near [expr {min($near, hypot($x - $px, $y - $py))}]
      }
      if {$near > $worst} {
        set worst $near
        set worst_point [list $x $y]
      }
    }
  }
  return [list $worst $worst_point]
}

# module places, then one more wherever a row point is still too far from every module
set sites {}
set places {}
foreach centre $centres {
  lassign [module_site {*}$centre] row left
  set y [expr {([[$row getBBox] yMin] + [[$row getBBox] yMax]) / 2.0}]
  lappend sites [list $row $left]
  lappend places [list [expr {$left + $module_width / 2.0}] $y]
}
set reach [expr {$spare_reach * $units}]
while 1 {
  lassign [farthest_row_point $places] worst point
  if {$worst <= $reach} {
    break
  }
  if {[llength $sites] > 4 * [llength $centres]} {
    error "spare modules do not reach every row within $spare_reach um"
  }
  lassign [module_site {*}$point] row left
  set y [expr {([[$row getBBox] yMin] + [[$row getBBox] yMax]) / 2.0}]
  lappend sites [list $row $left]
  lappend places [list [expr {$left + $module_width / 2.0}] $y]
}
puts [format "spare cells: %d grid places, %d added for reach, farthest row point %.1f um from a module" \
  [llength $centres] [expr {[llength $sites] - [llength $centres]}] [expr {$worst / $units}]]

# the group's clock behind its root gate, and its scan enable
if {[llength $scan_groups] != 2} {
  error "spare flops need the level's one scan group"
}
lassign $scan_groups spare_group spec
set root [dict get $spec root]
if {[$block findBTerm $root] ne "NULL"} {
  set clock_net [[$block findBTerm $root] getNet]
} else {
  set clock_net [[[$block findInst $root] findITerm $clock_gate_output] getNet]
}
set enable_net [$block findNet [dict get $scan_enable_nets $spare_group]]
if {$clock_net eq "NULL" || $enable_net eq "NULL"} {
  error "no clock or scan enable for the spare flops of group $spare_group"
}

# Where the level names gates below the root gate that close when their unit idles, each module's
# flop takes the output of the gate whose registers lie nearest, so that it stops with them.
set module_clocks {}
if {[info exists spare_clock_gates]} {
  set gate_sinks {}
  foreach gate $spare_clock_gates {
    set inst [$block findInst $gate]
    if {$inst eq "NULL"} {
      error "no clock gate $gate for the spare flops"
    }
    set net [[$inst findITerm $clock_gate_output] getNet]
    set points {}
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
          if {[$iterm getInst] ne $inst} {
            lappend points [[$iterm getInst] getLocation]
          }
        }
      }
    }
    if {$points eq ""} {
      error "clock gate $gate clocks no register"
    }
    lappend gate_sinks $net $points
  }
  foreach place $places {
    lassign $place px py
    set best ""
    set best_distance 0
    foreach {net points} $gate_sinks {
      foreach point $points {
        lassign $point sx sy
        set distance [expr {abs($sx - $px) + abs($sy - $py)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
    lappend module_clocks $best
  }
}

proc pin_names {master direction} {
  set names {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq $direction} {
      lappend names [$mterm getName]
    }
  }
  return [lsort $names]
}

proc place_cell {name cell row x} {
  set inst [odb::dbInst_create $::block [$::db findMaster $cell] $name]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  return $inst
}

# The tie nets and combinational spares are dont_touch, so no repair sizes, moves or uses them.
# The flops stay free of it, since the stitch and the tree builder must connect them.
set lines {}
set flops {}
set spare_area 0
set module 0
foreach site $sites {
  lassign $site row x
  set low_net [odb::dbNet_create $block spare_${module}_low]
  set high_net [odb::dbNet_create $block spare_${module}_high]
  set cells {}

  foreach {kind cell net} [list tie_low $spare_tie_low $low_net tie_high $spare_tie_high $high_net] {
    set inst [place_cell spare_${module}_$kind $cell $row $x]
    set master [$inst getMaster]
    [$inst findITerm [lindex [pin_names $master OUTPUT] 0]] connect $net
    incr x [$master getWidth]
    lappend cells $inst {}
  }

  foreach {kind cell count} $spare_module {
    for {set index 0} {$index < $count} {incr index} {
      set inst [place_cell spare_${module}_${kind}_$index $cell $row $x]
      set master [$inst getMaster]
      incr x [$master getWidth]
      set inputs {}
      if {$kind eq "diode"} {
        foreach pin [pin_names $master INPUT] {
          lappend inputs $pin -
        }
      } elseif {$kind eq "flop"} {
        foreach pin [pin_names $master INPUT] {
          switch -- $pin {
            CLK {set net [expr {$module_clocks eq "" ? $clock_net : [lindex $module_clocks $module]}]}
            SCE {set net $enable_net}
            SCD {set net chain}
            RESET_B {set net $high_net}
            default {set net $low_net}
          }
          if {$net ne "chain"} {
            [$inst findITerm $pin] connect $net
            set net [$net getName]
          }
          lappend inputs $pin $net
        }
        lappend flops [$inst getName]
      } else {
        foreach pin [pin_names $master INPUT] {
          [$inst findITerm $pin] connect $low_net
          lappend inputs $pin [$low_net getName]
        }
        $inst setDoNotTouch 1
      }
      lappend cells $inst $inputs
    }
  }

  foreach {inst inputs} $cells {
    if {[string match spare_*_tie_* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight]}]
    lassign [$inst getLocation] cell_x cell_y
    set pins [lmap {pin net} $inputs {string cat $pin = $net}]
    lappend lines [join [list [$inst getName] [$master getName] [format %.2f [expr {$cell_x / double($units)}]] \
      [format %.2f [expr {$cell_y / double($units)}]] [$inst getOrient] $module \
      [expr {$pins eq "" ? "-" : [join $pins ,]}]] "\t"]
  }
  $low_net setDoNotTouch 1
  $high_net setDoNotTouch 1
  incr module
}

# Kept ties of the design, such as the ID register's bits, are held against the tie repair of
# detailed placement, which would replace and rename them.
set kept 0
foreach inst [$block getInsts] {
  foreach pattern $kept_ties {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      $inst setDoNotTouch 1
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          [$iterm getNet] setDoNotTouch 1
        }
      }
      incr kept
    }
  }
}
puts "spare cells: $kept kept ties of the design held"

set list_file [open [stage_file spare_cells tsv] w]
puts $list_file "# written by flow/spare_cells.tcl: instance, cell, x and y of the lower left corner in um, orientation, module, inputs"
puts $list_file [join $lines "\n"]
close $list_file

# the stitch takes the spare flops into their group's chains
set members_file [open [stage_file 3_2_spare_cells_scan tcl] w]
puts $members_file "# written by flow/spare_cells.tcl"
foreach name $flops {
  puts $members_file [list dict lappend scan_members $spare_group $name]
}
close $members_file

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$master isFiller]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
puts [format "spare cells: %d modules, %d cells, %d flops, %.1f um2, %.2f%% of the standard-cell area" \
  $module [llength $lines] [llength $flops] [expr {$spare_area / $units / $units}] [expr {100.0 * $spare_area / $cell_area}]]

report_utilization
save_stage 3_2_spare_cells
