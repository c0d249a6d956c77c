Stonewall-MOU constraints
=========================

Each level has one functional SDC, which the flow reads and which sign-off reads in both of its modes after a short file that sets the mode. Times are in ps and capacitances in fF, the units of the ASAP7 libraries.

.. list-table::
   :header-rows: 1

   * - File
     - Read by
     - Contents
   * - ``constraints/mou_slice_func.sdc``
     - Synthesis, layout and sign-off of the slice
     - Clock, derates, drivers, loads, port budgets
   * - ``constraints/mou_slice_views.sdc``
     - Timing views of the slice
     - The slice SDC, read with ``without_drivers`` set so that it leaves out its driving cells
   * - ``constraints/mou_top_func.sdc``
     - Synthesis, layout and sign-off of the top
     - Clocks, derates, drivers, loads, port budgets, exceptions
   * - ``constraints/func_mode.sdc``
     - Sign-off in ``func``, ahead of the level's SDC
     - ``scan_en`` and ``test_mode`` held at 0
   * - ``constraints/shift_mode.sdc``
     - Sign-off in ``shift``, ahead of the level's SDC
     - Shift periods, ``scan_en`` and ``test_mode`` held at 1

The flow's SDC leaves ``scan_en`` and ``test_mode`` free, so that the shift paths along the scan chains are timed at the functional period and get hold repair in every stage. Sign-off times each mode separately with both pins held by case analysis.

Clocks
------

Both clocks are created on their ports with the periods and uncertainties of the specification (Clocking and test), and are propagated through the built tree. Each mode file sets the periods before the level's SDC is read, and the SDC keeps the functional periods when no mode file has set them. The clocks are asynchronous, and the paths between them are bounded as described under Exceptions. Every cell and net carries a derate of 5% early and late. The ``fakeregfile_64x64`` memories have only a typical view and carry 10% on their cell delays instead, so every path through a memory is an estimate. The memories sit inside the slice, so the top SDC has no memory derate of its own, and the slice's timing views already contain it.

The SDC sets no slew, capacitance or fanout limit, so the limits in the libraries apply.

Top ports
---------

Every input is driven by ``BUFx4_ASAP7_75t_L``, the clock and reset pins included, and every output carries the load of its interface. Budgets are the delay outside the unit, counted from the mean arrival of the clock at the registers. The SDC takes that reference from ``at_mean_arrival``, which gives the bare clock before the tree is built and a reference register near the mean after it. The minimum delay is 0 on every port. The budgets and loads of each port group are tabulated in the integration notes (Port timing).

The lane, link and AHB budgets are the specification's. The scan and test budgets are the project's own. They are set for the functional period because the flow times the chains at that period, and they leave room for the 560 um from the west edge to the far slice (see below). ``scan_in[7]`` and ``scan_out[7]``, the ends of the chain on ``clk_fab``, take the same budgets against ``clk_fab``, and every other scan port against ``clk_core``, so each chain's end paths are timed for setup and hold on the chain's own clock in both modes. ``test_mode`` is timed on ``clk_fab`` because it reaches ``ahb_hreadyout`` through the bypass of the fabric reset synchronizer. Timed on ``clk_core``, that path would have to fit the 1300 ps output budget of a ``clk_fab`` port into the 952 ps crossing bound. The shift mode keeps the same figures against its slower clocks.

Slice ports
-----------

The slice's ports face the top's edge registers, merge register and control, not the array, so its budgets are derived from the top's pipeline. A slice input budget is the time that the top needs from its launching register to the slice pin, and a slice output budget is the time that the top needs from the slice pin to its capturing register. The slice keeps the rest of the period.

The top's part is estimated at the slow corner from the following figures:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Basis
   * - Register clock to output
     - 70
     - ``DFFHQNx1_ASAP7_75t_L`` at SS with a light load
   * - Register setup
     - 20
     - The same flop
   * - Buffered wire on M6 and M7
     - 0.45 per um
     - ``BUFx12f_ASAP7_75t_L`` every 150 um, about 55 ps a stage with the wire's RC and the 5% derate
   * - Skew between port registers
     - 30
     - The sign-off bar on registers at ports (ASAP7)

The distances come from the floorplan in the specification. The lane edge band lies directly above the slices and the link band directly below them, so a lane or link register is at most about 120 um from its slice pin. The token merge register sits at the middle of the lane band, at most about 300 um from a slice's token pins. The stamp counter keeps one output register per slice, placed beside that slice. The configuration crossing, the reset synchronizers and the scan pins are in the west arm, at most about 560 um from the pins of slice 5.

.. list-table::
   :header-rows: 1

   * - Ports
     - Top's path
     - Top's part
     - Budget
     - Slice keeps
   * - ``lane_*``, ``link_*`` inputs
     - Edge register, 120 um
     - 70 + 54 + 30 = 154
     - 250
     - 672
   * - ``lane_*``, ``link_*`` outputs
     - 120 um, response buffer select (30), edge register
     - 54 + 30 + 20 + 30 = 134
     - 250
     - 672
   * - ``token_in_watermark``
     - Merge register, 300 um
     - 70 + 135 + 30 = 235
     - 500
     - 422
   * - ``token_out_watermark``
     - 300 um, minimum over five stamps (250), merge register
     - 135 + 250 + 20 + 30 = 435
     - 550
     - 372
   * - ``time_stamp``
     - Stamp register beside the slice, 150 um
     - 70 + 68 + 30 = 168
     - 400
     - 522
   * - ``cfg_*``
     - Configuration register in the west arm, 560 um
     - 70 + 252 + 30 = 352
     - 500
     - 422
   * - ``status_*``
     - 560 um, drain and idle logic (60), register in the west arm
     - 252 + 60 + 20 + 30 = 362
     - 550
     - 372
   * - ``rst_n``
     - Reset synchronizer, test bypass (25), 560 um
     - 70 + 25 + 252 + 30 = 377
     - 500
     - 422
   * - ``scan_in``, ``scan_en``, ``test_mode``
     - West-edge port (100), 560 um
     - 100 + 252 + 30 = 382
     - 500
     - 422
   * - ``scan_out``
     - 560 um, west-edge port (100)
     - 252 + 100 + 30 = 382
     - 500
     - 422

The slice keeps 952 less the setup uncertainty of 30 and the budget. Every budget is rounded up from the top's part, so that the top has margin where its wires are long, because the slice's share is spent mostly on a pin-to-register or register-to-pin path. The watermark output keeps the least margin, because the merge logic at the top is an estimate until the top is synthesized. The slice's own logic behind ``time_stamp``, ``cfg_slice_index`` and ``rst_n`` (the stamp and frontier, and the reset fan-out to about 15,000 flops) must fit in what the slice keeps.

Inputs are driven by ``BUFx4_ASAP7_75t_L``. Outputs toward the edge bands and ``scan_out`` carry 4 fF, and the status outputs, whose nets are long at the top, carry 8 fF. ``token_out_watermark`` carries 20 fF, because each bit runs up the channel to the first merge stage over the next slice and loads several compares there. Driven for 8 fF, it left the top to string six to eight small buffers along each bit. The minimum delay is 0 on every port. ``cfg_slice_index`` is tied at the top, and gets the configuration budget in the slice so that its paths are timed in the hardened block.

The timing views of the slice are written from ``constraints/mou_slice_views.sdc``, which leaves out the driving cells. A model written with them counts the clock port's driver into every arc, and the top, which drives the slice's clock from its own tree, would then see that delay twice.

Exceptions
----------

The slice SDC has no exception. The top has these, each with its reason written above it in the SDC:

.. list-table::
   :header-rows: 1

   * - Exception
     - Paths
     - Reason
   * - ``set_max_delay -ignore_clock_latency``, one ``clk_core`` period of the mode
     - From ``rst_core_n``
     - The core reset is asserted asynchronously. Every ``clk_core`` register clears on the first ``clk_core`` edge of the reset, so the pin must reach the core reset synchronizer and, through its test bypass, every register within one core period.
   * - ``set_max_delay -ignore_clock_latency``, one ``clk_fab`` period of the mode
     - From ``rst_fab_n``
     - The same for the fabric reset and one ``clk_fab`` period. The bound includes the path to ``ahb_hreadyout`` and ``ahb_hresp``, which the reset forces as soon as it is asserted.
   * - ``set_max_delay -ignore_clock_latency``, one ``clk_core`` period of the mode
     - From ``rst_fab_n`` to ``clk_core`` registers
     - The fabric reset also clears the error path's ``clk_core`` registers, through ``u_reset_sync_error``, and reaches them within one period of their clock like every other reset.
   * - ``set_false_path -hold``
     - From ``rst_core_n`` and ``rst_fab_n``
     - An asynchronous reset has no launching edge to hold against.
   * - ``set_max_delay -ignore_clock_latency``, one ``clk_core`` period of the mode
     - From ``clk_fab`` to ``clk_core`` and from ``clk_core`` to ``clk_fab``
     - The clocks are asynchronous. Every path between them ends in a ``mou_sync2`` or is the transmit register's data, which the core loads only while the synchronized request has been high for several cycles. One core period keeps the data ahead of the synchronized control that qualifies it.
   * - ``set_false_path -hold``
     - Between ``clk_fab`` and ``clk_core``, both ways
     - Asynchronous clocks have no fixed edge relation to hold against.

There is no multicycle path and no false path inside one clock. The crossings that the bound covers are listed in the sign-off configuration of the top, with their schemes:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Scheme
   * - Configuration request (``clk_fab``)
     - Core side of the crossing
     - Synchronizer
   * - Transmit register, ``CLASS_ORDER`` and ``CLASS_SPAN`` (``clk_fab``)
     - Core configuration register
     - Qualified by the synchronized request
   * - Acknowledge, core reset, idle, age hold, fatal error per slice (``clk_core``)
     - Fabric side of the crossing and ``STATUS``
     - Synchronizer
   * - Error events (``clk_core``)
     - ``ERROR``
     - Synchronizer, on toggles spaced as the top-level design gives (Status and errors)
   * - ``rst_core_n``, ``rst_fab_n``
     - ``mou_reset_sync`` of each clock, and ``u_reset_sync_error`` on ``clk_core`` for ``rst_fab_n``
     - Reset

Modes
-----

In ``func`` the mode file holds ``scan_en`` and ``test_mode`` at 0 by case analysis, and the functional paths are timed at the functional periods. The reset synchronizers are in the reset path, and the scan inputs of the flops are not selected. In ``shift`` both pins are held at 1 and both clocks run at the shift period. Each flop then loads its scan input, so the chains are timed, and the reset pins reach the registers through the synchronizer bypass. The periods of each mode are those of the specification (Clocking and test).

Both modes use the same port budgets and the same exceptions. The exceptions scale with the mode's periods. In ``shift`` the reset pins reach every register through the bypass, a path that missed the functional period by 674 ps in signoff-top-01, and a tester needs it settled only within a shift cycle.
