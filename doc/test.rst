Huckaback-SKR test
==================

Huckaback-SKR is tested through three structures. An IEEE 1149.1 test port on ``jtag_tck`` sets test
mode and starts and reads the memory BIST. The BIST controller runs March C- on all 6 + ``LANES`` SRAM
macros in parallel on ``core_clk``. All but 24 flops are scan flops on 20 scan chains, shifted with
``scan_en`` high in test mode. The 24 are the test port's controller, instruction register, SCAN_CONFIG,
BIST start and TDO flops and the first stage of every synchronizer.

The test port and the BIST are described from the RTL (``skr_tap`` and ``skr_bist``, unchanged since the
RTL freeze), at ``LANES`` = 4. The BIST cycle count comes from the gate simulation of the final netlist
of run r22 (r21, r20, r19 and r17 gave the same count; r19 and r17 are the runs of releases 1.1 and 1.0). The chains are
given in the scan chain description ("Huckaback-SKR scan chains"), which a script generates from a final
database, at present that of r22. Ports and registers of the block are specified
in "Huckaback-SKR interface".

Test port
---------

The test port follows "Design of the testability structure of mixed-signal circuit based on
boundary-scan", section 2.1 (TAP controller design) for its 16-state controller and section 2.5 (test
register design) for the instruction, bypass and design-specific data registers. It is one TAP in the
chip's JTAG chain.

* TMS and TDI are sampled on the rising edge of TCK. Capture, shift and update act on the rising edge
  that leaves Capture-xR, Shift-xR and Update-xR.
* ``jtag_trst_n`` low sends the controller to Test-Logic-Reset at once, without TCK, and must be low for
  at least 10 ns. It clears the controller, both stages of the instruction register, SCAN_CONFIG, the
  BIST start level and the TDO enable.
* Test-Logic-Reset reached with TMS high selects IDCODE and clears test mode on the next rising edge
  taken in that state. It does not clear the BIST start level, which only TRST and a Capture-DR of
  BIST_CONTROL clear.
* All registers shift LSB first, so TDI enters the MSB and bit 0 leaves on TDO first.

TDO timing
~~~~~~~~~~

TDO is bit 0 of the selected register (of the instruction register in Shift-IR), loaded by a flop on the
falling edge of TCK and ANDed with an enable flop, also on the falling edge, that is set in Shift-IR and
Shift-DR and cleared by TRST. ``jtag_tdo`` therefore changes only after a falling edge, is valid from the
falling edge in Shift-xR to the falling edge in Exit1-xR, and is 0 at every other time, after TRST too. It
is never high-impedance.

The constraints of func, capture and bist give every ``jtag_`` port 8 ns outside the block against the
20 ns TCK. TMS and TDI thus have 12 ns inside. TDO, launched on the falling edge, has 2 ns from that edge
to the pin, which leaves 8 ns for the wiring to the next TAP or the tester and its setup before the rising
edge. Budgets count from the mean clock arrival at the TAP's flops. r14's sign-off timing found no port
miss in any mode or corner. In shift the controller is held in Run-Test/Idle, TDO is 0 and not timed.

Instruction register
~~~~~~~~~~~~~~~~~~~~

The instruction register has 4 bits. Capture-IR loads 0001, so the first two bits out of an IR scan are
1 then 0. TRST loads 0001 into the shift stage and IDCODE into the instruction, and a rising edge taken in
Test-Logic-Reset loads IDCODE again. A new instruction takes effect on the edge that leaves Update-IR.

=================  =====  ======  ==========================================================
instruction        code   length  data register
=================  =====  ======  ==========================================================
IDCODE             0001   32      device identification, selected after TRST and in
                                  Test-Logic-Reset
BIST_CONTROL       1000   1       BIST start level
BIST_RESULT        1001   92      done, refused and the result of every macro (101 bits at
                                  ``LANES`` = 5)
SCAN_CONFIG        1010   1       test mode
BYPASS             1111   1       bypass. Every code not listed also selects BYPASS.
=================  =====  ======  ==========================================================

Data registers
~~~~~~~~~~~~~~

Each data register has a shift stage, loaded in Capture-DR, and BIST_CONTROL and SCAN_CONFIG also have
an update stage, loaded on the edge that leaves Update-DR. The shift stages of IDCODE, BIST_RESULT, BYPASS
and BIST_CONTROL have no reset and hold nothing before their first Capture-DR.

================  ===========  =====================================  ==============  =======================
register          bits         field                                  Capture-DR      after TRST
================  ===========  =====================================  ==============  =======================
IDCODE            [0]          1                                      1               shift stage not reset
IDCODE            [11:1]       manufacturer, 0x000 until it is set    0x000
                               at chip integration
IDCODE            [27:12]      part                                   0x534B
IDCODE            [31:28]      version                                0x1
BIST_CONTROL      [0]          start level (update stage). Capture-   the start       start level 0
                               DR also clears it, Update-DR with 1    level
                               sets it, with 0 leaves it clear.
BIST_RESULT       [0]          done, synchronized from the core       live            shift stage not reset
BIST_RESULT       [1]          refused, synchronized from the core    live
BIST_RESULT       [2 + 9m]     fail flag of macro m                   live, masked
                                                                      with done
BIST_RESULT       [10 + 9m:    first failing address of macro m       live, masked
                  3 + 9m]                                             with done
SCAN_CONFIG       [0]          test mode (update stage)               test mode       shift and update 0
BYPASS            [0]          bypass                                 0               shift stage not reset
================  ===========  =====================================  ==============  =======================

The IDCODE is 0x1534_B001, the ``IDCODE`` parameter of ``skr_tap``. Its manufacturer field must be set
before the chip's BSDL is written. Macros 0 to 5 are the line buffers (input row r mod 6), and macros 6 to
5 + ``LANES`` are the tables of lanes 0 to ``LANES`` - 1.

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

From Test-Logic-Reset, one edge with TMS 0 first reaches Run-Test/Idle. The bits shifted out on TDO during
a DR scan are those captured on the edge that left Capture-DR. Bit k is on TDO before the rising edge that
shifts TDI bit k in.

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
down r1 w0, up r0) on all-0 and all-1 words. Each macro's wrapper compares every read with the expected
word and keeps its own fail flag and the address of its first mismatch in test order, which in the down
elements runs from address 255 to 0.

Running and reading
~~~~~~~~~~~~~~~~~~~

A run needs ``core_clk`` running, test mode 0, ENABLE 0, no frame in flight and the lanes idle. From
Test-Logic-Reset:

#. Reset the core with ``core_rst_n`` low for at least 4 ``core_clk`` cycles, and the TAP with
   ``jtag_trst_n`` low for at least 10 ns. ENABLE is then 0 and no frame is in flight.
#. One TCK edge with TMS 0 (Run-Test/Idle).
#. IR scan of BIST_CONTROL: TMS 1 1 0 0 0 0 0 1 1 0, with TDI 0 0 0 1 on the four Shift-IR edges.
#. DR scan of 1 bit: TMS 1 0 0 1 1 0, with TDI 1 on the Shift-DR edge. The start level rises on the last
   edge (Update-DR). The core synchronizes it in two ``core_clk`` flops and starts on its rising edge.
#. Wait in Run-Test/Idle with TMS 0 for at least 200 TCK cycles (4 us at 20 ns).
#. IR scan of BIST_RESULT: TMS 1 1 0 0 0 0 0 1 1 0, with TDI 1 0 0 1.
#. DR scan of 92 bits (101 at ``LANES`` = 5) with TDI 0: TMS 1 0 0, then 91 zeros and a 1, then 1 0.
   Bit k of the result appears on TDO before the k-th Shift-DR edge, counted from 0.

The memories pass when done is 1, refused is 0 and every fail flag is 0. Done can be polled with DR scans
of 2 bits (done, then refused), since BIST_RESULT has no update stage. Fail flags and addresses read 0 while
done is 0, so a result with done 0 is read again after a further wait.

=====  =====================  =========  ===============
macro  memory                 fail bit   address bits
=====  =====================  =========  ===============
0      line buffer, row 0     2          [10:3]
1      line buffer, row 1     11         [19:12]
2      line buffer, row 2     20         [28:21]
3      line buffer, row 3     29         [37:30]
4      line buffer, row 4     38         [46:39]
5      line buffer, row 5     47         [55:48]
6      table of lane 0        56         [64:57]
7      table of lane 1        65         [73:66]
8      table of lane 2        74         [82:75]
9      table of lane 3        83         [91:84]
=====  =====================  =========  ===============

Bit 0 is done and bit 1 refused. At ``LANES`` = 5 the table of lane 4 is macro 10, with its fail flag at
bit 92 and its address at [100:93].

Run time
~~~~~~~~

The gate simulation of r22's final netlist (the project's own BIST check; r21's, r20's, r19's and r17's gave the same) counts 2,566 ``core_clk``
cycles from the core edge that sees the synchronized start level rise to the edge that sees done, in a
clean run and in runs with a stuck-at 0 at 0x35 in macro 2 and a stuck-at 1 at 0xC4 in macro 9. Each fault
was reported in its own macro alone, at its address. The RTL gives the same count: 2 cycles to take the
start, 2,560 cycles issuing 256 + 4 x 512 + 256 operations, and 4 cycles for the last compare to pass
and set done. The testbench, counting from the Update-DR edge and thus including the start synchronizer,
measures 2,569. The limit is 4,000. At 943 ps a run takes 2.42 us, about 125 TCK cycles at 20 ns with
both synchronizers, so the wait of 200 TCK cycles leaves a margin for a slower core clock.

Refusal and resets
~~~~~~~~~~~~~~~~~~

The start waits for a table access in flight to finish. It is then refused, with no run, when the block
is not idle (ENABLE 1, a frame in flight or a lane busy). A start edge during a run is refused too, and
the run continues. A refusal sets ``refused`` and the BIST_REFUSED status bit, and ``refused`` stays 1
until the next run is accepted or a core reset. A new start needs a fresh rising edge of the start level,
that is another DR scan of BIST_CONTROL with TDI 1, whose Capture-DR clears the level three TCK cycles
before its Update-DR sets it.

A core reset during a run aborts it. At the first ``core_clk`` edge with the reset low, the controller
clears its pending, running, done and refused flags and its sequencer, and every SRAM returns to its
functional inputs. The wrappers' fail flags and first failing addresses are not reset: they keep what the
aborted run found until the next run starts, and the TAP reads them as 0 because done is 0. The TAP is not
reset and its start level stays 1, but the core's edge detect follows the synchronized level through the
reset, so no run starts when the reset ends. The TAP reads done as 0 within three TCK edges of the core
clearing it.

``jtag_trst_n`` does not stop a run. It clears the start level, and the core acts only on a rising edge of
that level, so the run finishes and its done, refused, fail flags and addresses stay readable through an
IR scan of BIST_RESULT (TRST selects IDCODE). The TAP's synchronizer of done and refused has no reset.

BIST leaves the tables and line buffers undefined, so the kernel-profile tables are loaded again
afterwards.

Scan test
---------

The chains, their lengths and clock domains, the lockup latches and the test-port sequence that sets test
mode are given, with their figures, in the scan chain description. The conditions below do not change
from one layout run to the next.

Entering and leaving test mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

#. ``jtag_trst_n`` low for at least 10 ns, then high, with ``scan_en`` 0.
#. One TCK edge with TMS 0, then an IR scan of SCAN_CONFIG (1010) and a DR scan of 1 bit with TDI 1.
   Test mode is 1 from the edge that leaves Update-DR, and the controller is back in Run-Test/Idle.
#. Hold ``jtag_tms`` at 0 and ``jtag_trst_n`` at 1 from then on. The controller stays in Run-Test/Idle
   while TCK runs with the other clocks, so test mode holds through shift and capture.

Test mode is left with ``jtag_trst_n`` low, or with TMS 1 until a rising edge is taken in
Test-Logic-Reset (the fourth edge from Run-Test/Idle, the sixth at most from any state). The flops are
then in the state of the last pattern, so the core and ``ctrl_clk`` domains are reset before mission mode.

Shift and capture
~~~~~~~~~~~~~~~~~

Shift runs with ``scan_en`` 1 and all three clocks pulsed together at up to 200 MHz. TCK must pulse too,
because some chains (two in r22, chains 18 and 19) hold the shift stages of the test port's data registers. A load takes as
many cycles as the longest chain has cells. Capture runs with ``scan_en`` 0 at the functional periods. The
clocks are asynchronous in capture, so a pattern pulses one clock domain only, or the flops that capture
from another domain are masked.

Every scan cell is an SDFH flop, which takes SI when ``scan_en`` is 1 and passes its bit on from QN, so a
bit changes sense at every cell. Where a chain passes from one clock domain to another, a lockup latch
clocked by the launching domain holds the bit while that clock is high, which gives the next cell half a
shift cycle of hold margin. The flops of the TAP that hold its state and test mode are on no chain, so
shifting never changes test mode.

The hand-off holds a second chain listing, traced from the final database by the hand-off step, with
every cell and lockup latch in shift order, its clock domain and its sense, under the names of the
netlist. The test-port description, the netlist and the constraints of the four modes are in the hand-off
too.
