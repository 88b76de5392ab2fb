Release 1.0
===========

Release 1.0 hands Gunwale-NMT to chip integration in both revisions, rev A on
the base outline and rev B with the north strip given up to the core complex.
Both are built from one commit, with the same RTL, constraints and bank
layout. How the views are used in the tile is stated in the integration
notes.

Revisions and views
-------------------

.. list-table::
   :header-rows: 1

   * - Revision
     - ``gunwale_nmt``
     - ``nmt_msg_engine``
     - ``nmt_bank``
     - Tile (um)
   * - Rev A
     - ``base``
     - ``base``, 205.2 x 40.23 um
     - ``base``, 77.76 x 119.88 um, four instances
     - 324.0 x 201.69
   * - Rev B
     - ``revb``
     - ``revb``, 205.2 x 36.72 um
     - the same layout as rev A
     - 324.0 x 198.18

``make handoff`` writes the views of each of the five layouts into a folder of
its own under ``build/handoff/`` and checks each set against its routed layout.
Every layout gets the same set, named after its level (``LEVEL``).

.. list-table::
   :header-rows: 1

   * - View
     - Files per layout
   * - GDS, merged
     - ``LEVEL.gds``
   * - LEF abstract
     - ``LEVEL.lef``
   * - Verilog netlist
     - ``LEVEL.v`` without supply pins, ``LEVEL_power.v`` with them
   * - Liberty
     - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
   * - SPEF
     - ``LEVEL_ss.spef``, ``LEVEL_tt.spef``, ``LEVEL_ff.spef``
   * - SDC
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
   * - Pin order
     - ``LEVEL_pins_west.csv``, ``LEVEL_pins_north.csv``,
       ``LEVEL_pins_south.csv``, ``LEVEL_pins_east.csv``

The views are not kept in the repository. They are built again from the tagged
commit, and have not yet been built from the layouts of the release.

Status
------

Release 1.0 is **not signed off**. The design is signed off when one
``make signoff`` run from a clean checkout gives SIGNOFF PASS at every level and
revision and the project's own checks pass, and no such run has been made yet.

The partitions have given SIGNOFF PASS, ``nmt_bank`` in r40 and
``nmt_msg_engine`` rev A and rev B in r41 and r42. Neither top has given it in a
recorded run. The rev A top's whole run (r43) passed 28 checks, DRC and LVS
among them, and failed only ``levels``, which read another engine run's report
instead of the passing r41. The rev B top passed whole once (r39) with one ECO
round. With the three ECO rounds that the flow now runs (r44) it passed 28
checks, and its one failing item was an open row left from an earlier failure.

All of these runs were made on the previous outlines (tile 324.0 x 203.58 um in
rev A and 324.0 x 199.8 um in rev B). The layouts of the release are built on
the outlines above and have not yet been signed off.

Known limits
------------

The register files (``fakeregfile_128x64`` and ``fakeregfile_64x64``) have one
typical Liberty view, an abstract and no layout in the PDK. Their timing at SS
and FF is the typical view derated by 10% each way, so every slack through an
SRAM, the partitions' and the top's SS and FF Liberty views, power, idle power
and static IR drop are estimates. The merged GDS holds each register file as an
empty cell, and DRC and LVS ran without its layout. The integration notes,
Estimates, list what rests on these views.

The open items stand in ``signoff/pending``. Each is a target that sign-off does
not measure, or a sign-off item not yet passed.

.. list-table::
   :header-rows: 1

   * - Item
     - State
   * - Flat timing across the hierarchy
     - -41.8 ps at SS in rev A and -22.1 ps in rev B, on the placed top with the
       partitions after the clock tree. Not yet run on the routed levels.
   * - IR share between the levels
     - The row holds the top's 4.47% of an earlier run. The whole runs since
       give 1.10% in rev A (r43) and 1.37% in rev B (r44), within the top's
       2.0%, and 0.31% to 0.59% in the partitions, within 1.0%.
   * - Idle power
     - 4.8% of the workload's in rev B (limit 15%), estimated from placement
       at TT. Not yet run on the routed layouts.
   * - Channels between partitions
     - 4.32 um in the floorplan (limit 12 um). Not yet measured on the routed
       tops.
   * - Rev B pins
     - The kept edges and the north order compare equal on the placed tops. The
       routed tops are not yet compared, and the hand-off requires that
       comparison.
   * - ``levels`` of the rev A top
     - Failed in r43 on another engine run's report, as above.

The Murphi models of the message protocol and the bank pipeline were written
after the RTL had been frozen. They check the design as built, passed it, and
changed none of it. Both were cut down to run within five minutes, and what
they leave out is checked only by the benches (Top-level verification, Model
checking).

The static drop of the top was analysed with every M9 strap held at the supply
along its whole length. The chip's bump map has not been analysed
(Integration notes, Power).

Release commit
--------------

The release commit is tagged ``v1.0``. Its figures are those of the final
``make signoff`` run on that commit, which has not been made. Until then the
table holds the last recorded whole runs, r40 to r44, on the previous outlines,
and each row names its run. Slack is in ps. Setup is at SS in functional mode,
and hold is the worst of SS, TT and FF in both modes. Static drop is the worse
of VDD and VSS, as a share of 0.7 V. Slack and drop are estimates, as above.

.. list-table::
   :header-rows: 1

   * - Level and revision
     - Run
     - Verdict
     - Setup slack
     - Hold slack
     - Static drop
     - DRC / LVS
   * - ``nmt_bank``
     - r40
     - SIGNOFF PASS
     - +53.7
     - +9.1
     - 0.31%
     - pass / pass
   * - ``nmt_msg_engine`` rev A
     - r41
     - SIGNOFF PASS
     - +30.6
     - +5.9
     - 0.51%
     - pass / pass
   * - ``nmt_msg_engine`` rev B
     - r42
     - SIGNOFF PASS
     - +17.9
     - +6.6
     - 0.59%
     - pass / pass
   * - ``gunwale_nmt`` rev A
     - r43
     - FAIL, 28 passed, ``levels`` failed
     - +40.3
     - +7.6
     - 1.10%
     - pass / pass
   * - ``gunwale_nmt`` rev B
     - r44
     - FAIL, 28 passed, one stale open row
     - +35.2
     - +8.6
     - 1.37%
     - pass / pass
