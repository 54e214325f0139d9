Closure runs
============

These runs follow the sign-off of both levels (S5, T4). Slack is in ns, setup at the slow corner and hold at the fast corner, as the signoff command reads them.

A1: the stricter antenna deck on the T4 layout
----------------------------------------------

The channel abstract carries no antenna area, so neither the flow's ``check_antennas`` nor the signoff command's antenna check sees a gate whose only protection joins its net above the layer being etched. ``make antenna-strict`` runs the kit's antenna deck with two changes made at run time (the kit's file is read, not copied): a diode counts only where it joins the gate's net at or below the layer being judged, and no driver is credited. On the final top layout of R4 (``klayout -b``, 11.5 min, one thread) it reported two nets over the deck's ratio of 200, four gate shapes in all:

.. code-block:: text

   Ant.b_Metal3 to Ant.b_TopMetal2  (1453.10, 1631.74) and (1453.10, 1629.77)  ratio 201.9  hold19408, top, on beat_data[15]
   Ant.b_Metal3 to Ant.b_TopMetal2  (1241.49, 703.89) and (1241.49, 705.85)    ratio 205.8  hold8200 inside u_ch2, on code_data[35]

Both gates are hold buffers (``sg13g2_dlygate4sd3_1``, 0.109 um² of gate), inserted by timing repair after the flow had placed its antenna diodes. ``hold8200`` is the first gate behind the channel's input ``code_data[35]``. The channel's diode for that input stood at the pin, 17 um away, and the router joined it through Metal4, so the gate's Metal1 to Metal3 wire (ratio 175 on Metal3 alone) had no diode below Metal4. ``hold19408`` is on a top net between two of the top's own registers and is not at a channel pin; its driver joins it only through Metal4.

The flow now places its diodes once timing repair is done, and beside the gates: in the channel, one beside each gate that an input drives, and at the top, one beside each channel input and beside each gate that a channel output drives. A hold buffer on such a net therefore has its own diode. The second kind, a gate on a net between two registers of one level whose driver joins only above it, is not tied to the channel edge, and the flow cannot find it before routing; its result on the rebuilt top is in A2.

R5: the merged back-end scripts
-------------------------------

With one script per stage for both levels (placement, scan, clock tree, routing, finish, views), both levels were rebuilt from the same inputs as S5 and R4, at the pinned thread counts. Every database, netlist, DEF, abstract and Liberty view was byte for byte the earlier one, at both levels; the GDS and SPEF files differ only in the dates that they embed. The top took 40 minutes from synthesis to GDS. The duplicates tool listed 30 pairs of repeated places in ``flow/`` before the merge and 5 after, all of six to eight lines: the clock-branch loops, clock-tree settings with equal values at both levels, the view script's setup lines and four extraction lines shared by the route and finish stages.

M1: a clean rebuild with the second budgets
-------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit d88d248, its build folder empty, rebuilt both levels from synthesis with the second channel budgets, the 18 top scan chains, the merge buffer's one-hot read pointer and the diodes placed after timing repair. It ended in ``make signoff: every level SIGNOFF PASS, own checks passed``:

.. code-block:: text

   SIGNOFF PASS das_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS das_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   flat timing: PASS
   scan shift check: PASS   (both levels; das_top: 50 chains, 11325 flip-flops)
   make signoff: every level SIGNOFF PASS, own checks passed

Its figures were written to ``runs/signoff.csv`` by ``--record``; the record check compares later runs with them. The channel's run S6 went on while the top was built. Wall times: channel synthesis to views 17 min, its sign-off 13 min at six jobs, top synthesis to GDS about 50 min (detailed routing 25 min at eight threads), top sign-off about 20 min, 1 h 25 min in all.

.. list-table:: Slack by level, mode and corner (ns)
   :header-rows: 1

   * - Run
     - Mode
     - Setup slow
     - Setup typical
     - Setup fast
     - Hold slow
     - Hold typical
     - Hold fast
   * - S6
     - func
     - +0.065
     - +0.859
     - +1.269
     - +0.152
     - +0.075
     - +0.047
   * - S6
     - shift
     - +5.089
     - +7.038
     - +8.154
     - +0.152
     - +0.075
     - +0.047
   * - T5
     - func
     - +0.096
     - +1.874
     - +2.557
     - +0.163
     - +0.120
     - +0.067
   * - T5
     - shift
     - +12.781
     - +16.292
     - +16.973
     - +0.163
     - +0.120
     - +0.067

The channel's setup slack fell from +0.286 ns (S5) to +0.065 ns because the second budgets give the top the larger share at the scan and functional pins. Its worst path ends at a scan output in ``func``. At the top, the merge buffer's read path is no longer among the worst: the top's worst setup path is now the core reset into ``u_ch1``'s ``rst_core_n`` (+0.096 ns), whose requirement the channel's timing view sets. In flat timing (F3) the merge buffer's worst endpoint, a clock gate of ``u_merge``, has +0.197 ns.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - S5 and T4
     - S6 and T5
   * - top setup, slow
     - +0.076 ns (``beat_data[55]``)
     - +0.096 ns (``u_ch1/rst_core_n``)
   * - channel setup, slow
     - +0.286 ns
     - +0.065 ns
   * - hold, fast, channel and top
     - +0.053 and +0.062 ns
     - +0.047 and +0.067 ns
   * - flat timing, every path
     - +0.173 and +0.062 ns (F2)
     - +0.197 and +0.043 ns (F3)
   * - longest top scan chain
     - 331
     - 288
   * - top synthesis cells
     - 22,230
     - 20,536
   * - cells over both levels (logic, channel four times)
     - 91,171
     - 89,674
   * - power, channel and top
     - 19.74 and 106.09 mW
     - 19.65 and 105.49 mW
   * - static drop, channel and top (estimates)
     - 0.071% and 0.156%
     - 0.067% and 0.171%

The flow's own ECO stage read a hold miss of -0.127 ns at the fast corner after both rounds, from ``scan_in[40]`` to the scan input of ``u_regs.window_select_reg``. The flow times the functional constraints with the scan enable left free, so this path is timed against ``clk_axi``; the signoff command holds the scan enable low in ``func`` and times the path on ``clk_core`` through the test multiplexer in ``shift``, where it met. The first ECO round also left one setup miss (-0.146 ns, ``u_skid.spill_valid`` into ``trc_data[34]`` through a hold buffer whose hold slack was +1.15 ns); the second round mended it to +0.096 ns.

A2: the stricter antenna deck on the M1 layout
----------------------------------------------

``make antenna-strict`` on M1's final top layout (12 min) found three nets over the ratio of 200, six gate shapes in all, and none at a channel pin:

.. code-block:: text

   das_top: 28 items, 6 gate shapes
   (2004.58, 1661.27)  209.7  Ant.b_Metal4    inside u_code, behind its south pin row
   (1529.58, 1661.27)  209.2  Ant.b_Metal3    inside u_code, behind its south pin row
   (1624.46, 467.50)   200.8  Ant.b_Metal3    top logic in the column
   worst ratio 209.7, 6 gate shapes over 200
   antenna, stricter deck: FAIL

The two hold-buffer nets of A1 are gone: every gate behind a channel input and every gate that a channel output drives now has a diode beside it. The three nets left are of the kind that A1 found at ``hold19408``: their gates lie on nets between cells of one level, the memory's pins carry antenna figures in its LEF, and both the flow's ``check_antennas`` and the signoff command's antenna check pass them because they credit a driver or diode that joins the net only above the layer being judged. The flow cannot tell these nets before detailed routing. They stand in ``signoff/pending`` as a 'tool:' row with their ratios; each is below 220, the largest ratio that the kit's note on this deck allows to stand. The check is not part of ``make signoff``.

The release bars
----------------

``signoff run --release`` at both levels, on M1's build folder with the configuration of commit 190e981 (the same RTL, constraints and flow as d88d248; the record of M1's figures and the pending list as they now stand), at four jobs each:

.. code-block:: text

   SIGNOFF PASS das_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS das_top: 31 passed; not applicable: frozen, rebuilt, faults

Both runs included the record check against ``runs/signoff.csv``. The 'tool:' row of ``signoff/pending`` carries a key of the project's own, which the command does not judge, so it left the release bars open to nothing. The command's own notes name what it left out: the kit's extra DRC rules and the density check at a release of over 10,000 cells, equivalence with the scan enable at 0 and without the scan outputs, and the inside of the kit's memories and of the channel at the top, which the channel's run covers.

M2: the release run
-------------------

``make signoff`` on a fresh clone of commit 190e981, tagged ``v1.0``, with an empty build folder, from 02:43 to 04:19 (1 h 36 min, beside the release-bar runs and a CI run):

.. code-block:: text

   SIGNOFF PASS das_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS das_top: 31 passed; not applicable: frozen, rebuilt, faults
   flat timing: PASS
   scan shift check: PASS
   scan shift check: PASS
   make signoff: every level SIGNOFF PASS, own checks passed

Both runs passed the record check against M1's figures. Every stage database of both levels that M2 built (routed, both ECO rounds and final, netlists and DEF) is byte for byte M1's. The hand-off views of the two clean builds were compared with ``make handoff-compare`` (``scripts/compare_handoff.sh``):

.. code-block:: text

   STAMP das_channel/das_channel.gds: 341 date records differ (BGNLIB, BGNSTR), nothing else
   STAMP das_channel/das_channel_fast.spef: 2 lines differ, each only in a date or time:
     line 3c3
     < *DATE "01:00:23 Wednesday December 23, 2026"
     > *DATE "02:56:21 Wednesday December 23, 2026"
   STAMP das_top/das_top.gds: 407 date records differ (BGNLIB, BGNSTR), nothing else
   hand-off views: 30 identical, 8 differ only in time stamps, 0 differ

The eight files that differ are the two GDS files, in the dates of the library and of each cell record, and the six SPEF files, in their ``*DATE`` line (line 3). The LEF, Liberty, netlists, SDC and flat timing reports are identical.
