Top, placement and global route
===============================

The top's own logic was placed around the four channel copies and globally routed, with the channel's views from its first routed layout (the run of the first channel sign-off record) and estimated wires. Scan of the top's own logic was stitched after global placement.

First attempt
-------------

Global routing overflowed by 2,455, almost all of it on Metal4 (2,120) and Metal2 (236) over ``u_code``, where no track is free below Metal5. The ``trc_`` output registers, the skid buffer's multiplexers and the pin buffers had been placed south of ``u_code``, so the whole 64-bit stream crossed the memory twice. A 1.6 mm unbuffered wire from a channel's scan output to the south edge also took 4.3 ns from the clock (slack -0.43 ns).

Fix
---

The skid buffer, the cells that drive the ``trc_`` pins, the cells that ``trc_ready`` drives and their pin buffers are kept in a fenced group in the six rows between ``u_code``'s halo and the north edge. Repair limits wires to 600 um, the first segment that the lag budget leaves a channel output. Setup is repaired with a 0.7 ns margin because paths read about 0.6 ns slower at global route than at placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - First attempt
     - After the fix
   * - overflow, all layers
     - 2,455
     - 0
   * - worst setup slack, slow corner, placement
     - -0.24 ns (estimated channel views)
     - +0.54 ns
   * - worst setup slack, slow corner, global route
     - not reached
     - +0.44 ns
   * - Metal2 / Metal3 / Metal4 / Metal5 usage
     -
     - 47.5% / 35.7% / 23.6% / 9.6%

.. code-block:: text

   Metal1     8.1%   overflow 0
   Metal2    47.5%   overflow 0
   Metal3    35.7%   overflow 0
   Metal4    23.6%   overflow 0
   Metal5     9.6%   overflow 0

Floorplan rules as measured on this database: the die is 3,435.36 x 1,931.58 um with a 900.00 um column; all 884 channel pins lie on the top's Metal3 and Metal5 tracks with both plain channels at 18.90 um (45 pitches), and moving the north copies up by 1.1 um puts 442 pins 0.26 um off track, which the floorplan check rejects; all 348 connected ``u_code`` pins face south; 100 nets pass through the 57.6 um gaps beside ``u_code``, each with a pin north of it (the beat data into the skid buffer, its control, the clock, resets, scan enable and scan hops). The worst paths at global route are the NCO coefficient path, the merge's beat-data registers (+0.57 ns) and ``scan_out[6]`` of ``u_ch0`` (+0.63 ns).

Not checked in this run: the clock tree, hold, detailed routing and anything after it. Slack into and out of the channels rests on the channel's Liberty views, which are an abstract model of the channel.
