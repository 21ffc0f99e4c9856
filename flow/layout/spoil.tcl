# Spoiled copy of the placed design that check_floorplan must reject
source flow/layout/load.tcl

read_db $build/3_3_dpl.odb
set block [ord::get_db_block]

switch $::env(SPOIL) {
  macro {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] && [regexp {(^|[/.])u_md0([/.]|$)} [$inst getName]]} {
        set box [$inst getBBox]
        set x [$box xMin]
        set y [$box yMin]
        $inst setPlacementStatus PLACED
        $inst setOrient R180
        lassign [$inst getLocation] origin_x origin_y
        set box [$inst getBBox]
        $inst setLocation [expr {$origin_x + $x - [$box xMin]}] [expr {$origin_y + $y - [$box yMin]}]
        $inst setPlacementStatus FIRM
      }
    }
  }
  pin {
    place_pin -pin_name res_valid -layer met3 -location {0 800} -pin_size {1.2 0.3} -force_to_die_boundary
  }
}

write_db $build/spoiled_$::env(SPOIL).odb
