Huckaback-SKR design review
===========================

The architecture plan was reviewed before design work by reviewers who had no part in it and who had
only the requirements and the plan. Each finding below comes with the concrete case that fails, and the
plan was fixed before the specification was written. A second review of the fixed plan found four
more cases (S1 to S4). Each finding names the testbench run, or the flow run or check, that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 34 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With a registered ``m_axis_tready``, the output register cannot know in the same cycle whether its
       beat has gone, so a beat is sent twice or lost when tready toggles and ``m_axis_tlast`` moves.
     - high
     - ``m_axis_tready`` drives the load enable of the output stage directly, constrained at
       943 - 425 - 28 = 490 ps.
     - test=backpressure
   * - R2
     - A flop on TDI makes BYPASS two bits and IDCODE 33, so the rest of the chip chain is read one bit
       off. A flop on TMS puts the controller one TCK behind the other TAPs, and a stitched one lets scan
       data walk it to Test-Logic-Reset.
     - high
     - TMS straight to the controller, TDI straight to the register inputs, TDO from a falling-edge flop.
       Every TCK flop that feeds the controller or test mode is off the chains.
     - test=tap, scan shift simulation
   * - R3
     - At H = 1080 the window for y = 1077 waits for row 1080, which never comes, so the last four output
       rows are never made and the next frame is refused.
     - high
     - Window y starts when row min(y+2, H-1) is complete. Rows outside the frame are replicated, so the
       last three windows need no further input.
     - test=workload, test=frame_edges
   * - R4
     - At ``LANES`` = 5 there are eleven macros, while BIST and its result register are sized for ten.
     - medium
     - Comparators, result register width, outline and SRAM power follow 6 + ``LANES``.
     - test=bist at both lane counts
   * - R5
     - A synchronously reset ``s_axis_tready`` stays high for one edge into a core reset and a beat is
       lost. A read acknowledged just before a core reset reaches ``reg_ack`` with cleared data.
     - high
     - ``s_axis_tready``, ``m_axis_tvalid`` and ``reg_ack`` are ANDed with the synchronized reset. The core
       acknowledge and read-data holding registers clear when the request falls, not on core reset.
     - test=reset_core, test=reset_ctrl, test=reset_all
   * - R6
     - At power-up TRST is low and TCK is parked. A synchronously reset TAP keeps its power-up state, and
       test mode can come up 1 in mission mode.
     - high
     - TAP controller, instruction register, scan configuration, BIST start level and TDO enable are
       cleared asynchronously by ``jtag_trst_n``.
     - four-state reset simulation (Icarus), test=tap
   * - R7
     - Upstream aborts after row 100 and starts a new frame. The flush waits for rows that never come,
       tready stays low, and tables and BIST are refused until a core reset.
     - high
     - A tuser beat always starts a new frame. The old frame is closed after the row being dispatched,
       with EARLY_SOF set. Beats before the first tuser after a reset are discarded.
     - test=stream_errors
   * - R8
     - The start bit stays 1 after a BIST session, and a later core reset makes the core see a start, rerun
       BIST and wipe freshly loaded tables.
     - medium
     - The core starts only on a rising edge of the synchronized start and loads its edge-detect copy
       during core reset. A core reset aborts BIST and never restarts it.
     - test=bist_reset
   * - R9
     - Software clears ENABLE in a frame and stops the stream to reload tables. ENABLE changes only at the
       next start of frame, so every table write is refused.
     - medium
     - Clearing ENABLE closes the frame in flight, or acts at once without one. Only frame-shaping
       settings wait for the next start of frame.
     - test=registers
   * - R10
     - 943 - 28 - 70 to 115 - 25 - 20 leaves about 750 ps a stage, not 820. With a three-cycle reciprocal
       the solve takes 45 of its 48 cycles, and a fourth reciprocal stage breaks the limit.
     - medium
     - Stage budget of 750 ps. The next pivot is formed with the square computed during the reciprocal,
       41 cycles with a four-stage reciprocal.
     - solver latency assertion in every run (45 cycles from sampling, 46 from the start, since r07).
       Placed timing at SS within 5% of the period is not met (-294 ps in r07) and stands in
       ``signoff/pending``.
   * - R11
     - In ``shift`` TCK runs at 5 ns, and the 8 ns test-port budgets fail the live TAP paths by 3 to 6 ns.
     - high
     - Test-port budgets apply in ``func``, ``capture`` and ``bist``. In ``shift``, TMS 0, TRST 1 and the
       TAP state at Run-Test/Idle are set by case analysis.
     - ``signoff run`` timing in ``shift``
   * - R12
     - 9,000 instances and a table in a 40 x 75 um lane slice are 64% at synthesis and 67 to 77% after
       scan and repair, while the east end sits at 12%.
     - medium
     - Region widths come from each unit's placed area at 54%. The output assembler moves into the last
       lane slice, and lane regions are guides.
     - floorplan check in CI (utilization per region), placement density map in the run record
   * - R13
     - Hold buffers on 420 SRAM inputs, scan hold repair at FF for 14,000 flops and the clock tree add
       about 6,600 instances against 2,000 planned, so the outline is sized too small.
     - medium
     - About 7,000 flow-added instances are budgeted. Outline and ``LANES`` are set from the placed and
       repaired design, with room for hold buffers at every line buffer channel.
     - instance count by kind of the trial placement in the run record
   * - S1
     - With the BIST start as a self-inverting toggle, a TRST that clears the toggle in the TCK domain
       produces a change that the core takes as a start. BIST then runs and destroys loaded tables.
     - high
     - The start is a level set in Update-DR and cleared in Capture-DR and by TRST. The core starts on a
       rising edge of the synchronized level only.
     - test=bist_reset
   * - S2
     - An early start of frame in the middle of an output row could leave half an output beat and no
       tlast on the closed frame's last row.
     - high
     - The tuser beat is held until the row being dispatched is complete at full width, the lanes have
       drained and its beats are out.
     - test=stream_errors
   * - S3
     - Beats outside a frame and frames arriving while disabled had no defined outcome.
     - medium
     - Such beats and whole frames are accepted and discarded (DISCARDED). Processing starts at the next
       tuser after ENABLE is set.
     - test=stream_errors
   * - S4
     - A core reset during a BIST result read clears the fail flags while done is still seen as 1, so a
       failing macro reads as good.
     - high
     - Core reset clears done and the controller but not the result registers, which clear at the start
       of a run. Results are captured ANDed with the synchronized done.
     - test=bist_reset
