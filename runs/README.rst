Runs
====

One row a run that decided something, newest last. Slack is at SS (0.63 V, 100 C) with scan flops, clock
gates, 5% derates (10% on the SRAM's typical-only view) and 28 ps of setup uncertainty, on estimated
placement parasitics with ideal clocks. Area is the standard-cell and macro area over the core.

=====  ===================================  ==================  ========  ==========  ========  ========  ====  ===============
run    what                                 stage reached       WNS (ps)  TNS (ns)    hold      overflow  DRC   area
=====  ===================================  ==================  ========  ==========  ========  ========  ====  ===============
r01    first synthesis of the full RTL      synthesis           n/a       n/a         n/a       n/a       n/a   34,976 um2 cells
r02    first placement on the floorplan     detailed placement  -539.6    -3,688      +4.3 ps   n/a       n/a   50% of core
r03    function sign-off on the RTL         bench, mutants      n/a       n/a         n/a       n/a       n/a   n/a
r04    output flag reset, gated scan_out    detailed placement  -520.1    -3,560      +4.2 ps   n/a       n/a   50% of core
r05    clock tree trial, buffer removal     clock tree          -497.2    -3,616      +9.7 ps   n/a       n/a   52% of core
r06    first global and detailed route      global route        -556.5    -3,792      -43.8 ps  0         n/a   50% of core
r07    lane pipelining, one ABC round       clock tree          -343.8    -736        +9.8 ps   n/a       n/a   52% of core
r08    release run at 453556e               detailed route      -353.1    -918        +10.0 ps  0         61    52% of core
r09    release run at 31cc7b7               detailed route      -348.3    -822        +9.4 ps   0         73    54% of core
r10    release run at dc3626c, ECO 48315d8  ECO (routed)        -338.9    -648        -4.2 ps   0         73    54% of core
r11    release run at 112a2ff, c53fd01      sign-off command    -323.4    -642        -5.4 ps   0         63    56% of core
r12    release run at baeafb8 (see record)  sign-off command    -368.0    -660        -0.0 ps   0         0     56% of core
r13    flow fixes of 6bf3b6e (see record)   sign-off, --only    -359.5    -652        +6.9 ps   0         0     55% of core
r14    release run at 6ed9515, a9fcdf4      sign-off command    -350.2    -656        +1.0 ps   0         0     55% of core
r14d   path diagnosis of r14's placement    detailed placement  -290.3    -564        +4.5 ps   n/a       n/a   52% of core
t15a   timing-driven global placement       global placement    n/a       n/a         n/a       n/a       n/a   n/a
t15b   arithmetic units apart in synthesis  detailed placement  -304.4    -206        +4.3 ps   n/a       n/a   39,611 um2 cells
r15    release run at 139e11d               sign-off command    -349.9    -646        +4.2 ps   0         0     53% of core
t15c   new solver (8702b82), flow as is     detailed placement  -185.1    -388        +4.4 ps   n/a       n/a   57% of the frozen core
t15d   new solver, units kept apart         detailed placement  -82.2     -15.3       +4.4 ps   n/a       n/a   60% of the frozen core
t16a   frozen core, new scan bridges        detailed placement  -79.2     -6.6        +4.4 ps   n/a       n/a   60% of the frozen core
t16b   three converters, Booth rows         detailed placement  -111.7    -12.1       +3.9 ps   n/a       n/a   58% of the frozen core
t16c   every lane unit apart in synthesis   global route        -97.2     -4.1        +10.0 ps  0         n/a   53% of core
t16d   refinement apart in synthesis        detailed placement  -3.3      -0.005      +4.2 ps   n/a       n/a   58% of the frozen core
t16e   accumulators read in place           global route        -74.1     -2.5        +10.0 ps  0         n/a   53% of core
t16f   steering unit's stages shortened     global route        -22.0     -0.08       +10.0 ps  0         n/a   53% of core
r17    release 1.0 at b6d2bc0               sign-off command    -8.1      -0.008      +5.9 ps   0         0     54% of core
r18    fixes for r17's misses, 3647190      sign-off timing     -1.7      -0.002      +4.3 ps   0         0     54% of core
t19    3618ef4 to global route              global route        -37.0     -0.42       +9.9 ps   0         n/a   54% of core
r19    release 1.1 at 1482255               sign-off command    +2.1      0           +5.1 ps   0         0     54% of core
r20    four repairs at 2a3c6d2              sign-off command    -10.3     -0.01       +5.2 ps   0         0     54% of core
r21    r20 with a clock-side ECO, 9b0cfce   sign-off command    +2.4      0           +5.2 ps   0         0     54% of core
r22    r21 with the M9 share, 24978d5       sign-off command    +2.4      0           +5.2 ps   0         0     54% of core
=====  ===================================  ==================  ========  ==========  ========  ========  ====  ===============

Placed figures before the tree use ideal clocks; from the tree on, clocks are propagated. r05's removal of
the synthesis buffers gave -840.4 ps at detailed placement and was reverted. r06's detailed route stopped
on the SRAM pins (DRT-0255), so it has no DRC count. r07's WNS at detailed placement was -294.1 ps (TNS
-604 ns). r08's and r09's slack is at global route after repair, and their DRC counts are the router's own when
the kernel stopped them for want of memory in a stubborn-tiles iteration (r08 in its 12th iteration, r09
in its 9th, with 73 left after its 8th). r10's slack is on the extracted SPEF of its routed wires after the
ECO stage, and its DRC count is the router's after iteration 8, where the flow now stops it; its
utilization is the fill stage's on a copy of the ECO database. r11's slack and DRC count are taken the
same way as r10's; its utilization is its own fill stage's, with the 17,190 hold buffers of the tree's
20 ps hold margin.
r12's figures are taken as r11's; it is the first routed run of the synthesis of 92ed56a and of the
two-cut rail stacks of 8e0116b, and its router left no violation.
r13's figures are taken as r12's; its sign-off command ran only the checks that its flow changes aim
at, and its own checks ran in full.
r14's figures are taken as r13's; its flow ran at 12 threads, and its sign-off command ran every check
(see its record for those that had reported when it was written).
r14d reads r14's detailed placement with ``scripts/path_diagnosis.tcl`` (runs/r14_path_diagnosis).
t15a to t15d are trials at 4 threads beside r15 (runs/r15_placement_trials); t15a was stopped after 62
minutes in global placement. t15c and t15d grew the outline with their synthesized area, and their area
column gives the same cells in the frozen core. r15's figures are taken as r14's (runs/r15_release_run).
t16a to t16e are trials of the new solver's area and of the units-apart synthesis (runs/r16_placement_trials),
at 4 threads to detailed placement; t16c's row is its global route after repair, and its detailed route was
stopped, as was t16e's after its first iteration. t16f's row is its global route after repair; its
detailed route had not finished when the record was written.
r17's slack is the sign-off command's at SS (the flow's after its ECO stage gives the same -8.1 ps), hold
the worst of every mode and corner, and its utilization the own check's 53.9% (runs/r17_release_run).
r18's slack and hold are the sign-off command's timing reports at SS and FF, read before the command had
ended, and its utilization the own check's 54.0% (runs/r18_release_run).
t19 is a trial at 8 threads beside r18's sign-off command, of every change after r18 (lane reset flop from
the synchronized reset, port clock branches, ECO setup check); its row is global route after repair. On its
database the own clock report passes (worst core_clk port register +37.2 ps) and ``signoff run --only
crossings`` passes every item (runs/r18_release_run).
r19's slack is the sign-off command's at SS (the flow's after its ECO stage gives the same +2.1 ps), hold the
worst of every mode and corner (FF), and its utilization the own check's 54.0% (runs/r19_release_run).
r20's slack is the sign-off command's at SS at its one failing endpoint (the flow's after its ECO stage gives
the same -10.3 ps there), hold the worst of every mode and corner, and its utilization the own check's 53.9%;
the stop ended its sign-off command before IR, constrained, clocks, sdc and routing reported
(runs/r20_repair_run).
r21's slack is the sign-off command's at SS (the flow's after its ECO stage gives +10.7 ps at r20's failing
endpoint and -16.7 ps only at its own chain-start budget, which no sign-off mode has), hold the worst of
every mode and corner (FF), and its utilization the own check's 53.9%; IR was judged by ``signoff run
--only ir`` on the same database (runs/r21_repair_run).
r22 is r21's database up to the ECO with the mesh stage after it, which changes M9 and its vias alone;
its slack, hold and utilization are r21's, from its own sign-off command and own checks, and its IR check
passes (runs/r22_mesh_run).
