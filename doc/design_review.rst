Stonewall-MOU design review
===========================

The plan was reviewed before design work, from the requirements and the plan alone, by working concrete cases through it and recomputing its budgets. Every finding below was shown with a failing case, and the plan was corrected before it became the specification. A later review of the specification found the five cases of the second table. Each fix is part of the specification. The last column names the run in which the covering test or check last passed. The testbench runs named here pass in the bench checks of sign-off runs signoff-slice-04 and signoff-top-02, both on the RTL of commit ``9a68f2a``.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 28 16 12

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Run
   * - R1
     - Four link-0 operations of four classes are allocated in one cycle, and staging writes one per cycle. With the oldest blocked, the other three are released each one edge before its own payload is written, so the link carries the slot's previous payload.
     - serious
     - A payload-written bit per entry is part of the ready term.
     - ``+test=review_cases``: bursts of four same-link operations behind a blocked head, every link payload checked
     - signoff-slice-04, signoff-top-02
   * - R2
     - With every class spanning after reset, class-0 loads on lanes 0 and 4 alternate slices and each waits for the other's return, one operation per bank latency plus 9 cycles.
     - serious
     - ``CLASS_SPAN`` resets to 0, and spanning-class rates are stated on their own (specification, Throughput).
     - ``+test=workload`` from the reset configuration, ``+test=cross_latency`` for the spanning rate
     - signoff-slice-04, signoff-top-02
   * - R3
     - Four lanes of one class with balanced links give exactly one release per cycle, because a release frees its dependants only for the next decision.
     - serious
     - Two per cycle is specified with at least two local classes ready, and one class at one per cycle. A second pick inside the loop would double its depth at 0.952 ns and is not taken.
     - ``+test=workload`` with several classes, ``+test=review_cases`` asserting one per cycle for one class
     - signoff-slice-04, signoff-top-02
   * - R4
     - A load accepted while the table is full is allocated after a mask write has reached the core, and passes an older class-7 store that the old mask ordered it behind.
     - serious
     - Switch point: every lane closes, accepted operations are allocated, all slices switch in one cycle, the lanes reopen.
     - ``+test=config_switch``
     - signoff-slice-04, signoff-top-02
   * - R5
     - With parity over data only, a return for slot 5 with one slot bit flipped completes slot 7, gives lane 10 the data of lane 9 without error, and leaves slot 5 pending until the age guard closes every lane.
     - serious
     - Parity over every return field and the request's control fields. A control error is fatal and recorded in ``ERROR`` and ``STATUS``.
     - ``+test=errors``
     - signoff-slice-04, signoff-top-02
   * - R6
     - A load in slice 0 is stuck at stamp 100 while idle slices' frontiers run on. Past 2^15 cycles they compare older than 100, and a class-3 load at stamp 110 in slice 1 is released first.
     - serious
     - The stamp counter stops while the age guard holds every lane closed.
     - Protocol model with a reduced stamp width; ``+test=credit_starve`` starving one link past 2^15 cycles, then one held load for each class in each half of the row, each of which must close the lanes by itself
     - ``make model`` (protocol models manual, Results), signoff-slice-04, signoff-top-02
   * - R7
     - With ``rst_core_n`` held low, a write waiting for the crossing holds ``ahb_hreadyout`` low until the core reset ends, so the fabric cannot even read ``STATUS``.
     - serious
     - While the fabric side sees the core in reset, writes complete at once and reach the core with the reload.
     - ``+test=reset_core``: registers written and read throughout a core reset, masks checked after it
     - signoff-slice-04, signoff-top-02
   * - R8
     - A fabric reset drops the request and clears ``CLASS_SPAN`` on one edge while the core may still be sampling it, so six slices can receive a mixed or metastable set.
     - serious
     - The masks travel in a transmit register that the fabric reset does not clear, and a new request waits for the acknowledge to be low.
     - ``+test=reset_fab``: ``rst_fab_n`` asserted in each cycle of a transfer
     - signoff-slice-04, signoff-top-02
   * - R9
     - The ordering table needs about 33,000 cells at 64 entries with a comparator in every entry, so the slice is about 48,000 cells and 15,300 um2 at 62%, more than the 90 x 160 um outline.
     - serious
     - One cross-slice check per class on the oldest uncleared entry, the ordering table synthesized alone first, and the outlines derived from the trial synthesis.
     - The first synthesis of the slice, with cells per unit, and ``OT_ENTRIES`` set from it
     - synth-01, synth-03
   * - R10
     - A column of three memories draws 12.9 mA. Fed from M8 stacks every 40 um through plain M5 straps, the strap drop is about 76 mV (11%), and neither level sees it if the slice is fed along every strap.
     - serious
     - The slice is fed only at the top's via-stack sites, stacks stand at most 12 um apart over memory columns with at least 2 um of M5 per rail, and the limit is shared 1.5% and 1.5%.
     - The slice's IR check of sign-off with those sources
     - signoff-slice-04
   * - R11
     - With 16 credits and a bank that frees a credit only with its answer, the credit loop is about 21 cycles, so a link carries 0.76 requests per cycle.
     - minor
     - 24 credits, and the bank must return a credit within 18 cycles.
     - ``+test=workload`` with the cache model returning credits with its answers
     - signoff-slice-04, signoff-top-02

Review of the specification
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 28 16 12

   * - No.
     - Failing case
     - Severity
     - Outcome
     - Covered by
     - Run
   * - S1
     - A lane holds back its responses until another lane's operation is accepted. Its entries stay allocated, its slice fills and stops allocating, and its spanning-class watermarks then stall the other five slices, which deadlocks the unit.
     - serious
     - Fixed in the specification (Obligations of the array and the cache banks): the array issues only with room for the response, so a lane's ``lane_rsp_ready`` never waits on another lane. The RTL follows the rule, and the run named here passes on it.
     - ``+test=stalls``: ``lane_rsp_ready`` stalled independently on every lane; ``+test=case_regression``: lane 0 holds its responses while a class-0 operation of slice 1 must still be released
     - signoff-slice-04, signoff-top-02
   * - S2
     - A short core reset ends while the fabric side still holds the request of a transfer started before it, and the core takes that old transfer as the reload.
     - serious
     - Fixed in the specification (Resets, Reset length): the core first waits to see the request low, and the reset lasts at least 16 ns so the fabric side can drop it. The RTL follows the rule, and the run named here passes on it.
     - ``+test=review_cases``
     - signoff-slice-04, signoff-top-02
   * - S3
     - The stamp counter stops one cycle before the lane ports close. An operation accepted on a low lane in that last open cycle shares its time with an operation accepted the cycle before on a higher lane, ranks older than it, and cross-slice order is reversed.
     - serious
     - Fixed in the specification (Stamps, Age guard): the counter advances in every cycle with an open port and stops only once every port shows closed. The RTL follows the rule, and the run named here passes on it.
     - ``+test=credit_starve``
     - signoff-slice-04, signoff-top-02
   * - S4
     - Return parity covers control and data together, so a flipped data bit cannot be told from a flipped slot bit, and either a data error stops the unit or a control error passes.
     - serious
     - Fixed in the specification (Errors): a control parity bit of its own over slot, error and kind. The RTL follows the rule, and the run named here passes on it.
     - ``+test=errors``
     - signoff-slice-04, signoff-top-02
   * - S5
     - After a fatal link error the slices never drain, so a configuration write waits for a switch point that never comes and holds ``ahb_hreadyout`` low, hanging the AHB bus.
     - serious
     - Fixed in the specification (Errors): after a fatal error, writes complete at once, including one already waiting, and reach the core with the reload after the core reset. The RTL follows the rule, and the run named here passes on it.
     - ``+test=errors``
     - signoff-slice-04, signoff-top-02

Review of the full-rate configuration
-------------------------------------

The full-rate configuration (``OT_ENTRIES`` = 56, integration notes, Configurations) was reviewed once before work on it, from the requirements, the plan and the full-rate plan alone. Most fixes fall to the full-rate design work, so the last column says where each one stands.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 28 16 12

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Run
   * - F1
     - Slice power scaled by cell count alone, where the full-rate workload moves about 2.1 times as many operations, so the slice would draw about 146 mW and drop about 2.1% against its 1.5% share.
     - serious
     - The slice current comes from a power run of the 56-entry layout on the full-rate workload before its grid is derived.
     - the full-rate slice's ir check, the top's stand-in
     - full-rate-floorplan-01: 79.5 mW, slice drop 0.41% in sign-off, top stand-in 0.75%
   * - F2
     - The -98 ps at 56 entries was put down to the release loop, while the sweep lost 150 ps from 24 to 32 entries and 9 ps from 32 to 56.
     - serious
     - The worst paths of a 32-entry and a 56-entry synthesis are named before any RTL change.
     - run record of the syntheses
     - full-rate-synth-01
   * - F3
     - Two configurations in series take at least 52 minutes of CI against the aim of 30.
     - serious
     - Both configurations run side by side on cores of their own, and the README records the time.
     - a timed CI run
     - not yet run; CI builds the base alone
   * - F4
     - With random addresses all heads sit on one link a share ``1/k`` of the time, so two per cycle holds only for traffic that alternates links.
     - serious
     - The specification states the traffic condition and the random-address rate (Throughput).
     - ``+test=workload``, ``+test=random``
     - bench-sizes-01
   * - F5
     - The testbench's entry lifetime was about 26 cycles, not the specified 28.
     - serious
     - The cache model answers after 18 cycles and the workload prints the round trip and fails below 28 (specification, Round trip).
     - ``+test=workload``
     - release 1.3, bench-sizes-01
   * - F6
     - A taller slice stretches the return-to-watermark stage and the release-to-queue stages, which the plan did not name.
     - minor
     - Both stay single-cycle and the placed tall outline reports them.
     - placed timing of the tall outline
     - full-rate-place-01
   * - F7
     - The plan kept the RTL unchanged while changing it, and named the rebuilt base release 1.2.
     - minor
     - The released base stays the product until a rebuilt 24-entry configuration signs off as a new release.
     - the base rebuilt equal to route-top-11
     - config-01
   * - F8
     - A register added to the release loop is outside a combinational equivalence proof.
     - minor
     - A sequential proof, or a testbench run comparing both RTL versions' port events cycle by cycle.
     - that proof or run
     - not yet needed, no RTL change
   * - F9
     - Both configurations' slices are cells named ``mou_slice`` with different layouts.
     - minor
     - The two are never merged into one library, and the manifest and integration notes name each view's configuration.
     - ``MANIFEST`` of ``make handoff``
     - config-01
   * - F10
     - The wider fallback outline would be decided after outline freeze.
     - minor
     - The tall outline is placed before RTL freeze, and the fallback's geometry is stated.
     - placed timing of the tall outline
     - full-rate-place-01
   * - F11
     - Clock slew was shown at typical only.
     - minor
     - None: sign-off judges clock slew at typical and the SDC sets no clock-path slew limit. The full-rate tree is built to the slow corner.
     - sign-off's clocks check
     - not yet run
