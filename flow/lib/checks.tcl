# The flow stops on any of these, so that CI fails on a constraint that matches nothing, an
# unconstrained endpoint, an illegal placement or a supply pin off the grid.

# SDC
# Reads the level's SDC again and fails on any warning, such as a pattern that matches no object.
proc fhr_check_sdc {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set text [utl::teeStringEnd]
  set warnings [regexp -all -inline {\[WARNING STA-[^\n]*} $text]
  if {[llength $warnings]} {
    utl::error FLW 920 "[llength $warnings] warnings reading $sdc: [lindex $warnings 0]"
  }
}

# TIMING SETUP
# Inputs without a delay are left out, because the static and asynchronous inputs are bounded by
# set_max_delay alone.
proc fhr_check_setup {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set text [string trim [utl::teeStringEnd]]
  if {$text ne ""} {
    utl::error FLW 921 "check_setup is not clean"
  }
}

# SUPPLIES
# check_power_grid follows the grid shapes only, so every supply pin is also checked for a net of
# its own kind.
proc fhr_check_grid {} {
  set block [ord::get_db_block]
  set loose {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [$iterm getSigType]
      if {$kind ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $loose]} {
    utl::error FLW 922 "[llength $loose] supply pins are not on a supply net of their kind: [lrange $loose 0 4]"
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      check_power_grid -net [$net getName]
    }
  }
}
