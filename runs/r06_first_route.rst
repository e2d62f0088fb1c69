r06: first clock tree, global route and detailed route
======================================================

The flow ran from a new floorplan to detailed routing (``make -f flow/Makefile droute``, 8 threads to the
tree, 10 for routing) on the RTL and synthesis of r04, with the flow of commit 71274f0: the ``scan_en``
trunk, ``core_rst_n`` beside ``core_clk``, the output assembler seeded at the east edge and the clock tree
of r05.

.. image:: r06_global_route.png

Results
-------

=================================  ===================  =======================
stage                              setup WNS / TNS      hold WNS / TNS
=================================  ===================  =======================
detailed placement                 -529.6 ps / -3,278   +4.7 ps / 0
clock tree, before repair          -645.7 ps / -3,777   -469.8 ps / -68.8 ns
clock tree, after repair           -507.8 ps / -3,321   -35.3 ps / -0.31 ns
global route, after repair         -556.5 ps / -3,792   -43.8 ps / -0.37 ns
=================================  ===================  =======================

TNS is in ns. The tree took 2,995 hold buffers at both corners, and global routing ended with no
overflow::

    Total         10770006       2941842           27.32%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 2182198 um

Every hold miss left after the tree lay at the line buffers' write data. The hold path to
``u_linebuf/u_sram_0.u_macro/wd_in[14]`` at FF showed why (launch, then capture)::

            249.8  249.8   clock network delay (propagated)
            472.1  472.1   clock network delay (propagated)
             50.0  512.9   library hold time
                   -35.3   slack (VIOLATED)

The SRAM clock pins hung on the nearest leaf net of their slice, which stood 45 to 80 um from the pin
channels, with four pins on one net. The clock now reaches each SRAM through a buffer of its own beside
the pin, fed from one level above the nearest leaf (commit 453556e), which gave +9.8 ps of hold after the
tree on the placement of r07.

Detailed routing stopped 3 minutes into its first pass::

    [WARNING DRT-0419] No routing tracks pass through the center of Term u_linebuf/u_sram_5.u_macro/wd_in[9]
    [ERROR DRT-0255] Maze Route cannot find path of net gen_lane\[1\].u_lane/u_table.macro_wdata\[30\] ...

with 750 such warnings, one for every SRAM pin. The fakeram's pins are 24 nm squares on M4 whose centres
lie at 0.012 + 0.048 k um from the macro's origin, like the M4 tracks from the die's. The floorplan had
stood the macros on a row boundary, 93.96 um, which is half a track pitch off. The macros now stand on a
multiple of 0.048 um.

Not checked
-----------

Nothing was routed in detail, so there is no DRC, extraction or sign-off figure from this run. Memory
reached 25 GB at 20% of the router's first pass with 10 threads.
