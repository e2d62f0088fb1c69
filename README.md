# Huckaback-SKR

Huckaback-SKR is a steering kernel-regression 2x upscaler for one quarter-width stripe of a phone ISP's zoom
path. It takes 12-bit luma, two pixels a beat, in lines of up to 512 pixels, and returns a stream at twice the
width and height. Every output pixel is fitted twice over a 4x4 window with weights steered by the local
gradient covariance. The block is one flat level in ASAP7 with its core clock at 943 ps (1.06 GHz), ten
256x32 SRAMs (six line buffers and one kernel-profile table in each of four lanes), a register port on its own
clock and an IEEE 1149.1 test port with memory BIST and scan.

![Final database of run r19, every cell coloured by its RTL unit](doc/layout.png)

The picture is r19's final database (the release run of release 1.1), every cell coloured by the RTL unit
it serves (`make unit-picture`): the six line buffers at the north-west, the front end below them
(gradient and covariance unit in brown), and the four lanes in blue, green, red and purple, each with its
solver (darkest), moment accumulator, refinement and steering, weight unit, job logic and table SRAM
against the north edge. Pins are magenta.

**Release 1.1 is commit 1482255, and the design is not signed off.** Its release run, r19 (`make signoff`
in a clean clone with `SIGNOFF_ARGS=--record`; runs/r19_release_run.rst), ended SIGNOFF FAIL: 25 checks
pass, goals is open on the die area, and slack and clocks are marked FAIL only because the pending rows of
r18's and r17's misses still stood in the commit that was run. Both pass every item, so those rows are
removed after the run. Setup and hold pass in every mode and corner (worst setup +2.1 ps at SS, hold
+5.1 ps at FF), clock-pin slew is 51.3 ps at TT against 60 ps, and crossings, electrical, IR (VSS 2.26%,
VDD 0.93%), routing, DRC, LVS and every own check pass; every hand-off view is built and read back. The
one target missed is the die area: 80,031 um2 against the 74,745 um2 goal, because the redesigned solver
does not fit the frozen outline at 54% (three attempts; pending). `signoff run --release` has not been run
on r19: the command refuses `--release` and `--record` in one run, a second full run takes about three
hours, and it cannot pass while the die-area row stands. `runs/signoff.csv` is r19's.

Release 1.0 (commit b6d2bc0, run r17, runs/r17_release_run.rst) ended SIGNOFF FAIL with setup -8.1 ps at
one endpoint, max slew on one tie net and clock-pin slew 65.4 ps at one pin. Run r18 (3647190,
runs/r18_release_run.rst) routed the first fixes, missed setup by 1.7 ps after the ECO's hold pass and
failed crossings, and its sign-off command was ended by the session's stop before it had a verdict.
Release 1.1 carries the fixes of all three runs' misses.

## Targets and results

| target | required | measured | run, commit |
|---|---|---|---|
| output rate (workload, 512-pixel rows) | at least 62.2 Mpixel/s | 66.28 Mpixel/s | sign-off bench, r19, 1482255 |
| fit error against the double-precision fit (textured frame) | no worse than r14's solve (1 LSB, mean 0.113 LSB) | 1 LSB, 0.084 LSB | model, 8702b82 |
| BIST cycles, all 10 macros | at most 4,000 | 2,566 on the final netlist | r19 own check, 1482255 |
| BIST per-macro fail flag and first failing address | shown on the gate netlist | both injected faults found | r19 own check, 1482255 |
| testbench runs | all pass | 16 of 16 (sign-off bench items); gate simulation 22 of 22; solver bench 1,700 systems | r19, 1482255; r15, 139e11d |
| coverage (lines, branches), mutants | 90% each; 85% and 70% caught | pass; lines 99.09%, branches 97.69%, mutants 96.7% (29 of 30), control mutants 100% (20 of 20) | r19, 1482255 |
| size (synthesized cells) | at most 460,000 (locked) | 279,833 cells, 38,616 um2 (pass) | r19, 1482255 |
| placed setup WNS at SS | about -47 ps or better | +0.9 ps (no endpoint misses); r15: -290.3 ps | r19, 1482255; r15, 139e11d |
| setup WNS / TNS at SS after the tree, after global route | 0 | -0.2 ps / 0, -37.0 ps / -0.42 ns; r15: -311.6 / -640 ns, -365.2 / -815 ns | r19, 1482255; r15, 139e11d |
| setup WNS / TNS at SS, routed, after the ECO | 0 | +2.1 ps / 0 (routed -15.5 ps before the ECO's 39 setup swaps); r15: -349.9 ps | r19, 1482255; r15, 139e11d |
| hold WNS, worst of SS and FF, routed, after the ECO | 0 or better | +5.1 ps after 18 hold swaps | r19, 1482255 |
| sign-off timing, every mode and corner | no negative slack | pass: worst setup +2.1 ps at SS (func, capture, bist), +173.4 ps at TT, +244.8 ps at FF; hold worst +5.1 ps at FF; no port miss. r18: -1.7 ps at SS at 1 endpoint; r17: -8.1 ps at 1 endpoint | r19, 1482255; r18, 3647190; r17, b6d2bc0 |
| max slew, capacitance (electrical) | within Liberty limits | pass, worst slew 0.303 ns at SS (r17: **0.514 ns at 81 pins** of one tie net in lane 0) | r19, 1482255; r17, b6d2bc0 |
| clock-pin slew (clocks) | at most 60 ps | 51.3 ps at TT, port skew 32.0 ps: every item of the clocks check passes (r17: **65.4 ps at TT at 1 of 28,241 pins**) | r19, 1482255; r17, b6d2bc0 |
| outline | 4:1 strip, 54% utilization, die at most 74,745 um2 | 54.0% of the core; **die 561.384 x 142.560 um (80,031 um2)**, because the cells fill 56.7% of the frozen core (t16f) | r19, 1482255; t16f |
| global route overflow | none | 0 | r19, 1482255 |
| detailed route | no violation | none (44 min 58 s at 12 threads, 35.3 GB peak); the sign-off routing check passes 6 of 6 items | r19, 1482255 |
| DRC (rule deck) | no class beyond a stock block's | pass | r19, 1482255 |
| LVS | pass | pass (metal and vias traced to the cells' pins; the kit has no LVS deck) | r19, 1482255 |
| static IR drop | at most 2.4% (3% at 1.25 times the load) | VSS 2.26%, VDD 0.93% at 161 mW (r17: 2.28% and 0.96%) | r19, 1482255; r17, b6d2bc0 |
| clock insertion delay (core_clk), global skew | measured | 452.9 / 478.7 / 536.3 ps, 83.4 ps | r19 own check, 1482255 |
| port registers against the mean clock arrival | within 5% of the period (47.2 ps) | +37.2 ps, all 126 core_clk port registers inside (r18: **+52.4 ps, 29 outside**) | r19 own check, 1482255; r18, 3647190 |
| scan chains | 20, within 8 flops, hops at most 40 um | 20 of 1,403 to 1,405, longest hop 35.8 um | r19 own check, 1482255 |
| scan shift through every chain | all pass | 20 of 20 on the final netlist, 1,661 shift cycles | r19 own check, 1482255 |
| no control output unknown after reset (four-state) | pass | pass on the final netlist | r19 own check, 1482255 |
| SLVT share | at most 35% | 22.52% of standard cells | r19 own check, 1482255 |
| clock-domain crossings | every crossing listed and its scheme met | pass, 17 of 17 (r18: **failed** `reset/core_rst_n`) | r19, 1482255; r18, 3647190 |
| hand-off views | built and read back | GDS, LEF, netlists, SPEF, Liberty at SS and FF, SDC of four modes: every read-back passes; model against netlist within 5.9 ps | r19's database, `make handoff` |
| CI (`.ci/run`, empty HOME) | about 20 minutes | 20.9 min on 0390701 (the code of 1482255 and f147c0e's unit-picture script), 21.8 min on 6b086c7; 19.9 min on 3618ef4 (r14: 32.7 min) | 0390701, 6b086c7, 3618ef4 |

Bold figures miss their target. r19's figures are those of its record (runs/r19_release_run.rst); the
rows that name no check of the sign-off command come from the flow's logs and the own checks in that
run. r18's and r17's are in runs/r18_release_run.rst and runs/r17_release_run.rst, r15's in
runs/r15_release_run.rst, and the trials t16a to t16f in runs/r16_placement_trials.rst.

## What is closed and what is open

Closed in r19: setup and hold in every mode and corner, crossings, electrical (max slew and capacitance),
DRC, LVS, grid, IR, power, equivalence, rtl, gate simulation, structure, size, corners, parasitics,
placement, macros, routing, the bench, coverage and mutants, clocks, constrained, SDC and exceptions;
the scan, reset, BIST, SLVT, utilization, clock and chain own checks, the port registers among them; every hand-off view read back.
The redesigned solver took the routed setup miss from -349.9 ps at 5,560 endpoints (r15) to -8.1 ps at
one (r17), and the fixes after release 1.0 closed that and the others: the lane reset flop fed from the
synchronized reset (r17's clock-gate miss, r18's crossings failure), one tie cell for every tie load (r17's
max slew), leaf buffers for far clock pins (r17's clock-pin slew), the setup check in the ECO's hold swaps
(r18's -1.7 ps) and a clock branch for the port registers (r18's own clock report).

Open, each with its figure and cause in `signoff/pending`:

- **Die area.** 80,031 um2 against the 74,745 um2 goal (r19). The redesigned solver's cells fill 56.7% of
  the frozen core at detailed placement after three changes that cut its area with no change of result,
  so the floorplan builds a larger 4:1 core at 54%. Three attempts have missed this target.
- **Narrow tables.** With a kernel table that gives weight to about three taps and regularization 1, a flat
  field is not reproduced by the new solve or by r14's (review finding R8).
- **Mutants.** 29 of 30 are caught. Survivor 24, the redundant term of the frame flush condition, was
  found redundant in r03, but the check leaves it as a survivor rather than a proved equivalent.
- **`signoff run --release`** has not been run on any build. It needs a full run of its own (about three
  hours), and it cannot pass while the die-area row stands.

## RTL freeze

The RTL is frozen at commit 453556e (the lane pipelining of r07). From there on an RTL change needs a reason
from a report, a review finding or a failing test, and names it in its commit. Changes since the freeze:

- The lane's clock gate also opens during reset (`skr_lane.sv`). Reason: a failing test. The sign-off
  command's gate simulation of the synthesized netlist failed 10 of 11 runs from each of three random starts
  (passing from all ones): the gated registers never saw a clock during reset, so a table read held over
  from power-up took every lane's table port from the register port, and the first output beats were
  wrong. The RTL bench from the same random starts showed the same failures, and passed all 33 runs with
  the change.
- The solver is replaced (`skr_solver.sv`, `skr_solver_schedule.sv` and `scripts/solver_schedule.py`,
  `skr_ftp.sv`, `skr_frecip.sv`, `skr_int_to_float.sv`; `skr_fmul.sv` and `skr_fmsub.sv` removed), its
  starts move from slot cycles 2 and 26 to 3 and 27 (`skr_lane.sv`), and the table's read data is
  registered before the interpolation product (`skr_lane_weight.sv`). Reasons: r14's slack check (setup
  -350.2 ps at SS in the solver, -7.3 ps at TT from the table read data into `u_weight.product`) and the
  path diagnosis of r14's placement, which found the solver's logic too deep for any placement; the 17-bit
  mantissa and the slope guard answer review findings R3 and R2.
- The solver takes three converters in place of four, its two-product unit forms its products from
  radix-4 Booth rows, and the converters read the moment accumulators in place instead of three shift
  chains (5a16d70, e1cf7cb; `skr_solver.sv`, `skr_solver_schedule.sv`, `scripts/solver_schedule.py`,
  `skr_ftp.sv`). Reason: the floorplan report that the new solver does not fit the frozen outline at 54%
  (pending row `outline`; t15c and t15d needed 57 to 60% of the frozen core). Each change gives the same
  results: the solver bench, `scripts/ftp_equiv.sh` and the sign-off bench.
- The steering unit's longest stages are shortened with no cycle or result changed (`skr_steer.sv`): the
  determinant window and the start length come from nibble flags instead of a bit length and a shift,
  the denominator step's differences and 3 root + 1 are kept in registers, the w12 saturation is a sticky
  flag and u22 is registered one step earlier. Reason: the global route of t16c and t16e, whose worst
  paths end in the steering units (`u_steer/div_x`, -97.2 and -73.3 ps after repair). Synthesized alone at
  SS its worst stage goes from 778.5 to 665.0 ps, and `scripts/steer_equiv.sh` runs it beside the unit it
  replaced.
- Each lane's clock gate takes its reset term from a flop in the lane, loaded from the reset synchronizer's
  first stage (`skr_lane.sv`, `skr_reset_sync.sv`, `huckaback_skr.sv`), so the gate opens from the second
  cycle of a reset instead of the first and closes at the same edge as before. Reason: r17's ECO report,
  whose only setup miss after the ECO stage was the clock-gating check of lane 0's gate, fed by the
  synchronized reset across the strip (-8.1 ps at SS, every cell on the path already SLVT). This change
  comes after release 1.0. On its tree the sign-off bench passes 11 of 11 runs, coverage passes, mutants
  catch 29 of 30 and `scripts/assert_bench.sh` passes. r18's crossings check failed it: the synchronizer's
  first stage may feed only its second stage.
- The lane's reset flop is loaded from the synchronized reset instead of the synchronizer's first stage,
  and the synchronizer's extra output is removed (`skr_lane.sv`, `skr_reset_sync.sv`, `huckaback_skr.sv`).
  The gate still opens from the second cycle of a reset, and now closes one cycle after its release.
  Reason: r18's crossings check (`reset/core_rst_n`: stage 1 of u_core_reset feeds the four lanes'
  `reset_open` registers). On the floorplan database of this RTL, `signoff run --only crossings` passes
  19 of 19 items; the bench, coverage and mutants results are in the commit. In r19, its first routed
  run, the crossings check passes 17 of 17 items and the sign-off bench 16 of 16.

## Use

The test command, which CI runs:

    make test

It checks the lock, then runs `signoff run --only lock,design,bench,coverage,mutants` and
`scripts/assert_bench.sh` (the sign-off testbench built with the RTL's assertions on, at LANES = 4 and
at LANES = 5, after two bad inputs fire the solver's HOLD assertion, design review M1 and M2, and a
steering fault fails frame_edges) beside the
flow through global placement and scan stitching with the floorplan and scan check (shown failing on a bad
floorplan), and runs `signoff run --early` on the stitched database.

    make signoff

rebuilds the layout from the checkout to GDS (synthesis, floorplan and grid, scan swap, global placement,
scan stitching, repair and detailed placement, clock tree, global route, detailed route, the ECO stage,
fill, GDS), checks that the IR-drop feed points still match the layout, runs `signoff run
signoff/huckaback_skr.toml` with every check, and runs the project's own checks on the final database:
scan shift through every chain, the four-state reset simulation, the SLVT share, utilization, clock
insertion and port-register skew, BIST by gate simulation, and the floorplan and chain check. It takes
hours. `make handoff` writes the hand-off views from the final database (GDS with the SRAM abstracts, LEF,
netlists, SPEF, Liberty models at SS and FF, resolved SDC of every mode) and reads each one back; on r14's
database it took 43 minutes at 2 threads. `make test-description` writes `doc/scan_chains.rst` from the
final database, and `make unit-picture` the unit-coloured picture. Other targets: `make cases` (regenerates
the test cases from the reference model), `scripts/solver_bench.sh` (the solver's own testbench), the flow
stages by name (`make synth` to `make gds`), `make picture`, `scripts/ftp_equiv.sh` (the Booth
two-product unit against the AND-array one it replaced) and `scripts/steer_equiv.sh` (the steering unit
against the one before e63fa97).

Six frames of the cases aim at mutants that the others missed or at paths that they never reach. Frame
R5 of the registers case leaves lane 1's narrow kernel a single weighted tap, so M(2,2) falls below 256
where no floor may act. Frame 6 of frame_edges is faint (10% contrast) at full refine and steering gain,
so one wrong bit of the refinement's partial product reaches lane 3's pixels instead of rounding away.
Frame 7 (2% contrast) puts the front end's determinants between 2^8 and 2^16, where the steering unit's
root starts with one or two steps, and frame 8 repeats one row down to the bottom of a textured frame,
which gives lane 0's refinement zero determinants. Frame 9 adds one code to a flat frame at every pixel
of odd row and column and along both diagonals. The steering floor of 0 is raised to 1, so a + c stays
below 8 in every window and the front end and every lane take the steering unit's tiny-trace path, with
tiny roots of 0 to 3 and g12 of 0 or -1. Frame 10 has the same settings on a ramp of four codes over every
five anti-diagonals, so g12 is +1 or +2 in 29 of its 32 windows and the tiny root is 2. Taking the root
of a positive g12 as if it were 0 (`tests/cases/skr_steer_tiny_positive_bad.sed`) changes 8 pixels at
four lanes and 8 at five, which the bench reports; `scripts/assert_bench.sh` runs that fault on
frame_edges as a bad input. The coverage tool does not count the arms of that conditional, so this gap
did not show in its figures.

Release 1.1 is commit 1482255. Its release run r19, hand-off views and figures are in
runs/r19_release_run.rst. Release 1.0 is commit b6d2bc0, with run r17 in runs/r17_release_run.rst.
`signoff run --release` has not been run on either (see the top of this file).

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
