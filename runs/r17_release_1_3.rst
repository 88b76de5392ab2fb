r102 to r103: release 1.3, ECO 1 signed off
=============================================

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
