route-top-10
============

The top as ``make flow`` builds it on commit ``54e1ef9``, at 8 threads, from its floorplan on (synthesis unchanged). The slice's power-grid and ECO stages ran again, since their scripts changed, and gave the same DEF and GDS as route-top-09 byte for byte, so signoff-slice-06 still holds for the slice. The top took 7 minutes. A scratch build of the same commit gave the same top DEF and GDS.

.. image:: pictures/top_route-10.png
   :width: 400

Causes and fixes
----------------

Static IR drop with the slices' current. On route-top-09 the project's stand-in (``check-ir-blocks``) read 1.90% (VDD) and 2.80% (VSS) on the top's grid against its 1.5% share, and what-ifs on resistances pointed at the M8 and M9 straps. M8 and M9 are 0.4 ohm a square in sign-off, and each bump column had one 1.6 um M9 strap, fed at one 1.6 um point: a bump's current ran along 20 um of thin metal each way. VSS was worst over slice 0's west straps, 27 um from the first VSS column. The deck allows no M8 or M9 wider than 2.0 um (M8.W.5, M9.W.5), which ruled out the 4.8 um M9 of the trial in signoff-top-05. The grid now has (floorplan manual, Top power grid):

- under each bump column a bundle of three 2.0 um M9 straps, 1.2 um apart (8.4 um across). Added one pattern at a time, the generator kept only the first strap of each bundle; one pattern of three straps a net gives all three;
- M8 at 1.8 um on the same 12 um pitch, so the slices' feed points stay where signoff-slice-06 feeds them. At 2.0 um the generator dropped the stacks of the first feed row on the slices' memory-column straps (36 places, PDN-0195);
- the columns 10 um further west (VDD at x = 9.0 + 40k um, VSS at 29.0 + 40k um), so that every slice edge has a column of either rail within 18 um;
- each bump taken on a 10 um square pad that joins the three straps of its column along 10 um: the feed points are five points 2 um apart on each strap under the pad (1,440 VDD and 1,420 VSS points for 96 sites a rail).

Input hold across the hierarchy. Flat timing failed hold by 0.15 ps on ``link_rsp_valid[0]`` (route-top-09), where sign-off's top-only run read +8.5 ps and the flow +14.7 ps. The ECO now gives the endpoints of input ports a hold margin of 22 ps (``eco(port_hold_margin)``) with delay buffers kept from repair, while each keeps 100 ps of setup (back-end manual, ECO).

.. list-table::
   :header-rows: 1

   * - Figure (top)
     - route-top-09
     - route-top-10
   * - check-ir-blocks on the top's grid, VDD and VSS (limit 1.5%)
     - 1.90%, 2.80%
     - 0.83%, 0.86% (with signoff-top-06's cell powers)
   * - The same with the slice's own 1.48% (limit 3%)
     - 3.38%, 4.29%
     - 2.29%, 2.34%
   * - Delay buffers on input paths (ECO, first round)
     - 
     - 348
   * - Port registers against the mean, before the ECO (SS; FF)
     - -81 to +35 ps; -73 to +33 ps
     - -55.3 to +40.2 ps; -39.3 to +30.1 ps
   * - Port registers against the mean, extracted after the ECO (SS; FF)
     - -33.0 to +24.7 ps; -30.9 to +28.9 ps
     - -39.6 to +29.4 ps; -31.0 to +24.6 ps
   * - ECO rounds: routed SS setup and FF hold after each
     - -4 ps, +9 ps; then +7 ps, +9 ps
     - -20 ps, +8 ps; then +4 ps, +8 ps
   * - Nets routed again by the ECO, router faults
     - 625, 0
     - 1,131, 0

The figures come from the stage reports (``eco.rpt``) and from ``check-ir-blocks`` after signoff-top-06. The whole sign-off of this layout is signoff-top-06.
