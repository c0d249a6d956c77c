place-01: first placements at full size
=======================================

The slice was placed from its 84,762-cell netlist (64 entries) on a 111.9 x 197.6 um outline derived at 62% starting utilization. Repair stopped improving near -237 ps and the stage ended at -225 ps WNS and -155.7 ns TNS, 68% utilization. The worst paths ran from ``cfg_slice_index``, which had a 500 ps input budget, into the ordering table's span ranks, and from the return buffer's response pick to the request queue's free list (36 logic levels). The fixes went into the RTL: ``cfg_slice_index`` is registered at the slice input and the free list drops an offered slot at once with a two-level search (synth-02).

The top was placed on an L-shaped die of 749 x 318 um with slice views from that placement. WNS was -3,808 ps. The report showed slews up to 2 ns on long wires driven by the weakest cells::

    779.42 1436.62 v u_config_sync._1936_/Y (INVxp33_ASAP7_75t_R)
    564.08 2000.70 ^ u_config_sync._1937_/Y (NAND2xp33_ASAP7_75t_R)
          -1133.10   slack (VIOLATED)

Three causes were found. The crossing's core-side mask register drove 1,632 pins across all six slices, so the placer dragged it away from its fabric side. One merge register gathered all six slices' watermarks (4,032 nets) on one spot of the lane band, which was also the worst point of a stand-in global route. The bands had 10% margin while repair added about 40% of their cell area. The merge was split into two halves, each slice got its own mask copy register, the crossing and AHB registers were fenced at the west end, and the bands got 50% margin. That run (place-02) placed at -769 ps, still with 454,555 tracks of global-route overflow.

.. list-table::
   :header-rows: 1

   * - Top
     - place-01
     - place-02
   * - WNS (ps)
     - -3,808
     - -769
   * - TNS (ns)
     - -2,935.7
     - -144
   * - Repair buffers
     - 7,199
     - 647
   * - Global-route overflow (tracks)
     - 2,711,380
     - 454,555

The extra merge stage makes the cross-slice latency 10 cycles, the requirement's limit.
