Release 2.0 channel from RTL (G1 to G3)
=======================================

``das_channel_r2`` is built from ``r2/rtl`` by release 1.0's stage scripts with settings of its own (``flow/das_channel_r2_settings.tcl``, ``flow/r2.mk``), at four threads, in release 1.2's outline, floorplan, pins and constraints. Three additions differ from release 1.0's flow. The spare groups of release 1.2 (same kinds and counts) are placed on the globally placed cells right after the scan chains are stitched, inputs tied and gates and ties dont_touch, and legalized with the rest (``flow/r2_channel_spares.tcl``). The clock tree that the builder makes is reworked before the memory branch (``flow/r2_clock_tree.tcl``, ``flow/r2_clock_branches.tcl``). Repair after global placement and after the tree runs at the sign-off slow corner's wire capacitance (``flow/r2_slow_rc.tcl``, from G3 on).

G1 and G2 were built from the r2 sources of cb59897 (the fused butterfly schedule), G3 from those of 1d7746c, whose channel RTL is the same.

Clock tree
----------

With release 1.0's clock settings the builder gave the new netlist a tree of 475 ``buf_16`` and 10 ``buf_8`` and a mean register insertion of 1.86 ns at the slow corner (estimated parasitics), most of it in chains of 12 delay buffers that balance the register tree against the nine clock-gate trees, single-load repeaters, and binary branching levels. Its own options did not move this: buffer distances of 200 and 300 um, two clustering levels, balanced levels and a cluster diameter of 100 um all stayed at 1.86 to 1.99 ns. The rework removes the delay chains and repeaters, folds a branching level into its driver where the grandchildren stay within the fanout limit of 8, 400 um and 0.25 pF, sizes each buffer to its load (the smallest whose output slew at the slow corner stays within 80 ps by the kit's Liberty: ``buf_4`` to 33 fF, ``buf_8`` to 76 fF), and then levels every gate's tree and the register tree with ``buf_8`` stages ahead of the early ones. On the same placement:

.. code-block:: text

   clock tree rework: 12 delay buffers, 9 repeaters and 114 branch buffers removed, sizes sg13g2_buf_4 309 sg13g2_buf_8 37 sg13g2_buf_16 6
   clock branches: 2.134 2.156 2.131 2.170 2.143 2.159 2.172 2.174 2.124 ns, 0 delay stages added
   memory clock: registers 1.646 ns, memories 1.173 ns, lead 0.473 ns after 5 delay stages

G1 and G2
---------

G1 routed with no violation and no antenna net (setup +0.37 ns, hold +0.09 ns at the flow's own nominal extraction). Its sign-off failed one setup endpoint, a path from the reset hold through chains of ``buf_1`` and ``buf_2`` fanout buffers that the flow, on nominal wire capacitance, had seen met:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.03981 ns (at least 0), u_reset_hold.hold[1]_reg/Q to code_addr[6]_reg/D; 1 of 3718 endpoints miss
        6  176.6927    0.5650    0.5417    3.1353 ^ fanout7699/X (sg13g2_buf_2)
        3  138.8211    0.7257    0.7616    5.6343 v _32718_/Y (sg13g2_inv_1)

G2 added a setup repair with a 0.2 ns margin after the tree. Its sign-off, stopped after the layout and timing checks, still missed on the same net (-0.010 ns to ``code_addr[1]_reg``), broke the slew limit at ``u_raw1.u_macro/A_MEN`` (0.638 ns against 0.595 ns), and found the tie net ``spare_g02_low_0`` with partial parasitics. G3 repairs at the slow corner's wire capacitance instead, 1.12 times the kit's nominal values, as the sign-off extraction takes it.

Results
-------

.. list-table:: Release 2.0's channel against release 1.2's (R7's sign-off of ``das_channel_spares``)
   :header-rows: 1

   * - Figure
     - Release 1.2
     - G1
     - G3
   * - setup, ``func``, slow / fast (ns)
     - +0.067 / +1.268
     - -0.040 / +1.419
     - +0.116 / +1.357
   * - hold, ``func``, slow / fast (ns)
     - +0.153 / +0.047
     - +0.286 / +0.086
     - +0.252 / +0.073
   * - setup, ``shift``, slow / fast (ns)
     - +5.083 / +8.152
     - +4.941 / +8.110
     - +4.574 / +8.001
   * - hold, ``shift``, slow / fast (ns)
     - +0.153 / +0.047
     - +0.286 / +0.086
     - +0.252 / +0.073
   * - synthesized cells (without buffers and ties)
     - 17,504
     - 18,545
     - 18,545
   * - placed cells, cell area
     - 23,103, 317,966 um²
     - 24,210, 321,992 um²
     - 24,258, 322,735 um²
   * - utilization (the check's)
     - 60.3%
     - 60.6%
     - 60.7%
   * - clock tree buffers
     - 425 ``buf_16`` (14 of them delay buffers), 10 ``buf_8``
     - 6 ``buf_16``, 71 ``buf_8``, 309 ``buf_4``
     - 6 ``buf_16``, 77 ``buf_8``, 309 ``buf_4``
   * - channel view's clock insertion, slow (ns)
     - 1.00 to 1.56
     - 0.82 to 1.40
     - 0.90 to 1.49
   * - clock latency, skew (the check's, ns)
     - 1.709, 0.236
     - 1.517, 0.341
     - 1.565, 0.346
   * - spare groups, coverage
     - 46 groups, 198.5 um
     - 36 groups, 179.1 um
     - 36 groups, 176.5 um
   * - power_mw (whole workload), of it clock
     - 19.66, 5.53
     - 14.06, 2.58
     - 14.14, 2.64
   * - antenna check; stricter deck
     - PASS; no net over 200
     - PASS; not run (G2's GDS: no net over 200)
     - PASS; stricter deck 2 gate shapes at 204.8 (Metal3), FAIL

G3
--

G3 met setup and hold in both modes at every corner, and every layout, deck and timing check passed, with power at 14.14 mW against the goal of 17.5 mW (clock 2.64 mW against release 1.2's 5.53). The abstract equals release 1.2's (223 pins, 320 shapes, 6 obstructions), the scan shift check traces 8 chains (1,773 flip-flops, 72 spare flip-flops apart with tied clocks), and spare coverage is 176.5 um. Two checks failed:

.. code-block:: text

   FAIL  gatesim      2 of 24 items passed
        fail synth/test=workload: fails from seed2: BENCH FAIL at 428847.588 ns: channel 2 trace 2 beat 0 (lags 0 and 512): expected 000e0005fffafff1, seen fff9000c000a0019
   antenna, stricter deck: 2 gate shapes over 200, worst 204.8 (Ant.b_Metal3) at 649.49 772.13 um, inside u_bank0 above its A_ADDR[5] pin

The channel's RTL and netlist are G1's, whose gate simulation passed. G3's bench also carries the top's 21 new sample-rate clock gates (r2/rtl of 1d7746c), so the failing gate simulation, on the synthesized netlist as well as on the final one, points at the top's gated sample registers beside a gate-level channel, not at the layout. It is not yet diagnosed. The stricter deck passed on G2's layout and fails on G3's, so the antenna margin of the route stage (10) is too small for this net. Neither has been rerun. G3's sign-off did not pass, so its figures were not recorded and no run was made with ``--release``.

G4 and S16
----------

Release 2.0's first top (U2, ``runs/das_top_r2.rst``) failed setup at the four channels' ``rst_core_n`` pins, because G3's timing views gave that pin a setup of 7.595 ns. The views drop case analysis so that the scan ports keep their arcs, so the arc runs through the reset hold's test-mode bypass, whose fanout the flow, holding ``test_mode`` at 0, had left as chains of ``sg13g2_buf_1``. G4 reads the functional constraints with ``test_mode`` free in every stage (``flow/das_channel_r2_flow.sdc``, with a zero input delay on the static pin so that the clock gates' test enables stay constrained), while the views keep the functional SDC. It also repairs antennas to a 30% margin against G3's 204.8 on the stricter deck. After the tree the worst path from ``rst_core_n`` met its 4.93 ns budget with 0.26 ns to spare, and the slow view's setup arcs at the pin are now 1.566 and 1.409 ns (3.690 and 2.996 ns in release 1.2's views).

G4's route met setup by +0.20 ns on the flow's nominal extraction, and its first sign-off read a miss on the butterfly's operand swap, whose last gate drives a long net:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.19189 ns (at least 0), operand_swap_reg/Q to u_butterfly.base_imag_1[14]_reg/D; 1 of 3718 endpoints miss
        1  116.5998    1.7517    1.4131    9.5156 ^ _31014_/Y (sg13g2_o21ai_1)

The channel now runs the top's repair round (``flow/eco_top.tcl``) on its routed database, on an extraction scaled to the sign-off corners' capacitance. It read the same -0.192 ns, resized cells on 18 nets with no cell added, and ended at +0.184 ns. The repair changed the timing views by about a picosecond, so the top was built again on them.

S16, ``signoff run signoff/das_channel_r2.toml --record`` on G4: SIGNOFF PASS, 29 checks, and the ``das_channel_r2`` row of ``signoff.csv`` now holds its figures.

.. list-table:: G4 against G3
   :header-rows: 1

   * - Figure
     - G3 (S13)
     - G4 (S16)
   * - setup, ``func``, slow / fast (ns)
     - +0.116 / +1.357
     - +0.184 / +1.419
   * - hold, ``func``, slow / fast (ns)
     - +0.252 / +0.073
     - +0.274 / +0.066
   * - setup, ``shift``, slow / fast (ns)
     - +4.574 / +8.001
     - +5.158 / +8.113
   * - ``rst_core_n`` setup arcs, slow view (ns)
     - 7.595
     - 1.566, 1.409
   * - placed cells, utilization
     - 24,258, 60.7%
     - 24,218, 60.7%
   * - spare coverage
     - 176.5 um
     - 182.3 um, 36 groups
   * - ``power_mw``, whole workload, of it clock
     - 14.14, 2.64
     - 14.19, 2.68
   * - mutants, all / control
     - 96.7% / 75.0%
     - 96.7% / 75.0%, the same six survivors

The abstract comparison with release 1.2 (223 pins, 320 shapes, 6 obstructions equal), the scan shift check (8 chains) and the spare coverage check pass on G4.
