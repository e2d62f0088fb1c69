r11: fourth release run, SRAM supply stacks and hold margin
===========================================================

``make signoff JOBS=8 SIGNOFF_JOBS=14`` ran in a clean clone of commit 112a2ff, with its build folder
empty, from 23:40 UTC on 2026-12-23. The machine of r10 had been replaced, so r10's sign-off run could
not be read to its end. This run carries two fixes from r10's results:

- The SRAM supply stacks take six rows of cuts (841f209). r10's sign-off run failed the deck's M6.W.2
  (M6 at most 640 nm across) at 21 places over the SRAMs. On the floorplan database the stacks from the
  M5 straps to the 1.6 um M8 straps left 939 M6 landings 1.514 and 1.536 um tall; with six rows they are
  0.422 and 0.444 um.
- Hold is repaired with a 20 ps margin. r10 lost at least 13.6 ps of hold between the repair after global
  route (+9.4 ps worst) and the routed, extracted wires (-4.2 ps).

112a2ff put the wider margin into the repair after global route. There, with incremental routing, 13,474
endpoints were under 20 ps and the repair ran for an hour without finishing, so the run was stopped at
01:31 and commit c53fd01, which moves the 20 ps margin to the repair after the tree and leaves 10 ps
after global route, was pulled into the checkout. The flow then ran again from the tree; every stage
before it has the same inputs at both commits. Synthesis wrote r10's netlist (242,957 cells).

Stages
------

=========================  =================  ==================  ====================================
stage                      setup WNS / TNS    hold WNS            notes
=========================  =================  ==================  ====================================
synthesis                  n/a                n/a                 242,957 cells, r10's netlist
after the tree, repaired   -324.8 / -649 ns   -35.7 ps            17,190 hold buffers (20 ps margin)
global route, repaired     -337.9 / -819 ns   +10.1 ps            overflow 0; 44 hold buffers
detailed route             n/a                n/a                 63 violations after iteration 8
routed, extracted          -323.4 / -642 ns   -5.4 ps (TNS -52)   before the ECO
after the ECO              -323.4 / -642 ns   -5.4 ps (TNS -8)    10 swaps on 8 cells
=========================  =================  ==================  ====================================

r10 for comparison: -348.3 ps / +9.4 ps after global route, -338.9 ps / -4.2 ps routed after the ECO.
Slack is the flow's, at SS for setup and the worse of SS and FF for hold, as in r10.

The repair after the tree found 17,973 endpoints under the 20 ps margin and inserted 17,190 hold buffers
(+4.5% cell area, 56% utilization), from -134.5 ps to -35.8 ps at its worst
(``gen_lane[0].u_lane/u_solver.g_fms[2].fms.high[6]_reg/SI``), which it could not repair further; the
repair after global route brought the worst hold to +10.1 ps with 44 more buffers. Between global route and the extracted routed wires the worst
hold still fell by 15.5 ps, so the wider margin did not close hold on the routed database. The two
endpoints left are scan-in pins::

    # left gen_lane[0].u_lane/u_jobs.job[1][145]_reg/SI -5.4
    # left u_input/refine_gain[0]_reg/SI -2.8

The r10 miss (``gen_lane[1].u_lane/u_jobs.job[1][89]_reg/SI``) is no longer under 5 ps.

Detailed route
--------------

With 8 threads, the router's violation count (DRT-0199) and the time of each iteration::

    iteration  kind           violations  elapsed
    0          optimization       83,773  23:58
    1          optimization       18,483  22:03
    2          optimization       15,825  19:40
    3          optimization        1,058   9:55
    4          optimization          220   2:15
    5          optimization          119   0:57
    6          optimization           87   0:41
    7          guides tiles           67
    8          guides tiles           63

The stage took 1 h 21 min with a peak of 34.3 GB (r10: 2 h 35 min beside the ECO trials, 73 left). All
63 are on M3, 36 shorts and 27 metal-spacing errors, each between a signal net and VSS or VDD. This time
the database was read at each of them (``droute.odb``, ``m3`` listing by a short OpenROAD script that
is not in the repository). Every one lies on the M3 landing of a supply via stack under an M7 strap: the
stacks from the M2 rails (``VIA45_1_7_78_78``, ``via6_7_544_36_1_7_78_78``), some of them where an M8 strap
also crosses. 40 of the 63 are inside an SDFHx1 scan flip-flop placed under the strap, and the others in
logic cells there. The landings are 0.486 and 0.496 um wide and repeat on every rail, so a cell under a
strap has only the M3 tracks between two rails over its pins. For example::

    Short ... M3 230.4720 27.0170 230.4900 27.0310 | net:VSS net:net1360 |
      VSS via via6_7_544_36_1_7_78_78 230.308,26.973-230.852,27.027 |
      gen_lane[1].u_lane/u_solver.readable[375]_reg (SDFHx1_ASAP7_75t_L)

.. image:: r11_detailed_route.png

The picture is the routed database after iteration 8 (``make picture`` on ``droute.odb``).

Fill, GDS and the sign-off command
----------------------------------

Fill placed 1,114,067 fillers (design area 40,532 um2, 56% utilization), GDS was written, and the feed
points in ``signoff/power_sources.toml`` still matched the layout (VDD 33 bumps, VSS 20). The sign-off
command started at 03:59. By 04:50 these checks had reported::

    PASS  lock         2 of 2 items passed, 0 s
    OPEN  size         1 of 2 items passed, 74 s
    PASS  design       14 of 14 items passed, 112 s
    N/A   antenna      the kit has no antenna rules
    FAIL  structure    7 of 8 items passed, 157 s
            fail pending/*: nothing fails under the pending row huckaback_skr:structure: remove the row
            note: latches that are listed: 178
    PASS  bench        16 of 16 items passed, 179 s
    PASS  coverage     3 of 3 items passed, 252 s
    PASS  equiv        6 of 6 items passed, 465 s
    PASS  mutants      2 of 2 items passed, 684 s
    PASS  gatesim      22 of 22 items passed, 821 s
    OPEN  rtl          5 of 6 items passed, 1304 s
            fail registers: 720 of 33256 registers' next states differ from the RTL ...
            note: 216 registers of the final netlist have no partner ...

At 05:09 the DRC check followed::

    FAIL  drc          3 of 4 items passed, 3560 s
            fail pending/*: nothing fails under the pending row huckaback_skr:drc: remove the row
            note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32
            note: the deck ran on 154 of the die's 770 windows; --seed draws others
            note: 163290 markers lie in 18 rules that stock blocks break too, and are not judged

So M6.W.2 is gone with the six-row SRAM stacks, on the windows that the deck drew. The structure and drc
rows have been removed from ``signoff/pending``. The rtl check's 720 registers are the same
as r10's; 216 registers of the final netlist have no partner in the RTL, 178 of them the lockup latches
and 38 flip-flops that the check on the synthesized netlist did not name (listed in the rtl row). Timing,
LVS, power, IR and the remaining checks were still running, and the own checks on the final
database had not started. They are not in this record.

The rtl check on synthesized netlists
------------------------------------

r10's sign-off run left the rtl check open: 720 of 33,256 registers' next states differed from the RTL
(``u_solver.below_floor``, ``u_solver.chain_flag[0][0]`` and so on). Since equivalence and gate simulation
passed, the check was run alone (``signoff run --only rtl``) on floorplan databases, whose netlist is the
synthesized one, with the configuration's database path pointed at each:

==============================================  ==========================  =============================
synthesis                                       registers differing         flip-flops, cell area
==============================================  ==========================  =============================
r11's (as r10)                                  720 of 33,245               28,334, 34,759.4 um2
arrays mapped to flip-flops first               544 of 33,285               28,830, 34,994.7 um2
selects and direct flags kept apart             176 of 33,245               28,398, 34,829.6 um2
both (92ed56a)                                  none; only the pending row  28,894, 35,028.5 um2
==============================================  ==========================  =============================

The differences come from how the check pairs registers. Several columns of the solver's schedule ROM are equal, so synthesis
merged the registered selects and direct flags that hold them (``multiply_y_direct[6]`` into
``multiply_x_direct[6]``, for example), and each RTL register without its own flip-flop became a free
start state in the check. A SAT miter of ``multiply.sign`` (a scratch Yosys script, not in the repository)
found a counterexample with the merged pair set apart, and proved equal with the pair tied. The remaining 176 follow ``u_solver.chain_flag [2][1:11]``,
whose constant last element the memory passes removed from the word before it was mapped. With both
changes the check passes on the floorplan database; 85 of 91,641 compare points rest on 20,000 random
cycles. The cost is 560 flip-flops and 0.8% of cell area, most of it constant chain bits that the memory
passes had removed. These runs took 14 to 22 minutes each with 2 or 4 threads.

Not in this run
---------------

Commit 92ed56a came after this run's synthesis, so this run's netlist is r10's and its rtl check is
expected to fail as r10's did. CI (``.ci/run`` with an empty HOME and JOBS=2) passed on 92ed56a. Its
floorplan, sized from the larger cell area, has a core of 540.6 x 135.5 um (51.2% after placement, 20
chains of 1,442 to 1,446 cells), so the first release run with it will find ``signoff/power_sources.toml``
out of date and must take the new feed points from its final database.
