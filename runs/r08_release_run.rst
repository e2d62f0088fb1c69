r08: first release run from a clean checkout
============================================

``make signoff JOBS=10`` ran in a clean clone of commit 453556e (the frozen RTL), with its build folder
empty, from 03:07. It reached the last iterations of detailed routing, where the kernel stopped it for
want of memory. This record gives every stage that finished.

.. image:: r08_global_route.png

Stages
------

=========================  =================  ==================  =========  ================================
stage                      setup WNS / TNS    hold WNS            area       notes
=========================  =================  ==================  =========  ================================
synthesis                  n/a                n/a                 34,676     242,208 cells
detailed placement         -295.0 / -590 ns   +4.5 ps             37,439     1,411 repair buffers, 50%
clock tree, before repair  -694.0 / -737 ns   -462.8 ps           n/a        branches 428.0 to 440.7 ps
clock tree                 -337.5 / -754 ns   +9.8 ps             39,001     3,375 hold buffers, 52%
global route, before       -399.0 / -994 ns   -2.6 ps             n/a        no overflow
global route, repaired     -353.1 / -918 ns   +10.0 ps            n/a        308 buffers, 229 hold buffers
=========================  =================  ==================  =========  ================================

Area is in um2, slack at SS with hold the worse of SS and FF, on placement or global-route parasitics.
Global routing took 3 minutes::

    Total         10714489       2615033           24.41%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1958729 um

Own checks on the tree
----------------------

The project's scripts ran on the clock tree database of this run::

    core_clk  28211 registers  insertion delay min  311.7  mean  435.4  max  475.1 ps  global skew  163.4 ps
    PASS core_clk: 126 port registers, worst -46.5 ps from the mean at u_input/entry_0[7]_reg (limit 47.2 ps)
    FAIL utilization 51.6% of the core (target 54%)

The port-register limit is read as 5% of the period; read as 30 ps, the input registers fail by 16.5 ps.
Utilization shows that cells and taps grew 6.6% from the scan-sized synthesis, against the 12% that the
floorplan allowed, so the floorplan now allows 7% (commit 3703d11), which gives about 53.8% on the same
netlist.

Paths
-----

After the tree, 5,721 endpoints fail setup, in a flat spread. The worst groups, each at its worst
endpoint::

    lane/u_weight.product        51   -337 ps
    lane/u_refine.mul_low        43   -322 ps
    lane/u_solver.g_fms        1030   -321 ps
    lane/u_solver.recip          44   -310 ps
    lane/u_solver.readable      571   -297 ps
    lane/u_refine.u_steer       802   -255 ps
    u_gradcov/u_steer           221   -250 ps

These are the multiplier and adder stages of r07, each about 300 ps over its 750 ps budget once placed.

Own checks after global routing
------------------------------

``make -k own-checks`` ran on the database after global routing and its repair, with its hold buffers::

    28327 flops, 1675 shift cycles, 447 s in all
    SCAN SHIFT PASS
    XPROP PASS
    PASS SLVT 55195 of 253886 standard cells, 21.74% (limit 35%)
    PASS bist_cycles 2566 (limit 4000)
    BIST GATESIM PASS
    ok   20 chains of 1414 to 1419 cells over 28327 scan flops, longest hop 35.7 um
    check_floorplan: passed

The BIST gate simulation found both injected stuck-at faults (macro 2 at 0x35, macro 9 at 0xC4) at their
addresses. The scan shift check's bad input did not judge at first: its edit looked for chain 5's first
flop through plain buffers only, and hold repair had put HB cells on that scan input, so the edit stopped
before the simulation. The edit now also passes HB cells.

Detailed route
--------------

The SRAM pins now lie on their tracks, and the router passed the point where r06 stopped. Its first pass
took 16 minutes with 10 threads. The violations after each iteration::

    84859  18654  16286  1106  214  106  86  67  66  63  61  61

In the 12th iteration (stubborn tiles), 67 minutes in, the kernel stopped it::

    Out of memory: Killed process 21286 (openroad.bin) total-vm:43659944kB, anon-rss:42856372kB

The router held about 37 GB, and the project's own checks ran beside it on the same machine (about 10 GB
for the clock report). No routed database was written, so the ECO stage, fill, GDS and the sign-off
command did not run. The router needs the machine to itself.

Not checked
-----------

No detailed-route DRC listing, extraction, GDS, LVS, IR drop, power or sign-off timing: the run did not
reach them. The 61 violations left were not listed by type.
