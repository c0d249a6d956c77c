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
     - README, CI row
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
     - ``make compare-rtl``: the timing changes leave every port event of the twelve runs in its cycle, and the allocation change's moves are traced
     - allocation-02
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
     - placed timing of the tall outline, frozen at 86.616 x 235.440 um after full-rate-place-03
     - full-rate-place-01, full-rate-place-02, full-rate-place-03
   * - F11
     - Clock slew was shown at typical only.
     - minor
     - None: sign-off judges clock slew at typical and the SDC sets no clock-path slew limit. The full-rate tree is built to the slow corner.
     - sign-off's clocks check
     - not yet run

Review of the allocation change
-------------------------------

The change of the free-entry offer and the response pick (specification, Round trip; slice manual, Ingress and Return buffer and response order) was reviewed before its RTL was committed, from the requirements, the specification and the proposed change with its prototype RTL. The review worked through a lane offering while the table is full, all free entries in one quarter, a core reset during allocation and during a pick, a configuration switch, the credit-starved case, error returns picked in their completion cycle, lane response order with both links picking for one lane, reuse of a return-buffer slot, the watermark logic of cycles 2 and 3, and the round-trip and latency figures. It found no fault in the first ten, and the faults below in the other two and in the ranking of the offers.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 28 16 12

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Run
   * - A1
     - The change holds an entry for ``L + 8`` cycles, 26 with the testbench's cache model, while the workload still reports 28.00, because the testbench adds 4 cycles to the time from ``link_req_valid`` to the response and the response now trails the next allocation by 3 cycles, not 1. Against a bank that answers after 20 cycles and returns credits after 18, a 28-cycle round trip for the new pipeline, the proposed change moved 1,950 (slowest slice 1,920) operations per 1,000 cycles with the phases that the random traffic of ``stalls`` left, and 1,920 with all four lanes of a slice on one link, at 56 entries, against 1,980. The release wait of lanes in step is not removed.
     - serious
     - The specification gives the round trip as ``L + 8`` and the throughput figures against the testbench's bank. On the committed RTL a 28-cycle round trip gives 2,000 when lanes 0 and 2 of each slice start on one link and lanes 1 and 3 on the other, 1,917 with all four lanes on one link, 1,925 with lanes 0 and 1 on one link and lanes 2 and 3 on the other, and 1,936 (slowest slice 1,918) with the phases that random traffic left (phases-01). Two per cycle at a 28-cycle round trip with the lanes out of step needs allocation out of stamp order, which is not done. The verification plan says what the testbench's figure now measures.
     - ``stalls`` at 56 entries; the same run with a 20-cycle bank in a copy of the testbench
     - allocation-02; the 28-cycle case open
   * - A2
     - Offers ranked from a start that moved every cycle broke the blocked-entry case of ``review_cases``, which relies on lane ``q`` of a full group taking quarter ``q`` from an empty table. At 24 entries eight entries never held the blocked operation in slices 2 to 5, and a mutant that drops bit 9 of entry 5's dependency row passed the testbench, where release 1.3 fails it.
     - serious
     - The ranking was dropped, and offers are taken in quarter order as before. With the pick in the completion cycle and the queue of three, ``stalls`` passes at 56 entries without it (1,995, 2,000 and 1,997). A start moved by the number of entries allocated, and reset to quarter 0 in an empty table, kept the blocked-entry case (the mutant then failed ``review_cases`` with 6 errors, as did those of bits of entries 9, 11 and 20) and gave 1,963, 2,000 and 2,000 at a 28-cycle round trip, but ``config_switch`` then failed at 80 entries: 5 operations of the spanning class 7 were still live after the 6,000-cycle drain.
     - ``review_cases``, and sign-off's mutants
     - allocation-02
   * - A3
     - The proposal left the specification's Round trip and Throughput, the slice manual's pipeline, free-entry and output-pair text, and the verification plan as they were.
     - minor
     - All updated with the change. The testbench's constant is locked and stays.
     - review of the documents
     - allocation-02
