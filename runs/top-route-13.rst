==============================================================
top-route-13: the top of the repaired RTL
==============================================================

1. Run
======

This run builds both levels on a new machine with an empty build folder:
the tile from the RTL of commit ``96fe805`` and the top from the same RTL
(``rtl-repair-1``) with the flow of commit ``4680a60`` to detailed route
and of commit ``3fdad83`` from fill on. The top's stages ran at twelve
threads and the tile's at four, side by side:

.. code-block:: text

   make tile-views BUILD=build THREADS=4
   make top-global-place BUILD=build THREADS=8 TOP_TILE_VIEWS=<copy of views/tess_tile>
   make top-detail-route BUILD=build THREADS=12 TOP_TILE_VIEWS=<copy of views/tess_tile>
   make top-views BUILD=build THREADS=12 TOP_TILE_VIEWS=<copy of views/tess_tile>

The top started on the committed tile views, since the tile's RTL and
flow had not changed. The rebuilt tile's abstract, Liberty views and SDC
came out byte for byte equal to the committed ones, and its sign-off
gave SIGNOFF PASS with 29 checks and the figures of ``runs/signoff.csv``
(setup +25.6 ps at SS, hold +9.2 ps at FF).

2. Changes to the flow
======================

* Record enables (``4680a60``). ``rec_ready`` reaches every bit of the
  drain's output register through two enables, load and hold, two gates
  behind the port. Repair had strung them as chains, and in
  ``top-route-12`` the muxes at the end of one took 127 ps on its slew. The
  scan-stitch stage now gives each a placed tree (leaves of BUFx4 in 8 um
  bins, trunks of BUFx12f in 32 um bins, a root at the driving gate):

  .. code-block:: text

     record enable u_drain._06759_: 440 loads, 16 buffers removed, 31 leaves and 6 trunks
     record enable u_drain._06746_: 429 loads, 11 buffers removed, 34 leaves and 6 trunks

* Clock slew (``96dfa36``). A session at TT on the final database lists
  the clock nets with a register, clock-gate or macro clock pin over
  54 ps. The ECO gives each listed net's driver a twin on the same inputs,
  placed among the farther half of its sinks, which it takes over.
* Hold margin (``3fdad83``). The ECO repairs hold to 6 ps instead of 4.

3. Placement, tree and global route
===================================

Global placement took 15.8 minutes at eight threads, the tree stage 10.6
and the global route 9.7 at twelve. The tree stage ended as follows, with
placement parasitics:

.. code-block:: text

   slow  setup WNS     6.3 ps  TNS        0.0 ps  hold WNS    22.9 ps  TNS        0.0 ps
   fast  setup WNS   197.0 ps  TNS        0.0 ps  hold WNS    -2.9 ps  TNS       -2.9 ps
   slow banks                 16 sinks  min   386.6  mean   393.9  max   406.1 ps
   slow registers          14926 sinks  min   371.9  mean   409.6  max   428.5 ps

At the tree stage the worst ``rec_ready`` path into ``rec_data`` had
+13.6 ps, through the hold enable's root, a trunk and a leaf of 20 loads
(32, 41 and 55 ps). The global route had no overflow (20.0% of the
resources used, 1,231,521 um of wire), and its worst spine cut carried
1,249 nets, 32.1% of its tracks, at x = 312 um.

.. table:: Global route stage, SS setup and FF hold

   ================================ ============ ============ ============
   Step                             Setup WNS    Setup TNS    Hold WNS FF
   ================================ ============ ============ ============
   First route, before repair       -75.4 ps     -0.93 ns     -16.8 ps
   After repair                     -4.8 ps      -7.8 ps      -14.4 ps
   ================================ ============ ============ ============

The two endpoints left were the distributor's ready register and its
handoff gate, from tile 3's ``tile_free``. ``rec_ready`` was not among the
worst paths. ``top-route-12`` had ended this stage at -13.6 ps.

4. Detailed route and final
===========================

The detailed route ended clean after ten passes, in 84 minutes of
routing and 88 for the stage, with a peak of 31.4 GB. Its markers after
each pass were 29,097, 5,145, 3,918, 548, 269, 141, 27, 2, 2 and 0. The
final stage, on the flow's own extraction:

.. code-block:: text

   slow  setup WNS     9.7 ps  TNS        0.0 ps  hold WNS     4.0 ps  TNS        0.0 ps
   fast  setup WNS   187.8 ps  TNS        0.0 ps  hold WNS   -18.1 ps  TNS     -371.7 ps

``top-route-12``'s final stage had -72.5 ps of setup at SS.

5. ECO
======

The session at TT found 15,137 clock pins, the worst at 152.2 ps, and 27
nets with a pin over 54 ps. Seventeen of them drive a single queue bank
or tile clock pin and cannot be split, and were left. The ten register
leaves were split, nine of them 10 of 20 sinks to a twin. For the 125
slew and capacitance misses the repair resized one cell and inserted 63
buffers. Setup repair to the 15 ps margin sized 12 cells up, hold repair
inserted 280 buffers, and 10 delay cells went on scan_en's hold paths.
The stage took up 2,332 nets to route again.

The route did not finish. Each of the three route sessions that the make
rule allows routed passes 0 and 1 and met DRT-1231 early in pass 2, on
pins of cells that the ECO had not moved and that no new cell abuts:

.. table:: ECO route sessions

   ======= ============= ===================== ======================================================
   Session Time          Markers, passes 0, 1  Stop
   ======= ============= ===================== ======================================================
   1       03:45 - 04:39 5,898, 700            DRT-1231 on ``u_distributor.handoff_data[97]``/D
   2       04:39 - 05:35 703, 688              DRT-1231 on slice entries' SE (tile 6) and SI (tile 3)
   3       05:35 - 06:25 707, --               stopped by hand in pass 1, after 22 minutes of it
   ======= ============= ===================== ======================================================

The third session was stopped so that sign-off could run on the routed
database before the ECO (section 6) within the working day. Each session
writes its passes' databases (``13_eco_passes``), from which a later
session can resume (``TOP_ECO_RESUME``). The cause of DRT-1231 on
untouched pins was not found; ``top-route-12``'s ECO met it on one pin
in its first session and routed clean in its second.

6. Sign-off before the ECO
==========================

Sign-off ran on a copy of the final folder taken before the ECO stage,
with the tile's sign-off run of this build and the committed top views
(which are ``top-route-12``'s, so that ``rebuilt`` cannot pass):

.. code-block:: text

   signoff run signoff/tess.toml -j 12 -D final=<copy of build/tess/final> --out build/signoff/tess_final12

.. table:: Sign-off of the routed top before its ECO

   ============= ============================================================================
   Check         Result
   ============= ============================================================================
   lvs, drc      PASS (7 of 7, 3 of 3)
   slack         OPEN, 37 of 42: setup passes in every mode and corner; hold -18.1 ps at FF
                 (81 of 31,424 endpoints, worst a lane's write data into bank 3), -3.4 ps at
                 TT, and in shift -7.0 ps at SS from scan_en into the distributor
   electrical    FAIL, 7 of 13: 119 pins over the 320 ps slew at SS, the worst 415.9 ps at
                 a lane's input
   clocks        OPEN, 14 of 16: clock-pin slew 97.0 ps at TT on 22 of 15,022 pins, the
                 worst ``u_drain.meta_mask[3]``
   placement     OPEN (``tool:`` row): padding on the eight tiles, region placement on 192
                 clock buffers of the pocket fences
   macros        OPEN (``tool:`` row): 313,630 overlaps between the tiles' boxes and the
                 notch cells
   ir            FAIL: VDD 2.03% (14.2 mV at a bank clock buffer, ``clkbuf_bank_15_1`` at
                 (331.1, 80.2) um) and VSS 1.73% (12.1 mV at (367.2, 169.6) um, by the
                 drain), against 1.7%
   routing       FAIL, 5 of 6: one M3 corner-spacing marker on ``scan_en_leaf_217_net12771``
                 at (53.5, 82.7) um
   record        FAIL, 20 of 21: 627 excepted endpoints against 624 recorded from
                 ``top-route-12``
   rebuilt       ERROR: the run's own views were not built
   ============= ============================================================================

The total power is that of ``top-route-12``, so the IR drop is a matter
of where the current flows. The IR drop is new: ``top-route-12``'s sign-off, after its ECO, read
1.67% VDD and 1.55% VSS on the same grid. Both worst points lie in the
east bay, by the queue banks and the drain, where this run added the two
record-enable trees (65 leaves, 12 trunks and 2 roots, switching with
``rec_ready``). Section 7 finds the cause.

These checks passed: lock, size, design, bench (16 of 16), equiv,
structure, coverage, rtl, crossings, gatesim (24 of 24), grid, mutants,
parasitics, corners, power, constrained, exceptions, sdc, levels and
goals. The verdict was ``SIGNOFF FAIL tess (not signed off): 22 passed;
failed: routing, ir, electrical, rebuilt, record; open: placement, macros,
slack, clocks``. The run took 83 minutes at twelve threads. Its figures
were not recorded, since the database is not the one to hand off: setup
+9.7 ps, hold -18.1 ps, power 186.45 mW (``top-route-12``: 186.6 mW),
cell area 11,414 um2 and 1,079,900 um of wire. The hold,
slew and clock-slew misses are those that the ECO repairs: its TT
session had read the same 97.0 ps on ``u_drain.meta_mask[3]`` and split
that pin's leaf, and its repair ended on its own estimate with no slew
miss left, setup +17.6 ps and hold +6.0 ps. The queue banks' and tiles' single clock pins, which the TT
session also lists (up to 152.2 ps), are not among sign-off's 15,022
clock pins.

7. IR drop: clock drivers on rail stubs
=======================================

The drop maps of section 6's run (``scripts/ir_map.py`` on its
``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``, 6 um squares) have one
square each above 12 mV, and the next below 10 mV:

.. code-block:: text

   VDD  14.21 mV  x 331.13  y  80.19  clkbuf_bank_15_1
         9.70 mV  x 344.03  y 169.83  clkbuf_bank_3_3
         9.47 mV  x 370.19  y 188.26  g_bank[4].u_bank.u_macro
   VSS  12.13 mV  x 367.17  y 169.56  _435__16139
        12.12 mV  x 374.22  y 169.56  FILLER_626_6929
        11.68 mV  x 331.13  y  79.92  clkbuf_bank_14_1
         9.93 mV  x 370.19  y 187.87  g_bank[4].u_bank.u_macro

The database (a read-only session on ``12_final.odb``) shows why. At
(331, 80) um three BUFx12f of the bank clock chains (banks 13, 14 and 15)
and five BUFx4 of their trims stand stacked at x = 330.64 um, the first
site of rows that start at tile 7's halo. The nearest M5 strap of either
supply that crosses those rows' rails is at x = 335.7 um: the strap at
330.3 um lies left of the rows, so the eight buffers hang on a rail stub
of 5 um fed from one side. Along the VDD rail the voltage rises from
0.6858 V at the buffers to 0.6883 V 1.3 um to the right. Under bank 4,
the core straps stop at y = 168.8 um (VDD) and 169.0 um (VSS), short of
the bank's halo, and the rows at 169.3 to 170.1 um run on 11.7 um past
the strap at 362.7 um, where two BUFx12f of bank chains 10 and 11 stand
3.4 um past the last feed; the worst VSS point is a tie cell beside them.
The record-enable trees are not among the hot squares.

Commit ``0967bd8`` (``flow/tess/rail_feed.tcl``) gives every clock driver
a feed length on each of its rails: its distance to the last feed on a
stub, or a*b/(a+b) between feeds a and b um away, which is 1.35 um at
most in the open mesh. The ECO moves each clock driver over 2 um to the
nearest site, within 5.4 um of rows and 10 um along them, whose rails
are both at 1 um or less, 1.5 um from any other that it moves, before
its timing repair, and once more after legalisation. On ``12_final.odb``
69 clock drivers were over 2 um (up to 5.06 um): in the east bay 10
BUFx12f of bank chains, 17 BUFx4 of their trims and 5 BUFx12f of the
register tree; elsewhere, at the ends of rows beside the tiles, 31 BUFx12f
of the slices' FIFO clocks, 5 BUFx4 trims and one register-tree leaf. Moving one of the moved buffers
back to its place gave one miss again, so the measure finds a stub.

8. ECO again
============

The ECO ran again from ``12_final.odb`` with the flow of commit
``0967bd8``, which moves clock drivers off poorly fed rails (section 7)
and routes every signal net from its guides in the first route session:

.. code-block:: text

   make top-eco THREADS=12 TOP_TILE_VIEWS=<copy of views/tess_tile>

Its repair found what section 5's did (setup -15.7 ps on the estimate
before the clock twins, 125 slew and capacitance misses, 27 clock nets
over the TT bar, hold -18.1 ps) and the 69 clock drivers of section 7. It
split the same ten leaves, inserted 63 buffers for slews, 280 hold
buffers and 10 delay cells on scan_en's hold paths, moved the 69 drivers,
and after legalisation moved four more; one, a FIFO clock buffer of tile
4's slice, was left at 3.76 um. The repair ended at setup +17.6 ps on its
own estimate. The incremental global route of 2,509 nets ended with 25
overflow (M4 17, M6 7, M2 1), which the detailed route then mended.

The route session took up the wires of 68,858 signal nets and routed
them from their guides. It ended clean in twelve passes, with no
DRT-1231, in 110 minutes (stage ``13_eco``, 6,616 s):

.. code-block:: text

   markers by pass  28,915  5,441  3,884  478  168  91  35  32  32  2  2  0

On the session's own extraction, setup was +9.6 ps at SS and hold +10.2 ps
at SS and -4.6 ps at FF (TNS -14.9 ps); the hold misses are section 9's.

9. Sign-off after the ECO
=========================

Sign-off ran on the ECO's database after ``make top-views`` and
``make top-views-commit``, at twelve threads (``signoff run
signoff/tess.toml -j 12 --record --out build/signoff/tess``, 78 minutes).
Its verdict was ``SIGNOFF FAIL tess (not signed off): 22 passed; failed:
routing, ir, clocks, electrical, rebuilt, record; open: placement,
macros, slack``. Every failed check failed only on a pending row whose
item now passes:

.. code-block:: text

   ir          drop/VDD  1.3529 % (at most 1.7), 9.47 mV at g_bank[4].u_bank.u_macro (370.192, 188.256)
               drop/VSS  1.4187 % (at most 1.7), 9.93 mV at g_bank[4].u_bank.u_macro (370.192, 187.872)
   clocks      slew/func/TT  54.085 ps (at most 60); 0 of 15022 pins over
   electrical  slew/func/SS  0 pins over; worst g_lane[3].u_lane/place10581/A 0.2795 ns (at most 0.32)
   routing     rules 0 violations, shorts 0, opens 0 of 72066 signal nets
   rebuilt     the top's Liberty views and SDC equal the committed ones

The two hot squares of section 7 are gone: the worst point of either
supply is now a queue bank, at the 9.5 to 9.9 mV of the next squares of
section 7. The M3 corner-spacing marker of section 6 went with the
route from guides. Setup passes in every mode and corner (+9.6 ps at SS
in func, from a tile 7 FIFO count to the arbiter), and so do recovery,
pulse width, port skew and power (186.6 mW, power virus at TT). Hold
fails at FF in both modes on four scan hops, each a register's QN straight
into the next one's SI across two clock leaves of different trims:

.. code-block:: text

   hold/func/FF  -0.004605 ns, g_tile[4].u_slice.local_offset[13] QN to local_offset[8] SI; 4 of 31424 endpoints miss, by 0.01485 ns in all
                 -0.0036 ns, u_drain.written[44] to written[28]; -0.0036 ns, g_tile[4].u_slice.entry_open[7] to oldest_select[0]; -0.0031 ns, u_drain.written[45] to written[101]
   hold/func/TT  +0.001178 ns on the first of them

Placement and macros stay open on their two ``tool:`` rows, tried again
here with the same result (313,247 overlaps; padding on the eight tiles
and region placement on 189 clock buffers). The floorplan check
(``make top-check``) and the scan check (``make scan-top``) passed on
``13_eco.odb``, as did the four-state simulations of the RTL and of the
synthesized netlist.

10. End of the run
==================

The run ends here. Its build folder went with its machine before a
repair of the four hold misses had routed, so none was laid out. The
next run, ``top-route-14``, builds both levels again from an empty build
folder, with an ECO that holds scan-in pins to 14 ps of hold (section 9's
misses were 10.6 ps under the 6 ps to which the ECO had repaired them on
its own estimate).
