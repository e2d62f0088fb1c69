r01: first synthesis of the full RTL
====================================

The full RTL at ``LANES`` = 4 went through ``make synth`` (Yosys 0.69, ``flow/synth.tcl``, hierarchical, SS
libraries in LVT, RVT and SLVT, Kogge-Stone adders, flops mapped to DFFHQNx1 for the scan swap). Synthesis
took 12 minutes, 9.5 of them in ABC.

Cells by unit
-------------

From ``build/flow/synth_stat.txt`` (``stat`` with the hierarchy kept)::

    253499  3.5E+04 huckaback_skr
     56376 7.39E+03 skr_lane$huckaback_skr.gen_lane[0].u_lane
     57551  7.5E+03 skr_lane$huckaback_skr.gen_lane[1].u_lane
     56484  7.4E+03 skr_lane$huckaback_skr.gen_lane[2].u_lane
     57431 7.49E+03 skr_lane$huckaback_skr.gen_lane[3].u_lane
     16935 1.99E+03 skr_gradcov$huckaback_skr.u_gradcov

=========================================  ============  ===========
unit                                       plan          synthesized
=========================================  ============  ===========
fit lane (each)                            7,500         56,376 to 57,551
gradient and covariance unit               4,000         16,935
input interface and window former          2,000         1,927 (836 + 1,091)
line buffer ring control and wrappers      in the above  1,703
dispatcher and output assembler            1,500         2,615 (2,168 + 447)
register port                              1,200         1,630
TAP and BIST                               2,500         767 (544 + 223)
total                                      41,200        253,499
=========================================  ============  ===========

Inside a lane, a separate synthesis of each unit (Yosys, RVT at SS, not the flow's script) gave the solver
19,400 cells, the moment accumulator 8,500, the refine unit's steering unit 6,900, the three job buffers
3,700, the rest of the refine unit 2,900 and the weight unit 2,200. The steering unit alone is about 8,900
cells, and the gradient and covariance unit holds one more.

Diagnosis
---------

The plan's 7,500 instances a lane assumed a solver of about two multipliers. The solver meets its 48-cycle
latency with two overlapping contexts only with four 16x16 multipliers, three multiply-subtract units and a
reciprocal (its latency is 44 cycles), because a separate two-stage multiply and two-stage add make the
dependency chain longer than 48 cycles. The moment accumulator adds a tap into 21 moments in one cycle. Each
lane has its own steering unit for the second pass, sized for a 22-cycle latency.

Decision
--------

``LANES`` stays at 4. Five lanes would add about 57,000 cells and move the design further from the planned
49,000 instances. The size estimate is missed by a factor of 5.2 and stands in ``signoff/pending``. The
synthesized netlist is also over the locked limit of 1.5 times 98,000 cells (the ``size`` check), which has
not been run on it yet. Cutting the solver, the moment accumulator and the per-lane steering unit is the
next RTL work; it needs the lane's slot schedule to be budgeted again.

Not checked
-----------

No equivalence check was run on this netlist, and the per-unit lane figures above come from separate
syntheses with other settings than the flow's.
