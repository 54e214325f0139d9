Design specification
====================

The correlator is the signal-processing core of a four-fiber distributed acoustic sensing interrogator. Each fiber's backscatter arrives as 8-bit I and Q at 5 MS/s and is correlated against the code that modulates the laser. Every 512 samples, each fiber yields a complex Rayleigh trace of 1,024 range bins. The design is built in IHP SG13G2 at 115 MHz from two levels: the channel partition ``das_channel``, hardened once and placed four times, and the top ``das_top``, which holds the sample input, the NCOs, the code-spectrum memory, the trace merge and the registers.

Ports, registers and the arithmetic to the bit are defined in the Interface specification and are not repeated here.

Function
--------

The laser is phase-modulated by a Frank code of 1,024 chips, repeated without gaps, at one chip per sample. At 5 MS/s a chip lasts 200 ns, the time light takes to travel about 20 m of fiber and back, and 1,024 lags cover about 20 km. One code period of 1,024 samples (204.8 us) is the round trip over that length.

Each channel correlates segments of 1,024 samples, hopped by 512, against the code. Because the code is periodic, a circular correlation over one code period gives all lags at once. It is computed by FFT in three passes over a frame of 1,024 complex values:

#. A forward radix-2 FFT with decimation in frequency, natural order in and bit-reversed order out.
#. A multiply of each bin by the conjugate of the code spectrum, in the bit-reversed order that the forward transform leaves.
#. An inverse radix-2 FFT with decimation in time, bit-reversed order in and natural lag order out.

Pairing a decimation-in-frequency forward transform with a decimation-in-time inverse removes any reordering pass. Scaling, rounding and saturation are given in the Interface specification, section Correlation.

A segment starts every 512 samples (102.4 us), so each channel delivers a full complex trace every 11,776 core cycles (9.77 kHz), twice the round-trip rate. Because segments start every 512 samples while the code repeats every 1,024, a fixed point of the fiber appears at lag l in one trace and at lag (l + 512) mod 1024 in the next, and at other lags again in the other channels. Each trace header therefore carries the segment's start index s, and lag l belongs to fiber bin (l + s) mod 1024 (Interface specification, section Channel segments).

Channel k starts its segments 128k samples after channel 0, a quarter trace or 2,944 core cycles. This spreads the four channels' use of the shared code memory and of the trace stream evenly over the trace period.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Planned cells (estimate)
     - Ceiling in the specification's limits
   * - ``das_channel``
     - ``u_ch0`` (north-west), ``u_ch1`` (north-east), ``u_ch2`` (south-west), ``u_ch3`` (south-east)
     - 17,000 each
     - 34,000
   * - ``das_top``
     - one
     - 11,000 of its own
     - 22,000

The whole design is about 79,000 cells (estimate) and 17 SRAMs. The ceiling is twice the estimate because synthesis settings alone move the count by half. Cell counts are reported against the estimates. Channel k takes ``smp_data[16k+15:16k]``.

The channel's parameter ``TWIDDLE_WIDTH`` was planned at 16 and is set to 12. At the first synthesis the channel had 18,751 cells at 16 bits and 17,474 at 12 (buffers and ties aside), and 12 comes nearest the estimate of 17,000. Any width from 12 to 18 is accepted with the trace period unchanged, and nothing in the schedule depends on it.

Channel
-------

The channel holds two raw half-segment buffers, two frame banks and the logic between them. Every port is registered next to its pin.

Sample writer
   Writes each derotated sample into the raw buffer that holds the older half of the current segment, which becomes the newer half of the next. At each segment start the roles of ``u_raw0`` and ``u_raw1`` swap. Because the first forward stage is still reading that buffer when the new samples begin, a sample is held until the first stage has read the address it overwrites.

Butterfly
   One radix-2 butterfly a cycle, shared by both transforms. It reads one operand from each frame bank (from each raw buffer in the first forward stage) and writes one result to each bank. The complex multiply by the twiddle is split over at least two register stages (see Budgets). Each stage's output is halved with rounding when its bit of the scale schedule is set, and saturated to 16 bits with a sticky flag.

Twiddle generator
   A quarter-wave table of 257 cosines of ``TWIDDLE_WIDTH`` bits, built in logic. Sine and cosine of each of the 512 exponents are formed from it by symmetry, and the inverse transform uses the conjugate twiddle.

Spectral multiplier
   One bin a cycle. The frame value is multiplied by the conjugate of the code bin and rounded to 16-bit I and Q, with the same saturation flag. One code word holds the bins of frame addresses 2v and 2v + 1, and a word is requested once for the two, in alternate cycles.

Stage sequencer
   Drives addresses, bank selects and write enables for the 20 transform stages, the multiply and the readout. It issues code requests five cycles ahead of their use, inserts the raw-buffer write slots, stalls the last inverse stage while ``lag_ready`` is low, detects late segment starts and drives the status outputs.

Frame banks
~~~~~~~~~~~

Frame address a (10 bits) lies in bank parity(a), at row a[9:1]. The two operands of any radix-2 butterfly differ in one address bit, so they always lie in different banks. The same holds for the multiply, which works through addresses 2v and 2v + 1 in consecutive cycles, and for the readout, which reads j and j + 512. Each bank therefore sees at most one read and one write a cycle. Port A of each bank reads and port B writes.

Top
---

Sample FIFO
   64 bits wide and 8 deep, with Gray-coded pointers, written on ``clk_smp`` and read on ``clk_core``. The read side pops a word whenever the FIFO holds one, but never in two consecutive core cycles. At 5 MS/s against 115 MHz it normally holds a single word.

NCO derotation
   One per channel. A 32-bit phase accumulator steps once a sample by the channel's ``FREQ`` word, and its top 10 bits address a sine and cosine table built from a quarter-wave table of 257 values. The sample is multiplied by the complex value, rounded and saturated back to 8-bit I and Q (Interface specification, section NCO derotation).

Segment timing
   A counter of popped samples, the sample index, marks ``sample_first`` for channel k when the index modulo 512 is 128k. All four channels receive each sample in the same cycle.

Code server
   Takes ``code_req`` and ``code_addr`` from the four channels, reads ``u_code`` and returns ``code_data`` on one bus broadcast to all channels, with ``code_valid`` for the channel that asked. A register access to the code window takes a cycle in which no channel requests.

Trace merge
   Collects the four lag streams into the ``trc_`` stream, one trace at a time, as a header beat, 512 lag beats and a trailer beat. A 32-entry FIFO absorbs the sink's stalls and drives each channel's ``lag_ready``. A two-entry skid buffer at the north pins is the only logic that ``trc_ready`` reaches.

Registers
   The AXI4-Lite slave and the configuration registers on ``clk_axi``, and the event counters and sticky flags on ``clk_core`` (Interface specification, section Registers).

Clock and reset logic
   The clock divider, the test clock multiplexer, ``axi_phase`` and the reset synchronizers, described under Clocking and Resets.

Cycle budget
------------

A trace period is 512 samples at 5 MS/s, which is 512 × 23 = 11,776 cycles of ``clk_core``. With one butterfly a cycle, each transform takes 10 stages of 512 butterflies.

.. list-table::
   :header-rows: 1

   * - Pass
     - Cycles per trace
   * - forward FFT, whose first stage reads the raw buffers directly, so loading costs no cycles of its own
     - 5,120
   * - spectral multiply, one bin a cycle
     - 1,024
   * - inverse FFT, whose last stage drives ``lag_data``, so readout costs no cycles of its own
     - 5,120
   * - drains between passes, raw-buffer write slots, and last-stage stalls while ``lag_ready`` is low
     - at most 400
   * - reserve for a sample clock running fast against ``clk_core``
     - at least 112
   * - trace period
     - 11,776

The last inverse stage writes no memory. Its butterfly j produces lags j and j + 512, which leave together as lag beat j.

Stage boundaries
~~~~~~~~~~~~~~~~

Within a stage the butterflies are issued in natural order, by increasing lower address p. With this order a stage does not have to wait for the one before it.

In the forward transform, stage s has span h = 512 >> s. Butterfly b of stage s + 1 reads two addresses that stage s wrote in its butterflies b, b - h/2 or b + h/2, depending on where b lies in its block. In the inverse transform, with span h = 1 << s, the sources are butterflies b - h, b and b + h. The look-ahead is therefore at most 256 butterflies, half a stage, in both transforms.

Butterfly b of stage s + 1 is issued 512 cycles after butterfly b of stage s. Its operands were written no later than butterfly b + 256 of stage s, which completes D cycles after its issue, where D is the depth of the butterfly pipeline from operand read to result write. The operands are therefore ready at least 256 - D cycles before they are read. Any pipeline shorter than 256 cycles runs the ten stages of a transform back to back without a bubble, and a result is not read in the cycle in which it is written. This also keeps the two-port banks, which have no collision handling, free of a read and a write to one address in one cycle.

Drains and write slots
~~~~~~~~~~~~~~~~~~~~~~

The overhead that is not a stall is made of three parts:

* A drain at each of the two pass boundaries, forward to multiply and multiply to inverse, of at most one pipeline depth, about 10 cycles each (estimate).
* The latency of the last lag beat after its butterfly is issued, about 10 cycles (estimate).
* The raw-buffer write slots. During the first forward stage both raw buffers are read in every cycle, and a single-port macro cannot take a write in the same cycle. Each sample that arrives during those 512 cycles costs one butterfly slot, and at one sample every 23 cycles that is 23 slots. Samples that arrive later in the trace are written while the raw buffers are idle.

Together these come to about 55 cycles (estimate). The Interface specification bounds them at 136, since with ``lag_ready`` high the last beat leaves at most 11,400 cycles after the segment start (section Lag stream).

Least acceptance rate
~~~~~~~~~~~~~~~~~~~~~

The rest of the 400 cycles covers stalls of the last inverse stage while ``lag_ready`` is low. The 112 cycles above them let the sample clock run fast by up to 112 / 11,664, or 0.96%, before segments start late.

A sink that takes a beat in a fraction r of the cycles needs 513 / r cycles for a trace's header and lag beats. When the channel's last beat leaves, the merge still holds about 16 beats. About 14 are in its FIFO, which keeps the rest of its 32 entries free for beats in flight (up to 12 from the channel, and those in the port registers between them), and 2 are in the skid buffer. The last inverse stage therefore stalls for about S = 497 / r - 512 cycles. The channel is busy for 11,264 + O + S cycles, where O is the overhead above, and must finish before its next segment starts.

.. list-table:: Cycles left of the 512 spare, for the sample-clock reserve
   :header-rows: 1

   * - Sink rate r
     - Stall cycles S
     - Left with O = 55 (estimate)
     - Left with O = 136 (bound)
   * - 100%
     - 0
     - 457
     - 376
   * - 80%
     - 109
     - 348
     - 267
   * - 60%
     - 316
     - 141
     - 60
   * - 50%
     - 482
     - -25
     - -106

At r = 60% the stalls take about 316 cycles. With O at its estimate this leaves 141 cycles, more than the 112 held back for the sample clock. The least acceptance rate of 60% stated in the Interface specification (section Least acceptance rate) holds with the full reserve only while O stays under about 84 cycles, and the sequencer must keep to that. At O's bound of 136 cycles the reserve falls to 60 cycles (0.5%). At 50% traces are lost even with the sample clock at its nominal rate. Below the least rate a segment start arrives while the channel is still busy, and the outcome is defined in the Interface specification.

Traces of different channels do not queue behind each other, because they are 2,944 cycles apart and a trace at 60% takes about 857 cycles at the sink.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Size (um)
     - Count
     - Contents
   * - ``u_raw0``, ``u_raw1``
     - ``RM_IHPSG13_1P_512x16_c2_bm_bist``
     - 236.80 x 191.34
     - 2 a channel
     - old and new half-segments, derotated 8-bit I and Q
   * - ``u_bank0``, ``u_bank1``
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 685.49 x 219.77
     - 2 a channel
     - 1,024-point frame, 16-bit I and Q
   * - ``u_code``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 784.48 x 191.34
     - 1 in the top
     - code spectrum, two bins a word, loaded over AXI4-Lite

Every memory sits behind a wrapper module. ``A_DLY`` and ``B_DLY`` are tied to 1 as the macro's datasheet requires, the BIST inputs are held off, and unused bit masks are tied to all ones. The two-port macro has no collision handling. The sequencer must not read and write one address of a bank in the same cycle, and an assertion in the RTL checks it.

The figures below are the kit's Liberty values at the slow corner, at an input slew of 0.1 ns and a load of 10 fF. Hold grows with the clock slew at the macro, and the memory clocks are kept sharp for that reason.

.. list-table:: Slow corner, 1.08 V, 125 C
   :header-rows: 1

   * - Macro
     - Read access (ns)
     - Address hold (ns)
     - Data hold (ns)
   * - ``RM_IHPSG13_1P_512x16_c2_bm_bist``
     - 6.31
     - 0.85
     - 0.68
   * - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 6.62
     - 0.85
     - 0.98
   * - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 6.48
     - 0.85
     - 0.99

Read data is registered in the cycle it arrives, with no logic before the register, in flip-flops placed along the macro's pin edge. The macros' fast views are characterized at 1.32 V and -55 C and serve for the fast corner.

Clocking
--------

The design has three clocks, ``clk_core`` at 115 MHz (8.695 ns), ``clk_axi`` at 57.5 MHz divided from it, and ``clk_smp`` at 40 MHz, asynchronous. The logic on each is listed in the Interface specification, section Clocks and resets.

Setup and hold are met at the slow corner (1.08 V, 125 C) with a 5% derate for on-chip variation, and hold is met at the fast corner (1.32 V, -40 C) too. Setup uncertainty is 250 ps and hold uncertainty 50 ps.

``clk_axi`` is made by a divide-by-2 register and is defined as a generated clock on the cell after it. Because it is phase-locked to ``clk_core``, paths between the two clocks are timed as single-cycle core paths and are not synchronized. Each ``clk_axi`` strobe into ``clk_core`` logic is qualified by the bus phase so that it lasts one core cycle. ``axi_phase`` is a ``clk_core`` register output that is high in the core cycle ending on a rising ``clk_axi`` edge, so that a bus master on ``clk_core`` can align to the divided clock. The AXI4-Lite port budgets are written against ``clk_axi``.

``clk_smp`` reaches only the write side of the sample FIFO. The pointers cross in Gray code through two-stage synchronizers, and the FIFO words are read only behind a synchronized pointer.

The divider and the test multiplexer are wrapper modules built from the kit's cells. In the scan modes the multiplexer replaces ``clk_axi`` with ``clk_core``. Clock gates are a wrapper around ``sg13g2_slgcp_1`` whose test enable is ``scan_en`` or ``test_mode``, which lets gated registers shift and capture.

Clock structure
~~~~~~~~~~~~~~~

``clk_core`` enters on the south edge and runs as a trunk up the column to the centre line, where it branches to the four channel clock pins and to the top's registers. The top's tree delays its register clocks by the channels' internal insertion delay, which the channel's timing views carry, so that the registers on both sides of each channel port are clocked within the skew limit.

Each level takes its memories' clock pins off the register tree and drives them about 0.5 ns early at the slow corner. This pays for part of the read access, and for most of the input hold. A register on the normal tree launches address and data about 0.4 ns after its clock edge at the slow corner, which with the early memory clock gives about 0.9 ns against the 0.85 to 1.0 ns of hold needed. The remainder is fixed with delay cells. The macros' control inputs need about 0.45 ns of setup, which still leaves more than 7 ns for the path into the macro.

Resets
------

The three resets, ``rst_core_n``, ``rst_axi_n`` and ``rst_smp_n``, are active low and asserted asynchronously. Each passes a two-stage synchronizer in its own domain (``das_reset_sync``), which is released at the second rising edge of its clock at which the pin is high. The outcome of each reset alone, at the ports and in the registers, is given in the Interface specification, section Clocks and resets. No port accepts a transfer while the logic behind it is in reset.

Asynchronous assertion alone could end a memory access inside its sampling window, or change a register between the edges at which logic outside its reset samples it. Two further flip-flops without an asynchronous clear (``das_reset_hold``) therefore follow each synchronizer and give a copy of the reset that is asserted on a clock edge. The copies reset every register of the top and the channels except the sample FIFO's write side, its side of the overflow report, the synchronizers themselves and the clock divider. The logic on a copy leaves reset two ``clk_core`` edges after its synchronizer. The AXI4-Lite slave's ready and valid outputs and ``s_axi_rdata`` are masked by the bus reset's synchronizer, and ``trc_valid`` and ``trc_last`` by the core reset's, so that they fall at the assertion as the reset table gives.

No register that the bus or the register file samples, and no register that feeds one, then changes between clock edges. A write that the slave carries out as ``rst_axi_n`` is asserted alone is taken by the register file whole at a ``clk_axi`` edge, or not at all, before the copy clears the registers. A read of ``SAMPLE_INDEX``, ``STATUS``, ``TRACES`` or ``DROPS`` that the slave takes as ``rst_core_n`` is asserted alone returns a value that the register held between the assertion and its clear. Release 1.4 and earlier gave only the memories' pins, the logic that feeds them, the ``clk_axi`` registers that ``clk_core`` logic reads and, in release 1.4, the FIFO's read side the copy, so the slave's access strobe and the core registers that the bus reads could change between the edges of their samplers.

``rst_smp_n``
   Synchronized on ``clk_smp`` for the FIFO's write side and, through a synchronizer of its own and the further flip-flops, on ``clk_core`` for the read side. ``rst_core_n`` reaches the write side in the same way. While either pin is low, the write pointer and the read pointer's synchronizer are held clear and ``smp_valid`` is ignored, and from the second or third rising ``clk_core`` edge after the sample reset's assertion the read pointer and the write pointer's synchronizer are held clear too. The FIFO therefore comes out of any single reset empty with equal pointers. The rest of the design is unaffected.

   The write pointer is cleared at the assertion, so the read side's pointer synchronizer can take the cleared value before the read side is in reset. It passes that value on one edge after taking it, and the read side's copy of the reset has been asserted by then, provided that the sample reset reaches the read side's synchronizer no later than a core period after the cleared pointer reaches the pointer synchronizer. Both paths start at the pin, and the pointer's passes two more flip-flops and a gate. The read pointer is cleared within three core cycles of the assertion, and the write side's synchronizer of it takes its first value after the release at least two ``clk_smp`` periods after the assertion, so it takes only the cleared value.

   The two pointers of the write side clear through different buffers and read as full between their clears. A drop is therefore counted only while the write side's sample reset synchronizer is high, since both clears follow its fall.

``rst_core_n``
   Synchronized on ``clk_core`` in the top and passed to the four channels, which take it as already synchronized. Each channel makes a synchronously asserted copy for all its registers from its ``rst_core_n`` input, and the top's copy clears the top's ``clk_core`` logic, ``u_code``'s pins and the code server, so the whole core domain is cleared and released at the same edges. A core reset alone leaves ``clk_axi``, the slave and the configuration registers running, and a code-window access waits until the core is out of reset.

   The write side clears its pointer at once from its own synchronizer of the pin, and the read side is cleared at the second ``clk_core`` edge after the assertion. The read side's pointer synchronizer passes a cleared or partly cleared pointer one edge after taking it, and ``sample_valid`` takes it one edge later still, so no word is popped provided that the cleared pointer reaches the pointer synchronizer no more than one core period before the core reset reaches the read side's further flip-flops. Both paths start at the pin, and the pointer's passes two synchronizer clears and a gate. The overflow request crosses to the core side in the same way.

``rst_axi_n``
   Synchronized on ``clk_axi``. The slave and the configuration registers both take the synchronously asserted copy, whose two flip-flops run on ``clk_core`` since ``clk_axi`` stops while both resets are low. The register file then sees the slave's access strobe change only at ``clk_axi`` edges, and ``clk_core`` logic sees ``CONTROL``, ``SCALE``, ``FREQ`` and the code-window requests change only at a ``clk_axi`` edge, where the path is timed.

The clock divider and ``axi_phase`` are cleared only while ``rst_core_n`` and ``rst_axi_n`` are both low, and leave that state through a ``clk_core`` synchronizer. A core reset alone therefore neither cuts a ``clk_axi`` pulse short nor stops the bus clock, and an access in the first bus cycle after it is served.

While ``test_mode`` is 1, the synchronizers and the further flip-flops are bypassed and the resets come straight from the pins.

Modes
-----

The design has a functional mode (``func``) and the scan modes, shift (``shift``) and capture, with the pin settings given in the Interface specification, section Modes. In the scan modes ``clk_core`` and ``clk_smp`` run at 25 MHz and ``clk_axi`` is replaced by ``clk_core``.

Timing is signed off in two modes, ``func`` and ``shift``. The constraints of ``shift`` set ``test_mode`` to 1 but leave ``scan_en`` free. Both shift and capture paths are then timed in that mode at every corner, including the capture paths between former ``clk_axi`` and ``clk_core`` registers, which are on one clock in test.

Floorplan
---------

Channel floorplan
~~~~~~~~~~~~~~~~~

The channel is drawn as ``u_ch1`` (north-east, R0) sees it, with its interface edge on the west.

The outline is rectangular and is sized at 56% utilization from the first scan-inserted netlist, then fixed at RTL freeze. Utilization is the area of standard cells and macros over the core area, measured by the project's script on the globally placed database. The four macros take 391,946 um². With 17,000 cells, a sixth of them scan flip-flops of 63.5 um² and the rest 10.5 um² on average (estimate), the cells take about 329,000 um². At 56% the core is then about 1.29 mm², for example 1,300 x 990.36 um. The height is a whole number of 3.78 um rows (262 in this example), and with it of the 0.42 um pitch of Metal3 and Metal5, which keeps the pins of mirrored copies on the top's tracks.

The memories are strips along the north and south core edges, with their pins facing the logic between them. ``u_raw0`` and ``u_bank0`` lie on the north edge (R0), and ``u_raw1`` and ``u_bank1`` on the south edge (MX), with the raw buffers at the west end next to the pins. The band between the strips is 990.36 - 2 × 219.77 - 2 × 20 = 511 um high in the example, and holds the butterfly, the multiplier, the sequencer and the read-data registers. The butterfly reaches both strips across the band, and no path has to pass over a macro, where Metal1 to Metal4 are blocked. Macros keep a halo of at least 20 um, and the gaps between macros get soft placement blockages.

The channel has 221 pins besides its supplies, all on the west edge, on Metal3 and Metal5, and grouped by interface. The code pins lie nearest the south end, which in all four copies is the end at the die's horizontal centre line. The edge holds about 2,350 tracks on each of the two layers.

Top floorplan
~~~~~~~~~~~~~

The top is rectangular. ``u_ch1`` is placed R0 and ``u_ch0`` MY on the north side, ``u_ch3`` MX and ``u_ch2`` R180 on the south. All interface edges then face the central column, and all code pins lie close to the centre line.

The plain channel between the north and south partitions of each side is 18.90 um, which is five rows and 45 Metal3 pitches, within the allowed 25 um. With both copies of a side on track, their pins stay on the top's tracks. A plain channel of 20 um would be 47.62 pitches and would put the upper copy's pins 0.26 um off track.

The column is about 900 um wide, set by ``u_code`` (784.48 um) and its halo. From south to north it holds:

* the sample, AXI4-Lite, reset and test pins, with the sample FIFO, the NCOs and the register file,
* the channel interface registers and the trace merge, around the centre line,
* the code server,
* ``u_code`` at the north end, with its pins facing south.

``u_code`` blocks Metal1 to Metal4 across most of the column, and the top routes no signal above Metal5. North-south signals can pass it only in the 38 um left on each side. Only the ``trc_`` stream, 67 wires, passes it, to the skid buffer and the ``trc_`` pins on the north edge. Each channel's code pins then lie about 1.3 mm of wire from the code server's address register and up to 1.7 mm from the farthest read-data register (Channel port budgets, section Wire lengths). The south pair is the farther and sets the code budgets.

The skid buffer and the ``trc_`` registers sit in a placement region of 16 rows (60.5 um) between ``u_code``'s halo and the north edge. The 64-bit beat enters the region at its two ends and runs along it, and the region must also hold the clock tree below the skid buffer's clock gate. With 6 rows the beat took both horizontal layers, global routing detoured that clock tree around it, and the ``trc_`` registers were clocked 0.8 ns late at the fast corner. Cells added after placement whose loads all lie in the region join it before each legalization, so that the detailed placer does not push them south of ``u_code``.

The die follows from the channel outline. It is 2 × 1,300 + 900 = 3,500 um wide, and the partitions take 2 × 990.36 + 18.90 = 1,999.6 um of its height, which with the core margin gives about 3.5 x 2.1 mm. The south edge carries 278 pins (clocks, resets, samples, AXI4-Lite, ``axi_phase``, ``irq`` and scan), and the north edge the 67 ``trc_`` pins, all within the column's width.

Power grid
----------

Each channel has Metal1 rails along its rows, horizontal Metal5 straps, and vertical TopMetal1 straps that are its supply pins. The memories' Metal4 supply pins (``VDD``, ``VDDARRAY``, ``VSS``) are crossed by Metal5 straps in a macro grid, and ``VDDARRAY`` is joined to ``VDD``.

The top has the same grid in its column. It adds horizontal TopMetal2 straps over the whole die, which connect down to the channels' TopMetal1 pins and are the top's supply pins.

The drops of the two levels add, because a channel's grid is fed from the top's straps. The 3% static drop allowed per rail is therefore shared as 2.0% inside a channel and 1.0% at the top, which is 24 mV and 12 mV at 1.20 V. The top takes the smaller share because its current flows mainly in TopMetal2 (0.0145 ohm a square) over short distances, while a channel's current flows in Metal1 rails and Metal5 straps (0.135 and 0.103 ohm a square).

Scan
----

Scan chains are inserted after synthesis. The channel has 8 chains on ``scan_in[7:0]`` and ``scan_out[7:0]``, declared in its RTL so that its abstract and RTL agree. The top's 50 scan inputs and outputs carry channel k's chains on bits [8k+7:8k] and the top's own 18 chains on bits [49:32]. The top's chains are shared among ``clk_core``, ``clk_axi`` and ``clk_smp`` in proportion to each domain's flip-flops. The plan first gave the top 16 chains against an estimate of 11,000 top cells; the scan-inserted top has 4,866 flip-flops, which 16 single-domain chains could hold only at 331 a chain, so the top has 18 (14 on ``clk_core``, 2 on ``clk_axi``, 2 on ``clk_smp``), none longer than 300.

As the Interface specification states (section Modes), each chain lies in one clock domain and holds at most about 300 flip-flops. No chain ends on the first stage of a synchronizer, where the scan path would join a clock-domain crossing. Eight chains of 300 hold 2,400 flip-flops, a seventh of a channel's planned cells. The outline allows for a sixth (about 2,830), which would need about 355 a chain. The channel's flip-flop count is therefore checked against the chains at the first scan-inserted netlist.

Budgets
-------

Memory read
~~~~~~~~~~~

The period of 8.695 ns less 0.25 ns of uncertainty leaves 8.445 ns. The frame bank's access of 6.6 ns becomes 6.93 ns with the 5% derate, and a scan flip-flop needs about 0.4 ns of setup at the slow corner. This leaves about 1.1 ns for the wire from the macro's output pin to its register, and the early memory clock adds about 0.5 ns to that. The read-data registers are placed along the pin edge, which keeps the wire short.

Multipliers
~~~~~~~~~~~

A 16 by 16 product takes about 8 ns of gate delay at the slow corner (estimate), close to the whole 8.445 ns before wires and derate. The butterfly's products are wider, up to 17 by 18 bits with the widest twiddle, and are followed by an addition, rounding and saturation. Each product is therefore split over at least two register stages, in the butterfly and in the spectral multiplier.

Code round trip
~~~~~~~~~~~~~~~

The code spectrum must reach the spectral multiplier within 5 cycles of the request, because the channel schedule has no buffer for it. The path has a register at each boundary:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Register
   * - 0
     - request register at the channel's ``code_req`` pin
   * - 1
     - code server's address register
   * - 2
     - clock edge of ``u_code``
   * - 3
     - read-data register at ``u_code``
   * - 4
     - channel's input register at ``code_data``
   * - 5
     - multiplier's operand register

The two top-level wires, from the channel to the code server and from the read-data register back to the channels, each have a whole cycle for 1.3 and 1.7 mm of wire (estimates). Neither needs a repeater, and their budgets are given in Channel port budgets.

Channel ports
~~~~~~~~~~~~~

Every channel port is registered on both sides. One set of port budgets and one abstract serve all four instances, mirrored ones included. The first budgets come from the delay-optimal repeater count and spacing for the longest top wire of each port group, with the kit's Metal3 and Metal4 resistance and capacitance and ``sg13g2_buf_4``. After the first flat timing with extracted parasitics the budgets are set once more, and both versions are kept with each instance's worst flat slack. The derivation and the figures are in Channel port budgets.

Top ports
~~~~~~~~~

The top's port budgets are the specification's limits, each counted from the mean clock arrival at its registers. The time left inside is the period less the outside delay and the 0.25 ns setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside delay
     - Left inside
   * - ``smp_data``, ``smp_valid``
     - ``clk_smp``, 25 ns
     - 10 ns in (40%)
     - 14.75 ns
   * - ``s_axi_*``
     - ``clk_axi``, 17.39 ns
     - 7.8 ns in and out (45%)
     - 9.34 ns
   * - ``trc_data``, ``trc_valid``, ``trc_last``
     - ``clk_core``, 8.695 ns
     - 3.9 ns out (45%)
     - 4.55 ns
   * - ``trc_ready``
     - ``clk_core``, 8.695 ns
     - 4.7 ns in (54%)
     - 3.75 ns

The ``trc_`` outputs come from registers at the north pins, and ``trc_ready`` reaches only the skid buffer there. The short inside budgets therefore cover a local path. The specification's limits name no budget for ``axi_phase`` and ``irq``. They are held to the share of the bus outputs, 45% of their clock, which is 3.9 ns for ``axi_phase`` on ``clk_core`` and 7.8 ns for ``irq`` on ``clk_axi``.

Layers and drop
~~~~~~~~~~~~~~~

Signals use Metal1 to Metal5 at both levels. TopMetal1 is the channel's supply layer and TopMetal2 the top's. The static drop is 2.0% in a channel and 1.0% at the top, as derived under Power grid.

Figures measured by the project
-------------------------------

Sign-off does not measure partition utilization, skew at the channel ports across the two levels, flat timing, the code round trip in cycles, chain continuity or the trace period. The project's scripts measure them. Flat timing reads both levels' final netlists and each instance's extracted parasitics, in every mode and corner, and reports each instance's worst slack for each port group.

The workload run of the top testbench prints ``FIGURE trace_rate_hz``, which must be at least 9,765 (the nominal rate is 5 MS/s / 512 = 9,765.6 Hz). It is the number of complete, correctly checked traces of the slowest channel in steady state, divided by the time the sample stream took to deliver the samples they were made from. Output jitter therefore does not move it, and a lost trace lowers it by a whole trace.

Release 1.1
-----------

Release 1.1 reports samples dropped at the full sample FIFO in ``STATUS[12]`` (Interface specification, section Sample overflow). A drop only happens while ``clk_core`` is slow or stopped, or the front end runs fast, so the report crosses to ``clk_core`` by a two-phase handshake rather than a toggle, which a stopped clock would alias. The write side holds a request level and changes it only while it equals the acknowledge that returns through a ``das_sync`` on ``clk_smp``. A second ``das_sync`` carries the request into ``clk_core``, where a difference from the acknowledge register sets ``STATUS[12]``. A drop while a report is in flight sets a pending flip-flop, which sends one more report once the acknowledge is back. The whole report path is cleared by ``rst_core_n`` alone, so ``rst_smp_n`` cannot take back a report in flight.

The change is a functional ECO on release 1.0's final top database, because the top is released and the channel is untouched. It adds ten flip-flops (four on ``clk_smp``, four on ``clk_core``, two on ``clk_axi``), each a scan flip-flop stitched into a chain of its own domain, and changes the next state of ``irq`` and of bit 12 of the bus read data. The new cells are placed in rows that placement left free in the column, beside the sample FIFO and the register file, with every other cell kept where it stands.

Release 1.2
-----------

Release 1.2 adds spare cells at both levels and a metal-programmable revision field in ``ID`` (Interface specification, section Identification), so that a fix found after tape-out can change metal and vias only, and software can tell which layout a chip carries. No other function changes. Both are base-layer ECOs on the released databases: the channel's on release 1.0's final channel database, and the top's on release 1.1's final ECO top database. The channel's RTL is unchanged.

Spare groups
~~~~~~~~~~~~

A group holds the gates that a fix is usually made from, all at the kit's smallest drive but the buffer:

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Tied inputs
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_1``
     - 2 each
     - 10 low
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_mux2_1``, ``sg13g2_xor2_1``
     - 1 each
     - 11 low
   * - ``sg13g2_buf_4``
     - 1
     - 1 low
   * - ``sg13g2_sdfrbpq_1`` (the design's scan flip-flop with asynchronous reset)
     - 2
     - 8 low (D, SCD, SCE, CLK), 2 high (RESET_B)
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 4, 1
     -

The thirteen gates and flip-flops have 30 inputs held low and 2 held high. The Liberty fanout limit of 8 also binds tie cells, so a group has four ``tielo`` and one ``tiehi``, 18 cells in all. No spare output drives a net, and the spare flip-flops are in no scan chain and on no clock net until a fix connects them. Every cell name starts with ``spare_`` and gives the group and the kind (``spare_g07_nand2_1_0``), so that an ECO finds them by query.

Groups lie on a regular grid over each level's rows, so that every standard cell is within 200 um, measured as x plus y, of a complete group. On a grid of pitches px and py the farthest point from the nearest grid point is (px + py) / 2 away, so px + py must stay below 400 um, less the group's own extent. The channel core (1,251.36 x 941.22 um) therefore takes 7 x 5 groups at pitches of 178.8 and 188.2 um, at most 183.5 um from any point. Twelve of those points fall on the memory strips and move to the nearest free rows. The spare flip-flop is 35 sites wide, and in the band between the strips few free gaps are that wide, so cells with few such gaps near them get groups of their own first, and a group is added after legalization wherever a cell is still beyond 200 um. The channel then holds 46 groups (828 cells, 3.6% of its placed cells and 1.05% of its core area). At the top only the central column has rows, on a grid of 5 x 10 points in the column and 3 x 1 north of ``u_code``, with groups added in the same way. The 16 rows north of ``u_code`` are more than 200 um from any row south of it, so groups there join the placement group of that region before legalization, because the detailed placer keeps other cells out of it. South of ``u_code`` the column is so full that some cells have no free gap for a spare flip-flop within 205 um while every other cell stays in place, so the top cannot meet the 200 um rule without moving cells, and the release lists the miss.

The spares are placed in rows that the release left free, with every other cell locked, so no cell moves and none is removed (fill aside). Their supply pins are joined by ``global_connect`` before they are made dont_touch, because dont_touch keeps ``global_connect`` off a cell, and the stage fails if any spare has an open supply pin. The tie nets are the only new routing, but the router also takes up neighbours and clock trunks again, so the target for nets rerouted allows for that. At the top, the revision cones' new nets and the router's detours add coupling to the reset and scan enable trees, whose smallest buffers each drive 0.1 pF or more, and cost their paths into the channels 30 to 55 ps of setup slack. Rebuffering stops on those nets, so the stage then sizes up buffers on the paths below the start's slack, in place and only into free sites, until each mode's slack at the slow corner is back at the start's. Release 1.2 sizes up three buffers this way.

Revision field
~~~~~~~~~~~~~~

Each bit of ``ID[3:0]`` is a net driven by a tie cell, with a tie cell of the other value placed beside it, and reaches the read-data register ``s_axi_rdata[k]_reg`` through gates that do not depend on its value. A bit then changes by a change of Metal1, Metal2 and their vias alone. A parameter alone is folded by synthesis, so the RTL puts the field behind the wrapper ``das_revision``, which instantiates both tie cells of each bit for synthesis (kept, and dont_touch in the layout) and drives the bit from the one that its parameter selects. Simulation sees the parameter. The ECO stage's cone comparison treats a tie-driven net as a constant, so it takes ``s_axi_rdata[3:0]_reg`` and the wrapper's ties as changed points and copied cells whatever its proof says. Its old netlist is release 1.1's synthesized netlist, so that release 1.1's ten overflow flip-flops are not new again.

Metal-only procedure
~~~~~~~~~~~~~~~~~~~~

The spares and the revision field serve a later release that changes metal and vias only. The procedure first planned here routed each touched net again on the database, where the router also takes up neighbours and clock trunks, and read the ``[frozen]`` ``layers`` as the layers that may change, while the signoff command reads them as the layers that stay unchanged. It is replaced by the procedure that release 1.3 ran (section Release 1.3, Metal-only stage).

Release 1.3
-----------

Release 1.3 is the first metal-only release. It fixes the code server's handling of a code-window request that falls before its acknowledge, and sets the metal revision in ``ID`` to 1, with the spare gates and revision ties that release 1.2 placed. Only metal and vias change, on release 1.2's final top database. The channel is unchanged, and the release 1.3 top uses the release 1.2 channel's views and sign-off report.

.. list-table::
   :header-rows: 1

   * - Level
     - Start database
     - Signoff configuration
     - Build folder
   * - top, release 1.3
     - release 1.2's final top database (``build/das_top_spares/6_final.odb``)
     - ``signoff/das_top_metal.toml``, which includes ``das_top.limits.toml`` unchanged
     - ``build/das_top_metal``

The RTL and testbench are release 1.2's with a third patch, ``eco/code_window_request.patch``, which only release 1.3 applies, after the two of release 1.2. Releases 1.0 to 1.2 keep their patches, scripts and configurations, and rebuild as before.

Code-window fault
~~~~~~~~~~~~~~~~~

The register file hands a code-window access to the code server as ``window_request``, held until ``window_acknowledge``, and the code server carries it out in the first core cycle in which no channel requests (Interface specification, section Code-window accesses). Release 1.2's code server never learns that the register file has been cleared. When two channels' multiply windows overlap, which a sample stream faster than the specified 5 MS/s brings about, the channels can take every core cycle, and the server can hold a write for hundreds of cycles. If ``rst_axi_n`` alone clears the register file meanwhile, and a new access is offered after the release, release 1.2 carries out the held write, and its acknowledge answers the new access. A read then returns an earlier word, and the new access is never made. In a trial on release 1.2's RTL a read returned 0xE3F4_7CE4 where the memory held 0x8AFB_CC21, 699 core cycles after the reset (Testbench, section What the bench cannot see). The fault lies outside the specified operation, but a front end that bursts is a fault that a fielded interrogator meets, and the host cannot see the wrong word.

Release 1.3 acknowledges an access only while its request stands, and starts no access after a core edge at which its request is low. An access that started in the core cycle in which its request fell may still change the memory, and is not acknowledged. In the RTL both rules are one AND term. The next state of ``window_loaded`` and of ``window_acknowledge`` is release 1.2's next state AND ``window_request``. A load already needs the request, and so does the acknowledge's hold term, so every access whose request stands runs as in release 1.2. ``window_access`` comes from the registered ``window_loaded``, which is why an access can still run in the core cycle of the fall.

A read already issued to the memory still returns two cycles later, so a request that falls without an acknowledge must stay low for at least three core cycles. The Interface specification gives the reason that this holds in each mode. ``window_request`` meets no port, and gate simulation runs the bench on flat netlists, so the rule is checked by an assertion in ``das_code_server`` beside its checks of ``code_valid``, at every fall of the request.

The bench already has the twelve runs that the signoff command allows, so ``reset_axi`` gains a step instead of a new run. During the overlap that the run already makes, the step issues a code-window read at the release of ``rst_axi_n`` while the code server holds a write, and checks the word that it returns. Where the held write may have started in the core cycle of the fall, the bench cannot tell whether it landed, and the step accepts either word. It fails on release 1.2's RTL, where the read returns 0xE3F4_7CE4, the word of the last read before the reset, and passes on release 1.3's (Testbench, section Read at the release). The held write is now abandoned, so mutant 92 of the second draw, which only this part of ``reset_axi`` caught, survives release 1.3's bench. It spoils the write only if ``rst_axi_n`` falls in one particular core cycle just before an overlap ends, which the ports do not show, so it stays a listed survivor with that reason (Testbench, section What the bench cannot see).

Revision
~~~~~~~~

``ID`` reads 0x4441_5331, base-layer revision 3 and metal revision 1. Bit 0 of ``ID[3:0]`` moves from its ``tielo`` (``u_regs.u_revision.g_bit[0].u_low``) to the ``tiehi`` beside it (``u_regs.u_revision.g_bit[0].u_high``, 5.22 um away in release 1.2's database). In the RTL the patch changes the parameter of ``das_revision``. In the layout the gate input that takes the bit on its way to ``s_axi_rdata[0]_reg`` is moved from the net of ``u_low`` to the output of ``u_high``, which is one reconnection. The other three bits keep their ties.

Spare gates
~~~~~~~~~~~

Each AND is one spare ``sg13g2_nand2_1`` and one spare ``sg13g2_inv_1``. The old D net and the request drive the ``nand2``, the ``inv`` takes its output and drives the flip-flop's D pin, and the old D driver stays where it is. All four gates come from one group, chosen by the stage as the complete group south of ``u_code`` whose ``nand2`` and ``inv`` cells lie nearest the two flip-flops. ``u_code`` covers Metal1 to Metal4 across the column, so a group north of it cannot be joined without Metal5. One group holds enough gates for both ANDs, and the nearest one keeps every new wire short, which matters because no cell can be sized.

The column's coverage miss (221.2 um at worst) lies north of the server, and group g38, about 75 um west of ``u_server.window_loaded_reg``, is the one chosen. Within the group each register takes the nearest free ``nand2`` and ``inv``.

.. list-table:: Cells that release 1.3 joins (run E6)
   :header-rows: 1

   * - Instance
     - Kind
     - Place (um)
     - Drives
     - Distance to its register (um, x plus y)
   * - ``spare_g38_nand2_1_0``
     - ``sg13g2_nand2_1``
     - 1,546.56, 846.72
     - ``spare_g38_inv_1_0``
     - 93.2
   * - ``spare_g38_inv_1_0``
     - ``sg13g2_inv_1``
     - 1,539.36, 846.72
     - D of ``u_server.window_loaded_reg``
     - 100.6
   * - ``spare_g38_nand2_1_1``
     - ``sg13g2_nand2_1``
     - 1,540.80, 846.72
     - ``spare_g38_inv_1_1``
     - 165.6
   * - ``spare_g38_inv_1_1``
     - ``sg13g2_inv_1``
     - 1,548.96, 831.60
     - D of ``u_regs.window_acknowledge_reg``
     - 142.6
   * - ``u_regs.u_revision.g_bit[0].u_high``
     - ``sg13g2_tiehi``
     - 1,666.56, 574.56
     - ``revision_24580/A1``, on the way to ``s_axi_rdata[0]_reg``
     - 5.2 from its ``tielo``

Synthesis names the code server's acknowledge register after the register file's port net, ``u_regs.window_acknowledge_reg``. The six inputs of the four gates leave two of the group's tie nets, and the group's other cells stay tied. Spare gates are dont_touch, which stops a reconnection of their pins, so the stage clears the flag on the four cells that it joins, and on no other, and sets it again once they are joined. The revision bit moves by its load pin alone, so both revision ties keep the flag throughout. The stage report's query of the final database shows all 1,136 spare gates and ties dont_touch, four of them used and 1,274 spares still free (the 142 spare flip-flops are never dont_touch, because the clock tree builder stops on one).

Joined nets
~~~~~~~~~~~

Before any routing, the stage lists every changed net with its layers and length in release 1.2's database, and how far it runs beside the reset and scan enable trees (every net that reaches a ``RESET_B`` or ``SCE`` pin through buffers alone) and the ``clk_core`` port net. A net that uses Via4 or Metal5, or runs beside those nets for 5 um or more, must keep its wire, and the stage stops if such a net would be routed again.

``window_request`` (``u_regs.window_request``, 308.6 um) climbs to Metal5 through three Via4 cuts, so it keeps its wire. The code server reads it through the hold buffer ``hold17235``, whose output net ``net17216`` (10.8 um on Metal2 and Metal3) feeds the server's own gates beside the registers. The ``nand2`` gates join that copy of the request, so the request reaches them through the same hold padding as the server's other loads, and ``window_request`` itself is not touched.

.. list-table:: Changed nets, in release 1.2's database and after the change (runs E6)
   :header-rows: 1

   * - Net
     - Change
     - Release 1.2
     - Release 1.3
   * - ``net17216`` (the request behind ``hold17235``)
     - gains both ``nand2`` B inputs
     - 10.8 um, Metal2 and Metal3
     - 194.7 um, Metal2 and Metal3
   * - ``_01677_`` (old D of ``u_server.window_loaded_reg``)
     - loses the D pin, gains a ``nand2`` A input
     - 10.4 um, Metal2 and Metal3
     - 97.2 um, Metal2 and Metal3
   * - ``_01679_`` (old D of ``u_regs.window_acknowledge_reg``)
     - loses the D pin, gains a ``nand2`` A input
     - 27.8 um, Metal2 and Metal3
     - 189.0 um, Metal2 to Metal4
   * - ``metal_u_server_window_loaded_reg_n`` and ``_d``
     - new, ``nand2`` to ``inv`` and ``inv`` to D
     - none
     - 8.5 and 102.1 um, Metal1 to Metal3
   * - ``metal_u_regs_window_acknowledge_reg_n`` and ``_d``
     - new, as above
     - none
     - 22.1 and 136.0 um, Metal1 to Metal3
   * - ``spare_g38_low_1`` and ``spare_g38_low_2``
     - lose the six gate inputs
     - 36.1 and 48.7 um, Metal2 and Metal3
     - 28.9 and 27.8 um, Metal2 and Metal3
   * - ``u_regs.u_revision.g_bit[0].low``
     - loses the bit's gate input
     - 3.9 um, Metal2
     - no wire, the ``tielo`` alone
   * - ``u_regs.u_revision.g_bit[0].high``
     - gains the bit's gate input
     - no wire
     - 9.0 um, Metal2

None of the changed nets ran beside the guarded nets for more than 2.1 um in release 1.2, and none of their new wires runs beside them at all. The change has eleven changed nets, ten with wires, and no other net is routed.

Masks
~~~~~

No cell is added, removed, moved or sized, and the fill stays as it is, so the base layers are unchanged. Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2 are held too, so at most seven masks change, Metal1 to Metal4 and Via1 to Via3. The layer comparison of the release 1.2 and 1.3 GDS files finds all seven changed, in the top cell alone (run E6).

Metal-only stage
~~~~~~~~~~~~~~~~

The stage (``flow/metal_top.mk``) runs on release 1.2's final top database as rebuilt from an empty build folder at the release 1.2 commit (run R6):

#. The patched RTL is synthesized by the release's script, and the cone comparison with release 1.2's synthesized netlist as the old one must name exactly the three planned points, the D inputs of ``u_server.window_loaded_reg``, ``u_regs.window_acknowledge_reg`` and ``s_axi_rdata[0]_reg``, or the stage stops. The last is taken as changed whatever the proof says, because the comparison treats a tie-driven net as a constant.
#. ``flow/metal_edit.tcl`` finds the group and the request's copy by query, joins the gates, moves the revision bit's load pin to the ``tiehi`` net, and destroys the wires of the changed nets only.
#. ``flow/metal_wires.py report`` lists the changed nets in release 1.2's database and stops on a net that must keep its wire.
#. ``flow/metal_wires.py hold`` reads the edited database's DEF into a scratch database and turns every other net into a special net, its wires and vias into special wires. Long wires of the reset and scan enable trees and the ``clk_core`` port net are widened there by one track on each side, so the router keeps new wires off the tracks beside them. Their ends and short pieces stay as drawn, or pins beside them become unreachable.
#. ``flow/metal_route.tcl`` routes the changed nets in the scratch session on Metal1 to Metal4, and stops on a router violation or an antenna.
#. ``flow/metal_wires.py splice`` copies their wiring into the edited database. Python gets no patch rectangle from the wire decoder, so patches come from the scratch session's DEF, and each spliced net's routing must read in DEF exactly as the scratch session wrote it.
#. The release's finish script places no fill (every site is filled already), streams the GDS with the release 1.2 channel's layout, and extracts.

No antenna diode can be added, since a diode is a base-layer cell. An antenna on a new wire would be mended by a jumper, but the router's antenna check found none. No cell can be sized either, so the new wires keep clear of the reset and scan enable trees and of the ``clk_core`` port net, which lost the most to coupling in release 1.2.

Sign-off
~~~~~~~~

The ``[frozen]`` table of ``signoff/das_top_metal.toml`` starts from ``build/das_top_spares/6_final.odb`` and keeps ports, pins, pin order, outline, placement, clock tree and base layers. Its ``layers`` names the six layers that stay unchanged, and it has no exception. The goals were written before the first run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
   * - cells added, removed, moved, resized
     - 0 each
   * - nets rerouted
     - at most 11, the changed nets above
   * - worst setup and hold slack, each mode at the slow and fast corners
     - no worse than release 1.2's by more than 10 ps, rounded to the stricter picosecond

``equiv`` compares the final netlist with release 1.3's synthesized netlist. The flat timing of the four instances, the scan shift check (chains unchanged, the unused spare flip-flops still tied), the four-state check, the revision query (metal revision 1) and the mask comparison run on the release 1.3 top, and the stricter antenna deck on its GDS. ``make signoff`` builds and signs off releases 1.0, 1.1, 1.2 and 1.3 in order, and ``make handoff`` gives release 1.3's views with the list of changed masks and the spares used.

Power
-----

The signoff command's power check simulates the testbench's workload run on the final netlist and reads the power of every instance at the typical corner (1.20 V, 25 C) with the extracted parasitics. The figures below are release 1.3's, that is the release 1.2 channel (``das_channel_spares``) and the release 1.3 top (``das_top_metal``). The whole-run figures come from R7, ``make signoff`` at commit ed525d5. W1 to W3 ran the power check alone on R7's databases over windows of the same workload (``make power-windows``, configurations that include the release configurations unchanged and add a ``[power]`` window). ``make power-report`` splits each figure by consumer from the check's per-instance table (``scripts/power_split.py``) and sets Liberty estimates beside the memories (``scripts/power_memory.py``). Its outputs for these runs stand in ``runs/power_split.rst``, ``runs/power_split_steady.rst``, ``runs/power_split_before.rst`` and ``runs/power_memory.rst``.

Workload span
~~~~~~~~~~~~~

The workload run lasts 115,412 core cycles of 8.696 ns (1,003.6 us). Each channel makes six traces in it. ``make workload-span`` repeats the run on the RTL with each sequencer's phase printed. The power check's run on the netlists prints the same code-load time and trace counts.

.. list-table:: Workload run, from the span run
   :header-rows: 1

   * - Event
     - Core cycle
     - Time (us)
   * - code spectrum loaded
     - 12,348
     - 107.4
   * - first segment start of channels 0, 1, 2 and 3
     - 36,245, 39,189, 42,132 and 45,076
     - 315.2 to 392.0
   * - last trace of channel 0 complete
     - 106,422
     - 925.4
   * - end of the run
     - 115,412
     - 1,003.6

Segment starts of one channel are 11,775 or 11,776 cycles apart. A trace keeps the sequencer busy for 11,300 of them: 5,144 in the forward transform, with its raw-buffer write slots, 1,024 in the multiply, 5,124 in the inverse transform and 8 of drain. Six trace periods are 61% of the run, so the whole-run figure is an average over a run that is idle for 39% of the time. Steady operation is therefore measured over a window of whole trace periods.

.. list-table:: Windows of the power check
   :header-rows: 1

   * - Run
     - Level
     - Window (ns)
     - What it holds
   * - R7
     - both
     - 0 to 1,003,627
     - the whole workload run
   * - W1
     - channel
     - 315,191 to 827,191
     - five trace periods of channel 0 from its first segment start
   * - W2
     - channel
     - 107,383 to 315,191
     - from the code load to channel 0's first segment start, with samples written to the raw buffers and no trace
   * - W3
     - top
     - 391,985 to 801,585
     - four trace periods from channel 3's first segment start, in which every channel runs traces
   * - W4
     - channel
     - as W1
     - W1 with the static drop
   * - W5
     - top
     - as W3
     - W3 with each channel at W1's power, and the static drop

Levels
~~~~~~

.. list-table:: Power by level (mW)
   :header-rows: 1

   * - Figure
     - Channel, whole run (R7)
     - Channel, steady (W1)
     - Channel, before the first trace (W2)
     - Top, whole run (R7)
     - Top, steady (W3)
   * - ``power_mw``
     - 19.658
     - 34.130
     - 5.014
     - 105.591
     - 106.803
   * - internal
     - 15.376
     - 27.728
     - 4.071
     - 20.882
     - 21.695
   * - switching
     - 4.277
     - 6.397
     - 0.938
     - 6.068
     - 6.467
   * - leakage
     - 0.005
     - 0.005
     - 0.005
     - 0.011
     - 0.011
   * - clock
     - 5.532
     - 7.138
     - 2.996
     - 15.792
     - 15.859
   * - sequential
     - 5.708
     - 8.027
     - 1.976
     - 9.944
     - 10.513
   * - combinational
     - 3.046
     - 4.963
     - 0.027
     - 1.092
     - 1.547
   * - macro
     - 5.372
     - 14.002
     - 0.015
     - 78.763
     - 78.885

The top counts each channel instance with the 19.658 mW of the channel's whole run, and its internal, switching and leakage figures leave the channels out. The top's own power is therefore 26.960 mW over the whole run and 28.173 mW in W3, ``u_code`` included. In steady operation the whole design draws 28.17 + 4 × 34.13 = 164.7 mW. W5 repeated W3 with each channel set to W1's 34.13 mW (``signoff/das_top_metal_steady_drop.toml``), and the check gave 164.69 mW, an estimate in its own words because the channels' power is what the configuration states. The static drop in steady operation is 0.085% in a channel (W4, W1 with the ``ir`` check) and 0.181% at the top (W5), against 0.067% and 0.171% on the whole run.

At 9,765.6 traces a second a channel in steady operation spends 3.49 uJ a trace. Of this, 0.51 uJ is what it draws at W2's rate with no trace running (the free-running clock buffers and the registers on the ungated clock), and 2.98 uJ is the trace's own work. The whole design spends 16.9 uJ in every trace period, in which each of the four channels makes one trace (estimate).

Channel
~~~~~~~

.. list-table:: Channel power by consumer (mW)
   :header-rows: 1

   * - Consumer
     - Whole run (R7)
     - Steady (W1)
     - Share of W1
   * - frame banks, both macros and the cells at their pins
     - 5.470
     - 14.159
     - 41.5%
   * - clock tree
     - 5.532
     - 7.138
     - 20.9%
   * - butterfly
     - 4.160
     - 6.664
     - 19.5%
   * - data registers at the banks and the lag port
     - 1.271
     - 2.047
     - 6.0%
   * - sequencer
     - 1.508
     - 1.654
     - 4.8%
   * - spectral multiplier
     - 0.712
     - 1.143
     - 3.4%
   * - twiddle generator
     - 0.441
     - 0.705
     - 2.1%
   * - sample writer
     - 0.384
     - 0.394
     - 1.2%
   * - memory wrappers
     - 0.118
     - 0.134
     - 0.4%
   * - raw buffers, both macros and the cells at their pins
     - 0.051
     - 0.082
     - 0.2%
   * - reset hold
     - 0.010
     - 0.010
     - 0.0%
   * - total
     - 19.658
     - 34.130
     - 100%

Registers and macros are named in the netlist. The other cells are given to a consumer through the netlist, to the named registers that their fan-out reaches, shared equally where it reaches several. This attribution is an estimate for 15% of the channel's power and 1% of the top's. The clock tree holds the clock buffers and the seven clock gates. In W1, the 146 buffers ahead of the gates draw 2.98 mW, as they do in W2, and the 366 behind them 4.13 mW.

.. list-table:: Memory instances (mW)
   :header-rows: 1

   * - Instance
     - Macro
     - Whole run (R7)
     - Steady (W1 or W3)
   * - ``u_bank0``, ``u_bank1``
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 2.673, 2.674
     - 6.979, 6.979
   * - ``u_raw0``, ``u_raw1``
     - ``RM_IHPSG13_1P_512x16_c2_bm_bist``
     - 0.013, 0.013
     - 0.021, 0.023
   * - ``u_code`` (top)
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 0.132
     - 0.254

Top
~~~

.. list-table:: Top power by consumer (mW)
   :header-rows: 1

   * - Consumer
     - Whole run (R7)
     - Steady (W3)
   * - channel 0, 1, 2 and 3, each
     - 19.66
     - 19.66 in the top's figure, 34.13 in steady operation (W1)
   * - clock tree
     - 15.781
     - 15.848
   * - NCOs with their tables, all four
     - 3.328
     - 3.469
   * - trace merge
     - 2.914
     - 3.437
   * - registers, AXI4-Lite slave, event counters and channel configuration
     - 2.853
     - 2.929
   * - code server
     - 0.796
     - 0.853
   * - skid buffer
     - 0.479
     - 0.560
   * - sample FIFO
     - 0.191
     - 0.208
   * - ``u_code`` and the cells at its pins
     - 0.166
     - 0.299
   * - segment timing
     - 0.147
     - 0.147
   * - clock divider and multiplexer, reset synchronizers
     - 0.116
     - 0.116
   * - top cells at the channels' pins, four channels together
     - 0.186
     - 0.302
   * - own power of the top
     - 26.960
     - 28.173

The clock tree is 59% of the top's own power. Of its 2,133 cells, 1,901 are ``sg13g2_buf_16``, and the 693 buffers of ``clk_core`` ahead of any gate draw 13.86 mW. The ``clk_axi`` tree draws 0.91 mW, the ``clk_smp`` tree 0.15 mW and the 1,142 buffers behind the top's clock gates 0.79 mW.

Memories against the Liberty
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the kit's typical Liberty a port access of the frame bank costs 36.01 pJ for a read and 42.32 pJ for a write, and one of the raw buffer 19.57 pJ and 23.47 pJ. A port with its enables low costs nothing. The schedule gives each frame bank 10,240 reads and 10,240 writes a trace, and each raw buffer 512 reads and about 256 sample writes. The workload's enable duties hold exactly that: ``A_MEN`` and ``B_MEN`` of each bank are high in 61,440 cycles, six traces' worth.

.. list-table:: Frame bank accesses a trace, each bank
   :header-rows: 1

   * - Phase
     - Reads
     - Writes
   * - loading, the first forward stage, which reads the raw buffers
     - 0
     - 512
   * - forward stages 2 to 10
     - 4,608
     - 4,608
   * - multiply
     - 512
     - 512
   * - inverse stages 1 to 9
     - 4,608
     - 4,608
   * - output, the last inverse stage, which drives ``lag_data``
     - 512
     - 0
   * - total
     - 10,240
     - 10,240

A bank therefore spends 802.1 nJ a trace, 7.83 mW in steady operation, and the two banks 15.67 mW, as the plan estimated (estimate, typical corner).

.. list-table:: Channel macro power, Liberty estimate against the power check (mW)
   :header-rows: 1

   * - Window
     - Liberty with the access counts (estimate)
     - Power check
     - Difference
   * - whole run (R7), each frame bank
     - 4.795
     - 2.673
     - -44%
   * - whole run, all four macros
     - 9.805
     - 5.372
     - -45%
   * - steady (W1), each frame bank
     - 7.833
     - 6.979
     - -11%
   * - steady, all four macros
     - 15.98
     - 14.00
     - -12%

Two causes make up the difference in the whole run. The run is idle for 39% of its span, which lowers a bank's average from 7.83 to 4.80 mW. The rest comes from how the power check's engine (OpenSTA) weighs the internal power of a macro. Each access energy in the Liberty holds under a ``when`` condition of the port's enables, and the engine takes the probability of that condition as the product of the pins' duties. ``A_MEN`` and ``A_REN`` of a frame bank are one net, and so are ``B_MEN`` and ``B_WEN``, so a read or a write holds with the enable's duty d but is counted at d squared. Over the whole run d is 0.532, and the product gives 2.58 mW a bank, to which the address and data pins add the rest of the measured 2.67 mW. A scratch session on the macro alone gave the product with both enables at that duty, and the full duty with ``A_MEN`` held at 1. In W1 d is 0.870, so the check reads 11% low there, within the 20% that needs no further account. The raw buffers read far lower than their accesses (0.02 against 0.16 mW each in W1), for the same reason at a ``MEN`` duty of a few percent.

Because of this the check's macro figure does not add up over windows. The whole run, with six traces of each channel, gives the channel's macros 5.39 uJ, less than the 7.17 uJ of W1, which holds five of them. A change in a bank's access duty also moves the check's figure about twice as much as the energy it saves. The frame banks are 41% of a channel in steady operation, not the 80% that the plan's estimate gave against the whole-run average, and memory savings are judged on the access counts with the Liberty energies, beside the check's figure.

Candidate savings
~~~~~~~~~~~~~~~~~

.. list-table:: Candidate savings in steady operation (estimates, typical corner)
   :header-rows: 1

   * - Candidate
     - Each channel (mW)
     - Whole design (mW)
     - Core cycles a trace
     - Arithmetic
   * - two radix-2 stages a pass
     - 7.05 less 0.46 of its own, 6.59
     - 26.4
     - 11,309 in the schedule model, against 11,273 now
     - 2 × 4,608 × (36.01 + 42.32) pJ = 721.9 nJ a trace at 9,765.6 a second; 128 flip-flops and 192 multiplexer bits at 0.0034 and 0.0002 mW each, the four words allowed for (the model holds at most two at once)
   * - multiply joined to an adjacent pass
     - 0.78
     - 3.1
     - 10,292 with the two-stage pass, in the schedule model
     - 2 × 512 × 78.33 pJ = 80.2 nJ a trace
   * - memory enables held low when idle
     - 0
     - 0
     - as now
     - the bank enables are already low in every cycle without an access; the raw buffers' shared ``WEN`` costs about 2 uW
   * - top logic on the sample rate clocked once a sample
     -
     - at most 3.7
     - as now
     - 741 flip-flops (NCOs, channel sample registers, segment timing) with 2.99 mW and 38 buffers that feed only them with 0.89 mW, clocked in 1 of 23 core cycles, less the one-cycle valid pulses
   * - clock buffers of the next smaller size where slew allows
     - at most 1.0
     - at most 8.1
     - as now
     - a ``sg13g2_buf_16`` on the free-running ``clk_core`` draws 15.6 uW of internal power at the top and 12.0 uW in the channel, a ``sg13g2_buf_8`` 8.4 uW; 578 such buffers at the top and 276 active ones in each channel
   * - channel registers on the free clock gated between traces
     - 0.08
     - 0.3
     - as now
     - 411 flip-flops with 1.91 mW, idle in 476 of 11,776 cycles

The two-stage pass works on groups of four words that are closed under two consecutive stages. For a forward stage at span h followed by one at h/2 they are i, i + h/2, i + h and i + 3h/2, with i mod 2h below h/2. The inverse transform runs its spans upward, so for spans h and 2h they are i, i + h, i + 2h and i + 3h, with i mod 4h below h. Stage scaling is fixed per stage, so the operands, twiddles and rounding are those of the radix-2 stages and every output bit is unchanged. The forward transform becomes five passes, the first of which still reads the raw buffers. The inverse transform keeps its last stage as a pass of its own, because a fused last pass would send lags j and j + 256 in neighbouring beats and change the trace's order, and has nine stages left for four fused passes and one single. A bank then makes 5,632 reads and 5,632 writes a trace instead of 10,240 each.

In the RTL an access drives the bank's pins one cycle after its issue, its read data reaches the butterfly's first stage at issue + 3, the write-data register and the write pins are loaded at issue + 8 and a lag beat leaves at issue + 9. A first-stage result can therefore serve a second-stage butterfly issued five cycles later, if it is fed from the write-data register into the butterfly's first stage. Fed into the read-data register, it would take six cycles and put logic ahead of that register, which the section Memories rules out. Three groups are interleaved, their six first-stage butterflies and then their six second-stage butterflies, so the butterfly keeps one operation a cycle. Each group lies two words in each bank and each butterfly of either stage takes one word from each bank, so a bank still makes at most one read and one write a cycle.

``model/two_stage_schedule.py`` builds this schedule cycle by cycle for a whole trace at those latencies. It fails on a second read or write of a bank in one cycle, a read and a write of one row in one cycle, a read that does not see the stage before, a feedback shorter than five cycles, more held words than allowed and lag beats out of order. It then runs frames from the cases and random frames and scale schedules through the schedule with the reference model's arithmetic, and compares the forward transform, the multiply and all 1,024 lags bit for bit with the reference model. With the multiply as a pass of its own every check passes, and every output equals the model's. At most two words are held at once (64 flip-flops), within the four that the estimate above allows for. A trace takes 11,309 cycles from the first issue to the last lag beat, of its 11,776, with no drain between passes and 36 empty issue slots, because 256 groups a pass are not a multiple of three. Today's schedule gives 11,273 cycles in the same model. The first two forward stages leave the raw buffers free in 516 of their 1,028 cycles, but a raw row below 256 is read later than now, so the sample writer's hold rule must follow the new order. Continuous integration then ran the model and saw it fail with a feedback of four cycles. The model has since been brought to the schedule of release 2.0 (section Release 2.0, Schedule model), and its variants with the multiply joined and with pipelined groups were dropped.

With the multiply joined to the fused pass of inverse stages 1 and 2, which the same groups close, a bank makes 5,120 reads and 5,120 writes a trace and a trace takes 10,292 cycles. The multiplier makes one product a cycle while the first-stage butterflies take two operands a cycle in bursts, so the three-group order then holds seven words at once. An order in which each group's first-stage pair follows the previous group's second-stage pair holds four (128 flip-flops) and passes every check. The joined pass also needs a product register into the butterfly's first stage, since the write-data register would otherwise take two results in some cycles. The multiply's code requests then come at another rate, so the code server's arbitration and the code-window timing of the Interface specification must be reviewed with it. Raw-buffer write slots, ``lag_ready`` stalls and the code server are not modelled.

The clock tree figures are upper bounds from the per-instance table. A smaller buffer changes the tree's slew, latency and hold, and needs a trial tree. In the channel, gating more registers between traces saves little in steady operation, because a trace keeps the sequencer busy for 11,300 of its 11,776 cycles, although the whole-run average would show up to 0.74 mW.

Release 1.4
-----------

Release 1.4 mends two faults of release 1.3 (review table, section Release 1.4). The sample FIFO's read side takes the sample reset through the further flip-flops, and the write side counts a drop only while its sample reset synchronizer is high (section Resets). The shift-mode constraints time the paths between ``clk_smp`` and ``clk_core``, which the tester pulses from one edge at capture. The read side needs two new flip-flops, so the top is laid out anew rather than changed in metal, and the channel is release 1.2's.

.. list-table::
   :header-rows: 1

   * - Level
     - Sources
     - Flow
     - Signoff configuration
   * - channel
     - release 1.2's
     - release 1.0's channel flow, then release 1.2's spare stage (``flow/spares_channel.mk``)
     - ``signoff/das_channel_spares.toml``
   * - top
     - ``rtl/`` and ``tb/`` with ``eco/sample_overflow.patch``, ``eco/revision_field.patch``, ``eco/code_window_request.patch`` and ``eco/sample_reset.patch``, in that order, in ``build/das_top_r14/src``
     - ``flow/r14_top.mk``: release 1.0's stage scripts with ``flow/das_top_r14_settings.tcl``, and the spare groups and revision ties placed after global placement as release 2.0's top places them
     - ``signoff/das_top_r14.toml``, release 1.3's without the metal-only stage's frozen table and goals

A new layout takes a new base-layer revision, so ``ID`` reads 0x4441_5350 (base-layer revision 5, metal revision 0). Revision 4 was already taken by release 2.0, whose layout began first. The spare groups follow release 2.0's placement, on free sites after global placement, so the top's coverage is no longer limited by the locked cells of an ECO.

In the top flow's shift-mode stage, every endpoint between ``clk_smp`` and ``clk_core`` below 0.2 ns of shift-mode hold gets a delay cell (``sg13g2_dlygate4sd3_1``) ahead of it, a round at a time. The ``clk_core`` tree carries the matching delay of the channels' insertion, and a ``clk_smp`` register's path to the read multiplexer and the pointer synchronizers is short, so in run H1 69 endpoints took 277 cells, four or five each. In functional mode those paths are bounded to a core period behind a synchronizer or a qualified FIFO word, and the cells cost nothing there.

The top ECOs of releases 1.1 to 1.3 (``flow/eco.mk``, ``flow/spares_top.mk``, ``flow/metal_top.mk`` and their checks) stay in the repository, but ``make signoff`` and continuous integration no longer run them. ``make signoff`` at commit 20b9ebb rebuilds releases 1.0 to 1.3.

Release 1.5
-----------

Release 1.5 mends a fault of release 1.4 (review table, section Release 1.5). A reset of one domain alone cleared registers whose outputs registers outside that reset sample: the slave's access strobe, which the register file samples, under ``rst_axi_n``, and ``SAMPLE_INDEX``, ``STATUS``, ``TRACES`` and ``DROPS``, which the slave's read data register samples, under ``rst_core_n``. Every register of the top but the FIFO's write side, the synchronizers and the clock divider now takes the synchronously asserted copies (section Resets), and the outputs that the reset table names are masked by the synchronizers. The mend moves most of the top's 4,905 flip-flops to another reset net and puts 39 AND gates ahead of the outputs, so the top is laid out anew, and the channel is release 1.2's.

.. list-table::
   :header-rows: 1

   * - Level
     - Sources
     - Flow
     - Signoff configuration
   * - channel
     - release 1.2's
     - release 1.0's channel flow, then release 1.2's spare stage (``flow/spares_channel.mk``)
     - ``signoff/das_channel_spares.toml``
   * - top
     - release 1.4's, then ``eco/bus_reset.patch``, in ``build/das_top_r15/src``
     - ``flow/r15_top.mk``: release 1.4's top flow and settings, with its stage on the routed database reading the cells and clock branches to mend from ``flow/das_top_r15_fix.tcl``
     - ``signoff/das_top_r15.toml``, release 1.4's

``ID`` reads 0x4441_5360 (base-layer revision 6, metal revision 0). Release 1.4's top flow (``flow/r14_top.mk``) and the list of cells that T18 named (``flow/das_top_r14_fix.tcl``) stay in the repository, and neither ``make signoff`` nor continuous integration runs them. ``make signoff`` at commit 2662e1f rebuilds release 1.4.

Release 2.0 (in preparation)
----------------------------

Release 2.0 is a power recovery, a new implementation of both levels from RTL in the same channel outline and pins, floorplan, clocks, modes and limits, with every output bit unchanged. Its sources are full trees and not a fourth patch, and they carry release 1.4's sample FIFO. ``r2/rtl`` and ``r2/tb`` were made once from ``rtl/`` and ``tb/`` with the three patches in the order in which make applies them for release 1.3:

.. code-block:: sh

   mkdir r2 && cp -r rtl tb r2/ && for p in eco/sample_overflow.patch eco/revision_field.patch eco/code_window_request.patch; do patch -p1 --no-backup-if-mismatch -d r2 < $p; done

``diff -r r2 build/das_top_metal/src`` against R7's build copy of release 1.3's sources then showed only ``patches.txt``, which make writes there, and after the bench's change it shows that file and the one line of ``r2/tb/das_tb_pkg.sv`` in which the expected ``ID`` became the macro ``DAS_ID_VALUE``. The design files ``designs/das_channel_r2.json`` and ``designs/das_top_r2.json`` set it through the bench's ``defines``, with no default, so a design file without it cannot build the bench (Testbench, section Release 2.0 bench). Until the recovery changes the base layers, ``r2/`` is release 1.3 and its design files set 0x4441_5331. Release 2.0 will read 0x4441_5340 (base-layer revision 4, metal revision 0).

.. list-table::
   :header-rows: 1

   * - Level
     - Sources
     - Signoff configuration
     - Build folder
   * - channel, release 2.0
     - ``r2/rtl``, the bench of ``r2/tb`` with all twelve runs
     - ``signoff/das_channel_r2.toml``, which includes ``das_channel.limits.toml`` unchanged
     - ``build/das_channel_r2``
   * - top, release 2.0
     - ``r2/rtl`` and ``r2/tb``
     - ``signoff/das_top_r2.toml``, which includes ``das_top.limits.toml`` unchanged
     - ``build/das_top_r2``

The configurations hold only what the checks that need the sources read. Releases 1.0 to 1.3 keep their trees, patches, scripts and configurations, and ``make signoff`` and ``make handoff`` build them as before. Once ``r2/tb`` has landed, the bench and the case data that it reads are locked before any power change is made, because power is measured on the bench's workload run. The recovery was planned from the measurements under Power and reviewed before the RTL changed (Design review, section Release 2.0).

Channel schedule
~~~~~~~~~~~~~~~~

The channel of release 2.0 carries out two radix-2 stages in one pass over the frame wherever the sample writer allows it, so that the frame banks are read and written less often. The butterfly still issues one operation a cycle at the latencies of release 1.3. The bank and raw-buffer pins are driven at issue + 1, the read data enters the butterfly's first stage at issue + 3, and the write data registers ``bank0_write_data`` and ``bank1_write_data`` hold the result at issue + 8, when the write pins are driven. A lag beat leaves at issue + 9.

.. list-table:: Passes of a trace, cycles from the first issue without stalls
   :header-rows: 1

   * - Pass
     - First issue
     - Issues
     - Reads a bank
     - Writes a bank
   * - forward stage 0, from the raw buffers
     - 0
     - 512
     - 0
     - 512
   * - forward stages 1 and 2, 3 and 4, 5 and 6, 7 and 8
     - 512, 1,536, 2,560, 3,584
     - 1,024 each
     - 514 each
     - 514 each
   * - forward stage 9
     - 4,608
     - 512
     - 512
     - 512
   * - multiply
     - 5,120
     - 1,024
     - 512
     - 512
   * - inverse stages 0 and 1, 2 and 3, 4 and 5, 6 and 7
     - 6,144, 7,168, 8,192, 9,216
     - 1,024 each
     - 514 each
     - 514 each
   * - inverse stage 8
     - 10,240
     - 512
     - 512
     - 512
   * - inverse stage 9, which drives ``lag_data``
     - 10,752
     - 512
     - 512
     - 0
   * - trace
     -
     - 11,264
     - 6,160
     - 6,160

A fused pass takes exactly the 1,024 cycles of the two stages that it replaces. Every pass therefore starts at the cycle after the segment start at which release 1.3 starts its first stage, and the last lag beat leaves 11,273 cycles after the first issue, as in release 1.3. Each sample granted during the first forward stage and each cycle in which ``lag_ready`` holds the last stage delay every later issue by one cycle, in both releases alike. The plan expected the fused passes to be shorter and the sequencer to wait out the difference with the butterfly's clock gated. There are no spare cycles, so the butterfly's clock gate opens and closes as in release 1.3. Code requests, lag beats and ``lag_ready`` stalls fall in the same cycles as in release 1.3, and so do the outcomes outside specified operation that the bench provokes, such as the overlapping multiply windows of ``reset_axi``.

``status_saturated`` is the one channel output that can change earlier or later within a trace. A fused pass spreads the butterflies of each stage over its 1,024 cycles, so the flag can rise later than in release 1.3 when the first clamp of a trace falls in a fused pass. It is specified only in the cycle of the ``lag_last`` beat, where it is equal, and the top samples it only then. In test mode every clock gate is open, so ``lag_data`` shows the write data registers in every cycle, and these follow the fused order. The port comparison sees this in the test-mode phases of the bench's ``reset_core`` run, where ``lag_data`` differs in 80 stretches without a ``lag_valid`` beat while every port of the top is equal. Function in test mode is not specified.

A bank makes 6,160 reads and 6,160 writes a trace, against 10,240 each in release 1.3. Four fused passes in each transform alone would give 6,144, and group 0, which goes through the banks, adds two reads and two writes a bank in each of the eight. At the kit's typical Liberty energies (section Memories against the Liberty) the two banks spend 4,080 × 2 × 78.33 pJ = 639.2 nJ less a trace, 6.24 mW a channel in steady operation (estimate).

Fused passes
~~~~~~~~~~~~

A fused pass carries out stages a and a + 1 on groups of four words that are closed under both. Let k = 8 - a in the forward transform (a = 1, 3, 5, 7) and k = a in the inverse transform (a = 0, 2, 4, 6). Group g, from 0 to 255, has the base address made from g by inserting two zero bits at bit positions k and k + 1. The span h1 of stage a and the span h2 of stage a + 1 are 2^(k+1) and 2^k in the forward transform, and 2^k and 2^(k+1) in the inverse transform.

.. list-table:: Butterflies of group g
   :header-rows: 1

   * - Butterfly
     - Stage
     - Addresses
   * - L0(g)
     - a
     - base, base + h1
   * - L1(g)
     - a
     - base + h2, base + h2 + h1
   * - T0(g)
     - a + 1
     - base, base + h2
   * - T1(g)
     - a + 1
     - base + h1, base + h1 + h2

Each butterfly takes the operands, twiddle exponent, scale bit and rounding that release 1.3 uses for the same pair, so every result is equal bit for bit. Groups are issued in blocks of three. The block of groups g, g + 1 and g + 2 takes 12 slots, L0(g), L1(g), L0(g+1), L1(g+1), L0(g+2), L1(g+2), T0(g), T1(g), T0(g+1), T1(g+1), T0(g+2), T1(g+2). Within a block the L results are not written to the banks, and the T butterflies read nothing from them.

.. list-table:: Slots of a fused pass
   :header-rows: 1

   * - Slots
     - Butterflies
   * - 0 and 1
     - L0(0) and L1(0), written to the banks
   * - 2 to 13
     - the block of groups 1, 2 and 3
   * - 14 and 15
     - T0(0) and T1(0), which read group 0's words back from the banks six cycles after the last of their writes
   * - 16 to 1,023
     - the blocks of groups 4 to 6, 7 to 9 and so on up to 253 to 255

Group 0 goes through the banks because 256 groups cannot be laid out in blocks of three without a gap. A block of four or five groups would need feedback distances of 9 to 11 cycles and four to six held words. The other 255 groups fill 85 blocks exactly.

Held words and feedback
~~~~~~~~~~~~~~~~~~~~~~~

A T butterfly takes its operands from the write data registers and from two registers behind each of them. A result stands in the write data register at issue + 8 and an operand enters the butterfly at issue + 3, so five cycles is the least issue distance.

.. list-table:: Operands of the T butterflies in a block
   :header-rows: 1

   * - Operand
     - Register
     - Issue distance
   * - T0(g), the word of L1(g)
     - write data register (``bank0_write_data``, ``bank1_write_data``)
     - 5
   * - T0(g), the word of L0(g)
     - held (``held0_word``, ``held1_word``)
     - 6
   * - T1(g), the word of L1(g)
     - held
     - 6
   * - T1(g), the word of L0(g)
     - older (``older0_word``, ``older1_word``)
     - 7

Each bank has a held register, loaded from its write data register, and an older register, loaded from the held one, which makes four registers of 32 bits. At most two words wait at once. The two operands of a butterfly lie in different banks, so each comes from the registers of its own bank. The four registers are clocked through their own gate (``u_gate_feedback``), whose enable ``feedback_shift`` is high while first-stage results of a block stand in the write data registers and for one cycle after, so they hold still outside the blocks. In the butterfly, ``operand_feedback`` selects the feedback in place of the bank read data, and ``operand_feedback_late`` selects the held and older registers in place of the write data and held registers.

Sample writer
~~~~~~~~~~~~~

The sample writer (``das_sample_writer``) and the raw-buffer write slots are those of release 1.3. A sample waits in a single entry until it is granted. Outside the first forward stage it is granted in the cycle after it is accepted. In the first forward stage it is granted only if it lies in the older buffer below the stage's read index, and the grant takes the raw buffers for that cycle, in which no butterfly issues. A sample that is accepted while the entry still holds an earlier one would overwrite it, and an assertion in the writer rejects it.

The first forward stage therefore stays a pass of its own. It reads older-buffer row r at cycle r plus its stalls, while a fused pass of stages 0 and 1 would read rows 0 to 3 in slots 0, 2, 4 and 6 and row 4 in slot 16, about cycle 4r. Samples on consecutive ``clk_smp`` edges, 2.9 core cycles apart, then catch up with the reads. In the burst stream of the bench's ``reset_smp`` run, sample 5 of channel 2's trace 2 is accepted at cycle 13 while sample 4 still waits for row 4, and in channel 0's trace 2 of ``reset_axi``, which receives samples on consecutive edges from its segment start, 141 samples would overrun the entry. A fused first pass would have saved 510 reads and 510 writes a bank a trace, 0.78 mW a channel (estimate).

Schedule model
~~~~~~~~~~~~~~

``model/two_stage_schedule.py`` builds the schedule of a trace cycle by cycle at the latencies above, by default release 2.0's, with ``--radix2`` release 1.3's and with ``--fused-first`` one whose forward transform is fused in pairs from stage 0. It fails on any of the following:

* two reads or two writes of a bank in one cycle, or a read and a write of one row
* a read that does not find the write of the stage before
* a feedback shorter than five cycles or longer than seven, or more than two words held at once
* lag beats out of order
* a bank count other than 6,160 reads and 6,160 writes a trace (10,240 in release 1.3)
* a pass that does not start at release 1.3's cycle, or a last lag beat at another cycle
* a sample accepted while the writer's entry still holds one

It also runs frames of the ``workload`` and ``saturate`` cases and random frames with random scale schedules through the schedule with the reference model's arithmetic, and compares the forward transform, the multiply, all 1,024 lags and the saturated stages with the reference model.

The first pass is driven by the bench's own sample streams. ``make sample-streams`` compiles a monitor (``tests/streams/stream_monitor.sv``) beside the locked bench and release 2.0's RTL, with the RTL's assertions on, and runs ``workload``, ``reset_smp`` and ``reset_axi``. For every trace that a channel starts it writes to ``tests/cases/streams`` the cycle of each ``sample_valid``, with ``sample_first``, and of each change of ``cfg_enable`` at the channel's ports, from 64 cycles before the trace start to 2,048 after it. It adds the cycle of each ``lag_ready`` stall of the last stage and the cycles at which the RTL started forward stage 1 and sent ``lag_last``. The model applies the writer's rule and the stalls to each trace, builds the whole trace from them and runs every check above on it. It also compares its start of forward stage 1 and its last lag beat with the RTL's.

.. list-table:: Schedule model on the RTL of commit cb59897 and the streams made from it
   :header-rows: 1

   * - Command
     - Result
   * - ``make two-stage-model``
     - SCHEDULE PASS. Every pass at release 1.3's cycle, 11,273 cycles from the first issue to the last lag beat, 6,160 reads and 6,160 writes a bank, at most two words held, every output equal to the reference model's. All 38 traces of the three runs pass, with 1 to 149 stalls in the first stage, and in each the start of forward stage 1 and the last lag beat are the RTL's.
   * - ``model/two_stage_schedule.py --radix2``
     - SCHEDULE PASS, 10,240 reads and writes a bank
   * - ``make two-stage-model-bad``
     - SCHEDULE FAIL with ``--feedback 6``, a feedback one cycle short for T0's word from the write data register
   * - ``make two-stage-model-fused-first-bad``
     - SCHEDULE FAIL with ``--fused-first``, the entry overrun in three traces of ``reset_smp`` and two of ``reset_axi``. On the other streams the stalls inside its first pass move the later passes off release 1.3's cycles and stretch some feedback beyond the older register.

Continuous integration runs the three make targets. The streams are regenerated by ``make sample-streams`` only, since the monitor takes about nine minutes to build.

``--accesses FILE`` writes the frame-bank accesses of one trace as text, one line an access, ``CYCLE BANK r|w ROW``. The cycle is counted from the first issue of forward stage 1 as 0, a read is given at its pin cycle (issue + 1) and a write at issue + 8, and the lines are sorted by cycle, bank and kind. Without ``--trace`` the trace has no stalls. With ``--trace RUN:CHANNEL:SEQUENCE`` it takes the stalls of that trace in the streams, so it can be compared line by line with the RTL's accesses in the same bench run, for example:

.. code-block:: sh

   python3 model/two_stage_schedule.py --accesses build/accesses_model.txt --trace workload:0:2

Top clock gates
~~~~~~~~~~~~~~~

The NCOs, the channels' sample registers and the segment timing change only around a sample. Each of their register stages is clocked through a gate enabled by its own valid, because the cosine and sine steps of a sample load in consecutive cycles and a gate opened by the pop strobe alone would never load the sine coefficient or product. The gates are ``das_clock_gate`` cells, open in ``shift`` and in test mode through the test enable as the existing gates are.

.. list-table:: Clock gates of one NCO
   :header-rows: 1

   * - Gate enable
     - Registers
   * - ``in_valid``
     - phase, ``sample_i`` and ``sample_q``, sine index and held sign
   * - ``in_valid`` or ``cosine_valid``
     - coefficient
   * - ``cosine_valid`` or ``sine_valid``
     - products
   * - ``sine_valid``
     - cosine products
   * - ``result_valid``
     - ``sample_data``, the channel's sample register

The segment timing's ``sample_index`` has one more gate, on ``sample_valid``, which makes 21 in all. Registers that hold their value between samples keep their own enables behind the gate, because with every gate open in test mode the bench's ``reset_core`` run would otherwise see ``SAMPLE_INDEX`` count in every cycle. Synthesis of the top at the release 2.0 commit gives 4,903 flip-flops and 63 clock gates against 4,903 and 42. 656 of the 741 flip-flops that change only around a sample are behind the new gates. The other 85 are the sample FIFO's read register and valid, which stay unchanged with the FIFO, and the valid and first flags of the pipeline.

Clock trees
~~~~~~~~~~~

The channel's tree is built from buffers sized to their load and slew. Every register of the top stays matched to the channels within the skew limit at port registers, and the matching delay is built once, on the trunk of the top's own subtree after the branch to the channel pins, instead of in each leaf branch. Buffer counts, insertion delays and skew are given here from the first trees of release 2.0.

Measure
~~~~~~~

Release 2.0 is judged in steady operation, on the windows W1 for the channel and W3 and W5 for the top and the whole design, at the same positions of the locked workload run. The measure is like for like, with the part of every memory, ``u_code`` included, taken as the kit's Liberty access energies times its access counts. The figures of both releases on this measure are given here from the first power report of release 2.0.
