=====================================
Porbandar-TESS interface
=====================================

1. Ports
========

The unit's ports are listed below. Every output is driven from a register,
and every input is registered before use, except the clocks, the reset pins
and ``rec_ready``, which must enable the output register directly to keep
one beat a clock. Port budgets are given in the specification, section 6.2.

.. table:: Top ports of ``tess``

   ======================= ====== ===== ======== ==========================================
   Port                    Dir    Width Clock    Function
   ======================= ====== ===== ======== ==========================================
   ``clk``                 in     1     --       core clock, 1.1 GHz
   ``rst_n``               in     1     --       core reset, active low, asynchronous assertion
   ``pclk``                in     1     --       APB clock, 200 MHz
   ``presetn``             in     1     --       APB reset, active low, asynchronous assertion
   ``patch_valid``         in     1     clk      patch word valid
   ``patch_ready``         out    1     clk      patch word taken when valid and ready are high
   ``patch_data``          in     128   clk      patch word (specification, section 2)
   ``rec_valid``           out    1     clk      beat valid
   ``rec_ready``           in     1     clk      beat taken when valid and ready are high
   ``rec_data``            out    512   clk      eight records, record ``b`` in ``[64b+63:64b]``
   ``rec_keep``            out    8     clk      record ``b`` is part of this beat
   ``rec_last``            out    1     clk      beat carries the patch's last record
   ``apb_sel``             in     1     pclk     APB select
   ``apb_enable``          in     1     pclk     APB access phase
   ``apb_write``           in     1     pclk     APB direction, 1 for write
   ``apb_addr``            in     12    pclk     byte address
   ``apb_wdata``           in     32    pclk     write data
   ``apb_strb``            in     4     pclk     write byte strobes
   ``apb_rdata``           out    32    pclk     read data
   ``apb_ready``           out    1     pclk     access complete
   ``apb_slverr``          out    1     pclk     access failed, with ``apb_ready``
   ``scan_en``             in     1     --       scan shift enable
   ``scan_in``             in     40    --       scan chain inputs
   ``scan_out``            out    40    --       scan chain outputs
   ======================= ====== ===== ======== ==========================================

The tile's ports follow. ``W`` is 125.

.. table:: Ports of ``tess_tile``

   ======================= ====== ======= ==========================================
   Port                    Dir    Width   Function
   ======================= ====== ======= ==========================================
   ``clk``                 in     1       core clock
   ``rst_n``               in     1       synchronous reset, active low, from the top's synchronizer
   ``in_valid``            in     1       patch valid
   ``in_ready``            out    1       input register free
   ``in_data``             in     128     patch word
   ``in_tag``              in     4       patch tag
   ``step_valid``          out    2       step valid, bit 1 only with bit 0
   ``step_data``           out    2W      two steps, the older in ``[W-1:0]``
   ``step_credit``         in     2       credits returned, a count of 0 to 2
   ``step_hold``           in     1       stop sending steps
   ``scan_en``             in     1       scan shift enable
   ``scan_in``             in     4       scan chain inputs
   ``scan_out``            out    4       scan chain outputs
   ======================= ====== ======= ==========================================

2. Patch port
=============

A patch word is taken at a rising edge of ``clk`` when ``patch_valid`` and
``patch_ready`` are both high. ``patch_valid`` must stay high, with
``patch_data`` unchanged, until the word is taken. ``patch_ready`` is low
while the internal reset is asserted and while no sequence tag is free. It
may rise in the first cycle after the internal reset ends.

3. Record port
==============

A beat is taken at a rising edge of ``clk`` when ``rec_valid`` and
``rec_ready`` are both high. While ``rec_valid`` is high and ``rec_ready`` is
low, ``rec_data``, ``rec_keep`` and ``rec_last`` hold. ``rec_ready`` may
fall at any time, also in mid-patch, and the beat then waits. Records of the
kept slots, taken beat by beat from record 0 to 7, form the API order. A beat
has at least one kept record, and every beat carries records of one patch
only. Records that are not kept are zero. A culled patch produces no beat.

4. APB port and registers
=========================

The APB port follows the AMBA APB protocol with ``apb_ready`` and
``apb_slverr``. An access is performed in the ``clk`` domain, so
``apb_ready`` stays low for several ``pclk`` cycles of the access phase.
``apb_addr[1:0]`` are ignored. Accesses to addresses not listed below
complete with ``apb_slverr`` high, read data zero, and no effect. Writes to
read-only registers are ignored and complete without error. Write strobes
select the bytes written.

The registers are listed below. Counters are 32 bits, wrap at ``2^32``, and
count only while ``CONTROL.count_enable`` is set.

.. table:: Registers

   ========= ============= ====== ============ ==================================================
   Address   Name          Access Reset        Contents
   ========= ============= ====== ============ ==================================================
   0x000     ``ID``        RO     0x5445_0100  unit identifier
   0x004     ``CONTROL``   RW     0x0000_0001  bit 0 ``count_enable``; other bits read zero
   0x008     ``STATUS``    RO     0x0000_0000  bits 7:0 with bit ``t`` set from the hand-off of a patch to tile ``t`` until the tile has sent its last step, bits 12:8 patches in flight (0 to 16)
   0x010     ``PATCHES``   RW     0            patches taken on the patch port
   0x014     ``CULLED``    RW     0            patches culled
   0x018     ``POINTS``    RW     0            point records taken on the record port
   0x01C     ``TRIANGLES`` RW     0            triangle records taken on the record port
   0x020     ``BEATS``     RW     0            beats taken on the record port
   0x024     ``STALLS``    RW     0            cycles with ``rec_valid`` high and ``rec_ready`` low
   0x028     ``SCRATCH``   RW     0            no function
   ========= ============= ====== ============ ==================================================

All registers live in the ``clk`` domain and are cleared by ``rst_n`` alone.

5. Conflicts and their outcome
==============================

The following table gives the outcome wherever two requests meet on one
register or resource.

.. table:: Conflicts

   ============================================== =============================================================
   Case                                           Outcome
   ============================================== =============================================================
   APB write to a counter in the cycle it counts  The written bytes are loaded and the others keep the value before the count; that cycle's count is lost, also when no strobe is set
   APB read of a counter in the cycle it counts   The value before the count is returned
   APB access during ``rst_n`` or its handshake   An access whose request reaches the ``clk`` end before the internal reset rises is performed, and answered normally if its acknowledge reaches the ``pclk`` end a cycle ahead of the reset handshake, else with ``apb_slverr``; later ones end with ``apb_slverr`` and are not performed
   APB access pending when ``presetn`` falls      Performed only if its request reached ``clk`` before the crossing's reset; no response
   APB access in the first cycle after a reset    Performed normally when the ``pclk`` edge that ends its first access-phase cycle comes at or after the last edge of this count, each step counted from the last edge of the one before: after ``presetn`` rises, 3 ``pclk``, 4 ``clk``, 5 ``pclk``, 4 ``clk`` and 4 ``pclk`` edges; after ``rst_n`` rises, 3 ``clk``, 4 ``pclk``, 4 ``clk``, 4 ``pclk``, 1 ``clk`` and 1 ``pclk`` edge. At the rated periods the setup phase may start at the tenth ``pclk`` edge after ``presetn`` rises, or the eighth after ``rst_n`` rises. An earlier access may end with ``apb_slverr``
   ``rec_ready`` low in mid-patch                 The beat holds; later records of the patch wait in the queue
   Culled patch at the head                       Released in the next clock, without a beat; the next patch's beats follow
   Two lanes write one bank                       Cannot occur: lane ``l`` writes only banks ``2l`` and ``2l+1``
   Two slices request one lane                    The head patch's slice wins, then the larger ``left``, then round-robin
   Patch arrives with all sixteen tags in use     ``patch_ready`` stays low until the oldest patch has drained
   ``rst_n`` falls with a patch or beat pending   Taken at the first or second edge after the pin falls at the latest; lost with the reset
   ============================================== =============================================================
