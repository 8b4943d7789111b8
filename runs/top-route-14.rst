==============================================================
top-route-14: both levels again, with the ECO's scan-in margin
==============================================================

1. Run
======

This run builds both levels on a new machine with an empty build folder,
from the RTL of commit ``96fe805`` (``rtl-repair-1``) and the flow of
commit ``fa25336``, whose only change from ``top-route-13``'s is the
ECO's hold margin on scan-in pins (section 3). The tile ran at four
threads and the top at eight for global placement and twelve from then
on, as in ``top-route-13``, side by side:

.. code-block:: text

   make tile-views THREADS=4
   make top-global-place THREADS=8 TOP_TILE_VIEWS=<copy of views/tess_tile>
   make top-detail-route THREADS=12 TOP_TILE_VIEWS=<copy of views/tess_tile>
   make top-views THREADS=12 TOP_TILE_VIEWS=<copy of views/tess_tile>

2. Tile
=======

The tile took 67 minutes from RTL to its views. Its abstract, Liberty
views and SDC came out byte for byte equal to the committed ones. Its
sign-off (``signoff run signoff/tess_tile.toml -j 3 --record``, 21
minutes) gave ``SIGNOFF PASS tess_tile: 28 passed``, with the figures of
``runs/signoff.csv`` unchanged: setup +25.6 ps at SS, hold +9.2 ps at FF,
11.2 mW. The four-state simulations of the RTL and of the top's
synthesized netlist, the tile's floorplan check and its scan check
(``make scan-tile`` on ``13_eco.odb``) passed.

3. Change to the flow
=====================

In ``top-route-13`` the ECO had repaired hold to +6 ps on its own
estimate, and after its route, which takes up every wire and routes each
net from its guide, sign-off read -4.6 ps at FF on four scan hops (a
register's QN straight into the next one's SI across two clock leaves).
The ECO's round of delay cells with ``scan_en`` free now holds scan-in
pins to 14 ps (``TOP_ECO_SCAN_HOLD_MARGIN``); other pins stay at 6 ps.
Scan-in paths have nanoseconds of setup slack in shift mode and their
whole period in functional mode, so the margin costs no setup.

4. Placement, tree and global route
===================================

Every figure up to the detailed route equals ``top-route-13``'s, as the
flow is the same there: the global route read -75.4 ps of setup at SS
before repair and -4.8 ps after it, and -14.4 ps of hold at FF, and the
detailed route's first pass left 29,097 markers.

5. ECO
======

Up to its hold repair the ECO found and did what ``top-route-13``'s did
(setup +9.7 ps and hold -18.1 ps on the final stage's extraction, 125
slew and capacitance misses, 27 clock nets over the TT bar, of which the
ten register leaves were split, and 69 clock drivers on poorly fed rails,
all moved). Hold repair left no endpoint under 6 ps in functional mode.
With ``scan_en`` free, the delay cells then held scan-in pins to 14 ps:

.. code-block:: text

   hold delay cells, round 1: 854 added
   hold delay cells, round 2: 753 added
   hold delay cells, round 3: 669 added
   hold delay cells, round 4: 311 added
   hold delay cells, round 5: 0 added
   ECO: 2587 hold delay cells with scan_en free, scan-in pins to 14.0 ps

Each round lists at most 1,000 endpoints, so rounds 1 to 3 were capped
by the listing, not by the cells. Legalisation moved 3,514 cells by
1,888.9 um in all and 44.3 um at most, and left one clock driver, the
FIFO row clock buffer of tile 4's slice that ``top-route-13`` also left,
3.76 um from a well-fed rail. The incremental global route of 7,432 nets
ended with 30 overflow (M4 22, M6 4, M2 3, M7 1), for the detailed route
to mend, and the route session took up the wires of 65,652 signal nets
and routed every net from its guide.

6. ECO route
============

The route ended clean after ten passes, with no DRT-1231, in 101 minutes
(stage ``13_eco``, 6,051 s):

.. code-block:: text

   markers by pass  28,572  4,980  3,990  520  111  38  11  6  6  0

On the session's own extraction:

.. code-block:: text

   slow  setup WNS    14.4 ps  TNS        0.0 ps  hold WNS    22.5 ps  TNS        0.0 ps
   fast  setup WNS   191.9 ps  TNS        0.0 ps  hold WNS     0.6 ps  TNS        0.0 ps

``top-route-13``'s ECO had read +9.6 ps of setup at SS and -4.6 ps of
hold at FF here.

7. Sign-off
===========

Sign-off ran on the ECO's database after ``make top-views`` and
``make top-views-commit`` (``signoff run signoff/tess.toml -j 14
--record --out build/signoff/tess``, 68 minutes). Its verdict was
``SIGNOFF FAIL tess (not signed off): 27 passed; failed: slack; open:
placement, macros``. The one failure is the pending row of section 9 of
``top-route-13``'s record, whose item now passes:

.. code-block:: text

   FAIL  slack  42 of 43 items passed
         fail pending/*: nothing fails under the pending row tess:slack:*: remove the row

The worst slack of each mode and corner, from the run's own tables
(``timing/MODE/CORNER/sta.tsv``):

.. code-block:: text

   func  SS  setup +14.4 ps  u_arbiter.more_left[28]    hold +22.5 ps  u_drain.slot_base[14] SI
   func  TT  setup +143.2 ps u_drain.rec_data[93]       hold  +9.9 ps  u_drain.slot_base[14] SI
   func  FF  setup +198.6 ps u_drain.rec_keep[3]        hold  +0.6 ps  g_tile[7].u_slice.entry_open[9] D
   shift SS, TT, FF: hold as in func; setup +700.4 ps and more

Static IR read 1.35% on VDD (9.47 mV) and 1.42% on VSS (9.93 mV), as
after ``top-route-13``'s ECO. Power was 186.6 mW (power virus at TT) and
the cell area 11,639.4 um2, 188 um2 more than ``top-route-13``'s after
its ECO, for the 2,587 delay cells. DRC, LVS, routing, clocks,
electrical, IR, the bench, equivalence, crossings, gate-level
simulation, mutants and coverage passed. Placement and macros stay open
on their two ``tool:`` rows, tried again here: 310,526 overlaps, and
padding on the eight tiles with region placement on 199 clock buffers.

The project's own checks passed on ``13_eco.odb``: the floorplan check
(``make top-check``; 37,337 of 37,337 slice cells in their own notch,
cells 12,008 um2, the widest gap between tiles 11.898 um) and scan shift
through all 40 chains (``make scan-top``).

8. Flat timing
==============

``make flat-timing`` timed both levels flat on the sign-off netlists and
parasitics of this run (``build/flat/signoff/summary.txt``):

.. code-block:: text

   Run           Setup WNS    Setup TNS   Hold WNS     Hold TNS  Insertion     Skew Parasitics Result
   func_FF          0.1965       0.0000    -0.0046      -0.0326     0.2994   0.0673 spef       FAIL (exit 1)
   func_SS          0.0144       0.0000     0.0311       0.0000     0.4475   0.0982 spef       PASS (exit 0)
   shift_FF         0.8004       0.0000    -0.0046      -0.0326     0.2994   0.0673 spef       FAIL (exit 1)
   shift_SS         0.7004       0.0000     0.0225       0.0000     0.4475   0.0982 spef       PASS (exit 0)

The 30 hold misses at FF are each a tile's step-buffer register into its
slice's FIFO entries, the worst tile 0's ``step_data[249]`` into
``g_fifo_row[4].even_entry[124]`` through one inverter and one AO21,
with the capture clock 58 ps after the launch. The top's sign-off, which
times each tile by its Liberty model, read no hold miss (+0.6 ps at
worst), so on these paths the models read at least 5.2 ps more hold than
flat timing does. Skew came down from 141.7 ps
(``top-route-12``) to 98.2 ps at SS, under the 100 ps, and the
``rec_ready`` setup miss of ``top-route-12`` is gone.

9. IR of both levels
====================

``make ir-hierarchy`` added each level's sign-off drop at every tile copy
and scaled both to 1.25 times power-virus power
(``build/ir_hierarchy/ir_hierarchy.txt``). It passed against 3% of
0.7 V: the worst tile, tile 7 on VSS, at 5.358 mV (0.765%), at the
stitcher's clock buffer, and the top's own cells at 11.840 mV (1.691%)
on VDD and 12.418 mV (1.774%) on VSS, at queue bank 4. Its maps are
``doc/images/ir_*``.

10. Sign-off again
==================

With the slack row removed, a second whole run on the same database
(``signoff run signoff/tess.toml -j 12 --out build/signoff/tess-rerun``,
without ``--record``, so that its record check compares the figures of
section 7) ended:

.. code-block:: text

   SIGNOFF OPEN tess (not signed off): 29 passed; open: placement, macros; not applicable: frozen, antenna, faults

Only the two ``tool:`` rows stay open.
