r18: release run of 3647190, the fixes for r17's misses
=========================================================

``make signoff JOBS=12 SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record`` ran in a clean clone with its build folder
empty. It started at 21:55 UTC on 2026-12-25 from commit 656015d, which carries the two fixes committed
after release 1.0 (69658c1, each lane's clock gate with its reset term from a flop in the lane; bbeb41c, a
tie cell for every tie load). At 22:32, after detailed placement, it was stopped, the clone was
fast-forwarded to 3647190 (leaf buffers for far clock pins, for r17's clock-pin slew; f167a44 before it
changes only the assertion bench), and the same command was started again. The content stamps of every
stage up to detailed placement were unchanged, so the flow went on from the clock tree.

The sign-off command in that recipe was killed by the kernel at 00:35, out of memory, after 11 of its
checks had passed: the machine also ran the hand-off views, the own checks and two scratch jobs. It was
started again by hand at 01:00 on the same build (``signoff run signoff/huckaback_skr.toml -j 12
--record``), alone with the own checks' results already written.

The flow
--------

=========================  =================  ==================  ====================================
stage                      setup WNS / TNS    hold WNS            notes
=========================  =================  ==================  ====================================
synthesis (21:56-22:01)    n/a                n/a                 280,554 cells, 38,658 um2
floorplan                  n/a                n/a                 core 560.088 x 140.400 um, 54.0%
                                                                  expected with growth
detailed placement         -2.9 / -0.003 ns   +4.0 ps             53% (41,529 um2); 471 TIELO and
                                                                  28 TIEHI cells added
after the tree, repaired   -10.4 / -0.05 ns   +10.0 ps            67 far clock pins behind 18 leaf
                                                                  buffers, 745 hold buffers; 54%
global route               -141.1 / -10.9 ns  -9.9 ps             before repair; overflow 0
global route, repaired     -38.2 / -0.22 ns   +10.0 ps            449 slew buffers on 232 nets, 177
                                                                  hold buffers
detailed route             n/a                n/a                 no violation left
routed, extracted          -11.7 / -0.02 ns   -6.4 ps             before the ECO
after the ECO              -1.7 / -0.002 ns   +4.3 ps             12 setup and 14 hold swaps
=========================  =================  ==================  ====================================

Slack is the flow's (``constraints/flow.sdc``), at SS for setup and the worse of SS and FF for hold. Global
route used 2,122,702 um of wire with no overflow. The detailed router took 40 min 56 s at 12 threads with
a peak of 35.0 GB. The routed worst paths were in lane 0's steering unit of the refinement
(``u_refine/u_steer/trace_wide[24]``, ``div_x[6]``). The ECO stage's setup pass swapped 12 registers to
SLVT and ended at +2.8 ps; its hold pass then swapped 14 cells to slower flavours, one of them the capture
register ``u_gradcov/diff_p[12]_reg``, whose larger setup time left -1.7 ps at its D pin. The hold pass
checked the setup slack at the swapped cell's output only; the check at its inputs is added after this
run. Fill placed 1,256,631 cells, and the flow ended at 00:02 (1 h 30 min from the restart).

.. image:: r18_units.png

The picture is the final database with every cell coloured by its RTL unit (``make unit-picture`` on it,
drawn 1,000 pixels wide): 280,965 of 280,991 logic cells attributed. The 26 left over are the 18 far
clock-pin buffers and each lane's ``reset_open`` register with its inverter, which the picture's unit
table does not yet name.

Own checks
----------

They ran on the final database inside the first ``make signoff`` recipe, before the kernel stopped the
sign-off command beside them (``make -k own-checks OWN_DB=build/flow/6_final.odb``):

* scan shift: the good run passes, 20 chains of 1,402 to 1,406 cells, 28,077 flops, 1,662 shift cycles.
  Its bad input passed too, so the target failed: a hold buffer now sits between the first and second flop
  of chain 5, and the edit changed nothing. The bad input is fixed after this run; on this database it
  now fails as it must (chain 5 measures 1,402 of 1,403).
* four-state reset: PASS.
* SLVT: PASS, 66,264 of 292,199 standard cells, 22.68%.
* utilization: PASS, 54.0% of the core; regions 52.7% to 56.4%.
* clock report: **FAIL**. core_clk's insertion is 402.0 / 443.4 / 495.8 ps with a global skew of 93.8 ps,
  and 29 of its 126 port registers lie outside 47.2 ps of the mean, the worst
  ``u_output/pair_valid_reg`` (m_axis_tready) at +52.4 ps (r17: +20.9 ps). They hang from the far end of
  lane 3's free tree at the east edge. ctrl_clk and jtag_tck pass.
* BIST gate simulation: PASS, 2,566 cycles, both injected faults found at their addresses.
* floorplan and chains: PASS, longest hop 35.9 um.

Hand-off views
--------------

``make -f flow/Makefile handoff THREADS=2`` ran on r18's final database and the first sign-off command's
SPEFs from 00:06 to about 00:45, in the release clone. Every check failed first on its bad input, and
every view was read back: the GDS holds 1,557,390 instances of 213 cells in the die box 562.248 x 142.560
um; the LEF has that size and 189 signal pins on their floorplan edges and layers (west 28 and east 28 on
M4, south 133 on M5), M1 to M7 obstructed and 23 M8 and 93 M9 straps of each rail; the Liberty models,
SPEF and the SDC of all four modes passed at SS and FF. The model against the netlist with SPEF::

    ok   ss port_to_port,max: model +449.8 ps, netlist +444.3 ps, difference +5.5 ps (margin 10 ps)
    ok   ss port_to_register,max: model +967.3 ps, netlist +963.6 ps, difference +3.7 ps (margin 10 ps)
    ok   ss port_to_register,min: model -155.3 ps, netlist -154.0 ps, difference -1.3 ps (margin 10 ps)
    ok   ff port_to_port,max: model +631.3 ps, netlist +629.1 ps, difference +2.2 ps (margin 10 ps)
    ok   ff port_to_register,max: model +1019.5 ps, netlist +1017.9 ps, difference +1.6 ps (margin 10 ps)
    ok   ff port_to_register,min: model -145.6 ps, netlist -145.2 ps, difference -0.4 ps (margin 10 ps)

``make test-description RUN=r18`` traced 20 chains of 1,402 to 1,406 cells and 184 lockup latches. Its
output is not committed, because ``doc/scan_chains.rst`` describes release 1.0.

The sign-off command
--------------------

``signoff run signoff/huckaback_skr.toml -j 12 --record`` started at 01:00. Its scheduler runs one tool on
the full database at a time when its memory estimate allows no more, so the sixteen mode and corner timing
runs went one after another. Its results as they came, up to 02:35 (repeated notes left out)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 68 s
    PASS  design       14 of 14 items passed, 124 s
    PASS  structure    7 of 7 items passed, 157 s
    PASS  bench        16 of 16 items passed, 157 s
    PASS  coverage     3 of 3 items passed, 325 s
    PASS  mutants      2 of 2 items passed, 530 s
            note: survivor 24 (all): rtl/skr_frame.sv:25
    PASS  equiv        6 of 6 items passed, 573 s
    PASS  placement    4 of 4 items passed, 889 s
    PASS  gatesim      22 of 22 items passed, 896 s
    FAIL  crossings    16 of 17 items passed, 942 s
            fail reset/core_rst_n: core_rst_n to u_core_reset.stage1_reg: stage 1 of 2
                 (u_core_reset.stage1_reg) must feed one flip-flop of its own clock and nothing else, and
                 feeds gen_lane[0].u_lane.reset_open_reg, gen_lane[1].u_lane.reset_open_reg, ...
    PASS  lvs          7 of 7 items passed, 1070 s
    PASS  grid         7 of 7 items passed, 1197 s
    PASS  drc          3 of 3 items passed, 1314 s
    PASS  macros       7 of 7 items passed, 1404 s
    PASS  rtl          7 of 7 items passed, 1520 s

Worst slack from the timing reports that it had written by then (``timing/MODE/CORNER/setup.rpt`` and
``hold.rpt``), in ps; bist at TT had not run:

=========  =================  =================  =================
mode       SS setup/hold      TT setup/hold      FF setup/hold
=========  =================  =================  =================
func       -1.7 / +6.7        +164.9 / +6.4      +232.6 / +4.3
capture    -1.7 / +6.7        +185.3 / +6.4      +254.6 / +4.3
bist       -1.7 / +6.7        not yet            +232.6 / +4.3
shift      +1,994.4 / +6.7    +2,117.2 / +6.4    +2,175.8 / +4.3
=========  =================  =================  =================

The one setup miss is ``u_window/win_data[48]_reg`` to ``u_gradcov/diff_p[12]_reg``, the register that the
ECO's hold pass made RVT. r17's miss at lane 0's clock gate is gone. The max slew and capacitance reports
of func have no violation at any corner; the worst slew is 0.305 ns at SS against 0.32 ns (r17: 0.514 ns
on the tie net).

The crossings check fails because 69658c1 loads each lane's ``reset_open`` register from the reset
synchronizer's first stage. 37088fc loads it from the synchronizer's output; on the floorplan database of
that RTL, written to a scratch build as ``6_final.odb``, ``signoff run --only crossings`` passes 19 of 19
items, and the bench, coverage and mutants pass as before.

Reported later, up to 02:56::

    PASS  power        4 of 4 items passed, 6208 s
    FAIL  electrical   25 of 26 items passed, 6590 s
            fail pending/*: nothing fails under the pending row huckaback_skr:electrical: remove the row
    PASS  parasitics   3 of 3 items passed, 6591 s
    OPEN  slack        78 of 81 items passed, 6603 s
            fail setup/func/SS: -0.001723 ns (at least 0), u_window/win_data[48]_reg/QN to
                 u_gradcov/diff_p[12]_reg/D; 1 of 56664 endpoints miss
            (the same in capture and bist)
    PASS  corners      17 of 17 items passed, 6604 s

and at 03:24::

    PASS  ir           2 of 2 items passed, 8626 s

The IR script's logs read VSS 2.26% (15.8 mV) and VDD 1.24% (8.7 mV), with 22 VSS and 33 VDD bumps (r17:
2.28% and 0.96%).

Every item of the electrical check passes; its one failure is the pending row written for r17's tie net,
which is removed after this run.

What it decided
---------------

* Setup: r17's clock-gate miss is closed by the lane reset flop, and the miss left (-1.7 ps) comes from the
  ECO's hold pass, which c3daa4b corrects (on this routed database: +2.8 ps setup, +3.3 ps hold in the
  flow's view).
* Max slew: a tie cell for every tie load removes r17's violation, and the electrical check passes.
* Three changes for the next run, none routed yet: c3daa4b (ECO), 37088fc (RTL, crossings) and 57dea49
  (clock branch for port registers, own clock report).
* Not known when this record was written (03:30, with the command still running): the sign-off verdict
  and the checks clocks, constrained, exceptions, SDC, routing, goals and record. The routing check's
  strips had not started.
  ``runs/signoff.csv`` stays r17's.
* The session's stop then ended the command. Its last report line is IR's pass at 8,626 s, and its
  folder holds the routing check's first strip (tile 17) with no verdict. So r18 never had a verdict,
  and clocks, constrained, exceptions, SDC, routing, goals and record never reported for it. r19 (the
  next release run) carries every fix made after r18.

Trial t19
---------

Beside the sign-off command, a clone of 3618ef4 ran the flow to global route at 8 threads (t19), with every
change made after r18. The tree stage ended at -0.2 ps setup and +9.9 ps hold, with 11 far clock pins
behind 9 leaf buffers, and global route after repair at -37.0 ps, -0.42 ns and +9.9 ps hold, with no
overflow and 2,123,341 um of wire. On its global-route database the own clock report passes (core_clk port
registers within +37.2 ps of the mean; insertion 452.9 / 478.7 / 536.3 ps, skew 83.4 ps), and ``signoff run
--only crossings``, with that database copied to ``6_final.odb`` in the clone, passes every item; its one
failure is the pending row for r18's crossing, which is then removed.
