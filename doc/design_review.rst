Design review
=============

The architecture was reviewed against the requirements before design work began, and the fixed plan was reviewed again. Each row below is a fault shown by a concrete failing case, with the fix now in the Design specification or the Interface specification. DR-1 to DR-11 come from the first review and SR-1 to SR-5 from the second. Lower-case names are runs of the top testbench, and P2, R4, S1 to S5 and T4 are the runs recorded in Runs.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 32 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - serious
     - The last inverse stage sent 512 beats in 512 cycles with no back-pressure. A sink that takes every other beat fills the 32-entry merge FIFO about 64 cycles into each readout, so every trace is lost. Buffering a whole trace would take 32,768 flip-flops.
     - ``lag_ready`` stalls the last inverse stage within the 400-cycle allowance. The least acceptance rate (60%) and the outcome below it are specified.
     - backpressure, slow_sink
   * - DR-2
     - serious
     - With ``u_code`` at the centre of the column, about 350 north-south wires had to pass it on about 290 free Metal2 and Metal4 tracks, and global routing overflows.
     - ``u_code`` moves to the north end of the column with its pins facing south. Only the 67 ``trc_`` wires pass it.
     - P2: ``u_code`` at the north end with 348 of 348 connected pins on its south edge, and global routing with no overflow (2,455 before the ``trc_`` logic was kept north of ``u_code``); 100 nets pass beside it, each with a pin north of it. R4 and T4: routed with no overflow and no router violation, routing check passed
   * - DR-3
     - serious
     - Each side of the sample FIFO saw only its own reset. With both pointers at 5, ``rst_smp_n`` alone left the read side seeing 11 entries in an 8-deep FIFO, and stale words shifted every later segment start.
     - Each side also takes the other side's reset through its own synchronizer. While either is asserted both pointers and their synchronizers are held clear and ``smp_valid`` is ignored.
     - reset_smp, reset_core
   * - DR-4
     - minor
     - Saturation in the last stage is known only at the last beat, but the status went out in the header, so clipped lags were sent under a clean status.
     - Status moves to a trailer beat, which carries ``trc_last``. The header keeps the channel and sequence number.
     - saturate
   * - DR-5
     - minor
     - At a segment start the first new sample could be written to address 0 of the buffer before the first forward stage had read it, replacing x[0] with a sample 1,024 samples later.
     - The sample writer holds a sample until the first stage has read the address it overwrites.
     - RTL assertion that no raw-buffer address is written before the current trace has read it, active in every run
   * - DR-6
     - minor
     - The example outline of 1,250 x 950 um reaches 56% only if a tenth of the cells are flip-flops. With a sixth it is about 61%.
     - The outline is sized from the first scan-inserted netlist, about 1.3 mm², and fixed at RTL freeze. The die follows from it.
     - floorplan check, utilization of the globally placed channel (55.99%)
   * - DR-7
     - minor
     - The limits' ``cells`` was read as the planned size, which would make 1.5 times it the real ceiling.
     - No change. The value is twice the estimate on purpose, and counts are reported against 17,000 and 11,000.
     - none needed
   * - DR-8
     - minor
     - A 20 um plain channel is 47.62 Metal3 pitches, so with the lower copy on track the upper copy's pins are 0.26 um off the top's tracks.
     - The plain channel is 18.90 um, five rows and 45 pitches.
     - top floorplan check (``make das_top-check-floorplan``, not run in CI) on P2: 884 of 884 channel pins on the top's tracks, both plain channels 18.90 um; its negative case, the north copies 1.1 um higher, is rejected
   * - DR-9
     - minor
     - With ``trc_ready`` registered before use, a beat taken at one edge was offered again at the next and taken twice.
     - A two-entry skid buffer at the north pins is the only logic that ``trc_ready`` reaches.
     - toggle_ready
   * - DR-10
     - minor
     - Asynchronous reset assertion can drop a memory's enable or address inside its hold window and write a partial word into ``u_code``, or cut a bus request or the trace stream half way.
     - Registers at memory pins, and ``clk_axi`` registers read by ``clk_core`` logic, take a synchronously asserted reset. The effect of a core reset on the stream and the memories is specified.
     - reset_core, reset_axi, each during a code load and a trace burst
   * - DR-11
     - minor
     - Counters on ``clk_axi`` missed half of the one-cycle core events that start on a ``clk_axi`` edge, and a ``clk_axi`` strobe acted twice in ``clk_core``.
     - Counters and sticky flags live on ``clk_core``. Each ``clk_axi`` strobe into ``clk_core`` is qualified by the bus phase to last one core cycle.
     - registers, events on both bus phases and a clear acting once
   * - SR-1
     - serious
     - Segments start every 512 samples but the code repeats every 1,024, so one fiber position appears at different lags from trace to trace and from channel to channel.
     - The header carries the segment's start index s, and lag l belongs to fiber bin (l + s) mod 1024.
     - reflector
   * - SR-2
     - minor
     - The DR-10 fix still asserted asynchronously at memory pins and between ``clk_axi`` and ``clk_core``, because a reset synchronizer asserts asynchronously.
     - Two flip-flops without asynchronous clear after each synchronizer reset the memory control and data registers, the logic feeding them, and the ``clk_axi`` registers read by ``clk_core`` logic.
     - reset_core, reset_axi; setup and hold of those paths in every mode and corner at the channel (S1, last in S5) and at the top (T4)
   * - SR-3
     - serious
     - A core reset alone cleared the clock divider, cutting a ``clk_axi`` pulse short and stopping the AXI4-Lite clock for as long as the reset lasted.
     - The divider and ``axi_phase`` are cleared only while ``rst_core_n`` and ``rst_axi_n`` are both low, and are released through a ``clk_core`` synchronizer.
     - reset_core with an access right after it, reset_axi, and the four-state reset simulation
   * - SR-4
     - serious
     - With every channel port registered, ``lag_ready`` cannot follow the usual valid and ready rule, and beats in flight are lost or repeated.
     - ``lag_ready`` is a stop request. The merge takes every beat with ``lag_valid`` high and lowers ``lag_ready`` while it still has room for the beats in flight, up to 12 from the channel and those in the port registers.
     - backpressure, toggle_ready, slow_sink, RTL assertion that the merge FIFO never overflows
   * - SR-5
     - minor
     - Scan capture paths between ``clk_axi`` and ``clk_core`` registers were never checked for hold, since the constraints of ``shift`` held ``scan_en`` at 1.
     - The constraints of ``shift`` set ``test_mode`` to 1 and leave ``scan_en`` free, so capture paths are timed at every corner.
     - sign-off timing of ``shift`` at every corner with ``scan_en`` free, at the channel (S1, last in S5) and at the top (T4: hold +0.208, +0.147 and +0.062 ns at the slow, typical and fast corners)

Later work that changes the architecture is reviewed in the same way and added to this table.

Release 1.1
-----------

The sample overflow report of release 1.1 changes the architecture, so it was reviewed in the same way, against the requirements, the released Interface specification and the sample FIFO. Each row below is a fault shown by a concrete failing case, with the fix now in the Interface specification and the patch. ``+test=overflow`` and ``+test=overflow_reset`` are runs of the top testbench of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 32 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - ECO-1
     - serious
     - A drop is sent as a bare toggle that ``clk_core`` samples. With ``clk_core`` stopped the FIFO fills, and the next two samples offered move the toggle from 0 to 1 and back to 0. When ``clk_core`` runs again its synchronizer sees no change, so two samples are lost and ``STATUS[12]`` stays 0. Drops only happen while ``clk_core`` is slow or stopped, which is exactly where a toggle aliases.
     - A two-phase handshake. The request changes only while it equals the acknowledge, which returns to ``clk_smp`` through a synchronizer of its own. A drop while a change is in flight sets a pending flip-flop, and the write side sends one more change once the acknowledge is back.
     - ``+test=overflow``: ``clk_core`` paused across two drops and across three, and a write of 1 to ``STATUS[12]`` just after the first report has arrived, each checking that ``STATUS[12]`` ends set
   * - ECO-2
     - serious
     - The report path is cleared with the FIFO pointers. A drop at a ``clk_smp`` edge changes the request, and ``rst_smp_n`` falls 3 ns later, before the next ``clk_core`` edge. It clears the request, its synchronizer and the edge register, while ``STATUS[12]``, which only ``rst_core_n`` clears, never learns of the drop. In the netlist the asynchronous clears of the edge register and of the synchronizer arrive through different buffers and can set ``STATUS[12]`` with no drop at all.
     - The whole report path is cleared by the core reset alone, the ``clk_smp`` part by ``rst_core_n`` as the write side sees it. While the write side is in reset its pointers are clear, so the FIFO is not full and no drop is counted.
     - ``+test=overflow_reset``: ``rst_smp_n`` asserted in the cycle after a drop, checking that ``STATUS[12]`` is set after the release, once with the request left at 1 and once at 0, because a wrong clear to 0 cannot be seen when the drop itself set 0; ``rst_core_n`` alone and ``rst_axi_n`` alone in mid-traffic
   * - ECO-3
     - minor
     - The bit's W1C strobe is a new ``clk_axi`` flip-flop that the scan plan left out, and the ECO steps mapped no new flip-flop to a scan flip-flop, since the kit's scan replacement cannot run once the power grid is in the database.
     - The ECO stage creates every new flip-flop directly as the kit's scan flip-flop, in place of the plain one that the release's synthesis script maps, and stitches each into a chain of its own clock domain, the clear strobe included.
     - the scan shift check through every chain of the ECO top (50 chains, no mismatch, longest 291)
   * - ECO-4
     - minor
     - The start of the ``[frozen]`` table was given as the routed database, which in the flow is the route stage's output without release 1.0's own ECO rounds. The placement comparison would also fail on the gates that the sweep removes.
     - The start is release 1.0's final top database. Removed gates and flip-flops added to the clock tree are listed as exceptions, each with its reason.
     - the ``frozen`` check of the ECO configuration (T7: 39 removed cells and 10 flip-flops added to the clock tree, each listed)
