Top, routed and through the signoff command
===========================================

The top was built from synthesis to GDS by the flow of commit e4d14c8 (run R1) with the channel views of the channel's second sign-off, then judged whole by the signoff command (run T1). The channel was judged whole again on the same layout (run S4, SIGNOFF PASS, 29 checks).

Routing
-------

At 6 rows the skid buffer's region held the beat on its two horizontal layers, the clock tree below the skid buffer's gate was legalized south of ``u_code``, and global routing detoured it. The ``trc_`` registers then missed hold by up to 0.87 ns, and hold repair stopped in global routing (GRT-0232). With 16 rows, and every cell whose loads lie in the region kept in it, the top routed with no violation:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - detailed routing, 8 threads
     - 0 violations, 0 antenna nets, 58 min
   * - setup after routing, flow's session
     - -0.637 ns (``u_skid.spill_valid_reg`` to ``beat_data[37]_reg``)
   * - after the ECO stage (3 cells resized, 2 hold buffers)
     - setup +0.154 ns, hold +0.026 ns fast and +0.076 ns slow
   * - shift-mode hold at the bus outputs
     - 11 delay cells, all ports above 0.1 ns

Sign-off of the top
-------------------

T1 ended in SIGNOFF FAIL with 23 checks passed, among them lvs, ir, power (106.3 mW), gatesim, equiv, rtl, mutants, coverage and levels. The misses stand in ``signoff/pending``:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.2708 ns, u_skid.spill_valid_reg/Q to beat_data[37]_reg/D; 4 of 10366 endpoints miss
   fail port_skew/func/slow_1p08V_125C/clk_core: 1.4755 ns (at most 0.5), trc_data[19]_reg/CLK at 4.489, mean 3.013
   fail capacitance/func/slow_1p08V_125C: worst beat_data[35]_reg/Q 309 fF (at most 300)
   fail qualified/u_fifo.g_word*: scan_out[32] takes u_fifo.g_word[*].word[*]_reg with no select ...
   fail rules/Min_Area/Metal2: 8123 in routing/violations.txt
   fail rule/M2.d: 24375 of 'Min. Metal2 area (um2) = 0.144'

The setup miss is the flow's ECO margin, which was met on the nominal extraction only, while the signoff command's slow corner carries 1.12 times the capacitance. The port skew comes from the skid buffer's gated tree, which the tree builder does not balance against the register tree. The minimum-area violations were found in the database that the ECO stage wrote, after an incremental global route and a detailed route that reported no violation. The route stage's own database was not judged by the signoff command, so whether the ECO caused them is not known. The structure misses (constant AXI responses and unread byte-offset address bits) are now listed in the configuration and passed a structure-only run.

Flat timing (F1)
----------------

Flat timing read the top netlist and nominal parasitics of R1 and the channel of S4, all four instances, both modes and both corners, and passed: the worst port-group setup slack was 1.94 ns (``scan_``) and the worst hold 0.113 ns (``lag_``, fast corner). The figures are in the channel port budgets document, section Record.
