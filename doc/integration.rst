Integration notes
=================

Gunwale-NMT is placed once in each tile, with its north edge against the core
complex and its west edge against the mesh router. It is delivered in two
revisions from the same RTL and constraints. Rev A keeps the base outline. Rev
B gives a strip of the north edge, all of it from the message engine, to the
grown core complex, whose floorplan is approved only after its own trial
closes. The ports and registers are stated in the interface specification.
The tile around the block must keep the rules below.

Revisions
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Rev A (``base``)
     - Rev B (``revb``)
   * - Tile outline (um)
     - 315.36 x 196.83
     - 315.36 x 193.32
   * - ``nmt_bank`` outline (um), four at y = 3.24
     - 75.60 x 116.10
     - the same layout
   * - ``nmt_msg_engine`` outline (um), at (17.28, 157.44)
     - 204.336 x 39.15
     - 204.336 x 35.64
   * - North edge
     - y = 196.83 um
     - y = 193.32 um, 3.51 um lower

The south edge stays at y = 0 and the west edge at x = 0 in both revisions.
The derivation of every outline is in
Floorplan, Outline sizing.

Every figure below comes from release 2.0.1's layouts, in its release run r172
to r176 and the drop runs beside it.

Views
-----

``make handoff`` builds the hand-off views from the routed layouts after their
ECO rounds, one folder ``LEVEL-REV`` for each of five layouts under
``build/handoff/`` (the bank has one layout, ``nmt_bank-base``, for both
revisions). In each folder the files are named after the level (``LEVEL``
below).

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - How it is written
   * - GDS
     - ``LEVEL.gds``
     - the merged GDS of the layout flow, the top's with its partitions'
       layouts streamed in
   * - LEF
     - ``LEVEL.lef``
     - abstract of the routed database, with its outline, signal and supply
       pins and obstructions
   * - Verilog
     - ``LEVEL.v``, ``LEVEL_power.v``
     - the routed netlist, without and with supply pins
   * - SPEF
     - ``LEVEL_ss.spef``, ``LEVEL_tt.spef``, ``LEVEL_ff.spef``
     - extracted from the routed database with the PDK's extraction rules.
       The PDK has one set of RC rules, for nominal (typical) interconnect,
       so the three files are the same extraction under three names
   * - Liberty
     - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - timing model of one corner per session, on that corner's parasitics,
       with the functional constraints less their input drivers and with
       propagated clocks. The top's is timed with its partitions' own
       hand-off views.
   * - SDC
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - written by the timer from the level's constraints in that mode, with
       the clock tree built and the slow corner's parasitics, so that the
       port delays' reference pins are resolved and nothing else is sourced
   * - Pin order
     - ``LEVEL_pins_west.csv``, ``LEVEL_pins_north.csv``,
       ``LEVEL_pins_south.csv``, ``LEVEL_pins_east.csv``
     - every signal pin with its layer, its position along the edge (the
       middle of its shape, in um) and its place in the order, from south to
       north on the west and east edges and from west to east on the north
       and south edges

The SS and FF Liberty views therefore take the cells' corner with nominal
wires, and a chip timer that wants RC corners must scale the nominal SPEF
itself. The PDK's extraction rules hold a single density model and name no
corner; sign-off extracts with the same rules.

The top's Liberty view leaves out the false path from ``rst_fabric_n`` to
``ahb_hreadyout`` and ``irq``, which the top's constraints declare, because a
timing model keeps no exceptions. The view times that arc as an ordinary
input-to-output path, so it is tighter than the top.

The Liberty views hold functional mode only. Each set is then held to its
routed DEF, its GDS and its netlist by ``flow/handoff_check.py``, which fails
the target on any fault. The views are not kept in the repository.

The register files inside the partitions have no layout in the PDK. The GDS
places each as an empty cell of the macro's name (``fakeregfile_128x64``,
``fakeregfile_64x64``), which the chip's own macro layout must fill.

Pin placement
-------------

The pins of every level are placed by rule when the floorplan is generated.
The top's pins are placed in a fixed order. The partitions' link pins follow
the same order, and their other pins are placed by the pin placer within the
regions below. The tables give the rule for each group of ports. The position
and order of every pin are in the pin-order files.

Within a group placed in order, the ports are sorted by name with bit indices
in numeric order (for example ``ahb_haddr[2]`` before ``ahb_haddr[10]``), or
for scan chains in chain order with ``scan_in`` and ``scan_out`` of each chain
side by side. They are spread evenly over the free tracks of their span, from
south to north on the west edge and from west to east on the north and south
edges.

Top level
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer
     - Span (um)
     - Order
   * - west
     - ``link_*``
     - 520
     - M4 and M6
     - y = 157.74 to 186.689
     - from ``link_req_in_credit`` to ``link_rsp_out_valid``, the even places
       of the sorted list on M4 and the odd places on M6
   * - north
     - ``core0_*``
     - 195
     - M7
     - x = 3.816 to 155.68, between the top's M7 strap pairs
     - from ``core0_req_addr[0]`` to ``core0_rsp_valid``
   * - north
     - ``core1_*``
     - 195
     - M7
     - x = 160.416 to 313.36, between the top's M7 strap pairs
     - from ``core1_req_addr[0]`` to ``core1_rsp_valid``
   * - south
     - ``clk_core``, ``clk_fabric``, ``rst_core_n``, ``rst_fabric_n``
     - 4
     - M7
     - x = 154.68 to 160.68
     - as listed
   * - south
     - scan chains 15:0
     - 32
     - M7
     - x = 31.8 to 43.8, under ``u_bank0``
     - chain order
   * - south
     - scan chains 31:16
     - 32
     - M7
     - x = 111.72 to 123.72, under ``u_bank1``
     - chain order
   * - south
     - scan chains 47:32
     - 32
     - M7
     - x = 191.64 to 203.64, under ``u_bank2``
     - chain order
   * - south
     - scan chains 63:48
     - 32
     - M7
     - x = 271.56 to 283.56, under ``u_bank3``
     - chain order
   * - south
     - scan chains 89:64
     - 52
     - M7
     - x = 141.68 to 153.68 and 161.68 to 173.68, beside the clocks
     - chain order, chains 64 to 76 west of the clocks and 77 to 89 east
   * - south
     - ``ahb_*``, ``irq``, ``scan_en``, ``test_mode``
     - 109
     - M7
     - x = 2.0 to 313.36, 1 um clear of the spans above
     - from ``ahb_haddr[0]`` to ``test_mode``
   * - east
     - none
     -
     -
     -
     -

The north pins are 0.032 um wide and 0.24 um deep, so they reach down to the
engine's north edge. The other pins have the least size of their layer.

The west and south pins are identical in both revisions and lie below
y = 186.989 um, clear of the northmost 5% of rev A. The north pins keep their
x positions and order and move down with the edge by 3.51 um in rev B. The
rev B pin comparison (``make check-revb_pins``) holds the two revisions to these
rules on the routed tops, from their DEF and their LEF abstracts, and shows
that both tops place the same bank GDS at the same coordinates. It passed in the
release run (r175, r176): 520 west, 293 south and no east pins in place, 390
north pins in order.

Partitions
~~~~~~~~~~

Positions are in the partition's own coordinates. The ``nmt_msg_engine``
positions hold for both revisions.

.. list-table::
   :header-rows: 1

   * - Level
     - Edge
     - Ports
     - Layer
     - Span (um)
     - Order
   * - ``nmt_bank``
     - north
     - every port but the scan ports
     - M5
     - the whole edge
     - chosen by the pin placer
   * - ``nmt_bank``
     - south
     - ``scan_in*``, ``scan_out*``
     - M5
     - x = 31.8 to 43.8
     - chosen by the pin placer
   * - ``nmt_msg_engine``
     - west
     - ``link_*``
     - M4 and M6
     - y = 0.3 to 29.249 (157.74 to 186.689 in the tile)
     - as at the top
   * - ``nmt_msg_engine``
     - south
     - ``net_req_*``, ``net_rsp_*``, ``out_req_*``
     - M5
     - x = 90.4 to 190.4
     - chosen by the pin placer
   * - ``nmt_msg_engine``
     - south
     - ``scan_in*``, ``scan_out*``, ``rst_core_n``, ``rst_core_async_n``
     - M5
     - x = 124.4 to 156.4
     - chosen by the pin placer
   * - ``nmt_msg_engine``
     - south
     - every other port
     - M5
     - x = 16.2 to 203.796
     - chosen by the pin placer

No engine pin is placed under the top's M5 strap pairs, which run up to the
engine's south edge.

Clock arrival
-------------

The top's constraints create ``clk_core`` and ``clk_fabric`` at their pins with
no source latency, and the tree inside the block is propagated. The port
budgets count from the mean arrival of the clock at the top's registers, not
from the pin. The registers of the router, the core complex and the fabric
that face the block must therefore be clocked at the pin's arrival plus that
mean insertion delay. Any difference comes out of the port budget.

The top's tree takes each partition's clock pin with the insertion delay of
that partition's own Liberty view. These delays are inside the block and are
listed only for reference.

.. list-table::
   :header-rows: 1

   * - Clock pin
     - Mean arrival at the registers after the pin, SS (ps)
     - At FF (ps)
     - Skew at the registers, SS (ps)
     - Run
   * - ``gunwale_nmt`` rev A, ``clk_core``
     - 417.1
     - 233.4
     - 38.0
     - r175
   * - ``gunwale_nmt`` rev A, ``clk_fabric``
     - 142.5
     - 92.1
     -
     - r175
   * - ``gunwale_nmt`` rev B, ``clk_core``
     - 368.4
     - 220.2
     - 18.6
     - r176
   * - ``gunwale_nmt`` rev B, ``clk_fabric``
     - 144.4
     - 93.9
     -
     - r176
   * - ``nmt_bank``, ``clk_core``
     - 186.3
     - 109.6
     - 28.7
     - r172
   * - ``nmt_msg_engine`` rev A, ``clk_core``
     - 185.5
     - 108.8
     - 49.7
     - r173
   * - ``nmt_msg_engine`` rev B, ``clk_core``
     - 210.9
     - 124.3
     - 42.9
     - r174

The arrivals and skews are sign-off's figures. At each top, the arrivals agree
within 0.1 ps with the means over the top's own registers that the flat timing
check takes as its reference.

The block was closed with a setup uncertainty of 27 ps on ``clk_core`` and
75 ps on ``clk_fabric``, and a hold uncertainty of 8 ps, the specification's.
The clocks at the pins must stay within them.

The figures are in functional mode. Sign-off's skew at the top's port
registers is 19.4 ps in rev A and 9.3 ps in rev B.

Port budgets
------------

Each budget is the part of the cycle that lies outside the block, as maximum
input and output delay. For an input it covers the neighbour's clock to
output and the wire to the pin. For an output it covers the wire from the pin
and the neighbour's setup. The block keeps the rest of the period after the
setup uncertainty. Every minimum delay is 0, so the block's hold was closed
with no delay outside it.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Clock
     - Outside the block
     - Left to the block
     - Driver assumed
     - Load assumed
   * - Router links (``link_*``), adjacent router
     - west
     - ``clk_core``
     - 330 ps
     - 909 - 27 - 330 = 552 ps
     - ``BUFx4_ASAP7_75t_L``
     - 4 fF
   * - Core ports (``core0_*``, ``core1_*``), across a channel
     - north
     - ``clk_core``
     - 410 ps
     - 909 - 27 - 410 = 472 ps
     - ``BUFx4_ASAP7_75t_L``
     - 8 fF
   * - AHB-Lite (``ahb_*``) and ``irq``, fabric
     - south
     - ``clk_fabric``
     - 1300 ps
     - 2500 - 75 - 1300 = 1125 ps
     - ``BUFx2_ASAP7_75t_L``
     - 4 fF
   * - ``scan_en``, ``test_mode``, scan chains 87:0
     - south
     - ``clk_core``
     - 500 ps
     - 382 ps
     - ``BUFx4_ASAP7_75t_L``
     - 4 fF
   * - Scan chains 89:88
     - south
     - ``clk_fabric``
     - 1375 ps
     - 1050 ps
     - ``BUFx4_ASAP7_75t_L``
     - 4 fF

The router, core port and AHB-Lite budgets are the specification's. In scan
shift every port has 2500 ps at 100 MHz, with a ``BUFx2_ASAP7_75t_L`` driver
and 4 fF. The reset pins are asynchronous and have no budget. Every path from
them is bounded to 900 ps from the pin (Timing constraints, Exceptions). The
partitions' port budgets, which their own views carry, are derived in Timing
constraints, Partitions.

Resets
------

``rst_core_n`` and ``rst_fabric_n`` are active low, asserted asynchronously and
released through a two-stage synchronizer in their own domain. The internal
reset rises on the second rising edge of the domain's clock after the pin
rises. A reset must last at least 8 cycles of its own clock, and both clocks
must run during either reset.

Each domain alone
~~~~~~~~~~~~~~~~~

From the fall of a reset pin until its internal reset rises, every ready,
valid and credit output of that domain is low, so no transfer is accepted or
offered. The one exception is ``ahb_hreadyout``, which is high while
``rst_fabric_n`` is low, and ``ahb_hresp`` and ``irq`` are low.

.. list-table::
   :header-rows: 1

   * - Reset
     - What the tile sees
   * - Core reset
     - Every ``clk_core`` register is cleared, ``OWNER_MAP``, ``THRESHOLDS``
       and the counters included, and requests and responses inside the block
       are lost. The scratchpad keeps its contents. The fabric domain keeps
       running, and an AHB-Lite access to a core register during the reset
       ends with ERROR within 8 fabric cycles and writes nothing. So does one
       taken at the first fabric edge after the pin rises. Accesses taken from
       the fourth fabric edge on are served.
   * - Fabric reset
     - ``IRQ_STATUS``, ``IRQ_ENABLE`` and the AHB-Lite slave are cleared. The
       core domain keeps running and needs no quiesce. An address phase
       selected after the pin rises but before the internal reset rises is
       held and served once the reset ends.

Core reset with the router port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The router's port facing the tile is reset with the block's core reset, so
that both ends of each link restart their credits together. The two resets are
asserted together and their internal resets released within 8 ``clk_core``
cycles of each other, in either order.

.. list-table::
   :header-rows: 1

   * - Side
     - After its own release
   * - Block
     - Outbound credit counts are 0. It returns 64 credits on
       ``link_req_in_credit`` and on ``link_rsp_in_credit``, starting at the
       edge that the interface specification gives (Router links).
   * - Router port
     - Returns its own buffer depth as credits on ``link_req_out_credit`` and
       ``link_rsp_out_credit``, starting no earlier than the interface
       specification allows (Router links). The buffer of each network holds
       3 to 127 flits, and at least 4 for one flit per cycle.

With these waits every credit pulse reaches a side that is out of reset, with
24 cycles to spare on the block's side. A credit returned earlier can meet the
other side still in reset and be lost for good (specification, Model checking).

Quiesce before a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset loses every request and response inside the block. Remote traffic
to and from the tile must therefore be quiesced before ``rst_core_n`` falls,
with no packet partly sent or received on either network:

1. The tile's cores stop issuing remote requests, and a fence on each core port
   is answered, so that ``FENCE_STATUS`` reads 0 on both ports. Every request
   packet has then been sent in full and every response received.
2. The other tiles stop sending requests to this tile's words and have taken
   the responses of those already sent.
3. The cores treat their requests still inside the block as lost. No response
   to them will come, and their tags are free after the reset.

Dropping a response whose tag is not outstanding is no substitute. It keeps a
late response from changing a fence count, but a tag reused after the reset
matches the late response. A reset that cuts a two-flit packet also leaves the
owner tile parsing the next packet's head as the missing flit.

Core ports
----------

A core port must take its responses without waiting for a response on the
other port or for a request to be taken. A port that holds ``rsp_ready`` low
for good stops the other port's remote responses once its own response buffer
in the engine is full, and through the response network it also stops the
banks of every tile that owes it a response. ``rsp_ready`` may be low for a
while, but every response must be taken in bounded time.

Power
-----

The block has one supply, VDD, and its ground, VSS. The top routes signals on
M1 to M7 and keeps M8 and M9 for supply. M7 straps (0.544 um at 5.4 um) join
the partitions' M6 supply pins. M8 straps of 2.0 um run east-west at a pitch of
10.5 um and M9 straps of 2.0 um north-south at 10.8 um, VDD and VSS side by
side 1.0 um apart. The M9 straps run over the whole tile, 29 for each net, and
are the tile's supply pins. The chip's bumps or its own top metal must land on
them.

The static IR drop limit of 3% per rail is divided between the levels,
because their drops add: 2.0% in the top, from the M9 straps to the partitions'
pins, and 1.0% inside each partition. The drops below are analysed at SS
(0.63 V) with each SRAM drawing 2 mW more than its share of the workload, in
the drop runs that ``make signoff`` makes beside the whole runs.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Static drop, worst net
     - Run
   * - ``gunwale_nmt`` rev A
     - 2.0%
     - 1.83% (11.5 mV)
     - beside r175
   * - ``gunwale_nmt`` rev B
     - 2.0%
     - 1.94% (12.2 mV)
     - beside r176
   * - ``nmt_bank``
     - 1.0%
     - 0.39% (2.4 mV)
     - beside r172
   * - ``nmt_msg_engine`` rev A
     - 1.0%
     - 0.54% (3.4 mV)
     - beside r173
   * - ``nmt_msg_engine`` rev B
     - 1.0%
     - 0.57% (3.6 mV)
     - beside r174

The drop through the top into the engine, the worst path, is 2.37% in rev A and
2.51% in rev B (``make check-ir_share``), within the 3%.

Sign-off draws each partition's current at the point of each of its supply
pins nearest its centre, so the top's figure is that of the grid around the
engine's centre, and the top held every M9 strap at the supply over its whole
length, so it assumed no bump pitch. The tile is planned for a bump array at a
40 um pitch in both directions, VDD and VSS alternating like a checkerboard from
20 um in from the south-west corner (eight columns and five rows, 20 bumps a
net, in either revision). That array has not been analysed. The top's drop must
be analysed again with the chip's bump map, and must stay within its 2.0%. The
drops rest on sign-off's power figure for the register files, so they are
estimates.

Scan chains
-----------

In scan shift both clock ports carry the 100 MHz scan clock, and ``scan_en`` and
``test_mode`` are high. Every clock gate is then open and the reset
synchronizers are bypassed, with the resets held inactive. Each chain starts
and ends at the top's pins.

.. list-table::
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits
     - Chains
     - Clock
     - Flops per chain (placed)
   * - 15:0
     - ``u_bank0``
     - ``clk_core``
     - 350 or 351
   * - 31:16
     - ``u_bank1``
     - ``clk_core``
     - 350 or 351
   * - 47:32
     - ``u_bank2``
     - ``clk_core``
     - 350 or 351
   * - 63:48
     - ``u_bank3``
     - ``clk_core``
     - 350 or 351
   * - 79:64
     - ``u_msg``
     - ``clk_core``
     - 228 or 229
   * - 87:80
     - top
     - ``clk_core``
     - 403 or 404
   * - 89:88
     - top
     - ``clk_fabric``
     - 55

The longest chain has 404 flops, so a full load takes 404 shift cycles, about
4.0 us at 100 MHz.

Estimates
---------

The PDK gives the register files one typical Liberty view, an abstract and no
layout. Every figure that rests on them is an estimate, and the checks below
did not see them whole.

.. list-table::
   :header-rows: 1

   * - Figure or check
     - What rests on the register files' views
   * - Setup and hold slack of paths into and out of the SRAMs, at every level
     - The SRAMs are timed on their typical view at SS and FF, with their
       delays derated by 10% each way.
   * - The partitions' SS and FF Liberty views, and the top's
     - They carry the SRAM arcs of that typical view.
   * - Hold repair at the SRAM inputs
     - The 50 ps hold time of every SRAM input is the typical view's.
   * - Power, static IR drop and idle power
     - The SRAMs' power is taken from their typical view.
   * - DRC and LVS
     - The SRAMs are empty cells in the GDS, so their layout and its
       neighbourhood were not checked.
