Release 1.4 top (H1, H2, T18) on release 1.2's channel (C2, S15)
================================================================

Release 1.4's top is a new layout of release 1.3's RTL with ``eco/sample_reset.patch`` (the sample FIFO's reset mend and ``ID`` 0x4441_5350), built by ``make das_top_r14-final`` (``flow/r14_top.mk``) at four threads on release 1.2's channel, and signed off with the shift-mode constraints that now time the paths between ``clk_smp`` and ``clk_core``.

Channel
-------

C2 rebuilt the channel from an empty build folder on a replaced machine: ``make das_channel-views`` (release 1.0's channel flow, 16 min) and ``make das_channel_spares-views`` (release 1.2's spare stage on it). S15, ``signoff run signoff/das_channel_spares.toml --release`` on C2: SIGNOFF PASS, 31 checks, with release 1.2's figures (S12): setup +0.067 ns and hold +0.047 ns in ``func`` at the slow and fast corners, 23,103 placed cells, 828 spare cells added and 449 nets rerouted against release 1.0's database, ``power_mw`` 19.66, drop 0.067%. S15 used signoff 1.6d, whose power check still weighs a frame bank by the product of its enable duties (the macro figure is 5.37 mW as before), so that 'tool:' row stands.

Shift-mode stage
----------------

The first H1 attempt stopped in the shift-mode stage:

.. code-block:: text

   round 0: 70 endpoints between clk_smp and clk_core below 0.2 ns of shift-mode hold
   round 4: 6 endpoints between clk_smp and clk_core below 0.2 ns of shift-mode hold
   shift-mode hold: 285 delay cells between clk_smp and clk_core, 1 endpoints still below 0.2 ns
   Error: shift_hold_top.tcl, 120 shift-mode hold between clk_smp and clk_core still below 0.2 ns at scan_out[32]

``scan_out[32]`` is the output of a ``clk_smp`` chain, whose external delay refers to ``clk_core``, and an output port has no load pin to put a delay cell ahead of. The port rounds already hold output ports to their own 0.1 ns margin, so the crossing rounds now leave ports to them. H1 then put 277 cells ahead of 69 endpoints (the 64 bits of ``sample_word``, the write pointer's synchronizer and the overflow request's), four or five each, and 4 at output ports.

H1
--

H1 synthesized 20,533 cells (19,634 without buffers and ties, 4,905 flip-flops, 42 clock gates), placed 74 spare groups (1,332 cells), and routed with no overflow and no router violation. Its routed database read -1.107 ns of setup at the slow corner on the extraction scaled to the sign-off corners, and the two ECO rounds ended at +0.104 ns. Both rounds read -0.261 ns of hold at the fast corner on ``scan_in[41]`` to ``access_address[4]_reg/SCD``, with ``clk_axi`` at 2.517 ns of latency: the slow corner's latency up to the divider, which a session with both corners loaded gives the fast one too, and which the signoff command, one corner a session, does not see. The revision query (metal revision 0) and the scan shift check passed on H1's final database, but the spare coverage check failed:

.. code-block:: text

   build/das_top_r14/6_final.odb: 74 groups, 74 complete, 1332 spare cells, 33413 standard cells to cover
   largest distance to the nearest complete group's farthest member: 222.5 um, from the cell at 1491.6 1453.4 to g46
   FAIL 61 cells beyond 200 um of a complete group, at most 222.5 um

The spare stage had reached 168.9 um before legalization. Placement's own legalization moved 380 spare cells by up to 29 um, and every legalization from the tree on moved more, 478 cells by up to 183 um at the final database, so group g46 was spread over 120 um. Release 2.0's top (U4), with its smaller clock tree, moved them by 53 um at most and covers 180.8 um. Its sign-off was stopped after the design checks, and H2 was started with the fix below.

H2
--

H2 holds the spare cells locked in every detailed placement after the placement stage, and aims the spare stage at 155 um (a 45 um margin), since placement's own legalization still moves them. It placed 90 groups (1,620 cells) at 153.8 um before legalization, and after the tree they stood exactly where placement had left them, covering 157.3 um.

The shift-mode stage put 4 delay cells at output ports and 276 ahead of the endpoints between ``clk_smp`` and ``clk_core``. Routing had no overflow and no violation. The routed database read -1.164 ns of setup on the scaled extraction, and the two ECO rounds ended at +0.130 ns, with the same -0.242 ns of hold at the fast corner that a session with both corners loaded reads on ``clk_axi``. The ECO's SPEF held one open net, ``spare_g74_low_0``, which stayed open when routed again at the wider rule that mended U4's (``runs/das_top_r2.rst``). The open-net stage then moves the data and scan inputs of the group's two flip-flops to the group's high tie, whose two reset pins leave room, and routes both nets again: no net of the new extraction is open. A spare flip-flop's clock stays tied low, so the value at its data inputs changes no use of the spare.

The first sign-off on H2, stopped after its bench, failed two checks:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 2 pins over; worst beat_data[25]_reg/Q 309.1 fF (at most 300), fanout14470/X 302.5 fF (at most 300)
   fail output_hold/shift/fast_1p32V_m40C: -0.010883 ns (at least 0), u_fifo.g_word[7].word[27]_reg/Q to scan_out[32]; 1 of 155 endpoints miss

Repair on the scaled extraction found the two nets and changed nothing, and the flow's session with both corners loaded reads ``scan_out[32]`` met. Stage ``6_5_fix`` (``flow/routed_fix_top.tcl``) therefore mends the cells that the sign-off named: ``beat_data[25]_reg`` becomes ``sg13g2_sdfrbpq_2`` and ``fanout14470`` ``sg13g2_buf_2``, and a delay cell goes ahead of ``scan_out[32]``'s output buffer. One cell was added, 38 nets were routed again with no violation, and no net of the new extraction is open. On the final database the spare coverage is 177.4 um (90 groups, 1,620 cells, none beyond 200 um), and the revision query (metal revision 0) and the scan shift check (50 chains) pass.

Sign-off and flat timing
------------------------

An earlier ``--release`` run on H2 after ``6_5_fix`` passed every check but the record bar, since ``runs/signoff.csv`` had no row for ``das_top_r14``. T21, ``signoff run signoff/das_top_r14.toml --record``, then gave SIGNOFF PASS with 30 checks and wrote that row, and T18, the same with ``--release``:

.. code-block:: text

   SIGNOFF PASS das_top_r14: 31 passed; not applicable: frozen, rebuilt, faults

.. list-table:: Release 1.4's top (T18) against release 1.3's (T17)
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - setup, ``func``, slow / fast (ns)
     - +0.143 / not listed
     - +0.130 / +2.684
   * - hold, ``func``, slow / fast (ns)
     - not listed / +0.085
     - +0.204 / +0.065
   * - setup, ``shift``, slow (ns)
     - +12.994
     - +13.070
   * - synthesized cells, placed cells at this level
     - 20,479, release 1.2's cells
     - 20,528, 35,194
   * - spare groups, coverage
     - 71 groups, 221.2 um
     - 90 groups, 177.4 um
   * - ``power_mw`` over the whole workload, static drop
     - 105.59, 0.171%
     - 105.75, 0.115%
   * - mutants, all / control
     - 93.3% / 95.0%
     - 93.3% / 95.0%, survivors 5, 6 and 111

F9, ``make flat-timing-das_top_r14`` on T18's and S15's extractions, passes in both modes at both corners (every path +0.154 / +0.040 ns in ``func``), and gives the shift-mode timing between the two clocks:

.. code-block:: text

   shift slow: clk_smp to clk_core hold 0.615 ns at scan_out[33]
   shift slow: clk_core to clk_smp hold 2.091 ns at u_fifo.u_sync_read_pointer.stage[1]_reg/D
   shift fast: clk_smp to clk_core hold 0.136 ns at scan_out[33]
   shift fast: clk_core to clk_smp hold 0.837 ns at u_fifo.u_sync_read_pointer.stage[1]_reg/D

The stricter antenna deck reads four gates over 200 on H2's layout (209.1, 207.5 and 201.9 near ``u_code``'s inputs, 200.5 in the top's logic), all below 220, a 'tool:' row in ``signoff/pending``. ``make handoff`` built release 1.4's views from H2, S15 and T18 (41 files in the manifest).
