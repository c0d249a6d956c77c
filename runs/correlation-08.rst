correlation-08
==============

The correlation figures of the final layouts, route-top-08, with the sign-off runs signoff-slice-05 and signoff-top-03. Both hold their limits.

Layer RC
--------

The flow's layer RC table (``flow/tech/layer_rc_fit.tcl``) was fitted by ``make fit-layer-rc`` on the routed slice (M2 to M5) and by ``make fit-layer-rc-top`` on the routed top of route-top-07 (M6 and M7, the layers above the slice). check-layer-rc extracts the layouts of route-top-08 with OpenRCX and compares the table with the extracted resistance and capacitance per micron of each layer that carries at least 1% of the wire. The limit is 5% per layer.

.. list-table::
   :header-rows: 1

   * - Level
     - Layer
     - Wire (um)
     - R table, extracted (kOhm/um)
     - R error
     - C table, extracted (fF/um)
     - C error
   * - slice
     - M2
     - 83,304
     - 0.03149, 0.03133
     - +0.5%
     - 0.1964, 0.1997
     - -1.6%
   * - slice
     - M3
     - 135,510
     - 0.03235, 0.03229
     - +0.2%
     - 0.1690, 0.1746
     - -3.2%
   * - slice
     - M4
     - 124,828
     - 0.01839, 0.01840
     - -0.1%
     - 0.2065, 0.2095
     - -1.4%
   * - slice
     - M5
     - 115,184
     - 0.01914, 0.01914
     - 0.0%
     - 0.1986, 0.2019
     - -1.6%
   * - top
     - M6
     - 403,144
     - 0.01198, 0.01197
     - 0.0%
     - 0.2049, 0.2041
     - +0.4%
   * - top
     - M7
     - 356,226
     - 0.01258, 0.01258
     - 0.0%
     - 0.1809, 0.1817
     - -0.5%

M1 carries no signal wire, and M2 to M5 of the top are judged on the slice, whose fit the top takes. Before the M6 and M7 fit the platform's figures lay -14.0% and -18.7% off in capacitance (route-top-07). The slice's M3 moved from within 2.0% (route-top-07) to -3.2%: the slice now holds 7,883 hold buffers, and its M3 wires run denser.

Global route against extraction
-------------------------------

check-correlation compares the slice's setup WNS after repair at global route (``grt_timing.rpt`` of route-top-08) with sign-off's extracted WNS of signoff-slice-05, func at SS.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Global route, after repair
     - +18 ps
   * - Extracted, sign-off
     - +39.9 ps
   * - Difference (limit 40 ps)
     - 21.9 ps

Flat timing across the hierarchy (check-flat-timing, both netlists with sign-off's parasitics of both runs, six slice copies): setup +15.7 ps at func SS, hold +7.3 ps at func FF. The top's own sign-off read +17.7 ps and +7.3 ps with the slices as Liberty views (signoff-top-03).
