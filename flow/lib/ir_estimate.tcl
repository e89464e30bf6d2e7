# Static drop estimate on a placed or routed database with OpenROAD's analyze_power_grid, for
# judging a supply grid change before the sign-off run. It is not the sign-off figure: the power
# is the STA's at the slow corner, from its default activity or from FHR_IR_ACTIVITY given to
# every net but the clocks (0 leaves the clock network's power alone), on estimated parasitics
# unless FHR_IR_SPEF names an extraction. FHR_IR_INPUT and FHR_IR_SDC name the database and its
# SDC in RESULTS_DIR; FHR_IR_OUT is the folder for VDD.csv and VSS.csv (each instance's supply
# pin voltages). The tree step leaves its new cells unlegalised, so FHR_IR_LEGALIZE=1 runs a
# detailed placement first (on this session's copy only). FHR_IR_STRIP lists the x centres in um
# of M5 strap pairs to delete before the analysis, with their vias and pads, to estimate the
# grid without them on the same placement.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(FHR_IR_INPUT).odb $::env(FHR_IR_SDC)
set out $::env(FHR_IR_OUT)
file mkdir $out
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc fhr_ir_env {name} {
  return [expr {[info exists ::env($name)] ? $::env($name) : ""}]
}

if {[fhr_ir_env FHR_IR_SPEF] ne ""} {
  read_spef [fhr_ir_env FHR_IR_SPEF]
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
if {[fhr_ir_env FHR_IR_LEGALIZE] eq "1"} {
  detailed_placement
}

set strip [fhr_ir_env FHR_IR_STRIP]
if {[llength $strip]} {
  set deleted 0
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        # the straps, and the vias and short pads of their stacks; never the rails
        if {![$box isVia]} {
          set layer [[$box getTechLayer] getName]
          if {$layer in {M1 M2} || ($layer ne "M5" && [$box xMax] - [$box xMin] > $dbu)} {
            continue
          }
        }
        set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        foreach x $strip {
          if {abs($centre - $x) < 0.2} {
            odb::dbSBox_destroy $box
            incr deleted
            break
          }
        }
      }
    }
  }
  puts "ir estimate: $deleted strap, via and pad shapes deleted at x $strip um"
  if {!$deleted} {
    error "ir estimate: no strap shape found at x $strip um"
  }
}

if {[fhr_ir_env FHR_IR_ACTIVITY] ne ""} {
  set_power_activity -global -activity [fhr_ir_env FHR_IR_ACTIVITY]
}
report_power -scene slow
set_pdnsim_net_voltage -net VDD -voltage 0.7 -corner slow
set_pdnsim_net_voltage -net VSS -voltage 0.0 -corner slow
foreach name {VDD VSS} {
  analyze_power_grid -net $name -corner slow -voltage_file $out/$name.csv -error_file $out/$name.err
}
