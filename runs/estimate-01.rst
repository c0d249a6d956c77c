estimate-01: placement's wire estimate against global routing's parasitics
==========================================================================

full-rate-route-01 found the 56-entry slice placed at +34.6 ps and at -108 ps at global routing before repair, and the repair there (6,656 buffers, 22,402 resized cells, 1,052 rebuilt cones, utilization 70% to 77.8%) left 39% of the die asking for more than detailed routing can fill. This run asks where the 140 ps go.

Method
------

A script session of the router on the clock-tree checkpoint (``5_cts.odb``) of CI's build of commit ``2f30ccd``, SS only, clocks propagated: placement's estimate (``estimate_parasitics -placement``), then global routing with the flow's layer adjustments and ``estimate_parasitics -global_routing``, and the slack of the same 300 worst endpoints under each. The same script ran on the base slice of the same build. For the 40 worst paths at 56 entries, each driver's net was compared: wire capacitance under both estimates, half-perimeter and routed length.

Findings
--------

.. list-table::
   :header-rows: 1

   * - Slice
     - Worst slack, placement estimate
     - Worst slack, global routing, before repair
     - Mean of (placement - global routing) over the 300 worst endpoints
   * - 24 entries
     - +32.8 ps
     - -89.6 ps
     - +96.0 ps (rms 98.3 ps)
   * - 56 entries
     - -2.4 ps
     - -107.9 ps
     - +93.6 ps (rms 105.0 ps)

* The placement estimate prices every signal wire as the mean of M2 and M3 (31.9 ohm and 0.183 fF a micron). Global routing's parasitics of the same placement give a two-pin net of 69 um routed length (half-perimeter 67 um) 18.1 fF, 0.26 fF a micron, against 11.3 fF placed. Over the 315 nets of the 40 worst paths the routed capacitance is 1,379 fF against 895 fF placed (1.54 times), and the routed length 6,484 um against 4,788 um of half-perimeter (1.35 times): most of the loss is capacitance a micron, some is detour.
* The worst path at global routing (``u_ingress.g_lane[3].read_q[0]`` to ``u_order_table.row_mask_q[1][4]``, -107.9 ps) has an OAI221xp5 driving 9.1 fF with a slew of 425 ps and a delay of 226.5 ps; its net has 9 um of half-perimeter and 39.9 um of route.
* Both sizes carry the same bias of about 95 ps on the mean. The base's repair at global routing mends it and the base routes clean; at 56 entries the same repair fills a die that already routes at its limit.

Fitted estimate
---------------

``set_wire_rc -signal`` with the following values, placement estimate again, the same 300 endpoints (56 entries; the base in brackets):

.. list-table::
   :header-rows: 1

   * - Resistance, capacitance a micron
     - Mean of (placement - global routing)
     - rms
   * - 31.9 ohm, 0.22 fF
     - +49.8 ps (+51.1)
     - 64.6 ps (54.4)
   * - 31.9 ohm, 0.25 fF
     - +13.1 ps (+14.2)
     - 40.8 ps (25.5)
   * - 25 ohm, 0.25 fF
     - +21.6 ps (+20.1)
     - 44.0 ps (29.3)
   * - 25 ohm, 0.28 fF
     - -15.9 ps (-17.4)
     - 41.2 ps (30.6)
   * - 20 ohm, 0.28 fF
     - -9.5 ps (-12.9)
     - 39.3 ps (28.5)

31.9 ohm and 0.26 fF a micron bring the mean near zero at both sizes, and are the values that the full-rate slice's placement and clock-tree stages take (``place(signal_wire_rc)`` in the full-rate slice's settings; full-rate-route-02). The base keeps the default estimate: it is closed and signed off on it.
