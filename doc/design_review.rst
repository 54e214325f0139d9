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
     - The whole report path is cleared by the core reset alone, the ``clk_smp`` part by ``rst_core_n`` as the write side sees it. While the write side is in reset its pointers are clear, so the FIFO is not full, and from release 1.4 a drop counts only while the sample reset's synchronizer is high (R14-2).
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

Release 1.2
-----------

Release 1.2 adds spare cell groups at both levels and a metal-programmable revision field in ``ID`` (Design specification, section Release 1.2). It was reviewed in the same way, against the requirements, the released project and the notes of the signoff command. Each row below is a fault shown by a concrete failing case, with the fix now in the plan, the patch or the flow.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 32 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - SP-1
     - serious
     - ``ID`` goes from 0x4441_5301 to 0x4441_5330, so bits 3 to 1 are 0 in both releases. Synthesis folds a parameter (flattening, ABC, the tie mapping), and the ECO stage's cone comparison takes a tie-driven net as a constant, so those bits compare equal, are not copied and keep release 1.0's folded logic with no tie net at all. Bit 0 gets a tie but none of the other value. A later metal-only release could then change bit 0 only.
     - ``das_revision`` instantiates both tie cells of every bit of ``ID[3:0]``, kept in synthesis and set dont_touch in the layout, and drives the bit from the one that its parameter selects. The ECO stage takes ``s_axi_rdata[3:0]_reg`` and the eight ties as changed points and copied cells whatever the proof says.
     - the revision query on the release 1.2 top (each bit's tie net, the other tie beside it, the path to ``s_axi_rdata[k]_reg``); ``+test=registers`` reading 0x4441_5330; ``equiv`` in T11 and T13
   * - SP-2
     - serious
     - The project's scan shift check fails on any scan flip-flop outside a chain. Two spare ``sg13g2_sdfrbpq_1`` a group give about 70 in each channel copy and about 80 in the column, so the check fails on the release 1.2 top.
     - The check counts cells named ``spare_`` apart, requires each spare flip-flop's clock pin to be tied, and still fails on any other flip-flop outside a chain.
     - the scan shift check on both release 1.2 levels, and its failure on a netlist with one ordinary flip-flop outside a chain (``make scan-check-unchained-bad`` in CI)
   * - SP-3
     - serious
     - The 16 rows north of ``u_code`` (the skid buffer and the ``trc_`` registers) are at least 231 um in y from any row south of it and about 400 um in x from the rows beside it. The detailed placer keeps cells that are not members out of that region's placement group, so a group meant for it is legalized south of ``u_code``, and about 200 cells have no group within 200 um.
     - Groups in that region join its placement group before legalization.
     - the spare coverage figure at both levels (largest distance from a standard cell to a complete group, at most 200 um)
   * - SP-4
     - serious
     - The release 1.2 channel signs off as ``das_channel_spares``, while the top's ``[[macro]]`` is named ``das_channel``, whose run under that name is release 1.0's on release 1.0's GDS. The top's ``levels`` check would judge the wrong run.
     - The release 1.2 top's channel ``[[macro]]`` names the release 1.2 channel's views and its sign-off report.
     - ``levels`` in the release 1.2 top's sign-off (T11, T13)
   * - SP-5
     - serious
     - Spares set dont_touch before their supply pins are joined. The flow joins supplies by ``global_connect`` after legalization and fill, and dont_touch keeps ``global_connect`` off a cell, so every spare's VDD and VSS stay open and ``grid`` and ``lvs`` fail at both levels.
     - ``global_connect`` on every group before dont_touch, and the spare stage fails on any spare with an open supply pin.
     - ``grid`` and ``lvs`` at both levels (S11, T11, S12, T13)
   * - SP-6
     - minor
     - The ECO stage of release 1.1 applied every file under ``eco/``, so a release 1.2 patch would change release 1.1's rebuild. Its old netlist is release 1.0's, so a release 1.2 comparison against it would see the ten overflow flip-flops as new again.
     - Each release applies its own list of patches. The release 1.2 comparison uses release 1.1's synthesized netlist.
     - release 1.1's ECO database byte for byte equal to E1's in the release run
   * - SP-7
     - minor
     - The plan said that only the tie nets are new routing. The router also takes up neighbours and clock trunks, as release 1.1 rerouted 414 nets for 252 of its own.
     - The target for nets rerouted allows for that margin.
     - the ``frozen`` check's figures against the goals (S11, T11, T13)

The review also checked, and found sound, both ``[frozen]`` starts, the channel abstract (occupied layers are bloated whole, so tie wires change no obstruction), cells moved 0 with the release's antenna step, the 7 x 5 grid of the channel (at most 184 um), the area (the channel goes from 56.0% to about 56.7% of its fixed core), and that every tied pin of a spare flip-flop can be reconnected in metal.

Release 1.3
-----------

Release 1.3 fixes the code server's handling of a code-window request that falls before its acknowledge and sets the metal revision to 1, by changing metal and vias only on release 1.2's final top database (Design specification, section Release 1.3). It was reviewed in the same way, against the requirements, the released project and the notes of the signoff command. Each row below is a fault shown by a concrete failing case, with the fix now in the plan, the specification or the patch. T14 and T15 are the sign-off runs of ``das_top_metal``, and E5 is its metal-only stage.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 32 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - MO-1
     - serious
     - The plan had the bench check that ``window_request`` stays low for three core cycles after it falls without an acknowledge. The net meets no port, the signoff command's bench may not reach inside the design, and gate simulation runs the bench on flat netlists, so the bench fails to build and gate simulation of the release 1.3 top fails. The plan's reason, the reset synchronizer and its two further flip-flops, does not hold in test mode, where both are bypassed.
     - An assertion in ``das_code_server`` beside its checks of ``code_valid``, guarded as they are. The Interface specification gives the reason in each mode, with four core edges from the pin's release to a new request in test mode.
     - the assertion in every RTL run of the ``das_top_metal`` bench, and gate simulation on the release 1.3 netlists (T15, T17)
   * - MO-2
     - serious
     - ``window_request`` runs from the register file to the code server, up to a millimetre up the column. If its wire uses Via4 or Metal5, routing it again removes those shapes and ``frozen`` fails on the held layers. If not, a new millimetre of wire crosses the branches of the channels' reset and scan enable trees, which lost 30 to 55 ps to coupling in release 1.2, and no cell can be sized to win it back (goal +0.133 ns against +0.143 ns).
     - Each joined net's layers and length are listed before the run. A net that uses Via4 or Metal5, or passes those trees, keeps its wire, and the new gate joins it by a branch from its nearest Metal1 to Metal4 point near the code server.
     - ``frozen`` with ``layers`` and the slack goals (T15, T17); the list of joined nets in the stage's run record (E5, E6)
   * - MO-3
     - minor
     - The plan said that an access is not carried out if it has not yet taken a free cycle. The AND does not do that: ``window_access`` comes from the registered ``window_loaded``, so an access still runs in the core cycle in which its request falls, and its write lands.
     - The specification says that no access starts after a core edge at which its request is low, and that one started in the core cycle of the fall may still change the memory, without an acknowledge.
     - the step of ``reset_axi`` that accepts either word where the bench cannot tell which outcome applies
   * - MO-4
     - minor
     - The plan added a bench run, but the bench already has the twelve runs that the signoff command allows, so a thirteenth fails the bench check.
     - A step of ``reset_axi`` in place of a new run.
     - the bench check of ``das_top_metal`` (twelve runs)
   * - MO-5
     - minor
     - The metal-only procedure planned at release 1.2 destroys each touched net's wire and routes incrementally on the database, where the router also takes up neighbours and clock trunks, and it reads the ``[frozen]`` ``layers`` as the layers that may change. Both contradict the goal of no neighbour rerouted and the signoff command's meaning of ``layers``, the layers that stay unchanged.
     - The procedure of release 1.3 replaces it. Only the changed nets are routed, with every other wire held, and ``layers`` names the six layers that stay unchanged.
     - the ``frozen`` figures against the goals (T15, T17)
   * - MO-6
     - minor
     - The spare gates and the revision ties are dont_touch in release 1.2's database, which stops a reconnection of their pins, and a database rebuilt from DEF loses the flag on every spare.
     - dont_touch is cleared on the cells used only and set again after the change. Every other spare keeps it in the final database.
     - a query of the final database in the stage's run record (E5, E6)
   * - MO-7
     - minor
     - The slack baseline (+0.143 and +13.004 ns, T12) comes from a stage run in a copy of an earlier build. No run from an empty build folder at the release 1.2 commit had been made, so the start and its figures may differ.
     - The start is release 1.2 as rebuilt from an empty build folder at its commit (R6), and the goals rest on that rebuild's figures.
     - the run record of E6, which names R6 as the start

With the fix, a write that the code server holds over ``rst_axi_n`` is abandoned. Mutant 92 of the second draw (the condition that loads ``window_data_held`` stuck at 1) was caught only by ``reset_axi``, through such a write, so it needs a test of its own on release 1.3's bench or a stated reason why it cannot change an output.

The review also checked, and found sound, that the AND leaves every normal access unchanged on both ``clk_axi`` phases, with channel requests in the same cycle and back to back; ``rst_core_n`` alone and both resets together; no new unknown value at reset; the scan chains untouched; plain D logic on both flip-flops after synthesis; that one group's two ``nand2`` and two ``inv`` cover both ANDs and that the revision bit needs only its ``tiehi`` 5.22 um away; that six held layers leave seven masks; that a jumper mends any antenna on a net wholly on Metal1 to Metal4; that a new load on ``window_request`` gets one core period; and the order of the four releases in ``make signoff``. Two points were left to the design: how ``window_request`` is routed, which the list of joined nets answers, and whether a complete group lies within 200 um of the code server south of ``u_code``. The column's coverage is 221.2 um at worst, and a group north of ``u_code`` cannot be joined below Metal5 across it. The choice of group is given in the Design specification, section Release 1.3.

Release 1.4
-----------

Three faults of release 1.3 were found after its release, each by a case worked cycle by cycle through the netlist's structure. Neither reset case shows in zero-delay simulation, and the sign-off command's crossing check does not judge reset domains. Release 1.4 mends them in a new layout of the top (Design specification, section Resets).

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 32 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R14-1
     - serious
     - Samples arrive at 5 MS/s and the read side pops a word, so ``sample_valid`` is 1 for one core cycle. ``rst_smp_n`` falls alone shortly before the ``clk_core`` edge that ends it. The read side's copy of the sample reset clears ``sample_valid``, ``read_binary`` and ``read_gray`` at once, and some of the about 270 flip-flops behind ``sample_valid`` (the sample index, the NCO phases and sample registers, ``cosine_valid``), which the sample reset does not clear, take the sample inside their setup window while others do not. From then on the sample index no longer counts the samples delivered, every later segment start, header start index and ``SAMPLE_INDEX`` is off, and a fiber's derotation takes a phase step, with no flag, until ``rst_core_n``.
     - The read side is reset by a copy of the sample reset asserted on a ``clk_core`` edge (``das_reset_hold`` after the read side's synchronizer), so the registers behind ``sample_valid`` see it change only at an edge. A word already taken from the FIFO, and at most one more, are still delivered after the assertion.
     - ``make sample-reset-check``, with ``make sample-reset-check-bad`` on release 1.3's FIFO, both in CI
   * - R14-2
     - serious
     - Both pointers stand at 8 (Gray 1100), the FIFO is empty and ``smp_valid`` is 1 for the next ``clk_smp`` edge, just before which ``rst_smp_n`` falls. The write pointer and the read pointer's synchronizer are cleared through different buffers. While ``write_gray`` reads 0000 and ``read_gray_smp`` still 1100, ``full`` is 1, so ``drop`` is 1 at the edge. ``overflow_request`` changes, and ``STATUS[12]`` and ``irq`` report a drop that never happened.
     - A drop counts only while the write side's sample reset synchronizer is high. Both pointer clears follow its fall, so the count is off before either pointer changes.
     - ``make sample-reset-check`` (the later clear of the read pointer's synchronizer emulated in simulation), with ``make sample-reset-check-bad``
   * - R14-3
     - serious
     - In shift and capture ``clk_core`` and ``clk_smp`` both come from the tester at 25 MHz, pulsed from one tester edge, and every register is a scan flip-flop. The shift-mode constraints copied the functional false paths for hold between the two clocks, whose reason holds only for asynchronous clocks. The ``clk_core`` tree carries the channels' insertion delay and the ``clk_smp`` tree does not, so ``u_fifo.sample_word`` can take a new ``u_fifo.g_word[*].word`` through the read multiplexer, and the pointer synchronizers a new pointer, at the same capture edge. No sign-off figure covered these hold paths.
     - The shift-mode constraints time the paths between the two clocks as on one clock, with no exception, and the top flow's shift-mode stage puts delay cells ahead of every such endpoint below 0.2 ns of hold.
     - shift-mode timing of release 1.4's top in its sign-off (T18) and flat timing (F9): hold from ``clk_smp`` to ``clk_core`` +0.615 ns at the slow corner and +0.136 ns at the fast, and from ``clk_core`` to ``clk_smp`` +2.091 and +0.837 ns

Release 1.5
-----------

Two places of release 1.4 kept the cause that R14-1 mended in the sample FIFO, each found by a case worked cycle by cycle and then shown in a four-state event-driven simulation of release 1.4's RTL. Release 1.5 mends both in a new layout of the top (Design specification, sections Resets and Release 1.5).

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 32 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R15-1
     - serious
     - The slave has taken a write of ``SCALE`` of channel 0 and holds ``u_axi.access`` high, and ``u_regs`` takes the write at the next ``clk_axi`` edge. ``rst_axi_n`` falls alone 1.5 ns before that edge. The slave's synchronizer clears ``access`` at once, while ``u_regs`` runs on the copy that falls two ``clk_core`` edges later, so the write enables of the register's twenty bits fall inside their setup window, and ``SCALE``, ``FREQ`` or ``CONTROL`` can hold a value that was never written until the copy clears them. A channel whose segment starts in those cycles keeps that schedule for its trace, and an NCO that steps then steps by the mixed ``FREQ``.
     - The slave takes the same copy as the register file, so its access strobe changes only at ``clk_axi`` edges. Its ready and valid outputs and ``s_axi_rdata`` are masked by the synchronizer, so they are 0 from the assertion as before. The write is made whole or not at all, and the registers then take their reset values.
     - ``make bus-reset-check``, with ``make bus-reset-check-bad`` on release 1.4's RTL, both in CI
   * - R15-2
     - serious
     - The slave waits for a read of ``SAMPLE_INDEX`` and loads ``s_axi_rdata`` at the next ``clk_axi`` edge. ``rst_core_n`` falls alone 1.5 ns before that edge. ``u_rst_core`` clears the sample index at once, and ``STATUS``, ``TRACES`` and ``DROPS`` with it, while the slave runs on the bus reset, so the read returns a mix of the old value and 0 that the register never held. Clearing the counters on an edge alone would not serve, since the trace merge, the skid buffer and the FIFO's read side that feed them would still change between edges.
     - Every ``clk_core`` register of the top takes the core reset's synchronously asserted copy, as the channels already did inside, so the whole core domain is cleared at one edge. ``trc_valid`` and ``trc_last`` are masked by the synchronizer and still fall at once.
     - ``make bus-reset-check``, with ``make bus-reset-check-bad``

Release 2.0
-----------

Release 2.0 recovers power in a new implementation of both levels from RTL, with every output bit unchanged: two radix-2 stages a pass in the channel where the sample writer allows it, clock gates on the top's sample-rate logic, and rebuilt clock trees (Design specification, section Release 2.0). Its plan was reviewed in the same way, against the requirements, the groundwork's measurements and the released project. Each row below is a fault shown by a concrete failing case, with the fix now in the plan. The last column says whether the test or run that covers the row has been made yet.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 32 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R2-1
     - serious
     - A fused first forward pass reads older-buffer row r at about cycle 4r. The bench's burst stream sends eight samples on consecutive ``clk_smp`` edges, 2.9 core cycles apart, and ``das_sample_writer`` holds one sample, so a sample arrives while the one before it still waits for its row. In ``reset_axi`` about 40 samples are waiting by sample 136. The schedule model had checked only the nominal spacing of 23 cycles.
     - The first forward stage stays a pass of its own, in release 1.3's order with release 1.3's write slots. Forward stages 1 and 2 to 7 and 8 are fused, and stage 9 runs alone. The schedule model runs the bench's sample streams before the RTL changes.
     - Covered: ``make two-stage-model`` with the streams of ``workload``, ``reset_smp`` and ``reset_axi`` (38 traces pass, each with the RTL's start of forward stage 1 and last lag beat), and ``make two-stage-model-fused-first-bad``, which sees a fused first pass overrun the entry in the burst stream, both in CI. The locked bench's twelve runs, ``reset_smp`` and ``reset_axi`` among them, pass on the release 2.0 RTL of commit cb59897 in the design and bench checks of ``das_top_r2`` and ``das_channel_r2``, and again with the RTL's assertions on in ``make sample-streams``.
   * - R2-2
     - serious
     - Clocking the top's registers at their own latency, about 1 ns ahead of the channel-port registers, breaks one-cycle paths between them. The flat design's worst setup endpoint, the merge's entry gate enabled from ``in_lag_valid`` (+0.197 ns, F3), goes to about -0.8 ns. The ``cfg_`` registers loaded every cycle from ``SCALE`` and ``CONTROL`` (84 bits), the NCO outputs into the sample registers (72 bits) and the merge into ``lag_ready`` miss hold by about the offset.
     - Every top register stays matched to the channels as in release 1.3. The matching delay is built once, on the trunk of the top's own subtree after the branch to the channel pins, instead of in each leaf branch.
     - Covered: flat timing of the four instances of release 2.0's top in both modes at the slow and fast corners passes (F10, on T20 and S16), with the skew at the port registers in its report, and the top signs off (T20). The clock tree's count is 492 free-running buffers in U2 against 693; its power was not split out.
   * - R2-3
     - serious
     - The like-for-like measure replaced each memory's part by its Liberty energy but left ``u_code`` at the power check's 0.254 mW, while its 4 × 512 reads of 68.9 pJ a trace period cost 1.38 mW. The top's own baseline is then 29.3 mW and the design's 173.7 mW, and the clock tree is 56% of the top's own 28.2 mW in steady operation, not 59%.
     - The baselines are restated (channel 36.1 mW, top 29.3 mW, design 173.7 mW) and the targets set from them: channel at most 30.0 mW, top at most 22.0 mW, design at most 142 mW.
     - Covered: ``runs/power_compare_r20.rst`` (W8 to W11, T20): channel 27.03 mW, top's own 18.32 mW, whole design 126.45 mW like for like, each within its target; release 1.3's figures stand from L1.
   * - R2-4
     - minor
     - The NCO's coefficient and product registers load in two consecutive cycles a sample, cosine then sine. A gate opened by the pop strobe alone never loads the sine coefficient or product, so every derotated sample changes.
     - Each register stage is gated by its own valid.
     - Covered: the locked bench's twelve runs pass on the gated top's RTL and netlists (T20), and the port comparison with release 1.3 (V1) and with release 1.4 (CI) finds every port equal but for the expected differences.
   * - R2-5
     - minor
     - A ``make signoff`` that built only release 2.0 would no longer rebuild the ECO levels of releases 1.1 to 1.3, on which the requirements and the earlier releases rely.
     - ``make signoff`` keeps rebuilding every release that the project still builds on, and a separate target builds release 2.0 alone. Since release 1.4 lays the top out anew, the top ECOs of releases 1.1 to 1.3 are no longer among them, and ``make signoff`` at commit 20b9ebb rebuilds releases 1.0 to 1.3.
     - Not yet: the release record of 2.0, made from an empty build folder.

The review also noted that ``reset_axi`` provokes overlapping multiply windows on release 1.3's timing, with one cycle of delay for each sample written in the first stage, which the locked bench cannot change. The plan therefore keeps every phase of a trace at release 1.3's cycle. The review checked, and found sound, 7.05 mW for two fused stages with 0.46 mW of held words, the groundwork's schedule model at 11,309 cycles with at most two held words and a five-cycle feedback, the channel baseline of 36.11 mW, the power check's whole-run reading of a bank at the lower enable duty, the gating bound of 3.71 mW, the trace period with its overhead, the code requests and ``lag_ready`` with the last stage alone, scan chains under 300 flip-flops with the new ones, and the value of ``ID``.

The schedule that the RTL carries out differs from the reviewed plan in one point. A fused pass fills exactly the 1,024 cycles of the two stages it replaces, with group 0 through the banks, so the sequencer has no spare cycles to wait out and a bank makes 6,160 reads and writes a trace instead of 6,144.
