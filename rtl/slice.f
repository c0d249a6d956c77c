rtl/mou_pkg.sv
rtl/mou_clock_gate.sv
rtl/mou_sram_64x64.sv
rtl/mou_ingress.sv
rtl/mou_order_table.sv
rtl/mou_request_queue.sv
rtl/mou_return_buffer.sv
rtl/mou_link_port.sv
rtl/mou_slice.sv
