full-rate-checks-01: the project's own checks at 56 entries
===========================================================

The project's checks (``make checks``) were run with ``OT_ENTRIES=56`` on the full-rate layouts that CI built from nothing on a clean clone of commit ``cd6c222`` (the frozen RTL of ``88c3fc9``, placement's wire estimate fitted; full-rate-route-02, whose slice does not route), and before that on CI's build of ``2f30ccd`` (full-rate-route-01's kind). The figures below are those of ``cd6c222``, with the earlier build's in brackets where they differ. Since commit ``53fded9`` the checks read the configuration's own build and sign-off folders and write to ``build/checks56``. The slice's sign-off run cannot read its extraction (signoff-slice56-01), so the checks that take their figures or parasitics from it could not run; each is listed with the reason.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict at 56 entries
     - Figure and cause
   * - ``check-xprop``
     - PASS
     - 0 unknown control output bits in 200 core and 70 fabric cycles after reset
   * - ``check-scan``
     - PASS
     - slice: 8 chains of 1,989 to 1,990 flip-flops; top: 56 chains of 600 to 2,274 flip-flops through the slices' netlists, each output as predicted for 256 cycles after the chain's length (the same on both builds)
   * - ``check-slvt``
     - PASS
     - 20.08% of 848,269 cells of the whole unit (slice 21.7% a copy, top 12.4%), at most 32% (20.77%)
   * - ``check-layer-rc``
     - FAIL
     - capacitance above the table fitted on the base: slice M2 -7.7%, M3 -10.1%, M4 -7.7%, M5 -9.8% (M3 -10.8%); top M6 -8.2%, M7 -5.4% (M6 -6.1%, M7 -0.9%); resistance within 0.5% on every layer. The slice is routed with about 4,000 violations, many of them shorts, and its wires stand closer than any routed layout's, so its extraction reads more coupling a micron. The full-rate top routes clean, and its M6 and M7 wires, on a larger die with more of them above the slices, also read more than the base top's fit. Judged again on a routed full-rate slice, with a fit of the full-rate top's own if its layers stay over.
   * - ``check-correlation``
     - could not run
     - the slice's sign-off report has no setup figure, because sign-off's timing stops on the unreadable extraction (signoff-slice56-01, on the earlier build of the same RTL; the new build's slice was not signed off, and its extraction stops the same way in the flow, RCX-0577)
   * - ``check-flat-timing``
     - could not run
     - the slice's extracted parasitics (signoff-slice56-01) leave 10 nets only partly joined to their drivers (121 loads), so the flat timing of func at SS stops before a verdict
   * - ``check-ir-blocks``
     - not run
     - it takes the slice's power and drop from the full-rate slice's sign-off run, which the new build does not have. Sign-off's own drop check now spreads each slice's current and reads 0.72% (VDD) and 0.63% (VSS) on the full-rate top (signoff-top56-01), so the stand-in no longer judges it (correction, error-reset-01: those figures counted the slices at no power, so the stand-in is still the judge of the slices' share)
   * - Floorplan checks
     - PASS with the starting-utilization row pending
     - CI's ``check-floorplan`` at both full-rate levels on the same clone

Only the checks that read the layout's own wiring, layer RC among them, are expected to change when the full-rate slice routes. The xprop, scan and SLVT checks pass on both builds.
