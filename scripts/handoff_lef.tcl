set design $::env(FHR_DESIGN)
set lines {}
set failed 0

proc record {verdict item text} {
  set line [format "%-4s  %-40s %s" $verdict $item $text]
  puts $line
  lappend ::lines $line
  if {$verdict ne "PASS" && $verdict ne "INFO"} {
    set ::failed 1
  }
}

# OpenSTA names an inout pin bidirect
proc pin_direction {port} {
  return [string map {bidirect inout} [sta::liberty_port_direction $port]]
}

proc compare {item reference other} {
  set missing {}
  set turned {}
  dict for {pin direction} $reference {
    if {![dict exists $other $pin]} {
      lappend missing $pin
    } elseif {[dict get $other $pin] ne $direction} {
      lappend turned $pin
    }
  }
  set extra {}
  foreach pin [dict keys $other] {
    if {![dict exists $reference $pin]} {
      lappend extra $pin
    }
  }
  set bad [expr {[llength $missing] + [llength $extra] + [llength $turned]}]
  record [expr {$bad ? "MISS" : "PASS"}] $item \
    "[dict size $other] pins, missing [llength $missing], extra [llength $extra], direction [llength $turned]"
  foreach {kind pins} [list missing $missing extra $extra direction $turned] {
    foreach pin [lrange $pins 0 19] {
      puts "  $kind: $pin"
      lappend ::lines "      $kind: $pin"
    }
  }
}

set status [catch {
  # LIBRARY CELLS AND ABSTRACT
  # FHR_LEFS starts with the technology LEF. The level's own abstract is read last.
  foreach lef $::env(FHR_LEFS) {
    read_lef $lef
  }
  read_lef $::env(FHR_LEF)
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    error "no macro $design in $::env(FHR_LEF)"
  }
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  record [expr {[$master getType] eq "BLOCK" && $width > 0 && $height > 0 ? "PASS" : "MISS"}] \
    lef/macro "[$master getType] [format %.3f $width] x [format %.3f $height] um"

  set lef_pins [dict create]
  set supplies {}
  set bare 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      dict set supplies [$mterm getName] [$mterm getSigType]
    } else {
      dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
    }
    if {![llength [$mterm getMPins]]} {
      incr bare
    }
  }
  set kinds [dict values $supplies]
  record [expr {"POWER" in $kinds && "GROUND" in $kinds ? "PASS" : "MISS"}] lef/supply_pins \
    [lsort [dict keys $supplies]]
  record [expr {$bare ? "MISS" : "PASS"}] lef/pins_without_shape $bare

  # NETLIST
  # The cells' own Liberty (FHR_LIBS) is read first, so that a master without one is reported.
  foreach lib $::env(FHR_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(FHR_NETLIST)
  link_design $design
  set block [ord::get_db_block]
  set ports [dict create]
  foreach bterm [$block getBTerms] {
    dict set ports [$bterm getName] [string tolower [$bterm getIoType]]
  }
  record PASS netlist/instances "[llength [$block getInsts]] linked to LEF masters"
  compare lef/pins_against_netlist $ports $lef_pins

  # LIBERTY VIEWS
  # Every view names a cell of the level with the netlist's ports, bus members one by one. The
  # timing model declares the LEF's supply pins as plain inputs, so they are set aside by name
  # and listed.
  foreach view $::env(FHR_VIEWS) {
    set before [get_libs *]
    read_liberty $view
    set library {}
    foreach lib [get_libs *] {
      if {$lib ni $before} {
        lappend library $lib
      }
    }
    if {[llength $library] != 1} {
      record MISS "liberty/[file tail $view]" "no new library"
      continue
    }
    set cell [[lindex $library 0] find_liberty_cell $design]
    if {$cell eq "NULL" || $cell eq ""} {
      record MISS "liberty/[file tail $view]" "no cell $design"
      continue
    }
    set lib_pins [dict create]
    set lib_supplies {}
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
      set port [$iterator next]
      if {[$port is_bus]} {
        set members [$port member_iterator]
        while {[$members has_next]} {
          set member [$members next]
          dict set lib_pins [get_name $member] [pin_direction $member]
        }
        $members finish
      } elseif {[dict exists $supplies [get_name $port]]} {
        lappend lib_supplies "[get_name $port] ([pin_direction $port])"
      } else {
        dict set lib_pins [get_name $port] [pin_direction $port]
      }
    }
    $iterator finish
    compare "liberty/[file tail $view]" $ports $lib_pins
    record INFO "liberty/[file tail $view]" "supply pins [join [lsort $lib_supplies] {, }]"
  }
} message]

if {$status} {
  record MISS run "error: $message"
}
set stream [open $::env(FHR_REPORT) w]
puts $stream "$design abstract, netlist and timing views: [expr {$failed ? {FAILED} : {PASSED}}]"
puts $stream ""
puts $stream [join $lines \n]
close $stream
exit $failed
