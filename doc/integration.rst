==========================================
Porbandar-TESS integration notes
==========================================

1. Overview
===========

Porbandar-TESS is delivered as one hard macro, ``tess``, 374.382 um wide
and 278.640 um tall, which contains eight placed copies of the hardened
tile ``tess_tile`` and eight ``fakeregfile_128x64`` queue macros. A
graphics cluster places one unit, and the GPU carries twelve. The unit's
signals route on M1 to M7, and M8 and M9 carry power only. Its ports,
registers and their outcomes are given in the interface document, and its
function, budgets and floorplan in the specification.

Every figure in these notes comes from run ``top-route-9`` unless another
run is named. The timing models were compared with flat timing in run
``views-1``, on the same routed databases.

2. Hand-off views
=================

``make handoff`` writes the views of both levels from the routed databases
after their ECO stages, in ``build/tess/views`` and
``build/tess_tile/views``. Each Liberty corner is written in an OpenROAD
session of its own. The views of the unit are listed below.

.. table:: Hand-off views of the unit

   ======================== ============================================ =========
   File                     Contents                                     Committed
   ======================== ============================================ =========
   ``tess.gds``             layout, queue macros left as empty cells     no
   ``tess.lef``             abstract, 12.8 MB                            no
   ``tess_ss.lib``          timing model at SS (0.63 V, 100 C)           yes
   ``tess_tt.lib``          timing model at TT                           yes
   ``tess_ff.lib``          timing model at FF                           yes
   ``tess.v``               netlist, 66 MB                               no
   ``tess.spef``            parasitics of the single RC corner, 179 MB   no
   ``tess_func.sdc``        constraints of the functional mode           yes
   ``tess_shift.sdc``       constraints of the scan shift mode           yes
   ``tess_model.sdc``       functional SDC less its drivers, which the   no
                            models were written from
   ======================== ============================================ =========

The flow extracts one RC corner, because the kit ships one set of
extraction rules, so the one SPEF serves all three models. A text view
under 2 MB is committed under ``views/`` by ``make views-commit``, and
sign-off's rebuilt check compares it with the view just built. The tile's
views follow the same pattern, and its abstract, three models and both SDC
files are committed.

The unit's SDC files read the sign-off tool's SDC helper for
``at_mean_arrival``. A chip flow that lacks it must give each port budget
the clock latency of section 4.2 as its reference.

3. Physical views
=================

3.1 Pins
--------

Every signal pin is a 0.5 x 0.024 um rectangle on M4 at the die edge,
within the height of the spine. The west edge carries 300 pins at a
0.192 um pitch and the east edge the record port's 523 pins at a 0.096 um
pitch. The groups are listed below from south to north. The bits of a bus
rise northwards, and the y values are pin centres.

.. table:: Signal pins

   ====== ===== ================================================================ =====================
   Edge   Pins  Ports, south to north                                            y (um)
   ====== ===== ================================================================ =====================
   west   40    ``scan_out[0]`` to ``scan_out[39]``                              110.460 to 117.948
   west   40    ``scan_in[0]`` to ``scan_in[39]``                                118.140 to 125.628
   west   3     ``scan_en``, ``patch_ready``, ``patch_valid``                    125.820 to 126.204
   west   128   ``patch_data``                                                   126.396 to 150.780
   west   4     ``rst_n``, ``clk``, ``pclk``, ``presetn``                        150.972 to 151.548
   west   5     ``apb_sel``, ``apb_enable``, ``apb_write``, ``apb_ready``,       151.740 to 152.508
                ``apb_slverr``
   west   80    ``apb_addr``, ``apb_strb``, ``apb_wdata``, ``apb_rdata``         152.700 to 167.868
   east   130   lane 1: ``rec_data[255:128]``, ``rec_keep[3:2]``                 114.108 to 126.492
   east   130   lane 3: ``rec_data[511:384]``, ``rec_keep[7:6]``                 126.588 to 138.972
   east   3     ``rec_ready``, ``rec_valid``, ``rec_last``                       139.068 to 139.260
   east   130   lane 2: ``rec_data[383:256]``, ``rec_keep[5:4]``                 139.356 to 151.740
   east   130   lane 0: ``rec_data[127:0]``, ``rec_keep[1:0]``                   151.836 to 164.220
   ====== ===== ================================================================ =====================

Bits 45 to 57 of every record are tied to zero (specification, section
3.8), so 104 ``rec_data`` pins are driven by constants and have no timing
arc.

3.2 Abstract and layout
-----------------------

The abstract obstructs the unit's shapes on M1 to M9. Its only OVERLAP
obstructions are the sixteen rectangles of the eight tiles' L, none over
the spine, the pockets or the bank bay, so a chip placer that reads
OVERLAP as the outline could take those for free space. The chip must
keep its own cells out of the unit's whole box with a placement blockage.

The abstract's supply pins are the ends of the grid's straps and rails at
the die edge, on M1, M2, M6 and M8. The M9 straps, which the bumps land
on, appear in the abstract only as obstructions, so the bump connection
must be taken from the GDS.

The queue macros have no layout in the kit. The unit's GDS keeps them as
empty cells, and the chip's assembly must merge their layout.

4. Clocks and port timing
=========================

4.1 Clocks
----------

Both clocks enter on the west edge. ``clk`` and ``pclk`` are asynchronous,
and the unit crosses between them itself. The periods of each mode are
given below.

.. table:: Clocks

   ======== ============= ============= ======================
   Clock    ``func``      ``shift``     Domain
   ======== ============= ============= ======================
   ``clk``  909 ps        10 ns         tiles, top, queue
   ``pclk`` 5 ns          10 ns         APB slave
   ======== ============= ============= ======================

``presetn`` may fall during an APB access only while ``clk`` runs at least
1.6 times as fast as ``pclk``. Either clock may stop while the other runs,
and an APB access then waits until ``clk`` runs.

4.2 Clock latency
-----------------

The SDC counts every port budget from the mean clock arrival at the
unit's own registers, measured at each corner. The registers of the
neighbouring units that meet these ports must be clocked at the same
latency from the unit's clock pin, or the difference is taken from the
budgets of section 4.3. Sign-off's figures are given below.

.. table:: Clock latency from the clock pin to the unit's registers (sign-off, top-route-9)

   ======== ========== ========== ==========
   Clock    SS         TT         FF
   ======== ========== ========== ==========
   ``clk``  401.9 ps   305.6 ps   252.7 ps
   ``pclk`` 114.7 ps   84.5 ps    67.8 ps
   ======== ========== ========== ==========

The latency changes with the corner, so the neighbours' clock tree should
be built of the same cells as the unit's (``BUFx12f``) to track it. At SS
the unit's ``clk`` registers lie from 379.5 to 432.5 ps and the tile
registers from 406.1 to 454.8 ps (flat timing). The models' clock-tree
attributes must not be used to balance the chip's tree (section 7.3).

4.3 Port budgets
----------------

The budgets below apply to both directions of each port, from the
reference of section 4.2. Inputs are driven by ``BUFx4_ASAP7_75t_L``
(``BUFx8_ASAP7_75t_L`` on the clocks) and every output carries 10 fF.

.. table:: Delay outside the unit in ``func``

   ============== ========= ====================== =========
   Ports          Clock     Maximum                Minimum
   ============== ========= ====================== =========
   ``patch_*``    ``clk``   410 ps                 0 ps
   ``rec_*``      ``clk``   455 ps                 0 ps
   ``apb_*``      ``pclk``  2.0 ns                 0 ns
   ``scan_*``     ``clk``   454.5 ps               0 ps
   ``scan_*[39]`` ``pclk``  2.5 ns                 0 ns
   ============== ========= ====================== =========

In ``shift`` every port is held to half of the 10 ns period. ``scan_en``
is held low by case analysis in ``func``. The reset pins are bounded to
one ``clk`` period from the pin to their synchronizers and have no hold
requirement.

5. Resets
=========

``rst_n`` resets the ``clk`` domain and ``presetn`` the APB slave. Each
may be asserted at any time, without a clock, and is released through a
two-flop synchronizer and two further flops inside the unit. The internal
reset rises at the second clock edge after the pin falls and falls at the
fourth edge after it rises, or the fifth when the pin rises within the
first flop's recovery window. ``clk`` must run for at least five cycles
after ``rst_n`` rises before the first transfer on the patch and record
ports is expected. At any clock periods, an APB access is performed
normally when the ``pclk`` edge that ends the first cycle of its access
phase comes at or after the last edge of this count, in which each step
counts edges after the last edge of the step before: after ``presetn``
rises, 3 ``pclk``, 4 ``clk``, 5 ``pclk``, 4 ``clk`` and 4 ``pclk`` edges;
after ``rst_n`` rises, 3 ``clk``, 4 ``pclk``, 4 ``clk``, 4 ``pclk``, 1
``clk`` and 1 ``pclk`` edge. At the rated periods its setup phase may
therefore start at the tenth ``pclk`` edge after ``presetn`` rises, or the
eighth after ``rst_n`` rises. These figures hold for a pulse shorter than a
cycle and with metastability counted at every synchronizer. An access that
starts earlier may end with ``apb_slverr``. The effect of each reset alone is given below.

.. table:: Resets

   ============ ==========================================================================
   Reset        Effect
   ============ ==========================================================================
   ``rst_n``    Clears every ``clk`` register, the tiles, queue, configuration registers
                and counters. Patches in flight are lost and the next patch gets tag 0.
                An APB access whose request reaches the ``clk`` end before the internal
                reset rises is performed, and later ones end with ``apb_slverr``.
   ``presetn``  Clears the APB slave and the crossing. Registers and counters keep their
                values and patches keep flowing. A pending access is performed only if its
                request had already reached the ``clk`` end.
   ============ ==========================================================================

The specification, section 6.3, gives the full behaviour.

6. Test
=======

The unit has 40 scan chains, ``scan_in[n]`` to ``scan_out[n]``, which
shift at 100 MHz on both clocks with ``scan_en`` high. The chains are
listed below.

.. table:: Scan chains

   ========== =========== ====================================================================
   Chains     Clock       Contents
   ========== =========== ====================================================================
   0 to 31    ``clk``     tile ``t`` chain ``c`` is chain ``4t + c``, 944 or 945 tile flops
                          between two top-level registers beside the west edge
   32 to 38   ``clk``     registers of the top in the ``clk`` domain
   39         ``pclk``    registers of the top in the ``pclk`` domain
   ========== =========== ====================================================================

ASAP7's scan flop has only an inverted output, so every scan flop inverts
the bit it shifts, and the pattern generator must allow for it. Each tile
chain starts and ends on a plain register of the top (``scan_head`` and
``scan_tail``), which makes it two bits longer than the tile's chain. These
two registers do not invert, so a tile chain inverts once for each tile
flop. The reset synchronizers are not on a chain. Clock gates pass the
clock while ``scan_en`` is high. ``scan_en`` reaches every flop and clock
gate of both levels through a buffer tree, and is timed in ``shift`` only.

7. Timing models
================

7.1 Contents
------------

Each model is written from the routed unit in the functional mode, with
the tiles represented by their own models, ``scan_en`` held low and the
extracted parasitics read. It has a setup and a hold constraint for every
registered input, to the clock that captures it, a clock-to-output delay
against load for every output, and a setup constraint for each reset pin.
The constraints are relative to the edge at the clock pin, so they include
the unit's clock latency. The model writer sets aside the SDC's port
budgets, loads and derates, so the chip applies its own.

7.2 Agreement with flat timing
------------------------------

Every arc of the three models was compared with flat timing of the routed
unit, in which both levels are linked as netlists with their own SPEF, at
10 fF on every output and without derates. The differences are given
below, as the model's value less the flat one.

.. table:: Model less flat timing, worst difference over each group (views-1)

   ================================== ====== ========== ========== ==========
   Ports and check                    Arcs   SS         TT         FF
   ================================== ====== ========== ========== ==========
   Patch, APB, record and reset       360    0.00 ps    0.00 ps    0.00 ps
   inputs, setup and hold
   Patch, APB and record outputs      453    -4.15 ps   -3.14 ps   -2.61 ps
   Chains 32 to 39, every arc         24     -0.74 ps   -0.69 ps   -0.66 ps
   Chains 0 to 31, ``scan_in`` setup  32     -48.38 ps  -36.12 ps  -27.76 ps
   Chains 0 to 31, ``scan_in`` hold   32     +40.13 ps  +32.32 ps  +22.04 ps
   Chains 0 to 31, ``scan_out``       32     -92.52 ps  -89.62 ps  -86.26 ps
   ================================== ====== ========== ========== ==========

Every path that stays in the top agrees within 4.15 ps. The ports of
chains 0 to 31 meet a tile pin, and there the models are optimistic by up
to 48 ps on input setup and 93 ps on output delay. The tile's model takes
a sharp transition at its pins, while the scan nets, driven by small
buffers over long wires, reach the tiles with up to 294 ps of transition,
and its output tables take the top's wire as a lumped load. The check's
tolerance is 10 ps on every arc, which these 96 arcs do not meet.

In ``top-route-9`` each tile chain still ended on its tile's pin. With the
top-level register at the end of each chain (section 6), ``scan_out[0]``
to ``scan_out[31]`` become paths of the top, and only the ``scan_in``
side still meets a tile. Until then the ``scan_*`` budgets in ``func``
must be checked flat, or with 100 ps of margin.

7.3 Not covered
---------------

The models leave out the following.

* Internal paths of the unit, and any path through a queue macro, which
  never reaches a port directly.
* ``scan_en``, which has no arc, so the chip's shift mode must be timed with
  the unit's shift SDC or flat.
* The earliest output delay. Each output has one delay, the latest, which
  a neighbour's hold check also reads. On the top's own outputs it is
  later than the flat earliest arrival by 13 to 50 ps at SS and 3 to 32 ps
  at FF (record port 25 to 41 ps at SS), so a neighbour's hold must be
  checked against the minimum budget of section 4.3.
* The input transition. Setup and hold are scalars, taken at a sharp
  transition.
* Power, which the models do not carry, and the die area. The models'
  area attribute is the sum of the cells' areas, 41,318 um2, against a die
  of 104,318 um2.
* Credible clock-tree attributes. The SS model gives ``clk`` a latest
  clock-tree path of 212.4 to 241.8 ps and an earliest of 288.4 to 299.0 ps,
  both below the registers' 379.5 to 432.5 ps.

8. Power
========

8.1 Supply pins and bumps
-------------------------

VDD and VSS are fed from two bump arrays at a 50 um pitch, VSS offset from
VDD by 25 um in x and y, centred on the die so that the outermost pads of
both rails stand equally far from its edges. Each bump is a 16 um pad on
the M9 straps of its net, and sign-off feeds three points on each of the
three straps under a pad. The arrays are listed below, as generated from
the die size and the top grid's straps.

.. table:: Bump arrays

   ====== ===================== ======= ======= ===============
   Net    First bump centre     Array   Bumps   Source points
   ====== ===================== ======= ======= ===============
   VDD    (12.19, 14.32) um     8 x 6   48      432
   VSS    (37.19, 39.32) um     7 x 5   35      315
   ====== ===================== ======= ======= ===============

The grid's layers and widths are given in the specification, section 9.

8.2 IR drop
-----------

The specification's IR limit is 3% of the supply at 1.25 times the
power-virus power, which is 2.4% at that power. It is shared entirely
inside the unit, 0.7% in the tile from its M6 pins and 1.7% in the top
from the bumps to the tile pins. No share is left to the chip, whose
package and bumps must hold the supply at the pads. The measured drops
are given below.

.. table:: Static IR drop at the power-virus power

   ======== ============ ============ ===========
   Level    VDD          VSS          Limit
   ======== ============ ============ ===========
   Tile     0.24%        0.22%        0.7%
   Top      1.21%        1.76%        1.7%
   ======== ============ ============ ===========

The top's VSS drop, at bank 7, is over its limit and stands open.

8.3 Power at the workload
-------------------------

Sign-off counts the unit's power at TT over the power virus's window of
fitting patches. Each tile counts at its own run's power and each queue
macro at its Liberty power at the workload plus the 3 mW that the
specification's limits add to every instance. The parts are listed below.

.. table:: Unit power (sign-off, top-route-9)

   ============================== ========== ======= ===========
   Part                           Each       Count   Total
   ============================== ========== ======= ===========
   Tile                           11.20 mW   8       89.6 mW
   Queue macro, Liberty           6.07 mW    8       48.5 mW
   Queue macro, added estimate    3.00 mW    8       24.0 mW
   Top's own cells                --         --      22.4 mW
   Unit                           --         --      184.5 mW
   ============================== ========== ======= ===========

9. Estimates
============

The queue macro is the one part of the unit whose views are not the
layout's. Its Liberty view is typical only and serves the slow and fast
corners as well, so the SDC gives it a derate of 10% early and late,
twice that of the other cells. The same view's power at the workload is
counted with 3 mW more for each macro (section 8.3), and its layout must
be merged by the chip (section 3.2). Every tile copy counts at the power
of the tile's busiest sustained window (specification, section 9).
