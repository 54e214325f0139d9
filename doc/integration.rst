Integration notes
=================

``das_top`` is a rectangular hard block of 3,433.44 x 1,931.58 um in IHP SG13G2. It holds four copies of the hardened channel ``das_channel`` at its corners and its own logic and the code-spectrum memory ``u_code`` in a 900 um column between them. Samples, AXI4-Lite, clocks, resets and test pins are on the south edge, and the trace stream leaves on the north edge. The block is fed through horizontal TopMetal2 straps over its whole area. The channel can also be reused on its own through its abstract and timing views.

Figures below name the run that made them (Runs). S5 is the latest sign-off of the channel, T4 that of the top, and F2 the flat timing of both levels. They will be replaced by the figures of the next rebuild.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
     - Die area
   * - ``das_channel``
     - 1,266.72 x 956.34
     - 1,251.36 x 941.22, from (7.68, 7.56)
     - 1,211,415 um²
   * - ``das_top``
     - 3,433.44 x 1,931.58
     - 3,433.44 x 1,924.02, from (0, 3.78)
     - 6.632 mm²

The channel outline was fixed at RTL freeze at 56.0% utilization. Its height is 253 rows of 3.78 um, and with it 2,277 pitches of 0.42 um on Metal3 and Metal5, so every mirrored copy keeps its pins on the top's tracks. The top's outline follows from it: two channel widths and the 900 um column across, two channel heights and one plain channel up.

The instances are placed as below. The location is the lower-left corner of the placed outline, as in DEF.

.. list-table::
   :header-rows: 1

   * - Instance
     - Master
     - Orientation
     - Location (um)
     - Corner of the die
   * - ``u_ch0``
     - ``das_channel``
     - MY
     - (0, 975.24)
     - north-west
   * - ``u_ch1``
     - ``das_channel``
     - R0
     - (2,166.72, 975.24)
     - north-east
   * - ``u_ch2``
     - ``das_channel``
     - R180
     - (0, 0)
     - south-west
   * - ``u_ch3``
     - ``das_channel``
     - MX
     - (2,166.72, 0)
     - south-east
   * - ``u_code.u_macro``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - R0, pins south
     - (1,324.32, 1,655.98)
     - north end of the column

Every channel's interface edge faces the column, which runs from x = 1,266.72 to 2,166.72 um. The plain channel between the north and south copies of each side is 18.90 um high (956.34 to 975.24 um), five rows and 45 Metal3 pitches, and holds no rows. The top places standard-cell rows in the column only. Each channel and ``u_code`` keep a halo of 20 um, in which no cell is placed. The 16 rows between the halo of ``u_code`` and the north edge (y = 1,867.32 to 1,927.80 um) form a placement region for the skid buffer and the ``trc_`` registers.

Inside the channel, ``u_raw0`` and ``u_bank0`` lie along the north core edge (R0) and ``u_raw1`` and ``u_bank1`` along the south core edge (MX), each with a 20 um halo. In each strip the raw buffer and the frame bank stand 60.8 um apart, and the 20.8 um between their halos is a soft placement blockage.

Pins
----

.. list-table:: ``das_top`` signal pins
   :header-rows: 1

   * - Edge
     - Layers
     - Pins
     - Groups, west to east
   * - south
     - Metal2 and Metal4, alternating
     - 278 in T4, 282 after the scan ports were widened
     - ``smp_data``, ``smp_valid``, ``clk_smp``, ``rst_smp_n``, ``s_axi_*`` (108, by name), ``rst_axi_n``, ``irq``, ``axi_phase``, ``clk_core``, ``rst_core_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
   * - north
     - Metal2 and Metal4, alternating
     - 67
     - ``trc_data``, ``trc_last``, ``trc_ready``, ``trc_valid``
   * - east, west
     - none
     - 0
     -

All signal pins lie within the column, the south pins from x = 1,289.7 um eastward at a pitch of 2.88 um and the north pins from x = 1,299.3 um at 12.48 um. Each pin is 0.2 um wide and 1.0 um deep. The scan ports of T4 were 48 bits wide. They are now 50 bits (``scan_in[49:0]``, ``scan_out[49:0]``), which adds four pins at the east end of the south row. The exact coordinates are those of the LEF and DEF views.

The channel has 221 signal pins, all on its west edge in R0, alternating between Metal3 (111) and Metal5 (110). They are 1.0 um deep and 0.2 um wide, at a pitch of 1.26 um (three tracks), with a gap of eight pitches between groups. The code pins lie nearest the south end, which in every copy is the end at the die's horizontal centre line.

.. list-table:: ``das_channel`` pins, west edge, south to north (R0)
   :header-rows: 1

   * - Group
     - Pins
     - y (um)
   * - ``code_addr``, ``code_data``, ``code_req``, ``code_valid``
     - 75
     - 247.28 to 340.52
   * - ``clk_core``
     - 1
     - 351.86
   * - ``rst_core_n``
     - 1
     - 363.20
   * - ``sample_data``, ``sample_first``, ``sample_valid``
     - 18
     - 374.54 to 395.96
   * - ``cfg_enable``, ``cfg_scale_fwd``, ``cfg_scale_inv``
     - 21
     - 407.30 to 432.50
   * - ``status_*``
     - 20
     - 443.84 to 467.78
   * - ``lag_data``, ``lag_last``, ``lag_ready``, ``lag_valid``
     - 67
     - 479.12 to 562.28
   * - ``test_mode``
     - 1
     - 573.62
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 17
     - 584.96 to 605.12

Signals are routed on Metal1 to Metal5 at both levels, and no signal of either level uses TopMetal1 or TopMetal2. TopMetal1 carries the channels' supply pins and the column's vertical straps, and TopMetal2 the top's horizontal supply straps over the whole die. ``das_top`` therefore leaves no routing layer free above it, and chip wiring must pass around it. The channel's abstract obstructs Metal1 to TopMetal1 from its west edge to x = 1,259.04 um, the east edge of its core. It leaves TopMetal2 free, which the top uses for its straps.

Power grid
----------

The block has one supply, ``VDD`` and ``VSS`` at 1.20 V nominal. The memories' array supply (``VDDARRAY``) is joined to ``VDD`` inside the block.

.. list-table::
   :header-rows: 1

   * - Level
     - Layer
     - Direction
     - Width (um)
     - Pitch of each net (um)
     - Extent
   * - both
     - Metal1
     - horizontal, rails
     - 0.44
     - one row
     - every row
   * - both
     - Metal5
     - horizontal
     - 1.2
     - 75.6, VDD and VSS 37.8 apart
     - the channel core, the top's column
   * - both
     - Metal5
     - horizontal, over each memory
     - 2.2
     - 30.24
     - the memories' Metal4 supply pins
   * - ``das_channel``
     - TopMetal1
     - vertical, pairs 4.0 um apart
     - 2.2
     - 75.6
     - full height, 16 ``VDD`` and 17 ``VSS``, the channel's supply pins
   * - ``das_top``
     - TopMetal1
     - vertical, pairs 4.0 um apart
     - 2.2
     - 76.57
     - column only, 12 pairs
   * - ``das_top``
     - TopMetal2
     - horizontal
     - 4.0
     - 75.6, VDD and VSS 37.8 apart
     - full width, 25 ``VDD`` and 26 ``VSS``, the top's supply pins

The top's TopMetal2 straps cross every TopMetal1 strap of the four channels and of the column and are joined to them with vias. Each TopMetal2 strap is a pin over its whole length and reaches both the east and the west die edge. The chip's supply is expected to connect to these straps, either at their ends on the east and west edges or along their length.

The static drop is measured by the signoff command with ideal supplies on every pin shape of the level, on the power of the workload run at 1.20 V. At the top these are the full lengths of the TopMetal2 straps. Each channel's drop is measured from its TopMetal1 pins, and the top counts each channel as a load of its own power. The drops of the two levels add, so the specification's 3% per rail is shared as 2.0% in the channel and 1.0% at the top, and no share is left for the chip's grid.

.. list-table:: Static drop, estimates on the workload's power
   :header-rows: 1

   * - Level
     - Power
     - ``VDD``
     - ``VSS``
     - Limit
     - Run
   * - ``das_channel``
     - 19.74 mW
     - 0.86 mV (0.071%)
     - 0.83 mV (0.07%)
     - 2.0%
     - S5
   * - ``das_top``, channels included
     - 106.09 mW
     - 1.87 mV (0.156%)
     - 1.05 mV (0.088%)
     - 1.0%
     - T4

The figures leave out any drop along the TopMetal2 straps themselves, because the sources lie along their whole length. A chip that feeds the straps only at their ends adds that drop. With the 88 mA of ``VDD`` spread evenly over 25 straps of 12.45 ohm each, it is about 5.5 mV (0.46%) at the middle of a strap (estimate), which with T4's figure still fits the top's 1.0%. The chip must check its own grid up to the TopMetal2 pins against its own limit, since the block's levels already take the whole 3%.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period, ``func``
     - Period, ``shift``
     - Reaches
   * - ``clk_core``
     - south, Metal2, x = 1,802.3 um
     - 8.695 ns (115 MHz)
     - 40 ns
     - the four channels and the top's ``clk_core`` logic
   * - ``clk_axi``
     - none, ``clk_core`` divided by 2 in ``u_clk_div``
     - 17.39 ns
     - replaced by ``clk_core``
     - AXI4-Lite slave and configuration registers
   * - ``clk_smp``
     - south, Metal4, x = 1,476.9 um
     - 25 ns (40 MHz), asynchronous
     - 40 ns
     - write side of the sample FIFO

``clk_core`` enters on the south edge and runs as a trunk up the column to the centre line, where it branches to the four channel clock pins and to the top's registers. The top's registers on channel ports are delayed by the channels' internal insertion delay, which the channel's Liberty views carry as clock-tree arcs, so that both ends of every channel port are clocked within the skew limit. The clock pin of ``u_code`` comes off an early branch about 0.5 ns ahead of the registers at the slow corner. The divider's own clock is taken about 2 ns early, so that ``clk_axi`` reaches the bus registers level with the ``clk_core`` registers. ``clk_axi`` is defined as a generated clock on the buffer after the divider register (``u_clk_div.u_clk_buf/X``). In test mode the multiplexer ``u_clk_mux`` replaces it with ``clk_core``.

``clk_axi`` is phase-locked to ``clk_core`` and has no pin. The output ``axi_phase`` marks the core cycle that ends on a rising ``clk_axi`` edge, and a bus master on ``clk_core`` aligns its transfers to it as the Interface specification describes (section Clocks and resets). The AXI4-Lite budgets count against ``clk_axi``.

``clk_core`` presents about 0.24 pF at the slow corner (T4), and every figure assumes a ``sg13g2_buf_4`` driving each clock and input pin.

Port budgets count from the mean clock arrival at the registers behind the ports, so the level above must clock its own registers to match that arrival. The signoff command holds every register on a port path within the larger of 3% of the period and 0.5 ns of that mean, at every corner.

.. list-table:: Mean clock arrival at the port registers, from the pin (ns)
   :header-rows: 1

   * - Clock
     - Slow
     - Typical
     - Fast
     - Port skew, slow
     - Limit
     - Run
   * - ``das_top`` ``clk_core``
     - 2.953
     - 1.863
     - 1.267
     - 0.231
     - 0.5
     - T4
   * - ``das_top`` ``clk_axi``
     - 2.525
     - 1.560
     - 1.024
     - 0.145
     - 0.52
     - T4
   * - ``das_top`` ``clk_smp``
     - 1.146
     - 0.731
     - 0.495
     - 0.092
     - 0.75
     - T4
   * - ``das_channel`` ``clk_core``
     - 1.726
     - 1.099
     - 0.749
     - 0.068
     - 0.5
     - S5

In ``shift`` the limit is 1.2 ns, and the top's ``clk_core`` port registers spread 0.712 ns at the slow corner (T4). The channel's Liberty views give its insertion delay from an undriven clock pin, 1.00 to 1.55 ns at the slow corner, 0.64 to 0.99 ns typical and 0.44 to 0.70 ns fast (rising edge), so a timer at the level above adds the driver's delay to them.

Resets
------

The three resets are active low, asserted asynchronously and released through a two-stage synchronizer in their own domain. The logic leaves reset at the second rising edge of its clock at which the pin is high. What each reset alone clears and keeps, and what the ports do meanwhile, is given in the Interface specification (section Clocks and resets).

.. list-table::
   :header-rows: 1

   * - Reset
     - Synchronized on
     - Clears
     - After release
   * - ``rst_core_n``
     - ``clk_core``, then passed to the four channels
     - the sample FIFO, NCOs, channels, code server, trace merge, counters and sticky flags
     - the sample index starts at 0, every channel starts empty, and the trace stream starts with a header beat
   * - ``rst_axi_n``
     - ``clk_axi``
     - the AXI4-Lite slave and the configuration registers
     - the slave serves a transfer from the first bus cycle out of reset
   * - ``rst_smp_n``
     - ``clk_smp``, and on ``clk_core`` for the FIFO's read side
     - the sample FIFO
     - samples are taken from the third rising ``clk_smp`` edge at which ``rst_smp_n`` and ``rst_core_n`` are both high

The block expects the following sequence:

* At power-on, ``rst_core_n`` and ``rst_axi_n`` are low together at least once, since only then are the clock divider and ``axi_phase`` cleared.
* ``clk_core`` runs while any reset is low. The registers at memory pins and the bus registers read by core logic take a copy of the reset that asserts two rising ``clk_core`` edges after the pin falls, so ``rst_core_n`` and ``rst_axi_n`` must stay low for at least two such edges. The testbench and the reset simulation hold each reset low for at least eight core cycles, and shorter pulses are not verified.
* ``clk_smp`` runs during the release of ``rst_smp_n`` and ``rst_core_n``, so that the FIFO's write side leaves reset.
* The resets may be released in any order, and each may be asserted alone at any time.

In test mode every synchronizer and its further flip-flops are bypassed, and the resets act straight from the pins. The tester sequences them against the clocks.

Test
----

``test_mode`` and ``scan_en`` are 0 in functional use. In shift both are 1, in capture ``test_mode`` is 1 and ``scan_en`` 0. In both, ``clk_core`` and ``clk_smp`` run at 25 MHz from the tester, ``clk_axi`` is replaced by ``clk_core``, and every clock gate passes its clock. The shift-mode constraints hold ``test_mode`` at 1 and leave ``scan_en`` free, so shift and capture paths are both signed off at 25 MHz.

.. list-table:: Scan chains
   :header-rows: 1

   * - Ports
     - Chains
     - Clock domain
     - Length
   * - ``das_channel`` ``scan_in[7:0]``, ``scan_out[7:0]``
     - 8
     - ``clk_core``
     - 201 flip-flops each, 1,608 in all (scan shift check on S5)
   * - ``das_top`` bits [8k+7:8k]
     - channel k's 8 chains, passed straight through
     - ``clk_core``
     - as the channel
   * - ``das_top`` bits [49:32]
     - 14 of the top's own
     - ``clk_core``
     - at most 300
   * - ``das_top`` bits [49:32]
     - 2 of the top's own
     - ``clk_axi`` (``clk_core`` in test mode)
     - at most 300
   * - ``das_top`` bits [49:32]
     - 2 of the top's own
     - ``clk_smp``
     - at most 300

The top's own logic has 4,866 scan flip-flops (R4), 4,004 on ``clk_core``, 331 on ``clk_axi`` and 531 on ``clk_smp``. Which of bits [49:32] carries which domain, and the length of each chain, are those that the scan shift check prints on the final database (``make scan-check-das_top``). No chain starts or ends on the clock divider, and none ends on the first stage of a synchronizer. The longest chain sets the shift time, at most 300 cycles of 40 ns a load.

Port budgets
------------

The top's port budgets are the specification's limits, counted from the mean clock arrival at the registers behind the pins. Every input is driven by a ``sg13g2_buf_4``, every output loaded with 20 fF, and every ``-min`` delay is 0.

.. list-table:: ``das_top`` outside delays (ns)
   :header-rows: 1

   * - Ports
     - Clock
     - ``func``
     - ``shift``
   * - ``smp_data``, ``smp_valid``
     - ``clk_smp``
     - 10.0 in (40%)
     - 16.0 in
   * - ``s_axi_*``
     - ``clk_axi`` (``clk_core`` in ``shift``)
     - 7.8 in and out (45%)
     - 18.0 in and out
   * - ``irq``
     - ``clk_axi`` (``clk_core`` in ``shift``)
     - 7.8 out
     - 18.0 out
   * - ``axi_phase``
     - ``clk_core``
     - 3.9 out
     - 18.0 out
   * - ``trc_data``, ``trc_valid``, ``trc_last``
     - ``clk_core``
     - 3.9 out (45%)
     - 18.0 out
   * - ``trc_ready``
     - ``clk_core``
     - 4.7 in (54%)
     - 21.6 in
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - ``clk_core``
     - 3.48 in and out (40%), ``scan_en`` held at 0
     - 16.0 in and out
   * - ``rst_core_n``, ``rst_axi_n``, ``rst_smp_n``
     - none
     - at most 8.695 from the pin, no hold check
     - at most 40

The specification names no budget for ``axi_phase`` and ``irq``, which are held to the share of the bus outputs. The ``trc_`` outputs come from registers at the north pins, and ``trc_ready`` reaches only the skid buffer there.

The channel's port budgets are derived in Channel port budgets. One set serves all four instances, mirrored ones included, with no per-instance override, and each budget counts from the mean clock arrival at the channel's registers. The budgets are being set a second time from the flat timing of the rebuilt design. The values in force are those of the latest version in the budget record (Channel port budgets, section Record), which the channel's constraints (``constraints/das_channel_func.sdc`` and ``constraints/das_channel_shift.sdc``, with the output loads) and its signoff configuration carry.

Hand-off views
--------------

``make handoff`` copies the views of both levels from their final databases and the signoff command's extraction into ``build/handoff/das_channel`` and ``build/handoff/das_top``, and the passing flat timing reports into ``build/handoff/flat_timing``. It lists every file with its SHA-256 and size in ``build/handoff/manifest.txt``. Each file is named after its level and, where there is one, its corner or mode (``das_top_slow.spef``, ``das_channel_shift.sdc``).

.. list-table::
   :header-rows: 1

   * - View
     - ``das_channel``
     - ``das_top``
     - Rests on
   * - GDS
     - yes
     - yes, with the channel and the kit's memory layouts inside
     - the final database, streamed with the kit's memory GDS
   * - LEF abstract
     - yes
     - yes
     - the final database, as an abstract
   * - Liberty, slow, typ and fast
     - yes
     - yes
     - the final database, as an abstract (the top's view holds the channel's views)
   * - Verilog netlist
     - yes
     - yes, with ``das_channel`` and the memories as cells
     - the final database
   * - SPEF, ``slow_1p08V_125C``, ``typ_1p20V_25C``, ``fast_1p32V_m40C``
     - yes
     - yes, the top's own nets
     - the signoff command's extraction
   * - SDC, ``func`` and ``shift``
     - yes
     - yes
     - the committed constraints
   * - Flat timing reports
     - in ``flat_timing``, one a mode and corner
     - in ``flat_timing``, one a mode and corner
     - both levels' netlists and SPEF, every port group of all four instances, ``func`` and ``shift`` at the slow and fast corners (F2)

Every figure that rests on one of the following is an estimate:

* The Liberty views are abstracts of the boundary timing, and the top's view contains the channel's abstract. T4 times the channels through these views, and the flat timing F2 replaces them with the channel's netlist and parasitics for the port paths. F2 covers the slow and fast corners, not the typical one.
* The kit's extraction rules are nominal. The signoff command takes the slow and fast parasitics as the nominal capacitance times 1.12 and 0.88, and the channel's Liberty views are written on the flow's own extraction with the same scaling.
* The kit has Liberty views of all three memories at the slow, typical and fast corners, so no figure rests on a typical-only memory model. The fast memory views are characterized at 1.32 V and -55 C, against -40 C for the cells.
* DRC and LVS treat the kit's memories as black boxes, and at the top also the channel, which is checked at its own level.
* The channel's LEF has no antenna gate area on its inputs, so an antenna check at the level above does not see them.
* Power and static drop rest on the workload run's activity, without cell delays and so without glitch power, at 1.20 V, with ideal supplies on the top-metal pins.

The SDC files read the signoff command's helper ``at_mean_arrival`` to count each port delay from the mean clock arrival at its registers. A timer without it must reference the delays to that arrival (``-reference_pin`` on a port register's clock pin) in its own way.

.. list-table:: Sign-off figures of the views
   :header-rows: 1

   * - Figure
     - ``das_channel``
     - ``das_top``
     - Flat, four instances
   * - worst setup slack, slow corner, ``func``
     - +0.286 ns (S5)
     - +0.076 ns (T4)
     - +0.173 ns (F2)
   * - worst hold slack, fast corner
     - +0.053 ns (S5)
     - +0.062 ns (T4)
     - +0.062 ns (F2)
   * - worst port-group slack, setup and hold
     -
     -
     - +1.817 ns and +0.128 ns (F2)
   * - power on the workload
     - 19.74 mW (S5)
     - 106.09 mW (T4)
     -
   * - verdict
     - SIGNOFF PASS, 29 checks (S5)
     - SIGNOFF PASS, 30 checks (T4)
     - PASS (F2)
