==============================================
top-place-3: top placement with the ring queue
==============================================

1. Run
======

``make top-place top-timing top-check`` at four threads on commit
``8a454af``: the top RTL with the ring queue and the armed assertions, the
scan stitch that removes the ties' buffers and loops the top's chains back
to their west-edge ports, and the routed tile's views of ``tile-route-1``.
Synthesis gave 58,084 own cells, 53,209 of them logic cells against the
57,000 that sign-off's size check allows.

2. Results
==========

.. table:: Placed timing at SS, ideal clocks

   ============================================== ================ ================
   Path                                           ``top-place-2``  ``top-place-3``
   ============================================== ================ ================
   Worst setup slack                              -57.0 ps         0.0 ps
   Worst register-to-register slack               +7.6 ps          +20.7 ps
   Crossbar, slice to lane input register         +48.8 ps         +52.4 ps
   Crossbar, grant back to the slice              +231.7 ps        +221.3 ps
   Bank read into the drain                       +542.8 ps        +548.2 ps
   Drain to ``rec_data``                          +224.2 ps        +168.3 ps
   Hold, ideal clocks, unrepaired                 +10.6 ps         +10.6 ps
   ============================================== ================ ================

The looped chains end beside their ports, so ``scan_out[37]`` no longer
fails. Every floorplan check passed. Utilization rose to 28.8% of
35,718 um2 of rows with the ring logic, and the top's chains 32 to 38 hold
2,062 or 2,063 flops.
