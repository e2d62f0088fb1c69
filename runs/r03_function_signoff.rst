r03: function sign-off on the RTL
=================================

``signoff run signoff/huckaback_skr.toml --only lock,design,bench,coverage,mutants -j 8``, as CI runs it,
on a clean clone of commit 56e18fb::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 5 s
    PASS  bench        16 of 16 items passed, 78 s
    PASS  coverage     3 of 3 items passed, 96 s
    PASS  mutants      2 of 2 items passed, 406 s
    figures: bench_output_mpix_per_s=66.28 bench_cycles=2.0714e+05 bench_bist_cycles=2569

The eleven runs take 6.2 s of simulation in all. Coverage is 98.9% of lines and 97.3% of branches. Mutants:
26 of 30 caught over all modules (3 more proved equivalent and redrawn), 20 of 20 in control logic.

The first bench build on the RTL failed three runs, each on the bench side: TRST started low at time 0, so
the TAP's asynchronous clear never saw an edge (tap), and the fault tags named no SRAM instance, so the
injected fault was never seen (bist, bist_reset). Both were fixed in the bench. Case files generated before
the regularization change of the model had made every frame check fail until they were generated again.

Survivors
---------

Four mutants survive. Each was studied with activation monitors in a private copy of the RTL, over all
eleven runs and a stress run of small frames, early starts, ENABLE clears and backpressure.

* ``skr_lane_refine.sv:179``, a mantissa bit of the zero test stuck at 1. A product word with a zero
  mantissa is the all-zero word, so both versions give a zero refinement. A Yosys induction proof of the two
  versions of the ``delta`` logic side by side succeeded at length 1. The bench reaches zero products often.
* ``skr_int_to_float.sv:14``, bit 30 of the negated moment stuck at 0. It matters only for a moment below
  -2^30. The most negative moment the arithmetic allows is M(3,1) at -292,023,960 (0.27 x 2^30), so no input
  reaches it. The converter is wider than any moment needs.
* ``skr_reset_sync.sv:21``, the ctrl reset synchronizer bypassed. Reset assertion is unchanged, and release
  comes two ctrl cycles earlier, so the first read after a ctrl reset is acknowledged in 5 cycles instead of
  6. The interface gives only an upper bound of 12 cycles, so no test can fail it without a new requirement.
* ``skr_frame.sv:25``, the pipeline count term of the flush condition stuck at 1. Whenever that count is
  non-zero the dispatcher still holds a window or credits, so the term never changes the flush decision.

These stand in ``signoff/pending`` under ``mutant_survivors``.
