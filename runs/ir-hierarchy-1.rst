==================================================================
ir-hierarchy-1: IR drop of both levels at 1.25 times virus power
==================================================================

1. Run
======

The target ``ir-hierarchy`` read the sign-off IR results of run
``top-route-9`` (flow of commit ``e3c3d98``) at both levels, the routed
tile and top databases that those sign-off runs read, and the tile
abstract that the top was built with. Nothing was solved again. The
fragment was read beside the Makefile, whose include line it did not yet
have:

.. code-block:: text

   make -f Makefile -f flow/ir_hierarchy.mk ir-hierarchy

The run took 68 s at one thread, 27 s of it in the two OpenROAD sessions
that list every instance's box.

A cell inside a tile copy sees the top's drop at the copy's M6 supply pins
plus the tile's own drop from those pins. The tile's run feeds its 20 pin
shapes of each net as ideal sources, and the top's run counts each copy as
one sink tied to all 20 of them, so the two solutions meet at the pins.
The pins are taken from the abstract and placed through each copy's
location and orientation. Their centres must average to the copy's node
in the top's voltage map within 2 nm, and every placed pin must hold a
node of the top's M6 grid in its current map. OpenROAD's solver ties each
pin to the sink through 1 mOhm, so no pin differs from the copy's node by
more than 16 uV at the run's power. The database that lists the boxes must
have the checksum that the sign-off report gives for its input.

2. Power and scale factors
==========================

Both IR runs were made at power-virus power, as the next table shows. The
power of an IR run is the sum of the instance powers in the solver's
script, which must match the total in its log. The power-virus power is
the power check's figure in the same sign-off report.

.. table:: Power of the IR runs

   ===== ========== ============= ====== ==========================================================
   Level IR run     Virus power   Factor Source of the power
   ===== ========== ============= ====== ==========================================================
   tile  11.199 mW  11.199 mW     1.25   ``test=power_virus``, busiest window of ``g_tile[0]``,
                                         5,394.46 to 9,265.89 ns, mode ``func``, TT
   top   184.516 mW 184.516 mW    1.25   same test, fitting-patch window, 144.985 to 5,393.55 ns,
                                         mode ``func``, TT
   ===== ========== ============= ====== ==========================================================

The factor is 1.25 times the virus power over the power of the IR run. The
solver draws each instance's power as a fixed current at 0.7 V, so the
static drop scales with it exactly. The top's 184.516 mW are made up as
follows.

.. table:: Power of the top's IR run

   ==================== ========== ===============================================
   Group                Power      Source
   ==================== ========== ===============================================
   Tile copies, 8       89.593 mW  11.199 mW each, the tile's own run
   Queue banks, 8       72.552 mW  Liberty 48.552 mW plus ``macro_mw`` 3.0 mW each
   Top's own cells      22.371 mW  the top's window of the same test
   ==================== ========== ===============================================

3. Drop by tile copy
====================

Every copy and the top's own cells lie within the specification's 3% of
0.7 V (21.0 mV) at 1.25 times power-virus power. The tile's own worst
drop, 1.677 mV on VDD and 1.519 mV on VSS at ``clkbuf_3_2__f_u_stitcher.stage_clk``,
is added to the top's drop at each copy's pins. The table gives the top's
drop at the pins from the run and the sum at 1.25 times.

.. table:: Drop at 1.25 times power-virus power

   ================ ====== ========== ========== ========== ========== =======
   Where            Orient Top VDD    Top VSS    Sum VDD    Sum VSS    Worst
   ================ ====== ========== ========== ========== ========== =======
   ``g_tile[0]``    R0     2.000 mV   2.381 mV   4.596 mV   4.875 mV   0.696%
   ``g_tile[1]``    MY     2.378 mV   2.395 mV   5.069 mV   4.892 mV   0.724%
   ``g_tile[2]``    R0     2.360 mV   2.141 mV   5.046 mV   4.575 mV   0.721%
   ``g_tile[3]``    MY     2.427 mV   2.627 mV   5.130 mV   5.182 mV   0.740%
   ``g_tile[4]``    MX     1.903 mV   2.599 mV   4.475 mV   5.147 mV   0.735%
   ``g_tile[5]``    R180   2.338 mV   2.541 mV   5.019 mV   5.075 mV   0.725%
   ``g_tile[6]``    MX     2.314 mV   2.322 mV   4.989 mV   4.801 mV   0.713%
   ``g_tile[7]``    R180   2.389 mV   2.894 mV   5.082 mV   5.516 mV   0.788%
   Top's own cells  --     8.448 mV   12.307 mV  10.560 mV  15.384 mV  2.198%
   ================ ====== ========== ========== ========== ========== =======

The worst copy is ``g_tile[7]`` on VSS, 5.52 mV (0.79%), at the stitcher's
clock buffer placed at (273.20, 39.42) um. The top's own cells reach
2.20% on VSS at bank 7 and 1.51% on VDD at ``clkbuf_4_10_0_clk_regs``.
At power-virus power the top's VSS figure is 1.76%, over the top's share
of 1.7%, which is the miss that sign-off's ir check reports. The top's own
cells have no tile drop to add, so they stay within the whole budget of
2.4% (3% at 1.25 times). From ``build/ir_hierarchy/ir_hierarchy.txt``:

.. code-block:: text

   g_tile[7].u_tile   R180   VSS    2.894   1.519    4.413    5.516  0.788  ok    clkbuf_3_2__f_u_stitcher.stage_clk (273.20, 39.42)
   top cells                 VSS   12.307   0.000   12.307   15.384  2.198  ok    g_bank[7].u_bank.u_macro (370.19, 52.92)

   A copy's top drop is the solver's node, joined to each of its 20 pins per net; no pin differs from it by more than 16 uV.
   PASS: every copy and the top within 3%

4. Hot spots
============

The five worst spots of each rail are given below at 1.25 times
power-virus power, at least 2 um apart in the tile and 6 um apart in the
top. Each node must lie in the database box of the cell that the map
names, and a node that lies on a filler is named by the nearest logic cell
within 1 um. The unit is the first part of the cell's hierarchical name.
Cells without one, such as clock-tree buffers named after their net, are
counted under ``top``, which in the tile means the tile's own top module.

.. table:: Tile hot spots

   ==== ======== ===== ================ ========================================== ========
   Net  Drop     Share Place            Cell                                       Unit
   ==== ======== ===== ================ ========================================== ========
   VDD  2.096 mV 0.30% (56.32, 69.93)   ``clkbuf_3_2__f_u_stitcher.stage_clk``     top
   VDD  1.607 mV 0.23% (57.56, 79.65)   ``clkbuf_3_3__f_u_stitcher.stage_clk``     top
   VDD  1.464 mV 0.21% (50.60, 96.39)   ``clkbuf_3_6__f_u_stitcher.stage_clk``     top
   VDD  1.381 mV 0.20% (47.20, 101.25)  ``clkbuf_3_7__f_u_stitcher.stage_clk``     top
   VDD  1.320 mV 0.19% (39.26, 81.27)   ``clkbuf_3_1__f_u_stitcher.stage_clk``     top
   VSS  1.899 mV 0.27% (56.32, 69.66)   ``clkbuf_3_2__f_u_stitcher.stage_clk``     top
   VSS  1.512 mV 0.22% (47.36, 101.52)  ``clkbuf_3_7__f_u_stitcher.stage_clk``     top
   VSS  1.506 mV 0.22% (50.60, 96.12)   ``clkbuf_3_6__f_u_stitcher.stage_clk``     top
   VSS  1.475 mV 0.21% (30.78, 90.18)   ``clkbuf_3_4__f_u_stitcher.stage_clk``     top
   VSS  1.412 mV 0.20% (20.25, 63.18)   ``clkbuf_2_3__f_clk_regs``                 top
   ==== ======== ===== ================ ========================================== ========

.. table:: Top hot spots

   ==== ========= ===== ================ ========================================== ====================
   Net  Drop      Share Place            Cell                                       Unit
   ==== ========= ===== ================ ========================================== ====================
   VDD  10.560 mV 1.51% (331.29, 97.47)  ``clkbuf_4_10_0_clk_regs``                 top
   VDD  9.476 mV  1.35% (370.19, 90.17)  ``g_bank[6].u_bank.u_macro``               ``g_bank[6].u_bank``
   VDD  9.069 mV  1.30% (373.41, 169.29) ``u_drain.rec_data[355]$_SDFF_PN0_``       ``u_drain``
   VDD  9.016 mV  1.29% (370.19, 188.26) ``g_bank[4].u_bank.u_macro``               ``g_bank[4].u_bank``
   VDD  8.721 mV  1.25% (364.34, 94.77)  ``clkbuf_bank_14_4``                       top
   VSS  15.384 mV 2.20% (370.19, 52.92)  ``g_bank[7].u_bank.u_macro``               ``g_bank[7].u_bank``
   VSS  15.322 mV 2.19% (370.19, 90.55)  ``g_bank[6].u_bank.u_macro``               ``g_bank[6].u_bank``
   VSS  14.937 mV 2.13% (370.19, 187.87) ``g_bank[4].u_bank.u_macro``               ``g_bank[4].u_bank``
   VSS  14.839 mV 2.12% (373.52, 169.56) ``u_drain.rec_data[355]$_SDFF_PN0_``       ``u_drain``
   VSS  14.764 mV 2.11% (370.19, 225.46) ``g_bank[5].u_bank.u_macro``               ``g_bank[5].u_bank``
   ==== ========= ===== ================ ========================================== ====================

The spots at (50.60, 96.39), (47.20, 101.25), (50.60, 96.12), (373.41,
169.29), (364.34, 94.77) and (373.52, 169.56) um are nodes on fillers.
Every top spot lies in the east bay. Six are banks of the outer column
(x = 370.19 um), two are the same output register of the drain by the east
edge, and two are clock buffers.

The tile's worst spots are not beside the notch where the grid narrows.
Below the notch's top edge (y under 54.54 um) the L is half as wide and
its M6 straps half as long, and that lower arm holds 70.6% of the named
cells of ``u_point`` and 77.1% of those of ``u_setup``, the units whose
RTL holds the tile's multiplies. All ten tile spots lie in the upper bar,
and eight of them over the notch, 15 to 47 um above its top edge, on the
clock tree of the stitcher's stage clock. The worst drop of each region
is given below.

.. table:: Worst tile drop by region at 1.25 times power-virus power

   ============================== ======== ======== ===========================================
   Region                         VDD      VSS      Worst cell on VDD
   ============================== ======== ======== ===========================================
   Lower arm, beside the notch    1.194 mV 1.329 mV ``clkbuf_1_0__f_u_point.stage_clk``
   Upper bar, over the notch      2.096 mV 1.899 mV ``clkbuf_3_2__f_u_stitcher.stage_clk``
   Upper bar, west of the notch   1.267 mV 1.475 mV ``clkbuf_3_5__f_u_stitcher.stage_clk``
   ============================== ======== ======== ===========================================

The maps below, drawn by the same target with ``scripts/ir_map.py``,
show the drop at 1.25 times power-virus power, with the worst drop in each
square (2 um in the tile, 6 um in the top) from white to dark red. The
excerpts beside them (``ir_tile_vdd.txt``,
``ir_tile_vss.txt``, ``ir_top_vdd.txt`` and ``ir_top_vss.txt``) list their
worst squares. A tile copy draws as one point in the top's maps, at its
sink node.

.. image:: ../doc/images/ir_tile_vdd.png
   :width: 288
   :alt: Tile VDD drop at 1.25 times power-virus power, run ir-hierarchy-1

.. image:: ../doc/images/ir_top_vss.png
   :width: 480
   :alt: Top VSS drop at 1.25 times power-virus power, run ir-hierarchy-1

5. Deliberate failures
======================

``make ir-hierarchy-bad`` passed in 37 s, because each of its four runs
stopped with its own message and exit status: the tile's VDD map cut
inside a row, the same map cut after a whole row, the top's VSS map
missing, and a 20 mV drop planted in the tile's VDD map and log.

.. code-block:: text

   ir_hierarchy: ERROR: .../bad/cut/tess_tile/ir/VDD.voltage.csv:21973: unparsed row 'FILLER_163_84,VDD,M1,5.13'
   ir_hierarchy: ERROR: .../bad/short/tess_tile/ir/VDD.voltage.csv: 49999 rows for the 106139 instances of the database, so the map is cut or belongs to another layout
   ir_hierarchy: ERROR: .../bad/missing/tess/ir/VSS.voltage.csv: missing
     g_tile[0].u_tile   R0     VDD    2.000  20.000   22.000   27.500  3.929  OVER  load_slew3751 (33.08, 239.77)
   FAIL: a figure is over 3%

The first three exit with 2 and the last with 1. In a scratch run with MX
and MY swapped in the pin placement, the pin check stopped the script:

.. code-block:: text

   ir_hierarchy: ERROR: g_tile[1].u_tile VDD: pins mapped to a mean of (115.655, 225.639), but the solver's node is at (133.537, 222.033)

6. Not checked
==============

* The top's solver ties a copy's pins together through its sink, so each
  copy has one drop at all 20 pins, a current-weighted mean. The top's
  grid voltage along a copy's pins is not in sign-off's files, and a pin
  farther from the bumps than that mean sits lower. The copies' sums can
  be optimistic by that spread. A flat run, or a tile model that keeps
  the resistance between its pins, would bound it.
* All eight copies draw the busiest window of ``g_tile[0]`` alone, while
  the top's cells draw the fitting-patch window, and the tile's worst drop
  is added at full value to every copy. Both make the sums pessimistic.
* Each bank draws its Liberty power (6.07 mW) plus the 3.0 mW of
  ``macro_mw``, 9.07 mW in all, against the specification's 3 mW. The
  bank bay's figures, where the top's worst spots lie, are pessimistic by
  an amount that only a new solve could give. The banks' own internal
  drop is not modelled.
* The bumps are ideal sources on the M9 pads. Package and bump resistance,
  dynamic drop and current density are not judged.
* The top's lvs check in ``top-route-9`` found shorts, VDD to VSS among
  them. These figures are those of the database's nets, not of the drawn
  layout.
