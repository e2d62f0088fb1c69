r04: placement after the output flag reset and the gated scan outputs
======================================================================

Two faults found by the project's own checks were fixed, and the flow was run again from synthesis to
detailed placement (``make detail``, 8 threads) on commit 242c2df with the stitch change of this record.

.. image:: r04_detail_placement.png

Cause and fix
-------------

The four-state reset simulation (``scripts/xprop_reset_sim.py``, Icarus, resets at their minimum lengths,
TCK parked during TRST) failed on the netlists of r01 and r02::

    m_axis_tuser unknown ... m_axis_tlast unknown ... scan_out unknown
    XPROP FAIL

``m_axis_tuser`` and ``m_axis_tlast`` and the pair flags behind them had no reset in ``skr_output``. They are
now reset. Each scan output showed the last flop of its chain, which has no reset, so the stitcher now gates
each scan output with ``test_mode`` in an AND2 placed at its port. The floorplan check follows chains
through that gate and checks that its other input is ``test_mode``.

Results
-------

Synthesis gave 254,312 cells (253,499 in r01; ABC's mapping moves by a few hundred cells between runs). The
stitch gave 20 chains of 1,227 to 1,232 flops, 118 lockup latches and a longest hop of 35.7 um, and the
floorplan check passed. From ``detail.log``::

       0* | ... | -935.078 | -1461910.2 | -4434221.5 |  14350 | gen_lane\[1\].u_lane/moments\[308\]_reg/D
    final | ... | -523.068 | -1449597.6 | -3589912.5 |  13183 | gen_lane\[1\].u_lane/moments\[308\]_reg/D
    worst slack max -520.1
    worst slack min 4.2
    Design area 37557 um^2 50% utilization.

=================  =======  =======
figure             r02      r04
=================  =======  =======
setup WNS (ps)     -539.6   -520.1
setup TNS (ns)     -3,688   -3,560
hold WNS (ps)      +4.3     +4.2
lockup latches     146      118
longest hop (um)   38.7     35.7
=================  =======  =======

The worst paths are still the lanes' moment capture registers, as in r02.

Own checks on this database (``make own-checks``)
-------------------------------------------------

::

    test_mode after SCAN_CONFIG load: 1
    24587 flops, 1488 shift cycles, 423 s in all
    SCAN SHIFT PASS
    after reset with TCK parked: test_mode=0 tdo=0 s_axis_tready=1 m_axis_tvalid=0 m_axis_tuser=0 m_axis_tlast=0 reg_ack=0 scan_out=00000000000000000000
    XPROP PASS
    PASS SLVT 54301 of 256212 standard cells, 21.19% (limit 35%)

Every chain measured its listed length (1,227 to 1,232). Each check then failed on its bad input, as the
target requires::

        5   1230        0      1229  FAIL expected 1230
    SCAN SHIFT FAIL
    FAIL SLVT 256212 of 256212 standard cells, 100.00% (limit 35%)

and the four-state run with the TRST clear removed from the TAP reported ``test_mode is x after TRST``.

Not checked
-----------

No clock tree, routing or extraction. The scan shift ran on the placed netlist, not a final one.
