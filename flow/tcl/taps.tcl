# Stage 2.4: well taps and end caps
source flow/tcl/load.tcl
read_db $build/2_3_pdn.odb

# The kit allows 30 um from a tap along each well, so 25 um leaves room.
set tap_cell TAPCELL_ASAP7_75t_L
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 2 -halo_width_y 2
global_connect

write_db $build/2_4_taps.odb
