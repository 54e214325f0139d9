Release 2.0 top from RTL (U1 to U4)
===================================

U1 builds ``das_top_r2`` from ``r2/rtl`` by ``flow/r2_top.mk`` (``make das_top_r2-route R2_TOP_CHANNEL=<release 1.2's channel build>``), which runs release 1.0's top stage scripts with ``flow/das_top_r2_settings.tcl`` at four threads. The channel views are release 1.2's (``das_channel_spares``, the same outline and pins), because release 2.0's channel views are not built yet. The RTL is ``r2/`` at cb59897 with main merged at 7680a4e, which changed nothing under ``r2/``, so the NCO clock gates are not in it. U1 reached a routed database with no router violation and no antenna net by the flow's check (``6_route.odb``, 2,391 s). The ECO rounds, fill, GDS, sign-off and flat timing were not reached in this record.

.. image:: das_top_r2_placed.png

Release 1.2's additions in the normal flow
------------------------------------------

The scan stage (``flow/r2_top_scan.tcl``, the placement stage's scan hook) stitches the chains, then places the revision ties and the spare groups on the globally placed cells, so that detailed placement legalizes them with the rest.

- ``das_revision``'s eight tie cells survive synthesis (``keep``), but the floorplan stage's tie repair replaces every tie cell, and the scan stage removes every tie without a load. The settings make the ties dont_touch through the tie repair only, and the scan hook makes the four unused ones again under their own names. Each bit's pair is then fixed side by side on one row. Without that, legalization took bit 1's pair 10.5 um apart and ``scripts/revision_query.tcl`` failed. With it, the query passes on ``4_place.odb``, each pair 1.92 um apart.
- The spare groups come from the channel flow's ``flow/r2_channel_spares.tcl`` (release 1.2's group of 18 cells, a grid with a cover step, 30 um of margin). The groups that stand north of ``u_code`` join the ``north_pins`` region's group (126 cells).

.. code-block:: text

   scan: 3 clock domains (clk_axi 333 clk_core 4035 clk_smp 535), 18 chains of at most 289
   spares: 74 groups, 1332 cells, rows 168.9 um at most from a group before legalization
   largest distance to the nearest complete group's farthest member: 170.1 um, from the cell at 1793.8 799.5 to g22
   spare coverage: PASS
   revision query: PASS, 4 bits each on a tie cell with the other value beside it

Clock tree
----------

Release 1.3's tree is sg13g2_buf_16 throughout with 164 dummy loads (run K1). The settings build leaves of sg13g2_buf_4 and branches of sg13g2_buf_8 with no dummy loads, and the root buffer, which the tree builder also uses for its delay buffers, is sg13g2_buf_8. The matching delay stays where K1 found it, on the registers' trunk after the branch to the channel pins. A first tree with a sg13g2_buf_16 root (same database, same options otherwise) put 58 delay buffers of sg13g2_buf_16 in the tree. With the sg13g2_buf_8 root and 200 um between trunk buffers the count and the arrivals stayed within 2 cells and 20 ps, so the smaller root was kept.

.. list-table:: Free-running clk_core cells, release 1.3 (K1, final database) against U1 (after the tree, placement parasitics)
   :header-rows: 1

   * - Origin
     - Release 1.3
     - U1
   * - leaf buffers
     - 301 buf_16
     - 304 buf_4
   * - tree buffers
     - 149 buf_16
     - 147 buf_8
   * - delay buffers of the tree builder
     - 50 buf_16
     - 58 buf_8
   * - early branches and their delay stages
     - 29
     - 33
   * - dummy loads
     - 164
     - 0
   * - total
     - 693
     - 542
   * - power, typical corner
     - 13.86 mW (power check, R7)
     - about 7.2 mW (estimate from K1's figures a cell)

The estimate takes 4.4 + 6.2 uW for a leaf, 8.9 + 12 uW for a tree buffer and 9.5 uW for a delay buffer, the figures of K1. It is not a measurement. The 741 flip-flops that the NCO clock gates will take off the free tree are still on it, so leaf and tree buffers stay near release 1.3's counts.

.. list-table:: Late clock arrival, func (ns), ``runs/top_clock_r13.tcl`` on ``5_1_shift.odb``
   :header-rows: 1

   * - Sink
     - Release 1.3, slow
     - U1, slow
     - Release 1.3, fast
     - U1, fast
   * - channel clock pins
     - 1.250 to 1.398
     - 1.788 to 1.986
     - 0.556 to 0.602
     - 0.979 to 1.108
   * - top registers on channel ports, mean
     - 3.069
     - 3.407
     - 1.312
     - 1.543
   * - channel registers, pin plus the view
     - 2.249 to 2.954
     - 2.787 to 3.542
     - 1.000 to 1.316
     - 1.423 to 1.822

The smaller buffers make the register subtree slower, and the tree builder balanced it by delaying the channel pins too, by 4 to 6 of its delay buffers, so the whole tree is about 0.35 ns later at the slow corner than release 1.3's. The top's registers still land inside the channel's register spread at the slow corner. At the fast corner they land at its early end. Whether the channel ports meet is for flat timing, which was not run.

Timing
------

The flow's own figures, with both corners in one session and placement or global-route parasitics, so a generated clock's latency mixes corners (the ``clk_axi`` rows):

.. list-table:: Worst slack by stage (ns)
   :header-rows: 1

   * - Stage
     - Setup, slow
     - Hold, fast
   * - placement (ideal clocks)
     - +0.75 (clk_core)
     -
   * - after the tree and repair (``5_cts.rpt``)
     - -0.19 (clk_axi), +0.03 (clk_core)
     - -0.05 (clk_axi)
   * - global route after repair (``6_1_grt.rpt``)
     - -0.04 (clk_axi), +0.07 (clk_core)
     - -0.24 (clk_core)
   * - detailed route, nominal extraction (``6_route.rpt``)
     - +0.19 (clk_axi), +0.26 (clk_core)
     - -0.06 (clk_axi), +0.08 (clk_core)

Global routing had no overflow in either pass. Hold repair at global route left ``u_regs.window_select_reg/SCD`` at -0.187 ns (RSZ-0064), which the ECO rounds repair on the extraction. Antenna repair placed 1,051 diodes at the partition pins and 362 more in its rounds so far, and the first detailed route ended with no violation and 33 antenna nets, which its repair rounds cleared: the routed database has no violation and no antenna net by the flow's check. Design area after routing is 5,615,620 um2 (85%).

.. list-table:: U1 against release 1.3's top
   :header-rows: 1

   * - Figure
     - Release 1.3
     - U1
   * - synthesized cells (own logic, with ties and mapping buffers)
     - 20,479
     - 20,484, 4,903 flip-flops, 42 clock gates
   * - design area at placement (channels included)
     - 5,518,226 um2, 84% (release 1.0's ``4_place.rpt``)
     - 5,537,370 um2, 84%
   * - spare groups, coverage
     - 71 groups, 221.2 um
     - 74 groups, 170.1 um at placement
   * - router violations, antenna nets by the flow's check
     - 0, 0 (T17)
     - 0, 0 (``6_route``)
   * - slacks by mode and corner, sign-off
     - T17
     - not reached
   * - stricter antenna deck
     - four nets at 200.8 to 209.7
     - not reached

Checks run on U1
----------------

- ``signoff run signoff/das_top_r2.toml --only lock,design``: PASS, 2 checks.
- ``signoff run signoff/das_top_r2.toml --early build/das_top_r2/4_place.odb`` with release 1.2's channel: constrained, exceptions and sdc pass (SIGNOFF PARTIAL).
- ``scripts/spare_coverage.py`` and ``scripts/revision_query.tcl`` on ``4_place.odb``: pass.
- The floorplan check (``scripts/check_floorplan.tcl`` with the release 2.0 settings) did not finish in 30 minutes and was stopped, so it counts as not run.

Not run: the ECO rounds, fill and GDS, sign-off, flat timing, the scan shift simulation and the stricter antenna deck on U1.

U2: the gated top on release 2.0's channel
----------------------------------------------------

U2 builds the top from ``r2/rtl`` at a3534d5, whose top has the 21 sample-rate clock gates of the NCOs and the segment timing but not yet their opening during reset (commit edc019d, made after gate simulation of the channel level failed from a random start), on release 2.0's channel views and layout (``das_channel.lef``, ``das_channel_{slow,typ,fast}.lib`` and ``6_final.gds`` copied into ``build/das_channel_r2``). It ran ``make das_top_r2-final`` from an empty build folder at four threads, then ``signoff run signoff/das_top_r2.toml --out build/signoff/das_top_r2 -j 4``. Synthesis gives 20,501 cells (the four channels and ``u_code`` among them) with 4,903 flip-flops and 63 clock gates.

.. image:: das_top_r2_routed.png

.. list-table:: Stage times of U2
   :header-rows: 1

   * - Stage
     - Time (s)
   * - synthesis, floorplan, power grid
     - 22
   * - placement with scan, revision ties and spare groups
     - 236
   * - clock tree and repair, shift hold
     - 126
   * - global and detailed route with antenna rounds
     - 2,521
   * - first and second ECO round
     - 719 and 287
   * - fill, GDS and merge
     - 40

Sample-rate clock gates
~~~~~~~~~~~~~~~~~~~~~~~

The settings add the 21 gates to ``balanced_gates``, beside the skid buffer's two. The tree builder already times each gate's subtree and hangs the gate where its registers come level, so the branch script found nothing to move:

.. code-block:: text

   gated branches: 23 clock gates, 787 registers behind them
   gated branches: registers 0.014 ns after the others, gates at 2.719 ns
   bus clock: core registers 3.333 ns, bus registers 3.266 ns, early by 0.067 ns after 8 delay stages
   code memory clock: registers 3.321 ns, memory 2.817 ns, lead 0.504 ns after 16 delay stages

A first run with the skid buffer's gates alone gave the same tree to the picosecond, because the script leaves a group within 0.1 ns where it stands. The group mean hides two late units at the slow corner, the segment timing (0.18 ns after the free-running mean) and ``g_nco[0]`` (0.13 ns). ``make das_top_r2-clock-report`` gives the figures below on ``5_1_shift.odb`` with placement parasitics, one corner a session.

.. list-table:: Late clock arrival after the tree, func (ns): range, mean
   :header-rows: 1

   * - Sinks
     - Slow
     - Fast
   * - channel clock pins (4)
     - 1.723 to 1.854, 1.790
     - 0.865 to 0.962, 0.920
   * - channel registers, pin plus the view's insertion delay (0.812 to 1.392 slow, 0.359 to 0.588 fast)
     - 2.535 to 3.246
     - 1.224 to 1.550
   * - top registers on channel inputs, free-running (161)
     - 3.088 to 3.334, 3.269
     - 1.406 to 1.523, 1.484
   * - channel sample-data registers, behind the NCO gates (64)
     - 3.247 to 3.358, 3.307
     - 1.479 to 1.578, 1.534
   * - top registers on channel outputs (384)
     - 3.052 to 3.331, 3.258
     - 1.389 to 1.518, 1.476
   * - registers behind ``g_nco[0]`` to ``g_nco[3]`` (156 each), means
     - 3.403, 3.227, 3.374, 3.296
     - 1.589, 1.506, 1.581, 1.559
   * - registers behind the segment timing's gate (32)
     - 3.449 to 3.455
     - 1.613 to 1.616
   * - the 21 gates
     - 2.406 to 3.111
     - 1.157 to 1.463

The top's port registers stay where release 1.3 had them, at the late end of the channels' register range (K1: 2.85 to 3.20 ns against 2.25 to 2.95 ns at the slow corner). The whole tree is about 0.2 ns later than release 1.3's at the slow corner.

.. list-table:: clk_core tree buffers after the tree, release 1.3 (K1) against U2
   :header-rows: 1

   * - Part
     - Release 1.3
     - U2
   * - free-running leaf buffers
     - 301 buf_16
     - 217 buf_4
   * - free-running tree buffers
     - 149 buf_16
     - 153 buf_8
   * - delay buffers of the tree builder
     - 50 buf_16
     - 90 buf_8 (36 of them ahead of NCO gates, 12 ahead of trace merge gates)
   * - early branches and their delay stages
     - 29
     - 32 (2 buf_16, 30 buf_8)
   * - dummy loads
     - 164
     - 0
   * - free-running total
     - 693
     - 492
   * - behind clock gates
     - not counted
     - 1,411 buf_8

The free-running count falls to 492, with the NCO registers behind their gates. The tree builder gives every gated net its own tree of ``sg13g2_buf_8`` with four registers a leaf and no leaf buffer level (31 to 33 cells behind each trace merge entry's gate of 65 registers), so 1,411 buffers sit behind the gates. They switch only while their gate is open. Their share of the power was not measured, because the power check had not ended when this record was written.

Reset pins of the channels
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0's channel views give ``rst_core_n`` a setup of 7.595 ns (rise) at the slow corner, against 3.690 ns in release 1.2's. The arc is the channel's test-mode reset bypass: in the channel, ``rst_core_n`` passes the bypass ``nand2`` and the reset hold's fanout chains of ``sg13g2_buf_1`` to ``code_addr[1]_reg/D`` in 8.8 ns. The views drop case analysis so that the scan ports keep their arcs, so the arc stands in func too. With ``test_mode`` held at 0 the pin only reaches ``u_reset_hold.hold[0]_reg/D``, with 3.33 ns of slack inside the channel's own budget. At the top it cannot be met:

.. code-block:: text

   u_rst_core.held_reg/Q to u_ch3/rst_core_n, slow, after the tree
     3.265   clock network delay (propagated)
     4.708   data arrival time
    10.020 ^ u_ch3/clk_core (das_channel)
    -7.595   library setup time
    -2.283   slack (VIOLATED)

The settings start detailed routing at -2.5 ns instead of -0.5 ns. Every other path was judged at global route in a session of its own before detailed routing went on: no overflow on any layer, worst setup +0.06 ns in ``clk_core`` (``g_nco[1].u_nco.coefficient[6]_reg``) and +0.01 ns in ``clk_axi`` at the slow corner. The flow's -0.21 ns of ``clk_axi`` hold at the fast corner is the mixed-corner latency of the divided clock, and sign-off passes hold at every corner.

Setup repair worked on the cone into the four pins in every stage without gain. In the second ECO round it stopped there:

.. code-block:: text

   [WARNING RSZ-0075] makeBufferedNet failed for driver u_rst_core.held_reg/Q
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'fanout13744/X' and net 'net13725' at grid (1321200, 630000): found route to 1 pins, expected 3

``flow/r2_top_eco.tcl`` runs the second round with release 1.0's script and the cone's 17 nets dont_touch during setup repair. The round then ends with 0 cells added and 2 nets rerouted. The first round ran without it and added 20 cells on 236 rerouted nets. The cause lies in the channel's views, so it is not repaired at the top.

Sign-off
~~~~~~~~

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 343 s
           fail slow_1p08V_125C: 1 of 33157 loaded nets have no or partial parasitics (unrouted or open?): spare_g63_low_0
   FAIL  slack        38 of 39 items passed, 358 s
           fail setup/func/slow_1p08V_125C: -2.3818 ns (at least 0), u_rst_core.held_reg/Q to u_ch2/rst_core_n; 4 of 10467 endpoints miss, by 9.335 ns in all
   ERROR lvs          11 of 12 items passed, 720 s
           error inside/das_channel: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

Lock, design, size, structure, placement, equiv, grid, crossings, corners, electrical, routing, antenna, clocks, constrained, exceptions and sdc passed. The slack miss is the channel reset arc above, and hold passes in both modes at every corner. ``spare_g63_low_0`` ties the two spare flip-flops of group 63. It is routed on Metal1 and Metal2 and the router reports no violation, but the extraction writes no ``*D_NET`` for it, in the flow's ``6_route.spef`` and ``6_final.spef`` as in sign-off's. Its cause was not found. The lvs error comes from the channel: its sign-off run (copied into ``build/signoff/das_channel_r2``) ends SIGNOFF FAIL on gate-level simulation, so the top's lvs cannot take the channel as clean, and the ``levels`` check will read the same run. The bench's twelve runs on RTL pass, workload at 9,765.6 traces a second. Bench, coverage, mutants, gate-level simulation, power, static drop and drc had not ended when this record was written, so the run's verdict, the power check's figure against the goal of 92.0 mW and the clock tree's power are not given here.

Own checks
~~~~~~~~~~

.. code-block:: text

   make revision-query-das_top_r2
   revision query: PASS, metal revision 0, 4 bits each on a tie cell with the other value beside it
   make spare-coverage-das_top_r2
   largest distance to the nearest complete group's farthest member: 198.6 um, from the cell at 1806.5 1445.8 to g42
   spare coverage: PASS
   make xcheck-das_top_r2 xcheck-das_top_r2-bad
   XCHECK 15238 core cycles judged from 16 after the power-on release, 0 with an unknown control output
   reset xcheck rejected release 2.0's rtl without the divider's reset, as it must

The revision query reads the metal field only. The base-layer revision 4 is a constant of the RTL, read by the bench as ``ID`` 0x4441_5340. The four-state reset check simulates RTL alone, so ``xcheck-das_top_r2`` gives the script ``r2/rtl`` as one patch on ``rtl/``. The copy it simulates equals ``r2/rtl``. It says nothing about the routed top.

.. list-table:: U2 against release 1.3's top (R7)
   :header-rows: 1

   * - Figure
     - Release 1.3
     - U2
   * - setup, func, slow / fast
     - +0.143 / +2.560 ns
     - -2.382 ns (channel reset pins) / not read
   * - hold, func, slow / fast
     - +0.182 / +0.085 ns
     - pass at every corner (figures in the run's report)
   * - setup and hold, shift
     - +13.004 / +0.085 ns
     - pass
   * - synthesized cells (own logic, with ties and mapping buffers)
     - 20,479
     - 20,496, 4,903 flip-flops, 63 clock gates
   * - design area at placement (channels included)
     - 5,518,226 um2, 84%
     - 5,539,101 um2, 84%
   * - free-running clk_core buffers
     - 693 (301 leaf buf_16, 149 tree buf_16, 50 delay buf_16, 29 early, 164 dummy loads)
     - 492 (217 buf_4, 273 buf_8, 2 buf_16), 1,411 buf_8 behind gates
   * - clock tree power
     - 13.86 mW (K1)
     - not measured
   * - spare groups, coverage
     - 71 groups, 221.2 um
     - 74 groups, 198.6 um
   * - router violations, antenna nets by the flow's check
     - 0, 0
     - 0, 0
   * - stricter antenna deck, worst ratio
     - 209.7
     - not run

Not run on U2: flat timing of the four instances (``make flat-timing-das_top_r2``), the scan shift simulation (``make scan-check-das_top_r2``, with ``R2_TOP_CHANNEL_DB`` at the channel's final database) and the stricter antenna deck (``make antenna-strict-das_top_r2``), since none may run beside sign-off, which had not ended. The clock figures above rest on placement parasitics after the tree, and were not taken again on the extraction.

The sign-off run of U2 was stopped before its bench, gate simulation, drc, power and ir checks had reported, since the setup miss at the channels' ``rst_core_n`` pins needs a new channel first. The top of commit edc019d was built the same way as run U3 (``make das_top_r2-final`` on G3's channel), to the final database, and was not signed off.

U4: the top on G4's channel, signed off (T19, T20)
--------------------------------------------------

U4 builds the top from ``r2/rtl`` of commit 267b08d, with release 1.4's sample FIFO, on G4's channel views and layout, by ``make das_top_r2-final`` at four threads, with the shift-mode constraints that now time the paths between ``clk_smp`` and ``clk_core``. A first start on G4's views before their repair round was stopped in routing when the repair moved the views by about a picosecond, and U4 was built again from the floorplan. Synthesis gives 20,520 cells. The shift-mode stage put 8 delay cells at output ports and 276 ahead of the endpoints between the two clocks. Routing had no overflow and no violation. On the extraction scaled to the sign-off corners the routed database read -0.603 ns of setup, and the first ECO round ended at +0.109 ns. The channels' ``rst_core_n`` pins, which failed U2 by 2.382 ns, no longer appear among the worst paths. Spare coverage is 180.8 um with 74 groups: spare cells moved by at most 53 um from their places at the spare stage.

T19, ``signoff run signoff/das_top_r2.toml --record`` on U4, failed only its parasitics check:

.. code-block:: text

   fail slow_1p08V_125C: 1 of 33572 loaded nets have no or partial parasitics (unrouted or open?): spare_g20_low_0
   SIGNOFF FAIL das_top_r2 (not signed off): 29 passed; failed: parasitics; not applicable: frozen, rebuilt, faults, record

``spare_g20_low_0`` ties the data, scan and clock inputs of group g20's two flip-flops. Its resistor network comes in two pieces: the driver and both ``CLK`` pins in one, the six data and scan inputs in the other. The wiring is whole (the router and lvs pass), but the branch from the driver drops onto the pins' own branch through a via that the extraction does not take as a junction. The flow's SPEF shows the same from detailed routing on, G2 and U2 had one such net each, and the net routed again at the same rule came out the same. Routed with a non-default rule of 0.3 um width and 0.42 um spacing it extracts whole. The top flows now end with a stage that lists the open nets of the last SPEF (``flow/open_nets.py``) and routes them again at that rule (``flow/open_nets_route.tcl``, stage ``6_4_open``).

T20, the same sign-off on U4 after that stage: SIGNOFF PASS, 30 checks, and ``runs/signoff.csv`` holds its ``das_top_r2`` row. The stage was later given a second step for H2's net (``runs/das_top_r14.rst``), and run again on U4 it gave the same final database byte for byte.

.. list-table:: Release 2.0's top (T20) against release 1.3's (T17, R7)
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 2.0
   * - setup, ``func``, slow / fast (ns)
     - +0.143 / not listed
     - +0.109 / +2.815
   * - hold, ``func``, slow / fast (ns)
     - not listed / +0.085
     - +0.171 / +0.052
   * - setup and hold, ``shift``, slow corner (ns)
     - 
     - +14.603, +0.171
   * - placed cells at this level, all levels
     - 
     - 35,269, 93,806
   * - ``power_mw`` over the whole workload, of it clock
     - 105.59 (R7)
     - 72.71, 7.35 (goal at most 92.0)
   * - static drop, whole workload
     - 0.171%
     - 0.111%
   * - mutants, all / control
     - 
     - 93.3% / 95.0%

F10, ``make flat-timing-das_top_r2`` on T20's and S16's extractions: PASS in both modes at both corners. Every path meets by +0.109 ns of setup (func, slow) and +0.052 ns of hold (fast), and between ``clk_smp`` and ``clk_core`` in shift:

.. code-block:: text

   shift slow: clk_smp to clk_core hold 0.635 ns at g_nco[3].u_nco.in_data[3]_reg/D
   shift slow: clk_core to clk_smp hold 2.343 ns at u_fifo.u_sync_overflow_acknowledge.stage_reg/D
   shift fast: clk_smp to clk_core hold 0.280 ns at g_nco[3].u_nco.in_data[3]_reg/D
   shift fast: clk_core to clk_smp hold 0.888 ns at u_fifo.u_sync_overflow_acknowledge.stage_reg/D

The scan shift check (50 chains), the revision query (metal revision 0), the spare coverage and the four-state reset check of ``r2/rtl`` pass on U4's final database. The stricter antenna deck reads eight gate shapes over 200, at most 215.8, all below 220: the channel's two nets of G4 in ``u_ch0`` and two of the top's own near ``u_code``'s inputs (209.6 and 202.1), a 'tool:' row in ``signoff/pending``.

Power in steady operation (W10, W11) was measured on U4's database before its open-net stage, which rerouted the one spare tie net: W10, the power check alone over W3, and W11 over W5 with every channel at W8's 22.63 mW and the static drop. ``runs/power_compare_r20.rst`` (written by ``scripts/power_compare.py`` from those windows, W8, W9 and T20) gives, like for like: top's own 18.32 mW against the target of 22.0, whole design 126.45 mW against 142, channel 27.03 mW against 30.0, and on the check's figure 17.20 and 107.72 mW, drop 0.111% at the top.

U5 and T22: the bus reset mend
------------------------------

U5 builds the top again from ``r2/rtl`` of commit 08f499a, which clears every ``clk_core`` register of the top, the slave and the register file on a clock edge (Design specification, section Resets), on G4's channel views and layout, by ``make das_top_r2-final`` at four threads. Synthesis gives 20,606 cells. Routing had no overflow and no violation. On the scaled extraction the routed database read -0.768 ns of setup, the first ECO round ended at -0.390 ns and the second at +0.039 ns. The open-net stage routed the one spare tie net that extracted open, ``spare_g63_low_0``, again at the wider rule, and it then extracted whole.

T22, ``signoff run signoff/das_top_r2.toml --record`` on U5, failed four checks and wrote the level's row of ``runs/signoff.csv`` with those figures:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 4 pins over; worst hold19030/A 3.142 ns (at most 2.507), _19929_/Y 3.139 ns (at most 2.507)
   fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst fanout16792/X 314.2 fF (at most 300)
   fail output_hold/shift/slow_1p08V_125C: -0.11119 ns (at least 0), u_fifo.g_word[6].word[28]_reg/Q to scan_out[32]; 1 of 155 endpoints miss, by 0.1112 ns in all
   fail port_skew/func/slow_1p08V_125C/clk_core: 1.4788 ns (at most 0.5), trc_data[35]_reg/CLK at 4.616, mean 3.137; 66 of 96 port registers over
   fail das_channel: build/signoff/das_channel_r2/report.json says PASS, but changed since: r2/rtl/das_top.sv
   SIGNOFF FAIL das_top_r2 (not signed off): 26 passed; failed: slack, clocks, electrical, levels

Setup is +0.124 ns, ``power_mw`` 73.22. The skid buffer's port registers come 1.48 ns after the mean clock arrival, as in run T1 before the tree's gated-branch step; release 2.0's tree balances its 23 gates' registers as one set (0.004 ns at the tree stage), so a late pair of skid gates can hide behind the NCOs' gates. The levels check fails because the channel's sign-off (S16) lists every file of ``r2/rtl``, ``das_top.sv`` among them, so the channel must be signed off again although its RTL is unchanged. Neither was mended here, and U5's scan, spare and antenna checks and its flat timing were not run. W8 to W11 and ``runs/power_compare_r20.rst`` are U4's and G4's, before the mend.
