==============================================================
top-route-12: the top with the pocket register
==============================================================

1. Run
======

This run builds the top from the RTL of commit ``4c11354`` (each pocket
registers its lane words, ``rtl-pocket-1``) with the flow of commit
``187d303`` (the tree's 8 ps hold margin, the bay grid, the fence and trim
fixes of ``top-route-11``), from synthesis in a build folder of its own.
The tile's build was copied from ``top-route-11``'s, whose inputs it
shares. The stages to global route ran at four threads beside the
detailed route of ``top-route-11``, and the detailed route, fill, final and
ECO at twelve:

.. code-block:: text

   make top-global-route BUILD=/var/cache/tess-p THREADS=4
   make top-eco BUILD=/var/cache/tess-p THREADS=12

Global placement took 11.8 minutes, the tree stage 11.0 and the global
route 11.0. Each pocket's fence now holds 1,248 cells, the 832 new
registers among them.

2. Tree
=======

The tree stage ended as follows, with placement parasitics:

.. code-block:: text

   slow  setup WNS     7.4 ps  TNS        0.0 ps  hold WNS    16.7 ps  TNS        0.0 ps
   fast  setup WNS   171.3 ps  TNS        0.0 ps  hold WNS    -6.6 ps  TNS      -23.9 ps
   slow banks                 16 sinks  min   377.8  mean   393.5  max   404.7 ps
   slow registers          14926 sinks  min   357.5  mean   410.5  max   430.3 ps

The database holds 1,134 delay cells by name (``make top-attribute``):
541 on scan inputs, 361 on data inputs, 199 on bank inputs and 33 on
both. ``top-route-11``'s tree, with a 15 ps margin, held 5,201. The last
legalisation left hold at -6.6 ps at FF on a few endpoints, which the ECO
repairs on extracted wires.

3. Global route
===============

The stage routed without overflow. The worst spine cut carries 1,291
nets, 33.2% of its tracks, at x = 312 um.

.. table:: Global route stage, SS setup and FF hold

   ================================ ============ ============ ============
   Step                             Setup WNS    Setup TNS    Hold WNS FF
   ================================ ============ ============ ============
   First route, before repair       -76.0 ps     -10.74 ns    -18.9 ps
   Third route, after both repairs  -13.6 ps     -0.21 ns     -21.6 ps
   ================================ ============ ============ ============

The grant-to-lane paths of ``top-route-11`` (-99.7 ps) no longer appear
among the worst. The worst ten endpoints are an arbiter register
(-13.6 ps), the drain's record-data registers (-11.2 ps and less), the
distributor's handoff gate enable (-10.3 ps) and its ready register. The
global route is within the 30 ps from which a detailed route should start.
Hold at FF is left to the ECO, as the flow intends.

4. Detailed route and ECO
=========================

The detailed route, fill, final and ECO stages ran at twelve threads.
The route ended clean after eight passes, in 78 minutes for the stage
(74.6 minutes of routing) with a peak of 32.0 GB:

.. table:: Detailed route passes, markers left after each

   ====== ========= ===========
   Pass   Markers   Minutes
   ====== ========= ===========
   0      28,517    19.9
   1      4,812     24.5
   2      4,126     11.8
   3      334       8.8
   4      100       4.3
   5      2         4.4
   6      1         0.5
   7      0         0.2
   ====== ========= ===========

Fill and final took under a minute each. On the final stage's extracted
wires the top stood as follows before its ECO:

.. code-block:: text

   slow  setup WNS   -72.5 ps  TNS    -3299.5 ps  hold WNS    -3.9 ps  TNS       -3.9 ps
   fast  setup WNS    73.4 ps  TNS        0.0 ps  hold WNS   -19.9 ps  TNS     -550.8 ps

Setup at SS is 59 ps worse on extracted wires than on the global route's.
The worst path runs from ``rec_ready`` through the drain's 81-load enable
buffer to its record registers, where the last stage, an AO21x1 at the end of that net, takes 175 ps.

5. ECO
======

The ECO stage (commit ``187d303``) found 111 slew and capacitance misses,
buffered 67 nets, repaired setup (its own estimate ended at +0.6 ps) and
inserted 224 hold cells, leaving one scan input at -15.6 ps by its
estimate. Its route took up 1,812 nets. In its first pass, at 90%, the
router stopped with DRT-1231 on ``g_tile[6].u_slice.g_fifo_row[0]
.even_entry[84]/SE``, a cell that the ECO had not touched; the stage took up
that cell's wires and called the router again in the same session. From
then on the markers went 9,224, 4,560, 4,498 and stuck at 3,930 for 58
passes, VDD and VSS shorts and nets of untouched cells among them, and the
stage failed after 71 minutes. The cause of the stuck markers was not
found.

Commit ``e919233`` splits the stage: the repair writes its database, and
the route runs in a session of its own, which on DRT-1231 writes its
database and ends, so that a new session routes from it. Run again
(``make top-eco BUILD=/var/cache/tess-p THREADS=12``), the first route
session met DRT-1231 on the same pin at the same point; the second routed
clean in five passes (5,294, 634, 570, 1, 0). The repair session took
4 minutes, the first route session 24 and the second 50. Its report on
the extracted wires:

.. code-block:: text

   ECO, after
   slow  setup WNS   -10.2 ps  TNS      -96.3 ps  hold WNS    -3.6 ps  TNS       -3.6 ps
   fast  setup WNS   141.3 ps  TNS        0.0 ps  hold WNS   -15.3 ps  TNS      -15.3 ps

6. Sign-off
===========

The views (``make top-views``, 3 minutes) and then the top's sign-off run
(``signoff run signoff/tess.toml -j 8``, 60 minutes) ran on this ECO's
database, after the tile's own run in the same build folder (SIGNOFF PASS,
29 checks). The verdict was SIGNOFF FAIL with 20 checks passed:

.. code-block:: text

   FAIL  rebuilt      2 of 5 items passed      (committed Liberty views of an older top)
   OPEN  macros       10 of 11 items passed    (tool: row, 312,650 overlaps)
   FAIL  lvs          7 of 8 items passed      (pending row with nothing left to fail)
   OPEN  placement    3 of 4 items passed      (tool: row; padding on 8 tiles, region on 170 clock buffers)
   FAIL  electrical   13 of 14 items passed    (pending row with nothing left to fail)
   OPEN  slack        36 of 42 items passed    (hold only)
   FAIL  drc          3 of 4 items passed      (pending row with nothing left to fail)
   FAIL  ir           2 of 3 items passed      (pending row with nothing left to fail)
   OPEN  clocks       14 of 16 items passed    (clock slew at TT)
   FAIL  routing      6 of 7 items passed      (pending row with nothing left to fail)
   FAIL  record       16 of 21 items passed    (recorded figures of top-route-9)

Every physical check is clean for the first time: LVS (0 shorts, 0 of
72,382 nets open), the router's rules, DRC on the 258 rules of the deck in
the 213 windows that it drew, slews and capacitances at every corner
(worst 301.9 ps against 320 ps), and IR: VDD 1.67% (11.7 mV near
(367.5, 169.8) um) and VSS 1.55% (10.9 mV near (345.1, 71.8) um) against
1.7%, where ``top-route-9`` had VSS at 1.76%. Setup passes at every corner
and mode, +4.6 ps at SS. Power on the power-virus workload is 186.6 mW at
TT, the die 104,318 um2 against the goal of 105,100 um2.

What is left:

* Hold, all on scan: ``scan_in[32]`` into a slice register's SI at
  -19.1 ps at SS (func and shift), which the ECO's hold repair did not
  touch in either run, and ``scan_en`` into the SE pins of the
  distributor's word registers at -25.7 ps at FF in shift mode (11
  endpoints). The flow holds ``scan_en`` low by its SDC, so no stage had
  timed those; their registers' clock follows the word gate and arrives
  60 ps after the mean to which the port's budget is referred.
* Clock slew at TT: 71.9 ps on 30 of 15,021 clock pins against 60 ps, the
  worst on leaf net ``clknet_leaf_73_clk_regs`` (one BUFx12f, 21 sinks
  over 11 by 37 um in the spine's top row). ``top-route-9`` had 88.2 ps on
  187 pins.
* The two ``tool:`` rows, placement and macros.

7. Own checks
=============

On the ECO's database: the floorplan check passed every item, among them
``slice_notches`` (37,367 of 37,367 slice cells in their own notch) and
``keepouts``. The scan check first failed all 40 chains: every chain
shifted in simulation, but its trace stopped at the HB delay cells that the
tree stage and the ECO now put on scan inputs. With the tracer following
them (commit ``75b0602``), 40 of 40 pass. Flat timing first stopped on
the top's SPEF, whose 376,771 names, divided by '|', it did not find; with
commit ``bb9626c`` it reads them and gives, on the sign-off netlists and
parasitics:

.. code-block:: text

   Run           Setup WNS    Setup TNS   Hold WNS     Hold TNS  Insertion     Skew
   func_FF          0.1413       0.0000    -0.0024      -0.0164     0.3032   0.0814
   func_SS         -0.0078      -0.0412     0.0267       0.0000     0.4687   0.1417
   shift_FF         0.8055       0.0000    -0.0226      -0.2055     0.3032   0.0814
   shift_SS         0.7145       0.0000    -0.0064      -0.0312     0.4687   0.1417

Insertion is 468.7 ps against 595 ps. Skew, 141.7 ps at SS against
100 ps, runs from the banks' read clocks (``g_bank[2]`` at 327.0 ps) to
tile 7's step buffer (468.7 ps). Flat setup at SS misses by 7.8 ps on
``rec_ready`` into the drain's record registers, which the top's own run
passes: flat timing refers the port budgets to the mean arrival of all
registers, the tiles' included.

The IR sum of both levels (``make ir-hierarchy``) took the tile's and
the top's sign-off drop maps of this build, scaled each to 1.25 times
power-virus power and passed: every tile copy within 0.77% (tile 7, VSS,
5.36 mV with its own 1.52 mV), the top's own cells at 2.09% VDD (14.6 mV at
``_395__16171``, (367.5, 169.8) um) and 1.94% VSS (13.6 mV at
``place9850``, beside bank 7's clock buffers), against 3%. The maps are
``doc/images/ir_top_vdd.png`` and ``ir_top_vss.png`` with their text
excerpts; at the workload's own power they are ``tess_ir_vdd.png`` and
``tess_ir_vss.png`` (``make ir-maps-top``). The top's worst VSS squares are
the four east banks at 9.6 to 9.9 mV, beside the bay's VSS straps.

8. Second ECO
=============

Commit ``45432d5`` makes the ECO repair setup to a 15 ps margin, since its
new cells' nets have no extracted wires in its session (its estimate said
+0.6 ps where the routed top read -10.2 ps), puts HB2xp67 delay cells at
endpoints that hold repair leaves, and repairs hold from ``scan_en`` with
the pin free and its setup paths set aside. It ran in a build folder of
its own (``/var/cache/tess-p2``, a copy of this run's stages to the final
one) at eight threads:

.. code-block:: text

   make top-eco BUILD=/var/cache/tess-p2 THREADS=8

Its repair reached +11.5 ps of setup by its estimate with 4 endpoints
under the margin, added 3 delay cells on the scan input and 16 on
``scan_en``'s paths (8 endpoints, two rounds), and took up 1,922 nets.
The first route session met DRT-1231 on the same pin again; the second
routed clean in six passes (5,774, 675, 560, 6, 5, 0) in 80 minutes at
eight threads. On its own extraction:

.. code-block:: text

   ECO, after
   slow  setup WNS   -24.8 ps  TNS    -1341.1 ps  hold WNS    17.9 ps  TNS        0.0 ps
   fast  setup WNS   116.0 ps  TNS        0.0 ps  hold WNS     0.4 ps  TNS        0.0 ps

The worst setup paths are again ``rec_ready`` into the drain's record
registers, through an AND3x1, a BUFx12 with 44 loads and a BUFx16f with 81,
whose last stage takes 127 ps. The resizer reported ``makeBufferedNet
failed`` on that tree's drivers.

The views and the top's sign-off run (``signoff run signoff/tess.toml -j
12``, 62 minutes) followed. Against section 6:

* Hold from the scan ports passes in both modes at every corner.
* Setup at SS in func misses by 7.0 ps on ``rec_ready`` into the drain's
  record registers, 26 endpoints, 94 ps in all.
* Hold at FF misses by 0.6 ps on two paths inside tile 3's slice, from its
  queue entries into ``entry_head[2]`` and ``entry_head[7]``.
* Clock slew at TT is 75.3 ps on 30 of 15,021 pins (the worst
  ``g_tile[7].u_slice.g_fifo_row[4].even_entry[111]``).
* LVS, DRC, IR, electrical, crossings and the rest pass as before; the
  ``tool:`` rows for placement and macros stand (312,643 overlaps).
* The rebuilt check failed on the committed Liberty views, which
  commit ``37358dc`` then replaced with this run's.

On this database the floorplan check (``slice_notches`` 37,367 of 37,367)
and the scan check (40 of 40 chains) pass. Flat timing on its sign-off
netlists and parasitics (``make flat-timing``):

.. code-block:: text

   Run           Setup WNS    Setup TNS   Hold WNS     Hold TNS  Insertion     Skew
   func_FF          0.1160       0.0000    -0.0026      -0.0158     0.3032   0.0813
   func_SS         -0.0226      -1.0778     0.0267       0.0000     0.4687   0.1417
   shift_FF         0.8055       0.0000    -0.0026      -0.0158     0.3032   0.0813
   shift_SS         0.7145       0.0000     0.0179       0.0000     0.4687   0.1417

The scan-port hold of section 7 is gone; setup at SS on ``rec_ready`` into
the drain is 14.8 ps worse than after the first ECO, and skew is
unchanged at 141.7 ps. The IR sum was not run on this database.

The drain's enable tree is the next cause to remove: ``rec_ready`` reaches
the record registers through one chain of buffers, and each ECO that
touches it leaves setup between -7 and -25 ps. A buffer tree built by
placement, as the patch broadcast has (``broadcast.tcl``), is the fix to
judge at global route.

9. CI
=====

``bash .ci/run`` in a fresh clone of commit ``dd51252``, with an empty
home and build folder and three threads, passed 16 of 16 checks in about
20 minutes, among them the top's synthesis of the new RTL, its early
sign-off run, the bench and the mutants.
