==============================================================
top-route-9: make signoff from a clean checkout
==============================================================

1. Run
======

The machine was replaced before this run: the build folder was empty, and
the logs and databases of ``top-route-7``'s ECO and ``top-route-8``'s
second try went with the old machine. This machine has 15 cores of an AMD
EPYC and 47 GB; the earlier runs had a 2.0 GHz Xeon.

The run is one ``make signoff`` in a fresh clone of commit ``e3c3d98``,
with an empty build folder:

.. code-block:: text

   make signoff THREADS=12 TOP_DRT_END_ITER=1 TOP_DRT_ALLOW_MARKERS=1

The two variables cap the top's detailed routes (the main route's and the
ECO's) at two passes and let a route with markers go on to GDS, whose
markers sign-off then reports, as the first full pass asks. The flow is
that of ``top-route-8``'s second try: scan grouped by clock driver, the
tree's smaller leaf clusters and lifted trim floor, global placement at a
density of 0.55, and the ECO stage's recovery from ``DRT-1231`` (commit
``18a1424``).

Beside it, the tile's sign-off ran once early on its hand-off, with an
output folder of its own, at three threads (``signoff run
signoff/tess_tile.toml --out build/signoff/tess_tile_early -j 3``).

2. Tile
=======

The tile came out figure for figure as in ``top-route-7``. Its ECO stage
found 16 slew and capacitance misses and 3 output ports that share their
driver, and routed 21 nets again:

.. code-block:: text

   ECO, after
   slow  setup WNS    25.6 ps  TNS       0.0 ps  hold WNS    27.1 ps  TNS       0.0 ps  clock arrival  213.2 ps
   fast  setup WNS   275.3 ps  TNS       0.0 ps  hold WNS     9.2 ps  TNS       0.0 ps  clock arrival  125.7 ps

The early sign-off run on its hand-off took 17 minutes at three threads:

.. code-block:: text

   SIGNOFF PASS tess_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
   figures: ... power_mw=11.199 period_ns=0.909 setup_slack_ns=0.025625 hold_slack_ns=0.009215 timed_endpoints=19445

The lock check does not apply to a run with an output folder of its own;
``make signoff``'s own tile run, in the default folder, includes it
(section 6).

3. Top to global route
======================

The top's synthesis, floorplan, placement and tree came out as in
``top-route-8``'s second try, to the figure: 6,359 hold buffers at the
tree, and after its repair, on placement's wires:

.. code-block:: text

   slow  setup WNS  -104.5 ps  TNS     -641.7 ps  hold WNS    21.9 ps  TNS        0.0 ps
   fast  setup WNS    81.1 ps  TNS        0.0 ps  hold WNS     8.8 ps  TNS        0.0 ps
   slow banks                 16 sinks  min   348.0  mean   371.4  max   404.0 ps
   slow registers          14446 sinks  min   393.8  mean   414.7  max   440.4 ps
   slow tile pins              8 sinks  min   221.0  mean   229.9  max   235.5 ps

The first global route, before the stage's repair:

.. code-block:: text

   Total          9376237       1658309           17.69%             0 /  0 /  0
   slow  setup WNS  -181.4 ps  TNS    -4246.6 ps  hold WNS    14.4 ps  TNS        0.0 ps
   fast  setup WNS   -20.5 ps  TNS      -20.5 ps  hold WNS    -6.9 ps  TNS      -19.7 ps

After its repair (560 slew buffers, setup repair to -80.9 ps on its own
estimate) and the second route, still with no overflow:

.. code-block:: text

   Total          9376237       1657651           17.68%             0 /  0 /  0
   slow  setup WNS  -142.4 ps  TNS    -1748.5 ps  hold WNS    20.2 ps  TNS        0.0 ps
   fast  setup WNS     6.6 ps  TNS        0.0 ps  hold WNS    -5.7 ps  TNS       -6.5 ps

Hold at FF is -5.7 ps here, against -44.4 ps in ``top-route-7``: the
tree stage's repair now holds. The worst setup endpoint is a scan link
into ``g_tile[7].u_tile/scan_in[2]``, which the functional mode does not
time (``scan_en`` is held low there); the worst functional paths run
from slice 1's ``even_select`` registers to the lanes' ``input_slot0``
registers (-119.2 ps), through a NAND2x1 that drives 34.9 fF with a slew
of 567 ps (``grt_paths.rpt``). The stage's slew report after the second
route lists such nets again (the worst 756.8 ps at ``g_tile[7]``'s
``scan_in[2]``), which the resizer had repaired on the first route's
wires. The worst spine cut is at x = 124.8 um: 2,108 nets on 54.3% of
the horizontal tracks of M2, M4 and M6 (``top-route-7``: 2,071, 53.3%).

4. Detailed route, fill and final
=================================

The detailed route's two passes took 31 and 36 minutes at twelve
threads (``top-route-7``, on the older machine: 77 and 93), with a peak
of 33.7 GB, and left 28,653 and then 5,033 markers (``top-route-7``:
29,270 and 5,069):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 5033.
   [INFO DRT-0267] cpu time = 06:51:05, elapsed time = 00:36:17, memory = 29016.23 (MB), peak = 33701.65 (MB)
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    148      0     53      0      7      0      2      0
   EOL                  0    346      0     58      0     85      0      4      0      2      0      0
   Metal Spacing       32    106      0    645      0    186      0     23      0      4      0      1
   Recheck              7    391      0    256      0     26      0      0      0      0      0      0
   Short                0    179      1     55      3    135      0      4      0      1      0      0
   eolKeepOut           0   1623      0    238      0    388      0     18      0      6      0      0

They gather where they did before, in the middle of the spine
(``scripts/route_markers.py --bin 20``): 1,642 of the 5,033 lie in the
six 20 um squares at x 200 to 240 um, y 100 to 160 um.

.. code-block:: text

      401  x   220.0  y   120.0
      365  x   200.0  y   120.0
      306  x   220.0  y   140.0
      211  x   200.0  y   140.0
      196  x   220.0  y   100.0
      163  x   200.0  y   100.0

A count of the cells in every 20 um square of the global-routed database
(a scratch script, not in the repository) finds these squares at 50 to
60% cell area with 8,100 to 8,900 pins each, no denser than squares
elsewhere in the spine; nearly all of their cells are unnamed gates and
buffers of the flat netlist. What makes them the hardest to route is not
yet known.

The final stage (52 s, with extraction) reads, on its own parasitics:

.. code-block:: text

   slow  setup WNS  -151.8 ps  TNS    -2048.0 ps  hold WNS    -6.5 ps  TNS       -6.5 ps
   fast  setup WNS    -7.3 ps  TNS       -7.3 ps  hold WNS    -5.6 ps  TNS      -24.6 ps
   Design area 77215 um^2 74% utilization.

5. ECO stage
============

On the final stage's parasitics the ECO found 89 slew and capacitance
misses (``scan_en`` free) and repaired them with 93 buffers on 99 nets,
repaired setup to -46.7 ps on its own estimate (41 cells resized, 3
buffers, 1 clone) and hold with 35 buffers, and took up the wires of 502
nets (``top-route-7``: 3,811 hold buffers and 10,502 nets):

.. code-block:: text

   ECO: setup WNS -151.8 ps, hold WNS -6.5 ps, 89 slew and capacitance misses, 0 bare output ports, repairing
       final |       0 |      41 |        3 |      1 |    11 |    +0.0% |  -46.687 |    -5182.2 |      -99.0 |      9 | clone_1_u_distributor.u_word_gate.u_icg/ENA
       final |       0 |      35 |            0 |    +0.0% |   4.804 |   0.000 | g_bank[1].u_bank.u_macro/wdata_in[44]
   ECO: 502 nets to route again

Its detailed route, capped at two passes like the main route, again
worked the whole top: the first pass (26.6 minutes) left 9,973 markers
and the second (25.4 minutes) 4,992 (the routed database had 5,033), so
the recovery from ``DRT-1231`` was not called on. The stage took 3,546 s,
with a peak of 38.9 GB. On the stage's own extraction after the route:

.. code-block:: text

   slow  setup WNS   -69.3 ps  TNS     -242.0 ps  hold WNS    19.0 ps  TNS        0.0 ps
   fast  setup WNS   120.0 ps  TNS        0.0 ps  hold WNS     4.7 ps  TNS        0.0 ps
   slow registers          14446 sinks  min   379.5  mean   401.9  max   432.5 ps
   slow banks                 16 sinks  min   310.4  mean   350.6  max   370.8 ps
   slow tile pins              8 sinks  min   208.1  mean   216.6  max   230.9 ps

The resizer repaired slews on its wire estimates, and 20 pins still read
over the 320 ps limit on the extracted wires, the worst ``place12254/A``
at 587.8 ps. The route's markers by layer after the ECO:

.. code-block:: text

   CutSpcTbl            0      0      0      0    155      0     53      0     23      0      9      0
   EOL                  0    339      0     58      0     83      0      4      0      2      0      0
   Metal Spacing      254    492      0    624      0    184      0     23      0      4      0      1
   Short                0    221      1     59      3    143      0      8      0      1      0      0
   eolKeepOut           0   1617      0    233      0    374      0     18      0      6      0      0

The hand-off views of the top (one session a corner) followed in 5
minutes.

.. table:: Stage times of this run (AMD EPYC, 15 cores)

   ================================ ============ ===================================
   Stage                            Time         Threads
   ================================ ============ ===================================
   tile, RTL to hand-off views      27 min       12
   top synthesis                    2 min        Yosys
   top floorplan to detailed place  11 min       12 (global placement 526 s)
   top clock tree and repair        9 min        12 (tree 236 s)
   top global route and repair      17 min       12
   top detailed route, two passes   71 min       12
   top fill and final               2 min        12
   top ECO stage                    59 min       12 (route 52 min)
   top hand-off views               5 min        12
   ================================ ============ ===================================

6. Sign-off
===========

``make signoff`` ran ``scripts/signoff.sh`` at twelve threads on the
hand-off. The tile's run (354 s) and the top's (4,365 s):

.. code-block:: text

   SIGNOFF PASS tess_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF FAIL tess (not signed off): 19 passed; failed: record; open: placement, macros, routing, ir, drc, lvs, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check does not apply in a clone that has no copy of the
specification's limits beside it. Run from the working checkout with
``--only lock`` and output folders of their own, it passes at both
levels (``PASS  lock  2 of 2 items passed``).

The top's misses, each against its ``signoff/pending`` row, which this
run's figures now replace:

.. code-block:: text

   OPEN  placement    fail legal: check_placement: padding (8): g_tile[0].u_tile, g_tile[1].u_tile and 6 more
   OPEN  macros       fail overlap: 428440 overlaps: g_tile[0].u_tile and wire16508 at (66.69, 172.26), ...
   OPEN  drc          3 of 13 items passed: 564 markers in 10 rules on 213 of 1,064 windows
                      (M4.AUX.3 182, M4.S.1 154, M4.S.2 162, V4 36, V5 12, M5.S.2 8, V3 5, M6.S.2 4, V6 1)
   OPEN  lvs          fail shorts: 218 shorts: VDD to VSS to _03796_ to _06833_, rec_data[315] to rec_data[317], ...
   OPEN  routing      4 of 33 items passed: the router's own markers found again (M2 end-of-line
                      keep-outs 1,617, V3 cut spacing 155, ...)
   OPEN  electrical   fail slew/func/SS: 16 pins over; worst place12254/A 0.5878 ns (at most 0.32)
   OPEN  slack        fail setup/func/SS: -0.054499 ns, patch_valid to clone_1_u_distributor.u_word_gate.u_icg/ENA; 18 of 30581 endpoints miss
                      fail output_setup/func/SS: -0.06039 ns, g_tile[7].u_tile/scan_out[2] to scan_out[30]; 3 of 493 endpoints miss
   OPEN  clocks       fail slew/func/TT: 88.176 ps (at most 60), g_tile[5].u_slice.g_fifo_row[4].odd_entry[33]$_DFF_P_/CLK; 187 of 14541 pins over
   OPEN  ir           fail drop/VSS: 1.7581 % (at most 1.7), 12.3 mV at g_bank[7].u_bank.u_macro (370.192, 52.92)
   FAIL  record       14 of 21 items passed

Hold now passes in both modes at every corner (+4.7 ps at FF), and so
does shift-mode setup (+0.72 ns at SS), which ``top-route-7`` missed by
4.82 ns before the shift SDC's bound on ``scan_en`` was changed. The
placement and macros rows are the ``tool:`` rows, tried again here with
the same result. The record check compares the run's figures with
``runs/signoff.csv``, which held ``top-route-5``'s; it now holds this
run's (setup -60.4 ps, hold +4.7 ps, 11,373 um2 of cells, 948,791 um of
wire, 14 exceptions over 624 endpoints, 184.5 mW), and the check has not
been run on it since. From the run's figures: 71,848 placed cells,
215,802 cells over both levels, clock latency 401.9 ps at SS, skew among
the top's own registers 53.0 ps, 184.5 mW of which 162.1 mW in the banks.

The IR maps from this run (``make ir-maps-top``): the worst VDD drop is
8.45 mV (1.21%) at ``clkbuf_4_10_0_clk_regs`` (331.3, 97.5 um), next to
the east bay's banks, and the worst VSS drop 12.31 mV (1.76%) at bank 7
(370.2, 52.9 um), both in ``doc/images/tess_ir_vdd.txt`` and
``tess_ir_vss.txt``.

7. Own checks
=============

.. code-block:: text

   PASS fourstate (13 s)          8 passed, 0 failed
   PASS scan_tile (48 s)          4 passed, 0 failed
   PASS scan_top (317 s)          40 passed, 0 failed
   PASS tile_floorplan (1 s)
   FAIL top_floorplan (37 s)      FAIL  slice_notches  4698 of 10864 slice cells in their own tile's notch; 20491 cells in the eight notches
                                  PASS  keepouts       no cell on a tile's L or within 1.0 um of a bank
                                  PASS  utilization    22.8% of 51507 um2 of rows (cells 11742 um2, at most 60%)
   FAIL flat_timing (189 s)
   5 passed, 3 failed

.. code-block:: text

   Flat timing, sign-off netlists and parasitics (ns; limits: insertion 0.595, skew 0.100)
   Run           Setup WNS    Setup TNS   Hold WNS     Hold TNS  Insertion     Skew Parasitics Result
   func_FF          0.0915       0.0000     0.0047       0.0000     0.2845   0.0671 spef       PASS (exit 0)
   func_SS         -0.1138      -1.0747     0.0253       0.0000     0.4548   0.1444 spef       FAIL (exit 1)
   shift_FF         0.8145       0.0000     0.0047       0.0000     0.2845   0.0671 spef       PASS (exit 0)
   shift_SS         0.7218       0.0000     0.0253       0.0000     0.4548   0.1444 spef       FAIL (exit 1)

Skew across every register and bank of both levels is 144.4 ps at SS
(``top-route-7``: 162.3 ps), from the banks' read clocks (earliest,
310.4 ps) to tile 0's step buffer (454.8 ps); the tiles' registers alone
lie between 406 and 445 ps. Insertion is 454.8 ps (limit 595 ps). Flat
timing misses setup at SS in the functional mode, where sign-off, which
times the tiles by their Liberty views, does not: its worst paths run
from the ``scan_in`` ports into the tiles' scan inputs (``SI``, -113.8 ps
into tile 7), which the functional SDC holds off through ``scan_en`` but
whose setup arcs the flat timer still checks, and the worst data path
from tile 0's step buffer to its slice's ``entry_open`` misses by
22.8 ps. That the flat run times the ``SI`` pins in the functional mode
is a weakness of the project's own script, not yet mended; the same
links pass in shift mode (+0.72 ns).

The whole ``make signoff`` took 294.5 minutes (``real 294m31.848s``):
3 hours 25 minutes to the hand-off, 79 minutes of sign-off runs and 10
minutes of own checks, and ended with ``5 passed, 3 failed`` and make's
exit status 2.

.. image:: ../doc/images/tess_routed.png
   :width: 480
   :alt: Routed top after its ECO, run top-route-9

The routed top after its ECO, M1 to M7 drawn from its GDS
(``scripts/gds_picture.py``, as in ``make pictures``).

8. Not run
==========

* The ``record`` check against the updated ``runs/signoff.csv``: it runs
  with the next sign-off run.
* A route with more than two passes, or with fewer markers: the middle of
  the spine keeps a third of the markers however the flow has changed so
  far, and their cause is not known (section 4).
* The flat timing script's handling of ``SI`` pins in the functional
  mode (section 7).

CI (``bash .ci/run`` in a fresh clone, empty HOME, four threads) passed
16 of 16 at commit ``b917fb6``, which holds this record's figures; the
later commit adds only this line.
