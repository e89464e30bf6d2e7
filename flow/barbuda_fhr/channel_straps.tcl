# CHANNEL STRAPS
# The rows beside a grid SRAM column end at its row halo, so near that end their M1 and M2 rails
# are fed only by the M5 straps that fall between the halo and the rows' other end. In a channel
# between two columns, rows about 10 um wide can hold a single pair of the regular 5.4 um pitch,
# and then a rail end lies up to 5.3 um from its strap, where a rail between two pairs is never
# more than 2.7 um from one. The channel between the antenna 0 and 1 columns lies at the grid's
# centre, where the tree's upper clock buffers stand. Where a row end at a halo lies more than
# half a pitch from the nearest regular pair, a pair of the same width and spacing is added
# halfway between them, over the whole core height like the others: two pairs in that channel
# and one at the west end of the rows east of the grid.
#
# Called from pdn.tcl inside the definition of the grid 'top', after its regular M5 straps.

set channel_block [ord::get_db_block]
set channel_dbu [$channel_block getDbUnitsPerMicron]
set channel_core [$channel_block getCoreArea]
set channel_core_left [expr {[$channel_core xMin] / double($channel_dbu)}]
set channel_pitch 5.4
set channel_offset 0.300
set channel_width 0.12
set channel_spacing 0.072
# The pair's centre lies half a strap and half a space east of the first strap's centre
set channel_pair_shift [expr {($channel_width + $channel_spacing) / 2.0}]
set channel_halo $::env(MACRO_ROWS_HALO_X)

proc channel_pair_centres {from to} {
  global channel_core_left channel_pitch channel_offset channel_pair_shift
  set centres {}
  set first [expr {$channel_core_left + $channel_offset + $channel_pair_shift}]
  set k [expr {int(ceil(($from - $first) / $channel_pitch))}]
  for {set centre [expr {$first + $k * $channel_pitch}]} {$centre <= $to} \
      {set centre [expr {$centre + $channel_pitch}]} {
    if {$centre >= $from} {
      lappend centres $centre
    }
  }
  return $centres
}

# The grid SRAM columns, west to east, as x spans in um
set channel_columns {}
foreach inst [$channel_block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set box [$inst getBBox]
  set span [list [expr {[$box xMin] / double($channel_dbu)}] [expr {[$box xMax] / double($channel_dbu)}]]
  if {[lsearch -exact $channel_columns $span] < 0} {
    lappend channel_columns $span
  }
}
set channel_columns [lsort -real -index 0 $channel_columns]
if {[llength $channel_columns] < 2} {
  error "channel straps: [llength $channel_columns] grid SRAM columns found, at least 2 expected"
}

set channel_core_right [expr {[$channel_core xMax] / double($channel_dbu)}]
set channel_added 0
# Each span of rows west of, between and east of the columns; only its ends at a column's halo
# are judged, since the core's own edges lie within half a pitch of a regular pair anyway
set channel_count [llength $channel_columns]
for {set i 0} {$i <= $channel_count} {incr i} {
  set west_halo [expr {$i > 0}]
  set east_halo [expr {$i < $channel_count}]
  set row_west [expr {$west_halo ? [lindex $channel_columns $i-1 1] + $channel_halo : $channel_core_left}]
  set row_east [expr {$east_halo ? [lindex $channel_columns $i 0] - $channel_halo : $channel_core_right}]
  if {$row_east - $row_west < $channel_pitch / 2.0} {
    continue
  }
  set centres [channel_pair_centres $row_west $row_east]
  set added {}
  if {![llength $centres]} {
    lappend added [expr {($row_west + $row_east) / 2.0}]
  } else {
    if {$west_halo && [lindex $centres 0] - $row_west > $channel_pitch / 2.0} {
      lappend added [expr {($row_west + [lindex $centres 0]) / 2.0}]
    }
    if {$east_halo && $row_east - [lindex $centres end] > $channel_pitch / 2.0} {
      lappend added [expr {([lindex $centres end] + $row_east) / 2.0}]
    }
  }
  foreach centre $added {
    # The offset places the first strap's centre from the core's west edge, on a 2 nm grid
    set offset [expr {round(($centre - $channel_pair_shift - $channel_core_left) * 500.0) / 500.0}]
    add_pdn_stripe -grid top -layer M5 -width $channel_width -spacing $channel_spacing \
      -pitch $channel_pitch -offset $offset -number_of_straps 1
    incr channel_added
    puts [format "channel straps: rows %.3f to %.3f um, %d regular pairs from %.3f to %.3f um, pair added at %.3f um" \
      $row_west $row_east [llength $centres] [lindex $centres 0] [lindex $centres end] $centre]
  }
}
puts "channel straps: $channel_added pairs added"
