==========================================
Porbandar-TESS integration notes
==========================================

1. Overview
===========

Porbandar-TESS is delivered as one hard macro, ``tess``, which contains
eight placed copies of the hardened tile ``tess_tile`` and eight
``fakeregfile_128x64`` queue macros. A graphics cluster places one unit,
and the GPU carries twelve. The unit's ports, registers and their outcomes
are given in the interface document; its function, budgets and floorplan in
the specification.

2. Clocks and resets
====================

``clk`` is the cluster clock at 1.1 GHz (909 ps) and ``pclk`` the APB clock
at 200 MHz. The two are asynchronous, and the unit crosses between them
itself. Both clocks enter on the west edge.

Port budgets count from the mean clock arrival at the unit's port registers,
so the boundary clock's latency at every corner must equal the unit's
insertion delay, which is planned at up to 595 ps from the ``clk`` pin. The
neighbouring registers of the patch port and the record port must be
balanced to the same latency, or the budgets below no longer hold.

.. table:: Budgets that the neighbours must meet

   ============== ========= ============================================
   Ports          Clock     Delay outside the unit
   ============== ========= ============================================
   ``patch_*``    ``clk``   at most 410 ps, each way
   ``rec_*``      ``clk``   at most 455 ps, each way
   ``apb_*``      ``pclk``  at most 2.0 ns, each way
   ============== ========= ============================================

``rst_n`` and ``presetn`` may be asserted at any time, without a clock, and
are released through synchronizers inside the unit. The clocks must run for
at least five cycles of each domain after a reset pin rises before the
first transfer is expected. A reset of one domain alone is handled inside
the unit (specification, section 6.3).

3. Test
=======

The unit has 40 scan chains, ``scan_in[n]`` to ``scan_out[n]``, shifted at
100 MHz with ``scan_en`` high. Chains 0 to 31 run through the tiles (tile
``t``, chain ``c`` is ``4t + c``), chains 32 to 38 hold the top's ``clk``
registers and chain 39 its ``pclk`` registers. ASAP7's scan flop has only an
inverted output, so every chain inverts at each flop; the pattern generator
must allow for it. The reset synchronizers are not on a chain. Clock gates
pass the clock while ``scan_en`` is high.

4. Physical views
=================

The unit's outline, pin sides and power are fixed by its floorplan
(specification, section 8). The record port's pins lie on the east edge
within the spine's height, and every other signal pin on the west edge, all
on M4. M8 and M9 carry power only. VDD and VSS are fed from two bump arrays
at a 50 um pitch, offset from each other by 25 um in x and y, landing on the
M9 straps.

The queue macros have no GDS in the kit, so the unit's GDS leaves them as
black boxes, and the chip's assembly must merge their layout. Their timing
view is typical only, and their IR figure of 3 mW each is an estimate.

The hand-off views of both levels (GDS, LEF, Liberty at SS, TT and FF,
netlist, SPEF and SDC) are built by the Makefile once the levels are routed.
