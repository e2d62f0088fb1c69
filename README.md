# Huckaback-SKR

Huckaback-SKR is a steering kernel-regression 2x upscaler for one quarter-width stripe of a phone ISP's zoom
path. It takes 12-bit luma, two pixels a beat, in lines of up to 512 pixels, and returns a stream at twice the
width and height. Every output pixel is fitted twice over a 4x4 window with weights steered by the local
gradient covariance. The block is one flat level in ASAP7 with its core clock at 943 ps (1.06 GHz), ten
256x32 SRAMs (six line buffers and one kernel-profile table in each of four lanes), a register port on its own
clock and an IEEE 1149.1 test port with memory BIST and scan.

![Detailed route of run r10](doc/layout.png)

The picture is the detailed route of run r10 after the router's iteration 8: the line buffers in mirrored
pairs at the west end, the four lane tables against the north edge, one in each lane slice.

The design is **not signed off**. The RTL is complete, passes its testbench and is frozen (see below). The
first two release runs (r08, r09) stopped in detailed routing when the router's first stubborn-tiles
iteration grew past the machine's 48 GB. The third (r10, from a clean clone of dc3626c, with the new ECO
stage of 48315d8 pulled in before that stage began) wrote the first routed database: detailed routing
stopped after iteration 8 with 73 violations, all on M3 against VDD or VSS, and routed setup WNS is
-338.9 ps with hold at -4.2 ps on one scan hop. Its fill stage then stopped (DPL-0050, fixed in 2620558)
and was started again; fill, GDS and the feed-point check passed, and the sign-off command's first
results on the final database pass design, bench, coverage, placement, antenna and equivalence
(runs/r10). Its verdict and the own checks on a final database are not yet recorded, so there is no
sign-off verdict yet. Placed timing is 295 ps short of its bar, and
the design is five times its size estimate.

## Targets and results

| target | required | measured | run |
|---|---|---|---|
| output rate (workload, 512-pixel rows) | at least 62.2 Mpixel/s | 66.28 Mpixel/s | bench, CI at ef309f3 |
| BIST cycles, all 10 macros | at most 4,000 | 2,569 (RTL), 2,566 (gate netlist after global route) | bench, r09 |
| BIST per-macro fail flag and first failing address | shown on the gate netlist | both injected faults found (after global route) | r09 |
| testbench runs | all pass | 11 of 11 | CI at ef309f3 |
| coverage (lines, branches) | 90% each | 98.9%, 97.3% | CI at ef309f3 |
| mutants caught (all, control) | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | CI at ef309f3 |
| placed instances (plan) | about 49,000 | 242,957 cells synthesized | r09 |
| placed setup WNS at SS | about -47 ps or better | -294.8 ps (TNS -548 ns) | r09 |
| setup WNS at SS after the tree, after global route | 0 | -324.8 ps, -348.3 ps | r09 (r10 the same) |
| setup WNS / TNS at SS, routed and extracted, after the ECO | 0 | -338.9 ps / -648 ns (flow's SDC) | r10 |
| hold WNS, worst of SS and FF, after global route | 0 or better | +9.4 ps | r09 (r10 the same) |
| hold WNS, worst of SS and FF, routed, after the ECO | 0 or better | -4.2 ps at one scan hop (TNS -4 ps); 12 swaps to RVT | r10 |
| outline | 4:1 strip, 54% utilization | 540.4 x 137.2 um die, 53.9% after global route, 54% after fill | r09, r10 |
| global route overflow | none | 0 | r09, r10 |
| detailed route | no violation | 73 router violations after iteration 8 (M3: 39 shorts, 34 spacing, all against VDD or VSS) | r10 |
| clock insertion delay (core_clk), global skew | measured | 304.9 / 431.7 / 466.7 ps, 161.8 ps | r09 |
| port registers against the mean clock arrival | within 5% of the period or 30 ps | 31.9 ps worst | r09 |
| scan chains | 20, within 8 flops, hops at most 40 um | 20 of 1,413 to 1,418, longest hop 36.7 um | r09 |
| scan shift through every chain | all pass | 20 of 20 after global route | r09 |
| no control output unknown after reset (four-state) | pass | pass after global route | r09 |
| SLVT share | at most 35% | 21.6% of standard cells | r09 |
| static IR drop, DRC, LVS, sign-off timing | SIGNOFF PASS | not reached | |

Each figure names its run; the run records in `runs/` give the commit each run was made from. r08 ran on
commit 453556e, the frozen RTL, r09 on commit 31cc7b7, the frozen RTL with the one change listed below,
and r10 on dc3626c (the same RTL) with the ECO stage of 48315d8 and the fill of 2620558. The own checks
of r09 ran on its global-route database; none has run on a final database yet. The routed slack rows are
the flow's own timing on the extracted SPEF, not the sign-off command's. CI rows come from
`make test` on commit ef309f3. The port-register row passes if its limit reads as 5% of the period (47.2
ps) and fails by 1.9 ps if it reads as 30 ps.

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
- **Layout.** The detailed router holds about 31 GB at 8 threads through its first nine iterations, and
  its first stubborn-tiles iteration grows past the machine's 48 GB (r08, r09). The flow stops detailed
  routing after iteration 8 and leaves what remains to the sign-off command's listing. In r10 those are 73
  violations on M3, each between a signal or clock net and VDD or VSS in a box one M3 track wide, spread
  over the whole core; their size suggests the M3 landings of the supply via stacks from the M2 rails to
  the M7 straps, which has not been checked on the database. An ECO reroute restarts detailed routing over
  the whole block, so the ECO stage repairs hold only by threshold-voltage swaps (same outline and pins);
  the one hold miss left (-4.2 ps, a direct scan hop) needs a buffer and a new route. The core is sized for
  54% (54% after r10's fill), and the IR feed points follow the die.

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
