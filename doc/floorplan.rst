Floorplan
=========

The tile is a rectangle of 315.36 by 196.83 um in rev A, long side east-west.
Four banks stand in a row along the south edge, above a band of top-level rows,
and the message engine lies along the north edge, east of a column of top-level
rows at the west end. The spine of top-level logic lies between the banks and
the engine. Rev B is the same tile with a strip of 3.51 um taken off the north
edge, all of it from the engine. The numbers below come from
``flow/floorplan.py``, which sizes every outline from the level's routed area
(from its synthesized area before the first route) and writes the Tcl that
places macros and pins by querying the design.

.. figure:: ../runs/pictures/gunwale_nmt_base_gds.png
   :width: 100%

   The routed tile (rev A), drawn from its merged GDS: banks above the south
   band, the engine along the north edge beside the link column, the spine
   between them.

Outline sizing
--------------

Each partition's core holds its routed cells and macros at the level's target
utilization, and the core margin is 0.54 um on every side. The routed area is
taken from a routed layout of the level (runs r116 and r164 in the run table) and entered in ``flow/floorplan.toml``. Before a level is first routed,
the generator estimates that area from the synthesized netlist instead: each
flop grows by 0.0729 um² in the scan swap (``SDFHx1`` against ``DFFHQNx1``), and
the tree, sizing and hold repair add 13% in the bank and 25% in the engine. That
estimate gave outlines 2.7 um too tall for the bank and 0.8 um too low for the
engine, and release 2.0's bank, whose gated registers lost their multiplexers,
filled its estimated outline to 57.0% (r116), so the estimate serves only a
first layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - nmt_bank
     - nmt_msg_engine rev A
     - nmt_msg_engine rev B
   * - Routed cells and macros (um²)
     - 4546.4 (r116)
     - 3856.5 (r164)
     - 3865.8 (r164)
   * - Macros (um²)
     - 1100.8 (4 x 128x64)
     - 1375.9 (6 x 64x64)
     - 1375.9 (6 x 64x64)
   * - Target utilization
     - 53%
     - 50%
     - 55%
   * - Core area needed (um²)
     - 8578.1
     - 7713.0
     - 7028.7
   * - Outline (um)
     - 75.60 x 116.10
     - 204.336 x 39.15
     - 204.336 x 35.64
   * - Utilization of that area
     - 53.0%
     - 49.8%
     - 55.0%

A bank's width is a quarter of the tile's width less three channels of
4.32 um, rounded down to 0.432 um, a common multiple of the site (0.054 um) and
of the M4 and M5 track pitch (0.048 um). Its height is the core area over the
core width, rounded to two rows (0.54 um).

The engine's SRAMs stand upright and are 28 um tall, so the engine can be no
lower than an SRAM, a channel of 6.48 um above the SRAMs for the wires that
cross them, and the margins: 35.64 um. Rev B stands at that least height, so
its routed area at 55% sets the engine's width, rounded to 0.432 um: 204.336 um.
Before rev B is first routed, its estimated area sets the width instead
(205.2 um). Rev A keeps the width, and its height is its core area over the
width, rounded to one row (0.27 um), because a step of two rows moves the
engine's utilization by 0.7 points: 39.15 um. Rev B's channel beside its SRAMs
is 6.56 um.

The routed area moves with the outline by up to 60 um², mostly in hold
buffers, which is up to 0.8 points of utilization. The outline from r163's areas
left rev B at 55.505% (r164), just outside the 0.5 points allowed, so the outline
comes from r164's areas, which the engine fills to 49.75% in rev A and 54.83% in
rev B (r165).

The rev B strip is the difference of the two heights, 3.51 um. It is 1.8% of
the rev A tile's area (1,107 um² of 62,072 um²), and the engine's area less that
of rev B is about 9% of the rev A engine's, as 1 - 50/55 gives. Across the tile's
width the strip takes 204.336 um of engine rows, the top of the link column
west of the engine (17.28 um wide) and the top of the corner east of it
(93.744 um wide). The strip of rows along the north edge of that corner, which
holds the core ports' buffers, moves south with the edge and stays 3.24 um tall.

The tile's height is the south band, the bank row, the spine and the engine
stacked. The band is 3.24 um tall. The spine is planned at 38 um, set by the
crossbar's horizontal wires rather than by its cells: over the partitions the
top has only M7, which runs north-south, so every east-west crossbar wire runs
in the spine on M2, M4 and M6. A spine of 25 um left the global route with over
59,000 tracks of overflow in its middle. The engine's origin is rounded up to
0.192 um, a common multiple of the M4 and M6 pitches, so that its pins lie on
the top's tracks, which makes the spine 38.10 um. The tile's width is set for
the aspect. The narrower tile of release 2.0 follows from its smaller bank: at
release 1.3's 324.0 um the new bank's stack would be 194.67 um tall, an aspect
of 1.66. The tile is 315.36 um
wide (730 steps of 0.432 um), the step nearest the width at which this stack
gives 1.6 (314.85 um) with three equal channels and banks on the 0.432 um step,
and 196.83 um tall in rev A (aspect 1.60) and 193.32 um in rev B.

Placement in the tile
---------------------

.. list-table::
   :header-rows: 1

   * - Instance
     - Origin (um)
     - Size (um)
   * - ``u_bank0`` to ``u_bank3``
     - x = 0, 79.92, 159.84, 239.76; y = 3.24
     - 75.60 x 116.10
   * - ``u_msg``
     - 17.28, 157.44
     - 204.336 x 39.15 (35.64 in rev B)

The channels between banks are 4.32 um wide, within the specification's
12 um. The middle channel carries the clocks, the resets and the engine's and
the top's scan chains up from the south edge. Each bank is placed at R0.

The top has rows of its own in four places. The spine and the channels hold its
logic. A column of 17.28 um west of the engine, from the spine to the north edge,
holds the buffers of the router link ports, and a band of 3.24 um under the
banks holds the buffers of the south ports (AHB-Lite, clocks, resets,
interrupt, test and scan), so those ports get a buffer next to their pins. The
corner east of the engine is 93.744 um wide. Its rows are cut away but for a
strip of 3.24 um along the north edge, which holds the buffers of the core ports
above it. The other core port pins stand over the engine, which holds no top
cells, so their first cells are in the spine, about 40 um south, and their wires
cross the engine on M7. With rows in the whole corner, the corner took most of the spine's logic, and
the crossbar wires into it overflowed the global route up to 871% at its one
side open to the spine.

Macros
------

The bank's four SRAMs (8.36 x 33.6 um) stand upright in two columns at the
south corners, flush with the core edge so that the rows beside them keep their
taps. The west column is mirrored (MY) and the east column is R0, so every SRAM
pin edge faces the logic between the columns, where the hold buffers of the
SRAM inputs go.

The engine's six SRAMs (8.36 x 28.0 um) stand upright along the south margin in
three pairs, one queue a pair, centred at 25%, 52% and 80% of the engine's
width. The two halves of a queue stand back to back, the west one at R0 and the
east one mirrored, so each half's pins face the logic on its own side. The
channel above the pairs carries the wires between the logic regions on M2 and
M4, which the SRAMs block. SRAMs lying flat were tried first: their M4 pins then
lie in a row along one horizontal edge, and the router left over 4,000 spacing
markers between neighbouring pins.

In rev B the pairs stand on the north margin instead, and the channel runs
along the south edge. Rev B's channel is 3.5 um lower than rev A's, and with the
pairs on the south margin the crossbar pins under the middle and east pairs
had to climb 28 um on M5 before they could turn, while everything that passed
a pair shared the thin north channel with them. That left the global route with
4,517 tracks of overflow. With the channel along the pin edge the same netlist
used 11% less wire and the overflow fell to 2,324 (run record "the rev B
engine's route"). The global route keeps about 5,100 tracks of overflow at the least height
(r165), 3,560 of them on M6 over the SRAMs, and the detailed route clears all of
it.

place_macro puts an SRAM's M4 pins on the M4 tracks (0.048 um pitch, 0.012 um
offset) and moves the macro up to get there. Every pin centre of both SRAMs
lies on a multiple of 0.048 um plus 0.012 um above the lower edge, so the
lower edge lands on a multiple of 0.048 um. The floorplan generator derives
that grid from the SRAM's view and the track offset and sets each row on it,
up from the asked position on the south margin and down on the north margin,
where a row moved up would end above the core's top row. The rows stand at:

.. list-table::
   :header-rows: 1

   * - Level
     - Row
     - Asked (um)
     - Placed (um)
     - Top edge (um)
   * - ``nmt_bank``
     - south, on the core margin
     - 0.540
     - 0.576
     - 34.176
   * - ``nmt_bank``
     - north, 2.16 um above the south row
     - 36.450
     - 36.480
     - 70.080
   * - ``nmt_msg_engine`` rev A
     - south, on the core margin
     - 0.540
     - 0.576
     - 28.576
   * - ``nmt_msg_engine`` rev B
     - north, under the core margin
     - 7.100
     - 7.056
     - 35.056 (core top 35.100)

An SRAM's M4 pins are 0.024 um wide. Where an M5 track crosses them, the router
drops its via on the pin, against the end of the SRAM's own M4 supply bar, and
the west bank column left 893 markers that way. Every SRAM therefore stands
where the M5 tracks (0.048 um pitch, 0.012 um offset) pass beside its pins, at
least 0.006 um clear, which moves the mirrored columns up to 0.023 um east.

Pins
----

.. list-table::
   :header-rows: 1

   * - Level
     - Edge
     - Layers
     - Ports
   * - top
     - west
     - M4 and M6 in turn
     - router links, from 0.3 um above the engine's south edge to 0.3 um below
       the northmost 5% of rev A (157.74 to 186.689 um)
   * - top
     - north
     - M7
     - core port 0 in the west half, core port 1 in the east half
   * - top
     - south
     - M7
     - clocks and resets at the centre, each bank's scan chains under that bank,
       the engine's and the top's chains beside the centre, AHB-Lite, interrupt
       and test between them
   * - nmt_bank
     - north
     - M5
     - every port but the scan ports
   * - nmt_bank
     - south
     - M5
     - scan ports, within 6 um of the middle, above the top's scan pins
   * - nmt_msg_engine
     - west
     - M4 and M6 in turn
     - router links, at the top's heights
   * - nmt_msg_engine
     - south
     - M5
     - the crossbar ports (``net_req_*``, ``net_rsp_*``, ``out_req_*``) within
       50 um of the tile's middle, the scan ports within 16 um of it, every
       other port from 16.2 um east of the west edge, and none over the top's
       M5 strap pairs

West and south pins are fixed by the plan, identical in both revisions and clear
of the northmost 5% of rev A. North pins keep their order and move down with the
edge in rev B. The engine's pins keep out of its first 16.2 um, where the link
wires turn in from the west edge. Its crossbar pins face the middle of the
spine, which all four banks reach alike: placed by the engine's own logic, they
sat over bank 0, and a response from bank 3 missed the period by 82 ps. The
top's M5 straps end at the engine's south edge, and a pin beside a strap pair
has no straight M5 track down: in the first release 2.0 tiles two such
neighbours jogged on M4, broke its end-of-line rules, and held the router at
18 violations (r118, r119). The engine's pins therefore keep 0.2 um clear of
each pair. Each bank's scan ports lie on its
south edge, straight above the top's scan pins, so that a buffer in the south
band sits between the two.

Power grid
----------

The partitions route on M1 to M6. Their grid has M1 and M2 rails, M5 straps
(0.12 um at 5.4 um) and M6 straps (0.288 um at 5.4 um), and the M6 straps are
the supply pins. Over the upright SRAMs M6 is the only horizontal layer. The
SRAMs take the M5 straps on their M4 rails. The top routes signals on M1 to M7
and uses M8 and M9 for supply only: M7 straps of 0.544 um at 5.4 um over the
whole tile join the partitions' M6 pins, M8 straps of 2.0 um run at 10.5 um
from 2.0 um, pairs that fit under the north edge of both revisions, and M9
straps of 2.0 um run at 10.8 um. 2.0 um is the widest strap that M8 and M9
allow. The M9 straps are the tile's supply pins, fed from the bumps above them.
The vias from M6 to M7 use a cut pitch of 0.34 by 0.08 um, and those from M8 to
M9 0.114 um, because the default arrays break the via spacing rules. The
pitches are set by the top's static drop into the engine (Power grid in the
specification).

Clock tree
----------

Each partition builds its tree on ``clk_core`` with the skew bounded to 20 ps.
In the bank, each of the 28 register group gates is moved to the centre of the
registers that it clocks before the tree is built. The SRAM clock pins are set aside while the tree is built, and each SRAM port's
clock gate is moved beside its pin and sized up to ``ICGx5``. After the tree the
gate is hung two buffer levels nearer the root, so that the SRAM, which needs
50 ps of hold on its inputs, is clocked no later than the registers that feed it.

At the top, ``clk_core`` enters at the centre of the south edge and climbs the
middle channel to the spine. The four gates that clock the banks stand together
at the spine's centre (157.68, 138.39 um), the root of their branches. The tree
counts each partition's clock pin with the insertion delay of its timing view,
and may spend up to 60 ps of skew on paths that need it, within 80 ps in all.
A partition whose registers, at its pin's arrival plus that delay, still come
more than 15 ps before the mean arrival at the top's registers gets buffers at
its clock pin.

Routing
-------

The core port pins on the north edge are 0.18 um deep, down to the engine's
north edge. The least pin left the router one M6 track above the engine clear of
the die's edge in rev B, and its via there broke the V6 cut spacing.

The top's global route runs without the flow's repair on its estimates: that
repair buffered every long net over the partitions (10,705 buffers) and filled
the spine. Every level then gets up to three ECO rounds on the routed layout,
timed on the extracted parasitics at each corner with the constraints read as
sign-off reads them in each of its modes. A round repairs only the nets that
break a slew, capacitance or fanout limit and the failing paths, keeps hold 5 ps
above zero in a partition and 12 ps at the top, locks every other cell, routes
again only the nets whose cells changed, and then the nets around any router
marker that is left. The rounds end at the first that finds nothing to repair.

Scan
----

Every flop is swapped for the scan flop of the same drive after the floorplan,
and the chains are stitched by location after global placement: the flops of
one clock are cut into slices from west to east, equal in count, and each chain
runs away from its ports along the west half of its slice and back along the
east half. A chain never ends on a register named as a synchronizer's first
stage: such flops at its end are moved to its start. Each scan port gets a
buffer at its pin.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Flops per chain (placed)
   * - nmt_bank
     - 16 on ``clk_core``
     - 350 or 351
   * - nmt_msg_engine
     - 16 on ``clk_core``
     - 228 or 229
   * - gunwale_nmt
     - 8 on ``clk_core``, 2 on ``clk_fabric``
     - 403 or 404, 55
