# ============================================================================
# port_buffers.tcl : one buffer at each signal pin, kept from repair
# ============================================================================
set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}

# Port buffers skip an input under case analysis, and the func constraints
# hold scan_en at 0. It is freed for this step, so that the shift mode,
# which times it, sees a buffer at the port like every other input.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs -buffer_cell $port_buffer
set_case_analysis 0 [get_ports scan_en]

# The timing-driven placer leaves buffers of its own on a few ports (such
# as ret_ready and the resets), and buffer_ports takes each for a port
# buffer and skips the port. Such a port gets a port buffer of its own
# between its pin and that buffer.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports || $net eq "NULL"} continue
  set iterms [$net getITerms]
  set buffered 0
  foreach iterm $iterms {
    if {![dict exists $existing [[$iterm getInst] getName]]} {
      set buffered 1
    }
  }
  if {[llength $iterms] > 0 && !$buffered} {
    set direction [expr {[$bterm getIoType] eq "INPUT" ? "input" : "output"}]
    insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name $direction -net_name net
  }
}

# ----------------------------------------------------------------------------
# Buffers at their pins
# ----------------------------------------------------------------------------
# Each new buffer starts at the point of the L nearest its pin, and legal
# placement takes it to the nearest free site.
source $build/outline.tcl
set core       [$block getCoreArea]
set notch_left [expr {round($notch_x * $dbu)}]
set notch_low  [expr {round($notch_y * $dbu)}]

set port_cells {}
set port_nets  {}
foreach inst [$block getInsts] {
  if {[dict exists $existing [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] == 0} continue
    set pin    [[lindex [$net getBTerms] 0] getBBox]
    set width  [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {min(max(([$pin xMin] + [$pin xMax] - $width) / 2, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax] - $height) / 2, [$core yMin]), [$core yMax] - $height)}]
    if {$x + $width > $notch_left && $y + $height > $notch_low} {
      set y [expr {$notch_low - $height}]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend port_cells [$inst getName]
    lappend port_nets  [$net getName]
    break
  }
}
detailed_placement

# Fixed in place, and neither sized, removed nor buffered on the pin side by
# any later repair. Hold and timing repair then work behind the buffer.
foreach name $port_cells {
  [$block findInst $name] setPlacementStatus FIRM
}
set_dont_touch [get_cells $port_cells]
set_dont_touch [get_nets $port_nets]
