# Buffers at the partitions' clock pins, sourced by clock.tcl before the register tree delay,
# so that the partitions' pins are measured as they stay. A partition clock pin further than
# FHR_PIN_REACH um from its net's driver gets FHR_PIN_BUFFER just outside the partition's edge
# beside the pin (FHR_PIN_OFFSET um from it): route-2 drove the tx_clk pins of two partitions up
# to 149 um away from one BUFx16f, with 238 ps of slew at the pins at FF, which the partitions'
# timing views, with their fixed internal latency, don't count; flat timing then missed hold into
# the partitions by up to 54 ps.

set ::fhr_edit_units [$block getDbUnitsPerMicron]

proc fhr_distance_um {a b} {
  lassign [fhr_iterm_xy $a] ax ay
  lassign [fhr_iterm_xy $b] bx by
  return [expr {double(abs($ax - $bx) + abs($ay - $by)) / $::fhr_edit_units}]
}

# PARTITION CLOCK PINS
# A partition clock pin further than the reach from its net's driver gets a buffer of its own,
# just outside the partition's edge beside the pin, so that the long top wire ends at a buffer
# input and the partition's pin sees that buffer's slew.
set pin_reach $::env(FHR_PIN_REACH)
set pin_buffer [[ord::get_db] findMaster $::env(FHR_PIN_BUFFER)]
set offset [expr {round($::env(FHR_PIN_OFFSET) * $::fhr_edit_units)}]
set ::fhr_pin_buffers 0
foreach inst [$block getInsts] {
  if {![$inst isBlock] || [string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [fhr_driver $net]
    if {$driver eq "" || [fhr_distance_um $driver $iterm] <= $pin_reach} {
      continue
    }
    set name "clkbuf_pin_[$inst getName]_[[$iterm getMTerm] getName]"
    set buffer [odb::dbInst_create $block $pin_buffer $name]
    set branch [odb::dbNet_create $block ${name}_net]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    $iterm disconnect
    $iterm connect $branch
    # Beside the partition's edge that is nearest the pin
    lassign [fhr_iterm_xy $iterm] px py
    set sides [list \
      [expr {$px - [$box xMin]}] [expr {[$box xMin] - $offset - [$pin_buffer getWidth]}] \
      [expr {[$box xMax] - $px}] [expr {[$box xMax] + $offset}]]
    set x [expr {[lindex $sides 0] <= [lindex $sides 2] ? [lindex $sides 1] : [lindex $sides 3]}]
    $buffer setLocation $x [expr {$py - [$pin_buffer getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    incr ::fhr_pin_buffers
    puts [format "tree edit: %s/%s gets %s; the pin stood %.1f um from %s" [$inst getName] \
            [[$iterm getMTerm] getName] $name [fhr_distance_um $driver $iterm] [[$driver getInst] getName]]
  }
}
global_connect
puts "tree edit: $::fhr_pin_buffers partition clock pin buffers"
