Release 1.2 at the top: development run D1
==========================================

Release 1.2's top stage (``flow/spares_top.mk``) starts from release 1.1's final ECO top database ``build/das_top_eco/6_final.odb``. It synthesizes the RTL with both patches, copies the revision field's read-data cones in by release 1.1's method, adds the spare groups, routes incrementally, repairs one corner a session and streams the layout with the channel's. D1 ran the whole chain at six threads with release 1.0's channel views and layout (``SPARES_CHANNEL=build/das_channel``), because release 1.2's channel was not built yet. Its figures are therefore those of a development run and not of the release.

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

The proof already finds bits 3 to 1 changed, because a named tie is a free input and not a constant. The forced points keep that true whatever the proof says.

Figures
-------

.. list-table:: D1 against release 1.1's final database
   :header-rows: 1

   * - Figure
     - Stage report (``eco.rpt``)
     - Signoff command, ``frozen``
   * - cells added
     - 1,309: 8 revision ties, 231 revision cone cells (one a leaf buffer), 1,062 spares in 59 groups, 8 antenna diodes
     - 1,301
   * - cells removed
     - 186 (the six old cones' gates and 64 hold delay cells on their nets)
     - 186
   * - cells moved, resized
     - 0, 0
     - 0, 0
   * - nets rerouted
     - 749 (215 of the start's nets whose wires the stage destroyed, 534 new)
     - 1,721

.. list-table:: Worst slack, one mode and corner a session (ns)
   :header-rows: 1

   * - Mode
     - Setup slow, 1.1
     - Setup slow, D1
     - Hold fast, 1.1
     - Hold fast, D1
   * - ``func``
     - +0.098
     - +0.075
     - +0.071
     - +0.086
   * - ``shift``
     - +12.783
     - +12.725
     - +0.071
     - +0.086

The signoff command read the same: setup +0.0745 ns in ``func`` at the slow corner, hold +0.0856 ns at the fast corner. The goal of no loss above 10 ps is missed by setup at the slow corner in both modes. In ``func`` the worst path is still the core reset into a channel, now into ``u_ch2`` (+0.100 in release 1.1), with its launch clock 46 ps later. In ``shift`` it is ``scan_en`` into ``u_ch0/scan_en``, 0.11 ns later. Neither path gained a load: the detailed router took up these long nets and the clock tree around the new cells, since it reroutes about 1,000 nets that the stage did not touch. Repair found nothing to do above its margin of 0.05 ns, and setup repair cannot rebuild the reset tree anyway (RSZ-0074).

The revision field
------------------

``make revision-query`` on D1's final database:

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

Unchecked
---------

The release 1.2 channel's views and layout, the scan shift check and the stricter antenna deck were not run on D1. The spare coverage that the groups' stage reports is 226.9 um at most, with 387 cells beyond 200 um.
