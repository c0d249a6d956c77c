full-rate-route-02: both full-rate levels with placement's wire estimate fitted
==============================================================================

.. image:: pictures/slice56_route-03.png
   :width: 300

.. image:: pictures/top56_route-03.png
   :width: 600

The full-rate slice's placement and clock-tree stages take signal wires at 31.9 ohm and 0.26 fF a micron (``place(signal_wire_rc)``, commit ``fe96784``), the values that estimate-01 fitted to global routing's parasitics. Nothing else changed: frozen RTL, frozen outlines, the same pins and settings. The run is CI's (``.ci/run``) on a clean clone of commit ``cd6c222`` with an empty home folder, the slice at 6 threads; the same placement was first made in a build folder of its own at the same thread count, and CI's placement equals it byte for byte. The pictures are CI's routed layouts.

Slice
-----

.. list-table::
   :header-rows: 1

   * - Stage
     - full-rate-route-01 (default estimate)
     - full-rate-route-02 (fitted estimate)
   * - Placement, worst slack on the stage's own estimate
     - +34.6 ps, 70% utilization
     - -43.3 ps, 73% utilization
   * - Global routing before repair
     - -107.9 ps
     - -73.1 ps
   * - Global routing after repair
     - -18.5 ps, utilization 77.8%, 6,656 buffers added, 22,402 cells resized
     - -8.4 ps, utilization 78.7%, 1,518 buffers added, 15,637 cells resized
   * - Die share asking for more than detailed routing can fill
     - 39%, up to 135% near (8.0, 201.8) um
     - 39%, up to 141% near (6.8, 218.9) um
   * - Detailed routing, violations by iteration (bounded)
     - 66,285; 46,063; 11,734; 10,970; 9,751; 5,828; 4,464; end 6,363
     - 57,732; 40,105; 9,030; 7,735; 6,255; 3,918; 3,197; end 4,604
   * - ECO stage: router violations, setup, hold
     - 5,971; -44.7 ps; +10.1 ps
     - 4,249; -21.1 ps; +12.9 ps

Setup at the ECO stage is on global-route parasitics, because extraction stops on the shorts (RCX-0577). The fitted estimate moves the repair from global routing to placement, where there is room, and every stage after placement reads better. It does not make the slice route. The routed wire of the full-rate slice is 857,448 um on a core of 19,701.9 um2, 43.5 um a square micron, against 469,684 um on 12,724.1 um2, 36.9 um a square micron, for the base: about 18% more track a square micron on the same four signal layers M2 to M5, before the repair adds its buffers. The congestion sits at the north-west, where the ingress meets the side pins, and along the south edge beside the link pins. What closes it is for the next work on the full-rate outline: a larger outline than the frozen one, fewer long wires from the RTL, or pins spread so that the ends are not the crowded part. The base keeps the default estimate: in the same CI run both base levels' DEF and GDS files and synthesized netlists equal those of CI's build of ``2f30ccd``, which signoff-slice-11 and signoff-top-12 judged, byte for byte.

Top
---

The full-rate top routes with no router violation. At its ECO stage setup is -45.8 ps and hold +3.1 ps (-762.7 ps and +5.1 ps in full-rate-route-01). The slice's timing view, written from the ECO database of a slice on the fitted estimate, no longer gives ``status_error`` a clock-to-output of 608 ps. The worst path now is the output ``link_req_payload[889]`` from ``g_link[6]``'s edge register through eight hold buffers (about 170 ps) that repair put in for the port's hold budget, behind a tree of 845 ps to that register; next is ``scan_in[7]`` into ``u_config_sync``'s scan input, -39.8 ps.

.. list-table:: Flow checks at the ECO stage, CI on cd6c222
   :header-rows: 1

   * - Level
     - Setup
     - Hold
     - Router violations
   * - Slice, 56 entries
     - -21.1 ps (global-route parasitics)
     - +12.9 ps
     - 4,249
   * - Top, 56 entries
     - -45.8 ps
     - +3.1 ps
     - 0
   * - Slice, 24 entries
     - +29.8 ps
     - +12.4 ps
     - 0
   * - Top, 24 entries
     - +3.6 ps
     - +8.6 ps
     - 0

``signoff/pending`` carries the slice's router violations and setup and the top's setup under ``flow/`` with these figures. The top's hold row is gone, since hold is met.
