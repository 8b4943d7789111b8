=============================
bench-3: queue slots as rings
=============================

1. Run
======

``signoff run signoff/tess.toml --only design,bench`` on commit
``a6382ec``, after each queue slot's 16 rows became one ring shared by the
slot's patches in tag order (specification, section 4.3). Every one of the
eleven bench runs passed, with ``cycles_per_patch`` at 8.00 and
``lane_grant_pct`` at 95.01.

2. Diagnosis and result
=======================

In ``bench-2`` patch ``t + 8`` could not write until the last row of patch
``t`` had been read, so it sat in its tile and blocked the patch behind it.
With the ring it writes as soon as patch ``t`` has written its last step and
its ring row is free. The same drain probe as in ``bench-2`` counted the
power-virus window.

.. table:: Drain cycles in the power-virus window, before and after

   ================================================ =========== ===========
   Cycles                                           ``bench-2`` ``bench-3``
   ================================================ =========== ===========
   Window                                           6,071       5,774
   Full row sent                                    5,265       5,290
   Partial last row of a patch                      365         356
   Partial row of a head still being generated      121         58
   Head live, nothing written                       320         70
   Heads that were still being generated            36          8
   ================================================ =========== ===========

The partial last rows cap the figure at about 97.2% for these vectors. The
remaining 128 lost cycles are spread over hold, the slice FIFO and the
pipeline, and the unit is still tag-bound. Variants of the change that let
the slices see the ring state a clock later measured between 94.18% and
94.96%, so the margin of 0.01 points is thin and any later change to the
queue or the slices must be measured against it.

3. Review
=========

The change was reviewed before its RTL was written (findings D1 and D2).
The RTL keeps the write counts per tag, takes the drain's read row from the
slot's count of rows read, and asserts that a lane never writes a ring row
that the drain has not read (``a_write_row_free``).

4. Mutants
==========

Sign-off's mutation check on the same RTL caught 24 of 30 mutants of the
general draw, two short of the bar. The bench then gained the
``deep_rings`` run, in which every tile walks rings 8 and above and the unit
idles on a reused culled tag, and a check that ``apb_ready`` stays low
through the APB domain's internal reset. The check then caught 26 of 30 and
18 of 20 control mutants (commit ``16b818f``). Two survivors change only
timing that the ports do not fix (the round-robin tie-break and a pacing
count), and three were judged unobservable from the specification.
