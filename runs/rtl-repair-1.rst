==========================================================
rtl-repair-1: head flags, APB response and bus flag
==========================================================

1. Faults
=========

Three faults of the RTL at commit ``4c11354`` were repaired at commit
``96fe805``.

* Head-patch bound. The drain registered ``head_caught_up`` and
  ``drain_backlog`` from the head of the current clock, also in the clock
  in which the head moves. When the head leaves a culled patch it is never
  available, so for one clock the new head read as caught up with rows
  written and not read, and its slice dropped ``step_hold``. In a stream of
  nine patches with culled ones between live ones, steps 36 and 37 of the
  ninth patch left their tile at edge 169 and could reach ``rec_data`` at
  edge 180 at the earliest, and ``a_head_bound`` fired. In a clock in which
  the head moves, both flags now come from the new head's own counters.
* APB response. The ``clk`` end wrote ``response_error`` and
  ``response_rdata`` in every clock of its crossing reset, so a read that
  had already toggled the acknowledge could have its response changed
  while the ``pclk`` end captured it. The response is now loaded only in a
  clock in which the acknowledge toggle changes.
* Unknown APB outputs. ``bus_flag`` cleared on ``!request_toggle``, and the
  toggle has no reset (review finding C7), so in a four-state netlist
  simulation the flag took the toggle's unknown, which then circulated
  through the handshake into ``apb_ready``, ``apb_slverr`` and
  ``apb_rdata``. The flag's clear now reads ``toggle_cleared``, a register
  under the pclk reset that is set in the edge that clears the toggle.

2. Tests
========

Each fault has a test, added at commit ``33e1bfe``, that was run on the
RTL before and after the repair in scratch build folders.

.. table:: Tests on the RTL before and after the repair

   =============================================== ==================================== ==================================
   Test                                            RTL of ``4c11354``                   RTL of ``96fe805``
   =============================================== ==================================== ==================================
   Top smoke runs, ``culled_head`` case            ``a_head_bound`` fails at 170.25 ns  PASS
   Top smoke runs, ``a_response_held``             fails in all eight runs              8 of 8 PASS
   Bench run ``triangles_unused`` with the case    ``a_head_bound`` fails at 765 ns     PASS, other 11 runs PASS
   ``make fourstate-netlist``                      31 passed, 8 failed                  39 passed, 0 failed
   ``make fourstate`` (RTL)                        39 passed                            39 passed
   =============================================== ==================================== ==================================

On the old netlist ``apb_ready`` was first unknown at 79.0 ns and
``apb_rdata`` at 94.0 ns, and no access was answered after any of the four
resets. Runs with one old file at a time tie each failure to its own
file: the old ``apb_regs.sv`` alone fails ``a_response_held``, the old
``tess_drain.sv`` alone fails only ``culled_head``, and the old
``apb_slave.sv`` alone fails the netlist run.

The ``culled_head`` case (9 patches, 1,882 records, 943 steps) shares the
bench's ``triangles_unused`` run, since the bench already has the twelve
runs that sign-off allows. The response check reads the crossing's
registers by hierarchy, which sign-off's bench may not do, so it runs only
in the top smoke testbench.

3. Weaknesses and not run
=========================

The netlist run catches the fault only with no idle cycle between
accesses (the run with gap 0 of the three). The netlist run takes the
tiles and queue banks from their RTL, and the LVT and SLVT cells from
renamed copies of the kit's RVT models, the only ones the kit ships.
Sign-off's bench, mutants and coverage on the repaired RTL run in CI and
in the sign-off of ``top-route-13``.
