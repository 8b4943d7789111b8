===========================================
top-place-2: top placement after the rework
===========================================

1. Run
======

``make top-place top-timing top-check`` at four threads on commit
``ecf7be1`` (top RTL with sixteen tags and the registered grant), with the
tile views of ``tile-place-1``. Synthesis gave 58,282 own cells (14,541
flops, 91 clock gates, 4,825 buffers), and sign-off's size check passed.

2. Results
==========

.. table:: Placed timing at SS, ideal clocks, before and after the rework

   ============================================== ================ ================
   Path                                           ``top-place-1``  ``top-place-2``
   ============================================== ================ ================
   Worst setup slack                              -47.4 ps         -57.0 ps
   Worst register-to-register slack               +0.9 ps          +7.6 ps
   Crossbar, slice to lane input register         +54.9 ps         +48.8 ps
   Crossbar, grant back to the slice              not found        +231.7 ps
   Bank read into the drain                       +541.2 ps        +542.8 ps
   Drain to ``rec_data``                          +215.4 ps        +224.2 ps
   Hold, ideal clocks, unrepaired                 +10.6 ps         +10.6 ps
   ============================================== ================ ================

The only failing endpoint is ``scan_out[37]`` (-57.0 ps), whose chain ends
on a flop far from its port on the west edge. The stitch cuts chains from
one serpentine across the whole die, so a chain's last flop can lie at the
far end of the spine. Ending each of the top's chains near the west edge
(out along one band, back along the next) is the fix for the next run; the
same cut gives ``scan_out[32]`` +6.0 ps and ``scan_out[38]`` +12.1 ps.

The floorplan check passed every item. The widest tile gap is now
11.898 um, the utilization 26.6% of 35,718 um2 of rows, and the top's
chains 32 to 38 hold 2,071 or 2,072 flops and chain 39 holds 87. The
notches stay empty (``top-place-1``).
