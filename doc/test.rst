Huckaback-SKR test
==================

Huckaback-SKR is tested through three structures. An IEEE 1149.1 test port on ``jtag_tck`` sets test
mode and starts and reads the memory BIST. The BIST controller runs March C- on all 6 + ``LANES`` SRAM
macros in parallel. All but 24 flops are scan flops on 20 scan chains, shifted with ``scan_en`` high in
test mode. The 24 are the test port's controller, instruction, update and TDO flops and the first flop
of each synchronizer. Ports and the register map are given in the interface description.

Test port
---------

The test port follows "Design of the testability structure of mixed-signal circuit based on
boundary-scan", section 2.1 (TAP controller design) for its 16-state controller and section 2.5 (test
register design) for the instruction, bypass and design-specific data registers. It is one TAP in the
chip's JTAG chain.

* TMS and TDI are sampled on the rising edge of TCK. Capture, shift and update act on the rising edge
  that leaves Capture-xR, Shift-xR and Update-xR.
* TDO changes on the falling edge and is 0 outside Shift-IR and Shift-DR, so the tester strobes it
  before the next rising edge.
* ``jtag_trst_n`` low sends the controller to Test-Logic-Reset at once, without TCK. It selects IDCODE
  and clears test mode and the BIST start level. It must be low for at least 10 ns.
* The instruction register has 4 bits and captures 0001. All registers shift LSB first, so TDI enters
  the MSB and bit 0 leaves on TDO first.

=================  =====  ======  ==========================================================
instruction        code   length  data register
=================  =====  ======  ==========================================================
IDCODE             0001   32      0x1534_B001, selected in Test-Logic-Reset
BIST_CONTROL       1000   1       BIST start level
BIST_RESULT        1001   92      done, refused and the result of every macro (101 bits at
                                  ``LANES`` = 5)
SCAN_CONFIG        1010   1       test mode
BYPASS             1111   1       captures 0. Every other code also selects BYPASS.
=================  =====  ======  ==========================================================

==============  ===============  ==============================================================================
register        bits             field
==============  ===============  ==============================================================================
IDCODE          [0]              1
IDCODE          [11:1]           manufacturer, 0x000 until it is set at chip integration
IDCODE          [27:12]          part, 0x534B
IDCODE          [31:28]          version, 1
BIST_CONTROL    [0]              start level. Capture-DR captures it and clears it, Update-DR with 1 sets it,
                                 with 0 leaves it clear.
BIST_RESULT     [0]              done
BIST_RESULT     [1]              refused
BIST_RESULT     [2 + 9m]         fail flag of macro m
BIST_RESULT     [3 + 9m +: 8]    first failing address of macro m
SCAN_CONFIG     [0]              test mode. Capture-DR captures it and Update-DR loads it. It is also
                                 cleared in Test-Logic-Reset.
BYPASS          [0]              captures 0
==============  ===============  ==============================================================================

Macros 0 to 5 are the line buffers, and macros 6 to 5 + ``LANES`` are the tables of lanes 0 to
``LANES`` - 1. The IDCODE is the ``IDCODE`` parameter of ``skr_tap``, and its manufacturer field must be set
before the chip's BSDL is written.

Scans
~~~~~

Every procedure below is made of the two scans in this table, each starting and ending in Run-Test/Idle.
The TMS values are given one per rising TCK edge.

=========  ============================  ==========================================================
scan       TMS                           TDI
=========  ============================  ==========================================================
IR scan    1 1 0 0, then 0 0 0 1,        the 4 code bits, LSB first, on the four edges in Shift-IR
           then 1 0
DR scan    1 0 0, then n - 1 zeros and   the n data bits, LSB first, on the n edges in Shift-DR
of n bits  a 1, then 1 0
=========  ============================  ==========================================================

From Test-Logic-Reset, one edge with TMS 0 first reaches Run-Test/Idle. The new instruction takes
effect on the edge that leaves Update-IR, and an update register loads on the edge that leaves
Update-DR. The bits shifted out on TDO during a DR scan are those captured on the edge that left
Capture-DR.

Modes and clocks
----------------

The three clocks are asynchronous in every mode except shift, where the tester drives them from one
source. The periods are the shortest that timing sign-off covers in each mode.

=========  ==========  ==========  ==========  =========  =========  ============================================
mode       core_clk    ctrl_clk    jtag_tck    scan_en    test mode  conditions
=========  ==========  ==========  ==========  =========  =========  ============================================
func       943 ps      3.759 ns    20 ns       0          0
bist       943 ps      3.759 ns    20 ns       0          0          ENABLE 0 and no frame in flight while the
                                                                     run starts
shift      5 ns        5 ns        5 ns        1          1          ``jtag_tms`` 0, ``jtag_trst_n`` 1,
                                                                     ``core_rst_n`` and ``ctrl_rst_n`` 1. The
                                                                     three clocks rise together.
capture    943 ps      3.759 ns    20 ns       0          1          ``jtag_tms`` 0, ``jtag_trst_n`` 1
=========  ==========  ==========  ==========  =========  =========  ============================================

``scan_en`` is also the test enable of every clock gate, so every gated clock runs while the chains
shift. In test mode each domain's reset synchronizer is bypassed, and ``core_rst_n`` and ``ctrl_rst_n``
reach their flops directly, so the tester controls them in capture like any other input. ``scan_out``
is gated with test mode and reads 0 in mission mode.

Memory BIST
-----------

A run writes and reads every word of every macro with March C- (up w0, up r0 w1, up r1 w0, down r0 w1,
down r1 w0, up r0) on all-0 and all-1 words, and finishes within 4,000 ``core_clk`` cycles of the start
edge. Each macro's wrapper keeps its own fail flag and first failing address. A run is started and read
as follows, with ``core_clk`` running and test mode 0.

#. Reset the core with ``core_rst_n`` low for at least 4 ``core_clk`` cycles, and the TAP with
   ``jtag_trst_n``. ENABLE is then 0 and no frame is in flight, as a run requires.
#. IR scan of BIST_CONTROL (1000), then a DR scan of 1 bit with TDI 1. The core synchronizes the
   start level and starts on its rising edge.
#. Wait in Run-Test/Idle. At 943 ps and 20 ns, 200 TCK cycles cover the run and both synchronizers.
#. IR scan of BIST_RESULT (1001), then a DR scan of 92 bits (101 at ``LANES`` = 5), shifting in zeros.
   The memories pass when done is 1, refused is 0 and every fail flag is 0.

Done stays 1 until the next run or a core reset. Fail flags and addresses read 0 while done is 0, so a
result with done 0 is read again after a further wait. Refused 1 means the start came while the
pipeline was busy or a BIST run was in progress. The start level can be raised again with another DR
scan of BIST_CONTROL, since its Capture-DR clears the level three TCK cycles before Update-DR sets
it.

A core reset aborts a run and clears done and refused, while the fail flags and addresses stay until
the next run starts. ``jtag_trst_n`` does not stop a run. BIST leaves the tables and line buffers
undefined, so the kernel-profile tables are loaded again afterwards.

Scan test
---------

Entering test mode
~~~~~~~~~~~~~~~~~~

#. ``jtag_trst_n`` low, then high, with ``scan_en`` 0.
#. One TCK edge with TMS 0, then an IR scan of SCAN_CONFIG (1010) and a DR scan of 1 bit with TDI 1.
   Test mode is 1 from the edge that leaves Update-DR, and the controller is back in Run-Test/Idle.
#. Hold ``jtag_tms`` at 0 and ``jtag_trst_n`` at 1 from then on. The controller stays in Run-Test/Idle
   while TCK runs with the other clocks, so test mode holds through shift and capture.

Test mode is left with ``jtag_trst_n`` low or with six TCK edges at TMS 1, the last of them in
Test-Logic-Reset. The flops are then in the state of the last pattern, so the core and ``ctrl_clk``
domains are reset before mission mode.

Shift and capture
~~~~~~~~~~~~~~~~~

Shift runs with ``scan_en`` 1 and all three clocks pulsed together at up to 200 MHz. TCK must pulse
too, because two chains hold flops of the test port's data registers. The longest chain has 1,232
cells, so a load takes 1,232 cycles (6.2 us at 5 ns). Capture runs with ``scan_en`` 0 at the
functional periods. The clocks are asynchronous in capture, so a pattern pulses one clock domain only,
or the flops that capture from another domain are masked.

Every scan cell is an SDFH flop, which takes SI when ``scan_en`` is 1 and passes its bit on from QN. A
bit therefore changes sense at every cell. Where a chain passes from one clock domain to another, a
lockup latch clocked by the launching domain holds the bit while that clock is high, which gives the
next cell half a shift cycle of hold margin. The flops of the TAP that hold its state and test mode are
on no chain, so shifting never changes test mode.

Chains
~~~~~~

The chains hold 24,587 scan cells, 24,405 on ``core_clk``, 86 on ``ctrl_clk`` and 96 on ``jtag_tck``,
and 118 lockup latches. The table was traced from the placed database at ``LANES`` = 4. Scan_out sense
is that of the bit at ``scan_out`` against the bit that entered at ``scan_in`` (true when the chain
length is even).

=====  ======  =======  ======================  ==============
chain  length  lockups  domains                 scan_out sense
=====  ======  =======  ======================  ==============
0      1230    2        core_clk, ctrl_clk      true
1      1228    0        core_clk                true
2      1228    0        core_clk                true
3      1230    0        core_clk                true
4      1232    0        core_clk                true
5      1230    0        core_clk                true
6      1229    0        core_clk                inverted
7      1229    0        core_clk                inverted
8      1229    0        core_clk                inverted
9      1230    0        core_clk                true
10     1231    0        core_clk                inverted
11     1228    6        core_clk, ctrl_clk      true
12     1227    14       core_clk, ctrl_clk      inverted
13     1229    6        core_clk, ctrl_clk      inverted
14     1230    0        core_clk                true
15     1229    0        core_clk                inverted
16     1229    0        core_clk                inverted
17     1227    0        core_clk                inverted
18     1230    16       core_clk, jtag_tck      true
19     1232    74       core_clk, jtag_tck      true
=====  ======  =======  ======================  ==============

Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. The hand-off holds the scan chain description
traced from the final database, which lists every cell and lockup latch in shift order with its clock
domain and sense, under the names of the netlist. The test-port description, the netlist and the
constraints of the four modes (func, shift, capture and bist) are in the hand-off too.
