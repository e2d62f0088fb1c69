r10: third release run, first routed database
=============================================

``make signoff JOBS=8`` ran in a clean clone of commit dc3626c, with its build folder empty, from 14:46
UTC on 2026-12-23. At 17:10, while the router was in its first iteration, commit 48315d8 was pulled into
that checkout: it changes only the ECO stage (``flow/eco.tcl``, ``flow/vt_swap.tcl``,
``flow/eco_report.tcl`` and the ECO stage's inputs in ``flow/Makefile``), which had not started. Every
stage before the ECO has the same inputs at both commits, so up to there this run is the run of 48315d8.
Up to 16:45 the machine also ran the trials of the new ECO stage (4 threads), which slowed the router's
first iterations but, at a fixed thread count, not its results.

This is the first run of the project that wrote a routed database. Detailed routing stopped after
iteration 8, as the flow now asks, with 73 violations, and the ECO stage ran. Fill then stopped with
DPL-0050 (no fillers for RVTN): the fill stage offered LVT fillers only. Commit 2620558 gives it the
fillers of all three flavours; on a copy of this run's ECO database it placed 1,159,537 fillers in 2.5
minutes (design area 39,169 um2, 54% utilization, no antenna violation found, since the technology LEF
has no antenna rules). At 20:04 that commit was pulled into the checkout and ``make signoff JOBS=8`` was
started again in the same build folder. The ECO stage's stamp was rewritten by hand to the hash that the
new ``flow/Makefile`` takes over the same input files, whose content had made ``eco.odb``, so that only
fill and the steps after it ran again. Fill, GDS and the feed-point check passed, and the sign-off command
started at about 20:05. This record was written while it ran: its verdict and the own checks on the
final database are not in it.

.. image:: r10_detailed_route.png

The picture is the routed database after iteration 8 (``make picture`` on ``droute.odb``).

Stages
------

=========================  =================  ==================  ====================================
stage                      setup WNS / TNS    hold WNS            notes
=========================  =================  ==================  ====================================
synthesis                  n/a                n/a                 netlist identical to r09's
global route, repaired     -348.3 / -822 ns   +9.4 ps             same figures as r09
detailed route             n/a                n/a                 73 violations after iteration 8
routed, extracted          -338.9 / -648 ns   -4.2 ps (TNS -6)    before the ECO
after the ECO              -338.9 / -648 ns   -4.2 ps (TNS -4)    12 cells swapped to RVT
=========================  =================  ==================  ====================================

Slack is the flow's, at SS for setup and the worse of SS and FF for hold, on the extracted SPEF of the
routed wires (``extract_parasitics`` with the platform's rules, one SPEF for both corners). The figures
after the ECO were read in a session of their own from the written database. Synthesis wrote the same
netlist as r09, byte for byte, and global routing ended with r09's figures to the digit.

Detailed route
--------------

With 8 threads, the router's violation count (DRT-0199) and its time and memory after each iteration::

    iteration  kind           violations  elapsed   memory   peak
    0          optimization       83,314  44:53    31.7 GB  32.9 GB
    1          optimization       18,319  44:42    31.9 GB  34.0 GB
    2          optimization       15,529  40:28    30.5 GB  34.0 GB
    3          optimization        1,024  17:24    30.1 GB  34.0 GB
    4          optimization          184   4:16    30.1 GB  34.0 GB
    5          optimization           94   1:50    30.1 GB  34.0 GB
    6          guides tiles           77   0:32    30.1 GB  34.0 GB
    7          guides tiles           73   0:33    30.1 GB  34.0 GB
    8          guides tiles           73   0:25    30.1 GB  34.0 GB

The counts equal r09's at every iteration; the times are longer because of the trials beside it. The
whole stage took 2 h 35 min. The router's report (``droute_drc.rpt``) lists all 73 on M3: 39 shorts and
34 metal-spacing errors. Every one of them is between a signal or clock net and VDD or VSS, in a box
0.018 um wide and 0.034 um (38) or 0.014 um (32) tall; they are spread over the whole core, in all four
lanes. A box of that width is one M3 track, which suggests the M3 landing of the supply via stacks that
join the M2 rails to the M7 straps; that reading comes from the figures only and was not checked against
the database. The first entries::

    violation type: Short
        srcs: net:gen_lane\[0\].u_lane/_021712_ net:VDD
        bbox = (81.9720, 7.8130) - (81.9900, 7.8470) on Layer M3
    violation type: Short
        srcs: net:VDD net:clknet_7_60__leaf_core_clk_lane1_free
        bbox = (243.8280, 80.7130) - (243.8460, 80.7470) on Layer M3
    violation type: Metal Spacing
        srcs: net:VSS net:net1229
        bbox = (392.6880, 75.0770) - (392.7060, 75.0910) on Layer M3

ECO stage
---------

The ECO stage now repairs hold only by threshold-voltage swaps: the platform's RVT, LVT and SLVT cells of
one function and drive have the same outline and pins, checked pair by pair, so a swap moves nothing and
touches no wire. The stage fails if a cell moved, a cell was added or removed, or a master changed to
another outline. Hold buffers would need a new detailed route, and a ``detailed_route`` call on a routed
block starts again at iteration 0 over the whole block, which here takes hours.

With a margin of 5 ps and a setup floor of 20 ps, 19 endpoints were under the margin. The first pass
swapped 12 launch registers from LVT to RVT (each kept at least 111 ps of setup slack at its output); the
second found nothing more it could swap. Six endpoints stay under 5 ps, all scan-in pins, one of them
failing::

    # left gen_lane[1].u_lane/u_jobs.job[1][89]_reg/SI -4.2
    # left gen_lane[0].u_lane/u_refine.mul_low[19]_reg/SI 0.4
    # left gen_lane[1].u_lane/u_jobs.job[2][279]_reg/SI 1.1
    # left gen_lane[0].u_lane/u_refine.mul_high[2]_reg/SI 2.0
    # left gen_lane[0].u_lane/u_results.entry[3][8]_reg/SI 2.4
    # left gen_lane[0].u_lane/u_refine.u_steer.c_term[20]_reg/SI 4.2

The failing one is a scan hop at FF, from the QN pin of ``gen_lane[1].u_lane/u_solver.readable[43]_reg``
straight to the SI pin, with no cell between. The stage did not try that register (its report lists no
attempt), and the only rule that bars an LVT register with an RVT twin is the setup floor, so its QN
must have had less than 20 ps of setup slack; this was inferred from the rules, not read from a report.
Closing it needs a hold buffer on the hop, which needs a new detailed route. The worst setup paths after the ECO are the
path-delay limits from ``core_rst_n`` to ``s_axis_tready`` (-97.1 ps) and to ``m_axis_tvalid`` (-91.0 ps)
in the flow's SDC, and in ``core_clk`` the solver paths of r09.

Trials of the ECO stage
-----------------------

Before this run, the swap repair ran on r09's global-route database, with its estimated parasitics
written as SPEF and read back, at a trial margin of 12 ps: 1,148 endpoints were under it, 870 cells were
swapped (866 of them registers), hold went from 9.1 to 9.7 ps, and the same swaps applied in a fresh
session left setup WNS at -332.8 ps (TNS 1 ns worse). With estimated parasitics instead of SPEF, a swap
drops the wire load of the nets it touches, and those trials' figures are not usable. In the trial
session itself, the setup figure read after the swaps was -856 ps, while a fresh session read -332.8 ps for
the same netlist; the cause was not found, which is why the stage now reads its result again in a session
of its own.

Sign-off command, first results
-------------------------------

The first checks that ``signoff run signoff/huckaback_skr.toml -j 8`` reported on r10's final database,
with the pending list of commit 2620558 (its output, shortened)::

    PASS  lock         2 of 2 items passed
    OPEN  size         1 of 2 items passed
            fail cells: 2.2491e+05 cells (at most 1.47e+05), buffers and ties aside; 98000 planned
    PASS  design       14 of 14 items passed
    FAIL  antenna      0 of 1 items passed
            fail pending/*: nothing fails under the pending row huckaback_skr:antenna: remove the row
            note: the kit has no antenna rules
    OPEN  structure    5 of 6 items passed
            fail latch: 178 latches not listed under [[allow]] what = "latch": scan_lockup_0_26, ...
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    FAIL  placement    4 of 5 items passed
            fail pending/*: nothing fails under the pending row huckaback_skr:placement: remove the row
    FAIL  equiv        6 of 7 items passed
            fail pending/*: nothing fails under the pending row huckaback_skr:equiv: remove the row
            note: compared only with scan_en = 0

So antenna, placement and equivalence pass on the final database, and their pending rows are removed.
The lockup latches that the scan stitching inserts are now listed under ``[[allow]]``; the structure
check has not run again with that entry. The remaining checks (routing, power, IR drop, DRC, LVS,
corners, parasitics, slack, clocks, electrical and the rest) had not reported when this record was
written.
