signoff-top-01
==============

The first sign-off run of ``mou_top``, on the layout of route-top-06 (commit ``2e39f08``), started whole at ``-j 8``. It was stopped after 27 minutes, once 22 checks had given their verdict, because the faults it had found were mended and a new layout was on its way. The deck, mutants, levels and the constraint checks had not ended, so this run has no verdict.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause and fix
   * - lock, rebuilt, size, placement, design, equiv, grid, rtl, parasitics, corners, bench, macros, power, coverage, lvs, gatesim, ir, routing
     - pass
     -
   * - structure
     - fail
     - ``ahb_hrdata[31:17]`` are constant. Every register's bits above 16 read 0, so they are listed under ``[[allow]]`` with that reason.
   * - crossings
     - fail
     - In func mode the end of the scan chain on ``clk_fab`` reaches its ``scan_out`` bit, which the constraints time on ``clk_core``. Nothing samples it outside shift, and the path is listed with that reason.
   * - electrical
     - fail
     - 18 scan enable pins at up to 0.54 ns of slew against 0.32 ns. Repair had put buffers on the ``scan_en`` tree, whose nets are under case analysis in the flow and so never repaired again. The ECO stage now repairs them too. ``rst_core_n`` and ``scan_in[7]`` reached logic without a buffer. The placement stage now buffers every input that ``buffer_ports`` leaves.
   * - slack
     - fail
     - func, SS: -17 ps at 31 link inputs (``link_rsp_payload[874]`` to its edge register), where the flow's extraction read 0. Shift: -674 ps from ``rst_core_n``, because the reset bounds were written as 952 ps and 2,857 ps for every mode. They now take each mode's periods.

Excerpt::

    FAIL  electrical   8 of 13 items passed, 559 s
            fail slew/func/SS: 18 pins over; worst g_config[1].class_order_q[220]$_DFF_P_/SE
            0.5421 ns (at most 0.32)
            fail port_buffers: 2 ports meet logic with no buffer or pad between: rst_core_n, scan_in[7]
    FAIL  slack        36 of 42 items passed, 563 s
            fail setup/func/SS: -0.016925 ns (at least 0), link_rsp_payload[874] to
            g_link[10].u_link_edge.rsp_payload_q[74]$_DFF_P_/D; 31 of 40866 endpoints miss
    PASS  ir           2 of 2 items passed, 1128 s

The top's static IR drop, power annotation, LVS, gate-level simulation and routing checks passed on this layout. The mended layout, with the ECO stage in the flow, is signed off in signoff-top-02.
