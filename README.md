# Huckaback-SKR

Huckaback-SKR is a steering kernel-regression 2x upscaler for one quarter-width stripe of a phone ISP's zoom
path. It takes 12-bit luma, two pixels a beat, in lines of up to 512 pixels, and returns a stream at twice the
width and height. Every output pixel is fitted twice over a 4x4 window with weights steered by the local
gradient covariance. The block is one flat level in ASAP7 with its core clock at 943 ps (1.06 GHz), ten
256x32 SRAMs (six line buffers and one kernel-profile table in each of four lanes), a register port on its own
clock and an IEEE 1149.1 test port with memory BIST and scan.

![Detailed route of run r11](doc/layout.png)

The picture is the detailed route of run r11 after the router's iteration 8: the line buffers in mirrored
pairs at the west end, the four lane tables against the north edge, one in each lane slice.

The design is **not signed off**. The RTL is complete, passes its testbench and is frozen (see below).
The fourth release run (r11, from a clean clone of 112a2ff, with the hold-margin move of c53fd01 pulled
in before the clock tree ran again) routed the block in 1 h 21 min with 63 router violations left, all
on the M3 landings of the supply via stacks, and reached setup WNS -323.4 ps and hold -5.4 ps on its
routed, extracted wires after the ECO (runs/r11). Its sign-off command ran on the final database; the
results that had come in when this was written pass lock, design, bench, coverage, equivalence, mutants,
gate simulation, structure (the lockup latches now listed) and DRC, with size and rtl open. The rest of that run, and the own checks
on a final database, are not recorded, so there is no sign-off verdict yet. Placed timing is 295 ps short
of its bar, and the design is five times its size estimate.

Commit 92ed56a changes synthesis so that the sign-off rtl check can pair every register with the RTL. On
a floorplan database its netlist passes that check (r10's final netlist had 720 registers differing),
but no routed run has used it yet.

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
| setup WNS at SS after the tree, after global route (r11) | 0 | -324.8 ps, -337.9 ps | r11 |
| setup WNS / TNS at SS, routed and extracted, after the ECO | 0 | -323.4 ps / -642 ns (flow's SDC) | r11 (r10: -338.9 ps) |
| hold WNS, worst of SS and FF, after global route | 0 or better | +9.4 ps | r09 (r10 the same) |
| hold WNS, worst of SS and FF, after global route (r11) | 0 or better | +10.1 ps | r11 |
| hold WNS, worst of SS and FF, routed, after the ECO | 0 or better | -5.4 ps and -2.8 ps at two scan-in pins (TNS -8 ps); 10 swaps | r11 (r10: -4.2 ps) |
| outline | 4:1 strip, 54% utilization | 540.4 x 137.2 um die (core 538.27 x 135.00 um); 56% after r11's fill (40,532 um2 with 17,190 hold buffers), 54% in r10 | r10, r11 |
| global route overflow | none | 0 | r09 to r11 |
| detailed route | no violation | 63 router violations after iteration 8 (M3: 36 shorts, 27 spacing, all on supply via-stack landings) | r11 (r10: 73) |
| clock insertion delay (core_clk), global skew | measured | 304.9 / 431.7 / 466.7 ps, 161.8 ps | r09 |
| port registers against the mean clock arrival | within 5% of the period or 30 ps | 31.9 ps worst | r09 |
| scan chains | 20, within 8 flops, hops at most 40 um | 20 of 1,413 to 1,418, longest hop 36.7 um | r09 |
| scan shift through every chain | all pass | 20 of 20 after global route | r09 |
| no control output unknown after reset (four-state) | pass | pass after global route | r09 |
| SLVT share | at most 35% | 21.6% of standard cells | r09 |
| equivalence, structure, bench, mutants on the final database | pass | pass | r11 sign-off run |
| rtl check | pass | 720 registers differ (r10's final netlist); passes on a floorplan database with 92ed56a's synthesis | r10, 92ed56a |
| DRC (rule deck, 154 of 770 windows) | no class beyond a stock block's | pass, with M6.W.2 gone after the six-row SRAM stacks | r11 sign-off run |
| static IR drop, LVS, sign-off timing | SIGNOFF PASS | not recorded | r11 sign-off run unfinished at landing |

Each figure names its run; the run records in `runs/` give the commit each run was made from. r08 ran on
commit 453556e, the frozen RTL, r09 on commit 31cc7b7, the frozen RTL with the one change listed below,
r10 on dc3626c (the same RTL) with the ECO stage of 48315d8 and the fill of 2620558, and r11 on 112a2ff
with c53fd01 from the clock tree on. The own checks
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
- **Layout.** The detailed router holds about 30 GB at 8 threads through its first nine iterations, and
  its first stubborn-tiles iteration grows past the machine's 48 GB (r08, r09). The flow stops detailed
  routing after iteration 8 and leaves what remains to the sign-off command's listing. In r11 those are 63
  violations on M3, and the database shows each one on the M3 landing of a supply via stack from the M2
  rails to an M7 strap. These landings are about 0.49 um wide and sit on every rail, so cells under a
  strap (SDFHx1 scan flip-flops in 40 of the 63) have only the tracks between two rails for their pins.
  Narrower stacks or a keep-out for scan flip-flops under the straps are the candidates; both move the
  IR drop, which has no result yet. An ECO reroute restarts detailed routing over the whole block, so the
  ECO stage repairs hold only by threshold-voltage swaps (same outline and pins). Two scan-in pins stay
  under (-5.4 and -2.8 ps), although the tree's hold repair keeps a 20 ps margin, because the worst hold
  falls by about 15 ps between global route and the extracted routed wires. The core is sized for 54%,
  56% after r11's hold buffers and fill, and the IR feed points follow the die.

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
