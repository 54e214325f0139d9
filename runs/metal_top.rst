Release 1.3 at the top: the first metal-only ECO (E5, T14 to T16, E6, T17, F8, R7)
=====================================================================================

Release 1.3's stage (``flow/metal_top.mk``) starts from release 1.2's final top database ``build/das_top_spares/6_final.odb``. It synthesizes the RTL with all three patches, compares cones with release 1.2's synthesized netlist, joins the AND gates of the code server's fix from one spare group, moves ``ID[0]`` to its ``tiehi``, and routes the changed nets alone on Metal1 to Metal4 in a scratch session in which every other wire is held. E5 is the stage's development run on a copy of E4's release 1.2 databases (the same design and flow as the release 1.2 commit), with T14 and T15 its trial sign-offs and T16 the run that recorded its figures. E6 is the stage on R6, the rebuild of release 1.2 from an empty build folder at its commit.

Cone comparison
---------------

Exactly the three planned points change, the stage's first check:

.. code-block:: text

   old netlist build/das_top_spares/1_synth.v: 20450 cells, 4945 registers
   new netlist build/das_top_metal/1_synth.v: 20484 cells, 4945 registers
   new registers: 0
   points of other structure: 1389, proved equal: 1386, changed: 3
     changed s_axi_rdata[0]_reg/D (taken as changed, proof: changed)
     changed u_regs.window_acknowledge_reg/D
     changed u_server.window_loaded_reg/D

The comparison's cone copy (106 gates) is not used. A metal-only release adds no cell, so each changed point is mapped by hand in ``flow/metal_edit.tcl``: the two ANDs on spare gates, and the revision bit by moving its load pin.

Spares and nets
---------------

.. code-block:: text

   group g38, request joined at net17216
   u_server.window_loaded_reg/D: spare_g38_nand2_1_0 (sg13g2_nand2_1) and spare_g38_inv_1_0 (sg13g2_inv_1), 93.2 and 100.6 um from the register
   u_regs.window_acknowledge_reg/D: spare_g38_nand2_1_1 (sg13g2_nand2_1) and spare_g38_inv_1_1 (sg13g2_inv_1), 165.6 and 142.6 um from the register
   revision_24580/A1: from u_regs.u_revision.g_bit\[0\].low to u_regs.u_revision.g_bit\[0\].high
   changed nets: 11

``window_request`` climbs to Metal5 (three Via4 cuts, 308.6 um), so its wire is held. The gates join ``net17216``, the request behind the hold buffer ``hold17235`` through which the code server already reads it. The report before routing (``metal_nets_start.rpt``, excerpt):

.. code-block:: text

   net                       length um  layers and vias; um beside the reset and scan enable trees and the clk_core port net
   u_regs.window_request         308.6  Metal2 34.9 Metal3 58.0 Metal4 178.1 Metal5 37.6; ... Via4_YX x3; beside trees: net16315 1.0, net16313 0.7
   _01677_                        10.4  Metal2 4.4 Metal3 6.0; Via1_YY x2 Via2_YX x2; beside trees: net13864 0.4
   _01679_                        27.8  Metal2 15.2 Metal3 12.7; Via1_YY x2 Via2_YX x2; beside trees: net16359 2.1
   net17216                       10.8  Metal2 2.7 Metal3 8.1; Via1_XY x3 Via2_YX x4; beside trees: none

and after it (``metal_nets_final.rpt``):

.. code-block:: text

   _01677_                               97.2  Metal2 15.7 Metal3 81.5; ...; beside trees: none
   _01679_                              189.0  Metal2 121.0 Metal3 66.5 Metal4 1.5; ...; beside trees: none
   metal_u_regs_window_acknowledge_reg_d  136.0  Metal1 45.9 Metal2 90.1; ...; beside trees: none
   metal_u_server_window_loaded_reg_d     102.1  Metal1 79.8 Metal2 17.6 Metal3 4.6; ...; beside trees: none
   net17216                             194.7  Metal2 117.6 Metal3 77.1; ...; beside trees: none

Development of the routing step
-------------------------------

- The first scratch routing held every other net as special wires and converged to no violation in four passes and 24 s. Its new copy of ``net17216`` ran 11.4 um beside the reset tree net ``net13833``, and ``metal_u_regs_window_acknowledge_reg_d`` 4.0 um beside ``net16375``.
- Widening every tree wire by one track in the scratch session kept the router off them, but the widened shapes covered pins, and routing stopped with three shorts against them after five minutes.
- Widening only wires of 10 um or more, sideways only, on Metal1 to Metal4, routed clean in 25 s with no new wire beside a guarded net.
- T14, the first trial sign-off, failed ``routing`` on six Metal2 min-area violations of the new nets: the splice had dropped the router's patch rectangles, because the wire decoder gives Python no patch and the shape iterator skips them. The splice now takes each patch from the scratch session's DEF and requires each spliced net's DEF routing to equal the scratch session's statement for statement.
- T15, the second trial sign-off, passed 31 checks, frozen and every goal among them, and failed only ``record``, since ``runs/signoff.csv`` had no row for the new configuration. T16 recorded the figures.

E6 on the rebuilt start
-----------------------

R6 rebuilt release 1.2 from an empty build folder at its commit, and its final top database, DEF and netlist are byte for byte those of E4 (GDS apart from their date records), so E6 started from exactly E5's start. E6 (``make das_top_metal-final das_top_metal-report`` on a fresh clone of ed525d5, in a copy of R6's build, 8 min 33 s with the timing reports) gave a final database, DEF and netlist byte for byte E5's. Its stage report:

.. code-block:: text

   cells_added                   0
   cells_removed                 0
   cells_resized                 0
   cells_moved                   0
   nets_rerouted                11  (7 of the start's nets, 4 new)
   spares and dont_touch in the final database
     spare cells 1278, dont_touch 1136, not dont_touch 142 (the 142 spare flip-flops are never dont_touch, since the tree builder stops on them)
     used 4, still free with every input on its group's tie nets 1274
     spare_g38_inv_1_1 sg13g2_inv_1 at 1548.96 831.60, dont_touch 1: Y metal_u_regs_window_acknowledge_reg_d, A metal_u_regs_window_acknowledge_reg_n
     spare_g38_inv_1_0 sg13g2_inv_1 at 1539.36 846.72, dont_touch 1: Y metal_u_server_window_loaded_reg_d, A metal_u_server_window_loaded_reg_n
     spare_g38_nand2_1_1 sg13g2_nand2_1 at 1540.80 846.72, dont_touch 1: Y metal_u_regs_window_acknowledge_reg_n, A _01679_, B net17216
     spare_g38_nand2_1_0 sg13g2_nand2_1 at 1546.56 846.72, dont_touch 1: Y metal_u_server_window_loaded_reg_n, A _01677_, B net17216
   scratch routing: 4 detailed route passes, violations 3 4 1 0

The layer comparison with release 1.2's GDS (``make mask-compare-metal``):

.. code-block:: text

   cells with differences (shapes as drawn, counted flat): das_top 462
   layer                gds  only in first  only in second
   Metal1               8/0             14              37
   Via1                19/0             14              34
   Metal2              10/0             75             116
   Via2                29/0             28              38
   Metal3              30/0             40              57
   Via3                49/0              0               4
   Metal4              50/0              0               5
   7 layers differ: Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4
   held layers unchanged: Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2

Sign-off
--------

T17, ``signoff run signoff/das_top_metal.toml --release`` on E6 (38 min at four jobs, while R6 and R7 ran): SIGNOFF PASS, 32 checks, frozen with the six held layers and all 14 goals among them.

.. list-table:: Goals, written before T14, against T17
   :header-rows: 1

   * - Figure
     - Goal
     - T17
   * - cells added, removed, moved, resized
     - 0 each
     - 0, 0, 0, 0
   * - nets rerouted
     - at most 11
     - 11
   * - setup, func, slow / fast
     - at least +0.133 / +2.551 ns
     - +0.143 / +2.560 ns
   * - hold, func, slow / fast
     - at least +0.172 / +0.075 ns
     - +0.182 / +0.085 ns
   * - setup, shift, slow / fast
     - at least +12.994 / +16.967 ns
     - +13.004 / +16.977 ns
   * - hold, shift, slow / fast
     - at least +0.172 / +0.075 ns
     - +0.182 / +0.085 ns

Every worst slack equals release 1.2's (T13). The worst setup path in ``func`` is still the core reset into ``u_ch2`` (+0.14 ns), and the stage's path reports of the two databases differ by at most 1 ps, on paths from ``u_regs.window_acknowledge_reg``. The goals were written from T13's figures before R6 ended, and R6's sign-off of release 1.2 gave the same figures, so they rest on R6's too.

Own checks on E6, in the copy of R6's build:

- F8, flat timing of the four instances on T17's extraction and the release 1.2 channel's: PASS in both modes at both corners, every path setup +0.207 / +2.575 ns (func slow / fast) and +14.686 / +16.984 ns (shift), hold +0.158 / +0.043 ns, worst port-group setup +1.633 ns (``u_ch0``, scan ports), as F7.
- Scan shift check: PASS, 50 chains, 11,335 flip-flops, 510 spare flip-flops set apart with their clocks tied.
- Four-state reset check of release 1.3's RTL: PASS.
- Revision query with metal revision 1: PASS, ``ID[0]`` on ``u_regs.u_revision.g_bit[0].u_high`` (its ``tielo`` 5.22 um away), bits 3 to 1 on their ``tielo``, each with a path of five gates to its read-data register; the same query rejects release 1.2's top.
- Mask comparison: PASS as above; it rejects a copy of the layout with one Metal5 box added.
- The stricter antenna deck was run on E5's GDS (A6, 19 min on two threads), which equals E6's apart from its date records: the four nets of release 1.2 (209.7, 209.2, 203.6 and 200.8) and no other, a 'tool:' row in ``signoff/pending``. It was not run again on E6's.

What was not done: no sizing was possible, so the stage would have had no remedy for a slack loss; none occurred. The cone comparison's 106 copied gates are not used, and no check compares the hand mapping with them; ``equiv`` compares the final netlist with release 1.3's synthesized one and passes.

R7: make signoff from an empty build folder
-------------------------------------------

R7 is ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of the release 1.3 commit ed525d5 with an empty build folder. It took 3 h 33 min, its first two hours beside R6 and E6's runs on the same 15 cores. Its last lines:

.. code-block:: text

   SIGNOFF PASS das_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS das_channel_spares: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS das_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS das_top_eco: 31 passed; not applicable: rebuilt, faults, record
   SIGNOFF PASS das_top_spares: 31 passed; not applicable: rebuilt, faults, record
   SIGNOFF PASS das_top_metal: 31 passed; not applicable: rebuilt, faults, record
   make signoff: every level SIGNOFF PASS, own checks passed, open as listed in signoff/pending: antenna-strict-eco antenna-strict-spares antenna-strict-metal spare-coverage-das_top

The record rewrote ``runs/signoff.csv`` with every value as committed (only the order of two blocks of rows moved). Release 1.3's final database, DEF and netlist are byte for byte E6's, and its GDS differs only in date records. The own checks of every release passed as in R6 and E6, each failing case failed as it must, and the stricter deck on R7's release 1.3 GDS read the four nets of release 1.2 (209.7, 209.2, 203.6, 200.8). ``make handoff`` built release 1.3's views with ``das_top_masks.txt`` and ``das_top_spares_used.txt``.
