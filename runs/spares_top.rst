Release 1.2 at the top: the revision field and spare groups (D1, E3, T10)
=========================================================================

Release 1.2's top stage (``flow/spares_top.mk``) starts from release 1.1's final ECO top database ``build/das_top_eco/6_final.odb``. It synthesizes the RTL with both patches, copies the revision field's read-data cones in by release 1.1's method (``flow/eco_overflow_top.tcl`` under new optional settings, which leave release 1.1's path as it was: the release run rebuilt release 1.1's database byte for byte E1's), adds the spare groups (``flow/spares.tcl``), routes incrementally, repairs one corner a session and streams the layout with the release 1.2 channel's. D1 was the first development run, at six threads with release 1.0's channel views. E3 is the stage's run in the release run M5, at the pinned eight threads with release 1.2's channel views, and T10 its sign-off.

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

Setup at the slow corner is missed in both modes against the goal of no loss beyond 10 ps. In ``func`` the worst path is the core reset into ``u_ch2/rst_core_n`` (required 5.89 ns, arrival 5.82 ns), in ``shift`` ``scan_en`` into ``u_ch0/scan_en``. Neither path gained a load. The clock path of the worst ``func`` path on the first trial showed the cause: the ``clk_core`` port net carried 0.254 pF against 0.228 pF in release 1.1 with the same wire length, so its delay and that of the first buffer grew by 30 ps, and every clock is about 40 ps later. The extra capacitance is coupling to the spare groups' tie wires beside the clock trunk, and the router also took up about 1,000 nets that the stage did not touch. Hold improved by 11 ps. Repair found nothing to do above its margin, and setup repair cannot rebuild the reset tree (RSZ-0074).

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
