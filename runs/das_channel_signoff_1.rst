Channel, first routed layout and whole sign-off
===============================================

The channel was taken from the RTL of commit 41a719f through synthesis, placement with scan, clock tree, routing, fill and GDS, and ``signoff run signoff/das_channel.toml`` was run on the result. It is the first run of every check on the channel.

Result
------

26 checks passed. Three did not.

.. code-block:: text

   FAIL  bench        13 of 14 items passed, 454 s
           fail pending/run/test=reset_axi: nothing fails under the pending row das_*:bench:run/test=reset_axi: remove the row
   FAIL  gatesim      0 of 20 items passed, 889 s
           fail synth/test=workload: fails from seed3, ones: %Error: das_code_server.sv:145: Assertion failed in
           das_top_tb.dut.u_server: code_valid 0011 does not answer the requests 1100 of three cycles before
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for das_channel: run once with --record, and commit it
   figures: synth_cells=18057 die_area_um2=1.2123e+06 core_area_um2=1.1787e+06 power_mw=19.764
            setup_slack_ns=0.31284 hold_slack_ns=0.057176

Diagnosis
---------

The bench failure was a stale row of ``signoff/pending``. The ``reset_axi`` run had been fixed between the start of the run and its end, so the row no longer covered a failure.

The gate-level failure came from an RTL check in the top's code server, which the channel's gate-level runs simulate as RTL. Every register starts at a random value there, and the check fired at 4 ns, at the first clock edge, before the reset had reached the synchronous hold flip-flops that clear the code server. It said nothing about the netlist. Every RTL check now waits until its reset has been seen for two clock edges.

The record check needs a run with ``--record``, which is made once the other checks pass.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - standard cells after synthesis, buffers and ties aside
     - 17,541 (103% of 17,000)
   * - die
     - 1,267.68 x 956.34 um (1.212 mm2)
   * - utilization on the globally placed database, after the tree and repair
     - 55.99%, 59.2%
   * - worst setup slack, func, slow corner
     - +0.313 ns
   * - worst hold slack, func, fast corner
     - +0.057 ns
   * - clock skew at the registers, port skew
     - 0.259 ns, 0.172 ns
   * - router violations, DRC markers, antenna violations
     - 0, 0, 0
   * - power on the workload run, static drop
     - 19.8 mW, 0.087% (fed at every TopMetal1 strap)
   * - lines and branches covered, mutants caught (all, control)
     - 100%, 99.3%, 93.3%, 80.0%

The static drop is fed at every TopMetal1 strap of the channel, where the top's TopMetal2 reaches it, so it leaves out the top's own share. Gate-level simulation did not pass in this run, and the figures above come from an RTL that has since changed in the sequencer (schedules held for a whole trace), so the run is repeated on the current RTL.
