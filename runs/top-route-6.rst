=========================================================
top-route-6: slices in the notches, the L kept clear
=========================================================

1. Run
======

Both levels were rebuilt from RTL on a new machine, by ``make`` in an
empty build folder: the tile to its views at eight threads, and the top
from synthesis, at six threads to global placement and at eight and then
ten threads from there. The tile's flow is unchanged since ``top-route-1``;
its abstract now obstructs the L (section 2). The top's flow is that of
this run's commit, with the changes below, each tried on the way and named
with what it met.

The tile's whole sign-off run on its new views gives SIGNOFF PASS with 27
checks and the figures of ``top-route-1`` (setup +25.6 ps at SS, hold
+9.2 ps at FF, 11.2 mW).

.. code-block:: text

   PASS  ir           2 of 2 items passed, 892 s
   SIGNOFF PASS tess_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

2. Notches and the L
====================

OpenROAD's placers, ``tapcell`` and ``cut_rows`` read a block as its whole
box. The floorplan now cuts its rows 1 um short of each tile's L (its
OVERLAP rectangles, placed and mirrored) instead of its box, so that each
notch keeps its rows, and every placement command (global and detailed
placement, the check, fill and mirroring) reads the tile as a cover cell
while it runs. ``tapcell`` does too, and the grid stage checks that it
changed no row. The L has no rows, so no cell lands on it. ``pdngen`` runs
with obstructions on M1 to M6 over each leg, removed after it, so that the
top's grid puts nothing below M7 over a leg (``top-route-5`` had 3,616 M5,
M6 and V6 shapes there), while the notches get rails, straps and their via
stacks:

.. code-block:: text

   shapes over L legs by layer: via6_7_544_288_4_7_78_78 3160 M9 248 M8 552 M7 218 ...
   shapes in notches by layer: M1 1592 M2 1592 M5 102 M6 160 VIA23_1_3_36_36 10149 ...

Four ways of placing the slices were tried, each on the full top to
global placement or global route:

.. table:: Placement of the slices

   ===================================== ================================================================
   Attempt                               Result
   ===================================== ================================================================
   fences, named slice cells only        1,358 named cells a slice in the notch, the unnamed gates pushed
                                         out to the nearest free rows (the 4 um west margin among them);
                                         global route overflow 105,928, nearly all on the tiles' legs
   fences, neighbours joined repeatedly  2,000 more cells in tile 0's fence than in any other; the placer
                                         counted 1,133 um2 of each 1,989 um2 notch as fixed and stopped at
                                         143% (``GPL-0301``)
   fences, neighbours joined once        10,864 of 10,864 named slice cells, 3,200 cells a slice, in their
                                         own notch; overflow 28,771 in the notches and gaps (section 5)
   no fences (the flow now)              4,659 of the 10,864 named slice cells in their own notch, slices
                                         0 and 4 in the middle of the spine; global route clean
   ===================================== ================================================================

The 1,133 um2 were not in the notch. The placer counts the barred share
of every placement blockage as fixed area inside each fence, wherever the
blockage lies, and the bank channels' mouths had two soft blockages at 50%
density. They now allow 80%, which leaves 453 um2 counted so and each
fence at 58% by the placer's count. Two quirks of the legaliser were
worked round on the way. A fence that cut a row by 6 nm (``place_macro``
leaves a tile off the row grid) left a buffer unplaceable (``DPL-0017``),
so each fence is widened to whole sites and rows. ``check_placement``
failed every cell in the top row of a southern notch (``DPL-0008``),
reading the fences from the lowest row, 0.27 um above the die's edge, so
a one-site row at the die's origin stands while the check runs.

The plan gives the top only M7 over a tile, and the tile's abstract
obstructs only the tile's own shapes on M1 to M6. An abstract that
obstructed the whole L on M1 to M6, less a band of 0.5 um along the two
pin edges, was tried. Its global route, without fences, overflowed by
45,115, 98% of it in the gcell column beside the pin edges, where nets such
as the distributor's ``handoff_data`` run between a northern and a
southern tile (``handoff_data[82]`` alone in 95 gcells at x = 39.9 um).
The abstract is as before, and the item stays open.

On the fenced placement the floorplan check passes, with the new item
for the slices, and the placer leaves a diamond in the middle of each
notch nearly empty:

.. code-block:: text

   PASS  keepouts               no cell on a tile's L or within 1.0 um of a bank
   PASS  slice_notches          10864 of 10864 slice cells in their own tile's notch; 28825 cells in the eight notches
   PASS  utilization            20.5% of 51507 um2 of rows (cells 10576 um2, at most 60%)
   PASS  scan_chains            chains 32 to 39: 2062 2063 2062 2063 2062 2063 2063 87; tiles on 0 to 31; 12 plain flops kept

.. image:: ../doc/images/tess_placed.png
   :width: 480
   :alt: Placed top without fences, run top-route-6

The placed top of the flow as it now stands, without fences: slices 2, 3,
5, 6 and 7 lie in or beside their notches, slices 0 and 4 in the middle of
the spine. Its floorplan check fails on the slices alone:

.. code-block:: text

   FAIL  slice_notches          4659 of 10864 slice cells in their own tile's notch; 17363 cells in the eight notches; ...
   PASS  utilization            20.1% of 51507 um2 of rows (cells 10372 um2, at most 60%)

Its scan walk first reported chain 34 open on this placement, because it
followed only one buffer branch of a link whose QN net feeds both the
logic and the next flop through separate buffer trees. It now searches
every branch, passes, and still fails on a copy with one ``SI`` pin
disconnected (``chain 36 open``).

3. Clock tree
=============

``clock_tree_synthesis`` left one clock gate's clock pin open, that of
``g_tile[0].u_slice.g_fifo_row[2].u_odd_gate.u_icg`` in tile 0's notch,
with the tiles read as blocks and as cover cells alike, and on the fenced
placement that of ``g_tile[2].u_slice.g_fifo_row[3].u_odd_gate.u_icg``. Its 119 registers
were then unclocked, and the stage stopped on its constraint check. The
stage now records every register and gate clock pin with its net before
the tree, joins any pin left open to the leaf net of the nearest sink that
had the same net, and stops if more than four were left so.

4. Power grid and bumps
=======================

A study on a placed top of this run (the project's own early IR, ``make
top-ir-early``, with each bank at its Liberty power plus the 3 mW that
sign-off adds, 9.06 mW, in a copy of the limits) found the banks reached
by the core's M5 straps at 5.4 um only: banks 0 to 3 had one strap a net
with vias, the VDD strap at x = 351.84 um missing their pins by 0.02 um.
Each bank now has M5 pairs of its own at 1.056 um (22 tracks), eight a
net, tied to the M6 straps. The bump arrays, which started at (25, 25) um
and left the banks 45 um from the nearest VDD column, are now centred on
the die, with 48 VDD and 35 VSS bumps.

.. table:: Early static IR, banks at 9.06 mW

   ============== ============ ============= =============
   Bank grid      Bump array   VDD           VSS
   ============== ============ ============= =============
   core M5 only   from 25 um   2.81% (b5)    2.00% (b1)
   1.056 um pairs from 25 um   2.44% (b5)    1.21% (b5)
   core M5 only   centred      1.76% (b2)    2.19% (b6)
   1.056 um pairs centred      1.01% (b6)    1.54% (b7)
   ============== ============ ============= =============

Sign-off read 3.10% and 2.12% on ``top-route-5``, 2 mV above the early
run's first row, whose estimate of the top's own power is lower. Only the
two changes together pass on both nets, with 1.1 mV left on VSS. The
fenced placed top of this run, with both changes in its grid, reads the
same:

.. code-block:: text

   Net    Sources   Worst mV  Worst %  Limit %  Worst pin (um)             Region
   VDD        432       7.05    1.007     1.70  (370.19, 90.17)            g_bank[6], g_bank[6].u_bank.u_macro
   VSS        315      10.80    1.543     1.70  (370.19, 52.92)            g_bank[7], g_bank[7].u_bank.u_macro
   PASS: both nets connected and within the limit of 1.7%

Sign-off has not yet judged them, as the top has not been routed since.

5. Global route
===============

With the slices fenced in their notches the tree stage ended at -167.6 ps
of setup at SS and -37.7 ps of hold at FF, after 11,052 hold buffers. The
worst setup paths run from the slices to the distributor's clock-gate
enables (``u_handoff_gate``, ``u_word_gate``), whose gates are clocked
about 220 ps before the registers:

.. code-block:: text

   Startpoint: g_tile[1].u_slice.tile_free$_SDFF_PN0_
   Endpoint: clone_1_u_distributor.u_handoff_gate.u_icg
                        563.64  563.64   clock network delay (propagated)
                        339.52 1248.52   clock network delay (propagated)
                               -147.89   slack (VIOLATED)

The first global route then overflowed. Its extra iterations ran about a
minute each, so the route was stopped, and the same first route with no
extra iteration was written out for a congestion report. The table
compares the placements and abstracts that were tried.

.. table:: First global route, no extra iterations

   ============================== ========== ===================================================
   Placement                      Overflow   Where
   ============================== ========== ===================================================
   slices fenced, L obstructed    105,928    tiles' legs (nets from the notch to pushed-out gates)
   no fences, L obstructed        45,115     gcell columns beside the tiles' pin edges
   slices fenced (this run)       28,771     in the notches and in the gaps between facing notches
   no fences                      1,510      over the legs (1,255) and the spine (252)
   ============================== ========== ===================================================

``top-route-2``'s placement, with empty notches, routed with none. Fenced
into its notch, each slice sits in a cul-de-sac whose only exits are the
spine and the gap beside it, and the placer leaves the middle of each
notch nearly empty, so its cells and the tile's 400 pins crowd the notch's
edges. The fences were therefore taken out of the flow again.

Without fences (the flow of commit ``c1f3198``, run from a copy whose
only other differences were comments and two helpers that do nothing
without fences), in a build of its own at twelve threads (four for the
global route), the first route's extra iterations cleared its 1,510
overflows, and the route after repair has none either. The stage took 18
minutes. The spine's worst cut is at x = 124.8 um, beside the west
pocket, with 2,071 nets on 53.3% of its horizontal tracks. Timing after
repair, on global-route wires:

.. code-block:: text

   Total          9376231       1630610           17.39%             0 /  0 /  0
   slow  setup WNS  -200.8 ps  TNS     -983.8 ps  hold WNS   -47.7 ps  TNS    -7542.1 ps
   fast  setup WNS   -49.4 ps  TNS      -49.4 ps  hold WNS   -44.4 ps  TNS   -17394.6 ps

The worst setup endpoint is the output port ``scan_out[30]`` (-200.8 ps),
then ``scan_out[14]`` and ``[13]`` (-80.4 and -75.1 ps); the worst
register endpoints are slice 4's ``entry_open`` bits (-41.8 ps) and the
distributor's word-gate enable (-33.3 ps). A detailed route of this
database was started at six threads; its first pass had 7,042 markers at
30% after about 20 minutes, and it was stopped there to land this run.

6. Not run
==========

Fill, the ECO stage, hand-off views, sign-off of the top, flat timing and
the own checks on a routed top were not run in this run, and the detailed
route was stopped in its first pass. The floorplan check,
the scan walk on its bad copy and the early IR ran on the fenced placed
top, and the floorplan check also on the placed top without fences. CI
passed 16 of 16 at commits ``6180363`` and ``5c3540a``.
