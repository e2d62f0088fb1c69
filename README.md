# Huckaback-SKR

Huckaback-SKR is a steering kernel-regression 2x upscaler for one quarter-width stripe of a phone ISP's zoom
path. It takes 12-bit luma, two pixels a beat, in lines of up to 512 pixels, and returns a stream at twice the
width and height. Every output pixel is fitted twice over a 4x4 window with weights steered by the local
gradient covariance. The block is one flat level in ASAP7 with its core clock at 943 ps (1.06 GHz), ten
256x32 SRAMs (six line buffers and one kernel-profile table in each of four lanes), a register port on its own
clock and an IEEE 1149.1 test port with memory BIST and scan.

![Global route of run r08](doc/layout.png)

The picture is the global route of run r08: the line buffers in mirrored pairs at the west end, the four
lane tables against the north edge, one in each lane slice.

The design is **not signed off**. The RTL is complete, passes its testbench and is frozen (see below). The
first release run from a clean checkout (r08) reached the last iterations of detailed routing, with 61
router violations left, when the machine ran out of memory, so there is no GDS or sign-off verdict yet.
Placed timing is 295 ps short of its bar, and the design is five times its size estimate.

## Targets and results

| target | required | measured | run |
|---|---|---|---|
| output rate (workload, 512-pixel rows) | at least 62.2 Mpixel/s | 66.28 Mpixel/s | bench, CI at 3703d11 |
| BIST cycles, all 10 macros | at most 4,000 | 2,569 (RTL), 2,566 (gate netlist after global route) | bench, r08 |
| BIST per-macro fail flag and first failing address | shown on the gate netlist | both injected faults found | r08 |
| testbench runs | all pass | 11 of 11 | CI at 3703d11 |
| coverage (lines, branches) | 90% each | 98.9%, 97.3% | CI at 3703d11 |
| mutants caught (all, control) | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | CI at 3703d11 |
| placed instances (plan) | about 49,000 | 242,208 cells synthesized | r08 |
| placed setup WNS at SS | about -47 ps or better | -295.0 ps (TNS -590 ns) | r08 |
| setup WNS at SS after the tree, after global route | 0 | -337.5 ps, -353.1 ps | r08 |
| hold WNS, worst of SS and FF, after global route | 0 or better | +10.0 ps | r08 |
| outline | 4:1 strip, 54% utilization | 551.0 x 139.9 um die, 51.7% after global route | r08 |
| global route overflow | none | 0 | r08 |
| detailed route | no violation | 61 router violations when stopped | r08 |
| clock insertion delay (core_clk), global skew | measured | 312 / 435 / 475 ps, 163 ps | r08 |
| port registers against the mean clock arrival | within 5% of the period or 30 ps | 46.5 ps worst | r08 |
| scan chains | 20, within 8 flops, hops at most 40 um | 20 of 1,414 to 1,419, longest hop 35.7 um | r08 |
| scan shift through every chain | all pass | 20 of 20 after global route | r08 |
| no control output unknown after reset (four-state) | pass | pass after global route | r08 |
| SLVT share | at most 35% | 21.7% of standard cells | r08 |
| static IR drop, DRC, LVS, sign-off timing | SIGNOFF PASS | not reached | |

Figures come from the commit that adds the run record in `runs/`. r07 and r08 ran on the RTL of commit
453556e, which is the frozen RTL, and r08 on that commit as a whole. The port-register row passes if its
limit reads as 5% of the period (47.2 ps) and fails by 16.5 ps if it reads as 30 ps.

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
  intermediate runs). What is left is a flat spread in the solver's multiply stages, the reciprocal, the
  weight product behind the SRAM, the steering divider and the converter. The solver cannot take another
  stage per unit inside the 48-cycle solve, so closing it needs a change of architecture (more solver
  latency, a third context or a second solver), which needs its own review.
- **Layout.** The router needs about 40 GB at 10 threads and must have the machine to itself (r08). The
  core is now sized for 54% from r08's measured growth, and the IR feed points follow the new die.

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
