Gunwale-NMT
===========

Gunwale-NMT is the near-memory scratchpad and message block of one processor
tile of a graph-analytics processor. It serves loads, stores, line reads,
atomics and fences from two core ports and from the mesh, holds 16 KB of
scratchpad in four banks, and exchanges packets with the tile's router on a
request network and a response network. It is built in ASAP7 for 1.1 GHz at
the slow corner, in two revisions that differ only in the height of the
message engine.

.. toctree::
   :maxdepth: 2

   plan
   interface
   partitions
   floorplan
   constraints
   verification_bank
   verification
   design_review
   integration
   release
