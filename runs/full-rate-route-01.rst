full-rate-route-01: first full pass of the full-rate configuration
=================================================================

.. image:: pictures/slice56_route-02.png
   :width: 300

.. image:: pictures/top56_route-02.png
   :width: 600

Both full-rate levels were taken through every stage of the flow once, on the frozen outlines (slice 86.616 x 235.440 um, top an L in a 598.752 x 449.280 um box) and the RTL of ``470fa23``, with ``make OT_ENTRIES=56 flow`` at 6 threads: synthesis, scan, clock trees, routing, finishing, the ECO stage and GDS. CI on a clean clone of ``88c3fc9``, whose RTL differs only in how the output positions are declared, gave the same synthesized cell count and the same router counts at every stage of the slice. The pictures are the routed layouts of that run.

Slice
-----

Synthesis gives 76,459 cells and misses the clock by 98 ps in its estimate. Placement reads +34.6 ps (full-rate-place-03). Global routing then overflows, and the repair before detailed routing starts from -108 ps::

   route: before_repair wns_ns -0.108 tns_ns -21.998 hold_ns 0.001
   [INFO GRT-0752] Incremental routing of 10 nets left an overflow of 25512.

The congestion report names two places. At the south-west corner (x 8 to 9 um, y 0 to 1 um) the link-0 request pins meet the west memory column, with up to 26 routes where a gcell edge has 19 tracks. At the north-west (x 4 to 9 um, y 215 to 219 um) the ingress meets the side pins, with up to 16 routes on 12 tracks. Detailed routing is bounded at 16 iterations for this level (``route(allow_congestion)``) and ends with 6,363 violations. The ECO stage leaves 5,971. Extraction stops on the shorts (RCX-0577), so the ECO stage judges timing on global-route parasitics: setup -44.7 ps and hold +10.1 ps.

The cause is the floorplan, not the timing. The same arrangement at 24 entries routes with one violation before the ECO stage and none after it. The full-rate slice has 1.7 times the cells on the same width and the same pin edges, so the pins of the south and north edges and the side stretch carry the same wiring into a core that is 1.55 times as tall, and the wires between the ends and the middle cross the memory columns' channel. Spreading the link pins away from the column, a side-pin stretch longer than the base's 62.476 um, and a lower placement density at the two ends are the candidates. Each changes the outline's pins or the top's channels, so it goes with the next freeze of the full-rate outlines.

Top
---

The top places and routes with no router violation. Its routed setup is -3 ps and hold -3 ps. The ECO stage repairs hold to +5.1 ps, and then reads setup -762.7 ps from ``u_slice_4/status_error[4]`` to ``u_config_sync.error_pulse_q[4]``. The slice's timing view gives that output 608 ps after the clock, because it was written from the unrouted slice on global-route parasitics, and the top strings 17 buffers behind it. The other top paths are within -4.6 ps.

.. list-table:: Flow checks at the last stage
   :header-rows: 1

   * - Level
     - Stage
     - Setup
     - Hold
     - Router violations
   * - Slice, 56 entries
     - 8_eco
     - -44.7 ps (global-route parasitics)
     - +10.1 ps
     - 5,971
   * - Top, 56 entries
     - 8_eco
     - -762.7 ps
     - +5.1 ps
     - 0
   * - Slice, 24 entries, same RTL
     - 8_eco
     - +36.5 ps
     - +12.6 ps
     - 0
   * - Top, 24 entries, same RTL
     - 8_eco
     - +4 ps
     - +9 ps
     - 0

``signoff/pending`` lists the slice's router violations and setup and the top's setup and hold under ``flow/``. The sign-off runs of both levels are in their own records.
