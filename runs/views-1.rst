=====================================================================
views-1: hand-off views of both levels, and the unit's models flat
=====================================================================

1. Run
======

This run builds the hand-off views of the tile and the unit with the
flow's new view rules, commits the text views, and compares every arc of
the unit's Liberty models with flat timing. It reads the routed databases,
the views and the sign-off outputs of ``top-route-9``. The view targets
ran with their outputs, logs and content stamps in a scratch folder, and
with ``make -o`` on each level's ECO database, so that nothing upstream of
the views was considered. One command did write to ``build/`` (section
6). The files of this change stood uncommitted on commit ``2802b92``.

The view rules now copy the SDC of both modes beside the models, write
the abstract in the last session so that a failed corner leaves no new
target behind, and say why a single SPEF serves. The flow extracts
one RC corner, the kit's only set of extraction rules
(``rcx_patterns.rules``, one density model), and reads it for every
corner, so one SPEF serves the SS, TT and FF models at each level.

2. Views
========

Both levels' views were built by ``make tile-views`` and ``make
top-views`` at four threads. Every view that ``top-route-9`` had built
came out byte for byte the same, and the SDC of both modes was added. The
results are listed below.

.. table:: View builds

   ======= ============ ============ ===================================================
   Level   Wall time    Peak memory  Views
   ======= ============ ============ ===================================================
   Tile    49 s         0.86 GB      GDS, LEF, Liberty SS TT FF, netlist, SPEF, two SDC
   Unit    3 min 56 s   3.07 GB      GDS, LEF, Liberty SS TT FF, netlist, SPEF, two SDC
   ======= ============ ============ ===================================================

The tile's abstract still marks its L with OVERLAP obstructions, two
rectangles that leave the notch free, and every signal pin lies on the
notch's two edges:

.. code-block:: text

   LAYER OVERLAP ;
     RECT 0.0000 0.0000 36.2340 109.0800 ;
     RECT 36.2340 54.5400 72.4680 109.0800 ;

``make views-commit`` copied the views under 2 MB each into ``views/``,
4.0 MB in all. Left out are the unit's abstract (12.8 MB, nearly all of
it obstructions), both netlists (66 MB and 6.1 MB), both SPEF files
(179 MB and 34 MB) and the GDS.

3. Rebuilt check
================

Sign-off's rebuilt check now compares every committed view with the view
just built. It passed at the tile on the views in ``build/``:

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 0 s

At the unit the three models passed, and the two SDC files failed,
because ``top-route-9``'s views predate the rule that copies them:

.. code-block:: text

   error run: rebuilt.built: there is no file build/tess/views/tess_func.sdc

Pointed at the views of this run, the same entries passed, 5 of 5. A
copy of the committed tile views with one figure changed by 20 ps (the
first entry of ``step_valid[0]``'s ``cell_rise`` at SS) failed as it
should:

.. code-block:: text

   FAIL  rebuilt      5 of 6 items passed, 1 s
     fail .../tess_tile_ss.lib: 1 entries differ from build/tess_tile/views/tess_tile_ss.lib:
          tess_tile/bus/step_valid[0]/timing/cell_rise/values (308.83914 against 288.83914)

4. Models against flat timing
=============================

``make model-check`` reads each of the unit's three models and times the
routed unit flat at the same corner, both levels linked as sign-off's
netlists with their own SPEF, as the flat timing script loads them. The
flat session reads the functional SDC without its drivers and port
budgets, sets the writer's conditions (no derates, 10 fF on every output)
and takes the writer's own measure at every end: arrival less the capture
clock's delay plus the check's margin for setup and hold, and the latest
arrival for an output. All 933 arcs of each model were compared, and no
port had a flat path without an arc. Each session took about 4.5 minutes
on one thread and 2.7 GB, two side by side.

The worst and the median difference, model less flat, in each group are
given below.

.. table:: Model less flat timing, worst and median of each group (ps)

   ========== ======= ==== ================ ================ ================
   Group      Check   Arcs SS               TT               FF
   ========== ======= ==== ================ ================ ================
   patch      setup   129  0.00, 0.00       0.00, 0.00       0.00, 0.00
   patch      hold    129  0.00, 0.00       0.00, 0.00       0.00, 0.00
   patch      output  1    -0.83            -0.67            -0.60
   rec        setup   1    0.00             0.00             0.00
   rec        hold    1    0.00             0.00             0.00
   rec        output  418  -4.15, -1.36     -3.14, -1.07     -2.61, -0.91
   apb        setup   49   0.00, 0.00       0.00, 0.00       0.00, 0.00
   apb        hold    49   0.00, 0.00       0.00, 0.00       0.00, 0.00
   apb        output  34   -3.50, -1.29     -2.59, -1.02     -2.10, -0.87
   scan, top  setup   8    0.00, 0.00       0.00, 0.00       0.00, 0.00
   scan, top  hold    8    0.00, 0.00       0.00, 0.00       0.00, 0.00
   scan, top  output  8    -0.74, -0.49     -0.69, -0.48     -0.66, -0.48
   scan, tile setup   32   -48.38, -21.27   -36.12, -16.82   -27.76, -13.48
   scan, tile hold    32   +40.13, +18.19   +32.32, +15.13   +22.04, +9.25
   scan, tile output  32   -92.52, -16.66   -89.62, -13.70   -86.26, -11.61
   reset      setup   2    0.00             0.00             0.00
   ========== ======= ==== ================ ================ ================

The medians are of the size of the difference. Every path that stays in
the top agrees within 4.15 ps, and the outputs' small differences come
from the model's load table. The check fails at all three corners, on 79
arcs at SS, all of them ports of chains 0 to 31, which meet a tile pin:

.. code-block:: text

   SS         corner=SS arcs=933 worst_ps=92.52 tolerance_ps=10 missing=0 failures=79  FAIL (exit 1)
   scan_out[27]         output  clk       755.92     848.43     -92.52
   scan_in[28]          setup   clk       -18.92      29.46     -48.38

The tile's model gives its checks as scalars, taken at a sharp transition,
and its outputs as tables against a lumped load. The scan nets of the top
are driven by small buffers over long wires. ``scan_in[28]`` reaches tile
7's pin through a ``BUFx2`` with a transition of 294 ps, and the first of
the tile's hold buffers behind the pin then takes 76.6 ps, where the
others take about 31 ps. On ``scan_out[27]`` the wire from tile 6's last
buffer to the top's next buffer takes 131.1 ps and arrives with 413.9 ps
of transition flat, where the tile's model gives 53.8 ps and 172.5 ps
from its pin. In both the model is
optimistic for setup. The layout after the change that ends each tile
chain on a top-level register takes the output side into the top, and
leaves the ``scan_in`` side.

The check was shown to fail on a bad input. A copy of the SS model with
``rec_valid``'s rising delay 50 ps later, and a model that does not
exist, gave:

.. code-block:: text

   shifted_arc    caught (exit 1): FAIL: rec_valid output to clk: model 646.42 ps, flat 596.96 ps, +49.46 ps beyond the tolerance of 10 ps
   missing_model  caught (exit 2): ERROR: can't read .../no_such_model.lib

5. Not checked
==============

* The models' earliest output delay, which they do not carry. The report
  gives the model's delay less the flat earliest arrival, 13 to 50 ps at
  SS on the top's own outputs, and does not judge it.
* Shift mode, since the models are written in the functional mode only,
  and the tile's own models, which are compared only through the unit's.
* The models' clock-tree attributes, which look wrong at SS (the latest
  ``clk`` path, 212.4 to 241.8 ps, below the earliest, 288.4 to 299.0 ps).
* The unit's abstract, beyond its pins. Its OVERLAP obstructions cover the
  tiles' L only, and its supply pins leave out the M9 straps under the
  bumps.
* The GDS, SPEF and netlists of the views, which only their byte
  comparison with ``top-route-9``'s covers.

6. Build folder
===============

During the run a ``make`` command that was meant to print one variable
read the Makefile with no target and ran its default, ``make handoff``, in
``build/``. It rebuilt the tile's views, byte for byte the same with the
shift SDC added, and then the top from synthesis of the working tree's
RTL, which was being changed, through scan stitch, before detailed
placement stopped on ``DPL-0036``. The top's synthesized netlist, its
databases from floorplan to scan stitch, their logs and reports, and the
tile's limited views for the top are therefore no longer those of
``top-route-9``. Its databases from detailed placement on, its final and
view folders and both sign-off folders are untouched. A sign-off run of
the top on ``top-route-9`` reads the synthesized netlist, so it needs the
top's synthesis of commit ``e3c3d98`` again.
