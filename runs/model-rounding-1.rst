=======================================
model-rounding-1: rounding of positions
=======================================

1. Run
======

The reference model was run over every fractional-even factor from 2.0 to
64.0 (512 to 16384 in 8.8) for both domains, with all factors of a patch
equal, and every triangle's signed area was computed from its points. The
run used the reciprocal of the first specification, whose interpolation
step was rounded to nearest (``+ 128``).

2. Result and cause
===================

Twelve factor values gave zero-area or clockwise triangles.

.. table:: Degenerate triangles before and after

   ============================ ===================== =====================
   Case                         Before (``+ 128``)    After (``+ 255``)
   ============================ ===================== =====================
   Quad, 0x3801                 456 zero-area         0
   Quad, 0x3E01                 504 zero-area         0
   Triangle, 0x3801             338 zero-area, 3 CW   2 zero-area
   Triangle, 0x3E01             374 zero-area, 3 CW   2 zero-area
   Triangle, 0x3201             2 zero-area           2 zero-area
   Other triangle factors       2 zero-area each (7)  0
   ============================ ===================== =====================

Just above an even integer the two middle segments are shorter than one
unit of Q1.15. A reciprocal rounded up by the interpolation let
``p(n/2 - 1)`` round to 16384, which made two points coincide. Rounding the
interpolation step up makes the reciprocal err low, and the position
function becomes strictly increasing for every factor. Truncating the
two-thirds multiply of the triangle rings instead was also tried and left
four zero-area triangles at each of the three factors, so it was not taken.

3. Outcome
==========

The specification (section 3.2) and the tile RTL round the step up. The
three remaining triangle factors put the innermost ring's side points on the
centre point at the coordinate resolution, and the specification states it
(section 3.6). The vectors were regenerated, and the model's tests and the
tile's unit check pass on them.
