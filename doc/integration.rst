Integration notes
=================

These notes are for the chip team that places Huckaback-SKR in the ISP. The ports, registers and test
registers are specified in ``interface.rst``.

Clocks and resets
-----------------

* ``core_clk`` (943 ps), ``ctrl_clk`` (3.759 ns) and ``jtag_tck`` (20 ns) are asynchronous to each other.
  Every crossing inside the block goes through a two-flop synchronizer or a four-phase handshake.
* ``core_clk`` and ``ctrl_clk`` must run while their resets are asserted. Each domain releases its reset
  through its own synchronizer, and the logic behind it is reset synchronously, so a stopped clock leaves
  the domain unreset.
* ``jtag_trst_n`` clears the TAP controller, the instruction register, test mode and the BIST start level
  asynchronously, so TCK may be parked while TRST is low. Release it with TMS high or with TCK parked.
  The controller then stays in Test-Logic-Reset, so a flop that misses its recovery time still holds
  its cleared value.
* The raw ``core_rst_n`` and ``ctrl_rst_n`` reach the logic of their domains through an AND with the
  second synchronizer stage, so assertion needs no clock edge. Release waits for the second stage.
* Minimum reset lengths: ``core_rst_n`` 4 core_clk cycles, ``ctrl_rst_n`` 5 ctrl_clk cycles, ``jtag_trst_n``
  10 ns. ``interface.rst`` derives them.

Test port
---------

* The block is one TAP in the chip's JTAG chain. TMS goes straight to the controller and TDI straight to
  the instruction and data registers, so BYPASS is one bit and IDCODE 32 bits. TDO changes on the falling
  edge of TCK and is low outside Shift-IR and Shift-DR.
* The IDCODE is the parameter ``IDCODE`` of ``skr_tap`` (default 32'h1534_B001). Its manufacturer field is
  0 and must be set by the chip team.
* Test mode is set only through the SCAN_CONFIG register. In scan shift the tester holds ``jtag_tms`` low in
  Run-Test/Idle and pulses all three clocks together at 5 ns, with ``scan_en`` high.

Floorplan neighbours
--------------------

The block is a 4:1 strip with the noise-reduction block to the north and the compositor to the south.
``s_axis_`` pins are on the west edge, ``m_axis_`` pins on the east edge, and the register, test and scan
ports with ``ctrl_clk`` and ``ctrl_rst_n`` in the west third of the south edge. ``core_clk`` enters at the
middle of the south edge, with ``core_rst_n`` beside it. Signals use M1 to M7, and the supply mesh is on
M8 and M9, whose M9 straps take the bumps.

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
mode only.

Software
--------

* Tables and line buffers are undefined after BIST, so software loads the kernel-profile tables again
  after every BIST run, with ENABLE low.
* Frame-shaping settings take effect at the next start of frame. Clearing ENABLE closes the frame in flight
  at an output row boundary, after which tables can be loaded.
