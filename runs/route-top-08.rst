route-top-08
============

Both levels as ``make flow`` builds them on commit ``7bfe3d4`` (layout scripts of ``6354385``), each level ending in its ECO stage, which sign-off reads. The slice's abstract and timing views now come from the slice's ECO database. Both levels were built from synthesis at 8 threads; the flow takes 14 minutes from the slice's placement to the top's ECO.

.. image:: pictures/top_route-08.png
   :width: 400

.. image:: pictures/top_floorplan.png
   :width: 600

Causes and fixes
----------------

Five faults of route-top-07 and signoff-slice-04/signoff-top-02 were traced to their causes in the runs between the two records (the build logs are not kept, the figures are below).

Port budgets. The SDC places the reference pin of every port budget at the mean clock arrival when it is read. The stages read it before their parasitics, so once they were in the top's reference sat 40 ps before the mean at FF and 16 ps after it at SS. Hold repair padded every lane input 40 ps too far, and ``lane_rsp_ready[4]`` reached its response register through nine hold buffers, 360 ps at SS. Sign-off read setup -19 ps there. Each stage now reads the SDC again once its parasitics are in; the reference then lies within 0.2 ps of the mean at both corners.

Slice hold. The slice's hold miss at ``scan_in[0]`` (-2.0 ps) had the same cause, plus chain paths between slot registers of one lane, which cross two gated clock branches and lost up to 8 ps in detailed routing. The slice pads hold 20 ps at the clock tree and global route. An ECO that padded 20 ps after routing put in 4,338 buffers and left 39,026 router violations, so the ECO keeps a 10 ps pad.

Port buffers. ``keep_port_buffers`` sets each port's buffer and the net to its port dont_touch after placement, and every checkpoint from placement on fails if a port that switches has no buffer. The first top placement with the check stopped at ``scan_in[46]``, where setup repair had put an inverter pair in front of the kept buffer; the port's net is kept since.

Test signals. ``test_mode`` gets a repeater tree planned from its port (a spanning tree over its loads, BUFx4 every 60 um at most, 17 buffers for 8 loads). The top's scan enable keeps two levels of location clusters (517 and 33 buffers), joined to the port by the same kind of repeater tree (40 buffers), all kept from repair; setup repair had rebuilt the plain tree into small inverters (0.57 ns of slew), and kept as a plain tree its third level drove eleven buffers across the die (0.61 ns). The ECO upsizes a kept buffer whose loads see over 200 ps at SS (5 leaf buffers here), because sign-off read up to 0.40 ns where the flow read 0.27 ns. The slice's enable stays with repair: kept, its 500 ps outside budget left the clock gates' enable checks 103 ps short in the flow, which stalled setup repair and cost 56 ps of setup at sign-off.

Power grid. The top's M5 core straps stop 0.5 um short of each slice (``pdn(block_halo)``); the VSS strap that ended 0.06 um beside slice 3 now ends at y = 162.5 um, and the router reports no fault.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-top-07
     - route-top-08
   * - Slice after detailed routing, SS setup and FF hold
     - +47 ps, +7 ps
     - +36 ps, +13 ps
   * - Slice ECO
     - not in the flow
     - nothing to repair, 0 nets routed again, 0 faults
   * - Top global route before repair, SS setup and FF hold
     - -95 ps, -31 ps
     - -147 ps, -11 ps
   * - Top after detailed routing, SS setup and FF hold
     - 0 ps, -4 ps, 1 fault
     - +12 ps, +4 ps, 0 faults
   * - Top ECO
     - setup -7 ps, hold +7 ps, 890 nets, 1 fault
     - setup +12 ps, hold +7 ps, 465 nets, 0 faults
   * - Ports without a buffer (top)
     - 2
     - 0
   * - Instances with physical cells, slice and top
     - 
     - 106,108 and 281,954 (hold buffers 7,883 and 31,200)

Sign-off's slack and electrical checks on these layouts (``--only slack,electrical``): slice setup +40 ps, hold +10.7 ps, electrical passed; top setup +17.7 ps, hold +7.3 ps, slews on leaf nets of the scan enable up to 0.40 ns before the ECO's upsizing. The whole sign-off runs are signoff-slice-05 and signoff-top-03.

Not done: the remaining hold buffers on the lane inputs were not counted against route-top-07 path by path, and a second ECO round with setup repair was not needed and not run.
