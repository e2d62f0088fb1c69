r14: sixth release run, the first full run of r13's flow fixes and the scan-enable split
=========================================================================================

``make signoff JOBS=12 SIGNOFF_JOBS=14 SIGNOFF_ARGS=--record`` ran in a clean clone with its build folder
empty. It started at 21:34 UTC on 2026-12-24 from commit 6ed9515: the flow of 6bf3b6e (r13's fixes) with
the scan-enable split by pin count of 5377309, and r12's RTL and synthesis. At 22:45, while the flow was
in global route, the clone was fast-forwarded to a9fcdf4, whose changes (the capture SDC's scan_out
budget and the configuration's port entry for it, and README text) are read only by the sign-off command;
no flow stage reads them. The thread count was 12 for the flow (r13: 8), so the flow's figures repeat at
12 threads only.

The flow
--------

=========================  =================  ==================  ====================================
stage                      setup WNS / TNS    hold WNS            notes
=========================  =================  ==================  ====================================
synthesis (21:34-21:45)    n/a                n/a                 244,650 cells, as r12 and r13
detailed placement         -290.3 / -564 ns   +4.5 ps             52% (37,943 um2); 1,954 SE leaves
after the tree, repaired   -311.5 / -646 ns   -0.3 ps             17,394 hold buffers; 55% (40,200 um2)
global route               -442.1 / -886 ns   +6.1 ps             before repair; overflow 0
global route, repaired     -367.5 / -829 ns   +10.8 ps            1,559 slew buffers on 689 nets
detailed route             n/a                n/a                 no violation after iteration 5
routed, extracted          -350.2 / -656 ns   -1.2 ps             ECO: 4 swaps, hold +1.0 ps after
=========================  =================  ==================  ====================================

Slack is the flow's (``constraints/flow.sdc``), at SS for setup and the worse of SS and FF for hold.
The scan-enable split of 5377309 made 1,954 leaves of at most 32 pins (264 at the west end, 383 to 446
in each lane slice), as on r13's stitched database. Global route used 2,059,006 um of wire (r13:
2,050,467) with no overflow left; its slew repair to 25% under the
limit put in 1,559 buffers on 689 nets (r13: 628 on 306). The detailed router's violation count after
each iteration was 68,669, 9,703, 6,628, 207, 3 and 0; it took 45 min 26 s at 12 threads with a peak
of 35.5 GB (r13: 1 h 10 min at 8 threads, 34.8 GB). The ECO stage found 8 endpoints under its 5 ps
margin on the routed SPEF (worst -1.2 ps, ``u_linebuf/u_sram_5.u_macro/addr_in[7]``) and swapped 4
cells to RVT; two SI pins stay under 5 ps, at +1.0 and +1.5 ps. Fill placed 1,141,480 cells. The flow
ended at 00:20 (2 h 46 min).

.. image:: r14_detailed_route.png

The picture is the routed database (``make picture PICTURE_DB=build/flow/droute.odb`` in the clone).
``make bump-sources`` found the committed feed points equal to those of the final database (33 VDD and
20 VSS bumps, 288 and 180 points).

The sign-off command
--------------------

``signoff run signoff/huckaback_skr.toml -j 14 --record`` started at 00:20 with the own checks beside it.
Its results in the order they came, up to 02:45 (pending-row texts and repeated mode and corner lines
left out)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    OPEN  size         1 of 2 items passed, 63 s
    PASS  design       14 of 14 items passed, 66 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 148 s
    PASS  bench        16 of 16 items passed, 162 s
    PASS  coverage     3 of 3 items passed, 191 s
    PASS  placement    4 of 4 items passed, 291 s
    PASS  equiv        6 of 6 items passed, 496 s
    PASS  mutants      2 of 2 items passed, 644 s
    PASS  gatesim      22 of 22 items passed, 826 s
    PASS  rtl          7 of 7 items passed, 1710 s
    PASS  drc          3 of 3 items passed, 2933 s
    PASS  grid         7 of 7 items passed, 6239 s
    PASS  crossings    17 of 17 items passed, 6358 s
    PASS  lvs          7 of 7 items passed, 6466 s
    PASS  parasitics   3 of 3 items passed, 7178 s
    FAIL  electrical   25 of 26 items passed, 7178 s
            fail pending/*: nothing fails under the pending row huckaback_skr:electrical: remove the row
    OPEN  slack        75 of 81 items passed, 7192 s
            fail setup/func/SS: -0.35022 ns (at least 0), gen_lane[3].u_lane/u_solver.readable[102]_reg/QN to
                 gen_lane[3].u_lane/u_solver.recip.correction[10]_reg/D; 5693 of 58317 endpoints miss, by 653.7 ns in all
            fail setup/func/TT: -0.007327 ns (at least 0), gen_lane[2].u_lane/u_table.u_macro/rd_out[17] to
                 gen_lane[2].u_lane/u_weight.product[24]_reg/D; 2 of 58317 endpoints miss
            (the same two items in capture and bist, 6 in all)
    PASS  corners      17 of 17 items passed, 7192 s
    PASS  macros       7 of 7 items passed, 8015 s
    PASS  power        4 of 4 items passed, 8383 s

What this run settles:

- **Electrical.** No slew, capacitance or fanout miss in any mode or corner: the scan-enable split of
  5377309 removed r13's 59 to 61 SE pins over 320 ps. The check fails only on its stale pending row,
  which is removed.
- **Slack.** Only the solver's setup miss at SS (-350.2 ps, r13 -359.5 ps) and two SRAM-read endpoints
  at TT (-7.3 ps, r13 -11.4 ps on four) are left. scan_out in capture mode, which r13 missed by 1.54 ns,
  passes with the budget of a9fcdf4. No hold miss in any mode or corner.
- **Crossings** pass on this run's own netlist with the list of 764f034, and DRC, LVS, grid, rtl,
  equivalence and gate simulation pass as in r12.

Worst slack per mode and corner, read from each ``timing/MODE/CORNER/sta.tsv`` of the run (every slack
line of the file: setup, output, latch and recovery for the late side, hold, output hold and removal for
the early side; a short awk summary that is not in the repository)::

    mode/corner  setup worst   setup TNS (endpoints)    hold worst
    func SS      -350.2 ps     -653.7 ns (5,693)        +24.8 ps
    func TT        -7.3 ps       -0.01 ns (2)           +15.1 ps
    func FF      +128.1 ps      0                        +1.0 ps
    capture SS   -350.2 ps     -654.7 ns (5,702)        +24.8 ps
    capture TT     -7.3 ps       -0.01 ns (2)           +15.1 ps
    capture FF   +128.1 ps      0                        +1.0 ps
    bist SS      -350.2 ps     -655.2 ns (5,725)        +24.8 ps
    bist FF      +128.1 ps      0                        +1.0 ps
    shift SS    +1968.0 ps      0                       +24.8 ps
    shift TT    +2106.8 ps      0                       +15.1 ps

bist TT and shift FF had not been summarized when this was written; the slack check covers all twelve.

When this record was written (02:45, read again at 03:07), exceptions, clocks, constrained, sdc, ir, routing, goals and the
record had not reported, and the run stops with the session; r12 and r13's figures for clocks and ir stay
in ``signoff/pending``, and the next release run is to report them. At 03:07 the ir check's VDD log gave
1.32% at 157 mW (not yet judged by the check) and its VSS run was going. The early run of a9fcdf4 on r13's
stitched database passed sdc, constrained and exceptions.

The own checks
--------------

``make -k own-checks OWN_DB=build/flow/6_final.odb`` ran beside the sign-off command::

    SCAN SHIFT PASS  (20 chains of 1,442 to 1,446 flops, 28,887 flops, 1,702 shift cycles, 646 s)
    XPROP PASS
    PASS SLVT 52120 of 270408 standard cells, 19.27% (limit 35%)
    FAIL utilization 55.1% of the core (target 54%); regions 54.0% to 57.5%, each passes
    core_clk  28801 registers  insertion delay min  435.6  mean  479.2  max  519.0 ps  global skew   83.4 ps
    PASS core_clk: 126 port registers, worst +20.1 ps from the mean at u_output/eof_q_reg (limit 47.2 ps)
    PASS ctrl_clk: 84 port registers, worst +4.6 ps; PASS jtag_tck: 13 port registers, worst +7.3 ps
    PASS bist_cycles 2566 (limit 4000); stuck-at 0 at 35 of macro 2 and stuck-at 1 at c4 of macro 9
         each found at its address
    chains: every chain item passes (longest hop 35.5 um); fails on the utilization, 55.1%

The scan shift, four-state, SLVT, utilization, clock report and BIST checks were each seen failing on
their bad input in the same run; the floorplan and chain check's bad input runs in ``make test``. Die 542.808 x 137.700 um, core 540.648 x 135.540 um, as in r12 and r13.

Changes after the run
---------------------

Two flow changes were made from this session's studies, and neither has been through a routed run:

- 4839a00, the supply mesh: M8 and M9 straps 2 um wide every 6 um with 1 um gaps. The mesh of r13's final
  database was rebuilt in a scratch copy with nothing else changed and the feed points taken again; the
  sign-off command's own IR script (its ``ir/VSS.tcl`` and ``VDD.tcl`` with the database and feed points
  changed), run on that copy, gave VSS 2.08% and VDD 1.32%, where the same script on the copy rebuilt with
  the committed mesh gave r13's 2.57%. ``signoff run --only grid,drc`` on that copy passed grid; its DRC
  found nothing on M7 to M9, and its only markers (566, M6.AUX.3 and M6.S.1) lie on the M6 landings of the
  macros' M5-to-M8 stacks, which moved with the M8 straps under r13's routed signal wires.
- 2a4725b, the tree's hold repair: SI pins to 10 ps and the rest to 20 ps. On r13's database, the SI pins
  without a hold buffer lost up to 37.4 ps from the tree's estimate to the global-route estimate, and at
  most 12.8 ps (median 0.6 ps) from there to the sign-off STA's shift-mode slack. The tree stage of
  2a4725b, run on this run's detailed placement at 3 threads, put in 3,716 hold buffers (this run: 17,394)
  at -311.6 ps setup and +9.9 ps hold, 53% of the core after the tree (this run 55%); global route after
  it ended at -363.5 ps and +10.0 ps with 233 more hold buffers (this run -367.5 ps and +10.8 ps with 14),
  overflow 0 and 2,034,071 um of wire.
