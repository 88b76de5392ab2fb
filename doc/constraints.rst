Timing constraints
==================

Each level is constrained by one SDC file, ``constraints/gunwale_nmt.sdc``,
``constraints/nmt_bank.sdc`` and ``constraints/nmt_msg_engine.sdc``. Times are in
ps and capacitances in fF, the units of the ASAP7 libraries. Both revisions use
the same files. Each file holds the functional and the scan shift mode, chosen by
the environment variable ``SIGNOFF_MODE`` (``func`` or ``shift``), which sign-off
sets for every mode. Without it the file gives ``func``, which synthesis and
layout use.

The clock and port figures stand together at the head of each file. The port
budgets of the top are the specification's. Those of the partitions are derived
from them below.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk_core``
     - ``clk_fabric``
     - Setup uncertainty
     - Hold uncertainty
     - Held by case analysis
   * - func
     - 909 ps
     - 2500 ps, asynchronous
     - 27 ps core, 75 ps fabric
     - 8 ps
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - shift
     - 10000 ps
     - 10000 ps
     - 100 ps
     - 8 ps
     - ``scan_en`` = 1, ``test_mode`` = 1, ``rst_core_n`` = 1, ``rst_fabric_n`` = 1

In shift mode every clock gate is open and the reset synchronizers are bypassed,
so the resets are held inactive while the chains load. The partitions hold their
own ``rst_core_n`` (and the message engine ``rst_core_async_n``) the same way,
because the top passes the reset pin straight through in test mode.

The layout flow sets ``SDC_SCAN_FREE``. Scan enable and test mode are then left
free in functional mode, so that shift paths are timed at the functional period
and get hold repair. Sign-off always holds them as the table gives.

On-chip variation is a derate of 5% early and late on every cell and net. The
register files (``fakeregfile_128x64`` in the bank, ``fakeregfile_64x64`` in the
engine) have a single typical Liberty view, so their cell delays are derated by
10% each way at every corner. Figures that rest on those views are estimates.

Port delays count from the mean arrival of the clock at the registers. Each file
sources the sign-off helper and takes ``at_mean_arrival`` for each clock after the
clocks, case analysis, drivers and loads are set. Before the clock tree is built
this gives the plain clock. The flow sources the file again after clock tree
synthesis with ``::clock_tree_built`` set to 1, and the delays then carry a
reference pin near the mean arrival. Every minimum port delay is 0.

Top level
---------

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input and output delay
     - Driver
     - Load
   * - Router links (west)
     - ``link_*``
     - ``clk_core``
     - 330 ps
     - ``BUFx4_ASAP7_75t_L``
     - 4 fF
   * - Core ports (north)
     - ``core0_*``, ``core1_*``
     - ``clk_core``
     - 410 ps
     - ``BUFx4_ASAP7_75t_L``
     - 8 fF
   * - AHB-Lite and interrupt (south)
     - ``ahb_*``, ``irq``
     - ``clk_fabric``
     - 1300 ps
     - ``BUFx2_ASAP7_75t_L``
     - 4 fF
   * - Test controls and chains 87 to 0
     - ``scan_en``, ``test_mode``, ``scan_in[87:0]``, ``scan_out[87:0]``
     - ``clk_core``
     - 500 ps (55%)
     - ``BUFx4_ASAP7_75t_L``
     - 4 fF
   * - Chains 89 and 88
     - ``scan_in[89:88]``, ``scan_out[89:88]``
     - ``clk_fabric``
     - 1375 ps (55%)
     - ``BUFx4_ASAP7_75t_L``
     - 4 fF
   * - Resets
     - ``rst_core_n``, ``rst_fabric_n``
     - own domain
     - 0, bounded as the exceptions say
     - ``BUFx4_ASAP7_75t_L``
     -

In shift mode every port has 2500 ps, a ``BUFx2_ASAP7_75t_L`` driver and 4 fF.
The clock ports are driven by the same cells as the other ports of their mode.

Partitions
----------

A partition port is budgeted for the path that it is part of at the top. The
usable part of a core cycle is 909 - 27 = 882 ps. Every partition port is driven
from a register at the partition's edge or read into one, except the ready
inputs, which the spine's arbiters compute in the cycle of the valid. The top
gives each kind of port this share of the cycle outside the partition:

.. list-table::
   :header-rows: 1

   * - Kind of port
     - Outside (delay)
     - Inside
   * - Bank output, registered, into the crossbars
     - 702 ps
     - 180 ps, clock to pin
   * - Engine output, registered, to the spine
     - 600 ps
     - 282 ps, clock to pin
   * - Input from a spine register
     - 450 ps
     - 432 ps, pin to register
   * - Input behind a spine arbiter or crossbar
     - 560 ps
     - 322 ps, pin to register
   * - Scan ports, from and to the tile's pins
     - 620 ps
     - 262 ps

The shares close on every path that crosses a partition edge. The top's share
was first 268 ps on the paths from a bank through the response arbiter or
crossbar into another partition, but the routed top (r38) took 351.7 ps from
bank 1's ``rsp_valid`` to the engine's ``net_rsp_op`` and 368.7 ps from bank 1's
``rsp_src`` to bank 0's ``rsp_ready``, and passed only because the banks drove
their outputs in 150 to 165 ps of their 282 ps. The bank's outputs now have
180 ps, and the receivers 322 ps.

.. list-table::
   :header-rows: 1

   * - Path
     - Source
     - Top
     - Destination
   * - Bank response to a core port's response register
     - 180 (bank)
     - 702
     -
   * - Delivery register to a bank
     -
     - 450
     - 432 (bank)
   * - Bank ``rsp_valid`` or ``rsp_src`` through the response arbiter to any bank's ``rsp_ready``
     - 180 (bank)
     - 380
     - 322 (bank)
   * - Bank ``req_ready`` through the request arbiter to ``net_req_ready``
     - 180 (bank)
     - 380
     - 322 (engine)
   * - Bank response through the response crossbar to ``net_rsp_*``
     - 180 (bank)
     - 380
     - 322 (engine)
   * - Engine ``net_req_*`` through the request crossbar to a delivery register
     - 282 (engine)
     - 600
     -
   * - Port stage skid buffer through the arbiter to ``out_req_*``
     -
     - 560
     - 322 (engine)
   * - Engine ``port*_rsp_*`` to a core port's response register
     - 282 (engine)
     - 600
     -
   * - Tile ``scan_in`` to a partition's first scan flop
     - 500 (tile pin)
     - 120
     - 262 (partition)
   * - A partition's last scan flop to tile ``scan_out``
     - 262 (partition)
     - 120
     - 500 (tile pin)

The message engine's link ports connect straight to the top's link pins at the
engine's west end. They get the top's 330 ps plus 45 ps for the top's wire and
buffer across the link column (38.6 ps measured in r38), so 375 ps each way,
leaving 909 - 375 - 27 = 507 ps inside the engine. ``own_x`` and ``own_y`` come
from the ``OWNER_MAP`` register and count as inputs from a spine register.

The synchronized reset ``rst_core_n`` of a partition comes from the top's reset
synchronizer and is budgeted as an input from a spine register (450 ps). The
scan ports run straight to the tile's pins, whose budget is 500 ps, and the
top's wire and buffers between the two pins take up to 120 ps (119.7 ps to the
engine's ``scan_out`` in r38), so these partition ports have 620 ps outside.
``scan_en`` and ``test_mode`` keep 450 ps. They hold still in functional mode,
where sign-off holds them by case analysis, so that budget only steers the
flow's repair: at 620 ps the bank spent 2% of its area and raised its SLVT
share from 0.8% to 8.7% for the 5,608 scan enable loads. In shift mode every partition port has 3000 ps, the top's
2500 ps plus 500 ps for the top's own scan wiring. Partition inputs are driven
by ``BUFx4_ASAP7_75t_L`` in functional mode and ``BUFx2_ASAP7_75t_L`` in shift,
and every output carries 4 fF, as at the top.

These budgets stand as ``[[timing.port]]`` entries in ``signoff/nmt_bank.toml``
and ``signoff/nmt_msg_engine.toml``, beside the specification's clock limits.

Exceptions
----------

Every exception in the files carries its reason as a comment. There is no
multicycle path and no clock group. The asynchronous reset pins carry an input
delay of 0 only so that every port counts as constrained in the flow's own
checks. That delay takes the plain clock and no reference pin, so the bound
counts from the pin's edge and not from the clock tree's latency. Every path
from these pins is covered by a maximum delay, so no port budget applies to
them.

.. list-table::
   :header-rows: 1

   * - Level
     - Exception
     - Reason
   * - all
     - Case analysis on ``scan_en`` and ``test_mode`` (0 in func, 1 in shift), and on the resets in shift
     - The tester holds the test controls in each mode, and shift loads the chains with the resets inactive.
   * - gunwale_nmt
     - ``set_max_delay 900 -ignore_clock_latency`` from ``rst_core_n`` and ``rst_fabric_n``, with ``set_false_path -hold`` and an input delay of 0
     - The resets are asserted asynchronously. Each reaches its reset synchronizer (and through its clear arc the synchronous resets behind it), and ``rst_core_n`` forces the core ports' ready and valid low and reaches the engine's ``rst_core_async_n``. The bound is the specification's longest.
   * - gunwale_nmt
     - ``set_false_path`` from ``rst_fabric_n`` to ``ahb_hreadyout``, ``ahb_hresp`` and ``irq``
     - The fabric reset forces ``hreadyout`` high and ``hresp`` and ``irq`` low while the whole fabric, bus master included, is in reset. The 1300 ps output budget exceeds the 900 ps bound, so these three paths alone are left untimed.
   * - gunwale_nmt
     - ``set_max_delay 900 -ignore_clock_latency`` between ``clk_core`` and ``clk_fabric`` both ways, with ``set_false_path -hold``
     - The clocks are asynchronous. Every path between them ends on a two-flop synchronizer or on data that the register handshake holds still, so it is bounded to one core period.
   * - nmt_msg_engine
     - ``set_max_delay 675 -ignore_clock_latency`` from ``rst_core_async_n``, with ``set_false_path -hold`` and an input delay of 0
     - The raw reset only forces the link valid and credit outputs low. With the 375 ps link budget this leaves 300 ps inside the engine. The top's 900 ps bound less its 330 ps link budget, the 45 ps of the link column and those 300 ps leaves 225 ps for the top's wire from the reset pin on the south edge to the engine's reset pin, which stands over the middle channel so that the wire runs straight up it (257.5 ps when the pin stood at the engine's west end, r38).

Clock domain crossings
----------------------

The crossings of the top are listed in ``signoff/gunwale_nmt.toml``. The
partitions have one clock each and no crossing.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Scheme
   * - ``rst_core_n``, ``rst_fabric_n``
     - ``u_core_reset_sync``, ``u_fabric_reset_sync``
     - reset (functional mode)
   * - ``u_ahb_slave.core_req``
     - ``u_core_regs.u_req_sync``
     - synchronizer
   * - ``u_ahb_slave.core_addr``, ``core_write``, ``core_wdata``
     - ``u_core_regs`` registers
     - qualified by the synchronized request
   * - ``u_core_regs.ack``, ``alive``, ``irq_cond``
     - ``u_ahb_slave`` synchronizers
     - synchronizer
   * - ``u_core_regs.rdata``
     - ``ahb_hrdata`` register
     - qualified by the synchronized acknowledge
