Trials t16a to t16e: the outline, scan hops, units kept apart in synthesis and a smaller solver
================================================================================================

The new solver (8702b82) was placed only in trials t15c and t15d, which grew the outline with their
synthesized area and whose units-apart synthesis broke three scan hops. These trials ran from synthesis to
detailed placement, each in its own clone and build folder at 4 threads (t16b at 8), and are judged at
detailed placement at SS with ideal clocks, as the gate before routing asks.

What each trial ran
-------------------

* t16a: the RTL of 8702b82, the frozen core (540.648 x 135.540 um) whatever the design's size, the
  arithmetic units (``skr_ftp``, ``skr_frecip``, ``skr_int_to_float``, ``skr_steer``) kept apart in
  synthesis, and the new scan bridges of ``flow/stitch.tcl``.
* t16b: the RTL of 5a16d70 (three converters, Booth rows in the two-product unit) and the flow of 6348a1b:
  the frozen core unless the design needs more at 54%, the arithmetic units apart.
* t16c: t16b with every unit of a lane (jobs, weight, moments, refinement, results) and the solver kept
  apart too, the flow of b3b4851.
* t16d: t16b with only the refinement kept apart as well (the flow of 3bc0d2f).
* t16e: the RTL of e1cf7cb (the converters read the accumulators in place) and the flow of 3bc0d2f,
  from a clone of 3bc0d2f; taken on through the flow (see Routing).
* t16f: t16e with the shortened steering unit of e63fa97 (see Steering unit).

Results
-------

==========================================  ===================  ====================  ===================  ===================  ===================
detailed placement, SS, ideal clocks        t16a                 t16b                  t16c                 t16d                 t16e
==========================================  ===================  ====================  ===================  ===================  ===================
synthesized cells                           295,664              287,025               302,961              287,935              280,382
synthesized area                            40,587 um2           39,565 um2            41,018 um2           39,735 um2           38,563 um2
cell area after repair                      43,640 um2           42,647 um2            44,169 um2           42,823 um2           41,380 um2
core                                        540.6 x 135.5 um     574.3 x 143.6 um      583.6 x 146.3 um     574.6 x 144.2 um     564.2 x 142.0 um
the same cells in the frozen core           59.6%                58.2%                 60.3%                58.4%                56.5%
setup WNS / TNS                             -79.2 ps / -6.6 ns   -111.7 ps / -12.1 ns  -28.1 ps / -0.08 ns  -3.3 ps / -0.005 ns  -30.3 ps / -0.11 ns
hold WNS                                    +4.4 ps              +3.9 ps               +4.4 ps              +4.2 ps              +6.0 ps
==========================================  ===================  ====================  ===================  ===================  ===================

The repair loop's own lines (``detail.log``, first and last row) show where the miss sits::

    t16b      0* ...  -220.841 | ... | 1211 | gen_lane\[0\].u_lane/u_refine.delta\[25\]_reg/D
    t16b  final ...  -114.215 | ... |  500 | gen_lane\[0\].u_lane/u_refine.mul_high\[22\]_reg/
    t16c  final ...   -27.298 | ... |    7 | gen_lane\[1\].u_lane/u_refine/u_steer/div_x\[6\]_reg/D
    t16d  final ...    -4.093 | ... |    2 | gen_lane\[2\].u_lane/u_refine/u_steer/div_x\[7\]_reg/D
    t16e  final ...   -30.789 | ... |    7 | gen_lane\[0\].u_lane/u_refine/u_steer/div_x\[6\]_reg/D

Kept apart, every unit's cones are mapped against the unit's own longest path. With only the arithmetic
units apart (t16b), the rest of a lane is mapped as one piece and its cones relax towards the
refinement's 16 x 8 multiplier, so the refinement, the moment accumulator and the weight unit all miss by
60 to 110 ps (the path diagnosis of t15d, which had the same synthesis, put 890 of its worst 2,000
endpoints in the refinement, 388 in the moments and 66 in the weight unit, and found the worst endpoint
only -8.2 ps without wires). Keeping the refinement apart as well is enough (t16d): keeping every lane
unit apart (t16c) costs 1,346 um2 more cells for no better timing. In t16c the path diagnosis puts 663
of the worst 2,000 endpoints in the steering units, the worst at -28.1 ps, with every endpoint meeting
without wires (worst +64.5 ps) and a median loss of 138 ps to the wires; t16d and t16e end in the same
steering divider stage (``div_x``). Trials of one netlist family differ by up to 35 ps from one
placement to the next (t16a against t16b, t16d against t16e).

Scan hops
---------

t15d failed the floorplan check on three hops of 40.3 to 50.2 um. A replay of the ordering on t15d's
placement reproduced them: a bridge took a flop out of a chain that had already been repaired and left a
50.2 um gap there, and two chain ends were measured from where the scan ports were expected, up to 15 um
from where they then stood. ``flow/stitch.tcl`` now places the ports before it orders the chains, lets a
chain lend a flop only if its own gap closes within 36 um, and evens the lengths afterwards. On t16a
the chains are 1,550 to 1,552 flops with the longest hop 36.0 um, and every other floorplan check passes.

Outline
-------

Every trial is larger than the frozen core at 54%: the new solver's cells come on top of r15's 51.8%
(detailed placement), and keeping units apart costs cell area. Three changes to the solver cut its
area without changing a result (5a16d70, e1cf7cb): three converters instead of four (the schedule still
reaches 44 cycles, with 11 store registers instead of 17), Booth rows in the two-product unit, and the
converters reading the accumulators in place of three shift chains (735 flip-flops a lane). Together they
take the synthesized block from 40,587 um2 (t16a) to 38,563 um2 (t16e) and the same cells in the frozen
core from 59.6% to 56.5%, still 2.5 points over the target.

The floorplan keeps the frozen outline only for a design that fits it at 54%, and otherwise builds a 4:1
core at 54%, so that the floorplan check and placement see the target density and the sign-off goal
check reports the larger die. For t16e that is a die of 566.352 x 144.180 um (81,656 um2, 9.2% over
the 74,745 um2 goal). t16a shows that the cells place in the frozen core at 59.6% with the same timing
as at 52% (t15d: -82.2 ps), so the outline is not what limits timing. The floorplan check in CI holds
the 54% target, so a design over it cannot land in the frozen core.

Tried and not taken
-------------------

Each was judged with ``scripts/unit_timing.py`` (synthesized alone, unplaced, SS) before any placement.

* Booth multipliers from synthesis (``synth -booth``): the refinement went from 11,857 to 12,739 cells
  and its worst stage from 790.8 to 832.2 ps, the moment accumulator from 576.3 to 632.9 ps.
* A delay target for ABC (``&nf -D 700`` and ``-D 800``): the netlists of the refinement, the moments,
  the solver and the two-product unit came out cell for cell the same.
* ABC without its ``upsize`` and ``dnsize`` steps: the two-product unit grew from 743.8 to 766.5 um2 and
  its worst stage went from 607 to 956 ps.
* The refinement's multiplier operands selected one cycle ahead (exact, by a lockstep simulation of 2
  million cycles against the unit as it was): 11,330 cells against 11,857, but the worst stage went from
  790.8 to 840.4 ps, because the smaller unit's cones were relaxed to its new longest path.
* Two converters in place of three: the schedule needs 47 cycles, so the lane timeline would change.
  Two two-product units in place of three: 59 cycles, beyond the 48 allowed.

Routing
-------

t16c went on through the clock tree and global route at 8 threads, and its detailed route was stopped
when t16e was ready to take its place:

==========================================  =============================
t16c (flow of b3b4851), SS                  setup WNS / TNS, hold
==========================================  =============================
detailed placement, ideal clocks            -28.1 ps / -0.08 ns, +4.4 ps
after the tree and its hold repair          -24.8 ps / -0.07 ns, +10.0 ps
global route before repair                  -138.0 ps / -18.3 ns, +3.8 ps
global route after repair                   -97.2 ps / -4.1 ns, +10.0 ps
==========================================  =============================

The tree's hold repair inserted 1,023 buffers (r15: 3,718) and left the block at 53% of its core. Global
route has no overflow (2,281,963 um of wire, 24.1% of the routing resource). The routed wires cost about
70 ps against the placement's estimate, as in r15, so the gate before routing (-47 ps) leaves the routed
design short of closure.

t16e, the RTL of e1cf7cb with the flow of 3bc0d2f, went on from its detailed placement at 10 threads:

==========================================  ============================
t16e, SS                                    setup WNS / TNS, hold
==========================================  ============================
detailed placement, ideal clocks            -30.3 ps / -0.11 ns, +6.0 ps
after the tree and its hold repair          -50.6 ps / -0.45 ns, +9.9 ps
global route after repair                   -74.1 ps / -2.5 ns, +10.0 ps
==========================================  ============================

The tree's hold repair inserted 604 buffers and global route's 205 more, and the tree left the block at
53% of its core. Global route has no overflow (2,128,710 um of wire, 24.0% of the resource). Its repair
ends at ``gen_lane\[0\].u_lane/u_refine/u_steer/div_x\[14\]_reg/D`` with 238 endpoints missing. Its
detailed route was stopped after the first iteration (11,888 violations left, 34.7 GB peak at 10
threads) to give the cores to t16f's clock tree and global route, so no routed figure of the new solver
exists yet.

.. image:: r16_t16e_units.png

The picture is t16e's detailed placement with every cell coloured by its RTL unit (``make unit-picture``
on ``detail.odb``): each lane's solver (darkest) fills the south half of its slice and spills west, the
moments, refinement and weight units sit under the tables, and the front end's gradient unit fills the
south-west corner.

Steering unit
~~~~~~~~~~~~~

Both global routes end their worst paths in the steering units' remainder register ``div_x``. Cutting
each candidate stage of ``skr_steer`` in turn with an added register (a scratch copy, synthesized alone)
showed that the unit's worst delay is set by the first root digits (745 ps with only that stage whole), the
denominator step (700 ps) and the start length (681 ps), which all write ``div_x``, and not by the
radix-4 quotient step (598 ps). e63fa97 shortens those stages with no cycle or result changed: its worst
stage alone goes from 778.5 to 665.0 ps (five synthesis variants of each: mean 767 against 672 ps), for
3% more area. It is checked by ``scripts/steer_equiv.sh`` over 30 million lockstep cycles against the
unit of 3bc0d2f. Placed in trial t16f (the flow of 3bc0d2f, a clone of e63fa97, 4 threads), the block
meets setup at detailed placement:

==========================================  ===================  ===================
detailed placement, SS, ideal clocks        t16e                 t16f
==========================================  ===================  ===================
synthesized cells                           280,382              280,678
synthesized area                            38,563 um2           38,676 um2
cell area after repair                      41,380 um2           41,528 um2
core                                        564.2 x 142.0 um     566.1 x 142.0 um
the same cells in the frozen core           56.5%                56.7%
setup WNS / TNS                             -30.3 ps / -0.11 ns  +3.0 ps / 0
hold WNS                                    +6.0 ps              +4.1 ps
==========================================  ===================  ===================

Its repair loop ends with no violation, at ``gen_lane\[2\].u_lane/u_solver.g_convert\[1\].convert/below``.
t16f went on through the clock tree and global route at 10 threads:

==========================================  ====================  ====================
SS, setup WNS / TNS, hold                   t16e                  t16f
==========================================  ====================  ====================
detailed placement, ideal clocks            -30.3 ps / -0.11 ns   +3.0 ps / 0
                                            +6.0 ps               +4.1 ps
after the tree and its hold repair          -50.6 ps / -0.45 ns   -23.0 ps / -0.29 ns
                                            +9.9 ps               +10.0 ps
global route before repair                  -127.7 ps / -18.7 ns  -108.3 ps / -16.4 ns
global route after repair                   -74.1 ps / -2.5 ns    -22.0 ps / -0.08 ns
                                            +10.0 ps              +10.0 ps
endpoints missing after repair              238                   13
hold buffers (tree, global route)           604, 205              411, 152
==========================================  ====================  ====================

Global route has no overflow (2,131,468 um of wire, 23.9% of the resource). The repair now ends at
``gen_lane\[1\].u_lane/u_refine/u_steer/product\[37\]_reg/D``, still in a steering unit but in its
multiplier sum, and 13 endpoints miss. This is the first trial of the new solver whose global route is
within reach of the routed ECO stage. Its detailed route was started at 12 threads and stopped in its
track assignment, because it could not finish before the session's work was landed.

The project's own checks ran on t16f's global-route database (``make -k own-checks``, which is written for
the final database): the scan shift through all 20 chains (28,073 flops, 1,661 shift cycles), the
four-state reset simulation, the SLVT share (22.80%) and the port-register clock report (core_clk +23.1
ps from the mean against 47.2 ps) pass, and each bad input fails as it must. Utilization reads 52.8%
against 54 +- 0.5%, with every region within ten points. The floorplan's growth allowance was r08's
1.066, which carried some 17,000 hold buffers, while t16f grew by 1.044 from its scan-sized cells to
global route (38,924 um2 from 37,283 um2), so 4f910f1 sizes the core with 1.045. The BIST gate
simulation had not finished at landing.

Not run
-------

The clock tree, routing and hold at FF for t16a, t16b and t16d, and the detailed route of t16c. No
trial ran the sign-off command beyond its early checks, so no figure here is a sign-off figure.
