# Stage 2.5: scan flops and clock-gate test enables
source flow/tcl/load.tcl
read_db $build/2_4_taps.odb

source scripts/scan_swap.tcl
global_connect

write_db $build/2_5_scan.odb
