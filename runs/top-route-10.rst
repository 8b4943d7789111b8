==============================================================
top-route-10: the top by data flow, to global route
==============================================================

1. Run
======

This run takes the top from the RTL of commit ``6a46ca2`` (lane words
ORed in two pocket stages, no input port into a clock-gate enable, scan
chain ends beside their ports, the units kept as hierarchy) through the
fenced floorplan of commit ``814cfb7`` to global route. The tile was not
built again: its inputs are those of ``top-route-9``, so its stages came
from that build. The top ran from synthesis in a build folder of its own
at eight threads:

.. code-block:: text

   make top-global-route BUILD=/var/cache/tess-new THREADS=8

Synthesis keeps the units with cross-boundary optimisation and gives
55,999 logic cells, buffers and ties aside, against the specification's
57,000. Without that optimisation it gave 57,090, and with the full
125-bit step word on the crossbar 58,831, since a kept boundary holds the
logic behind a port that nothing reads.

2. Placement
============

Global placement fences every unit by the prefix of its cells' names
(specification, section 8.2). It reported these regions:

.. code-block:: text

   fence notch_0    EXCLUSIVE   5401 cells in   36.2 x  54.5 um at (40.3, 169.3)
   fence pocket_0   INCLUSIVE    416 cells in   84.3 x  60.2 um at (40.3, 109.1)
   fence west       INCLUSIVE   3732 cells in   40.3 x  60.2 um at (0.0, 109.1)
   fence arbiter    INCLUSIVE   2863 cells in   84.4 x  60.2 um at (124.6, 109.1)
   fence drain      INCLUSIVE  10180 cells in   81.1 x  60.2 um at (293.3, 109.1)
   fence lane_0     INCLUSIVE    664 cells in   14.0 x  73.2 um at (329.5, 169.3)

Each slice fills 52.4 to 52.8% of its notch. Two faults were met on the
way and fixed at their cause:

* With the channel mouths' 50% blockages of the unfenced flow, the placer
  counted 1,133 um2 of barred area inside every fence, and the notches
  came to 122.8% (``GPL-0301``). The blockages were dropped.
* The legaliser keeps a cell that is in no group out of every region,
  inclusive ones too, and failed on 134 record-port buffers in the
  drain's region (``DPL-0036``). Cells that a later stage puts inside a
  region now join its group before each legalisation (6,843 at this
  stage).

Timing repair after placement ended at +3.4 ps. The floorplan check
passes every item on the placed top, ``slice_notches`` among them:

.. code-block:: text

   PASS  slice_notches          37367 of 37367 slice cells in their own tile's notch; 43871 cells in the eight notches
   PASS  scan_chains            chains 32 to 39: 2062 2063 2062 2063 2062 2063 2063 87; 32 tile chains through scan_head and scan_tail; 76 plain flops kept
   PASS  scan_ends              64 heads and tails, farthest scan_tail[0] at 40.2 um from the west edge (at most 45.0 um)

Legalisation raised the wire length from 837,097 to 1,039,421 um (24%),
with an average move of 2.5 um. Its cause was not looked into.

A global route of the placed top without the clock tree, capped at five
congestion iterations, judged the floorplan before the tree was built.
It left 105 overflows (57 on M7, 31 on M5) and the worst spine cut at
32.8% of its tracks:

.. code-block:: text

   cut x um       nets      free um       M2       M4       M6   tracks     use
   124.8          1239         60.5     1680     1260      945     3885   31.9%
   187.2          1275         60.5     1680     1260      945     3885   32.8%
   208.0          1073         60.5     1680     1260      945     3885   27.6%
   312.0          1235         60.5     1680     1260      945     3885   31.8%

In ``top-route-9`` the worst cut carried 2,108 nets, 54.3% of its tracks.
The specification's estimate was about 1,250 wires through about 1,000
tracks for lanes in the middle of the spine. The worst setup path at
that route ran from a slice's FIFO select through its mux, the west
pocket's OR4 and two buffers to lane 1's input register, at -168.5 ps
with ideal clocks.

3. Clock tree
=============

The first tree hung each bank's and tile's clock pin on a chain of its
own, chosen in three passes that each corrected the choice by the last
pass's error. With the units fenced, the chains came out 40 to 100 ps
later than the wire model gave, and the passes swung from one candidate
to another: the banks ended from 296 to 844 ps at SS against a target of
373 ps, the register groups from 307 to 700 ps, and hold before repair at
-621 ps at SS. The run was stopped in its hold repair.

Each chain now aims 100 ps early and is chosen once. The skew trim then
lifts the tiles, and delay buffers ahead of each bank chain's last buffer
lift the banks, in rounds:

.. code-block:: text

   bank trim round 1: 329 342 358 375 330 342 356 378 354 390 335 342 349 366 334 342 ps for 373.0, 11 buffers
   bank trim round 2: 379 367 358 375 379 368 356 378 354 390 361 368 376 366 361 368 ps for 373.0, 0 buffers
   trim round 4: 1580 groups from 403.1 to 504.1 ps, 0 below 403.0 ps
   slow  setup WNS  -472.6 ps  TNS  -129257.8 ps  hold WNS  -477.1 ps  TNS  -216886.0 ps
   fast  setup WNS  -136.9 ps  TNS     -434.7 ps  hold WNS  -313.0 ps  TNS  -152293.9 ps
   slow banks                 16 sinks  min   352.9  mean   367.9  max   388.8 ps
   slow registers          14510 sinks  min   402.0  mean   429.9  max   504.6 ps
   slow tile pins              8 sinks  min   224.4  mean   237.4  max   252.4 ps

The latest leaf groups, at 504 ps, are 64 ps later than in
``top-route-9`` (440 ps).

The tree stage's repair then ended as follows, with 4,749 hold buffers
(``top-route-9``: 6,359):

.. code-block:: text

   slow  setup WNS   -33.8 ps  TNS     -575.8 ps  hold WNS    32.4 ps  TNS        0.0 ps
   fast  setup WNS   165.6 ps  TNS        0.0 ps  hold WNS     9.5 ps  TNS        0.0 ps

The attribution of the tree's database (``make top-attribute``) sorts the
hold buffers by what they drive: 2,704 scan inputs, 971 data inputs, 254
both and 234 bank inputs. By unit, the distributor has 652 (on
``patch_data``, whose word register now loads in every ready clock), the
drain 503 and each slice 179 to 313. The scan links cross between leaf
groups that the tree clocks up to 100 ps apart (403 to 504 ps), and the
chains are stitched before the tree is built, so the stitch cannot order
them by arrival. Hold is therefore not yet down to hundreds of buffers.

4. Global route and the patch broadcast
=======================================

The stage's first route, which may end with overflow, ran its congestion
iterations at about two minutes each and was stopped after 20 of its 50.
A route of the tree's database capped at five iterations (the same judge
as in section 2) left 510 overflows:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              967586        412396           42.62%             2 /  0 / 17
   M3             1606796        665773           41.43%             0 /  1 / 17
   M4             1747248        659488           37.74%             2 /  1 / 115
   M5             1882777        501303           26.63%             0 /  3 / 86
   M6             1579976        323380           20.47%             2 /  1 / 97
   M7             1592698        134465            8.44%             1 /  2 / 178
   Total          9377081       2696805           28.76%             7 /  8 / 510

Of its 436 overflowing gcells, 216 are vertical with no capacity at all,
and most lie at x 120 to 140 um and 280 to 300 um, the east edges of the
two pockets, and along y 217 um over the bodies of tiles 1 and 2. The
nets there were read from the database. Those along y 217 um are the
distributor's patch broadcast: repair had strung each of the 132
``handoff_data`` and ``handoff_tag`` nets through buffers placed in the
notches, one notch to the next, so their wires ran east and west over the
tiles' bodies on the few tracks that the tiles leave free:

.. code-block:: text

   net net11451
      place11450          A            BUFx2_ASAP7_75t_L        211.2   221.9
      g_tile\[1\].u_tile in_data[19]  tess_tile                 88.4   169.3
      place11451          Y            BUFx2_ASAP7_75t_L         88.1   213.3

The scan stitch stage now takes those buffers up and gives each bit one
buffer in the spine of each pocket, which drives that pocket's four tiles
and slices (commit ``795af29``). The stages from the stitch on ran again
in a scratch database folder at four threads. On the placed top:

.. table:: Placed top before and after the pocket broadcast

   =============================================== ============ ============
   Figure                                          Before       After
   =============================================== ============ ============
   Wire length added by legalisation               24%          6%
   Overflow, five-iteration global route           105          5
   Setup at SS, ideal clocks, global-route wires   -168.5 ps    -78.5 ps
   Worst spine cut, share of its tracks            32.8%        31.8%
   =============================================== ============ ============

Its tree stage ended with 5,544 hold buffers and setup at -272.9 ps at SS,
although the setup repair before the hold repair had ended at -29.7 ps.
The worst paths run from slice 7's queue selects and entries into the
arbiter's grant logic (``u_arbiter.lane_valid[1]``), about 100 um west,
through about 750 ps of the arbiter's logic. Why they lost some 240 ps
between the two repairs was not found.

5. Not run
==========

The whole global route stage of the new placement (with the pocket
broadcast) was still in its first route's congestion iterations (13 of 50
after 25 minutes) when this record was written, and its result is not
recorded here. The detailed route, fill, final, ECO, views and sign-off of
this top have not run, because the global route is not yet free of
overflow and timing is not nearly met. Flat timing, the scan simulation of the routed top, the IR of
the new top and the top's floorplan check after the tree were not run.

6. CI
=====

``bash .ci/run`` in a fresh clone of commit ``1b459f2``, with an empty
home and build folder, passed 16 of 16 checks, among them the top's
synthesis with the kept units and its early sign-off run.
