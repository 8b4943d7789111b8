================================
top-place-1: first top placement
================================

1. Run
======

The top was synthesized by ORFS with the tile as a black box and taken
through the project's floorplan, scan swap, grid, global placement, scan
stitch and detailed placement, with the placed tile's abstract and SS
Liberty model, at four threads. It ran on the top RTL of the first rework
(working tree of about 06:33).

2. OVERLAP experiment
=====================

The tile's abstract marks its L with OVERLAP obstructions, and a run-time
copy of the kit's technology LEF enables the OVERLAP layer. OpenROAD reads
the L correctly but places as if the tile were its whole box.

.. code-block:: text

   OVERLAP obstruction 0 0 36234 109080
   OVERLAP obstruction 36234 54540 72468 109080
   [INFO ODB-0303] ... cut with 1 shapes
   [INFO GPL-0017] Fixed instances area: 8097.703 um^2
   [WARNING DPL-0011] Padding check failed (1). u_tile
   [ERROR DPL-0033] detailed placement checks failed.

Sign-off's placement check agreed (``fail overlap: 10 overlaps: u_tile and
_0635_``). The notches are therefore left empty, and the slices sit in the
spine and the gaps between tiles (specification, section 8.2).

3. Placed timing
================

.. table:: Worst setup slack at SS, ideal clocks, as the flow was improved

   ====================================================== ===========
   Step                                                   WNS
   ====================================================== ===========
   First placed run                                       -3,199 ps
   Placed ``scan_en`` tree instead of a buffer chain      -650 ps
   ``scan_en`` held at 0 in ``func``                      -524 ps
   Newer RTL with registered requests                     -94 ps
   ``repair_timing``, platform's dont-use list kept       -47.4 ps
   ====================================================== ===========

The last endpoint was ``scan_out[38]``, whose chain ends on a flop far from
its west-edge port. The crossbar's request and grant path had 54.9 ps of
slack and the 512-bit read path 541.2 ps. Hold, with ideal clocks and no
repair, was +10.6 ps.

4. Size and checks
==================

The top's own cells came to 55,918 after synthesis (14,324 flops, 91 clock
gates, 4,522 buffers), against the plan's 19,000. The slice FIFOs alone are
10,000 flops. Placed utilization was 28.1% of 35,808 um2 of rows. The
floorplan check passed 11 of 12 items and failed ``tile_gaps`` at
12.006 um, because ``place_macro`` snapped a tile onto its pin tracks. The
tile pitch was reduced by 0.1 um in the script afterwards.

5. Global route
===============

A global route of an older placement was still in its 34th extra overflow
iteration after about 40 minutes and was stopped, so no overflow figure
exists yet.
