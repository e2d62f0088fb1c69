# Huckaback-SKR

Huckaback-SKR is a steering kernel-regression 2x upscaler for one quarter-width stripe of a phone ISP's zoom
path. It takes 12-bit luma, two pixels a beat, in lines of up to 512 pixels, and returns a stream at twice the
width and height. Every output pixel is fitted twice over a 4x4 window with weights steered by the local
gradient covariance. The block is one flat level in ASAP7 with its core clock at 943 ps (1.06 GHz), ten
256x32 SRAMs (six line buffers and one kernel-profile table in each of four lanes), a register port on its own
clock and an IEEE 1149.1 test port with memory BIST and scan.

![Final database of run r22, every cell coloured by its RTL unit](doc/layout.png)

The picture is r22's final database (the same placement as r21's), every cell coloured by the RTL unit it serves (`make unit-picture`):
the six line buffers at the north-west, the front end below them (gradient and covariance unit in brown),
and the four lanes in blue, green, red and purple, each with its solver (darkest), moment accumulator,
refinement and steering, weight unit, job logic and table SRAM against the north edge. Pins are magenta.

**The design is not signed off.** The newest layout is run r22 (commit 24978d5, runs/r22_mesh_run.rst):
r21's layout of 9b0cfce with a stage after the ECO that gives VSS the M9 straps over the line buffers that
lie under no VDD bump pad, which mends r21's VSS IR miss. It carries four repairs made after release 1.1:
`m_axis_tvalid` no longer waits for `m_axis_tready`, each domain takes its reset from its synchronizer's
second stage with the raw pin only at the three port gates, the IR check is fed from one 50 um bump array
shared by VDD and VSS, and `scan_en` is timed with its 2.25 ns budget in shift. Its constraints hold
`scan_in` at 0 outside shift, and its ECO stage mends a setup miss on the clock side where the data cells
are all SLVT. Its sign-off command (`make signoff` in the clone of r21's build with
`SIGNOFF_ARGS=--record`, 4 h 9 min) ended **SIGNOFF FAIL** with 26 checks passed, goals open on the
die-area row and one failure: the IR check's drops pass (VSS 2.09%, VDD 1.64%, against 2.4%), but its
third item fails because the pending row written for r21's IR miss, which the command read when it
started, had nothing left under it. That row is removed (7ae08b7), and the IR check run alone with the
list of this commit passes 2 of 2 items. Slack passes 81 of 81 items (setup +2.4 ps at SS, hold +5.2 ps,
shift +1,729.8 ps with `scan_en` timed, no port miss), and clocks, constrained, sdc, exceptions and
routing, which r21's stopped run never reached, pass. `runs/signoff.csv` is r22's. Every own check
passes on r22, and every hand-off view reads back.

Release 1.1 is commit 1482255 (run r19, runs/r19_release_run.rst). Its sign-off command passed every item
except the die-area goal, and its slack and clocks checks were marked FAIL only on stale pending rows.
Release 1.0 (commit b6d2bc0, run r17, runs/r17_release_run.rst) ended SIGNOFF FAIL with setup -8.1 ps at
one endpoint, max slew on one tie net and clock-pin slew 65.4 ps at one pin. `signoff run --release` has
not been run on any build: it cannot be combined with `--record`, a full run takes over three hours, and
it cannot pass while the die-area row stands.

## Targets and results

| target | required | measured | run, commit |
|---|---|---|---|
| output rate (workload, 512-pixel rows) | at least 62.2 Mpixel/s | 66.28 Mpixel/s | r22's sign-off bench, 24978d5; r19, 1482255 |
| fit error against the double-precision fit (textured frame) | no worse than r14's solve (1 LSB, mean 0.113 LSB) | 1 LSB, 0.084 LSB | model, 8702b82 |
| BIST cycles, all 10 macros | at most 4,000 | 2,566 on the final netlist | r22 own check, 24978d5 |
| BIST per-macro fail flag and first failing address | shown on the gate netlist | both injected faults found | r22 own check, 24978d5 |
| testbench runs | all pass | 17 of 17 (sign-off bench items, tvalid_first among them); gate simulation 24 of 24; `scripts/assert_bench.sh` 13 of 13 at four and at five lanes with reset_race (CI on ee717ca); solver bench 1,700 systems | r22, 24978d5; CI, ee717ca; r15, 139e11d |
| coverage (lines, branches), mutants | 90% each; 85% and 70% caught | pass (3 of 3 items); mutants pass with 29 of 30 caught (survivor 24); r19: lines 99.09%, branches 97.69% | r22, 24978d5; r19, 1482255 |
| size (synthesized cells) | at most 460,000 (locked) | pass (2 of 2 items); the flow's synthesis gave 280,301 cells, 38,638 um2 | r22, 24978d5 (r21's synthesis) |
| placed setup WNS at SS | about -47 ps or better | -1.3 ps (r19: +0.9 ps); r15: -290.3 ps | r21, 9b0cfce (r22 takes these stages from r21); r19, 1482255; r15, 139e11d |
| setup WNS / TNS at SS after the tree, after global route | 0 | -18.1 ps / -0.08 ns, -76.7 ps / -0.43 ns (the flow's own chain-start budget; r19: -0.2 ps / 0, -37.0 ps / -0.42 ns); r15: -311.6 / -640 ns, -365.2 / -815 ns | r21, 9b0cfce (r22 takes these stages from r21); r19, 1482255; r15, 139e11d |
| setup WNS / TNS at SS, routed, after the ECO | 0 | **-16.7 ps / -0.02 ns** at the flow's own chain-start budget, which no sign-off mode has; every functional endpoint meets it (routed -31.5 ps before the ECO's 11 data swaps and 3 clock-buffer swaps, which took lane 2's `u_weight.diag_x[19]_reg` from -10.3 to +10.7 ps); r19: +2.1 ps / 0 | r21, 9b0cfce (r22 takes these stages from r21); r19, 1482255 |
| hold WNS, worst of SS and FF, routed, after the ECO | 0 or better | +5.2 ps after 22 hold swaps (r19: +5.1 ps) | r21, 9b0cfce (r22 takes these stages from r21); r19, 1482255 |
| sign-off timing, every mode and corner | no negative slack | pass (81 of 81 items): setup +2.4 ps at SS (func, capture, bist; lane 3's `u_moments.pixel_low[21]_reg`), +184.1 ps at TT, +238.1 ps at FF; shift +1,729.8 ps at SS with `scan_en` timed; hold +5.2 ps at FF, +5.3 ps at SS; no port miss, as in r21. r20: **-10.3 ps at SS at 1 endpoint**; r19: +2.1 ps | r22, 24978d5; r21, 9b0cfce; r20, 2a3c6d2; r19, 1482255 |
| max slew, capacitance (electrical) | within Liberty limits | pass, 25 of 25 items (r17: **0.514 ns at 81 pins** of one tie net in lane 0) | r22, 24978d5; r17, b6d2bc0 |
| clock-pin slew (clocks) | at most 60 ps | pass, 44 of 44 items: 59.3 ps at TT at lane 0's `u_steer/mul_y[16]_reg`, 0 of 28,272 pins over; core_clk port skew 32.6 ps at SS (limit 47.2 ps); r19: 51.3 ps (r17: **65.4 ps at TT at 1 of 28,241 pins**) | r22, 24978d5; r19, 1482255; r17, b6d2bc0 |
| outline | 4:1 strip, 54% utilization, die at most 74,745 um2 | 53.9% of the core; **die 562.032 x 142.560 um (80,124 um2)**, because the cells fill 56.7% of the frozen core (t16f) | r22, 24978d5 (r21's floorplan); t16f |
| global route overflow | none | 0 | r21, 9b0cfce (r22 takes these stages from r21) |
| detailed route | no violation | none (58 min 57 s at 12 threads, 34.8 GB peak; the sign-off routing check passes 6 of 6 items on r22: no open, short or rule violation) | r21, 9b0cfce; r22, 24978d5 |
| DRC (rule deck) | no class beyond a stock block's | pass | r22, 24978d5 |
| LVS | pass | pass (metal and vias traced to the cells' pins; the kit has no LVS deck) | r22, 24978d5 |
| static IR drop | at most 2.4% (3% at 1.25 times the load) | on the shared 50 um array (17 VDD, 16 VSS bumps), with VSS given the M9 straps over the line buffers that lie under no VDD pad: VSS 2.09% (14.6 mV), VDD 1.64% (11.5 mV), by the whole run's IR check and by `signoff run --only ir` with the stale pending row removed; r21's equal M9 share: **VSS 2.43%**, VDD 1.51% | r22, 24978d5; r21, 9b0cfce |
| clock insertion delay (core_clk), global skew | measured | 477.3 / 496.3 / 543.5 ps, 66.3 ps | r22 own check, 24978d5 |
| port registers against the mean clock arrival | within 5% of the period (47.2 ps) | +31.1 ps, all 125 core_clk port registers inside (r18: **+52.4 ps, 29 outside**) | r22 own check, 24978d5; r18, 3647190 |
| scan chains | 20, within 8 flops, hops at most 40 um | 20 of 1,403 to 1,405, longest hop 35.9 um | r22 own check, 24978d5 |
| scan shift through every chain | all pass | 20 of 20 on the final netlist, 1,661 shift cycles | r22 own check, 24978d5 |
| no control output unknown after reset (four-state) | pass | pass on the final netlist | r22 own check, 24978d5 |
| SLVT share | at most 35% | 22.39% of standard cells | r22 own check, 24978d5 |
| clock-domain crossings | every crossing listed and its scheme met | pass, 19 of 19; the raw reset pins reach only the synchronizer stages in func and bist (r18: **failed** `reset/core_rst_n`) | r22, 24978d5; r18, 3647190 |
| hand-off views | built and read back | GDS, LEF (VDD 23 M8 and 85 M9 strap shapes, VSS 23 and 101), netlists, SPEF, Liberty at SS and FF, SDC of four modes (shift with `scan_en`'s 2.25 ns, `scan_in` held at 0 outside shift): every read-back passes; model against netlist within 5.4 ps | r22's database, `make handoff` |
| CI (`.ci/run`, empty HOME) | about 20 minutes | pass in 22.8 min on 8e6e128, alone on the machine (run beside r22's sign-off command on 7ae08b7, it failed when the kernel killed a C++ compiler for memory, which is no result on the code) | 8e6e128 |

Bold figures miss their target. r22's figures are those of its record (runs/r22_mesh_run.rst), r21's of
runs/r21_repair_run.rst, r20's of runs/r20_repair_run.rst, r19's of runs/r19_release_run.rst; the rows
that name no check of the sign-off command come from the flow's logs and the own checks in that run. r18's and r17's are in runs/r18_release_run.rst and runs/r17_release_run.rst, r15's in
runs/r15_release_run.rst, and the trials t16a to t16f in runs/r16_placement_trials.rst.

## What is closed and what is open

Closed in r22: setup and hold in every mode and corner (the slack check passes 81 of 81 items), IR on
the shared bump array, crossings (with the reset entry narrowed to the test modes), electrical, DRC, LVS,
grid, equivalence, rtl, gate simulation, structure, size, corners, parasitics, placement, macros, power,
the bench, coverage and mutants, clocks, constrained, sdc, exceptions and routing; the scan, reset, BIST, SLVT, utilization, clock and chain own
checks; every hand-off view read back. The four repairs are closed: `m_axis_tvalid` rises without waiting
for `m_axis_tready` (`tvalid_first`), a core reset at the edge of a register or table access leaves the
access whole (`reset_race`, and the crossings check finds the raw reset pins at the synchronizer stages
alone in func and bist), `scan_en` is timed in shift (+1,729.8 ps at SS), and the IR check's feed points
are one shared 50 um array, on which both rails now pass (VSS 2.09%, VDD 1.64%).

Open, each with its figure and cause in `signoff/pending` where the sign-off command judges it:

- **The verdict line.** r22's whole run ends SIGNOFF FAIL only on the stale IR pending row, removed
  after it; a whole run of this commit, which would end SIGNOFF OPEN on the die-area row if nothing else
  changed, has not been made (over four hours).
- **A stale comment in `flow/pdn.tcl`.** Above the mesh it still gives the bump counts of the two
  arrays used before the shared one (20 VSS to 33 VDD) and r12's and r13's drops. The floorplan stage
  hashes that file, so a correction reruns the whole layout; it waits for the next layout run.
- **Die area.** 80,124 um2 against the 74,745 um2 goal (r22, as r21 and r20; r19: 80,031 um2). The redesigned
  solver's cells fill 56.7% of the frozen core at detailed placement after three changes that cut its area
  with no change of result, so the floorplan builds a larger 4:1 core at 54%. Three attempts have missed
  this target.
- **Narrow tables.** With a kernel table that gives weight to about three taps and regularization 1, a flat
  field is not reproduced by the new solve or by r14's (review finding R8).
- **Mutants.** r22's sign-off run caught 29 of 30, as r21's. Survivor 24, the redundant term of the frame flush
  condition, was found redundant in r03, but the check leaves it as a survivor rather than a proved
  equivalent.
- **`signoff run --release`** has not been run on any build. It needs a full run of its own (over three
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
- The output register loads whenever it is empty, not only when `m_axis_tready` is 1, and its beat's
  pair is cleared on that load (`skr_output.sv`), so `m_axis_tvalid` no longer waits for
  `m_axis_tready` (AMBA 4 AXI4-Stream Protocol Specification, section 2.2.1, Handshake process). Reason:
  a failing test. `+test=tvalid_first` holds tready low until tvalid rises and then answers tvalid; on
  cf90946 tvalid stayed low for 4,000 cycles at four and five lanes, and a sink that waits for tvalid
  deadlocked the block.
- Each domain's logic takes its reset from the synchronizer's second stage alone, and the raw pin reaches
  only the port gates of `s_axis_tready`, `m_axis_tvalid` and `reg_ack` (`skr_reset_sync.sv`,
  `skr_input.sv`, `skr_output.sv`, `skr_regs.sv`, `huckaback_skr.sv`). Reason: a failing test.
  `+test=reset_race` (`tb/skr_reset_race.svh`, built by `scripts/assert_bench.sh`) lets a core reset fall
  inside the setup window of the edge that starts or ends a register or table access and mixes the
  affected flops' old and new values; on cf90946 it read ID as 0x51410001 and 0x00000000 and left a table
  word that no request carried. The flow's copy of the core reset gate for the two pixel ports is dropped
  with it, since the port reset is now a net of its own; that step stands in
  `scripts/retired/port_reset_copy.tcl`, outside the build and CI, and runs at cf90946.

## Use

The test command, which CI runs:

    make test

It checks the lock, then runs `signoff run --only lock,design,bench,coverage,mutants` and
`scripts/assert_bench.sh` (the sign-off testbench built with the RTL's assertions on and `reset_race`
added, at LANES = 4 and at LANES = 5, after two bad inputs fire the solver's HOLD assertion, design review
M1 and M2, a steering fault fails frame_edges, the raw reset pin back in the domain reset fails
reset_race and an output register that loads only on tready fails tvalid_first) beside the
flow through global placement and scan stitching with the floorplan and scan check (shown failing on a bad
floorplan), and runs `signoff run --early` on the stitched database.

    make signoff

rebuilds the layout from the checkout to GDS (synthesis, floorplan and grid, scan swap, global placement,
scan stitching, repair and detailed placement, clock tree, global route, detailed route, the ECO stage,
the share of the M9 straps over the line buffers, fill, GDS), checks that the IR-drop feed points still match the layout, runs `signoff run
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
The newest layout, r22 of 24978d5, is in runs/r22_mesh_run.rst, r21 of 9b0cfce in
runs/r21_repair_run.rst and r20 of 2a3c6d2 in runs/r20_repair_run.rst. `signoff run --release` has not
been run on any of them (see the top of this file).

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
| `scripts/` | the project's own checks, the IR-drop feed points, the scan chain and test-port descriptions, the layout picture; in `scripts/retired/`, flow steps that the present layout no longer needs, each with the commit at which it runs (the reset copy for the port gates: cf90946) |
| `signoff/` | the sign-off configuration, the locked limits, the generated feed points and the pending list |
| `doc/` | specification, interface, test, integration notes, design review |
| `runs/` | the table of runs and a record of each run that decided something |
