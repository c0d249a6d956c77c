synth-01: first synthesis and the ordering-table size
======================================================

The first synthesis of the slice at 64 entries, with registers kept, SS libraries and the 60 ps synthesis margin, gave 84,762 cells, more than twice the plan's 40,000. The ordering table alone held 46,780 cells and 11,158 flops, and each ASAP7 scan-capable register bit costs a flop and an inverter because the flops have only an inverted output. The worst path missed the clock by 299 ps, so synthesis relaxed the clock.

.. list-table:: Slice cells by unit, 64 entries
   :header-rows: 1

   * - Unit
     - synth-01
     - synth-02 (trimmed RTL)
   * - Ordering table
     - 46,780
     - 40,118
   * - Return buffer
     - 9,100
     - 8,990
   * - Ingress
     - 8,114
     - 7,175
   * - Request queue
     - 2,220
     - 2,162
   * - Link ports
     - 669
     - 671
   * - Slice glue (logic optimized across unit borders)
     - 17,879
     - 19,644
   * - Total
     - 84,762
     - 78,760
   * - Synthesis estimate of the worst slack
     - -299 ps
     - -117 ps

The trim of synth-02 writes each dependency row once through a row clock gate and masks it with the age matrix and the unreleased bits when it is read, in place of a set and clear per bit, and it shortens the request-queue free list and registers ``cfg_slice_index``. The cells per entry stayed near 960, so the size parameter decides the slice's size.

.. list-table:: Size sweep on the trimmed RTL (scratch synthesis, same script)
   :header-rows: 1

   * - ``OT_ENTRIES``
     - Cells
     - Ordering table
     - Worst slack estimate
     - Throughput target (operations per cycle)
   * - 24
     - 40,389
     - 18,335
     - +61 ps
     - 0.86
   * - 32
     - 48,099
     - 22,995
     - -89 ps
     - 1.14
   * - 40
     - 54,565
     - 26,948
     - -92 ps
     - 1.43
   * - 48
     - 62,122
     - 30,713
     - -90 ps
     - 1.71
   * - 56
     - 68,710
     - 34,416
     - -98 ps
     - 2.00
   * - 64
     - 78,760
     - 40,118
     - -117 ps
     - 2.00

``OT_ENTRIES`` is set to 24, the size in the accepted range of 24 to 80 that brings the slice nearest its planned 40,000 cells. The throughput target at that size is 24/28 operations per cycle per slice. This covers finding R9 of the design review. ``make synth-slice`` at 24 entries gave 40,389 cells (ordering table 18,335, ingress 7,157, return buffer 5,694, request queue 1,777, link ports 671, glue 6,755).

The top synthesized to 52,046 cells with the slices as black boxes (lane edges 18,816, token merge 18,349, top glue 7,663, link edges 2,594, crossing 1,884, mask copies 1,632), against a plan of 30,000 and a locked figure of 60,000. Every register that feeds logic gets an inverter, which is most of the difference at the edge registers. Both synthesized netlists were proved equal to the RTL (slice in 21 s, top in 8 s).
