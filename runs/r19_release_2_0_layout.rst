r116 to r125: release 2.0, the gated bank and the new tile laid out
=================================================================

Release 2.0 folds ECO 1 into the RTL and gives the bank local clock gates
(implementation plan, Release 2.0; design review, Release 2.0). This record
covers the baseline, the RTL change and the layouts up to the first whole
sign-off runs. Every figure here is the flow's own, on the extracted
parasitics of the routed layout, unless it names a sign-off run.

Baseline
--------

ECO 1's patch was applied to ``rtl/``, ``model/`` and ``tb/``, and its directed
cases file became ``tests/cases/top_directed.hex``. The model's default output
is that file again, and what it writes equals both the committed file and the
locked one::

    $ python3 model/top_cases.py /tmp/td.hex
    2401 records written to /tmp/td.hex
    $ cmp /tmp/td.hex tests/cases/top_directed.hex && cmp /tmp/td.hex <locked copy>
    (no output: equal byte for byte)
    $ signoff lock
    pass files: 0 of 13 locked files are missing or changed
    LOCK PASS

The top's design description runs ``+test=directed`` with no cases plusarg.

Clock gates in the bank
-----------------------

28 ``nmt_clock_gate`` instances clock the request queue's 23 store entries, its
head register and the response FIFO's 4 store entries, 4,496 flops. The
feedback multiplexers of those flops go, and synthesis gives:

.. list-table::
   :header-rows: 1

   * - ``nmt_bank``, synthesized
     - Release 1.3 (ECO 1 RTL)
     - Release 2.0
   * - Cells
     - 17,442
     - 11,680
   * - Registers
     - 5,608
     - 5,608 and 28 clock gates
   * - Area (um²), SRAMs included
     - 4,091.7
     - 3,441.2

The bank bench (13 runs, ``bank_rate_pct`` 100, ``bank_latency_cycles`` 3) and
the top bench (13 runs of ``make tb-top``) passed on the RTL, and so did the
four-state reset check on the RTL and the synthesized netlists. That check now
counts the edges of every register clock gate during reset: 169 gates, each
with at least 8, and a copy of the queue without the head gate's reset term
failed it (``4 of 169 register clock gates were shut during reset``).

Other register groups
---------------------

The plan allows gates on other groups in the engine or the top only where the
power breakdown shows a group that holds its value on most cycles and draws at
least 0.5 mW of clock power. Release 1.3's cell tables on the locked workload
(run record "release 1.3's power on the locked workload", rev A) show every
larger group of the engine and the top already behind a local gate, the
largest being the request crossbar's bank delivery registers (640 flops,
0.58 mW of internal power). The largest group on the free clock draws 0.045 mW
(``u_core_regs.rdata`` and ``u_core_regs.thresholds``, 32 flops each), so no
other group is gated.

Bank
----

r116. The first outline came from the synthesis estimate, 73.44 x 111.24 um in
a tile of 307.58 um. The routed bank held 3,422.8 um² of cells and 1,123.6 um²
of SRAMs, 57.0% of its core: the estimate's growth for repair (13%) and the
clock tree came out short once the multiplexers were gone. Setup +20.3 ps,
hold +7.1 ps. ``make gates-nmt_bank-base`` found every one of the 36 gates
(28 register gates and 8 SRAM port gates) timed and met::

    forwarding loop: setup 31.8 ps at the slow corner
    clock gates: 36, worst enable setup 52.2 ps (slow), worst enable hold 82.2 ps (fast)

Since the placed and routed bank showed that the gates' enables meet timing,
the RTL was frozen for release 2.0.

r117. The outline follows r116's routed area: 4,546.4 / 0.53 = 8,578.1 um² of
core, 75.60 x 116.10 um. It filled 52.7% (3,391.2 um² of cells), setup
+32.6 ps, hold +8.1 ps, 19,637 cells, SLVT 4.0%::

    forwarding loop: setup 47.0 ps at the slow corner
    clock gates: 36, worst enable setup 71.7 ps (slow), worst enable hold 83.4 ps (fast)

The worst enables are the store entries whose push term follows the issue
stage's take (``u_queue.g_store[15].u_gate``, +71.7 ps at SS, +228.9 ps at
FF). Every register gate's enable hold is at least +91.9 ps at FF, since the
gates' clocks arrive ahead of the flops'. The head gate (+138.0 ps in r116)
and the response FIFO's gates (+80.8 ps and more) are far from binding. A
power-only sign-off run on r117 gave ``figures: power_mw=11.062``, against
18.21 mW for release 1.3's bank on the same workload (r109).

Tile outline
------------

At release 1.3's width of 324.0 um the new bank would make the tile 194.67 um
tall, an aspect of 1.66. The tile is 315.36 um wide, the 0.432 um step nearest
the width for 1.6 (315.9 um) that keeps three equal channels of 4.32 um, and
197.91 um tall in rev A (aspect 1.59): the south band, a bank, the spine of
38.10 um and the engine stacked. The engine and the spine keep their heights.

Router stall at the engine's edge
---------------------------------

r118 and r119. Both tops reached detailed routing with 440 (rev A) and 22
(rev B) tracks of global route overflow, and then held 18 violations for 25
minutes of repeated passes, so the runs were stopped. A diagnostic route of
rev A's global route database (five iterations) left 26 markers, all on M4 at
y = 157.34 to 157.37 um, just under the engine's south edge (157.44 um), at
x = 113.6, 124.6, 146.2, 156.8, 167.8 and 178.4 um::

    violation type: Lef58EolKeepOut
        srcs: net:_03858_ net:_03859_
        bbox = (113.6030, 157.3440) - (113.6410, 157.3440) on Layer M4

The two nets are neighbouring engine pins (``net_req_data[26]`` and ``[27]``),
and every place is one of the top's M5 strap pairs (0.3 um + n x 5.4 um), which
end at the engine's edge. A pin beside a pair has no straight M5 track down, so
two neighbours jogged on M4 and broke its end-of-line rules. In release 1.3's
324.0 um tile the engine's crossbar pins stood at another phase against the
straps. The engine's pin plan now keeps every pin 0.2 um clear of each pair
(``exclude_io_pin_region``), and both tops routed with no violation (r124,
r125).

Rev B engine
------------

The rev B engine's height comes from its routed area. At release 1.3's
36.72 um it filled 54.2% (r120, 2,539.5 um² of cells), and at the 36.18 um
that this area gave, 55.5% (r121, 2,574.0 um²), each outside 54.5 to 55.5%.
The height now comes from r121's area, 3,978.5 / 0.55 / 204.12 + 1.08 um,
rounded to a row: 36.45 um, which filled 55.0% (r123). The rev B strip is
40.23 - 36.45 = 3.78 um, 1.9% of the tile.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Outline (um)
     - Setup (ps)
     - Hold (ps)
     - Overflow (tracks)
     - Cells
     - Utilization
   * - r117
     - ``nmt_bank``
     - 75.60 x 116.10
     - +32.6
     - +8.1
     - 
     - 19,637
     - 52.7%
   * - r122
     - ``nmt_msg_engine`` rev A
     - 205.2 x 40.23
     - +26.5
     - +5.7
     - 
     - 19,380
     - 49.9%
   * - r123
     - ``nmt_msg_engine`` rev B
     - 205.2 x 36.45
     - +38.5
     - +2.4
     - 
     - 19,240
     - 55.0%
   * - r124
     - ``gunwale_nmt`` rev A
     - 315.36 x 197.91
     - +29.4
     - +10.4
     - 253
     - 20,890
     - 
   * - r125
     - ``gunwale_nmt`` rev B
     - 315.36 x 194.13
     - +26.2
     - +5.0
     - 36
     - 20,885
     - 

Each top's ECO rounds took hold from -10.2 ps (rev A) and -16.5 ps (rev B) to
the figures above. The rev B engine's ECO rounds left hold at +2.4 ps, under
their 5 ps margin, because the round repairs hold only on endpoints that miss.
The project's utilization, channel and Vt checks passed on these layouts
(channels 4.32 um, SLVT at most 4.2% of a level's cells).

Not run here
------------

The whole sign-off runs of these layouts, the project's other checks, the
pictures and the hand-off views are in the next records. The idle power of
these layouts and their power breakdown were not yet measured.
