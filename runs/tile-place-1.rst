==================================
tile-place-1: first tile placement
==================================

1. Run
======

The tile was taken from ORFS synthesis through the project's floorplan,
scan swap, grid, global placement, scan stitch and detailed placement at
four threads (``make tile-place tile-check``), on the tile RTL of commit
``2a9c67b``. A second run from a clean build folder at commit ``1ab35c9``
gave the same figures to the last digit.

2. Results
==========

.. table:: Tile figures

   ================================== ===================================
   Figure                             Value
   ================================== ===================================
   Instances, synthesis               22,862 (2,741 buffers, 3,779 flops)
   Instances, placed                  20,825 and 1,101 taps and end caps
   SLVT share, placed                 8.7% (limit 25%)
   Box, notch                         72.468 x 109.080 um, 36.234 x 54.540 um
   Utilization of the L               55.0% of 5,733.7 um2 of rows
   Setup WNS at SS, ideal clocks      +13.84 ps, TNS 0
   Hold WNS, ideal clocks, unrepaired -8.24 ps
   Scan chains                        944, 945, 945, 945 flops
   ================================== ===================================

The worst setup endpoints are the scan enables of the step buffer, fed by
``scan_en`` with half the period as input delay. The worst register path,
``u_walker.side[0]`` to ``u_walker.balance_outer[8]``, has +84.5 ps. Hold
fails at ``rst_n`` and ``scan_in`` with zero minimum input delay and is left
to the repair after the clock tree.

3. Decisions
============

Sizing the L from 1.16 times the whole synthesized area gave 48%
utilization, because placement removes about 1,850 synthesis buffers
(202 um2). The L is sized from the area without them, grown by 8%
(specification, section 8.1).

``repair_design`` strung 320 ps of buffers along ``scan_en``. A placed
buffer tree with 5 um leaf bins (``flow/common/fanout_tree.tcl``) replaced
it, and placed WNS rose from +2 to +14 ps.

An estimate of the tile's static drop at 20% activity, fed from its M6
pins, gave 1.31% on the rows of clock gates that drive their whole gated
net before the clock tree exists, and 0.12% elsewhere. It is not the
power-virus figure, which needs the routed tile.
