# Huckaback-SKR

Huckaback-SKR is a steering kernel-regression 2x upscaler for one quarter-width stripe of a phone ISP's zoom
path. It takes 12-bit luma, two pixels a beat, in lines of up to 512 pixels, and returns a stream at twice the
width and height. Every output pixel is fitted twice over a 4x4 window with weights steered by the local
gradient covariance. The block is one flat level in ASAP7 with its core clock at 943 ps (1.06 GHz), ten
256x32 SRAMs (six line buffers and one kernel-profile table in each of four lanes), a register port on its own
clock and an IEEE 1149.1 test port with memory BIST and scan.

![Detailed route of run r13](doc/layout.png)

The picture is the detailed route of run r13: the line buffers in mirrored pairs at the west end, the four
lane tables against the north edge, one in each lane slice.

The design is **not signed off**. The RTL is complete, passes its testbench and is frozen (see below).
The last release run, r12 (`make signoff` in a clean clone, flow from 0fde730 with 8e0116b; sign-off
command and own checks from baeafb8; runs/r12), reached SIGNOFF FAIL with 19 checks passed (among them
DRC, LVS, routing, rtl, equivalence, gate simulation and sdc) and six open. Since then the crossing list is
written, and the crossings check passes on r12's final database (764f034). r13 (runs/r13) is a flow run of
6bf3b6e to GDS with fixes for r12's clock, slew, port and IR misses, judged by `signoff run --only` on the
checks that they aim at: DRC, LVS, grid and power pass; the core clock's port registers now lie within
19.4 ps of their mean (115 ps in r12); VSS drop is 2.57% against 2.4% (4.83% in r12); the only slew misses
left are 61 scan-enable pins, which 5377309 addresses but which has not yet been routed; no hold miss and
no port-output miss is left. Setup stays 360 ps short at SS in the solver, and the design is five times its
size estimate. No release run has yet been made of the current commit.

## Targets and results

| target | required | measured | run |
|---|---|---|---|
| output rate (workload, 512-pixel rows) | at least 62.2 Mpixel/s | 66.28 Mpixel/s | bench, CI at ef309f3 |
| BIST cycles, all 10 macros | at most 4,000 | 2,569 (RTL), 2,566 (final netlist) | bench; r13 own check |
| BIST per-macro fail flag and first failing address | shown on the gate netlist | both injected faults found at their addresses on the final netlist | r13 own check |
| testbench runs | all pass | 16 of 16 (sign-off bench items) | r12 sign-off run |
| coverage (lines, branches) | 90% each | pass | r12 sign-off run |
| mutants caught (all, control) | 26 of 30, 14 of 20 | pass (29 of 30, 20 of 20 at a52150d) | r12 sign-off run |
| placed instances (plan) | about 49,000 | 244,650 cells synthesized (226,350 without buffers and ties) | r12 |
| placed setup WNS at SS | about -47 ps or better | -294.8 ps (TNS -548 ns) | r09 |
| setup WNS at SS after the tree, after global route | 0 | -311.5 ps, -365.8 ps | r13 (r12: -312.4, -369.5) |
| setup WNS / TNS at SS, routed and extracted, after the ECO | 0 | -359.5 ps / -652 ns (flow's SDC) | r13 (r12: -368.0 ps) |
| hold WNS, worst of SS and FF, after global route | 0 or better | +10.5 ps | r13 |
| hold WNS, worst of SS and FF, routed, after the ECO | 0 or better | +6.9 ps, no swap needed | r13 (r12: -0.0 ps after 24 swaps) |
| sign-off timing, every mode and corner | no negative slack | setup -359.5 ps at SS (func, capture, bist), -11.4 ps at TT; scan_out in capture -1.54 ns; no hold miss; outputs met | r13 `--only` run (r12: outputs -130 ps, hold -0.009 ps) |
| outline | 4:1 strip, 54% utilization | 542.808 x 137.700 um die (core 540.648 x 135.540 um); 54.9% at the final database (own check) | r13 (r12: 55.9%) |
| global route overflow | none | 0 | r09 to r13 |
| detailed route | no violation | none after iteration 7 (1 h 10 min, 34.8 GB peak) | r13 (r12: none, 58 min) |
| DRC (rule deck) | no class beyond a stock block's | pass | r13 `--only` run, r12 sign-off run |
| LVS | pass | pass (metal and vias traced to the cells' pins; the kit has no LVS deck) | r13 `--only` run, r12 sign-off run |
| static IR drop | at most 2.4% (3% at 1.25 times the load) | VDD 1.31%, VSS 2.57% (at the west-end line buffers, 157 mW) | r13 `--only` run (r12: 2.36%, 4.83%) |
| clock insertion delay (core_clk), global skew | measured | 435.5 / 479.1 / 519.1 ps, 83.5 ps | r13 own check (r12: 345.3 / 470.7 / 515.5, 170.1) |
| port registers against the mean clock arrival | within 5% of the period (47.2 ps) or 30 ps | +19.4 ps at SS (own check), all 126 core_clk port registers inside | r13 (r12: -115.3 ps, 52 outside) |
| scan chains | 20, within 8 flops, hops at most 40 um | 20 of 1,442 to 1,446, longest hop 35.5 um | r13 own check (chain items) |
| scan shift through every chain | all pass | 20 of 20 on the final netlist, 1,702 shift cycles | r13 own check |
| no control output unknown after reset (four-state) | pass | pass on the final netlist | r13 own check |
| SLVT share | at most 35% | 19.41% of standard cells | r13 own check |
| equivalence, structure, rtl, gate simulation on the final database | pass | pass | r12 sign-off run |
| clock-domain crossings | every crossing listed and its scheme met | pass: 0 unlisted in func, capture and bist; 4 synchronizers, 3 qualified word groups and the reset stages verified, the raw resets and TRST taken on their written reasons | `--only crossings` on r12's final database at 764f034 |

Each figure names its run; the run records in `runs/` give the commit each run was made from. r08 ran on
commit 453556e, the frozen RTL, r09 on commit 31cc7b7, the frozen RTL with the one change listed below,
r10 on dc3626c (the same RTL), r11 on 112a2ff with c53fd01 from the clock tree on, r12 as described
above, and r13 on the flow of 6bf3b6e (runs/r13; the same RTL throughout). The routed slack rows marked "flow's SDC" are the flow's own timing on the
extracted SPEF; the sign-off rows are the sign-off command's, with its own extraction and the mode SDCs.
CI rows come from `make test` on commit ef309f3; CI (`.ci/run` with an empty HOME) also passed on
baeafb8.

## RTL freeze

The RTL is frozen at commit 453556e (the lane pipelining of r07). From there on an RTL change needs a reason
from a report, a review finding or a failing test, and names it in its commit. Changes since the freeze:

- The lane's clock gate also opens during reset (`skr_lane.sv`). Reason: a failing test. The sign-off
  command's gate simulation of the synthesized netlist failed 10 of 11 runs from each of three random starts
  (passing from all ones): the gated registers never saw a clock during reset, so a table read held over
  from power-up took every lane's table port from the register port, and the first output beats were
  wrong. The RTL bench from the same random starts showed the same failures, and passed all 33 runs with
  the change.

## Open items

`signoff/pending` lists every open item with its figure. The main ones:

- **Size.** Each lane synthesizes to about 55,000 cells against 7,500 planned, and the gradient and
  covariance unit to about 17,000 against 4,000. The float solver (four multipliers, three multiply-subtract
  units and a reciprocal, which the 48-cycle solve with two contexts needs), the moment accumulator that adds
  one tap a cycle into 21 sums, and a steering unit in every lane make up most of it. `LANES` is 4, the
  smaller of the two allowed values.
- **Timing.** Placed WNS is -295 ps at SS after three rounds of RTL and synthesis work (r04, r07 and its
  intermediate runs), and r13's routed setup is -360 ps. What is left is a flat spread in the solver's
  multiply stages, the reciprocal, the weight product behind the SRAM, the steering divider and the
  converter. The solver cannot take another stage per unit inside the 48-cycle solve, so closing it needs a
  change of architecture (more solver latency, a third context or a second solver), which needs its own
  review. In capture mode the scan outputs had kept the specification's shift-mode 2.25 ns budget against
  the 943 ps core clock and missed by 1.54 ns at SS (r12, r13). The tester compares them only in the
  shift that follows, so outside shift they now keep the flow's 380 ps for chain ends (capture SDC and
  the configuration's port entry): the sign-off command's STA script for capture at SS, run again on
  r13's final database with that SDC, gives scan_out +330.7 ps, and its early run on r13's stitched
  database passes the sdc check (40 of 40). No exception is written.
- **Clock tree.** r13 pads each clock gate's registers as a group of their own, and its core-clock port
  registers lie within 19.4 ps of their mean (own check). The sign-off command's clocks check had not
  reported on r13 when this was written; r12's figures stand in `signoff/pending`.
- **Electrical.** r13's only slew misses are 59 to 61 scan-enable pins in each mode and corner (worst
  398 ps against 320 ps), on leaf nets of up to 88 pins. 5377309 splits every scan-enable bin down to at
  most 32 pins; it has run through the scan-enable step on r13's stitched database, not yet through routing.
- **Layout.** The router finishes clean (r12, r13). The core was sized for 54%; the hold buffers bring the
  final database to 54.9% (r13). Static IR drop on VSS is 2.57% at the west-end line buffers, 45 um from the
  nearest VSS bump (VDD 1.31%).

## Use

The test command, which CI runs:

    make test

It checks the lock, runs `signoff run --only lock,design,bench,coverage,mutants`, runs the flow through
global placement and scan stitching with the floorplan and scan check (and shows that check failing on a bad
floorplan), and runs `signoff run --early` on the stitched database.

    make signoff

rebuilds the layout from the checkout to GDS (synthesis, floorplan and grid, scan swap, global placement,
scan stitching, repair and detailed placement, clock tree, global route, detailed route, the ECO stage,
fill, GDS), checks that the IR-drop feed points still match the layout, runs `signoff run
signoff/huckaback_skr.toml` with every check, and runs the project's own checks on the final database:
scan shift through every chain, the four-state reset simulation, the SLVT share, utilization, clock
insertion and port-register skew, BIST by gate simulation, and the floorplan and chain check. It takes
hours. `make handoff` writes the hand-off views. Other targets: `make cases` (regenerates the test cases
from the reference model), the flow stages by name (`make synth` to `make gds`) and `make picture`.

The project needs these tools on the machine: `signoff` (the project's sign-off command), Yosys with
`read_slang`, OpenROAD, KLayout with its Python module, Verilator, Icarus Verilog, Python 3 with NumPy, and
the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `huckaback_skr` |
| `tb/` | the self-checking testbench, the SRAM simulation model and its fault package |
| `model/` | the bit-accurate arithmetic and stream model, and the double-precision fit |
| `tests/` | `gen_cases.py` and the cases it generates in `tests/cases/`, and the bad inputs of the own checks |
| `constraints/` | SDC for the modes `func`, `shift`, `capture`, `bist`, and the flow's own SDC |
| `flow/` | Yosys and OpenROAD scripts, one per stage, driven by `flow/Makefile`, and the hand-off views |
| `scripts/` | the project's own checks, the IR-drop feed points, the scan chain and test-port descriptions, the layout picture |
| `signoff/` | the sign-off configuration, the locked limits, the generated feed points and the pending list |
| `doc/` | specification, interface, test, integration notes, design review |
| `runs/` | the table of runs and a record of each run that decided something |
