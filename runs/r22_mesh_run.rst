r22: r21's layout with the M9 straps over the line buffers given to VSS (24978d5)
================================================================================

r22 is r21's layout (runs/r21_repair_run.rst) with one stage added after the ECO. Its build folder is r21's,
from the flow of 9b0cfce in a clean clone. The clone was brought to 24978d5, whose flow inputs up to the ECO
stage are those of 9b0cfce, and at 11:17 UTC on 2026-12-27 ``make -f flow/Makefile THREADS=12 gds`` found
every stage up to the ECO up to date by its content stamps and ran the new mesh stage, fill and the GDS (2
min 45 s). ``make signoff JOBS=12 SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record`` then ran the feed-point check,
the own checks and the sign-off command from 11:20.

Why the stage
-------------

In r21 the IR check failed VSS at 2.43% against 2.4% on the shared 50 um bump array, and VDD dropped 1.51%.
Binned over the die from the IR analyzer's voltage file (the largest drop in each 20 x 10 um tile), r21's
VSS drop was 8.0 to 17.0 mV in the tiles over the line-buffer SRAMs in the north-west corner (x below 60
um, y from 90 um) and at most 8.3 mV anywhere else; the north-east corner, at much the same distance from its VSS bumps,
dropped 4.7 mV. The corner's load is the line buffers' 12 mW (2 mW an SRAM), and the bump array puts a VDD
bump over them at (25, 125) um and the nearest VSS bumps 65 um away at (75, 125) and (25, 75) um: VDD's drop
there was 6.3 mV.

``flow/mesh.py`` gives VSS, west of the line buffers' east end (75.0 um), every M9 strap that lies under no
VDD bump pad (its centre more than 8 um from the pad columns at x = 25 and 75 um). M9 and its vias to M8
carry no signal, so the stage touches no routed wire and keeps pdngen's shapes: each of the eight straps
changes net, loses its 23 vias to the VDD M8 straps and gets the same via at each of its 23 crossings with
a VSS M8 strap, and each rail's M9 pin is built again from its straps (``build/flow/mesh.rpt``)::

    M9 strap x 65.780 to 67.780 um: VDD to VSS, 23 vias removed, 23 added
    M9 strap x 59.780 to 61.780 um: VDD to VSS, 23 vias removed, 23 added
    M9 strap x 53.780 to 55.780 um: VDD to VSS, 23 vias removed, 23 added
    M9 strap x 47.780 to 49.780 um: VDD to VSS, 23 vias removed, 23 added
    M9 strap x 41.780 to 43.780 um: VDD to VSS, 23 vias removed, 23 added
    M9 strap x 35.780 to 37.780 um: VDD to VSS, 23 vias removed, 23 added
    M9 strap x 11.780 to 13.780 um: VDD to VSS, 23 vias removed, 23 added
    M9 strap x 5.780 to 7.780 um: VDD to VSS, 23 vias removed, 23 added
    VDD: 85 M9 straps, now the shapes of its pin
    VSS: 101 M9 straps, now the shapes of its pin

No strap under a bump pad changed, so ``make bump-sources`` wrote the same feed points as for r21 (17 VDD
bumps with 135 points, 16 VSS bumps with 126), and ``signoff/power_sources.toml`` is unchanged.

Before the stage went into the flow, it was tried on a copy of r21's final database: the IR scripts that
the sign-off command had written for r21 (``ir/VSS.tcl`` and ``ir/VDD.tcl`` of its ``--only ir`` run), with
only the database path changed, gave VSS 2.09% (14.6 mV) and VDD 1.64% (11.5 mV). That was a trial; the
figures below are the sign-off command's own.

.. image:: r22_units.png

The picture is the final database with every cell coloured by its RTL unit (``make unit-picture``): all
280,715 logic cells attributed. It is the same file as r21's, since the mesh is not drawn and no cell moved.

Own checks
----------

``make -k own-checks OWN_DB=build/flow/6_final.odb`` ran beside the sign-off command and passed
(``build/own-checks.rc`` 0) with r21's figures, each check failing first on its bad input: scan shift 20
chains of 1,403 to 1,405 cells, 28,077 flops, 1,661 shift cycles; four-state reset; SLVT 65,291 of 291,616
standard cells (22.39%); utilization 53.9% of the core; clock report with core_clk's 125 port registers
within +31.1 ps of the mean (limit 47.2 ps) and insertion 477.3 / 496.3 / 543.5 ps, global skew 66.3 ps;
BIST gate simulation 2,566 cycles with both injected faults found; chains with the longest hop 35.9 um.

Hand-off views
--------------

``make -f flow/Makefile handoff THREADS=2`` ran on r22's final database and the sign-off command's SPEFs
from 12:41 to 13:35. Every bad input failed as it must and every view read back, with r21's figures but for
the supply pins: the LEF gives VDD 23 M8 and 85 M9 strap shapes and VSS 23 M8 and 101 M9. The GDS holds
1,557,869 instances of 214 cells in the die box 562.032 x 142.560 um; the model against the netlist is
within 5.4 ps at SS and 2.1 ps at FF, as for r21.

``make test-description RUN=r22 COMMIT=24978d5`` failed on its bad input as it must and wrote
``doc/scan_chains.rst`` with r21's chains.

The sign-off command
--------------------

``signoff run signoff/huckaback_skr.toml -j 12 --record`` started at 11:20 inside the recipe, with the own
checks beside it and later the unit picture, the scan description, the hand-off views and the IR run below.
Its results as they came (the notes that name each scan input left out)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 86 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 154 s
    PASS  structure    7 of 7 items passed, 180 s
            note: latches that are listed: 171
    PASS  bench        17 of 17 items passed, 192 s
    PASS  coverage     3 of 3 items passed, 383 s
            note: 14 points in constant functions, or in code that constants switch off, are not counted
    PASS  mutants      2 of 2 items passed, 571 s
            note: survivor 24 (all): rtl/skr_frame.sv:25: 'pipe_count == 4'd0' stuck at 1 in 'window_done & (pipe_count == 4'd0)', in the logic of u_frame.flushed
    PASS  equiv        6 of 6 items passed, 615 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 15 more
    PASS  gatesim      24 of 24 items passed, 1179 s
    PASS  drc          3 of 3 items passed, 1805 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32
            note: the deck ran on 171 of the die's 855 windows; --seed draws others
            note: 135899 markers lie in 17 rules that stock blocks break too, and are not judged
    PASS  rtl          7 of 7 items passed, 2159 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 15 more
            note: not a full proof: 88 of 85567 compare points rest on 20000 random cycles (gen_lane[0].u_lane.u_solver.recip.correction_2[0], gen_lane[0].u_lane.u_solver.recip.correction_2[10], gen_lane[0].u_lane.u_solver.recip.correction_2[1] and 85 more)
    PASS  lvs          7 of 7 items passed, 4019 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  grid         7 of 7 items passed, 4206 s
    PASS  macros       7 of 7 items passed, 6072 s
    PASS  placement    4 of 4 items passed, 6719 s
    PASS  power        4 of 4 items passed, 7552 s
            note: no period was compared at jtag_tck: these clocks stand still in the workload or start inside the block
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeram7_256x32 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  crossings    19 of 19 items passed, 9338 s
            note: scan_en is taken as 0, so paths along the scan chains are not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: listed with a reason, and not verified: other/core_rst_n, other/jtag_trst_n
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  electrical   25 of 25 items passed, 9770 s
            note: neither Liberty nor the SDC limits fanout
    PASS  parasitics   3 of 3 items passed, 9775 s
    PASS  slack        81 of 81 items passed, 9797 s
            note: paths that touch fakeram7_256x32 are estimates: the timing views are typical only
    PASS  corners      17 of 17 items passed, 9801 s
            note: one set of RC rules serves the slow and the fast corner
    FAIL  ir           2 of 3 items passed, 10113 s
            fail pending/*: nothing fails under the pending row huckaback_skr:ir: remove the row
            note: static, with ideal supplies: VDD at the 135 points of power.sources; VSS at the 126 points of power.sources
    PASS  clocks       44 of 44 items passed, 13648 s
    PASS  constrained  33 of 33 items passed, 13648 s
            note: timed by set_max_delay alone, with no port budget: core_rst_n, ctrl_rst_n, jtag_trst_n
    PASS  sdc          40 of 40 items passed, 13648 s
            note: the design's flow.sdc names constraints/shift.sdc, constraints/capture.sdc, constraints/bist.sdc, which the main [[mode]] does not list
    PASS  exceptions   3 of 3 items passed, 13648 s
    PASS  clocks       44 of 44 items passed, 13648 s
    PASS  constrained  33 of 33 items passed, 13648 s
            note: timed by set_max_delay alone, with no port budget: core_rst_n, ctrl_rst_n, jtag_trst_n
    PASS  sdc          40 of 40 items passed, 13648 s
            note: the design's flow.sdc names constraints/shift.sdc, constraints/capture.sdc, constraints/bist.sdc, which the main [[mode]] does not list
    PASS  exceptions   3 of 3 items passed, 13648 s
    PASS  routing      6 of 6 items passed, 14951 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    OPEN  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 80123 (at most 74745) [open: r21's die is 562.032 x 142.560 um ...]
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_output_mpix_per_s=66.28 bench_cycles=2.0714e+05 bench_bist_cycles=2569 synth_cells=2.8029e+05 die_area_um2=80123 core_area_um2=78606 cell_area_um2=38647 wire_length_um=1.6203e+06 power_mw=160.18 period_ns=0.943 setup_slack_ns=0.00242 hold_slack_ns=0.005212 timed_endpoints=2.5518e+05 exceptions=67 excepted_endpoints=7493 max_delays_ns=29.702
    SIGNOFF FAIL huckaback_skr (not signed off): 26 passed; failed: ir; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The command ended at 15:29 (4 h 9 min) and ``--record`` wrote ``runs/signoff.csv``. The clocks check's
worst clock-pin slew is 59.3 ps at TT (limit 60 ps) at lane 0's ``u_refine/u_steer/mul_y[16]_reg``, none
of 28,272 pins over, and core_clk's port skew 32.6 ps at SS (limit 47.2 ps).

Worst slack from the timing reports (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``), in ps, the same
as r21's:

=========  =================  =================  =================
mode       SS setup/hold      TT setup/hold      FF setup/hold
=========  =================  =================  =================
func       +2.4 / +5.3        +184.1 / +7.5      +238.1 / +5.3
capture    +2.4 / +5.3        +195.9 / +7.5      +238.1 / +5.2
bist       +2.4 / +5.3        +184.1 / +7.5      +238.1 / +5.2
shift      +1,729.8 / +5.3    +1,959.3 / +7.5    +2,091.4 / +5.2
=========  =================  =================  =================

The IR check's drops are those of the run below: its VSS and VDD logs give 2.09% (14.6 mV) and 1.64%
(11.5 mV). It reports FAIL only for its third item, because the pending row ``huckaback_skr:ir``, written
for r21's miss, was still in the list that the command read at its start and had nothing left under it;
the row is removed (7ae08b7).

IR with the pending row removed
-------------------------------

The pending row ``huckaback_skr:ir`` was written for r21's miss, and the sign-off command reads the pending
list when it starts. So the IR check was also run alone, in a clone of 24978d5 with that row removed (the
list that this record's commit holds), by ``signoff run signoff/huckaback_skr.toml --only ir -j 2 --out
...`` on the same build folder, from 12:45 to 13:30::

    PASS  ir           2 of 2 items passed, 2676 s
            note: static, with ideal supplies: VDD at the 135 points of power.sources; VSS at the 126 points of power.sources

Its items: ``drop/VSS`` 2.088% (at most 2.4), 14.6 mV at the clock buffer of line buffer 0's SRAM
(11.772, 140.94) um; ``drop/VDD`` 1.6389%, 11.5 mV at the clock buffer of line buffer 5's SRAM (63.99,
141.21) um. Total power 160 mW in both.

What it decided
---------------

* r21's VSS IR miss is mended without touching a routed wire: the M9 straps west of the line buffers' east
  end that lie under no VDD bump pad carry VSS, and the IR check passes both rails (VSS 2.09%, VDD
  1.64%, against 2.4%) on the shared 50 um bump array.
* Every other check gives r21's result on r22, and those that had not reported for r21 (clocks,
  constrained, sdc, exceptions, routing) pass. The slack check passes 81 of 81 items.
* The four repairs of issue 25 and r21's clock-side ECO stand in this layout with the sign-off command's
  full run on it: SIGNOFF FAIL with 26 checks passed, the die-area goal open on its
  pending row and the IR check failed only on the stale pending row, which is removed. A whole run on the
  list without that row, expected to end SIGNOFF OPEN on the die-area row, has not been made.
