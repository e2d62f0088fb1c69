# Huckaback-SKR

Huckaback-SKR is a steering kernel-regression 2x upscaler for one quarter-width stripe of a phone ISP's zoom
path. It takes 12-bit luma, two pixels a beat, in lines of up to 512 pixels, and returns a stream at twice the
width and height. Every output pixel is fitted twice over a 4x4 window with weights steered by the local
gradient covariance. The block is one flat level in ASAP7 with its core clock at 943 ps (1.06 GHz), ten
256x32 SRAMs (six line buffers and one kernel-profile table in each of four lanes), a register port on its own
clock and an IEEE 1149.1 test port with memory BIST and scan.

![Final database of run r15, every cell coloured by its RTL unit](doc/layout.png)

The picture is r15's final database (the release run of 139e11d), every cell coloured by the RTL unit it
serves (`make unit-picture`): the six line buffers at the north-west, the front end below them (gradient
and covariance unit in brown), and the four lanes in blue, green, red and purple, each with its solver
(darkest), moment accumulator, refinement and steering, weight unit, job logic and table SRAM against the
north edge. Pins are magenta. It shows r14's RTL; the new solver described below has been placed and
routed only in trials.

The design is **not signed off**, and release 1.0 has not been made. The last release run, r15
(`make signoff` in a clean clone of 139e11d; runs/r15), passes every check that had reported when it was
recorded but slack and clocks. Its setup at SS misses by 350 ps in the lanes, because the solver's and
the refinement's logic was too deep (runs/r14_path_diagnosis). The solver has since been redesigned: split
solves by scaled elimination on three two-product units, every operand from an operand register, a
17-bit mantissa inside and a 44-cycle schedule (8702b82), then made smaller with no change of result
(5a16d70, e1cf7cb). The flow now keeps the solver's arithmetic units, the steering units and the
refinement apart in synthesis (3bc0d2f), and the steering unit's longest stages are shortened (e63fa97).
In a trial of that RTL and flow (t16f, runs/r16) the block meets setup at detailed placement (+3.0 ps,
against -290.3 ps in r15), and its global route leaves -22.0 ps at 13 endpoints after repair (r15:
-365.2 ps), with hold at +10.0 ps and no overflow. No detailed route or sign-off run of this RTL has
finished yet. The design no longer fits the frozen outline at 54%: the floorplan then builds a
larger 4:1 core at 54% (562.464 x 142.560 um in CI on 4f910f1, 7.3% over the die area goal), and the cells would fill
56.7% of the frozen core.

## Targets and results

| target | required | measured | run, commit |
|---|---|---|---|
| output rate (workload, 512-pixel rows) | at least 62.2 Mpixel/s | 66.28 Mpixel/s | sign-off bench, d4c4b98 |
| fit error against the double-precision fit (textured frame) | no worse than r14's solve (1 LSB, mean 0.113 LSB) | 1 LSB, 0.084 LSB | model, 8702b82 |
| BIST cycles, all 10 macros | at most 4,000 | 2,566 on the final netlist | r15 own check, 139e11d |
| BIST per-macro fail flag and first failing address | shown on the gate netlist | both injected faults found | r15 own check, 139e11d |
| testbench runs | all pass | 16 of 16 (sign-off bench items); solver bench 1,700 systems | d4c4b98; r15, 139e11d |
| coverage (lines, branches), mutants | 90% each; 85% and 70% caught | 99.09%, 97.22%; 29 of 30, 20 of 20 | d4c4b98 (r15: pass) |
| size (synthesized cells) | at most 460,000 (locked) | 226,350 without buffers and ties | r15, 139e11d |
| placed setup WNS at SS | about -47 ps or better | +3.0 ps (no endpoint misses); r15: -290.3 ps (TNS -564 ns) | t16f, e63fa97; r15, 139e11d |
| setup WNS / TNS at SS after the tree, after global route | 0 | new solver -23.0 ps / -0.29 ns, -22.0 ps / -0.08 ns; r15: -311.6 / -640 ns, -365.2 / -815 ns | t16f, e63fa97; r15, 139e11d |
| setup WNS / TNS at SS, routed, after the ECO | 0 | -349.9 ps / -646 ns (flow's SDC) | r15, 139e11d |
| hold WNS, worst of SS and FF, routed, after the ECO | 0 or better | +4.2 ps after 4 swaps (r14: +1.0) | r15, 139e11d |
| sign-off timing, every mode and corner | no negative slack | setup -349.9 ps at SS (func, capture, bist), -7.0 ps at TT (4 endpoints); no hold or port miss | r15, 139e11d |
| outline | 4:1 strip, 54% utilization, die at most 74,745 um2 | r15: 542.808 x 137.700 um die (74,744.7 um2), 53.2% at the final database; new solver: 56.7% of the frozen core at detailed placement (t16f), so the floorplan builds a 562.464 x 142.560 um die (80,185 um2) at 54% | r15, 139e11d; t16f; CI on 4f910f1 |
| global route overflow | none | 0 | r15, 139e11d |
| detailed route | no violation | none (51 min 32 s at 12 threads, 35.5 GB peak) | r15, 139e11d |
| DRC (rule deck) | no class beyond a stock block's | pass | r15, 139e11d |
| LVS | pass | pass (metal and vias traced to the cells' pins; the kit has no LVS deck) | r15, 139e11d |
| static IR drop | at most 2.4% (3% at 1.25 times the load) | VSS 2.08%, VDD 1.20% at 156 mW (r13: VSS 2.57%) | r15, 139e11d |
| clock insertion delay (core_clk), global skew | measured | 435.5 / 478.9 / 519.0 ps, 83.6 ps | r15 own check, 139e11d |
| port registers against the mean clock arrival | within 5% of the period (47.2 ps) | +19.6 ps, all 126 core_clk port registers inside | r15 own check, 139e11d |
| scan chains | 20, within 8 flops, hops at most 40 um | 20 of 1,442 to 1,446, longest hop 35.5 um (new flow: 1,550 to 1,552, 36.0 um in t16a) | r15 own check, 139e11d; t16a |
| scan shift through every chain | all pass | 20 of 20 on the final netlist, 1,702 shift cycles | r15 own check, 139e11d |
| no control output unknown after reset (four-state) | pass | pass on the final netlist | r15 own check, 139e11d |
| SLVT share | at most 35% | 20.36% of standard cells | r15 own check, 139e11d |
| clock-domain crossings | every crossing listed and its scheme met | pass, 17 of 17 | r15, 139e11d |
| CI (`.ci/run`, empty HOME) | about 20 minutes | 26.5 min on 4f910f1 beside other runs, 21.6 min on d4c4b98 (r14: 32.7 min) | 4f910f1, d4c4b98 |

r15's figures are those of its record (runs/r15_release_run.rst); the rows that name no run of the
sign-off command come from the flow's logs and the own checks in that run. The new solver's rows come from
`signoff run --only lock,design,bench,coverage,mutants` and `scripts/solver_bench.sh` on the working tree of
the named commit just before it was committed, and from the model's `error_statistics`. The trials t16a to
t16e are recorded in runs/r16_placement_trials.rst.

## What is closed and what is open

Closed in r15: DRC, LVS, grid, crossings, equivalence, rtl, gate simulation, structure, size, the bench,
coverage and mutants on the final netlist; scan, reset, BIST, SLVT, clock and chain own checks; no hold
or port miss after routing, with 4.2 ps of hold left (r14: 1.0). The tree's hold repair of 2a4725b took
the hold buffers from 17,394 to 3,718 and the final database from 55.1% to 53.2% of the core.

Open, each with its figure in `signoff/pending`:

- **Setup timing.** r15 misses setup at SS by 350 ps in the lanes. The new solver and the units-apart
  synthesis take the placed miss to -30.3 ps (t16e), whose global route left -74.1 ps (238 endpoints,
  t16c: -97.2 ps), nearly all in the steering units' remainder register (`u_steer/div_x`). e63fa97
  shortens the stages that write it: t16f meets setup placed (+3.0 ps) and leaves -22.0 ps at 13
  endpoints after global route. No release run of the new solver has been made yet, so the sign-off
  timing figures are still r15's.
- **Outline and utilization.** The new solver's cells do not fit the frozen core at 54%: 56.7% at detailed
  placement in t16f after three changes that cut the solver's area with no change of result (t16a: 59.6%).
  The floorplan keeps the frozen outline only for a design that fits it, so the die grows to 80,185 um2
  (CI on 4f910f1) against the 74,745 um2 goal, and the goal check will report it. The floorplan check in CI holds the
  54%. r15's final database was at 53.2%, under the 54 +- 0.5% that the own check asks.
- **Clocks.** r15's clocks check fails only on clock-pin slew at TT: 80.8 ps against 60 ps at 5 of 29,097
  pins, behind r14's solver (`u_solver.fms_acc_fetched`), which the new solver replaces. Port-register skew
  and insertion pass (r12 missed them). IR drop passes: VSS 2.08%, VDD 1.20% (r15; r13's VSS was 2.57%).
- **Narrow tables.** With a kernel table that gives weight to about three taps and regularization 1, a flat
  field is not reproduced by the new solve or by r14's (review finding R8).
- **Mutants.** 29 of 30 are caught (d4c4b98). Survivor 24, the redundant term of the frame flush condition, was
  found redundant in r03, but the check leaves it as a survivor rather than a proved equivalent.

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
  catch 29 of 30 and `scripts/assert_bench.sh` passes; it has not been synthesized into a layout, so the
  crossings, structure and equivalence checks have not run on it.

## Use

The test command, which CI runs:

    make test

It checks the lock, then runs `signoff run --only lock,design,bench,coverage,mutants` and
`scripts/assert_bench.sh` (the sign-off testbench built with the RTL's assertions on, after two bad inputs
fire the solver's HOLD assertion; design review M1 and M2) beside the flow through global placement and scan stitching with the floorplan and scan check (shown failing on a bad floorplan),
and runs `signoff run --early` on the stitched database.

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

Five frames of the cases aim at mutants that the others missed or at paths that they never reach. Frame
R5 of the registers case leaves lane 1's narrow kernel a single weighted tap, so M(2,2) falls below 256
where no floor may act. Frame 6 of frame_edges is faint (10% contrast) at full refine and steering gain,
so one wrong bit of the refinement's partial product reaches lane 3's pixels instead of rounding away.
Frame 7 (2% contrast) puts the front end's determinants between 2^8 and 2^16, where the steering unit's
root starts with one or two steps, and frame 8 repeats one row down to the bottom of a textured frame,
which gives lane 0's refinement zero determinants. Frame 9 adds one code to a flat frame at every pixel
of odd row and column and along both diagonals. The steering floor of 0 is raised to 1, so a + c stays
below 8 in every window and the front end and every lane take the steering unit's tiny-trace path, with
tiny roots of 0 to 3.

Release 1.0 waits for a release run of the new solver; its hand-off views, run record and `signoff run
--release` verdict will be named here.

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
