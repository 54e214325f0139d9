Release 1.1: the sample-overflow ECO
====================================

Release 1.1 adds the sample-overflow report (``STATUS[12]``, ``IRQ_ENABLE[12]``, Interface specification, section Sample overflow) to release 1.0's top as a functional ECO. Release 1.0's RTL, constraints and scripts are unchanged, so ``make`` still rebuilds its databases. The RTL and bench change is ``eco/sample_overflow.patch``, which ``make`` applies to a copy in ``build/das_top_eco/src``. The ECO stage (``flow/eco.mk``) starts from release 1.0's final top database ``build/das_top/6_final.odb``, which already holds that release's two ECO rounds, and ends in ``build/das_top_eco/6_final.odb`` and its GDS. The channel is release 1.0's and is not rebuilt. Slack is in ns, setup at the slow corner and hold at the fast corner, one corner a session.

Targets
-------

The targets were written into ``signoff/das_top_eco.toml`` as goals from the patch, before the ECO run E1 whose database was signed off. The patch adds 10 flip-flops and changes the next state of two registers, and the cone comparison gave 126 gates to copy.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - E1, signoff command (T7)
   * - cells added
     - at most 150 (126 gates and 10 flip-flops, with room for repair cells)
     - 136
   * - cells moved
     - 0
     - 0
   * - cells resized
     - no target
     - 0
   * - cells removed
     - no target
     - 39
   * - nets rerouted
     - at most 500
     - 414 (the stage's own count is 252: 136 new nets and 116 of the start's)

The stage's development runs in its own build folder came first. Their figures were within one cell of E1's, and the first of them ran before the targets were written.

E1: the ECO stage
-----------------

The release's synthesis script gave 20,428 cells on the patched RTL against 20,536 for release 1.0, because ABC maps the flattened top afresh after any change. A cone comparison with leaves matched by name found 10 new registers and 1,203 next-state points of other structure. Yosys proved 1,201 of them equal, by one ``equiv_make`` and ``equiv_simple`` per group of points with eight groups side by side, in 1.5 minutes. The two that changed are the ones the patch changes:

.. code-block:: text

   new registers: 10
   points of other structure: 1203, proved equal: 1201, changed: 2
     changed irq_reg/D
     changed s_axi_rdata[12]_reg/D
   cone copy: 126 gates, 67 leaves, 4 reset nets joined in place

The stage copied the 126 gates under new names and created the 10 flip-flops as ``sg13g2_sdfrbpq_1``, since the kit's scan replacement cannot run on a database with its grid. Each leaf joined the nearest net of its signal, the source's own or one behind a buffer of its tree, with fewer than 8 loads and at least 0.3 ns of setup slack. The sweep then removed 39 cells that nothing read any more (23 gates of the two old cones and 16 hold buffers on their nets). Every unchanged cell was locked while the new ones were legalized, all within 43 um of their start, in the column beside the sample FIFO and the register file. Each new flip-flop went onto a leaf net of its own clock with room for it, and into a chain of its own clock domain, each synchronizer's first stage followed by its own second stage:

.. code-block:: text

   scan: u_fifo.u_sync_overflow_acknowledge.stage_reg into the chain at scan_out[32] after u_fifo.u_sync_write_pointer.d\[0\]_reg
   scan: u_fifo.u_sync_overflow_request.stage_reg into the chain at scan_out[36] after g_nco\[3\].u_nco.coefficient\[6\]_reg
   scan: status_clear\[12\]_reg into the chain at scan_out[40] after u_rst_axi.held_reg
   scan: u_regs.irq_enable\[12\]_reg into the chain at scan_out[41] after access_data\[21\]_reg

The chains at ``scan_out[32]``, ``[36]``, ``[38]``, ``[40]`` and ``[41]`` grew to 270, 291, 289, 167 and 166 flip-flops. The longest chain is 291, and no chain ends on a synchronizer's first stage.

Incremental global routing and detailed routing of the changed nets ended with no violation and no antenna net. Repair ran in three sessions, each with one corner loaded, setup in ``func`` at the slow corner, hold in ``func`` and in ``shift`` at the fast corner. None of them found a miss, so none rerouted. The stage took 7 minutes at eight threads, 6.5 of them in detailed routing.

.. list-table:: Timing of the stage's own extraction, scaled to the sign-off corners (ns)
   :header-rows: 1

   * - Mode
     - Setup slow, 1.0
     - Setup slow, 1.1
     - Hold fast, 1.0
     - Hold fast, 1.1
   * - ``func``
     - +0.096
     - +0.098
     - +0.067
     - +0.071
   * - ``shift``
     - +12.785
     - +12.783
     - +0.067
     - +0.071

Release 1.0's own ECO stage timed both corners in one session with only the functional constraints, so it reported a hold miss of -0.127 ns at ``scan_in[40]`` that sign-off passes. With one corner a session and each mode under its own constraints, the ECO stage's figures equal sign-off's.

T7: sign-off of the ECO top
---------------------------

``signoff run signoff/das_top_eco.toml`` on E1's database, with release 1.0's channel views and the channel's sign-off S8 of the same build. The figures in ``runs/signoff.csv`` were written by a run with ``--record`` on the same database, which T7 overlapped in the same output folder; T7's record check passes against them, and M3 repeats the sign-off on a fresh clone.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 125 s
           note: placement: frozen.except allows 39 changes
           note: clock_tree: frozen.except allows 10 changes
   PASS  crossings    12 of 12 items passed, 181 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS das_top_eco: 32 passed; not applicable: rebuilt, faults

The ``[frozen]`` table keeps ports, pins, pin order, outline, placement and the clock tree. Its exceptions are the 39 removed cells and the 10 flip-flops added to the clock tree. ``equiv`` compares the ECO netlist with the synthesized patched RTL and passes. The two new crossings are listed as synchronizers and pass.

.. list-table:: T7, worst slack by mode and corner (ns)
   :header-rows: 1

   * - Mode
     - Setup slow
     - Setup typical
     - Setup fast
     - Hold slow
     - Hold typical
     - Hold fast
   * - ``func``
     - +0.098
     - +1.875
     - +2.559
     - +0.167
     - +0.124
     - +0.071
   * - ``shift``
     - +12.781
     - +16.294
     - +16.975
     - +0.167
     - +0.124
     - +0.071

Power on the workload is 105.54 mW (105.49 in release 1.0) and the static drop 0.171%, an estimate with ideal supplies at the top-metal pins.

F4: flat timing of the ECO top
------------------------------

``make flat-timing-eco`` read the ECO top's final netlist with T7's extraction and the channel's with S8's, all four instances, in both modes at the slow and fast corners, one session each, and passed. Each instance's worst port-group slack in ``func``:

.. list-table:: F4, worst slack by instance (ns)
   :header-rows: 1

   * - Instance
     - Setup, slow corner
     - Hold, fast corner
   * - ``u_ch0``
     - +1.648 (``scan_``)
     - +0.119 (``lag_``)
   * - ``u_ch1``
     - +1.863 (``scan_``)
     - +0.116 (``lag_``)
   * - ``u_ch2``
     - +1.978 (``scan_``)
     - +0.106 (``lag_``)
   * - ``u_ch3``
     - +2.156 (``scan_``)
     - +0.127 (``lag_``)

Every path of the flat design meets by +0.201 ns of setup and +0.043 ns of hold (F3 on release 1.0: +0.197 and +0.043). In ``shift`` the worst setup is +14.469 ns and hold as in ``func``.

A3: the stricter antenna deck on the ECO layout
-----------------------------------------------

``make antenna-strict-eco`` read five nets over the ratio of 200, ten gate shapes in all. Three are release 1.0's (209.7, 209.2, 200.8, run A2). Two are new, 203.6 and 202.2, a hold buffer on ``access_address[9]`` and a hold buffer of release 1.0's shift-mode hold repair at ``s_axi_rdata[5]``, whose nets the ECO's router took up again. All are below 220. The signoff command's antenna check and the flow's pass them, so the five stand in ``signoff/pending`` as a 'tool:' row, as the release's three do.

What failed on the way
----------------------

* The first cone comparison proved each point by a SAT call of its own and needed 35 minutes for about 860 points. Grouped ``equiv_simple`` proofs took 1.5 minutes.
* With both corners in one session, the bus clock took the slow corner's latency at the fast corner too, and the ECO read the release's disagreement at ``scan_in[40]`` (-0.127 ns against sign-off's +1.050 ns in ``shift``). Timing and repair now load one corner a session.
* The first leaf choice took the nearest net of each signal, which hung new reset loads on the core reset's branch into ``u_ch1`` and cut its setup slack from +0.096 to +0.073 ns. Leaves now pass over nets with less than 0.3 ns of slack, and the slack is +0.098 ns.
* Setup repair does not run on this database. Rebuffering stops with RSZ-0074 on the reset tree's nets with incremental global routing, as in release 1.0's second ECO round, and OpenROAD crashes without it. This patch needs no setup repair, so the stage leaves it out below a margin of 0.05 ns, and a change that needs it will stop the stage. Hold repair was tried with a forced margin of 0.1 ns and rerouted clean.

M3: make signoff on a fresh clone
---------------------------------

``make signoff SIGNOFF_FLAGS=--release`` ran on a fresh clone of commit 2c18fd2. Its build folder began as a copy of M2's, in which release 1.0's channel and top had been rebuilt from an empty folder (``runs/closure.rst``), and make found every release 1.0 stage up to date by content. It built the ECO top afresh (E2, byte for byte E1's database), signed off all three levels with the release bars, and ran the own checks and the hand-off views. It ended after 34 minutes on 15 cores in:

.. code-block:: text

   SIGNOFF PASS das_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS das_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS das_top_eco: 32 passed; not applicable: rebuilt, faults
   flat timing: PASS            (release 1.0, F3's figures again)
   flat timing: PASS            (release 1.1, F5, F4's figures again)
   scan shift check: PASS       (das_channel 8 chains; das_top 50 chains, 11325 flip-flops; ECO top 50 chains, 11335)
   reset xcheck: PASS           (release 1.0's RTL and the patched RTL)
   make signoff: every level SIGNOFF PASS, own checks passed, open as listed in signoff/pending: antenna-strict-eco

S9, T8 and T9 are its sign-offs of the channel, release 1.0's top and the ECO top, with the figures of S6, T5 and T7. The stricter antenna deck (A4) read the five nets of A3 again.
