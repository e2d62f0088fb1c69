# Huckaback-SKR

Huckaback-SKR is a steering kernel-regression 2x upscaler for one quarter-width stripe of a phone ISP's zoom
path. It takes 12-bit luma, two pixels a beat, in lines of up to 512 pixels, and returns a stream at twice the
width and height. Every output pixel is fitted twice over a 4x4 window with weights steered by the local
gradient covariance. The block is one flat level in ASAP7 with its core clock at 943 ps (1.06 GHz), ten
256x32 SRAMs (six line buffers and one kernel-profile table in each of four lanes), a register port on its own
clock and an IEEE 1149.1 test port with memory BIST and scan.

![Detailed placement of run r04](doc/layout.png)

The picture is the detailed placement of run r04: the line buffers sit in mirrored pairs at the west end, the
four lane tables against the north edge, one per lane slice.

The design is **not signed off**. The RTL is complete and passes its testbench, and the flow reaches
detailed placement. Size and placed timing are far from their targets (see below), and there is no routed
database, GDS or sign-off run yet.

## Targets and results

| target | required | measured | run |
|---|---|---|---|
| output rate (workload, 512-pixel rows) | at least 62.2 Mpixel/s | 66.28 Mpixel/s | bench, r03 |
| BIST cycles, all 10 macros | at most 4,000 | 2,569 | bench, r03 |
| testbench runs | all pass | 11 of 11 | bench, r03 |
| coverage (lines, branches) | 90% each | 98.9%, 97.3% | r03 |
| mutants caught (all, control) | 26 of 30, 14 of 20 | 26 of 30, 20 of 20 | r03 |
| placed instances (plan) | about 49,000 | 254,312 cells synthesized | r04 |
| synthesized cells, buffers and ties aside (1.5 x the locked 98,000) | at most 147,000 | 233,780 | r01 |
| placed setup WNS at SS | about -47 ps or better | -520.1 ps (TNS -3,560 ns) | r04 |
| placed hold WNS at SS | 0 or better | +4.2 ps | r04 |
| outline | 4:1 strip, 54% utilization | 551.4 x 139.9 um die, 50% after repair | r04 |
| scan chains | 20, within 8 flops, hops at most 40 um | 20 of 1,227 to 1,232, longest hop 35.7 um | r04 |
| scan shift through every chain | all pass | 20 of 20 on the placed netlist | r04 |
| no control output unknown after reset (four-state) | pass | pass on the placed netlist | r04 |
| SLVT share | at most 35% | 21.2% of standard cells | r04 |
| routing, DRC, LVS, IR drop, sign-off timing | pass | not run | |

Figures come from the commit that adds the run record in `runs/`. r01 to r03 ran on the RTL of commit 4eaf9ad.
r04 ran on commit 242c2df, whose only RTL change resets the output stream's tuser and tlast flags, with
the stitch change of commit 25baa84.

## Open items

- **Size.** Each lane synthesizes to about 57,000 cells against 7,500 planned, and the gradient and
  covariance unit to 16,900 against 4,000. The float solver (four 16x16 multipliers, three multiply-subtract
  units and a reciprocal to meet the 48-cycle solve with two contexts), the parallel moment accumulator and
  a steering unit in every lane make up most of it. `LANES` is 4, the smaller of the two allowed values.
- **Timing.** Placed WNS is -520 ps at SS. The worst paths are inside the lanes (moment and right-hand-side
  capture into the solver, the solver's store, the refine unit's steering stage) and the `scan_en` net,
  which repair buffered as a chain.
- **Flow.** No clock tree, routing, GDS or hand-off views yet. Global placement is not timing driven,
  because at this size its resizer passes did not finish in an hour.

`signoff/pending` lists every open item with its figure.

## Use

The test command, which CI runs:

    make test

It checks the lock, runs `signoff run --only lock,design,bench,coverage,mutants`, runs the flow through
global placement and scan stitching with the floorplan and scan check (and shows that check failing on a bad
floorplan), and runs `signoff run --early` on the stitched database. Other targets: `make cases` (regenerates
the test cases from the reference model), `make synth`, `make detail` (the flow through detailed placement),
`make picture`.

The project needs these tools on the machine: `signoff` (the project's sign-off command), Yosys with
`read_slang`, OpenROAD, Verilator, KLayout's Python module, Python 3 with NumPy, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `huckaback_skr` |
| `tb/` | the self-checking testbench, the SRAM simulation model and its fault package |
| `model/` | the bit-accurate arithmetic and stream model, and the double-precision fit |
| `tests/` | `gen_cases.py` and the cases it generates in `tests/cases/` |
| `constraints/` | SDC for the modes `func`, `shift`, `capture`, `bist`, and the flow's own SDC |
| `flow/` | Yosys and OpenROAD scripts, one per stage, driven by `flow/Makefile` |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, design review |
| `runs/` | the table of runs and a record of each run that decided something |
