======================================================
tile-route-1: the tile to GDS and a whole sign-off run
======================================================

1. Run
======

The placed tile of ``tile-place-1`` was taken through the clock tree,
setup and hold repair at SS and FF, global route, detailed route, fill, the
final database and GDS, and the scripted ECO stage, at four threads, with
the scripts of commit ``062c54a``. ``signoff run signoff/tess_tile.toml``
then ran every check on the database after the ECO stage.

.. table:: Stages

   ======================== ========= ==================================================
   Stage                    Time      Result
   ======================== ========= ==================================================
   Clock tree and repair    2 min 43  setup +6.8 ps at SS, hold +14.1 ps at FF, 2,097 hold buffers, 59.9% of the L's rows
   Global route, repair     2 min 2   no overflow (M2 39.6%, M3 45.9%), setup +16.9 ps, hold +12.8 ps at FF
   Detailed route           74 min    markers 6,197, 870, 606, 22, 0 over five iterations
   Fill, final, GDS         2 min     82,807 fillers, setup +42.2 ps at SS, hold +10.4 ps at FF
   ECO                      1 min     nothing to repair
   ======================== ========= ==================================================

2. Sign-off
===========

The verdict was FAIL, with 22 checks passed. The figures that passed are
given below.

.. table:: Tile figures at sign-off

   ================================= ==================================
   Figure                            Value
   ================================= ==================================
   Setup slack, SS                   +42.2 ps
   Hold slack, FF                    +10.4 ps (SS +29.2, TT +18.5)
   Clock insertion delay, SS         205.5 ps (mean arrival)
   Clock skew, port skew             30.5 ps, 16.2 ps
   Clock slew                        25.4 ps
   Power, busiest window             10.98 mW
   Static IR drop                    0.19% against 0.7%
   DRC                               0 violations on 36 of 88 windows
   LVS                               7 of 7 items
   ================================= ==================================

The failing checks and what followed are listed below.

.. code-block:: text

   gatesim     tess_slice.sv:527: Assertion failed in tess_tb.dut.g_tile[2].u_slice.a_granted_present
   structure   fail unread_input: 30 unread inputs not listed under [[allow]]: in_data[100], ...
   routing     fail rules/Min_Area/M1: 4 ... _22575_ at 35.361 1.269 um
   electrical  slew/func/SS: 24 pins over; worst _26696_/C 0.3293 ns (at most 0.32)
   electrical  port_buffers: ... scan_out[0]
   record      runs/signoff.csv has no row for tess_tile

* gatesim: the top's RTL assertions fired from the random starts before
  reset had acted. They now arm after four edges of reset, and gate
  simulation of the tile then passed 22 of 22 items on its synthesized and
  final netlists.
* structure: the 30 inputs are the patch word's reserved bits, which the
  specification ignores, and they are now listed with that reason.
* routing: four M1 stubs were left when the dead buffers between the scan
  outputs' ties and their ports were removed from the routed database. The
  scan stitch now removes them before placement ends.
* electrical: the ECO stage now buffers the ports and the slow nets. A trial
  run added 5 port buffers and 4 slew buffers, and its detailed route was
  stopped unfinished, so the fix is not yet proven.
* record: figures are recorded once the tile passes.

The power of the tile is that of instance ``g_tile[0]`` in the bench's
busiest window, in which the factor-63.5 quad is delivered. Which tile walks
that quad is not known from the ports, so the figure may understate the
busiest tile's power. Detailed route took 74 minutes, most of it on M2 and
M3, and the layer adjustments were not tuned.
