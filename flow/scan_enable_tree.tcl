# Timing-driven global placement buffers each scan enable while the functional mode holds it
# constant, so it strings the buffers along the net (36 deep at the top in run T21, 7.2 ns of an
# 8 ns shift cycle). The buffers are taken out and the loads grouped by place into a tree of at most
# scan_enable_fanout loads a buffer, which repair then sizes in the shift mode.

proc enable_tree_buffers {net} {
  set buffers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock] && [string match sg13g2_buf_* [[$inst getMaster] getName]]
        && ![$inst isDoNotTouch]} {
      lappend buffers $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend buffers {*}[enable_tree_buffers [$output getNet]]
        }
      }
    }
  }
  return $buffers
}

proc pin_place {pin} {
  set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# splits {pin x y} items at the median of their wider side until each group is small enough
proc enable_groups {items fanout} {
  if {[llength $items] <= $fanout} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide >= $tall ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [enable_groups [lrange $sorted 0 [expr {$half - 1}]] $fanout] \
    [enable_groups [lrange $sorted $half end] $fanout]]
}

set units [$block getDbUnitsPerMicron]
foreach {group net_name} $scan_enable_nets {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "no scan enable net $net_name for group $group"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set buffers [enable_tree_buffers $net]
  if {[llength $buffers] > 0} {
    remove_buffers {*}[lmap inst $buffers {$inst getName}]
  }
  set net [$driver getNet]

  set pins [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
  set load_count [llength $pins]
  set level 0
  while {[llength $pins] > $scan_enable_fanout} {
    set cell [lindex $scan_enable_tree_cells [expr {min($level, [llength $scan_enable_tree_cells] - 1)}]]
    set items [lmap pin $pins {list $pin {*}[pin_place $pin]}]
    set pins {}
    foreach loads [enable_groups $items $scan_enable_fanout] {
      set x [expr {double([tcl::mathop::+ {*}[lmap item $loads {lindex $item 1}]]) / [llength $loads] / $units}]
      set y [expr {double([tcl::mathop::+ {*}[lmap item $loads {lindex $item 2}]]) / [llength $loads] / $units}]
      set buffer [insert_buffer -buffer_cell $cell -load_pins [lmap item $loads {lindex $item 0}] \
        -location [list $x $y] -buffer_name scan_enable_tree -net_name scan_enable_tree]
      lappend pins [get_pins -of_objects $buffer -filter "direction == input"]
    }
    incr level
  }
  puts "scan enable $net_name ($group): [llength $buffers] buffers taken out, $load_count loads in a tree of $level levels"
}
