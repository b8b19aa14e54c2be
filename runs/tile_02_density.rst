fdd_tile: placement density
===========================

The first placement asked for a density of 0.62, which the placer replaced
by its minimum of 0.75 because of the cell padding (tile_01). We set the
tile's density to 0.76 in the flow so that the setting is the one used, and
rebuilt from synthesis. The netlist came out the same (25,620 cells).

The worst path after detailed placement moved from the lane A operand to
the multiplier's carry-save stage, which is where the cycle is spent::

    Startpoint: u_lane_b/rd_negate$_DFFE_PP_
    Endpoint: u_lane_b/u_mult.partial_carry_q[37]$_DFFE_PP_
             837.88   data arrival time
             838.10   data required time

======================  ========  ========
figure                  tile_01   tile_02
======================  ========  ========
density                 0.62      0.76
cells                   24,066    24,086
SLVT share              23.0%     23.3%
utilization             52.8%     52.9%
WNS at SS (ps)          -5.5      0.2
TNS at SS (ps)          -20.7     0.0
read port 0 (ps)        0.1       11.2
read port 1 (ps)        39.4      12.1
read port 2 (ps)        43.7      95.5
read port 3 (ps)        23.1      105.7
read port 4 (ps)        24.0      6.5
======================  ========  ========

The placement is timing-driven and the read ports compete with the
multiplier for the same area, so their slacks move by tens of ps between
runs. All five close in one cycle with no exception at this stage. The
clock tree, hold repair and routing are still to come, and the
architecture's budget keeps about 300 ps of the read for them.

``make check-floorplan-tile`` passes on this database (52.9%, two chains of
849 flops). On a copy with one pin moved to the north edge and one flop cut
out of chain 1 it fails as it should::

    FLOORPLAN FAIL: pin op_a_en is not on the south edge
    FLOORPLAN FAIL: chain 1 does not reach scan_out[1] after 0 flops
    FLOORPLAN FAIL: chains hold 849 of 1698 scan flops
    Error: check_floorplan.tcl, 305 check_floorplan fdd_tile: 3 faults

The flow's own checks were shown the same way from a scratch copy of the
global placement stage. An SDC line naming a port that does not exist
stopped it at the read::

    Error: global_place.tcl, 4 constraints/fdd_tile/func.sdc: 2 warnings, first: [WARNING STA-0366] port 'op_a_enable' not found.

and an SDC without its output delays stopped it after stitching::

    FLOW CHECK: check_setup: Warning: There are 38 output ports missing set_output_delay.
    Error: global_place.tcl, 16 flow check: 1 faults

Not checked here: hold, routing, corners other than SS.
