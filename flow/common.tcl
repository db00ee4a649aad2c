set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set flow_dir [file dirname [info script]]

source $flow_dir/settings/common.tcl
source $flow_dir/settings/$level.tcl

set_thread_count $thread_count

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
foreach lef [split [string trim [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : ""}]]] {
  read_lef $lef
}

# placement stages time at the slow corner; views are written one corner to a session
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set corner_name [string toupper $corner]
read_liberty $::env(CELL_LIB_$corner_name)
read_liberty $::env(SRAM_LIB_$corner_name)
foreach lib [split [string trim [expr {[info exists ::env(BLOCK_LIBS)] ? $::env(BLOCK_LIBS) : ""}]]] {
  read_liberty [string map [list _slow.lib _$corner.lib] $lib]
}

proc stage_file {name extension} {
  return $::build_dir/$name.$extension
}

proc source_hook {name} {
  if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/$name.tcl]} {
    source $::env(FLOW_HOOKS)/$name.tcl
  }
}

# Wire values for the estimates. The platform's script also writes its via values into the
# technology's cut layers, about a ten-thousandth of the LEF's resistance, and extraction reads
# them there. The cuts get the technology LEF's resistance back, as sign-off's extraction has it.
proc load_rc {} {
  source $::env(RC_SCRIPT)
  set tech [ord::get_db_tech]
  set layer ""
  set file [open $::env(TECH_LEF)]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
      set layer [$tech findLayer $name]
    } elseif {$layer ne "" && [$layer getType] eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
      $layer setResistance $ohms
    }
  }
  close $file
}

set scenes {}

proc load_stage {name} {
  read_db [stage_file $name odb]
  read_sdc $::env(FLOW_SDC)
  load_rc
  source_hook after_load
  set_dont_use $::dont_use_cells
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  foreach {layer adjustment} $::layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# From the clock tree on, stages time the functional and shift modes at the slow and fast corners together.
# The slice's one clock has no divider or mux, so latencies do not mix corners.
proc read_modes {} {
  read_sdc -mode func $::env(FLOW_SDC)
  read_sdc -mode shift $::env(FLOW_SHIFT_SDC)
}

proc load_stage_scenes {name} {
  set slow [list $::env(CELL_LIB_SLOW) $::env(SRAM_LIB_SLOW)]
  set fast [list $::env(CELL_LIB_FAST) $::env(SRAM_LIB_FAST)]
  foreach lib [split [string trim [expr {[info exists ::env(BLOCK_LIBS)] ? $::env(BLOCK_LIBS) : ""}]]] {
    lappend slow $lib
    lappend fast [string map [list _slow.lib _fast.lib] $lib]
  }
  foreach lib $fast {
    read_liberty $lib
  }
  read_db [stage_file $name odb]
  read_modes
  foreach mode {func shift} {
    define_scene ${mode}_slow -mode $mode -liberty $slow
    define_scene ${mode}_fast -mode $mode -liberty $fast
  }
  set ::scenes {func_slow func_fast shift_slow shift_fast}
  load_rc
  source_hook after_load
  set_dont_use $::dont_use_cells
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  foreach {layer adjustment} $::layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# early and late arrival of a clock edge at a pin, as the midpoint
proc clock_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin] in $scene"
  }
  return [expr {($early + $late) / 2.0}]
}

# clock pins of the banks, which the tree leaves to a branch of their own; none where the tree takes every macro
proc macro_clock_pins {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach pin $::macro_clock_pins {
        lappend names [$inst getName]/$pin
      }
    }
  }
  if {$names eq ""} {
    return {}
  }
  return [get_pins $names]
}

# The banks' inputs get more hold margin than the registers' in repair, since their clock
# branch is built by hand and its lead shrinks at the fast corner.
proc set_macro_hold_margin {} {
  if {[macro_clock_pins] eq ""} {
    return
  }
  foreach mode {func shift} {
    set_mode $mode
    set_clock_uncertainty -hold [expr {0.05 + $::macro_hold_margin}] [macro_clock_pins]
  }
  set_mode func
}

# Registers and banks are compared at their mean arrival, midway between early and late, at the slow corner.
proc report_macro_lead {} {
  set pins [macro_clock_pins]
  set macro [expr {[tcl::mathop::+ {*}[lmap pin $pins {clock_arrival $pin func_slow}]] / [llength $pins]}]
  set registers [mean_clock_arrival clk func_slow]
  puts [format "clock lead: registers %.3f ns, banks %.3f ns, lead %.3f ns" $registers $macro [expr {$registers - $macro}]]
  return [expr {$registers - $macro}]
}

# the first pin of the register tree: the clock port's load that is not the bank branch
proc register_tree_root {} {
  set net [[[ord::get_db_block] findBTerm clk] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match bank_clock* [[$iterm getInst] getName]]} {
      return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  error "no register tree on the clock port"
}

# spread of the registers' clock arrivals, early and late apart, and the banks' lead on their mean
proc report_clock_spread {scenes macro_pins} {
  set registers [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"]
  set macros [lmap pin $macro_pins {get_full_name $pin}]
  foreach scene $scenes {
    set times {}
    foreach pin $registers {
      if {[get_full_name $pin] in $macros} {
        continue
      }
      with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
      if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        lappend times [list $early $late]
      }
    }
    set earliest [tcl::mathfunc::min {*}[lmap time $times {lindex $time 0}]]
    set latest [tcl::mathfunc::max {*}[lmap time $times {lindex $time 1}]]
    set middles [lmap time $times {expr {([lindex $time 0] + [lindex $time 1]) / 2.0}}]
    set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
    set spread [format "clock spread %s: %d registers, mean %.3f ns, midpoints %.3f to %.3f ns, early %.3f to late %.3f ns (%.3f ns)" \
      $scene [llength $times] $mean [tcl::mathfunc::min {*}$middles] [tcl::mathfunc::max {*}$middles] $earliest $latest \
      [expr {$latest - $earliest}]]
    if {$macro_pins ne ""} {
      set macro [expr {[tcl::mathop::+ {*}[lmap pin $macro_pins {clock_arrival $pin $scene}]] / [llength $macro_pins]}]
      append spread [format ", banks lead by %.3f ns" [expr {$mean - $macro}]]
    }
    puts $spread
  }
}

# hold buffers that repair added, as a share of the standard-cell area
proc report_hold_buffers {} {
  set block [ord::get_db_block]
  set hold 0.0
  set cells 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set cells [expr {$cells + $area}]
    if {[string match hold* [$inst getName]]} {
      set hold [expr {$hold + $area}]
      incr count
    }
  }
  set units [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  puts [format "hold buffers: %d cells, %.1f um2, %.2f%% of the standard-cell area" $count [expr {$hold / $units}] [expr {100.0 * $hold / $cells}]]
}

# A copy of a SPEF whose capacitance unit carries the corner's scale. Sign-off scales its one
# extraction so, with resistance unscaled.
proc write_scaled_spef {source target scale} {
  set in [open $source]
  set out [open $target w]
  set found 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> value unit]} {
      puts $out [format "*C_UNIT %s %s" [expr {$value * $scale}] $unit]
      set found 1
      break
    }
    puts $out $line
  }
  fcopy $in $out
  close $in
  close $out
  if {!$found} {
    error "no *C_UNIT line in $source"
  }
}

# Extracted wires for timing: the nominal SPEF of the stage, and a copy for each corner at
# sign-off's scale. Each scene, or the one corner of a view session, reads its own corner's copy.
proc extract_for_timing {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef [stage_file $name spef]
  set corners [expr {$::scenes eq "" ? [list $::corner] : {slow fast}}]
  foreach corner $corners {
    write_scaled_spef [stage_file $name spef] [stage_file ${name}_$corner spef] [dict get $::wire_scales $corner]
  }
  if {$::scenes eq ""} {
    read_spef [stage_file ${name}_$::corner spef]
    return
  }
  foreach scene $::scenes {
    read_spef -corner $scene [stage_file ${name}_[lindex [split $scene _] end] spef]
  }
}

proc save_stage {name} {
  write_db [stage_file $name odb]
  write_def [stage_file $name def]
}

# cells but fill over the rows, which the floorplan cut around each macro and its halo
proc report_utilization {} {
  set block [ord::get_db_block]
  set rows 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set rows [expr {$rows + double([$box dx]) * [$box dy]}]
  }
  set cells 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
      continue
    }
    set cells [expr {$cells + double([$master getWidth]) * [$master getHeight]}]
    incr count
  }
  set units [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  puts [format "utilization: %d cells, %.1f um2 in %.1f um2 of rows, %.2f%%" \
    $count [expr {$cells / $units}] [expr {$rows / $units}] [expr {100.0 * $cells / $rows}]]
}

proc report_timing_summary {file} {
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $file
  report_checks -path_delay max -format end -group_path_count 200 -digits 3 >> $file
  report_wns -digits 3
  report_tns -digits 3
  report_worst_slack -max -digits 3
}
