Release 1.2 at the top: the revision field and spare groups (D1, E3, T10, E4, T12, T13, R6)
===========================================================================================

Release 1.2's top stage (``flow/spares_top.mk``) starts from release 1.1's final ECO top database ``build/das_top_eco/6_final.odb``. It synthesizes the RTL with both patches, copies the revision field's read-data cones in by release 1.1's method (``flow/eco_overflow_top.tcl`` under new optional settings, which leave release 1.1's path as it was: the release run rebuilt release 1.1's database byte for byte E1's), adds the spare groups (``flow/spares.tcl``), routes incrementally, repairs one corner a session and streams the layout with the release 1.2 channel's. D1 was the first development run, at six threads with release 1.0's channel views. E3 is the stage's run in the release run M5, at the pinned eight threads with release 1.2's channel views, and T10 its sign-off. R1 rebuilt E3 from an empty build folder. E4 is the stage with two sizing stages added (commit b56b528), and T12 and T13 are its sign-off.

Cone comparison
---------------

The old netlist is release 1.1's synthesized one, so the overflow flip-flops are not new again. The read-data points of ``ID[3:0]`` are taken as changed, and the eight tie cells of ``das_revision`` are named leaves that are copied as cells, the four that drive nothing included:

.. code-block:: text

   new registers: 0
   points of other structure: 1318, proved equal: 1312, changed: 6
     changed s_axi_rdata[0]_reg/D (taken as changed, proof: changed)
     changed s_axi_rdata[3]_reg/D (taken as changed, proof: changed)
     changed s_axi_rdata[4]_reg/D
     changed s_axi_rdata[5]_reg/D
     changed s_axi_rdata[2]_reg/D (taken as changed, proof: changed)
     changed s_axi_rdata[1]_reg/D (taken as changed, proof: changed)
   cone copy: 238 gates, 145 leaves, 0 reset nets joined in place
   named tie cells copied: 8, 4 of them driving nothing

The proof already finds bits 3 to 1 changed, because a named tie is a free input and not a constant. The forced points keep that true whatever the proof says. Bits 5 and 4 change because the base-layer revision goes from 0 to 3.

Spare groups and coverage
-------------------------

The grid has 5 x 10 points in the column and 3 x 1 in the ``north_pins`` region, whose three groups join that region's placement group before legalization. Groups are added first for cells with few free flip-flop places near them and again after legalization, as in the channel:

.. code-block:: text

   coverage: cell at 1526.4 1427.0 stays 211.3 um from a complete group, since a group of its own would be 210.4 um
   coverage: 71 groups, 221.2 um at most from a cell to its nearest group's farthest member, 204 cells beyond 200 um
   spares: 71 groups, 1278 cells added, 0 moved, 355 tie nets

The 200 um rule is missed. South of ``u_code`` the column is so full that, with every cell of release 1.1 locked, some cells have no free gap of 35 sites for a spare flip-flop within 205 um, so no placement of whole groups can meet the rule without moving cells, which the release forbids. The miss stands in ``signoff/pending`` (``top_spare_coverage``).

E3 and its timing
-----------------

.. list-table:: E3 against release 1.1's final database, stage report (``eco.rpt``)
   :header-rows: 1

   * - Figure
     - Goal
     - E3
   * - cells added
     - at most 1,600
     - 1,525: 8 revision ties, 231 revision cone cells (one a leaf buffer), 1,278 spares in 71 groups, 8 antenna diodes
   * - cells removed
     - at most 186, the swept gates only
     - 186 (the six old cones' gates and 64 hold delay cells on their nets)
   * - cells moved, resized
     - 0, no goal
     - 0, 0
   * - nets rerouted
     - at most 2,200 (signoff's count)
     - 809 in the stage's count (215 of the start's nets whose wires it destroyed, 594 new); signoff's count in T10

.. list-table:: Worst slack, one mode and corner a session, the start timed with release 1.2's channel views (ns)
   :header-rows: 1

   * - Mode
     - Setup slow, start
     - Setup slow, E3
     - Setup fast, start
     - Setup fast, E3
     - Hold slow, start
     - Hold slow, E3
     - Hold fast, start
     - Hold fast, E3
   * - ``func``
     - +0.094
     - +0.066
     - +2.526
     - +2.524
     - +0.171
     - +0.182
     - +0.074
     - +0.085
   * - ``shift``
     - +12.778
     - +12.724
     - +16.960
     - +16.950
     - +0.171
     - +0.182
     - +0.074
     - +0.085

Setup at the slow corner is missed in both modes against the goal of no loss beyond 10 ps. In ``func`` the worst path is the core reset into ``u_ch2/rst_core_n`` (required 5.89 ns, arrival 5.82 ns), in ``shift`` ``scan_en`` into ``u_ch0/scan_en``. Neither path gained a load. The ``clk_core`` port net carried 0.254 pF against 0.228 pF in release 1.1 with the same wire length, and every clock was 30 to 40 ps later, which the stage's run put down to coupling with the spare groups' tie wires beside the clock trunk. That reading was wrong: the extractions compared net by net in R1 (section E4) show no tie net beside any net of either path, and the loss is on the data side of both. Hold improved by 11 ps. Repair found nothing to do above its margin, and setup repair cannot rebuild the reset tree (RSZ-0074).

Three trials kept the groups off routed wires before E3, each judged on coverage first and then on timing:

.. list-table:: Trials of the spare stage at the top
   :header-rows: 1

   * - Trial
     - Sites kept clear
     - Groups, coverage
     - ``func`` setup slow, start to end (ns)
   * - D1
     - none (an earlier version of the stage, release 1.0's channel views)
     - 59, 226.9 um
     - +0.098 to +0.075
   * - 1
     - under any Metal1 wire and any clock net's Metal2
     - 71, 340.9 um
     - +0.094 to +0.079
   * - 2
     - under clock nets' Metal1 and Metal2 and the partitions' reset and scan enable trees
     - 69, 336.8 um
     - stopped after placement, as coverage was no better
   * - 3
     - within 3 um of the clock trunks (clock nets over 500 um) and of those trees
     - 84, 368.5 um
     - routing stopped on an antenna diode for a dont_touch tie net (ODB-0373)

Keeping groups clear of the wires cost far more coverage than it gave back in slack (trial 1 lost 15 ps where E3 loses 28, still beyond the goal), so E3 keeps no wires clear. Trial 3 showed that a tie net across a spread group can need an antenna diode, so the tie nets are no longer dont_touch; the spare gates and ties still are. The two slack goals stand in ``signoff/pending``.

T10 and T11: sign-off
---------------------

T10, the top's run in M5, passed 29 checks and failed ``frozen`` on two exception names that matched no change, the revision's tie cells (``u_regs.u_revision.*``) and cone cells (``revision_*``): added cells change neither a start cell's place nor a clock sink, so they need no exception. Commit a7693f0 removed both names, and T11 ran the top's sign-off again on the same database in M5's build, from a copy of that configuration under another file name that keeps the name ``das_top_spares``:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 153 s
   PASS  frozen       7 of 7 items passed, 180 s
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  goals        11 of 13 items passed, 0 s
   SIGNOFF OPEN das_top_spares (not signed off): 30 passed; open: goals; not applicable: rebuilt, faults, record

.. list-table:: T11 against release 1.1 (T9), worst slack in ns
   :header-rows: 1

   * - Figure
     - Goal
     - Release 1.1
     - T11
   * - setup, ``func``, slow / fast
     - at least +0.088 / +2.548
     - +0.098 / +2.559
     - +0.066 (missed) / +2.561
   * - hold, ``func``, slow / fast
     - at least +0.156 / +0.061
     - +0.167 / +0.071
     - +0.182 / +0.085
   * - setup, ``shift``, slow / fast
     - at least +12.771 / +16.964
     - +12.781 / +16.975
     - +12.726 (missed) / +16.977
   * - hold, ``shift``, slow / fast
     - at least +0.156 / +0.061
     - +0.167 / +0.071
     - +0.182 / +0.085
   * - cells added, moved, removed
     - at most 1,600, 0, 186
     -
     - 1,517, 0, 186
   * - nets rerouted
     - at most 2,200
     -
     - 1,958

``levels`` judges the channel by the release 1.2 channel's own run S11, which the top's channel ``[[macro]]`` names. ``equiv`` compares the final netlist with release 1.2's synthesized netlist and passes. Power is 105.59 mW and the static drop 0.171% (estimate).

R1: the release run from an empty build folder
----------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit cb8d6d6 on a replaced machine (15 cores), with its build folder empty at the start. It rebuilt and signed off all five levels and ran every own check in 2 h 27 min:

.. code-block:: text

   SIGNOFF PASS das_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS das_channel_spares: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS das_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS das_top_eco: 31 passed; not applicable: rebuilt, faults, record
   SIGNOFF OPEN das_top_spares (not signed off): 30 passed; open: goals; not applicable: rebuilt, faults, record
   make signoff: failed: signoff/das_top_spares

The record left ``runs/signoff.csv`` unchanged, so every figure of the five levels equals the earlier runs' (S6, T5, T9, S11, T11). The databases of the replaced machine's builds (M4, M5, E1) were gone, so no database was compared byte for byte. The own checks gave the figures of M4 and M5: flat timing, scan shift and the four-state check passed on all three tops, the channel's abstract and Liberty views against release 1.0's passed (largest change 24 ps), the revision query passed, and each check's bad input failed as it must. The stricter antenna deck read the same nets as A3 and A5, and the top's spare coverage the same 221.2 um, each as listed. The channel's timing views are written one corner a session, and their largest clock-to-output is 4.61 ns at the slow corner, 2.87 at the typical and 1.85 at the fast one.

E4 and T12: setup given back by sizing
--------------------------------------

R1 rebuilt E3 from an empty build folder with the same figures (71 groups, 221.2 um, +0.066 and +12.724 ns at the slow corner). Its extraction of E3 was compared with that of release 1.1's final database, net by net and coupling capacitance by aggressor (nominal extraction, which sign-off scales by 1.12 at the slow corner):

.. list-table:: Nets of the two worst paths and the clock port, release 1.1 against E3
   :header-rows: 1

   * - Net
     - Path
     - Release 1.1 (pF)
     - E3 (pF)
     - What added to it
   * - ``net13915``, driven by ``fanout13934`` (``sg13g2_buf_1``)
     - core reset into ``u_ch2``
     - 0.105
     - 0.111
     - 7.1 fF of coupling to ``revision_net_06976``, a new net of the revision cones
   * - ``net16955``, driven by ``fanout16974`` (``sg13g2_buf_1``)
     - ``scan_en`` into ``u_ch0``
     - 0.095
     - 0.101
     - its own wires, which the router took up and laid again, though the stage did not touch the net
   * - ``clk_core``
     - every ``clk_core`` path
     - 0.160
     - 0.183
     - 13 fF of coupling to ``drops[101]`` and ``drops[96]``, read-data leaves that gained loads of the revision cones and were routed again, and 13 fF to four revision nets

No spare tie net couples to any of them. Both trees are strings of ``sg13g2_buf_1`` cells that each drive 0.1 pF or more with slews of 0.7 to 0.85 ns, so 6 fF costs about 30 ps at one stage. In ``func`` the data path to ``u_ch2`` grew by 41 ps and the later clocks gave back 8; in ``shift`` the path to ``u_ch0`` grew by 51 ps. The clock port's 23 fF reaches both ends of a path alike, apart from the derates.

Setup repair cannot rebuffer these nets (RSZ-0074), and a cell that legalization moves would break the frozen placement. Two new stages (``flow/spares_resize.tcl``, one mode at the slow corner a session, after ``4_eco_setup`` and before hold repair) therefore size up buffers and inverters on the paths below the start's slack, in place, where the larger cell fits into free sites. Each round takes the one change that raises the worst slack most, and the nets of the changed cells are then routed incrementally. The target is the start's slack in that mode (+0.094 and +12.778 ns), 6 ps above each goal. The goal ``cells_resized`` (at most 10) was added to the configuration before the run.

.. code-block:: text

   func slow before resizing: setup 0.066 ns, the start's 0.094 ns
   resize: fanout14013 sg13g2_buf_2 to sg13g2_buf_4, setup 0.085 ns
   resize: fanout14042 sg13g2_buf_4 to sg13g2_buf_8, setup 0.135 ns
   func slow after resizing: setup 0.143 ns, hold 0.182 ns
   shift slow before resizing: setup 12.724 ns, the start's 12.778 ns
   resize: fanout16973 sg13g2_buf_1 to sg13g2_buf_2, setup 12.984 ns
   shift slow after resizing: setup 13.002 ns, hold 0.182 ns

``fanout14013`` drives the branch into ``u_ch2``, since ``fanout13934`` and ``fanout13909`` after it abut their neighbours and cannot grow in place. Its larger input took 6 ps from the branch into ``u_ch1``, which shares its driver, so ``fanout14042`` on that branch was sized next. ``fanout16973`` lies on the ``scan_en`` tree into ``u_ch0``, after ``fanout16974``, which also abuts its neighbour. The worst ``func`` path is still the core reset into ``u_ch2``, now at +0.143 ns. Hold repair then found nothing to do in either mode (+0.085 ns at the fast corner, as E3).

.. list-table:: E4, the stage's report (``eco.rpt``) against release 1.1's final database
   :header-rows: 1

   * - Figure
     - E3
     - E4
   * - cells added, removed, moved
     - 1,525, 186, 0
     - 1,525, 186, 0
   * - cells resized
     - 0
     - 3
   * - nets rerouted, the stage's count
     - 809
     - 815
   * - setup, ``func``, slow / fast (ns)
     - +0.066 / +2.524
     - +0.143 / +2.524
   * - setup, ``shift``, slow / fast (ns)
     - +12.724 / +16.950
     - +13.002 / +16.950
   * - hold, both modes, slow / fast (ns)
     - +0.182 / +0.085
     - +0.182 / +0.085

T12, the top's sign-off on E4 with ``--record``, passed 30 checks and met every goal; it failed only because the two pending rows of the slack goals no longer had anything under them, and those rows are removed:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   FAIL  goals        14 of 16 items passed, 0 s
           fail pending/setup_slack_func_slow_1p08V_125C_ns: nothing fails under the pending row ...: remove the row
           fail pending/setup_slack_shift_slow_1p08V_125C_ns: nothing fails under the pending row ...: remove the row
   SIGNOFF FAIL das_top_spares (not signed off): 30 passed; failed: goals; not applicable: rebuilt, faults, record

.. list-table:: T12 against release 1.1 (T9) and T11, worst slack in ns
   :header-rows: 1

   * - Figure
     - Goal
     - Release 1.1
     - T11
     - T12
   * - setup, ``func``, slow / fast
     - at least +0.088 / +2.548
     - +0.098 / +2.559
     - +0.066 / +2.561
     - +0.143 / +2.560
   * - hold, ``func``, slow / fast
     - at least +0.156 / +0.061
     - +0.167 / +0.071
     - +0.182 / +0.085
     - +0.182 / +0.085
   * - setup, ``shift``, slow / fast
     - at least +12.771 / +16.964
     - +12.781 / +16.975
     - +12.726 / +16.977
     - +13.004 / +16.977
   * - hold, ``shift``, slow / fast
     - at least +0.156 / +0.061
     - +0.167 / +0.071
     - +0.182 / +0.085
     - +0.182 / +0.085
   * - cells added, moved, removed, resized
     - at most 1,600, 0, 186, 10
     -
     - 1,517, 0, 186, 0
     - 1,517, 0, 186, 3
   * - nets rerouted
     - at most 2,200
     -
     - 1,958
     - 1,964

With the two rows removed (commit 901ebab), T13, the whole sign-off with ``--release`` on the same database, ended in ``SIGNOFF PASS das_top_spares: 32 passed; not applicable: rebuilt, faults``, its record check comparing every figure with T12's.

The own checks on E4 passed as in M5 but for the spare coverage: the scan shift check through every chain, the revision query, and flat timing F7 on T12's extractions in both modes at both corners, whose figures equal F6's (setup at the slow corner in ``func`` +1.633, +1.851, +1.922 and +2.157 ns for ``u_ch0`` to ``u_ch3``, hold at the fast corner +0.129, +0.128, +0.121 and +0.140 ns, every path +0.207 / +0.043 ns). The stricter antenna deck reads A5's four nets, and the spare coverage is 221.2 um, both as listed. ``make handoff`` in the same build then collected release 1.2's hand-off views from E4 and the channel of R1, with both spare lists (41 files in the manifest).

M6, ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of commit 901ebab, ran in a copy of that build, where make found every stage of all five levels up to date by content. Every level passed the release bars and every own check ran, in 70 minutes:

.. code-block:: text

   SIGNOFF PASS das_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS das_channel_spares: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS das_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS das_top_eco: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS das_top_spares: 32 passed; not applicable: rebuilt, faults
   make signoff: every level SIGNOFF PASS, own checks passed, open as listed in signoff/pending: antenna-strict-eco antenna-strict-spares spare-coverage-das_top

Its hand-off views of release 1.2 equal those of the earlier ``make handoff`` file by file but for the six SPEF files, which each sign-off run extracts and dates anew; those were not compared further.

R6: release 1.2 from an empty build folder at its commit
--------------------------------------------------------

R6 is ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of the release 1.2 commit 901ebab with an empty build folder, the start of release 1.3. It took 3 h 11 min on 15 cores, longer than R1's 2 h 27 min because release 1.3's development runs and R7 shared the machine. Its last lines:

.. code-block:: text

   SIGNOFF PASS das_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS das_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS das_top_eco: 31 passed; not applicable: rebuilt, faults, record
   SIGNOFF PASS das_channel_spares: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS das_top_spares: 31 passed; not applicable: rebuilt, faults, record
   make signoff: every level SIGNOFF PASS, own checks passed, open as listed in signoff/pending: antenna-strict-eco antenna-strict-spares spare-coverage-das_top

The record left ``runs/signoff.csv`` unchanged, so every figure of the five levels equals the README's, which come from M5, E4, T12 and T13. The final databases, DEF files and netlists of release 1.0's channel and top, release 1.1's ECO top and both release 1.2 levels are byte for byte those of E4's build (a copy of R1's), and their GDS files differ only in their date records (``scripts/gds_dates.py``). The hand-off views equal M6's file by file, but for the time stamps inside the two GDS and six SPEF files (``make handoff-compare``: 33 identical, 8 differing only in time stamps). The own checks gave R1's results: flat timing, scan shift and the four-state check pass on every top, the revision query passes, every failing case fails as it must, the channel's spare coverage is 198.5 um, and the top's 221.2 um and the stricter deck's nets (release 1.1 five, release 1.2 four, at most 209.7) stand as listed. The pictures of both levels' spare groups drawn from R6's databases equal those drawn from E4's, byte for byte.

Own checks in M5
----------------

* Scan shift through every chain of the release 1.2 top and the release 1.2 channel under each instance: 50 chains, 11,335 flip-flops, no mismatch; 510 spare flip-flops set apart (142 in the top, 92 in each channel copy), each with its clock pin on a tie cell. ``make scan-check-unchained-bad`` and ``make scan-check-spare-clock-bad`` fail as they must.
* Four-state reset simulation of release 1.2's RTL (``make xcheck-spares``): PASS.
* Flat timing F6 on M5's extractions of both release 1.2 levels: PASS in both modes at the slow and fast corners. Per instance, setup at the slow corner in ``func`` is +1.633, +1.851, +1.922 and +2.157 ns (``u_ch0`` to ``u_ch3``) and hold at the fast corner +0.129, +0.128, +0.121 and +0.140 ns; every path together +0.207 / +0.043 ns.
* Spare coverage: the channel passes (198.5 um); the top fails (221.2 um), as listed.
* Stricter antenna deck A5: no net over 200 in the release 1.2 channel; in the top four nets, 209.7 and 209.2 at input gates of ``u_code``, 203.6 and 200.8 in the top's logic, where release 1.1's 202.2 is gone. Listed as a 'tool:' row.

The revision field
------------------

``make revision-query`` on E3's final database in M5 (the same as on D1's):

.. code-block:: text

   ID[0] = 0: net u_regs.u_revision.g_bit\[0\].low, driven by u_regs.u_revision.g_bit\[0\].u_low (sg13g2_tielo) at 1668.96 572.67
     other value: u_regs.u_revision.g_bit\[0\].u_high (sg13g2_tiehi) at 1667.52 576.45, 5.22 um away
     path to s_axi_rdata\[0\]_reg/D: revision_24580 (sg13g2_a22oi_1) -> revision_24583 (sg13g2_nand3_1) -> revision_24603 (sg13g2_a221oi_1) -> revision_24604 (sg13g2_nor3_1) -> revision_24605 (sg13g2_a21o_1)
   ID[2] = 0: ... other value ... 7.20 um away
   ID[1] and ID[3]: the other value abuts, 1.92 um away
   revision query: PASS, 4 bits each on a tie cell with the other value beside it

Each bit enters the read data at one input of an ``a22oi`` whose other input is the address decode, so the gates do not depend on the bit's value. All eight ties are dont_touch with their supplies joined. ``make revision-query-bad`` removes bit 2's other tie and requires the query to fail, which it does.

What failed on the way
----------------------

* The first copy stopped on a net that could not be made (ODB-0440), because the cone names of the new synthesis collide with release 1.1's ``eco_`` cells and nets. The stage now takes a prefix of its own (``ECO_PREFIX=revision``).
* ``access_address[2]`` has one net with six loads and no buffer tree, and the new cones need three more. Leaves that lack room now drive their loads through one buffer (``ECO_LEAF_BUFFER``), ``revision_leaf_buffer_0``.
* The first legalization spread the eight ties over up to 10 um, since all start at one place. Each other-value tie now tries both edges of its partner, legalized alone. Two pairs still have no free site at their partner's edge (5.22 and 7.20 um).
* Detailed routing took 18 minutes at six threads, with one round of antenna repair (eight diodes).
* The first trial of the sizing stage stopped in OpenSTA on an assertion in its timing graph: paths were read after a trial swap had rebuilt the graph. The stage now reads every candidate path before the trials.
* The sizing stages changed ``flow/spares_top.mk``, which the spare stage's checkpoint sums, so E4 ran the spare groups and the incremental route again. Both gave E3's figures.
