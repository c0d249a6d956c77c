Top-level design
================

``mou_top`` holds the six slices and the logic that the slices share: a register on every lane and link signal, the token merge network, the stamp counter with its age guard, the AHB-Lite register block and the configuration crossing between ``clk_fab`` and ``clk_core``. Everything at the top runs on ``clk_core`` except the register block and the fabric half of the crossing. The behaviour seen at the ports is defined in the interface manual and the Stonewall-MOU specification. This manual describes how the top implements it.

.. list-table::
   :header-rows: 1

   * - Module
     - Instances
     - Function
   * - ``mou_lane_edge``
     - ``g_lane[0..23].u_lane_edge``
     - Request registers, the ``lane_req_ready`` register and a two-entry response buffer for one lane
   * - ``mou_link_edge``
     - ``g_link[0..11].u_link_edge``
     - Plain registers on one link in both directions
   * - ``mou_token_merge``
     - ``u_token_merge``
     - Oldest watermark of the other five slices, per slice and class
   * - ``mou_token_half``
     - ``u_token_merge.u_half_west``, ``u_token_merge.u_half_east``
     - First merge stage for slices 0 to 2 and 3 to 5
   * - ``mou_token_pick``
     - ``u_token_merge.g_slice[0..5].u_pick``
     - Second merge stage for one slice
   * - ``mou_time``
     - ``u_time``
     - Stamp counter, its copies to the slices, and the age guard
   * - ``mou_ahb_regs``
     - ``u_ahb_regs``
     - AHB-Lite slave and the registers on ``clk_fab``
   * - ``mou_config_sync``
     - ``u_config_sync``
     - Configuration transfer, switch point, and status and error crossing
   * - ``mou_reset_sync``
     - ``u_reset_sync_core``, ``u_reset_sync_fab``, ``u_reset_sync_error``, ``g_port_reset[0..5].u_reset_sync``
     - Reset synchronizers
   * - ``mou_sync2``
     - ``u_sync2_*`` inside ``u_config_sync``
     - Two-flop synchronizer, flops ``stage1`` and ``stage2``
   * - ``mou_slice``
     - ``u_slice_0`` to ``u_slice_5``
     - Hardened slice, ``cfg_slice_index`` tied to its number

Lane edge
---------

A lane's request fields pass through plain registers. ``req_valid_q`` is loaded with ``lane_req_valid & lane_req_ready``, so the slice sees each accepted operation as a single-cycle valid one cycle after the port, and nothing else. The payload registers have no enable and no reset, because the slice reads them only with the valid.

``lane_req_ready`` is the register ``req_ready_q``, loaded each cycle with the slice's registered ready and ``lanes_open``. ``lanes_open`` is the close term of the whole unit, a single register in ``u_config_sync`` that is low during a switch point, while the age guard holds, after a fatal link error and from a core reset until the reload. Every reason for closing the lanes therefore acts through the same register, one cycle after ``lanes_open`` falls.

Responses pass through a two-entry buffer. The head register drives ``lane_rsp_valid``, ``lane_rsp_tag``, ``lane_rsp_data`` and ``lane_rsp_error`` directly, and the tail register takes a response that arrives while the head is held. The ready toward the slice is a register that is high whenever the tail will be empty in the next cycle, so a response can be taken in every cycle while the array takes one in every cycle. The port's ``lane_rsp_ready`` is the only late input. It selects the head's load for 73 bits, which takes a buffer tree behind the 380 ps input delay.

Link edge
---------

Each link has plain registers for the request valid and payload, the credit and the return valid and payload. The valid and credit registers are reset, the payloads are not. The one cycle that each register adds is part of the slice's credit loop and latency budgets in the specification.

Token merge
-----------

Each slice publishes a 21-bit watermark ``{time, lane}`` per class. For each slice and class, the merge network gives the oldest watermark of the other five slices, 96 results of 21 bits, in two register stages.

Stamps compare modulo 2^16 on time with ties broken by the lower lane. Because the lane field is below 32, this order is the sign of a single 21-bit subtraction: ``a`` is older than or equal to ``b`` when ``b - a`` has bit 20 clear. The age guard keeps all live stamps within 2^15 of each other, which is the range where this holds.

The row is split into two halves, slices 0 to 2 and slices 3 to 5. In the first stage each half (``mou_token_half``) compares its three watermarks pairwise and registers, per class, the older of the other two for each of its slices (``others_q``) and its own oldest (``oldest_q``). In the second stage each slice's ``mou_token_pick`` registers the older of its own half's result and the other half's ``oldest_q`` (``merged_q``). Equal stamps are equal values, so the choice between them does not matter.

A single stage at one place needs all 4,032 watermark and result nets to meet there, and a comparison across the whole row in one cycle. With the split, each first stage collects the watermarks of three neighbouring slices, and only the two ``oldest_q`` registers (336 bits each) cross the row. The second stage of a slice sits beside its own ``token_in_watermark`` pins. The extra stage brings the cross-slice latency to the specification's limit of 10 cycles, so no stage can be added to either path.

Each first stage, with its registers, is held in the lane band above the channel east of its middle slice (slice 1 or 4), where the watermark pins of its three slices are at most about 100 um away. The first cycle then carries the wire from the slice pins and the compare, and the second carries the wire across the row and the pick. Without that bound, the placer drew ``oldest_q`` toward its loads in the other half and left the wire and the compare in the same cycle.

Stamp counter and age guard
---------------------------

The 16-bit counter ``counter_q`` advances at the end of every cycle in which any ``lane_req_ready`` port bit is high. Its enable is the OR of the 24 port bits themselves, so the counter cannot stop while a port is open. It is cleared by the core reset. Six copies of the counter, one for each slice, are registered as ``time_stamp`` so that each can be placed beside its slice.

The guard compares the counter with the first-stage ``oldest_q`` of the two halves, which together contain the oldest watermark of every class and are registered in the same cycle as the single merge register that they replace. Since every watermark lies within 2^15 behind the counter while the guard works, the oldest one has the largest lag, and checking two results per class is the same as checking all six. A class lags when ``(counter - W.time) mod 2^16`` is 2^14 or more, which is a nonzero top two bits of the difference.

.. list-table:: Age guard timing
   :header-rows: 1

   * - Cycle
     - Event
   * - ``c``
     - The counter reaches a lag of 2^14 behind a merged watermark
   * - ``c+1``
     - ``age_hold_q`` high, also the source of ``STATUS.AGE_HOLD``
   * - ``c+2``
     - ``lanes_open`` low
   * - ``c+3``
     - ``lane_req_ready`` low on every lane, and the counter stops

The ports therefore close after 2^14 + 3 open cycles counted from the acceptance of the lagging operation, one cycle inside the specification's bound of 2^14 + 4.

Register block
--------------

``mou_ahb_regs`` samples a transfer when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high. A legal transfer (32 bits, aligned, offset 0x00 to 0x4C) enters a data phase, and any other gets the two-cycle ERROR response from ``error_first_q`` and ``error_second_q``. Read data is chosen in the data phase from the stored word index, so a read always sees a write whose data phase ended on the same edge as the read's address phase.

A write commits at the edge that ends its data phase. For ``CLASS_ORDER`` and ``CLASS_SPAN`` the data phase is held with ``ahb_hreadyout`` low while the crossing is busy (request high or acknowledge still seen high), unless the fabric side sees the core in reset or a fatal error. The block passes the register values as they will be after the edge (``class_order_next``, ``class_span_next``) to the crossing, which loads them into its transmit register on the same edge. ``ERROR`` bits are set by events from the crossing and cleared by writing 1. A set and a clear of one bit in the same cycle leave it set.

Configuration crossing
----------------------

The fabric side holds ``request_q``, ``dirty_q`` and the 272-bit transmit register. A transfer starts when the crossing is free (``request_q`` low and the acknowledge seen low), the fabric side sees neither a core reset nor a fatal error, and either a mask write commits or ``dirty_q`` is set. ``dirty_q`` is set by the fabric reset, by seeing the core in reset, and by a write that commits while transfers are held back. At the start the transmit register is loaded and ``request_q`` rises. The transmit register has no reset. ``STATUS.CONFIG_PENDING`` is ``dirty_q | request_q | acknowledge_seen``.

The core side is a state machine on ``clk_core``.

.. list-table::
   :header-rows: 1

   * - State
     - Lanes
     - Leaves when
   * - ``WAIT_LOW``, after a core reset
     - Closed
     - The request is seen low, to ``READY``
   * - ``READY``
     - Open once a set has been applied
     - The request is seen high, to ``DRAIN``
   * - ``DRAIN``
     - Closed
     - The set is applied, to ``ACKNOWLEDGE``, or the request is seen low, back to ``READY``
   * - ``ACKNOWLEDGE``
     - Open
     - The request is seen low, to ``READY``, and the acknowledge falls

The set is applied in ``DRAIN`` once ``settle_q`` has counted four cycles and the registered drain flag is high (all six ``status_drained`` and no valid in the lane edge request registers). On that edge ``class_order_q`` and ``class_span_q`` take the transmit register and the acknowledge rises. Each slice reads the masks from a copy register of its own (``g_config[s]``), placed beside the slice, which takes them one edge later for all six slices at once. ``lanes_open`` rises on that second edge, so the first operation accepted after the switch reaches its slice two cycles after the slice has registered the new set, as it would without the copies. The core side of the crossing therefore drives six loads instead of the slices' 1,632 mask pins, and stays beside the fabric side. The transmit register is read only while the synchronized request is high, so it has been stable for at least two ``clk_core`` cycles. A fabric reset during ``DRAIN`` drops the request, and the core returns to ``READY`` without applying anything.

The four settle cycles cover the last operation that a port can accept. ``lanes_open`` is low from cycle ``n``, so the last acceptance is at the end of ``n``. That operation is in the edge register in ``n+1`` and in the slice's lane buffer in ``n+2``. The slice's registered ``status_drained`` shows it in ``n+3`` and the top's drain flag in ``n+4``, which is the first cycle in which the set can be applied. The slice must therefore lower ``status_drained`` at most two cycles after an operation is at its ``lane_req_valid`` input.

.. list-table:: One transfer with no operations in flight
   :header-rows: 1

   * - Edge
     - Event
   * - F0
     - Data phase of the write ends, register and transmit register loaded, ``request_q`` high
   * - F0 + 2 or 3 ``clk_core``
     - ``u_sync2_request`` shows the request, the state goes to ``DRAIN`` and ``lanes_open`` falls on the next edge
   * - then +1
     - ``lane_req_ready`` low on every lane
   * - ``DRAIN`` + 5
     - Set applied, the acknowledge high
   * - then +1
     - Copy registers loaded, ``lanes_open`` high
   * - then +1
     - ``lane_req_ready`` high, after six closed cycles
   * - 2 or 3 ``clk_fab`` later
     - ``u_sync2_acknowledge`` shows the acknowledge, ``request_q`` falls on the next edge
   * - 2 or 3 ``clk_core`` later
     - The core sees the request low and lowers the acknowledge
   * - 2 or 3 ``clk_fab`` later
     - The crossing is free and ``CONFIG_PENDING`` falls, about 7 ``clk_fab`` cycles after F0

Status and errors
-----------------

``STATUS`` bits cross through one ``mou_sync2`` each: ``IDLE`` from ``idle_q`` (all slices idle and no edge register holding anything), ``AGE_HOLD`` from ``age_hold_q``, ``FATAL`` from ``fatal_q`` and ``CORE_RESET`` from the core reset synchronizer's output. Every source is a ``clk_core`` register. The lane close term takes ``status_fatal`` directly from the slices, so ``lane_req_ready`` falls two cycles after a slice raises ``status_fatal``. The slice must raise it within four cycles of the fatal return at the link port to meet the interface's six.

Error pulses from the six slices are ORed per bit and registered, then collected in ``error_pending_q``. Pending bits are sent by toggling ``error_toggle_q`` at most once every four ``clk_core`` cycles (``ERROR_SPACING`` of 3), so each level of a toggle lasts 3.8 ns, longer than one ``clk_fab`` period and its sampling window, and is never missed. Detections that arrive while a send is spaced out are merged into the next one. On the fabric side the edge is taken between ``error_toggle_delay_q`` and ``error_toggle_last_q``, behind the synchronizer.

The core reset does not touch this path. The slices' ``status_error`` registers have no reset, and ``error_pulse_q``, ``error_pending_q``, ``error_spacing_q`` and ``error_toggle_q`` are cleared by the fabric reset through ``u_reset_sync_error``, a synchronizer of ``rst_fab_n`` on ``clk_core``. A detection made before ``rst_core_n`` falls is therefore sent as usual, and no toggle changes with the core reset. A fabric reset clears the toggles, and the fabric side sees that change while its own logic is still in reset (specification, Reset length).

Resets
------

Each clock has a ``mou_reset_sync``: two flops with an asynchronous clear and a synchronous release, bypassed when ``test_mode`` is high. A third, ``u_reset_sync_error``, releases the error path's ``clk_core`` registers from the fabric reset (Status and errors). These are the only asynchronous flops in the design. The bypass is written as ``stage2 | (test_mode & rst_in_n)``, which equals the select of the pin in test mode because ``stage2`` is low whenever the pin is low. With ``test_mode`` low the pin then reaches the output only through the asynchronous clear, and no timing arc runs from the pin around the flops.

The gates on ``lane_req_ready``, ``lane_rsp_valid`` and ``link_req_valid`` are driven by six further core synchronizers, ``g_port_reset[s].u_reset_sync``, one for the four lanes and two links of each slice. Each is placed in the lane band over the middle of its slice, so that those outputs close at the fall of ``rst_core_n`` and the path from the synchronizer to each gate is at most about 200 um. The core synchronizers may release one edge apart, which has no effect at the ports because the registers behind the gates are still low then. The fabric synchronizer's output forces ``ahb_hreadyout`` high, ``ahb_hresp`` low and ``ahb_hrdata`` to zero in the same way.

The ``mou_sync2`` flops are not reset. They keep sampling through a reset, so the core side sees the true level of the request as soon as it leaves reset, and the fabric side sees the true acknowledge.

The ``u_sync2_core_reset`` synchronizer, the clearing of ``request_q`` on ``clk_fab`` and ``u_sync2_request`` on ``clk_core`` are the three steps from which the specification derives the minimum reset length (Reset length).

Latency through the top
-----------------------

.. list-table::
   :header-rows: 1

   * - Path
     - Cycles
   * - Lane port acceptance to slice ``lane_req_valid``
     - 1
   * - Slice ``lane_rsp_valid`` to lane port, head empty
     - 1
   * - Slice ``link_req_valid`` to link port
     - 1
   * - Link port return or credit to slice
     - 1
   * - Slice watermark to ``token_in_watermark``
     - 2
   * - Applied mask set to ``cfg_class_order`` and ``cfg_class_span``
     - 1
   * - Counter to ``time_stamp``
     - 1
   * - ``status_fatal`` to ``lane_req_ready`` low
     - 2

Size
----

Trial synthesis at the slow corner (SS, 0.63 V, 100 C) with the functional clocks, the port budgets of the integration notes (Port timing) and the slices as black boxes gives the figures below. They are estimates, because the black box's outputs are taken to arrive at 40% of the period. Registers are kept as written, so the six counter copies stay apart. The glue is mostly the inverters behind the flops at the top level.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Cells
     - Flops
   * - Lane edge
     - 24
     - 18,816
     - 6,624
   * - Link edge
     - 12
     - 2,594
     - 2,532
   * - Token merge
     - 1
     - 18,349
     - 4,704
   * - Configuration copies
     - 6
     - 1,632
     - 1,632
   * - Configuration crossing
     - 1
     - 1,884
     - 622
   * - Register block
     - 1
     - 360
     - 286
   * - Counter and age guard
     - 1
     - 739
     - 113
   * - Reset synchronizers and glue
     - 
     - 7,672
     - 6
   * - Total
     - 
     - 52,046
     - 16,519

Every ASAP7 flop without scan has only an inverted output, so each register bit costs a flop and an inverter, and the register-only edge units come to about two cells per flop. The merge holds most of the logic: 192 comparators of 21 bits and their selects. The longest paths at placement are the first merge stage, from a slice's ``token_out_watermark`` pin to ``oldest_q`` and ``others_q`` of its half, where the slice's pin drivers and the wire out of the channel take about 300 ps of the cycle.
