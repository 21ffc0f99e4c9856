# Extraction of a routed database at both timing corners
# The kit's rules for the sign-off tool: maximum for the slow corner, minimum for the fast one.
source flow/layout/load.tcl

set name $::env(EXTRACT_DB)
read_db $build/$name.odb
source flow/tech/tech.tcl

set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
foreach side {max min} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules.$side.calibre
  write_spef $build/${name}_$side.spef.part
  file rename -force $build/${name}_$side.spef.part $build/${name}_$side.spef
}
puts "stage ${name} extraction took [expr {[clock seconds] - $start_time}] s"
