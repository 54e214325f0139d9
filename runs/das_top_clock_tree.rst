Top, clock tree and the first routing attempt
=============================================

The globally placed top was given its clock tree and taken into routing with the channel views of the channel's second sign-off run. It did not reach detailed routing.

Clock tree
----------

The stock tree builder treats the channels' clock pins as macro sinks and adds the insertion delay that the channel views carry, so the top's registers on channel ports were delayed to match the channels' registers. It ignored the bus-clock divider, which left the bus registers 1.55 ns late at the slow corner and fast-corner hold 0.31 ns short, and it hung the test multiplexer's ``clk_core`` input on the plain tree, which left shift-mode hold at -2.50 ns (slow) and -1.25 ns (fast). The divider's clock pin and ``u_code``'s clock pin now come off the tree onto early branches of delay buffers, and the multiplexer's input hangs behind the divider's branch. Figures are for one corner a session, with placement parasitics, after repair:

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - channel registers (clock pin plus the views' insertion delay)
     - 2.54 to 3.22 ns
     - 1.34 to 1.67 ns
   * - top registers on channel ports, mean
     - 3.21 ns
     - 1.59 ns
   * - ``clk_axi`` registers
     - 2.83 to 3.02 ns
     - 1.24 to 1.35 ns
   * - ``u_code`` clock pin, lead on the register mean
     - 0.51 ns
     - 0.14 ns
   * - worst setup slack, ``clk_core``
     - -0.08 ns (reset into ``u_chN/rst_core_n``)
     -
   * - worst hold slack, func
     - at least +0.04 ns
     - +0.09 ns
   * - worst hold slack, shift
     - -0.06 ns
     - -0.19 ns

Read in the flow's own session with both corners loaded, ``clk_axi`` setup is -0.37 ns (TNS -4.92 ns), against +0.60 ns with one corner loaded; a generated clock's latency mixes corners when several are loaded. Repair after the tree inserted 1,143 hold buffers. Shift-mode hold is not repaired, because the flow repairs against the functional constraints only.

Routing attempt
---------------

With the global-route adjustments of placement, the top overflowed by 316 after ten iterations (Metal2 136, Metal4 149), beside and north of ``u_code`` once the tree and hold buffers were placed. With Metal2 0.45, Metal3 0.4, Metal4 0.05 and Metal5 0.1 the first global route had no overflow. 880 antenna diodes were placed at the channel pins before routing, and antenna repair added 115 jumpers and 46 diodes. After repair at global route, setup was -0.086 ns at ``u_ch2/rst_core_n``, where the channel view asks for 4.84 ns of setup, and hold missed at 261 endpoints (worst -0.56 ns at the skid buffer's spill register), where repair inserted one buffer. The incremental global route after that repair then ran for over 14 minutes without output and was stopped at 1,114 s. Detailed routing, fill, GDS and sign-off of the top were not reached.

Next
----

Route from scratch after repair rather than incrementally, and find why hold at the skid buffer is not repaired; move the channel reset's budget, since the top's registers run about 1.5 ns behind the channel's clock pin; repair shift-mode hold with a flow constraint set that leaves the test pins free; balance ``u_code``'s lead at the fast corner.
