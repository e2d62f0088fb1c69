r13: flow fixes for r12's clock, slew, port and IR misses
=========================================================

r13 is a flow run to GDS in a scratch checkout of the flow of 6bf3b6e (the same flow files as 52dd6dd),
``make gds JOBS=8`` from an empty build folder, started at 15:24 UTC on 2026-12-24. It is not a release run:
the sign-off command ran afterwards with ``--only`` on the checks that the changes aim at, into a folder of
its own, and the own checks ran on its final database. The RTL is r12's, and the synthesis gave the same
244,650 cells.

What changed, and why
---------------------

Each change answers a finding of r12's sign-off run on its final database:

- **Clock balance by clock gate** (``flow/cts.tcl``). r12 balanced the mean latency of each branch, but the
  tree builder sizes the tree behind each clock gate by its own registers, so the four small gates of the
  pixel input (26 to 110 registers) came out about 110 ps ahead of the lanes' gates (5,000 registers each)
  on the same branch, and 52 of the core clock's port registers lay outside 47.2 ps of their mean. Each
  clock gate's registers are now a group of their own, padded in front of the gate's clock pin.
- **Leaf clusters within 25 um** (``flow/cts.tcl``). r12 had 20 clock pins over 60 ps of slew at TT, at the
  far ends of leaf nets of about 20 sinks (71.3 ps at ``u_refine.u_steer.den[3]_reg``).
- **Scan-enable leaves** (``flow/detail.tcl``). One of r12's scan-enable bin nets had 110 SE pins over 13 x
  16 um. Its BUFx24 driver switched in 67 ps, but the net was routed on M2 and M3 and its far pins saw
  366 ps at SS (376 ps in the sign-off STA, against 320 ps). Each bin is now split into four leaves.
- **Slew margin at global route** (``flow/groute.tcl``). 70 signal pins of r12 (lane 3) were up to 352 ps
  on the routed wires after a repair to 10% under the limit on global-route estimates. The margin is 25%.
- **Reset to the port gates** (``flow/detail.tcl``). core_rst_n reached the gates of s_axis_tready and
  m_axis_tvalid at the far end of the repair tree of the core reset (624 ps against 518 ps for
  m_axis_tvalid in r12's sign-off STA). Each of the two gates now gets its own copy of the reset gate and
  of the buffers behind it. On r12's stitched database, before the tree: m_axis_tvalid -106 to +10 ps,
  s_axis_tready -63 to +102 ps.
- **M8 and M9 straps every 5.4 um** (``flow/pdn.tcl``). r12's VSS drop of 4.83% lay at the west-end line
  buffers, 45 um from the nearest VSS bump. Its voltage file put the cells there at 25 to 33 mV and the
  middle of the strip at 6 to 8 mV, so nearly all of it is along the mesh, whose layers are 0.401 ohm a
  square. The feed points were generated again (52dd6dd): the same 33 VDD and 20 VSS bumps, each pad now
  over three straps of its rail.

Stages
------

=========================  =================  ==================  ====================================
stage                      setup WNS / TNS    hold WNS            notes
=========================  =================  ==================  ====================================
synthesis (15:24-15:34)    n/a                n/a                 244,650 cells, as r12
detailed placement         -290.3 / -564 ns   +4.5 ps             52% (37,802 um2); r12 -290.3 ps
after the tree, repaired   -311.5 / -646 ns   -0.4 ps             17,334 hold buffers; r12 -312.4 ps
global route               -446.0 / -890 ns   +8.0 ps             before repair; overflow 0
global route, repaired     -365.8 / -824 ns   +10.5 ps            13 hold buffers; overflow 0
detailed route             n/a                n/a                 no violation after iteration 7
routed, extracted          -359.5 / -652 ns   +6.9 ps             ECO: no endpoint under 5 ps, no swap
=========================  =================  ==================  ====================================

Slack is the flow's (``constraints/flow.sdc``), at SS for setup and the worse of SS and FF for hold. r12
for comparison: -369.5 ps / +9.5 ps after global route, -368.0 ps / -0.0 ps routed after the ECO. The
clock balance brought every group within 458 to 480 ps of mean latency at SS (``round 2`` of the CTS
log), from 246 to 484 ps before padding. Slew repair at global route inserted 628 buffers on 306 nets.
Global route used 2,050,467 um of wire (r12: 2,046,101). The setup WNS is again in the solver
(``gen_lane[3].u_lane/u_solver``), which the flow cannot close.

The detailed router's violation count after each iteration was 72,131, 10,359, 7,102, 215, 7, 1, 1
and 0; it took 1 h 10 min at 8 threads, with a peak of 34.8 GB (r12: 58 min, 33.2 GB). Its first two
iterations took 26 and 24 minutes, against 23 and 20 in r12. The denser mesh quadrupled the V8 shapes
(980,000 against 245,000) and doubled the V7 shapes in the router's region query. Fill placed 1,146,064
cells; the final database is at 55% in the fill stage's count.

.. image:: r13_detailed_route.png

The picture is the routed database (``make picture PICTURE_DB=build/flow/droute.odb``).
``make bump-sources`` found the committed feed points equal to those of the final database.

Own checks on the final database
--------------------------------

``make -k own-checks OWN_DB=build/flow/6_final.odb``::

    SCAN SHIFT PASS  (28887 flops, 1702 shift cycles)
    XPROP PASS
    PASS SLVT 52124 of 268577 standard cells, 19.41% (limit 35%)
    FAIL utilization 54.9% of the core (target 54%)
    core_clk  28801 registers  insertion delay min  435.5  mean  479.1  max  519.1 ps  global skew   83.5 ps
    PASS core_clk: 126 port registers, worst +19.4 ps from the mean at u_output/eof_q_reg (limit 47.2 ps)

r12 had the core clock's port registers up to -115.3 ps from the mean (52 outside), an insertion delay of
345.3 to 515.5 ps and a global skew of 170.1 ps.

The sign-off command on r13
---------------------------

``signoff run signoff/huckaback_skr.toml --only grid,drc,lvs,clocks,electrical,slack,power,ir -j 14``
started at 18:42 from the scratch checkout with the files of 52dd6dd (the crossing list and the new
feed points), into a folder of its own. Its results in the order they came (pending-row texts and
repeated mode and corner lines left out)::

    PASS  lvs          7 of 7 items passed, 596 s
    PASS  grid         7 of 7 items passed, 766 s
    PASS  drc          3 of 3 items passed, 980 s
            note: the deck ran on 154 of the die's 770 windows; --seed draws others
            note: 121157 markers lie in 17 rules that stock blocks break too, and are not judged
    PASS  power        4 of 4 items passed, 4697 s
    OPEN  electrical   13 of 25 items passed, 6629 s
            fail slew/func/SS: 61 pins over; worst gen_lane[0].u_lane/u_jobs.job[1][188]_reg/SE 0.3977 ns (at most 0.32)
    OPEN  slack        72 of 81 items passed, 6634 s
            fail setup/func/SS: -0.35948 ns (at least 0), gen_lane[3].u_lane/u_solver.fms_x_direct[14]_reg/QN to
                 gen_lane[3].u_lane/u_solver.g_fms[2].fms.high[23]_reg/D; 5681 of 58317 endpoints miss, by 649.9 ns in all
            fail setup/func/TT: -0.011382 ns (at least 0), gen_lane[3].u_lane/u_table.u_macro/rd_out[17] to
                 gen_lane[3].u_lane/u_weight.product[24]_reg/D; 4 of 58317 endpoints miss
            fail output_setup/capture/SS: -1.5393 ns (at least 0), ...digit_delayed_valid_reg/QN to scan_out[19]; 20 of 82
    OPEN  ir           1 of 2 items passed, 6884 s
            fail drop/VSS: 2.5667 % (at most 2.4), 18 mV at core_clk_sram_u_linebuf_u_sram_0_u_macro_buffer (11.772, 136.08)

The ir logs give VDD 1.31% (9.2 mV) and a workload power of 157 mW (r12: 176.95 mW). The clocks check
had not reported when this record was written (20:35); r12's clocks row stays in ``signoff/pending``.

What the changes gained, against r12:

=======================================  =================================  =================================
item                                     r12                                r13
=======================================  =================================  =================================
core_clk port registers from the mean    -115.3 ps, 52 of 126 outside       +19.4 ps, none outside (own check)
core_clk insertion delay, global skew    345.3 to 515.5 ps, 170.1 ps        435.5 to 519.1 ps, 83.5 ps
slew misses at func SS                   165 (95 SE pins, the rest signal)  61, all SE pins
worst SE slew at SS                      376 ps                             398 ps
m_axis_tvalid, s_axis_tready at SS       -130 ps                            met
hold, routed, after the ECO              -0.0 ps after 24 swaps             +6.9 ps, no swap
setup WNS at SS, sign-off STA            -368.0 ps                          -359.5 ps
VSS / VDD static drop                    4.83% / 2.36%                      2.57% / 1.31%
utilization, final database              55.9%                              54.9%
detailed route                           58 min, 33.2 GB                    1 h 10 min, 34.8 GB
=======================================  =================================  =================================

The scan-enable split left leaf nets of up to 88 pins in the densest bins, and the worst SE pin got worse.
5377309 splits by pin count instead (at most 32 pins a leaf); it was run on r13's stitched database to the
end of the scan-enable step (1,954 leaves) and has not been routed. Not run on r13: the function checks
(its RTL is r12's), equivalence, gate simulation, rtl, structure, crossings, placement, routing, macros,
sdc, constrained, exceptions and the record. The next release run is the first full run of these fixes.
