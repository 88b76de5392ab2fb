r162 to r165: the rev A engine's utilization
============================================

Release 2.0.1's first clean run left the rev A engine at 50.94% utilization,
outside the band of 49.5% to 50.5% (r158). Its cells had grown by 83 um² over
release 2.0's, and 386 um² of its 2,666 um² were hold buffers: 3,049 BUFx2 and
1,606 BUFx4. By the cell that each buffer chain ends at, they served the scan
inputs of the shift paths (1,813), flop D pins (1,372), logic ahead of flops
(1,040) and the SRAMs' inputs (433). The repair after the clock tree stopped at
its buffer limit with the misses still open::

    [INFO RSZ-0032] Inserted 3052 hold buffers.
    [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 3052 buffers

and the repair at global route added 1,610 more. The outline could not grow by
a row within the die area limit of 8,350 um², and rev B, which shares the
engine's width, stood at 55.01%, so a wider engine would have pushed rev B out
of its own band.

Delay cells in the hold repair
------------------------------

The platform bars every ``xp`` cell, the delay cells ``HB1xp67`` to ``HB4xp67``
among them. At FF an ``HB4xp67`` gives 28.6 ps against 11.0 ps for a
``BUFx2`` (Liberty, smallest slew and load) for 0.102 um² against 0.073 um²,
about twice the delay per unit of area. The engine's repair after the clock tree
now takes them (``HOLD_DELAY_CELLS``). They are freed after the tree is built,
so the tree is built from the same buffers as before. On the old outline (r162)
the repair after the tree inserted 2,494 buffers and met its margin, global
route added 815, and the cells fell by 160 um² in rev A and 145 um² in rev B.

The outline then had to follow. Rev A fell to 48.93%, and rev B to 53.00%.
Rev B already stood at its least height, one SRAM, the channel and the
margins (35.64 um), so only the width could bring it back to 55%. The floorplan
generator now takes the engine's width from rev B's routed area at that height
once rev B is routed, and rev A's height from its own area at that width.

.. list-table::
   :header-rows: 1

   * - Run
     - Areas that sized the outline
     - Engine outline (um)
     - Rev A cells, utilization
     - Rev B cells, utilization
   * - r158, r159
     - release 2.0's
     - 205.2 x 40.23 / 36.45
     - 2,666.2 um², 50.94%
     - 2,567.1 um², 55.01%
   * - r162
     - release 2.0's, delay cells in the repair
     - 205.2 x 40.23 / 36.45
     - 2,506.0 um², 48.93%
     - 2,422.3 um², 53.00%
   * - r163
     - r162's
     - 202.608 x 39.96 / 35.64
     - 2,446.7 um², 49.15%
     - 2,444.7 um², 55.27%
   * - r164
     - r162's for rev B, r163's for rev A
     - 202.608 x 39.42 / 35.64
     - 2,452.0 um², 49.91%
     - 2,461.3 um², 55.505%
   * - r165
     - r164's
     - 204.336 x 39.15 / 35.64
     - 2,445.1 um², 49.75%
     - 2,447.2 um², 54.83%

The SRAMs count 1,404.5 um² in each. The routed area moves with the outline by
up to 60 um², mostly in the hold repair, so each outline was checked by a
layout of its own, and r164 left rev B 0.005 points outside its band. The
outline of r165 stands, and ``flow/floorplan.toml`` holds r164's areas that set
it. The tile follows: 315.36 x 196.83 um in rev A and 315.36 x 193.32 um in
rev B, a strip of 3.51 um (1.8% of the tile). The bank's routed DEF is
unchanged (SHA-1 ``4e5097bb1bba``).

The engine's global route at rev B's least height keeps 5,068 tracks of
overflow, 3,562 of them on M6 over the SRAMs, against 2,534 at 36.45 um; the
detailed route of both revisions ends with no violation.

Timing only, ``signoff run --only slack,electrical`` on r165's layouts and the
tops laid out on them:

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup at SS (ps)
     - Hold (ps)
     - Electrical
   * - ``nmt_msg_engine-base``
     - +22.1
     - +9.2
     - pass
   * - ``nmt_msg_engine-revb``
     - +39.4
     - +8.7
     - pass
   * - ``gunwale_nmt-base``
     - +11.2
     - +8.8
     - pass
   * - ``gunwale_nmt-revb``
     - +56.1
     - +9.8
     - pass

The rev A top's worst setup path is now the func-mode path from the scan input
pin ``scan_in[74]`` on the south edge to the engine's scan port, across the
tile (+11.2 ps, against +30.0 ps for r160's worst path). The drop runs on the
same layouts gave 0.54% and 0.57% in the engines and 1.83% and 1.94% at the
tops, and the idle power is 4.11 mW (13.9%) in rev A and 4.07 mW (13.8%) in rev
B.
