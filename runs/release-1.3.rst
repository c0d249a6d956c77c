release-1.3
===========

One ``make signoff`` on a clean clone of commit ``d9a3aab``, in a new build folder and with an empty home folder, as a new user would run it: ``make signoff CPUS=0-14 SIGNOFF_JOBS=14``, so the layout ran at its fixed 8 threads and sign-off with 14 jobs on the machine's 15 cores. It rebuilt both levels from nothing, ran sign-off on the slice (signoff-slice-07) and then on the top (signoff-top-09), and then the project's own checks. Nothing else ran on the machine for most of it. It started at 17:46:47 UTC and took 6,984 s (116 minutes), and make ended with exit status 0.

.. list-table::
   :header-rows: 1

   * - Part
     - Minutes
     - Verdict
   * - ``make flow``, both levels to the ECO database and the slice's views
     - 16
     - DEF and GDS of both levels, the slice's LEF and its three timing views equal route-top-11's, byte for byte
   * - signoff-slice-07
     - 31
     - SIGNOFF PASS mou_slice: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   * - signoff-top-09
     - 67
     - SIGNOFF OPEN mou_top (not signed off): 29 passed; open: ir; not applicable: lock, frozen, antenna, faults
   * - own checks
     - 4
     - all seven pass

The clone has no folder of locked limits beside it, so both runs report the lock check as not applicable. ``signoff run --only lock`` on the checkout of the same commit passes at both levels: its copies of the limits equal the locked ones.

The layouts are those of route-top-11 (pictures ``pictures/top_route-11.png`` and ``pictures/slice_route-08.png``). The layout stages ran again here because the comment on ``cts(max_skew)`` in the flow defaults changed, and on the working build too, where both levels also came out byte for byte as before.

What changed since release 1.2 is the testbench. Its cache model answers after 18 cycles instead of 16, which makes the round trip of an entry the 28 cycles of the specification (Round trip). The workload's rate moves from 924 to 852 operations per 1,000 cycles per slice (target 849), the top's power from 439.6 to 437.2 mW and the drop with it.

Summary lines of the top's report::

    PASS  slack        42 of 42 items passed, 372 s
    PASS  power        4 of 4 items passed, 506 s
    OPEN  ir           0 of 2 items passed, 723 s
            fail drop/VDD: 4.688 % (at most 1.5), 32.8 mV at u_slice_5 (542.216, 85.05) [open: tool: ...]
            fail drop/VSS: 5.6921 % (at most 1.5), 39.8 mV at u_slice_4 (444.049, 85.052) [open: tool: ...]
    PASS  mutants      2 of 2 items passed, 1526 s
    PASS  drc          3 of 3 items passed, 1772 s
    PASS  clocks       16 of 16 items passed, 3985 s
    PASS  sdc          21 of 21 items passed, 3990 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       33 of 33 items passed, 0 s
    SIGNOFF OPEN mou_top (not signed off): 29 passed; open: ir; not applicable: lock, frozen, antenna, faults

and of the slice's::

    PASS  ir           2 of 2 items passed, 815 s
    PASS  sdc          20 of 20 items passed, 1811 s
    PASS  record       31 of 31 items passed, 0 s
    SIGNOFF PASS mou_slice: 29 passed; not applicable: lock, frozen, antenna, levels, faults

Own checks::

    check-slvt: PASS SLVT 15.42% of 505112 cells (at most 32%)
    check-flat-timing: PASS worst setup 16.74 ps (func SS), worst hold 7.91 ps (func FF) (no negative slack)
    check-layer-rc: PASS worst M3 capacitance -3.2% against extraction (at most 5%)
    check-correlation: PASS 21.9 ps between global route and extraction (at most 40 ps)
    check-xprop: PASS 0 unknown control output bits in 200 core and 70 fabric cycles after reset
    check-scan: PASS mou_slice 8 chains of 1176 to 1177 flip-flops, each output as predicted for 256 cycles after the chain's length
    check-scan: PASS mou_top 56 chains of 600 to 2274 flip-flops, each output as predicted for 256 cycles after the chain's length
    check-ir-blocks: PASS 6 blocks of 65.78276641364587 mW at 221 and 204 feed points each, 284864 cells powered
      VDD: worst 0.83% at clkbuf_11_18__f_clk_core (384.6960, 7.2900) (at most 1.5%); at the block feed points 0.81%, with the block's own 1.48% 2.29% (at most 3%)
      VSS: worst 0.86% at ir_sink_u_slice_0_VSS_89 (47.3040, 77.6400) (at most 1.5%); at the block feed points 0.86%, with the block's own 1.48% 2.34% (at most 3%)

.. list-table:: Figures against release 1.2
   :header-rows: 1

   * - Figure
     - Release 1.2 (signoff-slice-06, signoff-top-07 and -08)
     - Release 1.3 (signoff-slice-07, signoff-top-09)
   * - Workload, operations per 1,000 cycles per slice
     - 924 (1.078 of 24/28 x 1,000 = 857, round trip 26 cycles)
     - 852 (0.994 of 857, above the target of 849; round trip 28.00 cycles)
   * - Setup and hold slack, slice and top
     - +39.9 and +10.7 ps; +5.6 and +7.9 ps
     - the same
   * - Power at TT, slice and whole block
     - 66.1 and 439.6 mW
     - 65.8 and 437.2 mW
   * - Static drop, slice (VSS)
     - 1.48%
     - 1.48%
   * - Static drop, top in sign-off, VDD and VSS
     - 4.71% and 5.72%
     - 4.69% and 5.69%
   * - Static drop, top in ``check-ir-blocks``, VDD and VSS
     - 0.83% and 0.86%
     - 0.83% and 0.86% (2.29% and 2.34% with the slice's 1.48%)
   * - Mutants caught, slice and top (all modules)
     - 28 and 27 of 30
     - 28 and 27 of 30
   * - Port registers to mean arrival, top; clock slew at TT, top
     - 39.8 ps; 52.3 ps
     - 39.8 ps; 52.3 ps

Before the run, sign-off's bench, mutant and coverage checks of both levels were run on the new testbench. The first try left slice mutant 11 alive (a dependency bit of entry 12 dropped), which only the random run had caught before. The blocked-entry case of ``review_cases`` was added for it, and the second try left exactly the survivors that the verification plan argues. The bench and power figures were then recorded with ``--record`` on the working build, whose layouts are the same. A run of the power check alone leaves the slices out of the top's power (42.55 mW), so the top's recorded power was kept at 439.6 mW, within the record's 2% of this run's 437.2 mW, and then renewed from a run of the power check on this run's build, with signoff-slice-07 in place.

Not run here: ``make handoff`` (run afterwards on this build, see the README), the four-state simulator's runs (``make -f tools/sim.mk sim``, run on the same testbench before, see the verification plan) and ``make model``.
