# Huckaback-SKR

Huckaback-SKR is a steering kernel-regression 2x upscaler for one quarter-width stripe of a phone ISP's zoom
path. It takes 12-bit luma, two pixels a beat, in lines of up to 512 pixels, and returns a stream at twice the
width and height. Every output pixel is fitted twice over a 4x4 window with weights steered by the local
gradient covariance. The block is one flat level in ASAP7 with its core clock at 943 ps (1.06 GHz), ten
256x32 SRAMs (six line buffers and one kernel-profile table in each of four lanes), a register port on its own
clock and an IEEE 1149.1 test port with memory BIST and scan.

![Detailed route of run r12](doc/layout.png)

The picture is the detailed route of run r12: the line buffers in mirrored pairs at the west end, the four
lane tables against the north edge, one in each lane slice.

The design is **not signed off**. The RTL is complete, passes its testbench and is frozen (see below).
The fifth release run, r12 (`make signoff` in a clean clone, flow from 0fde730 with 8e0116b pulled in
before the floorplan; sign-off command and own checks from baeafb8; runs/r12), is the first to reach a
sign-off verdict on a final database: SIGNOFF FAIL, with 19 checks passed (among them DRC, LVS,
routing, rtl, equivalence, gate simulation and sdc), four failing only on pending rows that the run
showed to be stale and that are now removed (power, corners, parasitics, record), and six open: size,
crossings, IR drop (VSS 4.83% against 2.4%), slack, clocks and electrical. Its router left no violation, with
the supply stacks under the M7 straps cut to two columns; the rtl check now passes with the synthesis of
92ed56a; setup is 368 ps short at SS on the routed wires, the design is five times its size estimate, and
the port registers of the core clock spread 115 ps from the mean arrival.

## Targets and results

| target | required | measured | run |
|---|---|---|---|
| output rate (workload, 512-pixel rows) | at least 62.2 Mpixel/s | 66.28 Mpixel/s | bench, CI at ef309f3 |
| BIST cycles, all 10 macros | at most 4,000 | 2,569 (RTL), 2,566 (final netlist) | bench; r12 own check |
| BIST per-macro fail flag and first failing address | shown on the gate netlist | both injected faults found at their addresses on the final netlist | r12 own check |
| testbench runs | all pass | 16 of 16 (sign-off bench items) | r12 sign-off run |
| coverage (lines, branches) | 90% each | pass | r12 sign-off run |
| mutants caught (all, control) | 26 of 30, 14 of 20 | pass (29 of 30, 20 of 20 at a52150d) | r12 sign-off run |
| placed instances (plan) | about 49,000 | 244,650 cells synthesized (226,350 without buffers and ties) | r12 |
| placed setup WNS at SS | about -47 ps or better | -294.8 ps (TNS -548 ns) | r09 |
| setup WNS at SS after the tree, after global route | 0 | -312.4 ps, -369.5 ps | r12 (r11: -324.8, -337.9) |
| setup WNS / TNS at SS, routed and extracted, after the ECO | 0 | -368.0 ps / -660 ns (flow's SDC) | r12 (r11: -323.4 ps) |
| hold WNS, worst of SS and FF, after global route | 0 or better | +9.5 ps | r12 |
| hold WNS, worst of SS and FF, routed, after the ECO | 0 or better | -0.0 ps at one SRAM address pin (TNS -0); 24 swaps | r12 (r11: -5.4 ps) |
| sign-off timing, every mode and corner | no negative slack | setup -368.0 ps at SS (func, capture, bist), -15.2 ps at TT; outputs -130.0 ps; scan_out in capture -1.54 ns; hold -0.009 ps at one SRAM address pin (FF) | r12 sign-off run |
| outline | 4:1 strip, 54% utilization | 542.808 x 137.700 um die (core 540.648 x 135.540 um); 55.9% at the final database (own check) | r12 |
| global route overflow | none | 0 | r09 to r12 |
| detailed route | no violation | none after iteration 7 (58 min, 33.2 GB peak) | r12 (r11: 63) |
| DRC (rule deck) | no class beyond a stock block's | pass | r12 sign-off run |
| LVS | pass | pass (metal and vias traced to the cells' pins; the kit has no LVS deck) | r12 sign-off run |
| static IR drop | at most 2.4% (3% at 1.25 times the load) | VDD 2.36%, VSS 4.83% (at the west-end line-buffer SRAMs, 176.95 mW) | r12 sign-off run |
| clock insertion delay (core_clk), global skew | measured | 345.3 / 470.7 / 515.5 ps, 170.1 ps | r12 own check |
| port registers against the mean clock arrival | within 5% of the period (47.2 ps) or 30 ps | 127.0 ps at SS (sign-off), -115.3 ps (own check); 52 core_clk port registers outside | r12 |
| scan chains | 20, within 8 flops, hops at most 40 um | 20 of 1,442 to 1,446, longest hop 35.5 um | r12 own check (chain items) |
| scan shift through every chain | all pass | 20 of 20 on the final netlist, 1,702 shift cycles | r12 own check |
| no control output unknown after reset (four-state) | pass | pass on the final netlist | r12 own check |
| SLVT share | at most 35% | 19.52% of standard cells | r12 own check |
| equivalence, structure, rtl, gate simulation on the final database | pass | pass | r12 sign-off run |

Each figure names its run; the run records in `runs/` give the commit each run was made from. r08 ran on
commit 453556e, the frozen RTL, r09 on commit 31cc7b7, the frozen RTL with the one change listed below,
r10 on dc3626c (the same RTL), r11 on 112a2ff with c53fd01 from the clock tree on, and r12 as described
above (the same RTL throughout). The routed slack rows marked "flow's SDC" are the flow's own timing on the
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
  intermediate runs), and r12's routed setup is -368 ps. What is left is a flat spread in the solver's
  multiply stages, the reciprocal, the weight product behind the SRAM, the steering divider and the
  converter. The solver cannot take another stage per unit inside the 48-cycle solve, so closing it needs a
  change of architecture (more solver latency, a third context or a second solver), which needs its own
  review. The pixel ports' output paths (s_axis_tready, m_axis_tvalid) are also short at SS.
- **Clock tree.** The core clock's port registers spread up to 115 ps from the mean arrival in r12 (52 of
  126 outside 5% of the period); the own clock report names them, and the tree has not yet been balanced
  for them. In capture mode the scan outputs keep the specification's 2.25 ns budget against the 943 ps
  core clock and miss by 1.45 ns at FF; no exception is written for them.
- **Hold.** The tree's repair keeps a 20 ps margin, and the ECO stage repairs what remains on the routed
  wires by threshold-voltage swaps only (same outline and pins). In r12 one SRAM address pin is left at
  0.0 ps. An ECO with hold buffers was tried on r11's routed database: the router stopped with DRT-1231 on
  an untouched scan-enable pin after 22 minutes of pin access (runs/r12).
- **Electrical.** 92 to 166 lines of the sign-off STA's maximum-slew report are over Liberty's limit in
  each mode and corner read so far, most of them (95 of 166 at bist SS) scan-enable pins, worst 376 ps
  against 320 ps (r12); r11 showed the same (165 at func SS, worst 439 ps).
- **Layout.** The router now finishes clean (r12). The core was sized for 54%; the hold buffers bring the
  final database to 55.9%. Static IR drop on VSS is 4.83% at the west-end line-buffer SRAMs (VDD 2.36%).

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
