==============================================================
top-route-8: scan grouped by clock, the tree's floor lifted
==============================================================

1. Run
======

This run tries the top's flow changes that ``top-route-7``'s analysis
called for, up to global route, where they are judged. It ran in a build
folder of its own (``TOP_WORK`` pointed at a separate folder) beside
``top-route-7``'s sign-off run, at three and then four threads, from the
synthesized netlist and the tile's hand-off views of ``top-route-7``.
The flow's common stitch script changed in this run, which makes ``make``
redo the tile from its scan stitch; the tile calls it without grouping,
so its chains do not change, and this run told ``make`` to take the
tile's views as they were (``-o``). The tile's rerun from a clean build is
still to come.

Changes, commit ``7f2e282``:

* Scan chains grouped by clock driver (``-group_by_clock`` of the common
  stitch script): the flops that share a clock gate, or the clock port,
  follow each other in a chain, the groups in the serpentine order of
  their centres.
* The tree's leaf clusters at most 20 sinks within 30 um (the builder's
  own choice was 30 sinks within 50 um).
* The skew trim's target at the registers' mean plus 45 ps (was 25), so
  that every leaf group is lifted to the mean plus 20 ps at least; the
  banks' chains aim 30 ps under that floor.
* Global placement at a density of 0.45 (was 0.55), taken back in the
  second try (commit ``62caf19``, section 3).

2. Trials before the run
========================

Each change was first tried on ``top-route-7``'s own databases in a
scratch folder, one stage at a time:

.. table:: Stage trials on top-route-7's databases

   ============================== ============================== ===============================
   Trial                          Before                         After
   ============================== ============================== ===============================
   Scan stitch, links between     10,167 of 14,517               91 of 14,517
   clock drivers
   Scan shift of the trial's      --                             40 of 40 chains pass
   stitched top (``scan-top``)
   Tree and trim, registers at    383 to 463 ps                  401 to 449 ps (clusters and
   SS on placement's wires                                       floor); 402 to 463 ps (floor
                                                                 alone)
   Global placement, densest      52% of cells, HPWL 683,590 um  44% of cells, HPWL 695,196 um
   20 um square
   ============================== ============================== ===============================

A first trial of the tree that moved each late clock gate up the tree
(to the input of the buffer that drove it) made the latest group later,
462 to 492 ps, since the upstream nets took the load; it was dropped and
not committed. Clock-pin slew did not change with the smaller clusters
(91 pins over 75 ps at SS on placement's wires either way); the pins over
60 ps at TT on ``top-route-7``'s extracted top (177) are all on the slice
queues' gated leaves of tiles 5, 1 and 6, each leaf with 7 to 14 sinks.

3. First try: density 0.45
==========================

.. code-block:: text

   stage 5_global_place took 962 s      (three threads)
   stage 8_cts took 1409 s              (three threads; tree 690 s)
   [INFO RSZ-0046] Found 4098 endpoints with hold violations.
       final |       0 |    5009 |            0 |    +0.5% |  15.003 |   0.000 | u_drain.rec_data[259]$_SDFF_PN0_/SI
   After the tree and repair
   slow  setup WNS   -68.6 ps  TNS     -456.0 ps  hold WNS    30.5 ps  TNS        0.0 ps
   fast  setup WNS   109.0 ps  TNS        0.0 ps  hold WNS    10.5 ps  TNS        0.0 ps
   slow banks                 16 sinks  min   357.1  mean   393.1  max   425.1 ps
   slow registers          14446 sinks  min   412.8  mean   433.7  max   496.5 ps

The tree stage's hold repair ended within its margin with 5,009 buffers
(``top-route-7``: 11,771 buffers, stopped at -49.5 ps, ``RSZ-0064``). At
the first global route (no overflow after its extra iterations, 18.01%
of the resources used against 17.59%), before repair:

.. code-block:: text

   slow  setup WNS  -133.8 ps  TNS    -4075.6 ps  hold WNS    10.6 ps  TNS        0.0 ps
   fast  setup WNS    47.1 ps  TNS        0.0 ps  hold WNS   -17.8 ps  TNS     -112.1 ps
   slow banks                 16 sinks  min   359.4  mean   405.6  max   458.9 ps
   slow registers          14446 sinks  min   432.3  mean   460.5  max   519.3 ps

against ``top-route-7``'s -108.3 ps setup, -47.5 ps hold at FF and
registers from 400.4 to 484.3 ps. Hold improved, but the spread of the
registers did not shrink (87 ps against 84 ps): at the lower density the
slices spread, and their gated leaves came later. The route was stopped
before its repair, and the density went back to 0.55.

4. Second try: density 0.55
===========================

The second try (commit ``62caf19``) started from ``top-route-7``'s
global placement, since the density was back at that run's 0.55, with
the new stitch, tree and trim, at four threads. After the tree, on
placement's wires at SS:

.. code-block:: text

   slow banks                 16 sinks  min   348     max   404   ps
   slow registers          14446 sinks  min   395.5   max   440.9 ps
   tile clock pins             8 pins   min   221     max   236   ps (the tiles' own 199.5 ps after them)

With the tiles' registers about 199.5 ps behind their clock pins, every
register of both levels lies within about 93 ps at SS, against about
128 ps in ``top-route-7``. The tree stage's hold repair placed 6,359
buffers and ended within its margin (``top-route-7``: 11,771 buffers and
a stop at -49.5 ps), which leaves, after repair:

.. code-block:: text

   slow  setup WNS  -104.5 ps   hold WNS  +21.9 ps
   fast                         hold WNS   +8.8 ps

The global route then started; its figures were not read before the
session ended, and its log and database went with the machine, which was
replaced before the next session. The figures above are those copied
into this record while the run went on.

5. Not run
==========

* The second try's global route figures, detailed route, ECO and sign-off.
* A tile rerun: this run used ``top-route-7``'s tile views (section 1).

The next run (``top-route-9``) rebuilds both levels from an empty build
folder with this flow.
