Channel port budgets
====================

Every port of ``das_channel`` is registered inside the channel next to its pin, and the top registers the other end, so each top-level wire has a whole ``clk_core`` cycle to itself. One budget per port group serves all four instances, the mirrored ones included. The first version below rests on an Elmore estimate of the longest top-level wire of each group and on slow-corner Liberty figures. The second version, which is in force, applies the same rule to the figures of flat timing with extracted parasitics (section Record). It is written into ``constraints/das_channel_func.sdc`` and ``constraints/das_channel_shift.sdc``, and the same values are the port limits of the channel's signoff configuration, one entry per group and mode.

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

The first flat timing with extracted parasitics (F1) read the routed top of commit e4d14c8 with the flow's own nominal extraction and met with margin in every group. It was repeated as F2 on the signoff command's own extractions of both levels: the top of sign-off run T4 (its slow and fast parasitics, capacitance times 1.12 and 0.88) and the channel of S5, all four instances, both modes and both corners. F2 passed. Its worst path over the flat design was +0.173 ns for setup (slow, ``beat_data[55]_reg``) and +0.062 ns for hold (fast), and the skew between the registers on either side of a group stayed between -0.264 and +0.234 ns at the slow corner.

The second version is derived from F2. The flat timing script reports, for every channel pin of every instance, the top side of the pin against the clock arrival at that instance's reference register, which is the register nearest its mean clock arrival and the one the channel's own constraints count from. The late arrival is used for setup and the early one for hold. For an input the figure is the latest arrival A at the pin, and for an output it is the earliest required time R at the pin. The arrival is read at the first cell inside the channel, so it includes the few picoseconds of the channel's own stub, which the channel's timing then counts twice. The wire figure runs from the launching register's output to the pin, or from the pin to the capturing register's input, with the top's repeaters included. The load is the capacitance that the channel's output buffer drives in the flat design.

The budget rule is applied with A in place of t_cq + T_b + T_n and with the measured load C in place of c s + C_b. For an output, O = P - u - R takes the place of T_n - R_d (c s + C_b) + t_su. S is still shared equally:

.. code-block:: text

   input delay  = (P - u - t_su + A) / 2
   output delay = (P - u - t_cq - T_b - R_d C + O) / 2

Each group takes the worst instance, which is the largest A or the smallest R at the slow corner, and the largest load rounded up to 5 fF. The fast corner gives smaller figures in every group. One set serves all four instances, with no override for any of them.

.. list-table:: Budget versions (ns, load in fF)
   :header-rows: 1

   * - Group
     - Ports
     - ``func`` first
     - ``func`` second
     - ``shift`` first
     - ``shift`` second
     - Load first
     - Load second
   * - ``code_`` out
     - ``code_req``, ``code_addr``
     - 4.09
     - 4.25
     - 19.75
     - 19.90
     - 241
     - 135
   * - ``code_`` in
     - ``code_data``, ``code_valid``
     - 4.72
     - 5.02
     - 20.38
     - 20.67
     -
     -
   * - ``sample_``
     - ``sample_data``, ``sample_valid``, ``sample_first``
     - 4.49
     - 4.75
     - 20.15
     - 20.41
     -
     -
   * - ``cfg_``
     - ``cfg_enable``, ``cfg_scale_fwd``, ``cfg_scale_inv``
     - 4.49
     - 4.94
     - 20.15
     - 20.59
     -
     -
   * - reset
     - ``rst_core_n``
     - 4.49
     - 4.93
     - 20.15
     - 19.69
     -
     -
   * - ``status_``
     - ``status_readout``, ``status_sequence``, ``status_saturated``, ``status_late``, ``status_code_miss``
     - 4.07
     - 4.26
     - 19.72
     - 19.92
     - 168
     - 125
   * - ``lag_`` out
     - ``lag_data``, ``lag_valid``, ``lag_last``
     - 4.07
     - 4.48
     - 19.72
     - 20.13
     - 113
     - 175
   * - ``lag_`` in
     - ``lag_ready``
     - 4.43
     - 4.73
     - 20.08
     - 20.38
     -
     -
   * - scan in
     - ``scan_in``, ``scan_en`` (``shift`` only)
     - 4.93
     - 6.46
     - 20.58
     - 29.86
     -
     -
   * - scan out
     - ``scan_out``
     - 4.43
     - 6.04
     - 20.09
     - 27.96
     - 232
     - 140

Every -min delay stays 0 in both versions. Flat timing gives no input an arrival earlier than 0.161 ns after the early reference arrival (``sample_`` of ``u_ch2``, fast corner), and no output a hold requirement later than -0.036 ns (``lag_`` of ``u_ch0``, fast corner). A -min of 0 with the 0.05 ns hold uncertainty is therefore the stricter bound in every group. The reset has no hold check at either level.

The measured figures behind each change are below, from the slow corner of F2, with the instance that set them. The wire is that instance's worst, against the first version's T_n. Every functional group got later at the pin than the Elmore estimate, mostly because the top's own clock skew to the channel and the top's repeaters are now in the figure, so every functional budget rose and the channel's share fell. The scan figures carry the top's own scan port delay (3.48 ns in ``func``), which the first version left out. The ``shift`` reset is the one group that fell, because it comes straight from the top's pin in test mode and reaches the channel before the reference register's clock.

.. list-table:: Measured figures (F2, slow corner, ns and fF)
   :header-rows: 1

   * - Group
     - Set by
     - ``func`` A or R
     - ``shift`` A or R
     - Wire (T_n first)
     - Load
   * - ``code_`` out
     - ``u_ch1``
     - R 7.649, O 0.796
     - R 38.954, O 0.796
     - 0.473 (0.51)
     - 133.8
   * - ``code_`` in
     - ``u_ch2``
     - A 1.940
     - A 1.940
     - 1.160 (0.76)
     -
   * - ``sample_``
     - ``u_ch1``
     - A 1.414
     - A 1.414
     - 0.794 (0.30)
     -
   * - ``cfg_``
     - ``u_ch1``
     - A 1.789
     - A 1.789
     - 1.013 (0.30)
     -
   * - reset
     - ``u_ch1``
     - A 1.757
     - A -0.027
     - 1.392, ``shift`` 2.946 (0.30)
     -
   * - ``status_``
     - ``u_ch3``
     - R 7.633, O 0.812
     - R 38.938, O 0.812
     - 0.604 (0.30)
     - 121.0
   * - ``lag_`` out
     - ``u_ch2``
     - R 7.150, O 1.295
     - R 38.455, O 1.295
     - 0.991 (0.18)
     - 171.2
   * - ``lag_`` in
     - ``u_ch2``
     - A 1.363
     - A 1.363
     - 0.600 (0.18)
     -
   * - scan in
     - ``u_ch0``
     - A 4.832
     - A 20.324
     - 1.350, ``shift`` 4.339 (1.17)
     -
   * - scan out
     - ``u_ch0``, load ``u_ch2``
     - R 4.075, O 4.370
     - R 22.844, O 16.906
     - 1.177 (1.17)
     - 137.9

F3 is the flat timing run on the final databases of the clean rebuild M1 (commit d88d248), in which both levels were rebuilt with the second version. It read the final netlists and the signoff command's extractions of sign-off runs S6 (channel) and T5 (top), all four instances, both modes and both corners, and passed. Its worst path over the flat design was +0.197 ns for setup (slow, ``u_merge.g_entry[31].u_gate.u_cell/GATE``) and +0.043 ns for hold (fast, ``u_ch1/u_bank0.u_macro/B_DIN[4]``), and the skew between the registers on either side of a group stayed between -0.278 and +0.300 ns at the slow corner.

The table below gives each instance's worst flat slack in ``func``, setup at the slow corner and hold at the fast corner, in ns, on the first budgets (F2) and on the final databases with the second budgets (F3). Both runs report a prefix group over both directions, so ``code_``, ``lag_`` and scan each have one figure. In ``shift`` the worst group setup slack was 14.175 ns in F2 and 14.470 ns in F3 (``u_ch0`` scan). The ``shift`` hold figures were those of ``func`` in F2, and in F3 they differ only in the scan group, by at most 4 ps, with no hold check on the reset.

.. list-table:: Worst flat slack by instance (setup / hold, ns)
   :header-rows: 1

   * - Group
     - ``u_ch0`` F2
     - ``u_ch1`` F2
     - ``u_ch2`` F2
     - ``u_ch3`` F2
     - ``u_ch0`` F3
     - ``u_ch1`` F3
     - ``u_ch2`` F3
     - ``u_ch3`` F3
   * - ``code_``
     - 5.218 / 0.264
     - 5.306 / 0.326
     - 4.813 / 0.308
     - 5.098 / 0.351
     - 5.226 / 0.223
     - 5.339 / 0.301
     - 4.844 / 0.300
     - 5.083 / 0.341
   * - ``sample_``
     - 5.671 / 0.236
     - 5.665 / 0.344
     - 5.950 / 0.310
     - 5.895 / 0.427
     - 5.673 / 0.292
     - 5.684 / 0.279
     - 5.882 / 0.359
     - 5.779 / 0.347
   * - ``cfg_``
     - 5.097 / 0.377
     - 4.813 / 0.327
     - 5.476 / 0.378
     - 5.779 / 0.304
     - 5.537 / 0.299
     - 5.453 / 0.314
     - 5.946 / 0.410
     - 5.742 / 0.295
   * - reset
     - 5.509 / 0.663
     - 5.432 / 0.667
     - 5.599 / 0.595
     - 5.519 / 0.628
     - 4.530 / 0.855
     - 4.499 / 0.842
     - 4.341 / 0.888
     - 4.514 / 0.886
   * - ``status_``
     - 6.463 / 0.235
     - 6.611 / 0.178
     - 6.437 / 0.254
     - 6.357 / 0.253
     - 6.469 / 0.180
     - 6.622 / 0.168
     - 6.157 / 0.284
     - 6.313 / 0.273
   * - ``lag_``
     - 6.544 / 0.128
     - 6.347 / 0.130
     - 6.002 / 0.198
     - 6.341 / 0.196
     - 5.937 / 0.115
     - 6.059 / 0.112
     - 5.466 / 0.102
     - 5.616 / 0.123
   * - scan
     - 1.817 / 0.384
     - 1.949 / 0.336
     - 2.322 / 0.287
     - 2.664 / 0.240
     - 1.653 / 0.410
     - 1.864 / 0.378
     - 2.020 / 0.354
     - 2.157 / 0.246

The channel of S5 was timed against both versions on its own, with the signoff command's extraction of S5, before the rebuild. The table gives the worst slack of each group, setup at the slow corner and hold at the fast corner, in ns. Every group meets the second version. The functional scan ports keep the least room (0.107 ns at ``scan_out``, 0.612 ns at ``scan_in``), because the top's scan port delay moved most of the cycle to the top's side, so the channel must not lengthen its scan paths in the rebuild.

.. list-table:: Channel of S5 on its own (setup slow / hold fast, ns)
   :header-rows: 1

   * - Group
     - ``func`` first
     - ``func`` second
     - ``shift`` first
     - ``shift`` second
   * - ``code_`` out
     - 1.999 / 0.589
     - 2.326 / 0.438
     - 17.644 / 0.589
     - 17.981 / 0.438
   * - ``code_`` in
     - 2.057 / 0.106
     - 1.757 / 0.106
     - 17.702 / 0.106
     - 17.412 / 0.106
   * - ``sample_``
     - 2.431 / 0.096
     - 2.171 / 0.096
     - 18.076 / 0.096
     - 17.816 / 0.096
   * - ``cfg_``
     - 2.458 / 0.092
     - 2.008 / 0.092
     - 18.103 / 0.092
     - 17.663 / 0.092
   * - reset
     - 2.730 / 0.155
     - 2.290 / 0.155
     - 12.814 / 0.155
     - 13.274 / 0.155
   * - ``status_``
     - 2.780 / 0.376
     - 2.787 / 0.315
     - 18.435 / 0.376
     - 18.432 / 0.315
   * - ``lag_`` out
     - 3.155 / 0.287
     - 2.460 / 0.376
     - 18.810 / 0.287
     - 18.115 / 0.376
   * - ``lag_`` in
     - 3.223 / 0.065
     - 2.923 / 0.065
     - 18.878 / 0.065
     - 18.578 / 0.065
   * - scan in
     - 2.142 / 0.053
     - 0.612 / 0.053
     - 14.143 / 0.053
     - 4.863 / 0.053
   * - scan out
     - 1.297 / 0.555
     - 0.107 / 0.424
     - 16.942 / 0.555
     - 9.492 / 0.424
