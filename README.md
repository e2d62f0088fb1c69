# Huckaback-SKR

Huckaback-SKR is a steering kernel-regression 2x upscaler for one quarter-width stripe of a phone ISP's zoom
path. It takes 12-bit luma, two pixels a beat, in lines of up to 512 pixels, and returns a stream at twice the
width and height. Every output pixel is fitted twice over a 4x4 window with weights steered by the local
gradient covariance. The block is one flat level in ASAP7 with its core clock at 943 ps (1.06 GHz), ten
256x32 SRAMs (six line buffers and one kernel-profile table in each of four lanes), a register port on its own
clock and an IEEE 1149.1 test port with memory BIST and scan.

![Detailed route of run r14](doc/layout.png)

The picture is the detailed route of run r14: the line buffers in mirrored pairs at the west end, the four
lane tables against the north edge, one in each lane slice.

The design is **not signed off**. The RTL is complete, passes its testbench and is frozen (see below).
The last release run, r14 (`make signoff` in a clean clone of 6ed9515, with a9fcdf4's SDCs and
configuration read by the sign-off command; runs/r14), is the first full run of r13's flow fixes and of
the scan-enable split. Of the checks that had reported when this was written, DRC, LVS, grid, crossings,
rtl, equivalence, gate simulation, bench, coverage, mutants, parasitics, corners, macros and power pass;
electrical passes but for its stale pending row (no slew miss left, where r13 had 61 scan-enable pins);
slack is open only on the solver's setup at SS (-350.2 ps) and two SRAM-read endpoints at TT (-7.3 ps),
with no hold or port miss (scan_out in capture, -1.54 ns in r13, now passes); size is open. The own checks
pass but for utilization (55.1% against 54%). Two flow changes made after the run, for the VSS drop
(4839a00) and the hold buffers behind the utilization (2a4725b), have been judged on r13's and r14's
databases and not yet routed. The design is five times its size estimate.

## Targets and results

| target | required | measured | run |
|---|---|---|---|
| output rate (workload, 512-pixel rows) | at least 62.2 Mpixel/s | 66.28 Mpixel/s | bench, CI at ef309f3 |
| BIST cycles, all 10 macros | at most 4,000 | 2,569 (RTL), 2,566 (final netlist) | bench; r14 own check |
| BIST per-macro fail flag and first failing address | shown on the gate netlist | both injected faults found at their addresses on the final netlist | r14 own check |
| testbench runs | all pass | 16 of 16 (sign-off bench items) | r14 sign-off run |
| coverage (lines, branches) | 90% each | pass | r14 sign-off run |
| mutants caught (all, control) | 26 of 30, 14 of 20 | pass (29 of 30, 20 of 20 at a52150d) | r14 sign-off run |
| placed instances (plan) | about 49,000 | 244,650 cells synthesized (226,350 without buffers and ties) | r12, r14 |
| placed setup WNS at SS | about -47 ps or better | -294.8 ps (TNS -548 ns) | r09 |
| setup WNS at SS after the tree, after global route | 0 | -311.5 ps, -367.5 ps | r14 (r13: -311.5, -365.8) |
| setup WNS / TNS at SS, routed and extracted, after the ECO | 0 | -350.2 ps / -656 ns (flow's SDC) | r14 (r13: -359.5 ps) |
| hold WNS, worst of SS and FF, after global route | 0 or better | +10.8 ps | r14 |
| hold WNS, worst of SS and FF, routed, after the ECO | 0 or better | +1.0 ps after 4 swaps | r14 (r13: +6.9 ps, no swap) |
| sign-off timing, every mode and corner | no negative slack | setup -350.2 ps at SS (func, capture, bist), -7.3 ps at TT (2 endpoints); no hold miss; outputs met, scan_out in capture included | r14 sign-off run (r13: scan_out in capture -1.54 ns) |
| outline | 4:1 strip, 54% utilization | 542.808 x 137.700 um die (core 540.648 x 135.540 um); 55.1% at the final database (own check) | r14 (r13: 54.9%) |
| global route overflow | none | 0 | r09 to r14 |
| detailed route | no violation | none after iteration 5 (45 min at 12 threads, 35.5 GB peak) | r14 (r13: none, 1 h 10 min at 8 threads) |
| DRC (rule deck) | no class beyond a stock block's | pass | r14 sign-off run |
| LVS | pass | pass (metal and vias traced to the cells' pins; the kit has no LVS deck) | r14 sign-off run |
| static IR drop | at most 2.4% (3% at 1.25 times the load) | VDD 1.31%, VSS 2.57% (at the west-end line buffers, 157 mW) | r13 `--only` run (r12: 2.36%, 4.83%) |
| clock insertion delay (core_clk), global skew | measured | 435.6 / 479.2 / 519.0 ps, 83.4 ps | r14 own check |
| port registers against the mean clock arrival | within 5% of the period (47.2 ps) or 30 ps | +20.1 ps at SS (own check), all 126 core_clk port registers inside | r14 (r12: -115.3 ps, 52 outside) |
| scan chains | 20, within 8 flops, hops at most 40 um | 20 of 1,442 to 1,446, longest hop 35.5 um | r14 own check (chain items) |
| scan shift through every chain | all pass | 20 of 20 on the final netlist, 1,702 shift cycles | r14 own check |
| no control output unknown after reset (four-state) | pass | pass on the final netlist | r14 own check |
| SLVT share | at most 35% | 19.27% of standard cells | r14 own check |
| equivalence, structure, rtl, gate simulation on the final database | pass | pass | r14 sign-off run |
| clock-domain crossings | every crossing listed and its scheme met | pass, 17 of 17 items on r14's own netlist | r14 sign-off run |

Each figure names its run; the run records in `runs/` give the commit each run was made from. r08 ran on
commit 453556e, the frozen RTL, r09 on commit 31cc7b7, the frozen RTL with the one change listed below,
r10 on dc3626c (the same RTL), r11 on 112a2ff with c53fd01 from the clock tree on, r12 as described
above, r13 on the flow of 6bf3b6e (runs/r13) and r14 on 6ed9515 with a9fcdf4's SDCs (runs/r14; the same RTL throughout). The routed slack rows marked "flow's SDC" are the flow's own timing on the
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
  intermediate runs), and r14's routed setup is -350 ps. What is left is a flat spread in the solver's
  multiply stages, the reciprocal, the weight product behind the SRAM, the steering divider and the
  converter. The solver cannot take another stage per unit inside the 48-cycle solve, so closing it needs a
  change of architecture (more solver latency, a third context or a second solver), which needs its own
  review. In capture mode the scan outputs had kept the specification's shift-mode 2.25 ns budget against
  the 943 ps core clock and missed by 1.54 ns at SS (r12, r13). The tester compares them only in the
  shift that follows, so outside shift they now keep the flow's 380 ps for chain ends (capture SDC and
  the configuration's port entry): the sign-off command's STA script for capture at SS, run again on
  r13's final database with that SDC, gives scan_out +330.7 ps, and its early run on r13's stitched
  database passes the sdc check (40 of 40). No exception is written.
- **Clock tree.** Each clock gate's registers are padded as a group of their own; r14's core-clock port
  registers lie within 20.1 ps of their mean (own check). The sign-off command's clocks check had not
  reported on r14 when this was written; r12's figures stand in `signoff/pending`.
- **Electrical.** r14 has no slew, capacitance or fanout miss (scan-enable leaves of at most 32 pins).
- **Layout.** The router finishes clean (r12 to r14). The core was sized for 54%; the tree's hold buffers
  (17,394, nearly all on SI pins) bring r14's final database to 55.1%. 2a4725b repairs SI pins to a 10 ps
  margin instead of 20 ps, which on r14's placement leaves 3,949 hold buffers through global route (53%
  after the tree); not yet routed. Static IR drop on VSS was 2.57% at the west-end line buffers in r13,
  45 um from the nearest VSS bump (VDD 1.31%); 4839a00 widens the M8 and M9 straps to 2 um every 6 um,
  which on r13's database with only the mesh rebuilt gives VSS 2.08% and VDD 1.32% (sign-off command's IR
  script); not yet routed.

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
