Release 1.5 top (J1, T23 to T33, F11, R8) on release 1.2's channel (S15)
========================================================================

Release 1.5's top is a new layout of release 1.4's RTL with ``eco/bus_reset.patch`` (every ``clk_core`` register of the top, the slave and the register file cleared on a clock edge, the reset table's outputs masked by the synchronizers, and ``ID`` 0x4441_5360), built by ``make das_top_r15-final`` (``flow/r15_top.mk``) at four threads on release 1.2's channel, whose views, layout and sign-off (S15) are those of release 1.4.

J1
--

Synthesis gives 20,616 cells (19,717 without buffers and ties, 4,905 flip-flops, 42 clock gates), the same flip-flops as release 1.4. The spare stage placed 90 groups (1,620 cells) at 153.8 um before legalization. At the tree stage the skid buffer's gated registers came 0.213 ns after the others, so the gated-branch step hung both skid gates on ``delaynet_7_clk_core`` (0.067 ns early by its estimate). The shift-mode stage put 4 delay cells at output ports and 281 ahead of the endpoints between ``clk_smp`` and ``clk_core``. Global routing had no overflow, and detailed routing ended with no violation (3,262 s). On the extraction scaled to the sign-off corners the routed database read -1.065 ns of setup, the first ECO round ended at -0.776 ns (the skid buffer's ``spill_valid`` into the merge FIFO's count) and the second at +0.082 ns. The flow's session, with both corners loaded, reads -0.467 ns of hold at the fast corner on ``clk_axi`` registers, the slow corner's latency up to the divider that the signoff command, one corner a session, does not see. The open-net stage found ``spare_g74_low_0`` open, as in H2, and moved the data and scan inputs of that group's flip-flops to its high tie.

T23, ``signoff run signoff/das_top_r15.toml --record`` on J1 before stage ``6_5_fix``, failed three checks and passed the other 27:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst beat_data[27]_reg/Q 304.3 fF (at most 300)
   fail output_hold/shift/fast_1p32V_m40C: -0.09154 ns (at least 0), u_fifo.g_word[5].word[30]_reg/Q to scan_out[32]; 1 of 155 endpoints miss, by 0.09154 ns in all
   fail port_skew/func/slow_1p08V_125C/clk_core: 1.0374 ns (at most 0.5), trace_valid_reg/CLK at 4.184, mean 3.146; 66 of 96 port registers over
   SIGNOFF FAIL das_top_r15 (not signed off): 27 passed; failed: slack, clocks, electrical

A timing session on T23's slow extraction traced the late branch. The output gate ``u_skid.u_gate_output.u_cell`` stands 238 um north of the root of its gated tree and drives that wire itself, 0.20 pF at a slew of 1.26 ns, so the gate alone took 0.92 ns (0.19 ns in release 1.4's layout, where the root stood beside the gate). The gates' trunk buffer also hangs three delay stages below the leaf net beside it.

Stage ``6_5_fix`` (``flow/routed_fix_top.tcl`` with ``flow/das_top_r15_fix.tcl``) mends the three on the routed database, as release 1.4's stage did for T18's misses:

* ``beat_data[27]_reg`` becomes ``sg13g2_sdfrbpq_2``,
* a delay cell goes ahead of ``scan_out[32]``'s output buffer,
* the trunk buffer ``clkbuf_gates_trunk16996`` takes ``clknet_leaf_8_clk_core`` instead of ``delaynet_7_clk_core``, and ``delaybuf_7_clk_core``, left without a load, goes,
* a ``sg13g2_buf_16`` beside the output gate drives its wire to the gated tree.

T24, ``signoff run signoff/das_top_r15.toml --record`` on the first version of that stage (the first three items), then read the skid buffer's output registers at the mean but one register behind the spill gate, which the retap had moved as well, early:

.. code-block:: text

   fail port_skew/func/slow_1p08V_125C/clk_core: 0.76723 ns (at most 0.5), u_skid.spill_data[44]_reg/CLK at 2.353, mean 3.12; 1 of 96 port registers over

The stage therefore also puts a delay cell (``sg13g2_dlygate4sd3_1``) ahead of the spill gate's clock pin. Legalization lets a new cell join the placement group of its loads, which took the first gate buffer 253 um away, so each new clock cell joins its gate's group and is placed beside it (4.7 and 4.3 um).

T26, ``--record`` on that second version, passed every clock check and read one endpoint 1 ps short:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.001279 ns (at least 0), u_skid.spill_valid_reg/Q to u_merge.count[4]_reg/D; 1 of 10444 endpoints miss, by 0.001279 ns in all

It is the path that the first ECO round could not close, the skid buffer's ready through a chain of weak fan-out buffers across the column, which the second round had left at +0.082 ns on the scaled extraction and the stage's legalization and rerouting of 179 nets moved. The stage's third version also sizes up its two weakest buffers, ``fanout14485`` (0.71 ns into 90 fF) and ``fanout13389`` (0.61 ns into 92 fF). T24 ran to its end (29 passed, clocks failed), and T26 was stopped after its timing checks, once the stage had to run again. The level's rows of ``runs/signoff.csv`` are T28's, the last ``--record`` run that ran to its end.

T28, ``--record`` on the third version, passed every check but one, with the clocks, timing, drc, lvs, power and mutants all passing:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst beat_data[28]_reg/Q 300.9 fF (at most 300)

On that stage's extraction ``beat_data[28]`` reads 286 fF of wire, the next of the merge FIFO's output nets 250 fF. The stage's fourth version also sizes up ``beat_data[28]_reg``. It adds two cells (a delay cell, a clock buffer, a delay cell, less the removed delay buffer), reroutes 192 nets with no violation and no antenna net, and no net of its extraction is open. On that version's database the scan shift check, the spare coverage and the revision query passed.

T30, ``--record`` on the fourth version, and T31, ``--release`` on it, both read one endpoint short of setup, and both were stopped after their timing checks:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.042921 ns (at least 0), u_skid.spill_valid_reg/Q to trace_last_reg/D; 1 of 10444 endpoints miss, by 0.04292 ns in all

Every other check that T30 reached passed (lock, design, size, structure, placement, equivalence, antenna, grid, crossings, parasitics, electrical, corners, bench, clocks, exceptions, constrained, sdc, macros, routing, coverage, power, lvs, ir). ``trace_last_reg`` sits behind the output gate, whose branch the retap had brought from 1.04 ns late to about 0.2 ns ahead of the mean arrival, so every path into the skid buffer's output registers lost about 1.2 ns of setup. A timing session on the stage's extraction put the output registers about 0.25 ns after the mean with the gate buffer alone (an estimate), and T23 had shown the spill gate within the limit without the retap.

The fifth and last version of the stage (``flow/das_top_r15_fix.tcl``) is therefore the gate buffer, the sizings of ``beat_data[27]_reg``, ``beat_data[28]_reg``, ``fanout14485`` and ``fanout13389`` and the delay cell ahead of ``scan_out[32]``, without the retap and without the delay cell ahead of the spill gate; ``delaybuf_7_clk_core`` stays. It adds two cells (the delay cell and the clock buffer, 4.7 um from its gate), reroutes 184 nets with no violation and no antenna net, and no net of its extraction is open. On the stage's extraction with the capacitance times 1.12 (a timing session, not sign-off), ``trace_last_reg``'s clock arrives at 3.65 ns and the path from ``u_skid.spill_valid_reg`` has +0.55 ns.

Sign-off and flat timing
------------------------

T32, ``signoff run signoff/das_top_r15.toml --record`` on the final database, gave SIGNOFF PASS with 30 checks and wrote the level's rows of ``runs/signoff.csv``. T33, ``signoff run signoff/das_top_r15.toml --release``, gave SIGNOFF PASS with 31 checks, the record check among them (16 of 16 items). Both read the same figures:

.. code-block:: text

   pass setup/func/slow_1p08V_125C 0.14946 ns (at least 0), u_fifo.read_binary[0]_reg/Q to g_nco[3].u_nco.in_data[15]_reg/D
   pass hold/func/fast_1p32V_m40C 0.052887 ns (at least 0), u_ch0/lag_data[15] to u_merge.in_lag_data[15]_reg/D
   pass output_hold/shift/fast_1p32V_m40C 0.05409 ns (at least 0), u_fifo.g_word[1].word[63]_reg/Q to scan_out[33]
   pass port_skew/func/slow_1p08V_125C/clk_core 0.35552 ns (at most 0.5), trace_valid_reg/CLK at 3.493, mean 3.137; 0 of 96 port registers over
   pass capacitance/func/slow_1p08V_125C 0 pins over; worst beat_data[37]_reg/Q 270.4 fF (at most 300)
   pass total 105.6 mW on the run test=workload, mode func, corner typ_1p20V_25C
   pass drop/VDD 0.20275 % (at most 1), 2.43 mV at routed_clock_u_skid_u_gate_output_u_cell19293 (1790.16, 1867.83)
   pass all 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
   pass control 95 % (at least 70), 19 of 20 caught (3 others proved equivalent)
   SIGNOFF PASS das_top_r15: 31 passed; not applicable: frozen, rebuilt, faults

The mutant survivors are 5, 6 and 111, as in releases 1.3 and 1.4. The antenna check passes with its note that the inputs of ``das_channel`` are not checked, for want of ANTENNAGATEAREA in the channel's LEF.

F11, ``make flat-timing-das_top_r15`` on T33's and S15's extractions (four sessions in 196 s), passes in both modes at both corners: every path +0.149 ns of setup at the slow corner and +0.040 ns of hold at the fast corner in ``func`` (at ``u_ch3/u_bank0.u_macro/B_DIN[4]``), +14.946 and +0.040 ns in ``shift``. A run of the same target on T32's extraction gave the same figures. Between the two clocks in shift:

.. code-block:: text

   shift slow: clk_smp to clk_core hold 0.540 ns at scan_out[33]
   shift slow: clk_core to clk_smp hold 2.209 ns at u_fifo.u_sync_read_pointer.stage[0]_reg/D
   shift fast: clk_smp to clk_core hold 0.090 ns at scan_out[33]
   shift fast: clk_core to clk_smp hold 0.892 ns at u_fifo.u_sync_read_pointer.stage[0]_reg/D

On the final database the scan shift check (50 chains, 11,337 flip-flops), the spare coverage (164.3 um, 90 groups, none beyond 200 um), the revision query (metal revision 0) and the four-state reset check of the RTL pass. ``make das_top_r15-views`` wrote the top's abstract and its three timing views, one corner a session, and ``make handoff`` built release 1.5's views from J1, S15, T33 and F11 (41 files in the manifest).

A9, ``make antenna-strict-das_top_r15`` on the final GDS, reads seven gate shapes over 200 on the stricter antenna deck, the same seven as before the stage on the routed database, all below 220: two at 201.1 (Ant.b_Metal3), three at 200.5 (Ant.b_Metal2) and two at 200.4 (Ant.b_Metal4), a 'tool:' row in ``signoff/pending``.

Release record
--------------

R8, ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of commit 5876401 with an empty build folder, took 2 h 16 min on 15 cores (the channel to its views 17 minutes, the top to GDS 1 h 40 min while the channel's sign-off ran, the top's sign-off 16 minutes with the own checks beside it, then flat timing and the hand-off views) and ended in:

.. code-block:: text

   SIGNOFF PASS das_channel_spares: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS das_top_r15: 30 passed; not applicable: lock, frozen, rebuilt, faults
   make signoff: every level SIGNOFF PASS, own checks passed, open as listed in signoff/pending: antenna-strict-das_top_r15

The lock check had nothing to compare in the clone's folder, so it is N/A there; it passes in the working tree (S15, T33). Every figure of both levels equals the record, and the record check passes. The final databases, DEFs and netlists of ``das_channel``, ``das_channel_spares`` and ``das_top_r15`` are byte for byte those of C2 and J1 (the GDS files differ in their dates), and ``make handoff-compare`` reads R8's hand-off views against this tree's as 33 files identical and 8 differing only in time stamps.
