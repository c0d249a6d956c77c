rtl/mou_sync2.sv
rtl/mou_reset_sync.sv
rtl/mou_lane_edge.sv
rtl/mou_link_edge.sv
rtl/mou_token_half.sv
rtl/mou_token_pick.sv
rtl/mou_token_merge.sv
rtl/mou_time.sv
rtl/mou_ahb_regs.sv
rtl/mou_config_sync.sv
rtl/mou_top.sv
