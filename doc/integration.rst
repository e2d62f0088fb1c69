Integration notes
=================

Huckaback-SKR is one flat block, ``huckaback_skr`` at ``LANES`` = 4, in a 4:1 strip of
562.032 x 142.560 um (80,124 um2) with the noise-reduction block to the north and the compositor to the
south. These notes are for the chip team that places it in the ISP. Every figure names the run it comes
from: r22 is the newest layout (commit 24978d5: r21's placement and routing with the M9 share over the
line buffers), r19 the release run of release 1.1 (commit 1482255) and
r17 that of release 1.0 (commit b6d2bc0). The ports, registers and test registers are specified in "Huckaback-SKR interface", the test procedures in
"Huckaback-SKR test" and the scan chains in "Huckaback-SKR scan chains".

The outline is larger than the 542.808 x 137.700 um (74,745 um2) at which it was frozen. The redesigned
solver and the synthesis that keeps its units apart do not fit the frozen core at 54%, so the flow builds
a 4:1 strip at 54%. The pin sides, layers and order are those of the frozen outline, and the positions
below are those of r22's hand-off LEF (the same as r21's).

Clocks
------

``core_clk``, ``ctrl_clk`` and ``jtag_tck`` are asynchronous to each other in mission mode, in BIST and in
capture. Every crossing inside the block goes through a two-flop synchronizer or a four-phase handshake,
and the constraints bound each crossing path to 943 ps with no hold check. In scan shift the tester drives
all three from one source at 5 ns, rising together, and they are timed as one clock, so the chip must be
able to deliver them in phase at the block's pins.

==========  ============  ========  =====================================  ==========
clock       period        shift     insertion delay at SS, min/mean/max    skew
==========  ============  ========  =====================================  ==========
core_clk    943 ps        5 ns      477.3 / 496.3 / 543.5 ps               66.3 ps
ctrl_clk    3.759 ns      5 ns      117.3 / 121.1 / 165.8 ps               48.4 ps
jtag_tck    20 ns         5 ns      179.4 / 182.1 / 193.8 ps               14.5 ps
==========  ============  ========  =====================================  ==========

The insertion delays are r22's (the project's clock report on its final database, 27,983, 114 and 175
registers). The uncertainty is 28 ps for setup and 8 ps for hold in every mode. Port budgets count from
the mean clock arrival at the domain's registers, not from the clock pin, so the chip times these ports
with the block's clock arriving at that mean. In shift the mean arrivals of the three trees differ by up
to 375 ps (r22's clock report at SS: core_clk's mean against ctrl_clk's), which the lockup latches of
the chains absorb.

Resets
------

Each reset is asserted asynchronously. ``core_rst_n`` and ``ctrl_rst_n`` reach the logic of their domain
from the second stage of the domain's reset synchronizer, which takes the pin's fall at the next edge, so
every flop of the domain sees the reset at one clock edge. The port gates of ``s_axis_tready``,
``m_axis_tvalid`` and ``reg_ack`` also take the pin itself, so the ports go quiet with no clock edge, and
release waits for the second stage. The logic itself is reset synchronously, because the kit has no
scan flop with an asynchronous reset, so ``core_clk`` and ``ctrl_clk`` must run while their resets are
asserted. ``jtag_trst_n`` clears the TAP's flops directly, so TCK may be parked while it is low. Release it
with TMS high or with TCK parked, so that a flop that misses its recovery time is still in
Test-Logic-Reset. In test mode both synchronizers are bypassed and the reset pins reach their flops
directly.

=================  =========================  ====================================================================
reset alone        minimum length             effect (RTL)
=================  =========================  ====================================================================
``core_rst_n``     4 ``core_clk`` cycles      Clears the pipeline, frame state, settings, status, table access
                   (3.77 ns)                  and the BIST controller, whose run is aborted and not restarted.
                                              ``s_axis_tready`` and ``m_axis_tvalid`` are low throughout. The BIST
                                              fail flags and addresses and the core side of the register
                                              handshake are kept, so a register access in flight is completed
                                              after the reset. The kernel-profile tables keep their words,
                                              except that a BIST run aborted by the reset leaves them
                                              undefined. The TAP is not affected.
``ctrl_rst_n``     the longer of 5            Clears the ctrl side of the register handshake, and ``reg_ack`` is
                   ``ctrl_clk`` cycles        low throughout. An access already passed to the core completes
                   (18.8 ns) and 2            there, and its acknowledge is dropped. The reset must outlast that
                   ``ctrl_clk`` cycles plus   acknowledge, which can rise up to 3 ``core_clk`` cycles after the
                   4 ``core_clk`` cycles      ctrl side has cleared its request level. At the rated periods the
                                              5 ``ctrl_clk`` cycles suffice.
``jtag_trst_n``    10 ns, no TCK needed       Test-Logic-Reset at once: IDCODE selected, test mode 0, BIST start
                                              level 0, ``jtag_tdo`` 0. A running BIST finishes and its result
                                              stays readable.
=================  =========================  ====================================================================

"Huckaback-SKR interface" (section Resets) derives the minimum lengths and gives the outcome of every
access that meets a reset.

Pins
----

The pin map below is r22's hand-off LEF, at the pin centres. ``s_axis_`` and ``m_axis_`` face each other at the same height
on the west and east edges, below the SRAM row. Every other signal pin is on the south edge, the test,
scan and register port in the west third and ``core_clk`` with ``core_rst_n`` at the middle. The north
edge has no pin. Pins are 0.084 x 0.024 um on M4 (west and east) and 0.024 x 0.084 um or 0.096 um on M5
(south), at least 0.192 um apart.

==================================  ====  ======  ======  ===========================
ports                               pins  side    layer   position along the edge, um
==================================  ====  ======  ======  ===========================
``s_axis_`` (tdata, tvalid, tuser,  28    west    M4      y = 68.652 to 73.836
tlast, tready)
``m_axis_`` (tdata, tvalid, tuser,  28    east    M4      y = 68.652 to 73.836
tlast, tready)
``scan_in``, ``scan_out``           40    south   M5      x = 151.068 to 158.556
``ctrl_clk``                        1     south   M5      x = 166.188
``scan_en``                         1     south   M5      x = 170.220
``reg_`` (we, wdata, req, rdata,    83    south   M5      x = 170.412 to 186.156
addr, ack)
``jtag_`` (trst_n, tms, tdo, tdi,   5     south   M5      x = 186.348 to 187.116
tck)
``ctrl_rst_n``                      1     south   M5      x = 187.308
``core_clk``                        1     south   M5      x = 281.052
``core_rst_n``                      1     south   M5      x = 281.628
``VDD``, ``VSS``                    108,  over    M8, M9  the M8 and M9 straps of the mesh
                                    124   core
==================================  ====  ======  ======  ===========================

Each ``scan_out[n]`` stands 0.192 um east of its ``scan_in[n]``. The positions follow the placement of
each run and are read again from the abstract of the hand-off.

Port budgets
------------

The budgets are the delays outside the block, against the domain's clock at the period of the mode
(constraints of the four modes). Every minimum delay is 0. In func, capture and bist the inputs are
driven by BUFx2 (pixel, register and test port) or BUFx4 (clocks, resets, ``scan_en`` and ``scan_in``),
and the outputs drive 4 fF, ``jtag_tdo`` 10 fF. In shift the pixel, register and TDI inputs take BUFx4 and
``scan_en`` and ``scan_in`` BUFx2, and ``scan_out`` drives 10 fF.

==========================================  ========  =========  =========  =========  =========
ports                                       clock     func       capture    bist       shift
==========================================  ========  =========  =========  =========  =========
``s_axis_tdata``, tvalid, tuser, tlast      core_clk  380 ps     380 ps     380 ps     380 ps
``s_axis_tready``                           core_clk  380 ps     380 ps     380 ps     380 ps
``m_axis_tready``                           core_clk  425 ps     425 ps     425 ps     425 ps
``m_axis_tdata``, tvalid, tuser, tlast      core_clk  425 ps     425 ps     425 ps     425 ps
``reg_req``, we, addr, wdata                ctrl_clk  2.07 ns    2.07 ns    2.07 ns    2.07 ns
``reg_ack``, rdata                          ctrl_clk  2.07 ns    2.07 ns    2.07 ns    2.07 ns
``jtag_tms``                                jtag_tck  8 ns       8 ns       8 ns       held 0
``jtag_tdi``                                jtag_tck  8 ns       8 ns       8 ns       2.25 ns
``jtag_tdo``, launched on the falling edge  jtag_tck  8 ns       8 ns       8 ns       not timed
``scan_en``                                 core_clk  held 0     held 0     held 0     2.25 ns
``scan_in``                                 core_clk  2.25 ns    2.25 ns    2.25 ns    2.25 ns
``scan_out``                                core_clk  2.25 ns    380 ps     2.25 ns    2.25 ns
``core_rst_n`` (assertion, inside)          core_clk  943 ps     943 ps     943 ps     5 ns
``ctrl_rst_n`` (assertion, inside)          ctrl_clk  3.759 ns   3.759 ns   3.759 ns   5 ns
``jtag_trst_n`` (assertion, inside)         jtag_tck  20 ns      20 ns      20 ns      held 1
==========================================  ========  =========  =========  =========  =========

Paths from ``scan_in`` are not timed outside shift: ``scan_en`` is 0 there, the SI pins capture nothing,
and the constraints hold ``scan_in`` at 0 as the crossing check does. In shift, ``scan_en`` is timed to
every SE pin and clock-gate test enable (r22: +1,729.8 ps at SS, at lane 3's clock gate). The tester
compares ``scan_out`` only while shifting, so in capture it keeps the flow's 380 ps, and in func and bist
test mode holds it at 0. The reset rows are the bound on the assertion path from the pin to every flop of
the domain. r22's sign-off timing found no port miss in any mode or corner.

Supplies
--------

``VDD`` and ``VSS`` are the M8 and M9 straps of the block's mesh, which the chip reaches from above. The cell
rails on M1 and M2 reach upright M7 straps 0.544 um wide every 10.8 um, and these reach a mesh on M8 and
M9 of straps 2 um wide with 1 um gaps, a strap every 3 um, alternately VDD and VSS. West of the line
buffers' east end (x = 75 um), the M9 straps that lie under no VDD bump pad are VSS, since the six
line-buffer SRAMs draw 12 mW in the north-west corner, where the bump array puts a VDD bump and the
nearest VSS bumps stand 65 um away. That gives VDD 85 and VSS 101 M9 straps, and each rail 23 M8 straps
(r22's hand-off LEF: 23 M8 and 85 M9 strap shapes for VDD, 23 and 101 for VSS). Each SRAM is reached by
short M5 straps over it, from its M4 supply bars to the M8 mesh.

The chip feeds the block from one bump array on a 50 um pitch over it, from (25, 25) um, which VDD and
VSS share as a checkerboard: the bump in column i and row j (counted from 0 at the south-west) is VDD when
i + j is even and VSS when it is odd. Over the die that is 11 columns of 3 rows, 17 VDD and 16 VSS
bumps, each a 16 um pad over the M9 straps of its rail (the feed points that ``make bump-sources`` wrote
from r22's final database, the same as r21's). The IR analysis takes these feed points and each SRAM at 2
mW (20 mW for the ten), because the SRAM model has no power of its own. The limit is 3% at 1.25 times the
workload's power, which is 2.4% at the workload's own power.

The figures below are the sign-off command's IR check on r22's final database, which passes both rails.
The worst VSS point is the clock buffer of line buffer 0's SRAM
at (11.772, 140.94) um, in the north-west corner, 65 and 67 um from the nearest VSS bumps at (75, 125) and
(25, 75) um; the worst VDD point is the clock buffer of line buffer 5's SRAM at (63.99, 141.21) um.

=====  ========================  ====================  ===================  ===========================
rail   at the workload           at 1.25 times         share of the 3%      source
=====  ========================  ====================  ===================  ===========================
VSS    2.09% (14.6 mV)           2.61%                 87%                  r22, sign-off IR, 16 bumps
VDD    1.64% (11.5 mV)           2.05%                 68%                  r22, sign-off IR, 17 bumps
=====  ========================  ====================  ===================  ===========================

All of these are estimates. The drop at 1.25 times is the workload's drop scaled in proportion, and the
SRAM power is assumed. The mesh cannot take more metal on M8 and M9: each carries 2 um straps, 2 um being
the layers' maximum width, and the rule deck asks 1 um between M8 edges 1 um long or more (M8.S.8), so no
strap width packs the layer more densely. The M7 straps are 0.544 um wide, the widest that M7's width
table allows.

Floorplan and neighbours
------------------------

The core is inset 1.08 um from the outline on every side (r22: core 559.872 x 140.400 um). The ten SRAMs
stand against the north edge, from y = 99.456 to 141.456 um, 1.10 um inside the outline: six line buffers
in mirrored pairs at the west end (x = 1.08 to 75.00 um) and one table in each lane slice, at x = 142.40,
260.55, 378.70 and 497.18 um (r22). Inside the block each SRAM has a halo of 1.08 um without rows or
taps, and soft placement keep-outs cover the seven pin channels between the SRAMs and their logic.

The block defines no routing blockage of its own, because it uses every layer over its whole area.
Signals route on M2 to M7, and the supply on M1, M2 and M7 to M9, with M5 over the SRAMs. The abstract
LEF marks every occupied layer as blocked over the whole outline, so no chip route can cross the block on
M1 to M9. Nothing of the block lies outside its outline: its cells keep the 1.08 um inset, and its pins
stand on the outline on the west, east and south edges only.

Test port
---------

* The block is one TAP in the chip's JTAG chain, with its own TRST. TMS goes straight to the controller
  and TDI straight to the instruction and data registers, so BYPASS is one bit, IDCODE 32 bits and the
  instruction register 4 bits, with Capture-IR 0001.
* TDO changes on the falling edge of TCK and is driven 0 outside Shift-IR and Shift-DR. It is never
  high-impedance, so a chip that needs TDO tri-stated at its pad provides the enable itself.
* The IDCODE is the parameter ``IDCODE`` of ``skr_tap`` (default 32'h1534_B001). Its manufacturer field is
  0 and must be set by the chip team.
* Test mode is set only through the SCAN_CONFIG register, and BIST is started and read only through
  BIST_CONTROL and BIST_RESULT. In a chain of several TAPs the other TAPs are put in BYPASS, and the IR
  and DR scans of "Huckaback-SKR test" (section Scans) are lengthened by their bits. In scan shift the
  tester holds ``jtag_tms`` low in Run-Test/Idle and pulses all three clocks together at 5 ns, with
  ``scan_en`` high.

Estimates from the SRAM model
-----------------------------

The SRAM has a typical view only (``fakeram7_256x32``, 0.7 V), which both the SS and the FF corner read
with a 10% derate in place of the cells' 5%. These figures rest on it and are estimates:

* Timing of every path that starts or ends at an SRAM pin, at every corner, and the hold repair on the
  SRAM inputs.
* The SRAM arcs of the Liberty timing models in the hand-off.
* The SRAM power of 2 mW each, and so the IR drops above.

Hand-off views
--------------

``make handoff`` writes them to ``build/handoff/`` from the final database: the GDS, the netlist with and
without supplies, an abstract LEF, one Liberty timing model for each of SS and FF (each written in a
session with only its own corner's libraries, and from the functional constraints without a driving
cell), SPEF, the four mode SDC files, the scan chain description and the test-port description. The mode
SDC files in ``sdc/`` are the project's sources, which read the sign-off command's ``sdc.tcl`` for the mean
clock arrival. Beside them, ``sdc/huckaback_skr_MODE_CORNER.sdc`` is each mode read on the final database
at SS and at FF and written back by ``write_sdc``: every port budget is a number, taken against the clock
pin of a register whose arrival is the mean (``-reference_pin``), so that these files need only the
netlist. The chip team replaces the port budgets with its own. The timing models are for the functional
mode only. The SRAM model has no layout, so each SRAM cell of the GDS holds only its LEF abstract (pins
and obstructions, 8.360 x 42.000 um), where the chip team places the real macro.

Software
--------

* Tables and line buffers are undefined after BIST, so software loads the kernel-profile tables again
  after every BIST run, with ENABLE low.
* Frame-shaping settings take effect at the next start of frame. Clearing ENABLE closes the frame in flight
  at an output row boundary, after which tables can be loaded.
