r17: release run of release 1.0, the first routed run of the new solver
=======================================================================

``make signoff JOBS=12`` ran in a clean clone with its build folder empty. It started at 16:05 UTC on
2026-12-25 from commit 8064ddc. At 17:04, during the detailed route, the clone was fast-forwarded to
229f6d7, which adds the setup swaps of the ECO stage; the stages up to the detailed route read the same
files in both commits (their content stamps did not change), and the ECO stage had not started. The
sign-off command was asked for ``--record --release`` in one run, which it refuses ("CI and releases
compare figures with the record; write it in a run of your own"), and ``make bump-sources`` found the
committed IR feed points stale for the larger die. b6d2bc0 commits the regenerated feed points; the clone
was fast-forwarded to it, and ``signoff run signoff/huckaback_skr.toml -j 12 --record`` was started by
hand at 18:20 on the same build. Release 1.0 is b6d2bc0.

The flow
--------

=========================  =================  ==================  ====================================
stage                      setup WNS / TNS    hold WNS            notes
=========================  =================  ==================  ====================================
synthesis (16:05-16:12)    n/a                n/a                 280,678 cells, 38,676 um2, as t16f
floorplan                  n/a                n/a                 core 560.304 x 140.400 um, 54.0%
                                                                  expected with growth
detailed placement         +0.8 / 0           +4.0 ps             53% (41,521 um2)
after the tree, repaired   -28.1 / -0.08 ns   +10.0 ps            3,667 hold buffers; 54%
global route               -115.5 / -12.8 ns  +1.6 ps             before repair; overflow 0
global route, repaired     -69.3 / -0.21 ns   +9.7 ps             488 slew buffers on 248 nets, 137
                                                                  hold buffers
detailed route             n/a                n/a                 no violation left
routed, extracted          -21.8 / -0.03 ns   +1.7 ps             before the ECO
after the ECO              -8.1 / -0.008 ns   +5.9 ps             8 setup and 3 hold swaps
=========================  =================  ==================  ====================================

Slack is the flow's (``constraints/flow.sdc``), at SS for setup and the worse of SS and FF for hold. Global
route used 2,125,294 um of wire with no overflow. The detailed router took 47 min 44 s at 12 threads with
a peak of 35.3 GB. The routed worst paths were the reset synchronizer into lane 0's clock gate (-21.8 ps)
and the front end's ``u_gradcov/diff_m[11]`` (-4.3 ps). The ECO stage's setup pass swapped 8 cells to
faster flavours and closed the second; the first stays at -8.1 ps because every cell of its path was
already SLVT after one swap. The hold pass swapped 3 cells. Fill placed 1,258,605 cells, and the flow
ended at 18:08 (2 h 03 min).

.. image:: r17_units.png

The picture is the final database with every cell coloured by its RTL unit (``make unit-picture`` on it,
drawn 1,000 pixels wide): 280,638 logic cells attributed, none left over. The four lanes are the four
colour families. Each lane's solver (darkest) takes the southern half of its slice, and lane 0's spreads
west under the front end's gradient unit.

The sign-off command
--------------------

``signoff run signoff/huckaback_skr.toml -j 12 --record`` started at 18:20 with the own checks beside it.
Its results in the order they came (repeated mode and corner lines left out)::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 66 s
    PASS  design       14 of 14 items passed, 70 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 144 s
    PASS  bench        16 of 16 items passed, 152 s
    PASS  coverage     3 of 3 items passed, 275 s
    PASS  equiv        6 of 6 items passed, 400 s
    PASS  mutants      2 of 2 items passed, 509 s
            note: survivor 24 (all): rtl/skr_frame.sv:25
    PASS  gatesim      22 of 22 items passed, 769 s
    PASS  rtl          7 of 7 items passed, 1192 s
    PASS  lvs          7 of 7 items passed, 2170 s
    PASS  drc          3 of 3 items passed, 2496 s
    PASS  power        4 of 4 items passed, 2884 s
    PASS  crossings    17 of 17 items passed, 3101 s
    PASS  grid         7 of 7 items passed, 4940 s
    PASS  ir           2 of 2 items passed, 5280 s
    PASS  macros       7 of 7 items passed, 6582 s
    PASS  placement    4 of 4 items passed, 6670 s
    PASS  parasitics   3 of 3 items passed, 7134 s
    FAIL  electrical   13 of 25 items passed, 7134 s
            fail slew/func/SS: 81 pins over; worst gen_lane[0].u_lane/u_solver.g_convert[0].convert/_1159_/A
                 0.5139 ns (at most 0.32)
    OPEN  slack        79 of 81 items passed, 7143 s
            fail setup/func/SS: -0.008121 ns (at least 0), u_core_reset/stage2_reg/QN to
                 gen_lane[0].u_lane/u_gate.u_icg/ENA; 1 of 56615 endpoints miss
            fail setup/bist/SS: the same path
    PASS  corners      17 of 17 items passed, 7146 s

Reported after the audits of the four modes at SS (21:16)::

    PASS  constrained  33 of 33 items passed, 10348 s
    OPEN  clocks       37 of 41 items passed, 10348 s
            fail slew/func/TT: 65.361 ps (at most 60), u_regs/u_req_sync.meta_reg/CLK; 1 of 28241 pins over
                 (and the same in shift, capture and bist)
    PASS  exceptions   3 of 3 items passed, 10349 s
    PASS  sdc          40 of 40 items passed, 10349 s

The run ended at 21:22 (3 h 02 min)::

    PASS  routing      6 of 6 items passed, 10881 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    OPEN  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 80185 (at most 74745)
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_output_mpix_per_s=66.28 bench_cycles=2.0714e+05 bench_bist_cycles=2569
      synth_cells=2.8067e+05 die_area_um2=80185 core_area_um2=78667 cell_area_um2=38672
      wire_length_um=1.6473e+06 power_mw=160.53 period_ns=0.943 setup_slack_ns=-0.008121
      hold_slack_ns=0.005866 timed_endpoints=2.2695e+05
    SIGNOFF FAIL huckaback_skr (not signed off): 24 passed; failed: electrical; open: slack, clocks, goals;
      not applicable: frozen, antenna, rebuilt, levels, faults, record

The verdict is FAIL because electrical failed with no pending row; the row is added with this record.
``runs/signoff.csv`` is the one this run wrote.

Worst slack of the sign-off timing, from its reports (``timing/MODE/CORNER``), in ps:

=========  =================  =================  =================
mode       SS setup/hold      TT setup/hold      FF setup/hold
=========  =================  =================  =================
func       -8.1 / +8.2        +191.1 / +10.5     +256.7 / +5.9
capture    +3.1 / +8.2        +194.3 / +10.5     +270.0 / +5.9
bist       -8.1 / +8.2        +191.1 / +10.5     +256.7 / +5.9
shift      +1,981.6 / +8.2    +2,107.7 / +10.5   +2,175.2 / +5.9
=========  =================  =================  =================

Setup misses by 8.1 ps at one endpoint, the clock-gating check of lane 0's gate. Its enable takes the
synchronized reset from the synchronizer at the middle of the south edge, across the strip, through 8 SLVT
buffers (it opens the gate during reset, a change after the RTL freeze), and the gate's clock arrives
early. In capture the synchronizer is bypassed, and the path passes. r15 missed by 349.9 ps at 5,560
endpoints.

The electrical check fails on max slew at 81 pins at SS and TT (139 at FF), all on one net in lane 0: a
TIELO cell that synthesis gave the lane (``hilomap -singleton``) drives 120 constant inputs of the
converters and product units, which are kept apart in synthesis, over 29 x 36 um. The flow's repair
leaves tie nets alone. Lanes 2 and 3 have the same 120-load ties, placed closer, under the limit. r15
had no such net because its solver was not kept apart.

The IR script's logs read VSS 2.28% (15.9 mV) and VDD 0.96% (6.7 mV) at 161 mW, with 22 VSS and 33 VDD
bumps.

Own checks
----------

They ran on the final database (``make -k own-checks OWN_DB=build/flow/6_final.odb``, started by ``make
signoff``; its recipe was stopped by mistake when the first sign-off command was restarted, and the own
checks ran to their end without it, so their exit status was not kept; ``build/own-checks.log`` shows
every check passing and no make error):

* scan shift: PASS, 20 chains of 1,403 to 1,405 cells, 28,073 flops, 1,661 shift cycles.
* four-state reset: PASS.
* SLVT: PASS, 66,220 of 291,601 standard cells, 22.71%.
* utilization: PASS, 53.9% of the core; regions 52.9% to 56.5%.
* clock report: PASS; core_clk's 126 port registers within +20.9 ps of the mean (limit 47.2 ps);
  insertion 396.0 / 447.1 / 492.0 ps, global skew 96.0 ps.
* BIST gate simulation: PASS, 2,566 cycles, both injected faults found at their addresses.
* floorplan and chains: PASS, longest hop 35.9 um.

Hand-off views
--------------

``make -f flow/Makefile handoff THREADS=2`` ran on r17's final database and the sign-off command's SPEFs
from 18:59 to 19:37, in the release clone. Every check was first shown failing on its bad input, and every
view was read back. The GDS holds 1,558,766 instances of 215 cells with the die box 562.464 x 142.560 um;
the LEF has that size and 189 signal pins on their floorplan edges and layers (west 28 and east 28 on M4,
south 133 on M5), M1 to M7 obstructed and 23 M8 and 93 M9 straps of each rail; the Liberty models, SPEF
and the SDC of all four modes passed at SS and FF. The model against the netlist with SPEF::

    ok   ss port_to_port,max: model +505.9 ps, netlist +500.0 ps, difference +5.9 ps (margin 10 ps)
    ok   ss port_to_register,max: model +965.9 ps, netlist +962.3 ps, difference +3.6 ps (margin 10 ps)
    ok   ss port_to_register,min: model -148.2 ps, netlist -146.9 ps, difference -1.3 ps (margin 10 ps)
    ok   ff port_to_port,max: model +680.5 ps, netlist +678.2 ps, difference +2.3 ps (margin 10 ps)
    ok   ff port_to_register,max: model +1014.4 ps, netlist +1012.8 ps, difference +1.6 ps (margin 10 ps)
    ok   ff port_to_register,min: model -138.5 ps, netlist -138.1 ps, difference -0.4 ps (margin 10 ps)

``make test-description`` wrote ``doc/scan_chains.rst`` from the final database.

What it decided
---------------

* The new solver closes the setup miss of r15 to one endpoint at -8.1 ps, outside the solver, and utilization
  meets 54% (53.9%). The die is 80,185 um2 against the 74,745 um2 goal.
* Two causes for the next run, each with its change committed after release 1.0 and not yet through a
  routed run: the lane's gate takes its reset term from a flop in the lane (69658c1), and every tie load
  gets its own tie cell (bbeb41c).
