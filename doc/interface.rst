Interface specification
=======================

The correlator has two levels. ``das_top`` takes the interleaved I/Q samples of four fibers, derotates each fiber by its own NCO, and feeds four copies of the channel partition ``das_channel``. Each channel correlates overlapping 1,024-sample segments against the code spectrum and returns a trace of 1,024 complex lags for every 512 samples. The top merges the four lag streams into one trace stream and holds the registers and the code-spectrum memory.

This is the specification of release 1.5. Release 1.1 added a report of samples dropped at the full sample FIFO (``STATUS[12]`` and ``IRQ_ENABLE[12]``) to release 1.0, and release 1.2 added a revision field to ``ID`` (section Identification). Release 1.3 ends a code-window access whose request falls before it is acknowledged (section Code-window accesses) and reads metal revision 1 in ``ID``. Release 1.4 clears the sample FIFO's read side on a ``clk_core`` edge at a sample reset (section Clocks and resets) and has new base layers. Release 1.5 clears every other register of the top on a clock edge too, so that a reset of one domain alone never cuts a bus transfer, and again has new base layers. The channel's function, every other register bit, every address and every port are unchanged. Where the releases differ, the row or sentence names the release it belongs to.

All arithmetic below is two's complement. ``>>>`` is an arithmetic shift right. ``sat16(v)`` clamps ``v`` to [-32768, 32767] and ``sat8(v)`` to [-128, 127]. Every rounding in this document is round half up, ``(v + 2^(n-1)) >>> n``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Logic
   * - ``clk_core``
     - 115 MHz
     - port
     - channels, sample FIFO read side, NCOs, segment timing, code server, trace merge, counters and sticky flags
   * - ``clk_axi``
     - 57.5 MHz
     - ``clk_core`` divided by 2 inside ``das_top``
     - AXI4-Lite slave and configuration registers
   * - ``clk_smp``
     - 40 MHz, asynchronous to ``clk_core``
     - port
     - sample FIFO write side

``clk_axi`` rises on every second rising edge of ``clk_core``. The output ``axi_phase`` is a ``clk_core`` register output that is 1 in each core cycle that ends on a rising edge of ``clk_axi``. A bus master on ``clk_core`` therefore drives the AXI4-Lite inputs after a rising ``clk_core`` edge at which ``axi_phase`` goes to 1, and the slave samples them, and changes its outputs, on the next rising edge. Because ``axi_phase`` is registered, it is sampled by the bench at a rising edge with the value it had in the cycle before.

Each reset is active low and asserted asynchronously. Each passes a two-stage synchronizer in its own domain, which is released at the second rising edge of its clock at which the pin is high. The sample FIFO's write side is cleared from such synchronizers. Every other register, on ``clk_core`` and on ``clk_axi``, takes a synchronous reset from two further ``clk_core`` flip-flops after the synchronizer, so it is cleared on a clock edge and leaves reset two ``clk_core`` edges after the synchronizer. No register therefore changes between the edges at which another register samples it, and a memory access or a bus transfer is never cut short. The outputs that the table below names fall at the assertion, masked by the synchronizer. In release 1.4 and earlier only the registers that drive a memory's pins, the logic that feeds them, the ``clk_axi`` registers that ``clk_core`` logic reads and, in release 1.4, the FIFO's read side take the further flip-flops, and the rest is cleared straight from the synchronizer. In ``test_mode`` every synchronizer is bypassed.

.. list-table:: A reset of one domain alone
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps
     - Ports
     - Sample overflow report (release 1.1)
   * - ``rst_smp_n``
     - sample FIFO, both pointers and their synchronizers; the read side stops at the second or third rising ``clk_core`` edge after the assertion, so a word that it has already taken from the FIFO is still delivered, and so is at most one more, and the rest are lost
     - everything else: sample index, traces in progress, registers, code memory
     - ``smp_valid`` is ignored from the assertion until the release has passed the synchronizer
     - ``STATUS[12]`` is kept. A report in flight is kept and still sets ``STATUS[12]``. No drop is counted while the write side is in reset.
   * - ``rst_core_n``
     - sample FIFO (both sides), NCO phases, sample index, channels, code server, trace merge, counters and sticky flags
     - configuration registers, code memory contents, ``clk_axi`` and ``axi_phase`` keep running in phase
     - ``trc_valid`` falls at once and a trace in progress is never completed; ``smp_valid`` is ignored; a code-window access waits; a read of ``SAMPLE_INDEX``, ``STATUS``, ``TRACES`` or ``DROPS`` that the slave takes at the assertion returns a value that the register held between the assertion and its clear, never a mix of bits (release 1.5)
     - ``STATUS[12]`` and the whole report path on both clocks are cleared, so a report in flight is lost. No drop is counted while the write side is in reset.
   * - ``rst_axi_n``
     - AXI4-Lite slave, configuration registers (to their reset values), interrupt enables; with ``CONTROL`` at 0 no channel starts a new trace, and with ``FREQ`` at 0 the NCOs stop turning until the registers are written again
     - sample path, channels, traces in progress (each keeps the schedules it started with), counters and sticky flags, code memory contents
     - the AXI4-Lite ready and valid outputs are 0; a write that the slave is carrying out at the assertion is made whole or not at all, and the registers then take their reset values (release 1.5); ``clk_axi`` keeps running; a code-window access that the code server has not yet acknowledged ends as section Code-window accesses gives for each release; the first transfer after the release is taken at the fifth rising ``clk_axi`` edge at which the pin is high (the slave samples its valid at the fourth)
     - ``IRQ_ENABLE[12]`` is cleared and ``irq`` falls. ``STATUS[12]`` and a report in flight are kept, and a drop during the reset is still reported.

The clock divider and ``axi_phase`` are cleared only while ``rst_core_n`` and ``rst_axi_n`` are both low, and leave that state through a ``clk_core`` synchronizer. Either reset alone leaves ``clk_axi`` running in phase.

Each side of the sample FIFO also receives the other side's reset through a synchronizer of its own. While either reset is asserted both pointers and both pointer synchronizers are held clear, the read side's from the second or third rising ``clk_core`` edge after a sample reset's assertion, so the FIFO leaves any reset empty. The write side accepts a sample at a rising ``clk_smp`` edge only when it is out of reset, that is from the third rising ``clk_smp`` edge at which both ``rst_smp_n`` and ``rst_core_n`` are sampled high. A sample offered at an earlier edge is dropped and is not counted, and in release 1.1 it is not reported as a sample overflow either.

After ``rst_core_n`` is released the sample index starts again at 0 with the first sample that the FIFO delivers, every channel starts empty, and the trace stream starts with a header beat.

Clock-domain crossings
~~~~~~~~~~~~~~~~~~~~~~

``clk_axi`` is phase-locked to ``clk_core``, so paths between the two are timed and carry no synchronizer. Every crossing between ``clk_smp`` and ``clk_core`` is listed below. Data cross through a two-stage ``das_sync`` in the receiving domain, and resets through a reset synchronizer.

.. list-table::
   :header-rows: 1

   * - Crossing
     - From, to
     - Scheme
     - Release
   * - write pointer (``u_fifo.u_sync_write_pointer``) and read pointer (``u_fifo.u_sync_read_pointer``)
     - ``clk_smp`` to ``clk_core``, ``clk_core`` to ``clk_smp``
     - 4-bit Gray code, one bit changes for each push or pop
     - 1.0
   * - FIFO words
     - ``clk_smp`` to ``clk_core``
     - a word is read only after the write pointer that covers it has passed its synchronizer
     - 1.0
   * - each pin reset into the other side of the FIFO (``u_fifo.u_rst_core_smp``, ``u_fifo.u_rst_smp_core``)
     - ``rst_core_n`` to ``clk_smp``, ``rst_smp_n`` to ``clk_core``
     - reset synchronizer, asserted asynchronously
     - 1.0
   * - overflow request (``u_fifo.u_sync_overflow_request``)
     - ``clk_smp`` to ``clk_core``
     - one level of a two-phase handshake, changed only while it equals the returned acknowledge
     - 1.1
   * - overflow acknowledge (``u_fifo.u_sync_overflow_acknowledge``)
     - ``clk_core`` to ``clk_smp``
     - the other level of the handshake, a copy of the synchronized request
     - 1.1

The two overflow crossings are cleared by ``rst_core_n`` alone. The ``clk_core`` synchronizer and the acknowledge register take the same reset as the other ``STATUS`` bits, and the request, the pending flag and the ``clk_smp`` synchronizer take ``rst_core_n`` as the write side sees it, through the write side's own synchronizer of that pin.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - functional (``func``)
     - 0
     - 0
     - as above
   * - scan shift (``shift``)
     - 1
     - 1
     - ``clk_core`` and ``clk_smp`` at 25 MHz, ``clk_axi`` replaced by ``clk_core``
   * - scan capture
     - 1
     - 0
     - as in shift

The shift mode's constraints hold ``test_mode`` at 1 and leave ``scan_en`` free, so that capture paths between registers of ``clk_axi`` and ``clk_core``, which share ``clk_core`` in test mode, are timed along with the shift paths. Scan chains are inserted after synthesis. Each chain lies in one clock domain and holds at most about 300 flip-flops. Clock gates pass the clock while ``scan_en`` or ``test_mode`` is 1.

das_top ports
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk_core``
     - in
     - 1
     -
     - core clock
   * - ``clk_smp``
     - in
     - 1
     -
     - sample clock
   * - ``rst_core_n``, ``rst_axi_n``, ``rst_smp_n``
     - in
     - 1 each
     -
     - resets, active low
   * - ``smp_data``
     - in
     - 64
     - ``clk_smp``
     - fiber k in bits [16k+15:16k]: I in [16k+7:16k], Q in [16k+15:16k+8], 8-bit signed
   * - ``smp_valid``
     - in
     - 1
     - ``clk_smp``
     - one sample of all four fibers at each rising edge where it is 1
   * - ``s_axi_awaddr``, ``s_axi_araddr``
     - in
     - 13
     - ``clk_axi``
     - byte address; bits [1:0] are ignored
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_rvalid``, ``s_axi_rready``
     - in/out
     - 1 each
     - ``clk_axi``
     - AXI4-Lite handshakes; ready and valid outputs of the slave
   * - ``s_axi_wdata``, ``s_axi_wstrb``
     - in
     - 32, 4
     - ``clk_axi``
     - write data and byte strobes
   * - ``s_axi_bresp``, ``s_axi_rresp``
     - out
     - 2 each
     - ``clk_axi``
     - always OKAY (0)
   * - ``s_axi_rdata``
     - out
     - 32
     - ``clk_axi``
     - read data
   * - ``axi_phase``
     - out
     - 1
     - ``clk_core``
     - 1 in each core cycle that ends on a rising ``clk_axi`` edge
   * - ``trc_data``
     - out
     - 64
     - ``clk_core``
     - trace stream beat
   * - ``trc_valid``, ``trc_last``
     - out
     - 1 each
     - ``clk_core``
     - beat valid; last beat (trailer) of a trace
   * - ``trc_ready``
     - in
     - 1
     - ``clk_core``
     - sink takes the beat at a rising edge where ``trc_valid`` and ``trc_ready`` are both 1
   * - ``irq``
     - out
     - 1
     - ``clk_axi``
     - level interrupt, 1 while any enabled sticky flag is set
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     -
     - test controls, 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 50 each
     -
     - scan chains; bits [8k+7:8k] are the chains of channel k, bits [49:32] the top's own

das_channel ports
-----------------

Every port is on ``clk_core`` and is registered inside the channel next to its pin. The top registers the other side too. The channel's parameter ``TWIDDLE_WIDTH`` sets the width of its twiddle factors (12 to 18).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk_core``, ``rst_core_n``
     - in
     - 1 each
     - clock; reset, active low, already synchronized by the top. The first sample may come at the third rising edge at which ``rst_core_n`` is high.
   * - ``sample_data``
     - in
     - 16
     - derotated sample, I in [7:0], Q in [15:8]
   * - ``sample_valid``
     - in
     - 1
     - a sample; never 1 in two consecutive cycles
   * - ``sample_first``
     - in
     - 1
     - with ``sample_valid``: this sample is the first of a half-segment (segment start)
   * - ``code_req``
     - out
     - 1
     - request of one code-memory word
   * - ``code_addr``
     - out
     - 9
     - word address of the request
   * - ``code_data``
     - in
     - 64
     - code word, broadcast to all channels
   * - ``code_valid``
     - in
     - 1
     - ``code_data`` holds this channel's word; at the pins 3 cycles after ``code_req``, so 4 cycles from the channel's request register to its input register
   * - ``lag_data``
     - out
     - 64
     - two lags of a trace
   * - ``lag_valid``, ``lag_last``
     - out
     - 1 each
     - a beat; the last of the 512 beats of a trace
   * - ``lag_ready``
     - in
     - 1
     - stop request (see below)
   * - ``cfg_enable``
     - in
     - 1
     - channel enable
   * - ``cfg_scale_fwd``, ``cfg_scale_inv``
     - in
     - 10 each
     - scale schedules; bit s halves the output of stage s
   * - ``status_readout``
     - out
     - 1
     - the channel has a trace whose beats are not all sent
   * - ``status_sequence``
     - out
     - 16
     - sequence number of the trace being computed or read out
   * - ``status_saturated``
     - out
     - 1
     - some value of the current trace saturated
   * - ``status_late``
     - out
     - 1
     - a segment start was dropped while the current trace was computed
   * - ``status_code_miss``
     - out
     - 1
     - a code word of the current trace did not arrive
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - scan chains

Samples and segments
--------------------

The top pops one word from the sample FIFO whenever it holds one, but never in two consecutive core cycles. Popped samples are numbered by the sample index n, which counts from 0 after ``rst_core_n``. Each fiber's sample is derotated by its channel's NCO and sent to that channel with ``sample_valid``. ``sample_first`` is 1 with sample n at channel k when n mod 512 = 128k, so channel k starts its segments k quarter traces after channel 0. All four channels receive the same n at the same time.

NCO derotation
~~~~~~~~~~~~~~

Channel k's NCO holds a 32-bit phase p, which is 0 after ``rst_core_n``. Sample n of fiber k is rotated with the phase p that holds when it is popped, and p then steps by ``FREQ`` of channel k (modulo 2^32). A write to ``FREQ`` takes effect with the next popped sample. With ``x = xi + j·xq`` the 8-bit sample, ``m = p[31:22]`` and the 10-bit table below:

.. code-block:: text

   c  = cos10(m)          s = sin10(m)
   yi = sat8((xi·c + xq·s + 256) >>> 9)
   yq = sat8((xq·c - xi·s + 256) >>> 9)

``cos10`` and ``sin10`` come from the quarter-wave table ``T10[i] = floor(511·cos(2πi/1024) + 0.5)`` for i = 0 to 256. For m from 0 to 511 they are extended as the twiddle table below, and for m from 512 to 1023 both are negated, ``cos10(m) = -cos10(m-512)`` and ``sin10(m) = -sin10(m-512)``. Derotation therefore multiplies by e^(-jθ), θ = 2πm/1024.

Channel segments
~~~~~~~~~~~~~~~~

Channel k counts every ``sample_first`` it receives since ``rst_core_n`` in a 16-bit sequence counter j (0, 1, 2 …), enabled or not. The segment started by the j-th ``sample_first`` holds the 1,024 samples before it, n = 128k + 512(j-2) to 128k + 512j - 1. Its start index is s = (128k + 512j) mod 1024, and a lag l of its trace belongs to fiber bin (l + s) mod 1024, so a fixed reflector stays in one bin from trace to trace and channel to channel.

A channel with ``cfg_enable`` 0 writes no samples and starts no trace. Once enabled, it writes samples from the next ``sample_first`` on (one in the cycle in which ``cfg_enable`` rises counts), and starts a trace at the third ``sample_first`` after it was enabled, and at every one after that. A trace in progress always completes, even if ``cfg_enable`` falls.

A channel is busy from the ``sample_first`` that starts a trace until the last beat of that trace has left it. A ``sample_first`` that would start a trace but arrives while the channel is busy is a late segment start. That segment gets no trace, the sequence number still counts it, and ``status_late`` is set for the trace being computed, so that its trailer carries the mark. The next segment is processed normally.

Sample overflow
~~~~~~~~~~~~~~~

The sample FIFO holds 8 samples. The write side sees the read pointer through its two-stage synchronizer, so an entry freed by a pop can be written again from the third rising ``clk_smp`` edge after the pop, or the fourth when the pointer changes inside the synchronizer's sampling window. The FIFO cannot fill while ``clk_core`` runs at its rate. A slow or stopped ``clk_core``, or a sample clock above its rate, fills it.

A drop is a rising ``clk_smp`` edge at which the write side is out of reset, ``smp_valid`` is 1 and the FIFO is full as the write side sees it. The sample is not written and is never popped, so the sample index moves one sample against the fiber, and every later trace lands one bin off until ``rst_core_n``. A sample offered while the write side is in reset is not a drop.

Release 1.0 drops such a sample without a flag. Release 1.1 reports every drop in ``STATUS[12]``, one bit for the FIFO and not one a channel. The write side holds a request level that it inverts at a drop only while no report is in flight, that is while the request equals the acknowledge returned from ``clk_core``. The core side sets ``STATUS[12]`` where the synchronized request differs from its acknowledge register, and the acknowledge register then takes the request's value. A drop while a report is in flight sets a pending flag, and the write side sends one more report as soon as the acknowledge has returned. Several drops may therefore give a single report, and ``STATUS[12]`` says only that at least one sample was dropped.

.. list-table::
   :header-rows: 1

   * - Event
     - ``STATUS[12]`` is set at
   * - a drop with no report in flight
     - the third rising ``clk_core`` edge after the ``clk_smp`` edge of the drop, or the fourth when the request changes inside the synchronizer's sampling window
   * - a drop while a report is in flight
     - the third or fourth rising ``clk_core`` edge after the request changes, which is at the third or fourth rising ``clk_smp`` edge after the ``clk_core`` edge that took the earlier report

Every drop is therefore followed by a rising ``clk_core`` edge at which ``STATUS[12]`` is set, whatever the two clocks do in between, unless ``rst_core_n`` is asserted first. A write of 1 to ``STATUS[12]`` after a report has arrived cannot hide a later drop. While the core side is still in reset after ``rst_core_n``, a report waits at the write side and arrives once the core side is out of reset.

Correlation
-----------

Frame values are 16-bit I and Q. A raw sample enters the forward transform as ``x = (xi << 7) + j·(xq << 7)``, with the older half-segment at frame addresses 0 to 511 and the newer at 512 to 1023.

Twiddles
~~~~~~~~

With W = ``TWIDDLE_WIDTH`` and A = 2^(W-1) - 1, the quarter-wave table is ``T[i] = floor(A·cos(2πi/1024) + 0.5)`` for i = 0 to 256. For an exponent e from 0 to 511:

.. code-block:: text

   cos(e) = T[e]        for e <= 256,   -T[512-e]  for e > 256
   sin(e) = T[256-e]    for e <= 256,    T[e-256]  for e > 256

The forward twiddle is ``wr + j·wi`` with ``wr = cos(e)``, ``wi = -sin(e)``. The inverse twiddle is its conjugate, ``wi = +sin(e)``. In a complex product ``(ar + j·ai)(wr + j·wi)`` the real part is ``ar·wr - ai·wi`` and the imaginary part ``ar·wi + ai·wr``, both at full precision.

Forward transform
~~~~~~~~~~~~~~~~~

Radix-2 decimation in frequency, in place, natural order in, bit-reversed order out. Stage s (0 to 9) has span h = 512 >> s and ``sc = cfg_scale_fwd[s]``. For every p with (p mod 2h) < h, q = p + h and e = (p mod h) << s:

.. code-block:: text

   sum  = x[p] + x[q]                          (17 bits a part)
   diff = x[q] subtracted from x[p]            (17 bits a part)
   t    = diff · w(e)                          (full precision)
   x[p] = sat16((sum + sc) >>> sc)             each of I and Q
   x[q] = sat16((t + 2^(W-2+sc)) >>> (W-1+sc)) each of I and Q

Spectral multiply
~~~~~~~~~~~~~~~~~

After the forward transform, frame address a holds bin b = bitrev10(a). Code word w of ``u_code`` holds bin w in bits [31:0] and bin w + 512 in bits [63:32], each as I in the lower and Q in the upper 16 bits, with unit magnitude at 2^15. The bins are the DFT of the code with the kernel e^(-j2πkn/1024), the same sign as the forward transform, divided by their magnitude of 32. For each a, with ``c = cr + j·ci`` the code bin b:

.. code-block:: text

   x[a] = sat16((xr·cr + xi·ci + 2^14) >>> 15) + j·sat16((xi·cr - xr·ci + 2^14) >>> 15)

which is x times the conjugate of c. Addresses 2v and 2v+1 need bins bitrev9(v) and bitrev9(v) + 512, which are one code word, so the channel requests word bitrev9(v) once for the two.

Inverse transform
~~~~~~~~~~~~~~~~~

Radix-2 decimation in time, in place, bit-reversed order in, natural order out. Stage s (0 to 9) has span h = 1 << s and ``sc = cfg_scale_inv[s]``. For every p with (p mod 2h) < h, q = p + h and e = (p mod h) << (9 - s), with the inverse twiddle:

.. code-block:: text

   t    = x[q] · w(e)                                    (full precision)
   x[p] = sat16((x[p]·2^(W-1) + t + 2^(W-2+sc)) >>> (W-1+sc))
   x[q] = sat16((x[p]·2^(W-1) - t + 2^(W-2+sc)) >>> (W-1+sc))

where both lines use x[p] as it was before the butterfly. The last stage writes no memory: its butterfly j (p = j, q = j + 512) is lag beat j, which carries lag j and lag j + 512.

Saturation
~~~~~~~~~~

Any clamp by ``sat16`` in either transform or in the spectral multiply sets ``status_saturated`` for the trace. The derotator's ``sat8`` sets no flag.

Lag stream
----------

Beat j of a trace (j = 0 to 511) is ``lag_data = {Q(j+512), I(j+512), Q(j), I(j)}``, 16 bits each, and ``lag_last`` is 1 on beat 511. With ``lag_ready`` high, beats leave at one a cycle.

``lag_ready`` is a stop request, not a per-beat handshake. The top takes every beat with ``lag_valid`` high. The channel issues no new beat while it sees ``lag_ready`` low, and at most 12 beats leave the channel after the first rising edge at which ``lag_ready`` is low at its pin. ``status_readout`` goes to 1 when a trace's last inverse stage is due, and is 0 from the cycle of the beat that carries ``lag_last``. The status outputs that describe a trace (``status_sequence``, ``status_saturated``, ``status_late``, ``status_code_miss``) are valid, for that trace, in the cycle of its ``lag_last`` beat.

With ``lag_ready`` high throughout and samples at the nominal rate, the last beat of a trace leaves the channel at most 11,400 cycles after the ``sample_first`` that started it. A trace period is 11,776 core cycles at 5 MS/s. Each sample that arrives during the first forward stage costs that stage one cycle, so samples delivered faster than the nominal rate lengthen the trace.

Code spectrum
-------------

The top's code server takes ``code_req`` and ``code_addr`` from the four channels. The request is registered at the channel's pin (cycle 0), in the code server (1), the memory reads at its clock edge (2), its output is registered (3) and drives ``code_data`` with the requesting channel's ``code_valid``. The channel registers both (4) and the multiplier takes them into its operand register (5). Each channel requests at most one word every second cycle, and only during its own spectral multiply. The four multiply windows are 2,944 cycles apart and last about 1,030 cycles each, so they never overlap in operation. If two channels still request in one cycle, the lowest-numbered one is served. The other's ``code_valid`` stays 0, the channel then uses zero for those two bins and sets ``status_code_miss`` for the trace.

An AXI4-Lite access to the code window is carried out in the first core cycle in which no channel requests, and never changes a word that a channel is reading in the same cycle.

Code-window accesses
~~~~~~~~~~~~~~~~~~~~

The register file passes a code-window access to the code server as a level, ``window_request``, on ``clk_axi``, together with the access's address, data and strobes. It holds the request until the code server raises ``window_acknowledge``, and raises no new request while the acknowledge is high. The code server takes the access, carries it out in a core cycle that no channel uses, and acknowledges a write once it has been made and a read once its word has returned from the memory. Both signals are inside ``das_top`` and meet no port, and the host sees the outcome only in the bus response and the read data.

The request can also fall before its acknowledge, when ``rst_axi_n`` alone clears the register file. In release 1.3 the code server then keeps these rules:

* An access is acknowledged only while its request stands.
* No access starts after a core edge at which its request is low. An access that the code server holds and has not started is abandoned.
* An access that started in the core cycle in which its request fell may still change the memory, and is not acknowledged.

The next access therefore gets an acknowledge of its own, provided that the request stays low long enough. A read that was issued to the memory returns its word two core cycles later, so a request that falls without an acknowledge must stay low for at least three core cycles, or the returning word could answer the next access. In functional mode the reset synchronizer of ``rst_axi_n`` and the two further flip-flops after it hold the request low for longer than that. In test mode both are bypassed, and the register file still needs four core edges from the release of the ``rst_axi_n`` pin to a new request. An assertion in ``das_code_server`` checks the rule at every fall of the request. It stands beside the checks of ``code_valid`` and, like them, acts only once a reset has been held for two core edges.

Release 1.2 keeps none of these rules. Its code server carries out an access that it holds after the request has fallen, and if the register file has offered a new code-window access meanwhile, that acknowledge answers it. A read then returns an earlier word, and the new access is never made. An access is held that long only while two channels' multiply windows overlap, which lies outside the specified operation (section Outcomes where requests meet).

Trace stream
------------

The merge sends each trace whole, as one header beat, the 512 lag beats in order and one trailer beat. ``trc_last`` is 1 on the trailer only. The beat after a trailer, or the first beat after ``rst_core_n``, is a header.

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Contents
   * - header
     - [63:60]
     - 4'hA
   * -
     - [57:56]
     - channel k
   * -
     - [47:32]
     - sequence number j
   * -
     - [9:0]
     - start index s
   * -
     - others
     - 0
   * - lag beat j
     - [63:0]
     - ``{Q(j+512), I(j+512), Q(j), I(j)}``
   * - trailer
     - [63:60]
     - 4'h5
   * -
     - [57:56]
     - channel k
   * -
     - [47:32]
     - sequence number j
   * -
     - [2]
     - code miss
   * -
     - [1]
     - late: a later segment start was dropped while this trace was computed
   * -
     - [0]
     - saturated
   * -
     - others
     - 0

``trc_valid``, ``trc_data`` and ``trc_last`` follow the AXI4-Stream rule. Once ``trc_valid`` is 1 it stays 1, with the beat unchanged, until the sink takes it. ``trc_ready`` reaches only a two-entry skid buffer at the output, so the sink may lower and raise it in any cycle. Every beat is delivered once and in order.

When one trace is complete, the merge serves the lowest-numbered channel whose ``status_readout`` is 1. It gives that channel ``lag_ready`` while its 32-entry FIFO has room for the beats that can still arrive, and holds the others' ``lag_ready`` low until the trailer has been queued. A channel waiting for the merge stalls its last inverse stage.

Least acceptance rate
~~~~~~~~~~~~~~~~~~~~~

No trace is lost while ``trc_ready`` is 1 in at least 60% of the cycles in which a trace is being sent, with the sample clock within 1% of its nominal rate. The header and 512 lag beats of a trace then leave within the channel's spare cycles before its next segment start. The share counts for each trace, so a sink that is ready at random in 60% of cycles on average can lose a trace. Below that rate a channel is still busy when its next segment starts. That segment is dropped as a late segment start, the trailer of the trace that was late carries the late mark, the trace of the dropped segment is never sent, its sequence number is skipped, and ``DROPS`` counts the late trace. No trace is ever sent in part, except when ``rst_core_n`` cuts the stream.

Registers
---------

Registers are 32 bits wide on ``clk_axi``. Byte strobes apply to every writable byte. A read of an unmapped address returns 0 and a write to one is ignored, both with OKAY. Bits that the tables do not list read 0 and ignore writes. The slave handles one transfer at a time. When a write address and a read address are both offered, the write is served first. A write's response is sent after the write has taken effect.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000
     - ``ID``
     - RO
     - 0x4441_5360 (1.4: 0x4441_5350; 1.3: 0x4441_5331; 1.2: 0x4441_5330; 1.0 and 1.1: 0x4441_5301)
     - identification and revision, see section Identification
   * - 0x004
     - ``CONTROL``
     - RW
     - 0
     - [3:0] ``cfg_enable`` of channels 3 to 0
   * - 0x008
     - ``STATUS``
     - RO, W1C
     - 0
     - sticky flags, see the table below
   * - 0x00C
     - ``IRQ_ENABLE``
     - RW
     - 0
     - the same bits; ``irq`` is 1 while ``STATUS & IRQ_ENABLE`` is not 0
   * - 0x010
     - ``SAMPLE_INDEX``
     - RO
     - 0
     - sample index n of the next sample to be popped
   * - 0x100 + 0x20k
     - ``SCALE`` of channel k
     - RW
     - 0x03FF_03FF
     - [9:0] forward schedule, [25:16] inverse schedule
   * - 0x104 + 0x20k
     - ``FREQ`` of channel k
     - RW
     - 0
     - NCO frequency word
   * - 0x108 + 0x20k
     - ``TRACES`` of channel k
     - RO
     - 0
     - traces sent (trailers taken by the sink), modulo 2^32
   * - 0x10C + 0x20k
     - ``DROPS`` of channel k
     - RO
     - 0
     - traces whose trailer carries the late mark, modulo 2^32; the number of dropped segments is the gap in sequence numbers
   * - 0x1000 to 0x1FFF
     - code window
     - RW
     - kept
     - code word w at 0x1000 + 8w (bins w) and 0x1004 + 8w (bins w + 512)

.. list-table:: ``STATUS`` and ``IRQ_ENABLE`` bits
   :header-rows: 1

   * - Bits
     - Flag
     - ``STATUS`` is set by
     - Release
   * - [3:0]
     - saturated, one bit a channel
     - the trailer of a trace that carries the mark
     - 1.0
   * - [7:4]
     - late segment, one bit a channel
     - the trailer of a trace that carries the mark
     - 1.0
   * - [11:8]
     - code miss, one bit a channel
     - the trailer of a trace that carries the mark
     - 1.0
   * - [12]
     - sample overflow
     - a report of a drop at the sample FIFO (section Sample overflow)
     - 1.1; in release 1.0 both bits read 0 and ignore writes

``STATUS``, ``TRACES``, ``DROPS`` and ``SAMPLE_INDEX`` live on ``clk_core`` and are cleared by ``rst_core_n``, not by ``rst_axi_n``. A trailer sets its marks in ``STATUS`` at the first rising ``clk_core`` edge after the sink takes it, and ``TRACES`` and ``DROPS`` count it at the second. A ``STATUS`` bit that is set and cleared in the same cycle stays set. A write of 1 to a ``STATUS`` bit clears it once, whatever the phase of ``clk_axi``. ``CONTROL``, ``IRQ_ENABLE``, ``SCALE`` and ``FREQ`` are cleared by ``rst_axi_n`` only, and reach the channels and NCOs within 3 core cycles of the write. A channel takes its ``SCALE`` at the ``sample_first`` that starts a trace, so neither a write nor ``rst_axi_n`` changes a trace in progress.

A code-window access waits for the code server. While ``rst_core_n`` is asserted it waits until the core domain is out of reset, and a write that was already carried out when the reset came may be carried out again, with the same data. An access that ``rst_axi_n`` clears before its acknowledge ends as section Code-window accesses gives.

Identification
--------------

``ID`` tells software which layout a chip carries. It reads the same value after every reset and ignores writes.

.. list-table::
   :header-rows: 1

   * - Bits
     - Meaning
     - 1.0 and 1.1
     - 1.2
     - 1.3
     - 1.4
     - 1.5
   * - [31:8]
     - "DAS" in ASCII
     - 0x444153
     - 0x444153
     - 0x444153
     - 0x444153
     - 0x444153
   * - [7:4]
     - base-layer revision, changed only by a release with new base layers
     - 0
     - 3
     - 3
     - 5
     - 6
   * - [3:0]
     - metal revision, changed by a release that changes metal and vias only
     - 1
     - 0
     - 1
     - 0
     - 0

Releases 1.0 and 1.1 both read 0x4441_5301, so ``ID`` cannot tell them apart. Software can only probe ``IRQ_ENABLE[12]``, which reads back a written 1 in release 1.1 and 0 in release 1.0. Release 1.2 reads 0x4441_5330. Release 1.3 changes metal and vias only, so it keeps base-layer revision 3 and reads 0x4441_5331. Release 1.4 has new base layers and reads 0x4441_5350, and release 1.5, with new base layers again, reads 0x4441_5360.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - two channels request the code memory in one cycle
     - cannot occur in operation; the lowest-numbered is served, the other flags code miss
   * - AXI4-Lite access to ``u_code`` against channel reads
     - channels first; the access waits for a free core cycle (at most one cycle while a channel multiplies)
   * - two channels' multiply windows overlap (samples faster than 5 MS/s)
     - outside the specified operation; the channels can take every core cycle, and a code-window access can then wait for hundreds of core cycles
   * - ``rst_axi_n`` while the code server holds a code-window access, release 1.2
     - the access is carried out later, and its acknowledge answers a code-window access offered after the release, so a read returns an earlier word and the new access is never made
   * - ``rst_axi_n`` while the code server holds a code-window access, release 1.3
     - an access not yet started is abandoned; one started in the core cycle in which its request fell may change the memory; neither is acknowledged, and the next access gets its own acknowledge
   * - write and read address offered together
     - write first
   * - ``trc_ready`` low
     - beats wait in the skid buffer and merge FIFO, then the channel's last stage stalls; see the least acceptance rate
   * - late segment start
     - dropped, counted in ``DROPS`` and ``STATUS``, marked in the trailer of the trace that was running
   * - saturation
     - clamped value, flag in the trailer and ``STATUS``
   * - full sample FIFO, release 1.0
     - cannot fill while ``clk_core`` runs at its rate; a sample offered while it is full is dropped without a flag
   * - full sample FIFO, release 1.1
     - the sample is dropped and reported in ``STATUS[12]`` (section Sample overflow)
   * - sample offered while the write side is in reset
     - dropped, not counted and, in release 1.1, not reported
   * - drop while a report is in flight (release 1.1)
     - the pending flag is set, and one further report sets ``STATUS[12]`` after the first has been acknowledged
   * - ``STATUS`` set and W1C in one cycle
     - the bit stays set, ``STATUS[12]`` included (release 1.1): a report that reaches ``clk_core`` in the core cycle in which the write of 1 acts leaves it set
   * - drop, then ``rst_smp_n`` before the report has reached ``clk_core`` (release 1.1)
     - the report is completed and ``STATUS[12]`` is set; no drop is counted while the write side is in reset
   * - drop, then ``rst_core_n`` before the report has reached ``clk_core`` (release 1.1)
     - the report and ``STATUS[12]`` are cleared together, and no drop is counted while the write side is in reset
   * - drop during ``rst_axi_n`` (release 1.1)
     - reported as usual; ``IRQ_ENABLE[12]`` is 0 until written again, so ``irq`` stays 0 for it
   * - drop while ``test_mode`` is 1 (release 1.1)
     - not specified. The report path consists of scan flip-flops, and ``rst_core_n`` reaches it straight from the pin as it reaches every register in test mode. ``STATUS[12]`` is defined again once ``rst_core_n`` has been asserted with ``test_mode`` at 0
   * - a reset alone in mid-traffic
     - as the reset table above; the first access after it follows the synchronizer rules
