# Power grid
source flow/layout/load.tcl

read_db $build/2_2_scan.odb

set block [ord::get_db_block]

# Supply connections, the SRAM rings included
add_global_connection -net VDD -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect

set_voltage_domain -name Core -power VDD -ground VSS

# Standard cell grid
# The chip grid feeds the block only at the west and east ends of its met5 straps, so the drop
# is set by one strap of each net carrying its band of the die over half the die width. With
# 83 mA (150 mW at 1.8 V, the SRAMs' 42 mW included) spread over the 2.7 x 1.7 mm die, a met5
# strap of 3.2 um every 54.4 um (28.5 mohm/sq) drops J * pitch * Rs / width * L^2 / 8 = 8 mV,
# 0.45% of the supply, against the 3% limit. The met4 straps add under 0.1 mV over their 54.4 um
# span and the met1 rails under 0.1 mV between straps, so the margin covers denser logic and vias.
define_pdn_grid -name core -voltage_domains Core
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 54.4 -offset 13.6
add_pdn_stripe -grid core -layer met5 -width 3.2 -pitch 54.4 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM grid
# The met5 straps cross each macro and land on the met4 sides of its vccd1 and vssd1 rings.
define_pdn_grid -name sram -macro -cells sky130_sram_1kbyte_1rw1r_32x256_8 -voltage_domains Core \
  -halo {10 30 10 30} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# Block pins
# Each met5 strap gets a pin where it meets the west and east die edges, which is where the
# chip grid joins it.
set met5 [[[ord::get_db] getTech] findLayer met5]
set die [$block getDieArea]
set pin_length [um 3.2]
set pins 0
set sources [open $reports/2_3_power_sources.toml w]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
  }
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  $bterm setSpecial
  set points {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $met5} {
        continue
      }
      foreach edge [list [$die xMin] [$die xMax]] {
        if {[$wire xMin] <= $edge && [$wire xMax] >= $edge} {
          set x1 [expr {$edge == [$die xMin] ? $edge : $edge - $pin_length}]
          set bpin [odb::dbBPin_create $bterm]
          odb::dbBox_create $bpin $met5 $x1 [$wire yMin] [expr {$x1 + $pin_length}] [$wire yMax]
          $bpin setPlacementStatus FIRM
          lappend points [format {["met5", %.2f, %.2f]} [dbu [expr {$x1 + $pin_length / 2}]] \
            [dbu [expr {([$wire yMin] + [$wire yMax]) / 2}]]]
          incr pins
        }
      }
    }
  }
  puts $sources "sources.$name = \[[join $points {, }]\]"
}
close $sources
puts "supply pins: $pins on met5"
if {$pins == 0} {
  error "no met5 strap reaches the die edge"
}

check_supply

write_stage 2_3_pdn
