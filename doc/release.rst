Releases
========

Each release hands Gunwale-NMT to chip integration in both revisions, rev A on
the base outline and rev B with the north strip given up to the core complex.
Both revisions are built from one commit, with the same RTL, constraints and
bank layout. How the views are used in the tile is stated in the integration
notes. A release is named by its commit.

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
     - ``base``, 204.336 x 39.15 um
     - ``base``, 75.60 x 116.10 um, four instances
     - 315.36 x 196.83
   * - Rev B
     - ``revb``
     - ``revb``, 204.336 x 35.64 um
     - the same layout as rev A
     - 315.36 x 193.32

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

The views are not kept in the repository. They are built again from a release's
commit with ``make handoff``, after ``make layout`` or ``make signoff``; in each
release's clean run every set was written and passed its check (Status at
1.2, 1.1 and 1.0, below). At release 1.3's commit, ``make handoff`` gives
ECO 1's views of the bank and both tops and release 1.2's of the engine.

Release 2.0.1
-------------

Release 2.0.1 mends two design faults and two analyses of release 2.0. It is
commit ``392b09e``, which also gives its layouts and figures. The bank's RTL
and layout are unchanged (its routed DEF is byte for byte release 2.0's); the
engine and the top are laid out again at both revisions. The views to tape out
are those of ``make handoff`` on that commit.

Changes since 2.0
~~~~~~~~~~~~~~~~~

- The engine's response link sends one flit on each credit. A router buffer of
  4 now carries a flit in every cycle, and a router that holds its buffer
  receives exactly as many flits as it holds (Router links in the interface
  specification). Release 2.0 sent 3 flits against 4 credits and carried three
  flits in four cycles. The top bench's ``link_credits`` run tests it.
- The register slave's request, state and held-field load take the fabric
  reset from one register, so a fabric reset at the first edge of a
  core-register access no longer performs a mixed access, and ``hresp`` is
  held low by the reset pin as ``hreadyout`` is held high. ``make
  tb-fabric-reset`` tests it with the reset reaching the slave's registers at
  different times.
- The static drop of every level is analysed at SS with each SRAM at 2 mW more
  than its workload share, in drop runs beside the whole runs. The top's grid
  is denser (M7 at 5.4 um, M8 and M9 pairs of 2.0 um at 10.5 and 10.8 um, 29
  supply pins a net) and the rev B engine's M6 straps are 0.288 um, so that
  every share holds. The north pins keep clear of the denser M7 pairs.
- The flat timing check judges hold at SS as well as at FF.
- The engine's hold repair after the clock tree also takes the delay cells
  ``HB1xp67`` to ``HB4xp67``, and the engine's width follows rev B's routed
  area at its least height. The engine is 204.336 um wide (205.2 um), 39.15 um
  tall in rev A (40.23 um) and 35.64 um in rev B (36.45 um), and the tile
  315.36 x 196.83 um in rev A and 315.36 x 193.32 um in rev B, a strip of
  3.51 um (3.78 um). The rev A engine's utilization is 49.75% (50.94% in the
  first layout of 2.0.1).

Status at 2.0.1
~~~~~~~~~~~~~~~

One ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of commit
``392b09e``, with no ``build/``, gave SIGNOFF PASS at ``nmt_bank``,
``nmt_msg_engine`` rev A and rev B and ``gunwale_nmt`` rev A and rev B, with
``lock`` and ``record`` judged at each and ``levels`` and the power goal at the
tops, and nothing open (runs r172 to r176, run record "release 2.0.1 signed
off"). Every drop run and every one of the project's checks passed, and
``signoff/pending`` is empty. The recording run before it, on ``a435467``,
which has the same layout inputs, gave the same verdicts (r167 to r171), and
``make handoff`` in its clone built and checked the views of all five layouts.
Release 2.0.1 is signed off. The tile draws 58.71 mW (rev A) and 58.52 mW
(rev B) over the workload, against at most 78.6 mW; the idle standard-cell power
is 4.11 mW (13.9%) and 4.07 mW (13.8%), within 4.38 and 4.21 mW; the forwarding
loop keeps +53.1 ps. The static drop at SS with every SRAM at 2 mW more than
its workload share is 1.83% and 1.94% at the tops and 2.37% and 2.51% through
the top into the engine.

Known limits at 2.0.1
~~~~~~~~~~~~~~~~~~~~~

The rev B top's drop is 1.94% of its 2.0% share. The least hold margin is
+8.2 ps, in the bank. The rev B engine's global route keeps about 5,100 tracks
of overflow at its least height, which the detailed route clears. The limits of
2.0 (surviving mutants, typical-only register file views, no bump map) stand.

Release 2.0
-----------

Release 2.0 is the next stepping, laid out again from RTL at every level. It
is commit ``30197bb``, which also gives its layouts and figures; its RTL was
frozen at commit ``0755277``. The views to tape out are those of ``make
handoff`` on the release commit, one set for each of the five layouts.

Changes since 1.3
~~~~~~~~~~~~~~~~~

- ECO 1's patch is folded into the RTL, model and benches, so fetch-and-OR and
  fetch-and-AND are the design's own, and the directed cases file that the
  model writes is ``tests/cases/top_directed.hex`` again. ECO 1's patch,
  layout scripts, design descriptions and sign-off configurations have left
  the tree. Release 1.3 is built again from its own commit, ``f9c8002``.
- The bank's request queue store (23 entries), its head register and the
  response FIFO's store (4 entries), 4,496 flops, are clocked through 28
  local clock gates (Specification, Clocking). Every port and register
  behaves as in release 1.3, cycle for cycle, and the locked benches pass
  unchanged. The bank synthesizes to 11,676 cells against 17,438.
- The bank is 75.60 x 116.10 um (77.76 x 119.88 um in 1.3), and the tile
  315.36 x 197.91 um in rev A and 315.36 x 194.13 um in rev B (324.0 x 201.69
  and 324.0 x 198.18 um). The rev B strip is 3.78 um (3.51 um). The engine's
  width, the spine and the pin rules are kept, and the engine's south pins
  keep clear of the top's M5 strap pairs.
- The idle power check also holds the idle figure in mW to release 1.3's, and
  the four-state reset check counts every register clock gate's edges in
  reset. The power breakdown by level and group joins the project's checks.

Status at 2.0
~~~~~~~~~~~~~

One ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of commit
``30197bb``, with no ``build/``, gave SIGNOFF PASS at ``nmt_bank``,
``nmt_msg_engine`` rev A and rev B and ``gunwale_nmt`` rev A and rev B, with
``lock`` and ``record`` judged at each and ``levels`` and the power goal at the
tops (runs r131 to r135, run record "release 2.0 signed off"). Every one of the
project's checks passed, and ``make handoff`` in the same clone built and
checked the views of both revisions, the rev B pin comparison among the
checks. ``signoff/pending`` is empty. Release 2.0 is therefore **signed off**.
The same command on a fresh clone, run again on a new build machine, passed
with the same figures at every level, and ``make handoff`` passed with it
(runs r136 to r140, run record "release 2.0 rebuilt on a new machine").
The tile draws 59.03 mW (rev A) and 58.78 mW (rev B) over the locked workload,
against at most 78.6 mW and 87.75 and 87.47 mW for release 1.3 on the same
workload; the idle standard-cell power is 4.18 mW in both revisions (14.0% and
14.1% of the workload's); the forwarding loop keeps +53.1 ps; and the
standard-cell leakage is 0.55% of the workload's power at TT. The
before-and-after table is in the run record "release 2.0's layouts signed
off".

Known limits at 2.0
~~~~~~~~~~~~~~~~~~~

The least hold margins are +5.0 ps in the rev A engine and +6.9 ps at the rev A
top. The rev B top's drop is 1.86% of its 2.0% share, analysed then on the
workload's power at TT. The idle share rose to
14.0% and 14.1% of the 15% limit because the workload's power fell, and rev B's
idle figure is 4.18 mW against release 1.3's 4.21 mW. The bank's mutant that
drops a store gate's reset term survives the locked benches and is caught by
the four-state reset check. The limits of 1.3 (typical-only register file
views, the other surviving mutants, no bump map) stand.

Release 1.3
-----------

Release 1.3 is release 1.2 with ECO 1, fetch-and-OR (op 11) and fetch-and-AND
(op 12) at 32 and 64 bits, added as a functional ECO on the routed layouts of
the bank and of both tops (Specification, ECO 1). The RTL, benches and layout
scripts of release 1.2 are unchanged and still build its layouts. The ECO is
the patch ``eco/eco1.patch``, which make applies to a copy, and a gate-level
edit of the routed databases.

Tapeout set
~~~~~~~~~~~

The views to tape out are those of ``make handoff`` on the release commit, in
``build/handoff/``:

.. list-table::
   :header-rows: 1

   * - Level
     - Rev A
     - Rev B
     - Layout
   * - ``gunwale_nmt``
     - ``gunwale_nmt-eco1-base``
     - ``gunwale_nmt-eco1-revb``
     - ECO 1 on the release 1.2 top
   * - ``nmt_bank``
     - ``nmt_bank-eco1``
     - the same
     - ECO 1 on the release 1.2 bank, one layout for both revisions
   * - ``nmt_msg_engine``
     - ``nmt_msg_engine-base``
     - ``nmt_msg_engine-revb``
     - release 1.2, which ECO 1 leaves unchanged

``make handoff HANDOFF_ECO=`` gives release 1.2's views of every level, which
answer ops 11 and 12 with an error.

Changes since 1.2
~~~~~~~~~~~~~~~~~

- Ops 11 and 12 are served like add: the response is the old value, memory
  gets its OR or AND with the operand, a 32-bit one changes the half that
  ``req_addr[2]`` selects, remote ones travel as one flit to the owner's bank,
  and both count in ``ATOMICS``. Ops 13 to 15 stay reserved (Interface,
  Requests). Release 1.2 answered 11 and 12 with an error.
- The bank's routed layout gained 223 cells (64 AO21 on the result register's
  D pins, 129 per-bit terms, 30 decodes and buffers) and each top's 39 (rev A)
  or 42 (rev B). No start cell was removed, resized or moved, and the clock
  tree, pins and outlines are those of release 1.2 (``[frozen]`` in each ECO
  run). The forwarding loop's slack at sign-off went from +29.7 to +6.3 ps.
- The message engine is unchanged and keeps its release 1.2 layouts and runs.
- ``make signoff`` builds release 1.2's layouts, then the ECO's, and runs the
  eight whole runs, the four top runs side by side, and the project's checks
  on both sets of layouts. ``make handoff`` gives the tapeout set above.

Status at 1.3
~~~~~~~~~~~~~

One ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of commit
``f9c8002``, with no ``build/``, gave SIGNOFF PASS at every frozen level and
revision and at every ECO configuration, with ``lock`` and ``record`` judged
at all eight, ``levels`` at the tops and ``frozen`` and the ECO's goals at the
ECO levels (runs r104 to r111, run record "release 1.3"). Every one of the
project's checks in the target passed on the release's and the ECO's layouts,
and ``make handoff`` in the same clone built and checked the tapeout set.
``signoff/pending`` is empty. Release 1.3 is therefore **signed off**. It is
commit ``f9c8002``, which also gives its layouts and figures; its run record
and these notes landed after it.

.. list-table::
   :header-rows: 1

   * - Level and revision
     - Run
     - Verdict (release)
     - Setup slack
     - Hold slack
     - Static drop
     - DRC / LVS
   * - ``nmt_bank-eco1``
     - r109
     - SIGNOFF PASS
     - +6.3
     - +9.1
     - 0.34%
     - pass / pass
   * - ``nmt_msg_engine`` rev A
     - r105
     - SIGNOFF PASS
     - +40.0
     - +8.9
     - 0.40%
     - pass / pass
   * - ``nmt_msg_engine`` rev B
     - r106
     - SIGNOFF PASS
     - +25.2
     - +7.8
     - 0.60%
     - pass / pass
   * - ``gunwale_nmt-eco1-base``
     - r110
     - SIGNOFF PASS
     - +51.1
     - +9.6
     - 1.13%
     - pass / pass
   * - ``gunwale_nmt-eco1-revb``
     - r111
     - SIGNOFF PASS
     - +66.9
     - +9.6
     - 1.41%
     - pass / pass

The frozen levels of release 1.2 passed again in the same run (r104, r107,
r108), with the figures of release 1.2. Slack is in ps, as at 1.2, and slack
and drop are estimates.

Known limits at 1.3
~~~~~~~~~~~~~~~~~~~

The forwarding loop keeps +6.3 ps at SS after the ECO, the bank's thinnest
setup margin; Vt swaps of the start cells on it, the next remedy, are barred by
the ``[frozen]`` table. Hold stays at 7.8 to 9.6 ps at every level.

A reserved op (13 to 15) with a remote address is answered by the local bank
and counts in ``BANK_REQUESTS``. Whether one that arrives from the network
counts there is neither specified nor checked.

The limits of 1.2 (typical-only register file views, surviving mutants, no
bump map) stand.

Release 1.2
-----------

Release 1.2 keeps the RTL and benches of 1.1, which are now held by the lock,
and closes its one open item: the rev B engine's SRAMs ended 0.028 um above
the core's top row.

Changes since 1.1
~~~~~~~~~~~~~~~~~

- The floorplan generator sets each SRAM row on the placer's macro grid,
  derived from the SRAM's pin centres and the M4 tracks (Floorplan, Macros).
  The rev B engine's north row stands at 8.160 um and ends at 36.160 um,
  inside the core. Every other row kept the position that the placer gave it,
  and the bank, the rev A engine and the rev A top came out as in 1.1.
- The rev B engine's global route ends with 1,679 tracks of overflow (2,115 in
  1.1), and its setup slack is +25.2 ps (+37.4 ps in 1.1), now against the
  same input-to-clock-gate path as before. The rev B top's setup slack rose to
  +67.0 ps (+49.2 ps in 1.1).
- ``make signoff`` runs the project's stage report on every routed layout
  (``check-report_stage`` in ``make checks``) and counts a failing report in
  its status. It fails the rev B engine of 1.1 (run record "release 1.2").
- The ECO rounds' timing-repair options that are the place-and-route program's
  own stand in ``tools/``; the commands run are unchanged.

Status at 1.2
~~~~~~~~~~~~~

One ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of commit
``893e0c6``, with the locked limits beside it, gave SIGNOFF PASS at every level
and revision with ``lock``, ``record`` and (at the tops) ``levels`` judged
(runs r93 to r97, run record "release 1.2"), and its five routed layouts equal
those of the runs before it byte for byte. Every one of the project's checks in
the target passed, the stage report of all five layouts among them, so release
1.2 is **signed off**. ``make handoff`` in the same clone built every view
of the five layouts, and each set passed its check. The stage report passed on all five
layouts in those runs' build. ``signoff/pending`` is empty. Release 1.2 is
commit ``893e0c6``, which also gives its layouts and figures; its run record
and these notes landed later, after the first commits of ECO 1, whose
``make signoff`` also builds the ECO.

.. list-table::
   :header-rows: 1

   * - Level and revision
     - Run
     - Verdict (release)
     - Setup slack
     - Hold slack
     - Static drop
     - DRC / LVS
   * - ``nmt_bank``
     - r93
     - SIGNOFF PASS
     - +22.5
     - +9.1
     - 0.34%
     - pass / pass
   * - ``nmt_msg_engine`` rev A
     - r94
     - SIGNOFF PASS
     - +40.0
     - +8.9
     - 0.40%
     - pass / pass
   * - ``nmt_msg_engine`` rev B
     - r95
     - SIGNOFF PASS
     - +25.2
     - +7.8
     - 0.60%
     - pass / pass
   * - ``gunwale_nmt`` rev A
     - r96
     - SIGNOFF PASS
     - +51.0
     - +9.5
     - 1.13%
     - pass / pass
   * - ``gunwale_nmt`` rev B
     - r97
     - SIGNOFF PASS
     - +67.0
     - +9.6
     - 1.42%
     - pass / pass

Slack is in ps. Setup is at SS in functional mode, and hold is the worst of SS,
TT and FF in both modes. Static drop is the worse of VDD and VSS, as a share of
0.7 V. Slack and drop are estimates, since they rest on the register files'
typical-only views.

Known limits at 1.2
~~~~~~~~~~~~~~~~~~~

The register files have typical-only views, so every slack through an SRAM,
the partitions' and the top's SS and FF Liberty views, power, idle power and
the static drop are estimates, and their GDS cells are empty.

The project's checks of the release run gave flat timing across the
hierarchy of +47.0 ps setup and +10.5 ps hold in rev A and +72.5 and +15.9 ps
in rev B, and idle power of 8.0% and 7.7% of the workload's (estimate).

The thinnest margins are hold, 7.8 to 9.6 ps at every level, each on a scan
hop between registers on different gated branches. The rev B engine's global
route ends with 1,679 tracks of overflow against 962 in rev A, which the
detailed route clears; it lies over and below the two western SRAM pairs.

The mutants that survive change no port in functional mode. Those on clock
gates' test pins need a scan capture test and those on power-saving enables an
SRAM power test, neither of which the project has.

The static drop was analysed with every M9 strap held at the supply. The
chip's bump map has not been analysed.

Release 1.1
-----------

Release 1.1 keeps the RTL of 1.0 (frozen at ``54cb57a``) and closes what the
review of 1.0 found (Design review, Review of release 1.0).

Changes since 1.0
~~~~~~~~~~~~~~~~~

- The rev B engine's SRAM pairs stand on its north margin, so that the channel
  beside them runs along the crossbar pins of the south edge, and its M6
  straps are 0.16 um wide. Its global-route overflow fell from 4,517 to 2,115
  tracks and its setup slack rose from +9.2 to +37.4 ps; the top rev B's
  overflow fell from 324 to 23 tracks. Rev A and the bank are unchanged.
- The top bench has three new runs. ``protocol_cases`` replays the three
  counterexamples of the protocol model that were not yet tests, and the
  bench's router model now reports a packet that a core reset cuts short.
  ``register_cases`` puts a core reset at every core step of a register read
  and write and carries a counter past bit 15. ``reset_edges`` aims core
  resets at single cycles of the states that the surviving mutants name.
  The top's coverage is 100% of lines and branches.
- The interface specification states when a core reset that meets a
  core-register access ends it with ERROR, in edges of the two clocks, since
  the fabric side sees the core reset only through its synchronizer.
- The mutants that survive at each level are listed with the reason that no
  port shows them in functional mode (Top-level verification, Mutants that no
  port shows).
- The integration notes say that the three SPEF files are one extraction with
  the PDK's single RC rules, and that the top's Liberty view leaves out the
  false path from ``rst_fabric_n``.

No new case failed on the frozen RTL, so release 1.1 has no functional ECO.

Status at 1.1
~~~~~~~~~~~~~

Release 1.1 is **signed off**. One ``make signoff SIGNOFF_FLAGS=--release``
from a clean checkout of commit ``c693a56``, with the locked limits beside it,
gave SIGNOFF PASS at every level and revision with ``lock``, ``record`` and (at
the tops) ``levels`` judged, every one of the project's own checks in the
target passed on the routed layouts of both revisions, and the target ended
with status 0 after 116.5 minutes (runs r81 to r85, run record "release 1.1").
``make handoff`` then built every view of the five layouts in the same clone,
and each set passed its check. Release 1.1 is commit ``c516775``. The commits
after ``c693a56`` up to it change only documents, the run table, the run
records, their pictures and the open items.

.. list-table::
   :header-rows: 1

   * - Level and revision
     - Run
     - Verdict (release)
     - Setup slack
     - Hold slack
     - Static drop
     - DRC / LVS
   * - ``nmt_bank``
     - r81
     - SIGNOFF PASS
     - +22.5
     - +9.1
     - 0.34%
     - pass / pass
   * - ``nmt_msg_engine`` rev A
     - r82
     - SIGNOFF PASS
     - +40.0
     - +8.9
     - 0.40%
     - pass / pass
   * - ``nmt_msg_engine`` rev B
     - r83
     - SIGNOFF PASS
     - +37.4
     - +6.9
     - 0.53%
     - pass / pass
   * - ``gunwale_nmt`` rev A
     - r84
     - SIGNOFF PASS
     - +51.0
     - +9.5
     - 1.13%
     - pass / pass
   * - ``gunwale_nmt`` rev B
     - r85
     - SIGNOFF PASS
     - +49.2
     - +9.9
     - 1.39%
     - pass / pass

Slack is in ps. Setup is at SS in functional mode, and hold is the worst of SS,
TT and FF in both modes. Static drop is the worse of VDD and VSS, as a share of
0.7 V. Slack and drop are estimates, since they rest on the register files'
typical-only views.

Known limits at 1.1
~~~~~~~~~~~~~~~~~~~

The register files have typical-only views, so every slack through an SRAM,
the partitions' and the top's SS and FF Liberty views, power, idle power and
the static drop are estimates, and their GDS cells are empty.

The project's flat timing across the hierarchy gave setup at SS +47.0 ps
(rev A) and +54.6 ps (rev B) and hold at FF +10.5 ps and +14.2 ps; idle power
is 8.0% and 7.7% of the workload's (estimate).

The thinnest margins are hold, 6.9 to 9.9 ps at every level, each on a scan
hop between registers on different gated branches. The rev B engine's global
route ends with 2,115 tracks of overflow against 962 in rev A, which the
detailed route clears; what is left lies over the two western SRAM pairs.

The rev B engine's SRAMs end 0.028 um above the core's top row, inside the
0.54 um margin, because place_macro moved them up to the 0.048 um grid from
the plan's 8.172 um. Sign-off's placement, macro, DRC and LVS checks pass, but
the project's stage report (``flow/report_stage.tcl``) fails the routed stage
on it, and the item stands in ``signoff/pending``. Placing the pairs at
8.160 um mends it and needs new whole runs.

The mutants that survive change no port in functional mode. Those on clock
gates' test pins need a scan capture test and those on power-saving enables an
SRAM power test, neither of which the project has.

The static drop was analysed with every M9 strap held at the supply. The
chip's bump map has not been analysed.

Release 1.0
-----------

Release 1.0 was the first release of both revisions.

Status at 1.0
~~~~~~~~~~~~~

Release 1.0 is **signed off**. One ``make signoff`` from a clean checkout of
commit ``e592e67``, with every whole run made as a release
(``SIGNOFF_FLAGS=--release``, nothing open), gave SIGNOFF PASS at every level
and revision, and every one of the project's own checks passed on the routed
layouts of both revisions (runs r71 to r75, run record "outlines at their
utilization, budgets from the routed top, both revisions signed off"). The
target itself ended with status 1, because its last test matched only a
verdict line of the bare words SIGNOFF PASS; the fixed test, ``make
signoff-verdict``, reports the pass on that run's outputs. ``make handoff`` built
every view of the five layouts in the same clone, and each set passed its
check.

Known limits at 1.0
~~~~~~~~~~~~~~~~~~~

The register files (``fakeregfile_128x64`` and ``fakeregfile_64x64``) have one
typical Liberty view, an abstract and no layout in the PDK. Their timing at SS
and FF is the typical view derated by 10% each way, so every slack through an
SRAM, the partitions' and the top's SS and FF Liberty views, power, idle power
and static IR drop are estimates. The merged GDS holds each register file as an
empty cell, and DRC and LVS ran without its layout. The integration notes,
Estimates, list what rests on these views.

``signoff/pending`` holds no open item at the release. The project's own
checks of the targets that sign-off does not measure passed in the release run:
flat timing across the hierarchy (setup at SS +47.0 ps in rev A and +41.6 ps in
rev B, hold at FF +10.5 ps and +14.9 ps), idle power, the IR share between the
levels, channels, utilization, Vt mix, scan flush, the four-state reset and the
rev B pin comparison.

The thinnest margins are the rev B engine's setup slack of +9.2 ps and the
hold slacks of 7.9 to 9.5 ps at every level. The engine's global route in rev B
ends with 4,517 tracks of overflow and the top's with 276 (rev A) and 324
(rev B) in the spine; the detailed route clears them with no marker.

The Murphi models of the message protocol and the bank pipeline were written
after the RTL had been frozen. They check the design as built, passed it, and
changed none of it. Both were cut down to run within five minutes, and what
they leave out is checked only by the benches (Top-level verification, Model
checking).

The static drop of the top was analysed with every M9 strap held at the supply
along its whole length. The chip's bump map has not been analysed
(Integration notes, Power).

Commit and figures of 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 is commit ``493321a``. Its layouts and sign-off runs were made from
commit ``e592e67``, and the commits after it up to ``493321a`` change only
documents, the run table and the run record. Slack is in ps. Setup is at SS in
functional mode, and hold is the worst of SS, TT and FF in both modes. Static
drop is the worse of VDD and VSS, as a share of 0.7 V. Slack and drop are
estimates, as above.

.. list-table::
   :header-rows: 1

   * - Level and revision
     - Run
     - Verdict (release)
     - Setup slack
     - Hold slack
     - Static drop
     - DRC / LVS
   * - ``nmt_bank``
     - r71
     - SIGNOFF PASS
     - +22.5
     - +9.1
     - 0.34%
     - pass / pass
   * - ``nmt_msg_engine`` rev A
     - r72
     - SIGNOFF PASS
     - +40.0
     - +8.9
     - 0.40%
     - pass / pass
   * - ``nmt_msg_engine`` rev B
     - r73
     - SIGNOFF PASS
     - +9.2
     - +7.9
     - 0.65%
     - pass / pass
   * - ``gunwale_nmt`` rev A
     - r74
     - SIGNOFF PASS
     - +51.0
     - +9.5
     - 1.13%
     - pass / pass
   * - ``gunwale_nmt`` rev B
     - r75
     - SIGNOFF PASS
     - +24.1
     - +8.8
     - 1.13%
     - pass / pass
