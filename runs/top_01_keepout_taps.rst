godwit_fdd: taps in the keep-out
================================

This was the first run of the top from the tile's abstract through global
placement, with the keep-out made of a placement blockage and routing
blockages on M1 to M7. It stopped in the flow check after global
placement::

    [WARNING PSM-0038] Unconnected shape on net VDD at (406.998um, 132.561um) - (407.106um, 132.579um), layer: M1.
    [WARNING PSM-0039] Unconnected instance TAP_TAPCELL_ROW_482_3_16411/VDD at location (407.052um, 132.570um).
    FLOW CHECK: check_power_grid VDD: PSM-0069

The tap step cuts rows around macros but not at a placement blockage, so it
put a column of taps just inside the keep-out's west edge (x = 407.05 um).
pdngen had already cut the rails there at the routing blockages, which left
those taps and short rail pieces unconnected. The macro and pin stage now
splits every row that crosses the keep-out into a west and an east row, so
no site, tap or rail is left inside it.

The same check also reported::

    Warning: There are 2 input ports missing set_input_delay.
      cfg_rst_n
      core_rst_n

The two resets are asynchronous and bounded by set_max_delay on purpose, so
the check now accepts exactly those two inputs without an input delay and
still fails on any other.

Scan stitching had run before the check stopped: chain 6 held 5,175 flops
and chain 7 held 81, with each synchronizer's stages next to each other.
Nothing after global placement was reached in this run.
