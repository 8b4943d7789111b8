====================================================
top-route-5: the top's first GDS and sign-off run
====================================================

1. Run
======

The top was taken from ``top-route-2``'s global-routed database (flow of
commit ``4bfa592``) through detailed route, fill, final extraction and
GDS with the flow of commit ``b34cdb9``, by ``make`` in a build folder of
its own at twelve threads, with ``TOP_DRT_END_ITER=1`` and
``TOP_DRT_ALLOW_MARKERS=1``. The router counts its passes from 0, so a cap
of 1 gave two passes. The routed tile is that of ``top-route-1``.

``signoff run`` then judged the routed top whole, in both modes, on a
copy of the final folder taken before the ECO stage (``-D
final=build/tess/final_pre_eco``), first with the configuration of commit
``b34cdb9`` on three cores and then with that of ``a4e188f`` on twelve
(section 4). The project's own checks ran on the same database.
The ECO stage started on the routed database at the same time (section 6).

2. Detailed route
=================

.. image:: ../doc/images/tess_routed_top_route_5.png
   :width: 480
   :alt: Routed top, run top-route-5

The picture shows the routed top before its ECO, M1 to M7 from its GDS:
the eight tiles, the spine between their rows and the queue banks at the
east edge.

The router ran the same first pass as in ``top-route-2`` and then a
second. It was left with 4,994 markers, 403 of them shorts.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 29990.
   [INFO DRT-0267] cpu time = 14:31:40, elapsed time = 01:17:01, ...
   [INFO DRT-0199]   Number of violations = 4994.
   [INFO DRT-0267] cpu time = 19:32:14, elapsed time = 01:44:29, ...
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
   Metal Spacing        6    105      0    711      0    158      0     22      0      4      0
   Short                0    192      4     54      0    148      0      5      0      0      0
   eolKeepOut           0   1557      0    286      0    391      0     18      0     12      0

``scripts/route_markers.py`` places 1,982 of the markers (40%) in the six
20 um squares of the spine at x = 200 to 260 um and y = 120 to 160 um,
where ``top-route-2``'s markers also gathered, and 946 on the supply nets
(637 VSS, 309 VDD).

The same squares hold the most connected pins of the top, 14 to 15 a
square micron, but the placed tile holds 14.2 a square micron at its
median and 16.0 at most (10 um squares of its ``7_place.odb``) and routes
clean. Pin density alone does not explain the markers. The spine's
squares also carry every wire that runs east and west, on M2, M4 and M6
only, and this is where the two cases differ.

3. Timing
=========

The table gives the top's own timing at each step. Sign-off times the
tiles by their Liberty views; the flat figures come from section 5.

.. table:: Top timing, func mode

   ================================== =========== ========== ========== ===============
   Step                               SS setup    SS hold    FF hold    Source
   ================================== =========== ========== ========== ===============
   Global route (``top-route-2``)     -111.4 ps   -37.3 ps   -35.1 ps   flow estimate
   Routed, extracted                  -79.8 ps    -34.3 ps   -41.9 ps   flow, ``12_final``
   Sign-off                           -75.2 ps    -34.3 ps   -41.9 ps   ``signoff``
   Flat, both levels                  -167.8 ps   -34.3 ps   -41.9 ps   ``make flat-timing``
   ================================== =========== ========== ========== ===============

Sign-off's worst setup path runs from tile 5's ``step_valid[1]`` to its
slice's ``entry_head[0]`` (115 of 30,581 endpoints miss), and the worst
hold at FF is bank 3's write data from lane 1 (1,449 endpoints). In shift
mode setup misses by 5.06 ns at SS on 88 endpoints, all behind the
scan-enable tree, whose trunk is bare in this database (5.58 ns at
``scan_en_trunk_4814820/A``). That is the cause named in ``top-route-2``,
which the main line's flow has mended since commit ``d192e7b``, and which
the ECO stage repairs. Slew misses 268 pins at SS, all on that tree.

4. Sign-off
===========

The first whole run, with the configuration of commit ``b34cdb9`` on
three cores, failed these checks before it was stopped during its drc
check, to be run again on twelve cores:

.. code-block:: text

   FAIL  structure    4 of 6 items passed, 123 s
           fail constant_output: 104 constant outputs not listed under [[allow]] ...
           fail unread_input: 2 unread inputs not listed under [[allow]] ...: apb_addr[0], apb_addr[1]
   FAIL  crossings    3 of 5 items passed, 310 s
           fail unlisted/func: 86 crossings with no [[crossing]] entry: ...
   FAIL  lvs          6 of 7 items passed, 1595 s
           fail shorts: 198 shorts: VDD to VSS to _01482_ to _06555_, _00089_ to _31826_, ...
   FAIL  electrical   7 of 13 items passed, 2452 s
           fail slew/func/SS: 268 pins over; worst scan_en_trunk_4814820/A 5.581 ns (at most 0.32), ...
   FAIL  slack        31 of 42 items passed, 2457 s
           fail setup/func/SS: -0.075165 ns (at least 0), g_tile[5].u_tile/step_valid[1] to ...
           fail setup/shift/SS: -5.062 ns (at least 0), scan_en to u_apb_slave.u_held_gate.u_icg/SE; ...
           fail hold/func/FF: -0.041917 ns (at least 0), g_lane[1].u_lane.write_odd[9]$_DFF_P_/QN to ...

The constant outputs are bits 45 to 57 of every record, which the record
format leaves zero, and the registers ignore the two byte-address bits.
The crossings are the APB handshake between ``pclk`` and ``clk``, which
the configuration had not listed, and the resets in shift mode. Commit
``a4e188f`` lists them all. The held request is listed as ``other``,
because the ``clk`` end samples it every clock and reads it only after the
synchronized toggle has changed, so no enable follows from the
synchronizer. Sign-off takes that entry on its reason alone.

The second whole run, with that configuration on twelve cores, took 85
minutes and ended in SIGNOFF FAIL with 22 checks passed:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 1840 s
   FAIL  electrical   7 of 13 items passed, 2201 s
   FAIL  slack        31 of 42 items passed, 2213 s
   FAIL  ir           0 of 2 items passed, 3432 s
           fail drop/VDD: 3.097 % (at most 1.7), 21.7 mV at g_bank[5].u_bank.u_macro (370.192, 225.84)
           fail drop/VSS: 2.1151 % (at most 1.7), 14.8 mV at g_bank[1].u_bank.u_macro (347.728, 225.456)
   FAIL  clocks       14 of 16 items passed, 3449 s
           fail slew/func/TT: 79.414 ps (at most 60), g_tile[2].u_slice.g_fifo_row[0].even_entry[39]$_DFF_P_/CLK; 86 of 14541 pins over
   FAIL  drc          3 of 13 items passed, 4349 s
           fail rule/M4.AUX.3: 190 of 'M4 may not bend' at (206.05, 130.42) in tess, ...
           note: the deck ran on 213 of the die's 1064 windows; --seed draws others
   FAIL  routing      4 of 31 items passed, 5102 s
           fail rules/Lef58EolKeepOut/M2: 1557 in .../routing/violations.txt: ...
   SIGNOFF FAIL tess (not signed off): 22 passed; failed: routing, ir, drc, lvs, slack, clocks, electrical

Lvs, electrical and slack failed as in the first run. The routing check
finds the router's own markers again (383 shorts, 1,557 M2 end-of-line
keep-outs, 680 M3 spacings). The drc check judged a fifth of the die and
found 561 markers in ten rules that stock blocks do not break, the
densest at x = 200 to 220 um and y = 120 to 160 um. The tree's leaves in
tile 2's slice miss the clock slew limit at TT.

The static IR drop at the power-virus power (185.3 mW for the top) misses
on both rails, and every hot spot lies in the east bay, at the banks and
the drain (``make ir-maps-top``):

.. code-block:: text

   21.68 mV  x  370.19  y  225.84  g_bank\[5\].u_bank.u_macro
   21.46 mV  x  370.19  y  188.26  g_bank\[4\].u_bank.u_macro
   21.21 mV  x  370.19  y   90.17  g_bank\[6\].u_bank.u_macro

.. image:: ../doc/images/tess_ir_vdd.png
   :width: 374
   :alt: Top VDD drop map, run top-route-5

The VDD bumps' last column lies at x = 325 um, some 45 um west of the
banks; the source generator leaves out the next column, at 375 um,
because its centre lies 0.6 um beyond the die's edge, although half of
its pad covers the unit. VSS misses too, with a column at 350 um, so the
banks' own connection to the grid (M4 to M5 only) is a second suspect.
Neither cause has been tested. The early IR run (``top-ir-early-2``)
read 1.27% with an estimated power map.

5. Own checks
=============

The project's own checks ran on the same routed database. The flat
timing read sign-off's netlists and parasitics of both levels.

.. table:: Own checks on the routed top

   ====================================== ======== =============================================
   Check                                  Result   Figure
   ====================================== ======== =============================================
   Four-state simulation after reset      PASS     8 control outputs known after reset
   Scan shift through every chain         PASS     40 chains, 944 or 945 flops each
   Top floorplan check                    PASS     33.7% of 35,697 um2 of rows, 11.898 um gaps
   Flat timing, func, SS                  FAIL     setup -167.8 ps, skew 127.8 ps
   Flat timing, func, FF                  FAIL     hold -41.9 ps, skew 60.4 ps
   Flat timing, shift, SS and FF          FAIL     setup -5.07 and -4.75 ns (scan-enable tree)
   ====================================== ======== =============================================

Flat timing reached 44,694 registers. Insertion delay from the ``clk``
port was 471.4 ps at SS and 300.5 ps at FF (limit 595 ps), and skew across
the hierarchy was 127.8 ps at SS (limit 100 ps) and 60.4 ps at FF. The
latest sink is a register of tile 7's slice (471.4 ps), the earliest a
bank's read clock (343.6 ps).

Flat setup at SS is 92.6 ps worse than sign-off's top-only figure. The
worst flat paths run from the distributor's ``handoff_data`` registers
into the tiles' ``patch_word`` registers (-167.8 ps into tile 7's
``in_data[24]``), where 676 ps pass from the top's driver (``BUFx6f``) to
the output of the first hold buffer inside the tile. The tile's views give
that input 0 fF, so the top's repair sized its driver without that load.

The floorplan check first failed its utilization item at 100% on this
database, because it counted the fillers; it now leaves them out
(commit ``6969efe``).

6. ECO stage
============

The ECO stage read the final database and its parasitics, found setup at
-79.8 ps, hold at -41.9 ps and 1,063 slew and capacitance misses (with
``scan_en`` free), and repaired them: 580 buffers on 313 nets for slew,
59 cells resized and 7 cloned for setup (-77.1 ps), and 3,056 hold
buffers. It then took up the wires of 10,618 nets, and its incremental
global route of 8,908 nets ran on one thread for 2 hours 15 minutes
without ending (it disabled one clock net's non-default rule to reduce
congestion, ``GRT-0273``), and it was stopped to free the machine. The
stage has not yet been seen to end on a routed top.

7. Findings
===========

* The tile's abstract, written by ``write_abstract_lef`` with its default
  bloat, obstructs only the tile's own shapes on M2 to M6 (2,146
  rectangles on M4, 35 on M6), so the top's router may use the free
  tracks over a tile. The plan has the top cross a tile only on M7. Wires
  over a tile are in neither level's parasitics.
* The top's power grid runs some of its M6 straps over the tiles' lower
  legs, where the abstract has no M6 obstruction: 3,616 shapes on M5, M6
  and V6 over an L in ``4_grid.odb``. A grid run with M1 to M6
  obstructions over each L during ``pdngen`` leaves none, and keeps the
  tiles' 3,220 M6-M7 vias as they are.
* The notches can hold cells: with rows created in each notch and the
  tile master read as ``COVER`` during global placement, legalisation and
  the placement check, 12,748 cells went into the notches and none onto
  an L, and taps and rails reach the notch rows when ``tapcell`` runs on
  joined rows. These were trials on copies of ``4_grid.odb`` outside the
  flow; none is in the main line yet.

8. Not run or not finished
==========================

* The ECO stage's route, and so the top's hand-off views (abstract,
  Liberty, netlist, SPEF). Sign-off and the own checks judged the routed
  top before its ECO.
* The drc check of the whole die: the deck ran on 213 of its 1,064
  windows.
* The tile was not routed or signed off again; its databases and
  sign-off run are those of ``top-route-1``.
* ``make signoff`` from a clean checkout.
