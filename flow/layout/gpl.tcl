# Global placement
source flow/layout/load.tcl

read_db $build/2_3_pdn.odb
source flow/tech/tech.tcl
read_constraints
use_cells repair
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# Target density
# Cells fill about a quarter of the rows at 45% utilization, the macros taking the rest, so we
# let the placer pack the logic five points above the utilization to keep the data flow short.
set utilization 0.45
set density [expr {$utilization + 0.05}]
puts "placement density $density"

# Timing-driven placement resizes and rebuffers the worst paths as it goes. That takes most of
# the stage's run time, so a quick run may switch it off with GPL_TIMING_DRIVEN=0.
set timing_driven [expr {$::env(GPL_TIMING_DRIVEN) ? "-timing_driven" : ""}]
global_placement -density $density {*}$timing_driven -pad_left 1 -pad_right 1

write_stage 3_1_gpl
