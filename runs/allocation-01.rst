allocation-01: where the 56-entry slice loses its free entries
==============================================================

At 56 entries the credit-lag case of ``stalls`` moved 1,936 operations per 1,000 cycles per slice with the lanes as the random traffic left them (slowest slice 1,898) and 1,895 with the four lanes of a slice on one link in each step, against 0.99 x 2,000. The same traffic passed at 64 and 80 entries. The RTL was release 1.3's with the size define (``9356f7e``), on the testbench of that commit.

Trace
-----

Slice 2, the slowest, was traced in Verilator through every measurement window of ``stalls``, with a probe bound into ``mou_slice`` that logged each entry's allocation, release, completion and response pick. The life of an entry from one allocation to the next splits into four parts. The round trip of the specification allows 28 cycles for them when nothing waits, and at 56 entries each cycle over that is lost for good, because the rate is 56 divided by the mean life.

.. list-table:: Mean cycles per part, slice 2, 56 entries, release 1.3 RTL
   :header-rows: 1

   * - Part
     - No wait
     - Lanes in step (2,000)
     - Lanes out of step (1,895)
     - Phases after random traffic (1,936)
   * - Allocation to release
     - 2
     - 2.14
     - 2.63
     - 2.63
   * - Release to completion
     - 23
     - 23.00
     - 23.00
     - 23.00
   * - Completion to response pick
     - 1
     - 1.05
     - 1.51
     - 1.45
   * - Pick to next allocation
     - 2
     - 2.0
     - 2.35
     - 2.3
   * - Life
     - 28
     - 28.2
     - 29.48
     - 29.4

Three waits make up the 1.5 cycles:

* Release. Allocation is in stamp order, so lanes in step bring several operations of one link into the table in one cycle, and a link releases one per cycle.
* Response pick. Each link picks one response per cycle, a lane takes at most one, and a lane's output pair takes a read only while it has room for one. When both links hold responses for one lane, one entry stays a cycle longer.
* Offer. A freed entry was offered only through its quarter's register, which loads in the cycle after the pick, one entry per quarter, and the ingress always used the lowest quarters first, so free entries collected in quarters 2 and 3. In the out-of-step window, 570 allocations in 1,000 cycles waited for a quarter's offer while a free entry stood in a quarter already used, and 102 more for the stamp-order rule between the two oldest arrival groups.

The first two follow from the traffic and the one-per-cycle limits of the links and lanes, and they are why 64 entries pass. The round trip of 28 cycles leaves no room for them at 56.

Fix
---

The fix removes two cycles of fixed wait from the round trip, and moves the response wait out of the entry:

#. A quarter whose register is empty offers its lowest free entry directly from the entry valid bits, so an entry freed by a pick is allocated in the next cycle.
#. The ingress ranked the quarters' offers from a moving start. This step was tried and dropped. A start that moved every cycle broke the blocked-entry case of ``review_cases`` (design review, A2). A start moved by the number of allocations kept that case, but ``config_switch`` then failed at 80 entries, because its tables held more operations of the spanning class 7 than the 6,000-cycle drain lets out at the spanning rate. Without a ranking, the other three steps pass.
#. The response pick moves into the completion cycle. The pick is registered and the return buffer is read one cycle later as before, so the response keeps its cycle at the lane port, and the entry is freed a cycle sooner.
#. Each lane's output pair becomes a queue of three, because a pick now comes two cycles before its data. Both links may pick for one lane in a cycle when its queue has room for two.

The round trip becomes ``L + 8``, 26 cycles with the testbench's cache model (specification, Round trip). Steps were measured one by one in Verilator on ``stalls`` at 56 entries:

.. list-table:: stalls at 56 entries, operations per 1,000 cycles per slice (slowest slice)
   :header-rows: 1

   * - RTL
     - Phases after random
     - Mix afresh
     - Out of step
   * - Release 1.3
     - 1,936 (1,898)
     - 2,000
     - 1,895
   * - Direct offer
     - 1,967 (1,948)
     - 2,000
     - 1,946
   * - and rotating rank
     - 1,976 (1,946)
     - 2,000
     - 2,000
   * - and pick in the completion cycle, pair of two
     - 1,984 (1,947)
     - 2,000
     - 1,954
   * - and queue of three
     - 1,989 (1,978)
     - 2,000
     - 2,000
   * - and two picks for one lane
     - 1,999
     - 2,000
     - 2,000
   * - all four steps with the ranking moved by the allocations, quarter 0 when empty
     - 2,000
     - 2,000
     - 2,000
   * - steps 1, 3 and 4, offers in quarter order (committed)
     - 1,995
     - 2,000
     - 1,997

Moving the pick with an output pair of two made the out-of-step case worse, because the room rule then counted a pick two cycles ahead against a pair that can only take one. A deeper staging buffer (8) was tried and not kept: it let more operations of one link into the table at once, and the out-of-step case fell to 1,951.

With steps 1, 3 and 4, all twelve runs pass at 24, 32, 48, 56, 64 and 80 entries. The rates in both simulators and the comparison with release 1.3 at 24 entries are in allocation-02.
