Channel port budgets
====================

Every port of ``das_channel`` is registered inside the channel next to its pin, and the top registers the other end, so each top-level wire has a whole ``clk_core`` cycle to itself. One budget per port group serves all four instances, the mirrored ones included. The budgets below are the first version. They rest on an Elmore estimate of the longest top-level wire of each group and on slow-corner Liberty figures, so every number on this page is an estimate until flat timing with extracted parasitics replaces it. They are written into ``constraints/das_channel_func.sdc`` and ``constraints/das_channel_shift.sdc``.

Wire model
----------

The wires are two-pin nets driven by ``sg13g2_buf_4`` and loaded by the input of another. The delay of a net of length l with k equally spaced repeaters of the same cell is equation (4) of "An Interconnect Optimization Algorithm in SOC Layout Design" (section 4.1):

.. code-block:: text

   T_k = [r l (k C_b + C_L) + c l (R_d + k R_b)] / (k + 1)
       + (k C_b + C_L)(k R_b + R_d) / (k + 1)
       + [r c l^2 - k r (C_b - C_L)^2 / c - k c (R_b - R_d)^2 / r] / (2 (k + 1))
       + k T_b

T_k holds the driver's resistance but not its intrinsic delay. The delay-optimal count is the least n for which one more repeater makes the net slower, which is equation (6) of the same section:

.. code-block:: text

   K_1 = R_b C_b + T_b
   K_3 = 2 T_b + C_b R_b + C_b R_d + C_L R_b - C_L R_d + (C_b - C_L) r l + c l (R_b - R_d)
         - r c l^2 / 2 - [r (C_b - C_L)^2 / c + c (R_b - R_d)^2 / r] / 2
   n   = ceil(-3/2 + sqrt(9/4 - K_3 / K_1)), and 0 where that is negative

The sign under the root is the one that follows from the quadratic formula in the first line of equation (6). The second line of that equation, as printed, carries a plus sign, which disagrees with equation (4) evaluated for k = 0, 1 and 2. The spacing is equation (10) of section 4.3, which for a driver and load equal to the repeater reduces to l / (n + 1).

Because the source, the repeaters and the load are all ``sg13g2_buf_4``, R_d = R_b and C_L = C_b, and K_3 = 2 T_b + 2 R_b C_b - r c l^2 / 2. A repeater therefore pays only beyond the length at which K_3 is zero, l = sqrt(4 (T_b + R_b C_b) / (r c)).

Kit figures
-----------

.. list-table::
   :header-rows: 1

   * - Symbol
     - Value
     - Source
   * - r, Metal3
     - 1.543 ohm/um
     - the flow platform's RC settings for IHP SG13G2 (``set_layer_rc``)
   * - c, Metal3
     - 0.183 fF/um
     - the same
   * - r, Metal4
     - 0.631 ohm/um
     - the same
   * - c, Metal4
     - 0.166 fF/um
     - the same
   * - R_d = R_b
     - 1.09 kohm
     - ``sg13g2_buf_4``, slow Liberty (1.08 V, 125 C), slope of the rising delay between 93.6 fF and 432 fF at 174 ps input transition
   * - T_b
     - 211 ps
     - the same line at zero load
   * - C_L = C_b
     - 3.63 fF
     - ``sg13g2_buf_4`` input A, rising capacitance, slow Liberty
   * - t_cq
     - 0.38 ns
     - ``sg13g2_sdfrbp_1`` clock to Q, slow Liberty
   * - t_su
     - 0.35 ns
     - ``sg13g2_sdfrbp_1`` setup of D, slow Liberty

The platform figures are used instead of the technology LEF's sheet resistance and area and edge capacitance, because they are fitted to extracted layouts and include coupling. The LEF's figures for a minimum-width wire (0.52 ohm/um and 0.09 fF/um on Metal3) give shorter delays. Metal3 is the slower layer, so every wire is costed as if it ran on Metal3 alone. A repeater then pays beyond 1.74 mm on Metal3 and 2.86 mm on Metal4.

Wire lengths
------------

The lengths follow from the floorplan of the plan. The die is about 3.5 x 2.1 mm, with channels of about 1,300 x 990 um on either side of a 900 um column, and the horizontal centre line at about 1.05 mm. Every channel's interface edge faces the column, and its code pins lie nearest the centre line.

.. list-table::
   :header-rows: 1

   * - Group
     - Far end at the top
     - Route
     - Length
   * - ``code_`` out
     - code server address register, at the address pins in the middle of ``u_code``
     - 0.83 mm from the centre line to the pin edge of ``u_code``, plus 0.45 mm across half the column
     - 1.3 mm
   * - ``code_`` in
     - read data registers along the pin edge of ``u_code``
     - as above, plus up to 0.38 mm because the data pins span the whole 784 um edge and the bus is broadcast to both sides
     - 1.7 mm
   * - ``sample_``, ``cfg_``, ``status_``, ``rst_core_n``
     - NCO outputs, register file and reset registers
     - about the width of the column
     - 0.9 mm
   * - ``lag_``
     - trace merge near the centre line
     - 0.45 mm across half the column, plus up to 0.15 mm along the pin edge
     - 0.6 mm
   * - ``scan_in``, ``scan_out``
     - test pins on the south edge
     - up to 2.0 mm north and 0.45 mm across
     - 2.5 mm

The plan gives about 1 mm for the code pins. With ``u_code`` at the north end of a 2.1 mm die the geometry above gives 1.3 mm for the request and 1.7 mm for the furthest data bit. The longer figures are used.

Budget rule
-----------

The cycle P less the setup uncertainty u holds the launching register's clock to Q, the wire and the capturing register's setup. What is left, S, is shared equally between the two levels, so that each has the same room for the buffer and placement between its register and the pin:

.. code-block:: text

   S            = P - u - t_cq - t_su - T_b - T_n
   input delay  = t_cq + T_b + T_n + S / 2
   output delay = T_n - R_d (c s + C_b) + t_su + S / 2
   output load  = c s + C_b

The driving cell in the SDC (``sg13g2_buf_4``) adds only the part of its delay that the pin's own load causes, so the top driver's T_b and its charge of the wire are both in the input delay. The channel's own output buffer drives the first wire segment s, which it sees as its load, so the part of T_n that the buffer's resistance causes is taken out of the output delay. Every budget is written against the mean clock arrival at the channel's registers, and the -min delays are 0 on inputs and outputs. In ``func`` P is 8.695 ns. In ``shift`` P is 40 ns, so the same rule gives each level about half of the longer cycle.

.. list-table:: First budgets (estimates)
   :header-rows: 1

   * - Group
     - Ports
     - l (mm)
     - n
     - T_n (ns)
     - Load (fF)
     - ``func`` delay (ns)
     - ``shift`` delay (ns)
   * - ``code_`` out
     - ``code_req``, ``code_addr``
     - 1.3
     - 0
     - 0.51
     - 241
     - 4.09
     - 19.75
   * - ``code_`` in
     - ``code_data``, ``code_valid``
     - 1.7
     - 0
     - 0.76
     -
     - 4.72
     - 20.38
   * - ``sample_``
     - ``sample_data``, ``sample_valid``, ``sample_first``
     - 0.9
     - 0
     - 0.30
     -
     - 4.49
     - 20.15
   * - ``cfg_``
     - ``cfg_enable``, ``cfg_scale_fwd``, ``cfg_scale_inv``
     - 0.9
     - 0
     - 0.30
     -
     - 4.49
     - 20.15
   * - reset
     - ``rst_core_n``
     - 0.9
     - 0
     - 0.30
     -
     - 4.49
     - 20.15
   * - ``status_``
     - ``status_readout``, ``status_sequence``, ``status_saturated``, ``status_late``, ``status_code_miss``
     - 0.9
     - 0
     - 0.30
     - 168
     - 4.07
     - 19.72
   * - ``lag_`` out
     - ``lag_data``, ``lag_valid``, ``lag_last``
     - 0.6
     - 0
     - 0.18
     - 113
     - 4.07
     - 19.72
   * - ``lag_`` in
     - ``lag_ready``
     - 0.6
     - 0
     - 0.18
     -
     - 4.43
     - 20.08
   * - scan in
     - ``scan_in``, ``scan_en`` (``shift`` only)
     - 2.5
     - 1
     - 1.17
     -
     - 4.93
     - 20.58
   * - scan out
     - ``scan_out``
     - 2.5
     - 1
     - 1.17
     - 232
     - 4.43
     - 20.09

No functional group needs a repeater. The longest, the code data at 1.7 mm, is 44 um short of the length at which one would pay, and a repeater there would add about 10 ps. The scan wires need one, 1.25 mm from the source. The functional wires take at most 0.8 ns of the 8.695 ns cycle, so the share S / 2 is between 3.2 and 3.7 ns on each side, and the budgets are dominated by the equal split rather than by the wire.

``test_mode`` is held by case analysis in both modes and ``scan_en`` in ``func``, so neither has a delay there. ``clk_core`` takes the driving cell too.

Record
------

The first flat timing with extracted parasitics read the routed top of commit e4d14c8 (the flow's own extraction, one nominal RC corner, for both corners) and the channel of the signoff run S4 (the signoff command's slow and fast extractions), in ``func`` and ``shift`` at the slow and fast corners. Every group of every instance met with margin, so the second version keeps every budget. The reset group was the one candidate for a change, because the channel view asks 4.84 ns of setup at ``rst_core_n`` and the top missed it by 0.08 ns after its clock tree. Flat timing gives that pin 5.5 ns of setup slack in each instance, so the miss is the view's and not the wire's, and the top met it after routing. The table gives each instance's worst slack in ``func``, setup at the slow corner and hold at the fast corner, in ns.

.. list-table:: Budget record
   :header-rows: 1

   * - Group
     - First (ns)
     - Second (ns)
     - ``u_ch0`` setup / hold
     - ``u_ch1`` setup / hold
     - ``u_ch2`` setup / hold
     - ``u_ch3`` setup / hold
   * - ``code_``
     - 4.09 out, 4.72 in
     - unchanged
     - 5.321 / 0.273
     - 5.338 / 0.335
     - 4.971 / 0.328
     - 5.217 / 0.382
   * - ``sample_``
     - 4.49
     - unchanged
     - 5.654 / 0.264
     - 5.850 / 0.366
     - 6.002 / 0.319
     - 5.974 / 0.413
   * - ``cfg_``
     - 4.49
     - unchanged
     - 5.313 / 0.393
     - 5.009 / 0.329
     - 5.532 / 0.376
     - 5.847 / 0.300
   * - reset
     - 4.49
     - unchanged
     - 5.581 / 0.670
     - 5.535 / 0.665
     - 5.674 / 0.583
     - 5.581 / 0.620
   * - ``status_``
     - 4.07
     - unchanged
     - 6.498 / 0.227
     - 6.563 / 0.184
     - 6.480 / 0.265
     - 6.354 / 0.273
   * - ``lag_``
     - 4.07 out, 4.43 in
     - unchanged
     - 6.543 / 0.113
     - 6.376 / 0.133
     - 5.917 / 0.203
     - 6.413 / 0.214
   * - scan
     - 4.93 in, 4.43 out
     - unchanged
     - 1.942 / 0.423
     - 2.066 / 0.358
     - 2.402 / 0.314
     - 2.710 / 0.245

In ``shift`` the worst slack of these groups was at least 14.5 ns for setup, with the same hold figures. The skew between the registers on either side of a group stayed between -0.18 and +0.19 ns at the slow corner. These figures rest on the flow's nominal extraction of the top and are estimates until the signoff command's extraction of the top replaces it. The run is recorded in the runs table as F1.

The flat timing was repeated as F2 on the signoff command's own extractions of both levels: the top of sign-off run T4 (its slow and fast parasitics, capacitance times 1.12 and 0.88) and the channel of S5, all four instances, both modes and both corners. It passed, and no figure asks for a third budget version. The table gives each instance's worst slack over its port groups in ``func``, in ns, and the group that set it.

.. list-table:: Flat timing F2, worst port-group slack by instance
   :header-rows: 1

   * - Instance
     - Setup, slow
     - Hold, fast
     - Worst group without scan, setup slow
     - Skew at the slow corner
   * - ``u_ch0``
     - 1.817 (``scan_``)
     - 0.128 (``lag_``)
     - 5.097 (``cfg_``)
     - -0.150 to +0.098
   * - ``u_ch1``
     - 1.949 (``scan_``)
     - 0.130 (``lag_``)
     - 4.813 (``cfg_``)
     - -0.170 to +0.156
   * - ``u_ch2``
     - 2.322 (``scan_``)
     - 0.198 (``lag_``)
     - 4.813 (``code_``)
     - -0.264 to +0.234
   * - ``u_ch3``
     - 2.664 (``scan_``)
     - 0.196 (``lag_``)
     - 5.098 (``code_``)
     - -0.262 to +0.233

In ``shift`` the worst group setup slack was 14.175 ns (slow) and the hold figures were those of ``func``. Over every path of the flat design the worst slack was +0.173 ns for setup (slow, ``beat_data[55]_reg``) and +0.062 ns for hold (fast). The skew between the registers on either side of a group stayed between -0.264 and +0.234 ns at the slow corner.
