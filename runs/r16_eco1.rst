r98 to r100: ECO 1 on the routed layouts of release 1.2
======================================================

ECO 1 adds fetch-and-OR and fetch-and-AND (Specification, ECO 1). The patch
(``eco/eco1.patch``) changes the RTL, the reference model and both benches in
the copy under ``build/eco1/src``, and the copy's synthesis is the reference
for equivalence. The routed layouts of release 1.2 (the bank, and the top in
rev A and rev B) were edited at the changed gates by ``make eco1``, which starts
each level from a fresh copy of its start database, so a second run gave the
same DEF byte for byte. Each ECO netlist was proved equal to the patched
synthesis (``Verdict: EQUIVALENT (exit 0)`` at all three levels), and the
release 1.2 start netlists of the bank and of the rev A top fail the same proof
with exit 1.

The edit
--------

In the bank every edit sits on the D pin of a register whose name survives in
the routed netlist, and each D net is exactly the RTL expression there. The
issue stage's ``read_max``, ``read_signed``, ``read_error``, ``read_zero_data``
and ``read_write_word`` get the two ops decoded from the D nets of ``read_op``,
the request queue's reads bit gets them from the D nets of the input entry's op
bits, and each ``result_data`` bit gets one AO21 (``(keep & D) | set``), whose
``set`` (OR, operand bit one) and ``keep`` (not AND with operand bit zero) terms
come from the operand and control registers' outputs.

.. list-table::
   :header-rows: 1

   * - Cells added to the bank
     - Count
   * - AO21x1 (SLVT), one per result bit, on the loop
     - 64
   * - NOR2x1 and NAND2x1, the per-bit set and keep terms
     - 129
   * - Decodes, classes and buffers (AND4, OR2, AND2, AO31, INV, BUF)
     - 30
   * - Total (limit 1,000)
     - 223

The top's two terms have no register of their own in front of them, so
``flow/eco1_points.py`` finds them by their function in the routed netlist:
each port stage's reserved-range decode and each bank's atomic term, by random
evaluation of the candidate nets against the registers around them. The new
terms are ORed in there: 39 cells in rev A and 42 in rev B (AND2, OR2, NOR2,
NOR3, AND3, NAND2 and one AO21), against a limit of 200.

Every start cell kept its place and size: the edit locks them around
``detailed_placement`` and the repairs, so only new cells move. No cell was
removed, resized or moved at any level, so the ``[frozen]`` tables list no
exception. 440, 76 and 93 fill and decap cells around the new cells were
placed again, which ``[frozen]`` placement does not count as start cells.

The forwarding loop
-------------------

The bank's result register closes the one-cycle loop through the bypass
muxes, the adder and comparators and the select. The first placement put each
AO21 at the centre of its pins, away from its register, and read
``ECO 1 edited: loop_ps -38.4``, with 4.4 fF left on the old D net. Each D-side
cell now stands at its register and takes the late input on pin A2, and later
attempts at -1.2 and -0.7 ps were mended that way. The worst path runs from
``execute_bypass[0]`` through an AO221 to the new AO21 and into
``result_data[46]/D``, and the AO21 costs about 21 ps.

.. list-table::
   :header-rows: 1

   * - Bank, SS setup (ps)
     - Start
     - Placed
     - Routed
     - Sign-off (r98)
   * - Forwarding loop
     - +24.4
     - +2.4
     - +0.5
     - +6.3
   * - Whole level
     - +20.7
     - +2.4
     - +0.5
     - +6.3

The flow's figures time the kept nets with the start's extracted parasitics and
the new ones estimated. Any further delay on the loop's D input fails it. The
next remedy would be Vt swaps of start cells on the path, which the ``[frozen]``
table forbids, so none was made.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Bank
     - Top rev A
     - Top rev B
   * - Cells added / removed / resized / moved
     - 223 / 0 / 0 / 0
     - 39 / 0 / 0 / 0
     - 42 / 0 / 0 / 0
   * - Nets routed again (sign-off's ``[frozen]`` figure)
     - 392
     - 114
     - 79
   * - Setup at SS, start to ECO (ps)
     - +22.5 to +6.3
     - +51.0 to +51.1
     - +67.0 to +66.9
   * - Hold (ps)
     - +9.1 to +9.1
     - +9.5 to +9.6
     - +9.6 to +9.6
   * - Router markers, antennas
     - 0, 0
     - 0, 0
     - 0, 0
   * - Power (mW, workload, estimate)
     - 18.05 to 18.21
     - not yet judged
     - not yet judged
   * - Static drop
     - 0.34% to 0.34%
     - not yet judged
     - not yet judged

The start figures are the whole runs of the release layouts (r88 for the bank,
and the ``slack`` checks of r91 and r92 for the tops, which were stopped in
their DRC); the ECO figures are r98 for the bank and the ``slack`` checks of
narrow runs on the ECO tops.

Sign-off runs
-------------

r98, the whole run of ``signoff/eco1_nmt_bank.toml`` with ``--record``::

    PASS  frozen       6 of 6 items passed, 149 s
    PASS  equiv        6 of 6 items passed, 249 s
    PASS  mutants      2 of 2 items passed, 1890 s
    PASS  goals        4 of 4 items passed, 0 s
            note: nets_rerouted = 392, with no bound
    figures: bench_bank_rate_pct=100 bench_bank_latency_cycles=3 synth_cells=17438 ... power_mw=18.209
             setup_slack_ns=0.006305 hold_slack_ns=0.009115
    SIGNOFF PASS nmt_bank-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Coverage is 100% of lines and branches on the patched RTL, and the mutants
caught are 27 of 30 and 19 of 20, the survivors being the SRAM read gates'
enables and the scan enable of the SRAMs' test pin, as in the release
(Top-level verification, Mutants that no port shows).

r99 and r100, the whole runs of ``signoff/eco1_gunwale_nmt.toml`` for rev A
and rev B, were stopped after 13 and 9 of their 30 checks, to give the machine
to the release 1.2 run (a second start of both was stopped after ten minutes
for the same reason). Every check that had ended passed, among them
``frozen`` (6 of 6), ``equiv``, ``structure``, ``placement``, ``grid`` and
``crossings`` at both, and ``slack`` (39 of 39), ``electrical`` and
``corners`` at rev A. The ``slack`` and ``electrical`` checks of both tops
also passed in narrow runs, with the setup and hold above. Their bench runs
passed in a narrow ``bench`` run, with ``FIGURE hot_atomics_rate_pct 100``.

The project's checks on the ECO layouts (``make checks``, items ``-eco1``) gave:
every scan chain flushed (16 in the bank, 90 in each top), no control output
unknown after reset on the patched RTL, its synthesis and both layouts, and the
patched bench's four-state runs passed; SLVT 0.5% (bank), 2.0% and 1.0%
(tops); bank utilization 53.33%; plain channels 4.32 um; the rev B pins in
place; the stage report passing on all three layouts; idle power 8.5% (rev A)
and 8.2% (rev B) of the patched workload's, an estimate, whose workload adds
the hot atomics and so differs from the release's. IR share and flat timing need
the tops' whole runs and were not judged; on narrow runs flat timing gave setup
+47.1 ps (rev A) and +72.3 ps (rev B) and hold +10.5 and +15.8 ps.
``make handoff`` built and checked the ECO views of the bank and both tops and
the release views of the engine (``HANDOFF VIEWS PASS`` on all five sets).

Left open here: the tops' whole runs, and the clean ``make signoff
SIGNOFF_FLAGS=--release`` that would make this release 1.3. Both were made
later and passed (r110 and r111 in the run record of release 1.3, with the
tops' power and drop that this table leaves out).
