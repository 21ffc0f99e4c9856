# Final database, DEF, netlists and SDC from the last routed stage
source flow/layout/load.tcl

read_db $build/$::env(FINAL_SOURCE).odb
source flow/tech/tech.tcl

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
write_verilog -include_pwr_gnd $build/6_final_pg.v
puts "stage 6_final views took [expr {[clock seconds] - $start_time}] s"
