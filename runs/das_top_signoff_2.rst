Top, second to fourth routing and sign-off
==========================================

Each run below rebuilt the top from its clock tree (R2 from synthesis) with the channel of the channel's fifth sign-off (S5, SIGNOFF PASS, 29 checks, the same figures as S4), and was then judged whole by the signoff command. Slack is in ns; setup at the slow corner, hold at the fast corner.

R2 and T2: the gated tree kept in its region, the ECO database written before extraction
-----------------------------------------------------------------------------------------

Flow of commit 32250ca. The tree builder's dummy loads (``clkload*``) drive nothing and stood outside the skid buffer's placement group, so the group never took in the gated tree below the skid buffer's clock gates. Its buffers were legalized up to 280 um south of the region, beyond ``u_code``; at global routing the gated registers came 0.5 ns late and missed hold by 0.47 ns, and hold repair stopped with GRT-0232, as in the first routing attempt. With the dummy loads following their drivers, the whole gated tree joined the group:

.. code-block:: text

   gated branches: registers 0.105 ns after the others, gates at 2.474 ns
   gated branches: gates taken to delaynet_25_clk_core
   gated branches: registers -0.113 ns from the others after 0 delay stages
   global route: hold repair ends at +0.071 ns, 0 overflow
   detailed route: 0 violations, 19 min at 8 threads
   routed: setup -0.044 ns (slow), hold 0.029 ns (fast), nominal extraction
   after eco: setup 0.145 ns (slow), hold 0.050 ns (fast), nominal extraction

The ECO stage now writes its database before extraction, which drops the router's patches; written after it, the first ECO's database had lost its minimum-area patches. T2 passed ``routing``, ``drc`` and ``clocks`` (the ``trc_`` registers' port skew) and failed three checks:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.43405 ns, u_merge.read_pointer[2]_reg/Q to beat_data[55]_reg/D; 2 of 10366 endpoints miss
   fail capacitance/func/slow_1p08V_125C: worst beat_data[35]_reg/Q 311.4 fF (at most 300)
   fail qualified/u_fifo.g_word*: in mode shift, scan_out[32] takes u_fifo.g_word[*].word[*]_reg ...

The setup miss runs through the merge buffer's read multiplexer, a chain of ``sg13g2_buf_1`` fanout buffers at 0.3 to 0.55 ns slew, which is sensitive to load. The ECO had timed it on the nominal extraction, while the signoff command reads its slow corner with 1.12 times that capacitance.

R3 and T3: the ECO on the sign-off corners' capacitance
-------------------------------------------------------

Flow of commit d231c6d. The ECO stage reads the routed extraction scaled by 1.12 for the slow corner and 0.88 for the fast corner, repairs to 0.1 ns of setup and 5% of capacitance and slew, and reports on the rerouted extraction scaled the same way:

.. code-block:: text

   routed: setup -0.727 ns (slow), hold -0.044 ns (fast), 0.058 ns (slow)
   eco: 16 cells added, 249 nets rerouted
   after eco: setup 0.072 ns (slow), hold 0.048 ns (fast), 0.058 ns (slow)

T3 read setup +0.071831 ns and hold +0.053795 ns, within 1 ps of the ECO's own figures, and passed ``slack``, ``crossings`` and 27 other checks. It failed only ``electrical``: ``beat_data[35]_reg/Q`` drove 318 fF, 700 um of wire to a repeater that placement's repair had put along the wire and that the group then took into the skid buffer's region, beside its load. T3's figures were written to the record by ``--record`` and taken out again, since the run did not pass.

.. list-table:: T3 slack by mode and corner (ns)
   :header-rows: 1

   * - Mode
     - Setup slow
     - Setup typical
     - Setup fast
     - Hold slow
     - Hold typical
     - Hold fast
   * - func
     - +0.072
     - +1.872
     - +2.596
     - +0.271
     - +0.160
     - +0.054
   * - shift
     - +13.591
     - +16.311
     - +17.026
     - +0.271
     - +0.160
     - +0.054

R4 and T4: long-wire repeaters kept out of the group, two ECO rounds, SIGNOFF PASS
--------------------------------------------------------------------------------

Flow of commit 05cfd25. Only cells within 50 um of the skid buffer's region join its group, so that a repeater on a long wire into the region stays on its wire (the clock tree stage kept 19 such cells out). The first ECO round ended its repair at +0.082 ns on estimates for the nets that it touched, and their rerouted extraction read -0.005 ns (``u_merge.read_pointer[1]_reg`` into ``beat_data[1]_reg``, a ``sg13g2_nand3_1`` driving 135 fF). A second round repairs on the first round's extraction to 0.05 ns, below the reset pins' slack into the channels, whose net the repair could not rebuild from the first round's routes at 0.1 ns (RSZ-0074):

.. code-block:: text

   routed:         setup -0.386 ns (slow), hold -0.027 ns (fast)   capacitance x1.12 / x0.88
   first round:    14 cells added, 200 nets rerouted; setup -0.005 ns, hold 0.062 ns
   second round:   0 cells added, 4 nets rerouted;   setup +0.076 ns, hold 0.062 ns
   detailed route: 0 violations, 21 min at 8 threads

T4 ended in ``SIGNOFF PASS das_top: 30 passed; not applicable: frozen, rebuilt, faults, record``, and wrote the top's row of ``runs/signoff.csv`` (``--record``). The same commit built on a fresh clone, with its build folder empty at the start, gave a routed database and the ECO rounds' and final databases, netlist and DEF byte for byte equal to R4's.

.. list-table:: T4 slack by mode and corner (ns)
   :header-rows: 1

   * - Mode
     - Setup slow
     - Setup typical
     - Setup fast
     - Hold slow
     - Hold typical
     - Hold fast
   * - func
     - +0.076
     - +2.043
     - +2.704
     - +0.208
     - +0.147
     - +0.062
   * - shift
     - +13.680
     - +16.481
     - +17.132
     - +0.208
     - +0.147
     - +0.062

Other figures of T4: 106.09 mW (each channel at the 19.74 mW of its own run), static drop 1.87 mV (0.156%), 28,328 timed endpoints, 91,171 cells over both levels, port skew within the limits (the divider's register listed as clocked apart). The channel's S5 read setup +0.286 ns, hold +0.053 ns in both modes, drop 0.86 mV (0.071%).
