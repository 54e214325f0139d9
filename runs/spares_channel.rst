Release 1.2 in the channel: spare groups (E2, S10)
=================================================

Release 1.2 adds spare groups to the channel as an ECO on release 1.0's final channel database ``build/das_channel/6_final.odb`` (Design specification, section Release 1.2). The channel's RTL, netlist and clock tree are unchanged. The stage (``flow/spares_channel.mk``, ``flow/spares.tcl``, ``flow/spares_route.tcl``) removes the fill, places the groups on free sites with every other cell locked, joins their supplies, sets dont_touch on the gates, ties and tie nets, routes the tie nets incrementally, and then runs the release's finish and view scripts. E2 is the stage's run in the release build, at the pinned six threads. Its figures equal those of the stage's development run in a build folder of its own, which came first.

Targets
-------

The goals were written into ``signoff/das_channel_spares.toml`` from the plan and the development run, before E2: at most 900 cells added (about 46 groups of 18), none moved or removed, at most 600 nets rerouted (five tie nets a group, with room for the neighbours that the router takes up), and every slack at the slow and fast corners in both modes no worse than release 1.0's by more than 10 ps.

Grid
----

The plan's grid of 7 x 5 points (pitches 178.8 x 188.2 um, 183.5 um at most from a point) fits the channel's rows, but 12 of its points fall on the memory strips and move to the nearest free rows, up to 150 um:

.. code-block:: text

   grid main: rows 1251.36 x 941.22 um, 7 x 5 points, pitch 178.8 x 188.2 um, 183.5 um from a point at most
   grid main: point at 454.6 101.7 moved 149.7 um to 454.6 251.4
   seeds: 158 cells have their second flip-flop place beyond 160 um
   coverage: cell at 558.0 542.4 was 225.2 um from a group, spare_g39 added at 558.0 542.4, now 89.8 um
   coverage: 46 groups, 198.5 um at most from a cell to its nearest group's farthest member, 0 cells beyond 200 um
   spares: 46 groups, 828 cells added, 0 moved, 230 tie nets

The spare flip-flop is 35 sites wide, and in the band between the strips few free gaps are that wide. Legalizing whole groups around the grid points first left cells 277 um from a complete group. The stage therefore gives the cells with the fewest flip-flop places near them a group of their own first (4 groups), places each group's flip-flops on the free places nearest the farthest cell it serves, and adds a group after legalization where the coverage still fails (7 groups). Coverage is measured from each standard cell's centre to the farthest member of its nearest complete group, x plus y, by ``scripts/spare_coverage.py``, which fails above 200 um and on an incomplete group (``make spare-coverage-bad`` shows it fail on a copy with one member taken out).

E2 and its views
----------------

The tie nets routed with no violation and no antenna net. The stage took 8 minutes, 7.5 of them in detailed routing. The abstract's pins and obstructions equal release 1.0's, as they must, since the top keeps its channel master:

.. code-block:: text

   abstract comparison: PASS, size 1266.72 x 956.34 um, 223 pins with 320 shapes and 6 obstruction shapes equal

The Liberty views have release 1.0's 223 pins and 338 arcs. Their values moved by at most 24 ps at the slow corner, 12 ps at the typical and 7 ps at the fast corner, at the constraints of ``sample_data[14]`` and ``code_data[40]``, whose nets the router took up again. The release 1.2 top is timed with these views.

S10: sign-off
-------------

``signoff run signoff/das_channel_spares.toml --record`` on E2: SIGNOFF PASS, 30 checks, with the ``frozen`` table (ports, pins, pin order, outline, placement, clock tree; the 92 spare flip-flops appear under the clock tree's exception ``spare_*``, with their clock pins tied) and 13 goals passed.

.. list-table:: S10 against release 1.0's channel (S6), ns
   :header-rows: 1

   * - Figure
     - Goal
     - Release 1.0
     - S10
   * - cells added, moved, removed
     - at most 900, 0, 0
     -
     - 828, 0, 0
   * - nets rerouted
     - at most 600
     -
     - 449 (230 tie nets)
   * - setup, ``func``, slow / fast
     - at least +0.055 / +1.259
     - +0.065 / +1.269
     - +0.067 / +1.268
   * - hold, ``func``, slow / fast
     - at least +0.141 / +0.036
     - +0.152 / +0.047
     - +0.153 / +0.047
   * - setup, ``shift``, slow / fast
     - at least +5.079 / +8.144
     - +5.089 / +8.154
     - +5.083 / +8.152
   * - hold, ``shift``, slow / fast
     - at least +0.141 / +0.036
     - +0.152 / +0.047
     - +0.153 / +0.047
   * - cell area
     -
     - 305,614 um²
     - 317,966 um² (+1.05% of the core)

Power is 19.66 mW and the static drop 0.067% (estimate, as for release 1.0). S11, the channel's run in the release run M5 on its own rebuild of the stage, gave SIGNOFF PASS with the same figures, which the record rows of S10 matched. The stricter antenna deck reads no net over 200 on E2's GDS. The scan shift check on E2's netlist traces 8 chains of 201 flip-flops and sets 92 spare flip-flops apart, each with its clock pin on a tie cell.

R1, the release run from an empty build folder on a replaced machine (``runs/spares_top.rst``), rebuilt E2 and signed it off with the same figures; its abstract again equalled release 1.0's, and its Liberty views moved by at most 24 ps. S12, the channel's whole sign-off with ``--release`` on R1's database, ended in ``SIGNOFF PASS das_channel_spares: 31 passed; not applicable: rebuilt, levels, faults``, its record check included.
