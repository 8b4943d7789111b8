==========================================
bench-1: first bench run on the whole unit
==========================================

1. Run
======

The project's bench ran on the first complete RTL, with eight tags in
flight and the grant computed in the clock after a step enters its slice.
Nine of eleven runs passed. The two performance runs failed.

.. code-block:: text

   fail run/test=quad4_stream: BENCH FAIL ... throughput: 9.25 cycles a patch, above 9.0
   fail run/test=power_virus: BENCH FAIL ... lane grant: 81.77% of lane cycles granted, below 95

2. Cause
========

With eight tags, at most eight patches are in flight. A factor-4 quad takes
about 75 clocks from the patch port to its last beat, 33 of them in the
tile before its first step, so eight tags allow one patch every 9.4 clocks
at best. A stand-in tile that replayed the model's steps with a short
latency gave 8.00 cycles a patch on the same top RTL, which located the
limit in the tags rather than in the lanes or the drain.

3. Fix and result
=================

Sixteen tags are allowed in flight, with patches ``t`` and ``t + 8``
sharing a slot (specification, sections 4.3 and 5). The change was reviewed
(findings C1 to C8).

.. table:: Before and after

   ======================== ============ ============
   Figure                   Eight tags   Sixteen tags
   ======================== ============ ============
   ``cycles_per_patch``     9.25         8.00
   ``lane_grant_pct``       82.2         91.7
   ======================== ============ ============

The lane grant is still below 95%, which stays open.
