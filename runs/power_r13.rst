Release 1.3's power by consumer, and release 2.0's sources (B1 to B3, N1, W1 to W5, Q1, A7)
===========================================================================================

Release 2.0 is a power recovery. Its groundwork is release 1.3's sources as the full trees ``r2/rtl`` and ``r2/tb``, the bench's expected ``ID`` from the design file, and release 1.3's power split by consumer. The power figures come from R7, ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of ed525d5 with an empty build folder, whose power check ran on the release 1.2 channel (``das_channel_spares``) and the release 1.3 top (``das_top_metal``). Every run below read R7's build and changed none of its databases.

Release 2.0 sources and bench
-----------------------------

B1 ran the checks that need only the sources on both release 2.0 configurations at commit e6b0367:

.. code-block:: text

   signoff run signoff/das_channel_r2.toml --only design,bench,coverage -j 4 --out build/r2fn-das_channel_r2
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        15 of 15 items passed, 100 s
   PASS  coverage     3 of 3 items passed, 102 s
   signoff run signoff/das_top_r2.toml --only design,bench,coverage -j 4 --out build/r2fn-das_top_r2
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        16 of 16 items passed, 101 s
   PASS  coverage     3 of 3 items passed, 102 s

The twelve runs simulate for 10.1 s together, each 0.5 to 1.4 s, and the rest of the bench check is the Verilator build, on a machine shared with two other runs. B2 ran a copy of ``designs/das_top_r2.json`` without ``defines`` (``make r2-id-bad``), and B3 a copy with ``DAS_ID_VALUE`` set to 0x4441_5340:

.. code-block:: text

   B2  ERROR bench  error run: the bench does not build: %Error: r2/tb/das_tb_pkg.sv:20:38: Define or directive not defined: '`DAS_ID_VALUE'
   B3  FAIL  bench  fail run/test=registers: BENCH FAIL at 717.420 ns: ID (0000) reads 44415331, expected 44415340
                    fail run/test=reset_core: BENCH FAIL at 792022.984 ns: test mode: ID reads 44415331, expected 44415340

``make r2-id-bad`` on the ``r2/tb`` of commit f883615, in which the ``ID`` was still written in, ended with "the r2 bench built without DAS_ID_VALUE" and failed, as it must. Continuous integration on commit 21de7d1 (``.ci/run`` on a fresh clone with an empty HOME) ended with "ci: 21 passed, 0 failed" in 15 min 40 s, with the r2 bench check at 57 s (channel) and 67 s (top) at twelve jobs.

Workload span
-------------

N1 is ``make workload-span``: the workload run rebuilt with Verilator from ``r2/`` and ``scripts/workload_span.sv``, which prints each sequencer's phase where it changes. The build takes about 9 minutes and the run 1.4 s. It ends with ``BENCH PASS`` and the same code-load time and trace counts as the power check's run of R7:

.. code-block:: text

   code loaded at 107382.556 ns
   channel 0: 6 traces sent, 0 with the late mark, last sequence number 7
   SPAN ch0 cycle 36245 time 315191000 phase 1
   SPAN ch0 cycle 41389 time 359923000 phase 2
   SPAN ch0 cycle 42413 time 368828000 phase 3
   SPAN ch3 cycle 45076 time 391985000 phase 1
   SPAN ch0 cycle 47537 time 413386000 phase 4
   SPAN ch0 cycle 47545 time 413456000 phase 0

Power windows
-------------

W1 to W3 ran the power check alone on R7's databases with the configurations ``signoff/das_channel_spares_steady.toml``, ``das_channel_spares_before.toml`` and ``das_top_metal_steady.toml`` (``make power-windows``, here each with its own ``--out`` and four jobs). Each includes a release configuration unchanged and adds a ``[power]`` window taken from N1. The check re-simulates the whole workload and counts activity in the window only:

.. code-block:: text

   W1  PASS  power  3 of 3 items passed, 170 s  note: activity is counted from 315191 to 827191 ns of the run's 1.00363e+06   power_mw=34.13
   W2  PASS  power  3 of 3 items passed, 182 s  note: activity is counted from 107383 to 315191 ns of the run's 1.00363e+06   power_mw=5.0138
   W3  PASS  power  4 of 4 items passed, 189 s  note: activity is counted from 391985 to 801585 ns of the run's 1.00363e+06   power_mw=106.8
                                                note: each das_channel counts with the 19.66 mW of its own run

.. list-table:: Whole run against steady operation (mW)
   :header-rows: 1

   * - Figure
     - Channel, R7
     - Channel, W1
     - Top's own, R7
     - Top's own, W3
   * - total
     - 19.658
     - 34.130
     - 26.960
     - 28.173
   * - clock
     - 5.532
     - 7.138
     - 15.792
     - 15.859
   * - macro
     - 5.372
     - 14.002
     - 0.132
     - 0.254
   * - frame banks with the cells at their pins
     - 5.470
     - 14.159
     -
     -

W4 repeated W1 with the static drop (``--only power,ir``), and W5 repeated W3 with ``macro_mw.das_channel`` set to W1's 34.13 mW (``signoff/das_top_metal_steady_drop.toml``), so that the top's drop is found at the whole block's steady current:

.. code-block:: text

   W4  PASS  power  3 of 3 items passed, 180 s   PASS  ir  2 of 2 items passed, 211 s   power_mw=34.13
       drop/VDD 0.080167 % (at most 2), 0.962 mV at clkbuf_leaf_27_clk_butterfly (703.44, 586.407)
       drop/VSS 0.084583 % (at most 2), 1.02 mV at fanout8056 (676.765, 589.892)
   W5  PASS  power  4 of 4 items passed, 188 s   PASS  ir  2 of 2 items passed, 258 s   power_mw=164.69
       note: the power of das_channel is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
       drop/VDD 0.18058 % (at most 1), 2.17 mV at delaybuf_19_clk_core (1795.92, 1867.83)
       drop/VSS 0.12542 % (at most 1), 1.51 mV at clkbuf_leaf_8_clk_core (1848.24, 1628.79)

R7 gave 0.171% (``VDD``, at the same buffer) at the top and 0.067% in the channel.

The split by consumer (``make power-report``, 3 s a level) matches every class figure of each report to within 0.5%, and fails on an ``instances.tsv`` line cut short, on a macro power that no longer matches, and on a netlist instance missing from the table, each tried once on a scratch copy. It gives 84% of the channel's power and 99% of the top's by name, clock network or the parent signal of a register, and the rest through the netlist's fan-out (an estimate). The Design specification, section Power, has the tables.

``make power-windows SIGNOFF_CORES=4`` and then ``make power-report`` on R7's build at commit 54aaf28 ran W1 to W5 again by the make targets (six checks passed) and wrote the four tables in ``runs/`` byte for byte as committed.

Memories against the Liberty
----------------------------

``scripts/power_memory.py`` reads the kit's typical Liberty and R7's activity. The enable duties give each frame bank 61,440 reads and 61,440 writes, six traces of 10,240, and each raw buffer 3,072 reads. By the Liberty the accesses cost 4.80 mW a bank over the whole run, where the check gives 2.67 mW, because its engine weighs a ``when`` condition by the product of its pins' duties and ``A_MEN`` and ``A_REN`` (``B_MEN`` and ``B_WEN``) are one net. A scratch OpenSTA session on the macro alone, with the duties set by hand, gave 3.009 mW for a bank with both enables at duty 0.532 and 4.031 mW with ``A_MEN`` at 1. In W1, at a duty of 0.870, the check reads 6.98 mW against the Liberty's 7.83 mW (-11%). Given a span log with its ``SPAN`` lines removed, the script stops with "power_memory: no SPAN lines in /tmp/nospan.log" and exit status 1.

Two-stage schedule
------------------

Q1 is ``python3 model/two_stage_schedule.py`` (``make two-stage-model``), the cycle-by-cycle schedule of one trace with two radix-2 stages a pass at the RTL's latencies, its arithmetic compared with the reference model:

.. code-block:: text

   bank 0: 5632 reads, 5632 writes a trace
   raw buffers free in 516 of the 1028 cycles of forward stages 0 and 1, every raw row r read by cycle 23 r + 1
   words held at once: 2, 64 flip-flops
   saturate channel 1 sequence 3: forward, multiply and 1024 lags equal the model, saturated stages ['inverse 9']
   SCHEDULE PASS

A trace takes 11,309 cycles from the first issue to the last lag beat, with 36 empty issue slots, and 11,273 in the model's radix-2 mode, today's schedule. A scratch simulation of ``das_sequencer`` alone gave 11,272 cycles from the first issue to the last lag beat, with read pins at issue + 1 and write pins at issue + 8. The variants:

.. list-table::
   :header-rows: 1

   * - Options
     - Result
   * - ``--multiply joined``
     - FAIL, 7 words are held at once, more than the 4 claimed; 10,296 cycles, 5,120 reads and writes a bank
   * - ``--multiply joined --pattern pipelined``
     - PASS, 4 words, 10,292 cycles
   * - ``--groups 4``
     - FAIL, 6 words held, 11,273 cycles
   * - ``--groups 2``
     - PASS with bubbles, 13,577 cycles, over the trace period
   * - ``--assume-feedback 4`` (``make two-stage-model-bad``)
     - FAIL, 9 problems, such as inverse 5 taking address 1007 four cycles after inverse 4 issued it
   * - ``--fuse-last``
     - FAIL, lag beats leave out of order

Antenna retry
-------------

A7 ran ``signoff run signoff/NAME.toml --only antenna`` (signoff 1.6d, as in R7) on R7's tops ``das_top``, ``das_top_eco``, ``das_top_spares`` and ``das_top_metal``. Each passed, with the note that the inputs of ``das_channel`` are not checked for want of ``ANTENNAGATEAREA`` in its abstract. The stricter deck still reads the four nets of R7 (209.7, 209.2, 203.6 and 200.8) on the release 1.3 top, so the 'tool:' rows stand.

Not run
-------

The two-stage pass is checked in the schedule model only, without raw-buffer write slots, ``lag_ready`` stalls or the code server. The scratch OpenSTA session is not part of any make target. No power figure was taken at the slow or fast corner. W5's whole-design figure (164.69 mW, equal to W3's top with W1's channel four times) rests on a channel power that the configuration states, so the check calls it an estimate.
