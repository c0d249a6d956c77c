route-top-05: the top through detailed routing
==============================================

With the slices balanced on the tree (route-top-03) and the merge fenced in a 63.7 um lane band (route-top-04), the top reached detailed routing for the first time. Two faults of the floorplan showed only there.

The router stopped at once, because it found no way onto 2,976 of the slices' side pins, the odd bits of ``token_out_watermark``, ``cfg_class_order`` and others. The slice row started at 9.72 um, the core margin of 1.08 um plus a link band rounded to 2.16 um, so the row was 1.08 um off the 2.16 um grid on which the slice's own tracks meet the top's. Every side pin then lay half an M4 track off. The rounding now applies to the slice row itself, which starts at 8.64 um with a link band of 7.56 um.

In the next run every net was routed and the router's own iterations ended with no violations, but 8,888 stayed in its report: a short and an end-of-line space between each of the 4,444 pins of lanes 2 to 23 and the notch, which the router takes as an obstruction::

    violation type: Lef58SpacingEndOfLine
        srcs: net:lane_rsp_data[255] obstruction:
        bbox = (107.5680, 226.8080) - (107.5680, 226.9120) on Layer M4

No wire can mend these, since the pins touch the notch's edge. The floorplan now places the pins on the notch's two edges 0.08 um inside the die, which clears the largest end-of-line and corner spacing of M4 to M7. The full run that followed (g) placed and routed globally as well as the one before, but its global route was more crowded (15,456 tracks above 115% against 6,521), and detailed routing went from 93,493 violations to 4,216 in eight iterations and 28 minutes, which was stopped. The routed database of the run before (f) was then edited instead: its 4,444 notch pins were moved 0.08 um inward, as the floorplan now places them, their wires removed, and the nets routed again. Detailed routing went from 4,808 violations to none in 9 s, with no net left unrouted, and the finish stage wrote the GDS from that database.

.. list-table:: Top at global and detailed routing (SS setup, FF hold)
   :header-rows: 1

   * - Figure
     - Run f, pins moved afterwards
     - Run g, pins inset from the floorplan
   * - Slice offsets at SS, routed estimate (ps)
     - -16, -21, +1, -7, -16, +3
     - +2, -11, +3, +2, +3, +2
   * - Setup WNS / TNS after the clock tree
     - -65 ps / -4.4 ns
     - -72 ps / -7.1 ns
   * - Hold buffers at the clock tree
     - 22,587
     - 21,520
   * - Global route before repair: WNS / TNS / hold
     - -175 ps / -114 ns / -14 ps
     - -264 ps / -116 ns / -27 ps
   * - Global route after repair: WNS / TNS / hold
     - -556 ps / -628 ns / +1 ps
     - -320 ps / -236 ns / -3 ps
   * - Overflow after repair
     - none (6% of the die above 115%)
     - none (7% of the die above 115%)
   * - Global routing time
     - 116 s
     - 203 s
   * - Router violations, unrouted nets
     - 8,888 at the notch, then 0 after the pin move; 0
     - 4,216 when stopped
   * - Detailed routing time
     - 550 s, and 9 s after the pin move
     - over 1,700 s
   * - Extracted WNS / TNS / hold (FF, SS)
     - -575 ps / -628 ns / +5 ps, +16 ps
     - not reached

Setup is missed on the paths from the slices' watermark outputs into the first merge stage. The slice's timing view gives these outputs 476 to 589 ps from its clock pin, of which about 245 ps is its own tree, and the top must then bring each 336-bit bus out of a channel without rows and along the band to the merge fence, through chains of six to eight repair buffers (``grt_timing.rpt`` of run f)::

    u_slice_1/clk_core (mou_slice)                       454.96
    u_slice_1/token_out_watermark[85] (mou_slice)        931.04
    load_slew73766/Y (BUFx2_ASAP7_75t_R)                1079.98
    ...
    u_token_merge.u_half_west.oldest_q[84]$_DFF_P_/D    2108.64
    slack (VIOLATED)                                    -555.60

Repair at global routing made the worst slack of run f worse, from -175 to -556 ps. Design-rule repair rebuilt the watermark nets as chains of small buffers (BUFx2 and BUFx3, 60 to 150 ps each), and in an earlier run hold buffers also landed on these paths. The slices' watermark outputs need stronger drivers, or pins nearer the slice's north edge, which is a change of the slice.

The final database holds 111,577 cells with the six slices (51,579 synthesized), of which 32,848 are hold buffers, 26,081 repair buffers and 446 clock buffers, on 89,008 um2 of cells and macros (47%). The flow checks on it give no unconstrained endpoint, illegal macro, unconnected supply pin, unrouted net, router violation or unmatched constraint, with setup at -614 ps and hold at 0 ps on the global route estimate. The picture is ``runs/pictures/top_route-05.png``.

A trial with the lane band at 69.1 um (``floorplan(lane_band_wiring)`` 70.2 um, not kept) did not help: its global route after repair had 17,196 tracks above 115%, and detailed routing fell from 74,016 violations to 780 in six iterations, then rose again to 1,172 after nine and 20 minutes, and was stopped. The crowded gcells of all three runs lie at the foot of the lane band and over the north edge of slices 1 and 4 (up to 132% to 143% at y = 155 to 157 um), where the lane pins on the slices' north edges, the watermark buses coming out of the channels and the merge fences meet.

Not run on this layout: sign-off, IR drop and the correlation of global routing with extraction. The layout itself is not one that the flow rebuilds: the flow now places the notch pins where the edit put them, but its one full run with them did not finish detailed routing.
