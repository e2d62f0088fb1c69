r05: clock tree trial and the removal of synthesis buffers
==========================================================

Two trials decided how the flow continues after detailed placement. Both ran with 6 to 8 threads on the
synthesized netlist of r04 (commit 242c2df RTL).

Clock tree on the r04 placement
-------------------------------

The first version of ``flow/cts.tcl`` ran on the detailed placement of r04, with ``scan_en`` still the
repair chain of r02. It builds the trunk of the specification (root buffer, riser, one repeater a slice on
the centre line, one free and one gated branch buffer a slice), lets the tree builder work below the
branch buffers and behind the clock gates, and then pads the early branches. The branch means at SS
before and after padding::

    round 0 core_clk_lane1_free       250.4 ps        round 1 core_clk_lane1_free  ... 410.8 to 421.7 ps
    round 0 core_clk_lane3_gated      424.7 ps        over all ten branches

A lane's gated branch is deepest, because its one clock gate feeds about 4,140 registers. The near slices'
free branches needed eight BUFx2 pads of about 19 ps each. The first version added one pad a round and
took two minutes a round, so the script now adds as many as each deficit holds and measures again.

Before repair the tree gave a setup WNS of -635.0 ps and a hold WNS of -446.4 ps (TNS -57.5 ns). After
bounded setup passes and hold repair at both corners with 10 ps of margin, 2,969 hold buffers::

    cts timing:
    worst slack max -497.2
    worst slack min 9.7
    Design area 39104 um^2 52% utilization.

On that database the project's clock report gave an insertion delay of 279 / 419 / 478 ps (min, mean,
max) on ``core_clk`` and port registers within 39.1 ps of the mean. Global routing stopped at once::

    [ERROR GRT-0080] Invalid pin placement.

because the floorplan had centred ``core_clk``'s pin on the die edge, 48 nm outside. The pin now lies
inside. Two faults of the trial were fixed before the next run: the trunk's buffers carried their nets'
names, which SPEF and Icarus read as one object, and ``core_rst_n`` entered in the west third, so that
its path to ``m_axis_tvalid`` crossed the strip (-403.8 ps against ``set_max_delay 943`` less the 425 ps
output budget). It now enters beside ``core_clk``, and the output assembler is seeded at the east edge,
where its cells had spread from x = 36 to 497 um.

Synthesis buffers removed before placement
------------------------------------------

The lanes' worst paths include selects that ABC buffered as long chains before placement (one crossed 25
buffers in 1.2 ns). We tried removing every synthesis buffer in the floorplan stage and letting repair
build the trees from the placement::

    [INFO RSZ-0026] Removed 19770 buffers.
    [INFO RSZ-0038] Inserted 12082 buffers in 3433 nets.
           0* | ... | -1284.002 | ... | gen_lane\[3\].u_lane/u_solver.g_convert\[0\].convert.magnitude\[14\]_reg/D
        final | ... |  -840.408 | ... |  11082 |

==================================  ===================  =====================
figure at detailed placement        synthesis buffers    buffers removed
==================================  ===================  =====================
setup WNS (ps)                      -522.7               -840.4
setup TNS (ns)                      -3,512               -3,665
failing endpoints                   12,507               11,082
==================================  ===================  =====================

Repair's trees, built for slew and capacitance, were slower than ABC's, so the removal was reverted. The
long selects are being fixed in the RTL with registered copies instead.

Not checked
-----------

No routing. The trial tree was not extracted; all figures use placement parasitics.
