r09: second release run from a clean checkout
=============================================

``make signoff JOBS=8`` ran in a clean clone of commit 31cc7b7, with its build folder empty, from 08:07
UTC on 2026-12-23, on a machine with nothing else large running. Its RTL is the frozen RTL with the one
change since the freeze (the lane clock gate open during reset), and its scan stitching is the one that
places the scan ports on free tracks (commit 735dbc5). An earlier start of the same commit ended with its
machine after the clock tree, with the same figures up to there.

The run stopped in detailed routing, like r08: in the router's first stubborn-tiles iteration the kernel
stopped it for want of memory. No routed database was written, so the ECO stage, fill, GDS and the sign-off
command did not run. The project's own checks then ran on the global-route database.

.. image:: r09_global_route.png

Stages
------

=========================  =================  ==================  =========  ================================
stage                      setup WNS / TNS    hold WNS            area       notes
=========================  =================  ==================  =========  ================================
synthesis                  n/a                n/a                 34,759     242,957 cells
floorplan                  n/a                n/a                 n/a        die 540.432 x 137.160 um
scan stitching             n/a                n/a                 n/a        20 chains of 1,413 to 1,418
detailed placement         -294.8 / -548 ns   +4.1 ps             37,518     52% of the core
clock tree, before repair  -636.3 / -696 ns   -458.2 ps           n/a
clock tree                 -324.8 / -641 ns   -9.1 ps             39,084     3,526 hold buffers, 54%
global route, before       -375.0 / -870 ns   -6.4 ps             n/a        no overflow
global route, repaired     -348.3 / -822 ns   +9.4 ps             n/a        313 buffers
detailed route             n/a                n/a                 n/a        73 violations after iteration 8
=========================  =================  ==================  =========  ================================

Area is in um2 of cells and macros over the core (72,667 um2); slack is at SS with hold the worse of SS
and FF, on placement or global-route parasitics. The clock tree's hold repair stopped 9.1 ps short at one
SRAM data pin (RSZ-0064), and global routing's repair cleared it. The figures of every stage up to global
routing equal those of the earlier start of the same commit. Global routing took under 3 minutes::

    Total         10278399       2601122           25.31%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1949434 um

Detailed route
--------------

With 8 threads, the router's violation count (DRT-0199) and its time and memory after each iteration::

    iteration  kind           violations  elapsed   memory   peak
    0          optimization       83,314  43:25    31.8 GB  32.9 GB
    1          optimization       18,319  33:24    31.8 GB  33.2 GB
    2          optimization       15,529  26:56    30.9 GB  33.2 GB
    3          optimization        1,024  13:06    30.6 GB  33.2 GB
    4          optimization          184   3:01    30.6 GB  33.2 GB
    5          optimization           94   1:13    30.6 GB  33.2 GB
    6          guides tiles           77   0:26    30.6 GB  33.2 GB
    7          guides tiles           73   0:23    30.6 GB  33.2 GB
    8          guides tiles           73   0:21    30.6 GB  33.2 GB

All 73 are on M3, 35 metal spacing and 38 shorts. Iteration 9, the first of the stubborn-tiles kind, kept
the count at 73 while the router's memory rose from 31.2 GB at 10% to 38.2 GB at 40% and 45.9 GB at 50%,
six minutes in, and the kernel stopped it::

    Out of memory: Killed process 15725 (openroad.bin) total-vm:49737404kB, anon-rss:49020412kB

Nothing else large ran on the machine then, so r08's record, which put its stop down to the own checks
running beside the router, is corrected here: both runs stopped in the stubborn-tiles iterations.

Change for the next run (commit 2d5e855): the detailed route stage stops after iteration 8, where r09 had
73 violations at a 33.2 GB peak, and writes its database and its violation report, so that ECO, fill, GDS
and the sign-off command run and judge what is left. The ECO stage's reroute has the same limit. On the
platform's example design (gcd), a second ``detailed_route`` call on a routed block, with nothing changed,
started again at iteration 0 over the whole block, so a reroute in the ECO stage, if its hold repair
changes any cell, works over the whole block again.

Own checks on the global-route database
---------------------------------------

``make -k own-checks OWN_DB=build/flow/groute.odb`` ran in the run's clone after the router stopped: the
scan shift first, then, to save time, its bad input and the other checks with ``make -k -j3``, beside the
CI run of commit ef309f3. Each check's bad input ran and failed as it must. The good runs::

    28327 flops, 1674 shift cycles, 832 s in all
    SCAN SHIFT PASS
    XPROP PASS
    PASS SLVT 54985 of 254653 standard cells, 21.59% (limit 35%)
    PASS utilization 53.9% of the core (target 54%)
    PASS region gen_lane[0].u_lane: 15163 um2 at 54.1%
    PASS region gen_lane[1].u_lane: 15163 um2 at 53.8%
    PASS region gen_lane[2].u_lane: 15222 um2 at 53.3%
    PASS region gen_lane[3].u_lane: 15396 um2 at 52.5%
    PASS region west and front end: 11722 um2 at 56.4%
    core_clk  28237 registers  insertion delay min  304.9  mean  431.7  max  466.7 ps  global skew  161.8 ps
    ctrl_clk    129 registers  insertion delay min  115.8  mean  118.3  max  126.1 ps  global skew   10.3 ps
    jtag_tck    163 registers  insertion delay min  208.0  mean  209.6  max  219.9 ps  global skew   11.9 ps
    PASS core_clk: 126 port registers, worst -31.9 ps from the mean at u_input/entry_0[23]_reg (limit 47.2 ps)
    PASS bist_cycles 2566 (limit 4000)
    BIST GATESIM PASS
    ok   20 chains of 1413 to 1418 cells over 28327 scan flops, longest hop 36.7 um
    check_floorplan: passed

The BIST gate simulation found both injected stuck-at faults (macro 2 at 0x35, macro 9 at 0xC4) at their
addresses. Utilization now meets its target: the core sized from r08's growth gives 53.9% after global
routing, against r08's 51.7%. The worst core_clk port register is 31.9 ps from the mean (r08: 46.5 ps),
within 5% of the period and 1.9 ps over if the limit reads as 30 ps.

Not checked
-----------

No detailed-route violation listing by place, extraction, routed timing, ECO, GDS, DRC, LVS, antenna
check, IR drop, power or sign-off verdict: the run did not reach them.
