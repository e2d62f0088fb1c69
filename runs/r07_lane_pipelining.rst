r07: lane pipelining and one round of ABC
=========================================

Placed timing was -520 ps at SS in r04, far from the -47 ps that routing needs. The flow ran from
synthesis through the clock tree with 4 threads on the RTL and scripts of commit 453556e (in a separate
build, before the macro row fix of that commit, which moves no cell).

Causes
------

The worst paths of r04 began at single flops that fan out to hundreds of loads: the moment
accumulators' first-tap flag, the solver start, the offset codes and the tap buffer select. Synthesis had
buffered each of them as a chain, up to 25 buffers and 1.2 ns long. Behind them the solver's
multiply-subtract stage (add, leading-zero count, normalize) fed the store through a source multiplexer,
about 1.3 ns of logic.

The second cause was in synthesis. ``flow/synth.tcl`` passed ``-D`` to ABC, but the stock speed script
has no place for it, so ABC had no delay target, and a lane synthesized for 600 ps gave the same netlist
as for 943 ps. Its area recovery relaxed every cone of a unit toward the slowest cone, and each of its
five restructuring rounds started from that relaxed mapping (a 24-bit add came out as a 12-stage
majority ripple). On one lane alone, unplaced, at 943 ps:

===========================================  ========  =========  =======  ======  =======
ABC script                                   WNS (ps)  TNS (ns)   failing  cells   um2
===========================================  ========  =========  =======  ======  =======
stock speed script (five rounds)             -80.9     -7.4       236      66,421  8,552
Yosys's own script with -D 943               -210.3    -45.0      697      55,475  7,349
speed script with a delay target, 943 ps     -160.2    -48.4      754      66,421  8,517
two rounds, 700 ps target                    -65.5     -4.8       183      62,936  8,183
one round, no target                         +47.8     0          0        60,083  7,962
===========================================  ========  =========  =======  ======  =======

A target near the period made ABC relax paths up to it in its own view, which leaves out clock to
output, setup, uncertainty and derates. The flow now maps with one round and no target.

Fixes
-----

* Registered copies (kept through synthesis) of every wide single-flop fan-out, and the offset codes
  decoded a stage early.
* Moments in five stages, the weight's quadratic form over two stages with a register behind the SRAM, the
  refine term registered before its add, one-hot tap select.
* Solver unit results registered, operands fetched a cycle ahead with a bypass from the result
  registers, starts at slot cycles 2 and 26, latency 45 cycles from sampling (the assertion follows).
* One ABC round.

Results
-------

==================================  ==============  ====================  ======================
figure                              r04             RTL only (stock ABC)  RTL and one ABC round
==================================  ==============  ====================  ======================
synthesized cells                   254,312         262,892               242,208
placed setup WNS (ps)               -520.1          -391.9                -294.1
placed setup TNS (ns)               -3,560          -1,100                -604
failing endpoints after repair      13,183          6,658                 5,347
placed hold WNS (ps)                +4.2            +3.8                  +4.3
after the tree: setup / hold (ps)   n/a             n/a                   -343.8 / +9.8
==================================  ==============  ====================  ======================

The tree took 3,179 hold buffers, and its branches were padded to within 15 ps of each other (425.3 to
441.3 ps). The bench passes all 11 runs with 66.28 Mpixel/s and 2,569 BIST cycles. The new tap-select
assertion and the updated latency assertion each failed on a deliberately broken copy of the RTL.

Still failing
-------------

Placed WNS is -294 ps, not -47. What remains is a flat spread of -300 to -390 ps in the RTL-only run:
the weight product behind the SRAM, the reciprocal, the solver's multiply stages, the steering divider
and the converter. The solver cannot take another stage per unit, because its dependence chain is 43
cycles and one more multiply-subtract stage makes it 51, over the 48 of the plan. Global placement is
not timing driven and adds 300 to 450 ps to lane paths over the unplaced figures.
