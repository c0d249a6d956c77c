route-top-07
============

The top as ``make flow`` builds it on commit ``257e4b6``, with the ECO stage as its last step, which sign-off now reads. Against route-top-06 the placement stage buffers every input that ``buffer_ports`` left bare, the reset bounds follow each mode's periods, and the ECO stage repairs hold and the scan enable nets. Both levels were built from synthesis at 8 threads.

.. image:: pictures/top_route-07.png
   :width: 400

.. list-table::
   :header-rows: 1

   * - Figure
     - route-top-06
     - route-top-07
   * - Setup WNS at placement, SS
     - -186 ps
     - -64 ps
   * - Global route before repair
     - WNS -139 ps, TNS -70 ns, hold -45 ps
     - WNS -95 ps, TNS -22 ns, hold -31 ps
   * - Global route after repair
     - WNS +3 ps, hold +9 ps
     - WNS +13 ps, hold +10 ps, no overflow
   * - Slice clock offsets after global route, SS
     - -40 to +26 ps
     - -6 to +8 ps (slice 5 at FF +24 ps)
   * - Detailed route
     - 141 s, 1 fault
     - 102 s, 1 fault, 0 unrouted nets
   * - Extracted after routing, SS setup and FF hold
     - 0.000 ns and -5.8 ps
     - 0.000 ns and -4 ps
   * - After the ECO stage
     -
     - setup -7 ps, hold +7 ps, 890 nets routed again, 1 fault
   * - Cells with the slices, hold buffers
     - 117,409, 39,597
     - 106,345, 30,017

The fault is the same in both runs: a VSS strap of the top's grid on M5 ends 0.06 um short of spacing against the edge of slice 3 (304.93, 160.04). The grid script does not yet cut its straps back from the blocks' edges.

The ECO repairs hold only where it fails, and the wires that it routes again cost 7 ps of setup at the slow corner. A second round with setup repair was not run. Sign-off's figures for this layout are in signoff-top-02.
