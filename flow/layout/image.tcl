# DEF of the placed design for its picture
source flow/layout/load.tcl

read_db $build/3_3_dpl.odb
write_def $build/3_3_dpl.def
