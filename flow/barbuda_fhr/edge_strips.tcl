# Routing obstructions on M5 and M6 in a strip along each partition's east and west edges, outside
# the partition, from global routing to the end of detailed routing.
#
# The partitions' pins stand on M4 at those edges. On route-3 and route-4 the detailed router
# reached one such pin of u_lane2 with a via stack right at the edge, whose M6 enclosure stood
# 0.09 um inside the partition's M6 obstruction, and left that short as its only violation
# (runs/route-4.rst). With M5 and M6 blocked within FHR_EDGE_STRIP um of the edge, a pin is
# reached along M4 and the stack stands clear of the partition.
#
# fhr_edge_strips create: add the obstructions (PRE_GLOBAL_ROUTE_TCL)
# fhr_edge_strips remove: take them off again (POST_DETAIL_ROUTE_TCL), so that the routed
#   database holds no obstruction of ours; it fails unless it finds each one that it made.

proc fhr_edge_strip_boxes {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set width [expr {round($::env(FHR_EDGE_STRIP) * [$block getDbUnitsPerMicron])}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![$inst isBlock] || [string match fakeram* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    foreach layer {M5 M6} {
      lappend boxes [$tech findLayer $layer] \
        [list [expr {[$box xMin] - $width}] [$box yMin] [$box xMin] [$box yMax]] \
        [$tech findLayer $layer] \
        [list [$box xMax] [$box yMin] [expr {[$box xMax] + $width}] [$box yMax]]
    }
  }
  return $boxes
}

proc fhr_edge_strips {action} {
  set block [ord::get_db_block]
  set boxes [fhr_edge_strip_boxes]
  if {![llength $boxes]} {
    error "fhr_edge_strips: no partition found"
  }
  if {$action eq "create"} {
    foreach {layer box} $boxes {
      odb::dbObstruction_create $block $layer {*}$box
    }
    puts "edge strips: [expr {[llength $boxes] / 2}] routing obstructions on M5 and M6 beside the partitions"
    return
  }
  set wanted [dict create]
  foreach {layer box} $boxes {
    dict set wanted "[$layer getName] $box" 1
  }
  set removed 0
  foreach obstruction [$block getObstructions] {
    set bbox [$obstruction getBBox]
    set key "[[$bbox getTechLayer] getName] [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]"
    if {![dict exists $wanted $key]} {
      continue
    }
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
  if {$removed != [dict size $wanted]} {
    error "fhr_edge_strips: removed $removed obstructions, expected [dict size $wanted]"
  }
  puts "edge strips: $removed routing obstructions removed"
}
