signoff-slice-01
================

The first whole sign-off run of ``mou_slice``, on the slice of commit ``dfba6a7`` (``OT_ENTRIES`` = 24, one spanning entry cleared a cycle per class), routed by the flow at 8 threads. The run took 46 minutes at ``-j 8``. Verdict: SIGNOFF FAIL, 18 checks passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - lock, rebuilt, placement, grid, size, macros, design, lvs, routing, drc, corners, exceptions, clocks, constrained, sdc
     - pass
     -
   * - slack
     - pass, 36 of 36
     - setup +51 ps (func, SS), hold +5.5 ps (func, FF)
   * - bench, coverage
     - pass
     - all runs of the testbench, coverage at its bars
   * - rtl, structure, crossings, equiv, power, ir, gatesim
     - error
     - the netlist does not read
   * - parasitics
     - fail
     - 124 of 57,643 loaded nets without parasitics, the same cause
   * - electrical
     - fail
     - 177 ports meet logic with no buffer between
   * - mutants
     - fail
     - 76.7% caught, at least 85% asked
   * - record
     - error
     - no row yet in ``runs/signoff.csv``

Netlist names
-------------

Every check that reads the final netlist stopped at the same line::

    final.v:93422: ERROR: Cannot add cell `\memory_clock_0' because a signal with the same
    name was already created at final.v:10760

The clock tree stage created each memory's clock buffer and its output net under one name, and the scan stage did the same for the buffers of the ``scan_en`` tree. The router accepts that, but a netlist reader keeps cells and nets in one name space. The same nets were the 124 that extraction could not find in the netlist. Both stages now name the net after the buffer with ``_out`` added.

Port buffers
------------

Sign-off asks for a buffer at every port that switches. Repair had buffered the long port nets, which left 177 inputs and outputs (``lane_req_valid[0]``, ``lane_rsp_ready[0]`` and others) wired straight to logic. The placement stage now runs ``buffer_ports`` before global placement. The scan stage keeps the buffer of each ``scan_out`` port and moves the end of its chain onto the buffer's input in place of the tie, so the outputs of the chains are buffered as well.

Mutants
-------

Of 30 mutants, 23 were caught. The survivors lie in the ordering table (the dependence mask, the look-ahead of the cross-slice check, the span count), the return buffer's place search and turn register, the request queue's slot search, the link port's credit overflow and one clock gate's polarity. They go to the testbench as stronger checks. The design is not changed for them.

Excerpt
-------

::

    PASS  slack        36 of 36 items passed, 361 s
    FAIL  electrical   12 of 13 items passed, 358 s
            fail port_buffers: 177 ports meet logic with no buffer or pad between
    FAIL  mutants      1 of 2 items passed, 935 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
    SIGNOFF FAIL mou_slice (not signed off): 18 passed; failed: mutants, gatesim, equiv,
    rtl, structure, crossings, power, ir, parasitics, electrical, record

Not checked in this run: IR drop and power, since the netlist did not read, and the slice's timing through the memories, which sign-off marks as estimates because the register file has a typical view only.
