Release 1.3 at the top: the first metal-only ECO (E5, T14 to T16, E6)
=====================================================================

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
