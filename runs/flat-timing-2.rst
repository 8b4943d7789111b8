================================================================
flat-timing-2: scan inputs held off in the functional mode
================================================================

1. Run
======

``make flat-timing`` ran on the routed top of ``top-route-9``, from the
sign-off netlists and parasitics of both levels in the build folder, with
the flat script and its makefile of commit ``2802b92`` as changed in this
record. Each corner was its own make (``FLAT_CORNERS=SS``, then ``FF``,
with ``FLAT_OUT`` in a scratch folder), so that only two sta processes ran
side by side. A single sta run of ``func`` at SS peaked at 3.6 GB and took
3 minutes 32 seconds. The two makes took 3 minutes 44 and 3 minutes 42 seconds.

In ``top-route-9`` the flat run missed setup at SS in ``func`` by
113.8 ps, on links from the ``scan_in`` ports into the tiles' scan inputs
(``SI``), which the functional SDC holds off through ``scan_en``.

2. Cause
========

The case analysis on ``scan_en`` reaches every scan flop. In this run all
44,757 ``SDFHx*`` flops of both levels have their ``SE`` pin at constant 0,
and so do the 205 clock gates' ``SE`` pins. The kit's Liberty gives the
``SI`` pin of ``SDFHx*`` each of its setup and hold checks three times: twice
under a condition (``D * SE`` and ``!D * SE``) and once without one.
OpenSTA turns the two conditioned arcs off by the constant, but keeps the
unconditioned arc as the default and times ``SI`` with it. The arcs of tile
7's flop ``u_stitcher.steps_word[53]``, as ``report_edges`` lists them:

.. code-block:: text

   CLK -> SI setup
     ^ -> ^ 29.47:30.11
     ^ -> v 21.57:23.02
   CLK -> SI setup
     Disabled by constant
     Condition: !D*SE
   CLK -> SI setup
     Disabled by constant
     Condition: D*SE

3. Fix
======

OpenSTA can turn every default arc off (``sta_cond_default_arcs_enabled``),
but that is no fix for this kit. ``ICGx1`` carries its rising ``CLK`` to
``GCLK`` arc only as a default, with the conditioned arcs on the falling
edge alone, so every gated clock loses its rising edge. In a scratch run at
SS in ``func`` with default arcs off, the worst setup slack became -0.2 ps
on a path from ``patch_valid``, and the paths to ``scan_out[30]``, to the
word gate's enable and from tile 0's step buffer were no longer found.

The script therefore disables the ``CLK`` to ``SI`` checks on exactly those
scan flops whose ``SE`` pin is held at 0 once the SDC is read. This is what
the two conditioned checks state, and it is no path exception. No other arc
is touched. The report gives the count:

.. code-block:: text

   Scan flops: 44757, SE at 0 on 44757
     SI checks not timed, SE held at 0: 44757

In ``shift`` the SDC does not hold ``scan_en`` (``SE at X on 44757``), so
no check is disabled and the scan paths are timed as before. At SS the worst
hold path there still runs from ``scan_in[19]`` into an ``SI`` pin of tile 4
(+45.0 ps).

The report now also lists the ten worst setup and hold endpoints of the
whole unit, not only those across a tile boundary. A setup or hold miss
names its worst endpoint and startpoint in the ``FAIL`` line.

4. Results
==========

The table below gives the flat figures of ``top-route-9`` and of this run.
Insertion delay and skew did not change (454.8 ps and 144.4 ps at SS,
284.5 ps and 67.1 ps at FF).

.. table:: Flat timing before and after, ps

   ========== ========= ========= ========= ========= ======== ======== ===============
   Run        Setup WNS           Setup TNS           Hold WNS          Result
   ---------- ------------------- ------------------- ----------------- ---------------
   \          before    after     before    after     before   after    after
   ========== ========= ========= ========= ========= ======== ======== ===============
   func, SS   -113.8    -73.1     -1,074.7  -526.4    +25.3    +32.3    FAIL, skew, setup
   func, FF   +91.5     +91.5     0         0         +4.7     +4.7     PASS
   shift, SS  +721.8    +721.8    0         0         +25.3    +25.3    FAIL, skew
   shift, FF  +814.5    +814.5    0         0         +4.7     +4.7     PASS
   ========== ========= ========= ========= ========= ======== ======== ===============

No ``SI`` pin is an endpoint in ``func`` any more, at SS or FF. At SS,
34 endpoints fail setup, down from 44:

.. code-block:: text

   Worst setup endpoints
     Slack (ns)  Startpoint                                       Endpoint
        -0.0731  patch_valid                                      clone_1_u_distributor.u_word_gate.u_icg/ENA
        -0.0547  g_tile[7].u_tile/u_stitcher.delay_index[159]$_SDFF_PN0_/QN scan_out[30]
        -0.0394  g_tile[2].u_tile/u_walker.balance_turn[7]$_SDFFE_PN0P_/QN scan_out[11]
        -0.0267  g_tile[6].u_tile/u_walker.balance_turn[7]$_SDFFE_PN0P_/QN scan_out[27]
        -0.0228  g_tile[0].u_tile/u_step_buffer.step_data[222]$_SDFF_PN0_/QN g_tile[0].u_slice.entry_open[3]$_SDFF_PN0_/D

The worst path is now a functional one: ``patch_valid`` into the enable of
the distributor's word gate (a clone of ``u_distributor.u_word_gate``),
-73.1 ps against the patch port's 410 ps budget. Sign-off's top run of
``top-route-9`` reports the same gate at -54.5 ps. The flat run's port
budgets count from the mean arrival over both levels, which is 16.3 ps
later than over the top's registers alone (specification, section 10.1).
The ``scan_out`` misses follow, which the
functional SDC budgets at half a period, and the worst path between
registers runs from tile 0's step buffer to its slice's ``entry_open``
(-22.8 ps).

5. Difference from sign-off
===========================

Sign-off does time the scan inputs in ``func``, at the tile boundary. Its
top run of ``top-route-9`` at SS reports ``scan_in[30]`` into tile 7 at
-34.6 ps and ``scan_in[28]`` at -14.8 ps. The tile's Liberty model is
written from the tile's functional SDC without its case analysis, so that
the top's ``shift`` mode keeps the ``scan_en`` arcs, and the model's
``scan_in`` pins therefore carry plain setup and hold arcs
(``scan_in[2]``: setup -54.3 ps rise and -64.7 ps fall, as scalars). The
flat run and sign-off now disagree on these links. The flat run follows the
case analysis, whereas sign-off times them with no condition through the
model. This record does not change the model.

6. Deliberate failures
======================

``make flat-timing-bad`` gained the case ``heavy_net``. It multiplies the
ground capacitance of the top net ``u_core_reset.sync_ff[0]`` in a copy of
the top's SS SPEF by 5,000 (from 0.096 fF to 481 fF). That net is the core
reset synchronizer's first stage, driven by an ``INVx1`` into the second
stage's ``D`` alone. Its path had +777.0 ps of setup slack on the original
SPEF. The target ran on the same inputs in 7 minutes, and every case was
caught:

.. code-block:: text

   missing_file         caught (exit 2): ERROR: can't read .../bad/no_such_netlist.v
   unlinked_tile        caught (exit 2): ERROR: 8 instances have no timing view or netlist, such as ...
   open_tile_clock      caught (exit 1): FAIL: clock: 3779 clock pins of g_tile[3].u_tile are reached by no clock
   tight_skew           caught (exit 1): FAIL: skew 0.1444 ns is over the limit of 0.0010 ns
   wrong_tile_spef      caught (exit 2): ERROR: SPEF .../tess/parasitics/SS.spef at g_tile[0].u_tile: 810837 names not found, ...
   heavy_net            caught (exit 1): FAIL: setup: worst slack -2.8164 ns at u_core_reset.sync_ff[1]$_DFF_PN0_/D from u_core_reset.sync_ff[0]$_DFF_PN0_/QN, 35 endpoints failing

The case passes only on a ``FAIL`` line that names that endpoint, so a load
error (exit 2) or a miss elsewhere does not count. The SPEF edit itself
stops the target if the net or its capacitance is not found.

7. Not checked
==============

* Sign-off was not run again. Its figures above are those of
  ``top-route-9``.
* The placed netlists (``make flat-timing-placed``) and ``flat-timing-bad``
  on them were not run. There the two SPEF cases are listed as not run.
* Scan flops are found by their ``SI``, ``SE`` and ``CLK`` pins, which are
  those of the kit's ``SDFHx*``, and the script stops if it finds none. A
  scan flop whose ``SE`` is not held in ``func`` keeps its ``SI`` checks,
  and the report counts it under its ``SE`` value. This run had none.
* ``make flat-timing`` as written starts all four corner and mode runs at
  once, about 14 GB together. It was run one corner at a time here, and the
  first four cases of ``flat-timing-bad`` still start together.
* TT is not timed, as before.
