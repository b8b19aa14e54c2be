# Flow-only setup margin into the tiles
# The top times a tile through its Liberty view, whose setup arcs
# write_timing_model writes without the 5% OCV derate on the tile's own
# clock tree and input logic. On run top_15 the spine broadcast into
# tile_11 passed by 2.3 ps against the view and missed by 24.5 ps in flat
# timing: the view's setup arc was 26.7 ps more generous than the expanded
# tile's clock, logic and setup time (probe with OpenSTA at SS on the views'
# netlist and SPEF). A clock uncertainty of 27 + 27 ps on the tiles' clock
# pins gave -24.7 ps on that path, so the flow's repair sees the flat
# figure. The SDC keeps the specification's 27 ps for sign-off.
set_clock_uncertainty -setup 54 [get_pins tile_*/core_clk]
