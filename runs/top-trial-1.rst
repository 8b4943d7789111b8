========================================
top-trial-1: first timing of the top RTL
========================================

1. Run
======

The first top RTL was synthesized with Yosys (``abc -D 900``, SS RVT and
LVT, the tile as a black box) and placed by OpenROAD on a die of the
planned size, with ``repair_design`` and no ``repair_timing``, at SS.

2. Result and cause
===================

.. table:: Worst slack by path group

   ============================================================ ===========
   Path                                                         Slack
   ============================================================ ===========
   Slice to arbiter to lane input register (edge 1 to 2)        -571 ps
   Slice state that depends on the grant                        -473 ps
   Drain ``last_beat``                                          -272 ps
   SRAM ``ren_in``                                              -163 ps
   ``rec_ready`` input                                          -101 ps
   ============================================================ ===========

758 endpoints failed, with a total of -278 ns. The request, arbitration and
grant round trip across the spine was about 800 ps of logic before any long
wire, so it could not close in one clock.

3. Fix
======

The grant is registered at edge 2 and the pocket muxes select a clock later,
which uses the eighth cycle that the plan had kept for this purpose
(specification, section 4.6). The drain's head state, the read enable and
the record port's enable were moved onto registers in the same rework.
