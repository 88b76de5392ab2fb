r102 to r111: release 1.3, ECO 1 signed off
=============================================

Release 1.3 is release 1.2 with ECO 1 (fetch-and-OR and fetch-and-AND) edited
into the routed bank and both tops (run record "ECO 1"). Its clean run is
``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=4`` on a fresh clone of
``f9c8002`` with no ``build/``: the frozen levels first, then the ECO's layouts,
then eight whole runs and the project's checks on both sets of layouts.

Record of the ECO tops
----------------------

The whole runs of the ECO tops judge their figures against
``runs/signoff.csv``, which had no row for ``gunwale_nmt-eco1-base`` or
``gunwale_nmt-eco1-revb``, so the release run would have failed ``record``
there. Each top's rows were written by narrow runs with ``--record`` on a clone
of ``986a131`` whose routed DEFs equal, byte for byte, those of the release 1.2
run and of the ECO's earlier runs:

- r102 (rev A) and r103 (rev B): ``--only
  bench,size,placement,routing,power,slack,sdc,exceptions,constrained``. Every
  check passed but ``power``, which takes each partition's power from its own
  whole run in the same build, and those runs had not been made there
  (``macro.report: there is no file build/signoff-runs/layout-nmt_bank-eco1/report.json``).
  23 figures each were written.
- Whole runs of ``nmt_bank-eco1`` (SIGNOFF PASS, 30 passed with ``record``
  judged against r98's rows), ``nmt_msg_engine-base`` and
  ``nmt_msg_engine-revb`` (SIGNOFF PASS, 29 passed) in the same build, then
  ``--only power --record`` at both tops::

      note: each nmt_bank counts with the 18.21 mW of its own run
      note: each nmt_msg_engine counts with the 6.034 mW of its own run
      figures: power_mw=87.692

  and 87.405 mW in rev B.

A first ``--only power`` run, given copies of the partitions' reports from the
builds of r94, r95 and r98, counted the partitions with their Liberty power
alone (8.82 mW), since a report counts only on its own GDS; its figure was
discarded.

The release run
---------------

``make signoff`` now runs up to six layouts and sign-off runs at once, and the
four top runs side by side once the partitions' runs are done; before, the
ECO's rev B run waited for the release's rev B run, about two hours. The
layouts took 16.5 minutes, the partitions' runs 27 to 43 minutes, and the four
top runs about two hours and seven minutes each, most of it in DRC
(``drc 3 of 3 items passed, 7585 s`` at the rev A ECO top) and mutants. Peak
memory was about 25 GB. Every routed DEF of the run equals, byte for byte,
those of the clone that gave the ECO tops' record rows.

.. list-table::
   :header-rows: 1

   * - Run
     - Configuration
     - Verdict (release)
     - Setup (ps)
     - Hold (ps)
     - Power (mW)
     - Static drop
   * - r104
     - ``nmt_bank``
     - SIGNOFF PASS, 29 passed
     - +22.5
     - +9.1
     - 18.05
     - 0.34%
   * - r105
     - ``nmt_msg_engine`` rev A
     - SIGNOFF PASS, 29 passed
     - +40.0
     - +8.9
     - 6.03
     - 0.40%
   * - r106
     - ``nmt_msg_engine`` rev B
     - SIGNOFF PASS, 29 passed
     - +25.2
     - +7.8
     - 6.22
     - 0.60%
   * - r107
     - ``gunwale_nmt`` rev A
     - SIGNOFF PASS, 30 passed
     - +51.0
     - +9.5
     - 87.27
     - 1.13%
   * - r108
     - ``gunwale_nmt`` rev B
     - SIGNOFF PASS, 30 passed
     - +67.0
     - +9.6
     - 86.98
     - 1.42%
   * - r109
     - ``nmt_bank-eco1``
     - SIGNOFF PASS, 30 passed
     - +6.3
     - +9.1
     - 18.21
     - 0.34%
   * - r110
     - ``gunwale_nmt-eco1-base``
     - SIGNOFF PASS, 31 passed
     - +51.1
     - +9.6
     - 87.69
     - 1.13%
   * - r111
     - ``gunwale_nmt-eco1-revb``
     - SIGNOFF PASS, 31 passed
     - +66.9
     - +9.6
     - 87.40
     - 1.41%

Setup is at SS in functional mode and hold the worst of SS, TT and FF in both
modes. Power is the sign-off workload's at SS, with each partition's from its
own run, and the drop the worse of VDD and VSS. Both rest on the register
files' typical-only views and are estimates. The ECO runs judged ``frozen``
(6 of 6 items at each level), ``goals`` and ``record`` as well, and the tops
``levels``, against the bank's ECO run and the engine's release runs::

    PASS  frozen       6 of 6 items passed, 213 s
    PASS  drc          3 of 3 items passed, 7585 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
            note: nets_rerouted = 114, with no bound
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS gunwale_nmt-eco1-base: 31 passed; not applicable: antenna, rebuilt, faults

The mutants caught at the ECO tops are 26 of 30 and 18 of 20 (26 of 30 and 18
of 20 at release 1.2's tops too), and at the ECO bank 27 of 30 and 19 of 20.
Coverage is 100% of lines and branches at every ECO level.

ECO 1, before and after
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Bank (r104 to r109)
     - Top rev A (r107 to r110)
     - Top rev B (r108 to r111)
   * - Cells added / removed / resized / moved
     - 223 / 0 / 0 / 0
     - 39 / 0 / 0 / 0
     - 42 / 0 / 0 / 0
   * - Nets routed again
     - 392
     - 114
     - 79
   * - Setup at SS (ps)
     - +22.5 to +6.3
     - +51.0 to +51.1
     - +67.0 to +66.9
   * - Forwarding loop at SS (ps)
     - +29.7 to +6.3
     - 
     - 
   * - Hold (ps)
     - +9.1 to +9.1
     - +9.5 to +9.6
     - +9.6 to +9.6
   * - Power, workload (mW, estimate)
     - 18.05 to 18.21
     - 87.27 to 87.69
     - 86.98 to 87.40
   * - Static drop (estimate)
     - 0.336% to 0.337%
     - 1.125% to 1.135%
     - 1.415% to 1.415%
   * - Wire length (um)
     - 151,201 to 156,376
     - 363,675 to 363,913
     - 355,207 to 355,682

The workloads differ: the ECO's bench adds the hot word of mixed atomics
(``bench_hot_atomics_rate_pct`` 100, a goal of the ECO), so its power counts
6,286 cycles of activity against 5,180. The tops' power includes each
partition's own figure (18.21 mW for each ECO bank, 6.03 mW for the engine).

Worst paths after the ECO, from the runs' SS setup and FF hold reports:

- Bank: ``u_execute.execute_bypass[0]`` to ``u_execute.result_data[46]``, the
  forwarding loop through the new AO21, +6.3 ps; before the ECO the worst was
  ``rsp_ready`` to ``u_response.count[2]`` (+22.5 ps) and the loop +29.7 ps.
  Hold: ``u_execute.execute_slot[86]`` to ``execute_slot[69]`` in shift, +9.1 ps.
- Top rev A: ``scan_in[75]`` into the engine (+51.1 ps), then the engine to
  bank 3 (+51.2 ps), as before. Hold: ``core1_req_data[55]`` to
  ``u_port1.in_data_low[55]`` in shift at FF, +9.6 ps.
- Top rev B: bank 1 to the engine (+66.9 ps), as before. Hold:
  ``core0_req_data[28]`` to ``u_port0.in_data_low[28]`` at FF, +9.6 ps.

No ECO cell is on a top's worst path. The layout pictures mark the added cells:
in the bank they sit among the execute stage's cells, in the tops in the spine
between the engine and the banks.

.. image:: pictures/nmt_bank_base_eco1_gds.png

.. image:: pictures/gunwale_nmt_base_eco1_gds.png

.. image:: pictures/gunwale_nmt_revb_eco1_gds.png

Project checks and hand-off
---------------------------

The target's own checks ran after the eight runs, on the release's five
layouts and then on the ECO's three (items ``-eco1``), and every one passed.
On the ECO layouts::

    SCAN FLUSH PASS: nmt_bank-eco1, 16 chains of at most 351 flops
    SCAN FLUSH PASS: gunwale_nmt-eco1-base, 90 chains of at most 404 flops
    VT MIX PASS: SLVT is 0.5% of nmt_bank's cells, at most 25% allowed
    UTILIZATION PASS: nmt_bank-eco1 is at 53.33%, within 52.5% to 53.5%
    CHANNELS PASS: gunwale_nmt-eco1-base, the widest plain channel is 4.32 um, at most 12 um
    FIGURE ir_path_nmt_bank-eco1_pct 1.75
    FIGURE ir_path_nmt_msg_engine-revb_pct 2.02
    FLAT TIMING PASS at slow, eco1-revb
    FIGURE flat_fast_crossing_whs_ps 10.5
    REV B PINS PASS

Flat timing across the hierarchy gave setup +47.1 ps and hold +10.5 ps in rev
A and +72.3 and +15.8 ps in rev B (release 1.2: +47.0, +10.5, +72.5, +15.9).
The drop of the worst path through the top into a partition is 1.54% with the
engine and 1.47% with a bank in rev A, 2.02% and 1.75% in rev B, within the
3% of each rail. The four-state runs of the patched RTL, its synthesis and
both ECO layouts left no control output unknown after reset.

Idle power, an estimate, is 8.5% (rev A) and 8.2% (rev B) of the ECO
workload's standard-cell power, whose workload adds the hot atomics; the
release layouts gave 8.0% and 7.7% in the same run. The run ended::

    checks: status 0
    make signoff: SIGNOFF PASS at every level and revision and on every ECO layout, and every check passed

``make handoff`` ran in the same clone while the tops' runs went on and built
the tapeout set, ECO 1's bank and tops and release 1.2's engine::

    HANDOFF VIEWS PASS nmt_bank-eco1: 39 passed, 0 failed
    HANDOFF VIEWS PASS nmt_msg_engine-base: 39 passed, 0 failed
    HANDOFF VIEWS PASS nmt_msg_engine-revb: 39 passed, 0 failed
    HANDOFF VIEWS PASS gunwale_nmt-eco1-base: 43 passed, 0 failed
    HANDOFF VIEWS PASS gunwale_nmt-eco1-revb: 43 passed, 0 failed

Release 1.3 is therefore signed off, and ``signoff/pending`` is empty. Not
done in this run: ``make handoff HANDOFF_ECO=`` (release 1.2's views, made in
release 1.2's own run), and no layout picture of the frozen levels was drawn
again, since their DEFs equal release 1.2's.
