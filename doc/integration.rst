Integration notes
=================

``das_top`` is a rectangular hard block of 3,433.44 x 1,931.58 um in IHP SG13G2. It holds four copies of the hardened channel ``das_channel`` at its corners and its own logic and the code-spectrum memory ``u_code`` in a 900 um column between them. Samples, AXI4-Lite, clocks, resets and test pins are on the south edge, and the trace stream leaves on the north edge. The block is fed through horizontal TopMetal2 straps over its whole area. The channel can also be reused on its own through its abstract and timing views.

Figures below name the run that made them (Runs). They come from the clean rebuild M1 of commit d88d248, in which S6 is the sign-off of the channel, T5 that of the top, and F3 the flat timing of both levels on the final databases. Release 1.1's figures, in its own section at the end, come from T7 and F4 on its ECO top.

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
     - 282
     - ``smp_data``, ``smp_valid``, ``clk_smp``, ``rst_smp_n``, ``s_axi_*`` (108, by name), ``rst_axi_n``, ``irq``, ``axi_phase``, ``clk_core``, ``rst_core_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
   * - north
     - Metal2 and Metal4, alternating
     - 67
     - ``trc_data``, ``trc_last``, ``trc_ready``, ``trc_valid``
   * - east, west
     - none
     - 0
     -

All signal pins lie within the column, the south pins from x = 1,289.7 um eastward at a pitch of 2.88 um and the north pins from x = 1,299.3 um at 12.48 um. Each pin is 0.2 um wide and 1.0 um deep. The scan ports are 50 bits wide (``scan_in[49:0]``, ``scan_out[49:0]``) and end the south row at its east end. The exact coordinates are those of the LEF and DEF views.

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
     - 19.65 mW
     - 0.76 mV (0.064%)
     - 0.81 mV (0.067%)
     - 2.0%
     - S6
   * - ``das_top``, channels included
     - 105.49 mW
     - 2.05 mV (0.171%)
     - 1.44 mV (0.120%)
     - 1.0%
     - T5

The figures leave out any drop along the TopMetal2 straps themselves, because the sources lie along their whole length. A chip that feeds the straps only at their ends adds that drop. With the 88 mA of ``VDD`` spread evenly over 25 straps of 12.45 ohm each, it is about 5.5 mV (0.46%) at the middle of a strap (estimate), which with T5's figure still fits the top's 1.0%. The chip must check its own grid up to the TopMetal2 pins against its own limit, since the block's levels already take the whole 3%.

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

``clk_core`` presents about 0.22 pF at the slow corner (the top's slow Liberty view of M1), and every figure assumes a ``sg13g2_buf_4`` driving each clock and input pin.

Port budgets count from the mean clock arrival at the registers behind the ports, so the level above must clock its own registers to match that arrival. The signoff command holds every register on a port path within the larger of 3% of the period and 0.5 ns of that mean, at every corner.

.. list-table:: Mean clock arrival at the port registers, from the pin (ns)
   :header-rows: 1

   * - Clock
     - Slow
     - Typical
     - Fast
     - Run
   * - ``das_top`` ``clk_core``
     - 2.936
     - 1.856
     - 1.266
     - T5
   * - ``das_top`` ``clk_axi``
     - 2.840
     - 1.761
     - 1.170
     - T5
   * - ``das_top`` ``clk_smp``
     - 1.173
     - 0.747
     - 0.503
     - T5
   * - ``das_channel`` ``clk_core``
     - 1.706
     - 1.088
     - 0.742
     - S6

The limit is 0.5 ns for ``clk_core``, 0.52 ns for ``clk_axi`` and 0.75 ns for ``clk_smp`` in ``func``, and 1.2 ns in ``shift``. The largest distance of a port register from its mean is 0.353 ns at the top (T5, ``scale_inverse[36]_reg`` on ``clk_core`` in ``shift``, slow corner) and 0.172 ns in the channel (S6, slow corner). In ``shift`` the top's ``clk_core`` mean is 2.919 ns at the slow corner. The channel's Liberty views give its insertion delay from an undriven clock pin, 1.00 to 1.56 ns at the slow corner, 0.64 to 1.01 ns typical and 0.44 to 0.71 ns fast (rising edge), so a timer at the level above adds the driver's delay to them.

Resets
------

The three resets are active low, asserted asynchronously and released through a two-stage synchronizer in their own domain, which is released at the second rising edge of its clock at which the pin is high. The sample FIFO's write side leaves reset with its synchronizers, and all other logic two ``clk_core`` edges later (Interface specification, section Clocks and resets). What each reset alone clears and keeps, and what the ports do meanwhile, is given in the Interface specification (section Clocks and resets).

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
     - the first transfer after the release is taken at the fifth rising ``clk_axi`` edge at which the pin is high (the slave samples its valid at the fourth)
   * - ``rst_smp_n``
     - ``clk_smp``, and on ``clk_core`` for the FIFO's read side
     - the sample FIFO
     - samples are taken from the third rising ``clk_smp`` edge at which ``rst_smp_n`` and ``rst_core_n`` are both high

The block expects the following sequence:

* At power-on, ``rst_core_n`` and ``rst_axi_n`` are low together at least once, since only then are the clock divider and ``axi_phase`` cleared.
* ``clk_core`` runs while any reset is low. The registers at memory pins, the bus registers read by core logic and the sample FIFO's read side take a copy of the reset that asserts two rising ``clk_core`` edges after the pin falls, so ``rst_core_n`` and ``rst_axi_n`` must stay low for at least two such edges. The testbench and the reset simulation hold each reset low for at least eight core cycles, and shorter pulses are not verified.
* ``clk_smp`` runs during the release of ``rst_smp_n`` and ``rst_core_n``, so that the FIFO's write side leaves reset.
* The resets may be released in any order, and each may be asserted alone at any time.

In test mode every synchronizer and its further flip-flops are bypassed, and the resets act straight from the pins. The tester sequences them against the clocks.

Test
----

``test_mode`` and ``scan_en`` are 0 in functional use. In shift both are 1, in capture ``test_mode`` is 1 and ``scan_en`` 0. In both, ``clk_core`` and ``clk_smp`` run at 25 MHz from the tester, ``clk_axi`` is replaced by ``clk_core``, and every clock gate passes its clock. The tester drives ``clk_core`` and ``clk_smp`` with one waveform and pulses both from one tester edge at capture. The shift-mode constraints hold ``test_mode`` at 1 and leave ``scan_en`` free, and they time the paths between ``clk_smp`` and ``clk_core`` for setup and hold as paths on one clock, so shift and capture paths are both signed off at 25 MHz.

.. list-table:: Scan chains
   :header-rows: 1

   * - Level
     - Bits
     - Chains
     - Clock domain
     - Length (flip-flops)
   * - ``das_channel``
     - [7:0]
     - 8
     - ``clk_core``
     - 201 each
   * - ``das_top``
     - [8k+7:8k]
     - channel k's 8 chains, passed straight through
     - ``clk_core``
     - 201 each
   * - ``das_top``
     - [33:32]
     - 2
     - ``clk_smp``
     - 266 and 265
   * - ``das_top``
     - [38:34]
     - 5
     - ``clk_core``
     - 288 each
   * - ``das_top``
     - [39]
     - 1
     - ``clk_core``
     - 287
   * - ``das_top``
     - [41:40]
     - 2
     - ``clk_axi`` (``clk_core`` in test mode)
     - 166 and 165
   * - ``das_top``
     - [49:42]
     - 8
     - ``clk_core``
     - 288 each

The lengths are those traced and shifted by the scan shift check on the final databases of M1 (``make scan-check-das_channel``, ``make scan-check-das_top``), which found no scan flip-flop off a chain and no mismatch. The channel holds 1,608 scan flip-flops and the top's own logic 4,893, of which 4,031 are on ``clk_core``, 331 on ``clk_axi`` and 531 on ``clk_smp``. Each of the top's 18 own chains holds one domain only. No chain starts or ends on the clock divider, and none ends on the first stage of a synchronizer. The longest chain sets the shift time at 288 cycles of 40 ns a load.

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

The channel's port budgets are derived in Channel port budgets. One set serves all four instances, mirrored ones included, with no per-instance override, and each budget counts from the mean clock arrival at the channel's registers. The second version, set from flat timing with extracted parasitics, is in force (Channel port budgets, section Record). The channel's constraints (``constraints/das_channel_func.sdc`` and ``constraints/das_channel_shift.sdc``, with the output loads) and its signoff configuration carry it, and F3 met it on every group of all four instances.

Hand-off views
--------------

``make handoff`` collects the views of both levels into ``build/handoff/das_channel`` and ``build/handoff/das_top`` and the passing flat timing reports into ``build/handoff/flat_timing``. It stops if the signoff command's parasitics or resolved constraints of a corner are missing, or if a flat timing session did not pass. It lists every file with its SHA-256 and size in ``build/handoff/manifest.txt``. Both level folders hold the same set of files, named as below with ``LEVEL`` standing for ``das_channel`` or ``das_top``, ``CORNER`` for ``slow``, ``typ`` or ``fast`` and ``MODE`` for ``func`` or ``shift``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Source
   * - GDS
     - ``LEVEL.gds``
     - the final database, streamed with the kit's memory GDS (the top's holds the channel and the memory layouts)
   * - LEF abstract
     - ``LEVEL.lef``
     - the final database, as an abstract
   * - Liberty
     - ``LEVEL_CORNER.lib``
     - the final database, as an abstract of the boundary timing (the top's view holds the channel's views)
   * - Verilog netlist
     - ``LEVEL.v``
     - the final database, with the channel and the memories as cells at the top
   * - SPEF
     - ``LEVEL_CORNER.spef``
     - the signoff command's extraction of the level (``slow_1p08V_125C``, ``typ_1p20V_25C``, ``fast_1p32V_m40C``), the top's own nets at the top
   * - SDC, committed
     - ``LEVEL_MODE.sdc``
     - the constraints in ``constraints/``
   * - SDC, resolved
     - ``LEVEL_MODE_CORNER.sdc``
     - the constraints as the signoff command applied them in that mode and corner
   * - Flat timing reports
     - ``flat_timing/MODE_CORNER.rpt``, ``slow`` and ``fast`` only
     - both levels' final netlists and parasitics, every port group of all four instances (F3)
   * - Manifest
     - ``manifest.txt``
     - SHA-256 and size of every other file

The committed SDC reads the signoff command's helper ``at_mean_arrival`` to count each port delay from the mean clock arrival at its registers. The resolved SDC has every port delay written out against the clock pin of the register nearest that mean (``-reference_pin``) and needs no helper. It holds for its own mode and corner only, because that register can differ between corners.

Every figure that rests on one of the following is an estimate:

* The Liberty views are abstracts of the boundary timing, and the top's view contains the channel's abstract. T5 times the channels through these views, and the flat timing F3 replaces them with the channel's netlist and parasitics. F3 covers the slow and fast corners, not the typical one.
* The kit's extraction rules are nominal. The signoff command takes the slow and fast parasitics as the nominal capacitance times 1.12 and 0.88, and the channel's Liberty views are written on the flow's own extraction with the same scaling.
* The kit has Liberty views of all three memories at the slow, typical and fast corners, so no figure rests on a typical-only memory model. The fast memory views are characterized at 1.32 V and -55 C, against -40 C for the cells.
* DRC and LVS treat the kit's memories as black boxes, and at the top also the channel, which is checked at its own level.
* The channel's LEF has no antenna gate area on its inputs, so an antenna check at the level above does not see them.
* Power and static drop rest on the workload run's activity, without cell delays and so without glitch power, at 1.20 V, with ideal supplies on the top-metal pins.

.. list-table:: Sign-off figures of the views
   :header-rows: 1

   * - Figure
     - ``das_channel``
     - ``das_top``
     - Flat, four instances
   * - worst setup slack, slow corner, ``func``
     - +0.065 ns (S6)
     - +0.096 ns (T5)
     - +0.197 ns (F3)
   * - worst hold slack, fast corner
     - +0.047 ns (S6)
     - +0.067 ns (T5)
     - +0.043 ns (F3)
   * - worst port-group slack, setup and hold
     -
     -
     - +1.653 ns and +0.102 ns (F3)
   * - power on the workload
     - 19.65 mW (S6)
     - 105.49 mW (T5)
     -
   * - verdict
     - SIGNOFF PASS, 29 checks (S6)
     - SIGNOFF PASS, 30 checks (T5)
     - PASS (F3)

Release 1.1
-----------

Release 1.1 changes the top by an ECO and leaves the channel as it is. The top's outline, ports, pins and their order, its power grid and the place of every cell it shares with release 1.0 are unchanged, as the signoff command's ``frozen`` check confirms (T7). The integrator sees these differences:

* ``STATUS[12]`` and ``IRQ_ENABLE[12]`` exist, and ``irq`` also rises for an enabled sample overflow (Interface specification, section Sample overflow).
* Five of the top's own chains are longer. The others are as in the table above.

.. list-table:: Scan chains changed in release 1.1
   :header-rows: 1

   * - Bits
     - Clock domain
     - Length, release 1.0
     - Length, release 1.1
   * - [32]
     - ``clk_smp``
     - 266
     - 270
   * - [36]
     - ``clk_core``
     - 288
     - 291
   * - [38]
     - ``clk_core``
     - 288
     - 289
   * - [40]
     - ``clk_axi``
     - 166
     - 167
   * - [41]
     - ``clk_axi``
     - 165
     - 166

The lengths are those of the scan shift check on the ECO top (``make scan-check-das_top-eco``), which traced 50 chains and 11,335 flip-flops with no mismatch. The longest chain, 291 flip-flops, sets the shift time at 291 cycles of 40 ns a load.

``make handoff`` builds release 1.1's views, with the top's views from the ECO database and the channel's from release 1.0's. ``make handoff HANDOFF_RELEASE=1.0`` builds release 1.0's. The files and what each rests on are as above, and ``release.txt`` names the release.

.. list-table:: Sign-off figures of release 1.1's views
   :header-rows: 1

   * - Figure
     - ``das_top``, release 1.1
     - Flat, four instances
   * - worst setup slack, slow corner, ``func``
     - +0.098 ns (T7)
     - +0.201 ns (F4)
   * - worst hold slack, fast corner
     - +0.071 ns (T7)
     - +0.043 ns (F4)
   * - worst port-group slack, setup and hold
     -
     - +1.648 ns and +0.106 ns (F4)
   * - power on the workload
     - 105.54 mW (T7)
     -
   * - verdict
     - SIGNOFF PASS, 32 checks (T7)
     - PASS (F4)

Release 1.2
-----------

Release 1.2 adds spare groups to both levels and a revision field to ``ID`` (Interface specification, section Identification), each as an ECO on the released database of its level. The outlines, ports, pins and their order, the power grids, the clock trees and the place of every cell that release 1.2 shares with the release before it are unchanged, as the ``frozen`` checks of S11 and T11 confirm. The channel's abstract is release 1.0's in every pin and obstruction, so the top keeps its channel master, and its Liberty views differ from release 1.0's by at most 24 ps at the slow corner (section Release 1.2 of the runs, E2).

Spare cells
~~~~~~~~~~~

A spare group holds two ``sg13g2_nand2_1``, two ``sg13g2_nor2_1``, two ``sg13g2_inv_1``, one each of ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_mux2_1``, ``sg13g2_xor2_1`` and ``sg13g2_buf_4``, two ``sg13g2_sdfrbpq_1``, four ``sg13g2_tielo`` and one ``sg13g2_tiehi``. Every input is tied, a flip-flop's ``RESET_B`` high and its other inputs, the clock included, low. No output drives a net, and the spare flip-flops are in no scan chain and on no clock net. A cell's name gives its group and kind, for example ``spare_g07_nand2_1_0``, so a fix finds the spares by the pattern ``spare_*``. The gates, ties and tie nets are dont_touch in the database, the flip-flops are not, because a dont_touch flip-flop stops the clock tree builder.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Cells
     - Largest distance from a cell to a complete group (x plus y)
   * - ``das_channel``, in each of the four copies
     - 46
     - 828
     - 198.5 um (E2)
   * - ``das_top``, in the column and north of ``u_code``
     - 71
     - 1,278
     - 221.2 um (E3), above the plan's 200 um: some cells south of ``u_code`` have no free place for a spare flip-flop nearer

A fix made in metal only takes the spares nearest the logic it changes, disconnects their inputs from the tie nets, wires them in on Metal1 and Metal2 and their vias, and leaves the cells and the fill where they are. A spare flip-flop takes its clock from a leaf net of its domain and its scan input from a chain. The hand-off views list every spare cell in ``das_channel/das_channel_spares.txt`` and ``das_top/das_top_spares.txt``, one line a cell: group, kind, instance, and the cell's origin in um in the level's own coordinates. The channel's list holds each copy once, to be mirrored as the instance is placed (Outline).

Revision field
~~~~~~~~~~~~~~

Each bit of ``ID[3:0]`` is a net driven by a tie cell of ``das_revision`` (``u_regs.u_revision.g_bit[k].u_low`` or ``u_high``), with the tie of the other value placed within 10 um of it, and reaches ``s_axi_rdata[k]_reg`` through gates whose structure does not depend on its value. Moving a bit to the other tie is a change of Metal1, Metal2 and their vias. ``make revision-query`` prints each bit's tie, its partner and the path on the final top database.

At commit 20b9ebb, ``make handoff HANDOFF_RELEASE=1.2`` builds release 1.2's views, with the channel's views from ``build/das_channel_spares`` and the top's from ``build/das_top_spares``, and ``HANDOFF_RELEASE=1.1`` and ``HANDOFF_RELEASE=1.0`` build the earlier releases' views. ``release.txt`` names the release.

Release 1.3
-----------

Release 1.3 changes the top in metal and vias only, on release 1.2's final top database, and keeps the release 1.2 channel. The outline, ports, pins and their order, the power grid, the clock tree, the scan chains and every cell with its place are release 1.2's, fill included, which the ``frozen`` check holds against release 1.2's database (T17). The integrator sees these differences:

* ``ID`` reads 0x4441_5331, metal revision 1 (Interface specification, section Identification).
* A code-window access that ``rst_axi_n`` clears before its acknowledge is abandoned, or, if it started in the core cycle of the clear, may still change the memory without an acknowledge. The next access gets an acknowledge of its own (Interface specification, section Code-window accesses). This can be seen only while two channels' code windows overlap, outside the specified operation.

Changed masks
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layers
     - Release 1.3 against release 1.2
   * - Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4
     - may change, seven masks at most
   * - Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2
     - unchanged, held by the ``frozen`` check's ``layers``
   * - every base layer
     - unchanged, since no cell is added, removed, moved or sized and the fill stays

The layer-by-layer comparison of the two releases' top GDS (``make mask-compare-metal``) finds all seven of Metal1 to Metal4 and Via1 to Via3 changed, in the top cell alone, and every held layer unchanged. The channel's GDS inside the top is release 1.2's.

Spares used
~~~~~~~~~~~

Release 1.3 uses two ``sg13g2_nand2_1`` and two ``sg13g2_inv_1`` of group g38, south of ``u_code`` (``spare_g38_nand2_1_0``, ``spare_g38_nand2_1_1``, ``spare_g38_inv_1_0`` and ``spare_g38_inv_1_1``) for the code-window fix, and the ``tiehi`` of ``ID`` bit 0, ``u_regs.u_revision.g_bit[0].u_high``. Their places and loads are given in the Design specification (section Release 1.3, Spare gates). Every other spare of the top, and every spare of the channel, is as release 1.2 placed it.

A later metal-only fix finds the spares still free by query of the final top database: instances named ``spare_*`` that are still dont_touch and have every input on a tie net. The gates that release 1.3 uses are dont_touch again, but their inputs are no longer on tie nets, so the query leaves them out. The spare flip-flops have never been dont_touch, because a dont_touch flip-flop stops the clock tree builder, so for them the tie nets alone decide. The hand-off lists the cells that release 1.3 uses, with their places and what each now drives, beside the top's spare list.

Hand-off views
~~~~~~~~~~~~~~

At commit 20b9ebb, ``make handoff`` builds release 1.3's views, with the top's views from ``build/das_top_metal`` and the channel's from ``build/das_channel_spares``. Release 1.3's hand-off holds the files of release 1.2's, the changed masks from the layer comparison (``das_top/das_top_masks.txt``) and the spares used (``das_top/das_top_spares_used.txt``).

.. list-table:: Sign-off figures of release 1.3's top
   :header-rows: 1

   * - Figure
     - ``das_top``, release 1.3
     - Flat, four instances
   * - worst setup slack, slow corner, ``func``
     - +0.143 ns (T17), as release 1.2
     - +0.207 ns, every path (F8)
   * - worst hold slack, fast corner
     - +0.085 ns (T17), as release 1.2
     - +0.043 ns, every path (F8)

Power in steady operation
~~~~~~~~~~~~~~~~~~~~~~~~~

The signoff command's power and static drop figures rest on the whole workload run, which is idle for 39% of its span. In steady operation, with every channel making a trace every 102.4 us, release 1.3 draws more (Design specification, section Power). All figures are at the typical corner, 1.20 V and 25 C.

.. list-table:: Power and static drop of release 1.3
   :header-rows: 1

   * - Level
     - Whole workload run
     - Steady operation
   * - ``das_channel`` (release 1.2)
     - 19.66 mW, drop 0.067% (R7)
     - 34.13 mW (W1), drop 0.085% (W4)
   * - ``das_top``, its own logic and ``u_code``
     - 26.96 mW (R7)
     - 28.17 mW (W3)
   * - whole block, four channels
     - 105.59 mW, drop 0.171% at the top (R7)
     - 164.69 mW, 137 mA from ``VDD``, drop 0.181% at the top (W5, estimate: each channel set to W1's power)

The top's worst drop lies at the same clock buffer in both runs and grows little, because the top's own logic draws nearly the same in steady operation and the channels' current enters the grid at their own pins. A chip that feeds the TopMetal2 straps only at their ends adds about 8.6 mV (0.71%) at the middle of a strap at 137 mA, by the estimate of the section Power grid scaled to that current, which with the top's own 0.18% comes to about 0.89% of the top's 1.0% (estimate). Such a chip should feed the straps along their length, or at both ends and the middle.

Release 1.4
-----------

Release 1.4 is a new layout of the top on the release 1.2 channel. Every mask of the top changes, while the outline, the ports, the pins and their order, the floorplan, the power grid and the channel are as in release 1.3. The integrator sees these differences:

* ``ID`` reads 0x4441_5350, base-layer revision 5 and metal revision 0 (Interface specification, section Identification).
* A sample reset alone still delivers the word that the FIFO's read side has already taken and at most one more, and no register that the sample reset keeps takes part of a sample (Interface specification, table "A reset of one domain alone").
* No drop is counted for a FIFO that is not full while the write side enters reset.
* In shift and capture the paths between ``clk_smp`` and ``clk_core`` are timed for setup and hold with both clocks pulsed from one tester edge (section Test).

.. list-table:: Sign-off figures of release 1.4's top
   :header-rows: 1

   * - Figure
     - ``das_top``, release 1.4 (T18)
     - Flat, four instances (F9)
   * - worst setup slack, slow corner, ``func``
     - +0.130 ns
     - +0.154 ns, every path
   * - worst hold slack, fast corner
     - +0.065 ns
     - +0.040 ns, every path
   * - shift-mode hold, ``clk_smp`` to ``clk_core``, slow / fast
     -
     - +0.615 / +0.136 ns
   * - ``power_mw`` over the whole workload, static drop at the top
     - 105.75 mW, 0.115% (typical corner)
     -

At commit 2662e1f, ``make handoff`` builds release 1.4's views, with the top's views from ``build/das_top_r14`` and the channel's from ``build/das_channel_spares``.

Release 1.5
-----------

Release 1.5 is a new layout of the top on the release 1.2 channel. Every mask of the top changes, while the outline, the ports, the pins and their order, the floorplan, the power grid and the channel are as in release 1.4. The integrator sees these differences:

* ``ID`` reads 0x4441_5360, base-layer revision 6 and metal revision 0 (Interface specification, section Identification).
* A write that the slave is carrying out when ``rst_axi_n`` is asserted alone is made whole or not at all, and a read of ``SAMPLE_INDEX``, ``STATUS``, ``TRACES`` or ``DROPS`` taken when ``rst_core_n`` is asserted alone returns a whole value, never a mix of old and cleared bits (Interface specification, table "A reset of one domain alone").
* The top's ``clk_core`` logic leaves reset two ``clk_core`` edges after the core reset's synchronizer, at the same edge as the channels, and the reset table's outputs still fall at the assertion.

.. list-table:: Sign-off figures of release 1.5's top
   :header-rows: 1

   * - Figure
     - ``das_top``, release 1.5 (T33)
     - Flat, four instances (F11)
   * - worst setup slack, slow corner, ``func``
     - +0.149 ns
     - +0.149 ns, every path
   * - worst hold slack, fast corner
     - +0.053 ns
     - +0.040 ns, every path
   * - shift-mode hold, ``clk_smp`` to ``clk_core``, slow / fast
     -
     - +0.540 / +0.090 ns
   * - ``power_mw`` over the whole workload, static drop at the top
     - 105.61 mW, 0.203% (typical corner)
     -

The skid buffer's output registers, which drive ``trc_data``, ``trc_valid`` and ``trc_last``, take their clock 0.356 ns after the mean arrival of the top's ``clk_core`` port registers at the slow corner (T33), within the 0.5 ns that the signoff command's clocks check allows. At commit 5876401, ``make handoff`` builds release 1.5's views, with the top's views from ``build/das_top_r15`` and the channel's from ``build/das_channel_spares``.

Release 2.0
-----------

Release 2.0's channel keeps release 1.2's outline, pins and port budgets, and its abstract equals release 1.2's. Its clock tree is built from smaller buffers, so the channel view's insertion delay at the slow corner is 0.90 to 1.49 ns against release 1.2's 1.00 to 1.56 ns (run G3), and the top's tree matches it. A frame bank makes 6,160 reads and 6,160 writes a trace instead of 10,240.

.. list-table:: Power of the release 2.0 channel, typical corner
   :header-rows: 1

   * - Figure
     - Release 1.2 channel
     - Release 2.0 channel
   * - whole workload run
     - 19.66 mW (R7)
     - 14.14 mW (S13)
   * - steady operation, the check's figure
     - 34.13 mW, 3.49 uJ a trace (W1)
     - 22.58 mW, 2.31 uJ a trace (W6)
   * - steady operation, memories by the kit's Liberty
     - 36.11 mW (L1)
     - 26.98 mW (W6)
   * - static drop in steady operation
     - 0.085% (W4)
     - 0.100% (W6)

The figures of the release 2.0 top and of the whole block in steady operation are given here once its top is signed off.
