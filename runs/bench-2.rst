============================================
bench-2: sixteen tags and a registered grant
============================================

1. Run
======

``signoff run signoff/tess.toml --only design,bench`` on commit
``ecf7be1``, after the top was reworked for sixteen tags in flight and the
registered grant. Design passed 14 of 14 items and the bench 14 of 15.

.. code-block:: text

   fail run/test=power_virus: BENCH FAIL at 12311.950 ns: lane grant: 90.37% of lane cycles granted, below 95
   figures: bench_cycles_per_patch=8

2. Diagnosis
============

A probe of the drain over the 6,072 cycles of the power-virus window
counted where the cycles went.

.. table:: Drain cycles in the power-virus window

   ================================================ ========
   Cycles                                           Count
   ================================================ ========
   Full row sent                                    5,268
   Partial last row of a patch                      365
   Partial row of a head still being generated      119
   Head live, nothing written to read               320
   Lost to drain room or culled releases            0
   ================================================ ========

The partial last rows cap the figure at about 96.9% for these vectors. The
patch port waited 5,561 cycles for a free tag, so the unit is tag-bound
under this load. Of 512 head changes, 36 found the next head still being
generated, and the rest of such a patch drains at tile rate. Round robin
gives patches ``t`` and ``t + 8``, which share a slot, to one tile, so
``t + 8`` waits there for its slot and ``t + 16`` starts late behind it.
Measured from patch 16 on, the figure is 91.02%, so the first patches'
ramp is not the cause. Preferring idle tiles in the distributor left the
figure at 90.37%, because with sixteen tags in use no tile is idle when a
patch arrives, and that change was not kept.

3. Outcome
==========

``cycles_per_patch`` meets its target at 8.00. The lane grant stays open
in ``signoff/pending``. The candidate fixes change the architecture and go
through review first: reusing a slot's rows as soon as each is read rather
than after the whole patch, or letting a tile set up and walk its next
patch while one waits for its slot.
