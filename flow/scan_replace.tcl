# Scan flop replacement of hpf
set ::stage scan
source flow/load.tcl
source flow/scan.tcl

load_design floorplan

# Swap the flops before the grid exists, since scan_replace crashes on a gridded design
progress "replacing flops by scan flops"
set replaced [replace_scan_flops]
progress "$replaced flops replaced, enables on scan_en"

progress "writing scan.odb"
write_db $build/scan.odb
