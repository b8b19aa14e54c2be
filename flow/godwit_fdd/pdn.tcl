# godwit_fdd grid: rails and M5/M6 straps under the cells, M7 over
# everything, M8/M9 from the bump array

# Rows stop at the tiles and SRAMs before the grid is drawn. The rows of
# the floorplan run under the macros, and the followpin rails drawn along
# them crossed every tile and SRAM on M1 and M2 (run top_12): the tiles'
# own rails and wires lie there, and sign-off's LVS found VDD shorted to
# VSS through them. The tap stage cuts rows the same way, too late for the
# grid; with the same halo its cut here changes nothing there.
cut_rows -halo_width_x 2 -halo_width_y 2

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M8 and M9 have no resistance in the platform, which stops the grid
# analysis. These are the extraction rules' figures.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0

# Core
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
# M8 carries each net every 8.75 um, 2.0 um wide (the layer's widest), the
# two nets 4.375 um apart, VDD first at 1.5 um above the core so that both
# ends of the core have a strap within 4 um. With one strap per net every
# 35 um (run top_14) current ran up to 17.5 um along the 0.544 um M7 straps,
# and sign-off's static drop was 2.78% on VDD and 4.57% on VSS.
add_pdn_stripe -grid core -layer M8 -width 2.0 -pitch 8.75 -offset 1.5 -nets VDD
add_pdn_stripe -grid core -layer M8 -width 2.0 -pitch 8.75 -offset 5.875 -nets VSS
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 35.0 -offset 8.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's own V6 and V8 arrays break the deck's spacing, so both get a cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs
# Their supply pins are M4 stripes across the whole macro. Dense M5 straps
# over each macro give every stripe a via stack of several cuts.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram_256x128} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.34 0.08}

# Tiles, whose supply pins are their own M6 straps
# The core straps on M5 and M6 stop at a tile's obstruction, which leaves a
# margin of the tile's outline open. The placed tile's abstract has a wider
# margin than the routed one, and there the M6 straps ended 8 nm inside six
# tiles, with V6 vias on the ends. Each tile's outline is blocked on M5 and
# M6 while the grid is drawn, and the blockages are removed after pdngen.
set tech [[ord::get_db] getTech]
set grid_blockages {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fdd_tile"} {
    set box [$inst getBBox]
    foreach layer {M5 M6} {
      lappend grid_blockages [odb::dbObstruction_create [ord::get_db_block] [$tech findLayer $layer] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
define_pdn_grid -name tile -voltage_domains CORE -macro -cells fdd_tile -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.34 0.08}
