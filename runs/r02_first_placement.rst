r02: first placement on the designed floorplan
==============================================

The netlist of r01 went through ``make detail``: floorplan, taps and grid, the scan flop swap, global
placement, chain stitching, port buffers, ``repair_design``, ``repair_timing`` and detailed placement, with
8 threads. The stages after synthesis took about 20 minutes.

.. image:: r02_detail_placement.png

Floorplan
---------

``flow/floorplan.tcl`` sizes the strip from the synthesized cell area grown for repair, at 54%::

    outline: cells 37329 um2 (with growth), macros 3511 um2, core 549.29 x 137.70 um
    slices: west and front end 86.8 um, lanes 114.48 116.208 114.696 117.072 um
    [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 551.448 139.860 ) um

The die is 551.4 x 139.9 um, twice the length of the plan's first estimate, because the netlist is 5.2 times
its planned size. ``scripts/check_floorplan.tcl`` passed on the stitched database::

    ok   core 549.3 x 137.7 um, aspect 3.99
    ok   slice gen_lane[0].u_lane 87.9 to 202.4 um at 48.5%
    ok   10 SRAMs checked for edge, grid, orientation, keep-outs and halos
    ok   191 pins on their sides
    ok   20 chains of 1226 to 1233 cells over 24587 scan flops, longest hop 38.7 um

Global placement
----------------

The first attempt ran timing-driven global placement. At 267,000 instances its resizer passes had not
finished the first of two timing iterations after 60 minutes, and it was stopped. Without timing-driven mode
the same placement takes 2.5 minutes, so ``flow/place.tcl`` no longer asks for it. The lane slices are
placement seeds, not regions, because hard regions made the placer diverge (GPL-0305) on a smaller netlist.

Scan chains
-----------

The first stitch left chain 7 ending 54.4 um from ``scan_out[7]``, and the floorplan check failed::

    FAIL chain 7: 54.4 um from its last cell to scan_out

The bridge pass, which borrows a flop from another chain to split a long hop, had taken chain 7's last
stepping stone. Stones are now never borrowed. The chains are 1,226 to 1,233 flops long, with 146 DLLx1
lockup latches and a longest hop of 38.7 um.

Timing
------

``detail.log`` at SS, ideal clocks, placement parasitics::

       0* | ... | -938.683 | -1487819.0 | -4063386.0 |  13690 | gen_lane\[0\].u_lane/rhs\[28\]_reg/D
    final | ... | -540.815 | -1475245.1 | -3691548.0 |  13600 | gen_lane\[2\].u_lane/rhs\[110\]_reg/D
    worst slack max -539.6
    worst slack min 4.3
    Design area 37477 um^2 50% utilization.

=================  ===================  ===================
figure             after repair_design  after repair_timing
=================  ===================  ===================
setup WNS (ps)     -938.7               -539.6
setup TNS (ns)     -4,063               -3,688
failing endpoints  13,690               13,600
hold WNS (ps)      n/a                  +4.3
=================  ===================  ===================

The worst core_clk endpoints are the lanes' captured moments and right-hand sides and the solver's store
(``gen_lane[2].u_lane/rhs[110]_reg``, ``moments[247]_reg``, ``u_solver.store[114]_reg``), about 1.42 ns of
arrival against 887 ps required. These stages take a tap's products into 21 moments, or convert and store
solver operands, in one cycle each. The ``scan_en`` net was buffered by ``repair_design`` as a chain of
BUFx24 cells 3.07 ns long (slack -385 ps against its bound); it needs a buffer tree. ``repair_timing`` only
repaired the worst path of each group, with passes bounded, because repairing every endpoint of a netlist
that misses by half a period ran for hours and cannot close it.

Next
----

The RTL must be cut in size and re-pipelined before routing is worth starting: the lane's slot schedule has
no slack around the moment and refine stages, so the fix is a new lane schedule, not resizing. The
``scan_en`` tree goes into the flow.

Not checked
-----------

No clock tree, routing or extraction. Timing is on estimated parasitics with ideal clocks.
