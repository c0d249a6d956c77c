bench-lock-01: make signoff with the locked testbench
=====================================================

One ``make signoff`` ran on a clean checkout of commit ``c216a38``, the commit whose testbench the full-rate work starts from (bench-sizes-01). It rebuilt both levels of the base from nothing and ran sign-off at each level (signoff-slice-08, signoff-top-10) and the project's own checks, in 7,039 s (117 minutes) on 15 cores (``make signoff CPUS=0-14 SIGNOFF_JOBS=14``, layout at 8 threads), and ended with exit status 0. The netlists, DEF and GDS files, the slice's LEF and its three Liberty views equal those of route-top-11, byte for byte, so this is release 1.3's layout judged with the new testbench. No new release is cut from it.

::

   SIGNOFF PASS mou_slice: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   OPEN  ir           0 of 2 items passed, 840 s
           fail drop/VDD: 4.686 % (at most 1.5), 32.8 mV at u_slice_5 (542.216, 85.05) [open: tool: ...]
           fail drop/VSS: 5.6897 % (at most 1.5), 39.8 mV at u_slice_4 (444.049, 85.052) [open: tool: ...]
   SIGNOFF OPEN mou_top (not signed off): 29 passed; open: ir; not applicable: lock, frozen, antenna, faults
   check-slvt: PASS SLVT 15.42% of 505112 cells (at most 32%)
   check-flat-timing: PASS worst setup 16.74 ps (func SS), worst hold 7.91 ps (func FF) (no negative slack)
   check-layer-rc: PASS worst M3 capacitance -3.2% against extraction (at most 5%)
   check-correlation: PASS 21.9 ps between global route and extraction (at most 40 ps)
   check-xprop: PASS 0 unknown control output bits in 200 core and 70 fabric cycles after reset
   check-ir-blocks: PASS 6 blocks of 65.75482448760428 mW at 221 and 204 feed points each, 284864 cells powered
     VDD: worst 0.83% ... with the block's own 1.48% 2.29% (at most 3%)
     VSS: worst 0.86% ... with the block's own 1.48% 2.34% (at most 3%)

The clean checkout has no locked limits beside it, so its lock check is not applicable; ``signoff run --only lock`` passes on the same commit in the working checkout at all four configurations.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (signoff-slice-07, signoff-top-09)
     - bench-lock-01 (signoff-slice-08, signoff-top-10)
   * - Setup and hold slack, slice
     - +39.9 and +10.7 ps
     - +39.9 and +10.7 ps
   * - Setup and hold slack, top
     - +5.6 and +7.9 ps
     - +5.6 and +7.9 ps
   * - Workload, round trip, share of ``min(2, OT_ENTRIES/28)``
     - 852, 28.00, 0.994
     - 852, 28.00, 0.994
   * - Power at TT, slice and whole block
     - 65.78 and 437.2 mW
     - 65.75 and 437.4 mW
   * - Drop at the top, sign-off (tool fault) and stand-in
     - 4.69% and 5.69%; 0.83% and 0.86%
     - 4.686% and 5.6897%; 0.83% and 0.86%
   * - Mutants, slice and top; coverage
     - 28/30 and 18/20, 27/30 and 18/20; 100%
     - the same, with the same survivors; 100%

Both levels passed their record check against ``runs/signoff.csv``. The drop rows remain the only open items, as faults of the tool.
