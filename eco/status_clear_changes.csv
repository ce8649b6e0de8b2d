# Change list of the ECO, written by flow/eco.tcl from status_clear.tcl
kind,object,detail
pin,spare_buffer_registers_0_nand2_0/A,spare_buffer_registers_0_low_2 -> _28295_
pin,spare_buffer_registers_0_nand2_0/B,spare_buffer_registers_0_low_2 -> _14061_
net,eco_status_select_n,"made, driven by spare_buffer_registers_0_nand2_0/Y"
spare,spare_buffer_registers_0_nand2_0,"NAND2x1_ASAP7_75t_R selects offset 0x28, drives eco_status_select_n"
pin,spare_buffer_registers_0_or2_0/A,spare_buffer_registers_0_low_3 -> _14056_
pin,spare_buffer_registers_0_or2_0/B,spare_buffer_registers_0_low_3 -> eco_status_select_n
net,eco_status_access_n,"made, driven by spare_buffer_registers_0_or2_0/Y"
spare,spare_buffer_registers_0_or2_0,"OR2x2_ASAP7_75t_R is low on an access to STATUS, drives eco_status_access_n"
pin,spare_buffer_registers_0_or2_1/A,spare_buffer_registers_0_low_3 -> eco_status_access_n
pin,spare_buffer_registers_0_or2_1/B,spare_buffer_registers_0_low_3 -> _10773_
net,eco_status_write_n,"made, driven by spare_buffer_registers_0_or2_1/Y"
spare,spare_buffer_registers_0_or2_1,"OR2x2_ASAP7_75t_R is low on a write to STATUS, drives eco_status_write_n"
pin,spare_buffer_registers_0_nor2_0/A,spare_buffer_registers_0_low_3 -> eco_status_write_n
pin,spare_buffer_registers_0_nor2_0/B,spare_buffer_registers_0_low_3 -> _00406_
net,eco_double_clear,"made, driven by spare_buffer_registers_0_nor2_0/Y"
spare,spare_buffer_registers_0_nor2_0,"NOR2x1_ASAP7_75t_R clears double seen, drives eco_double_clear"
pin,spare_buffer_registers_0_nor2_1/A,spare_buffer_registers_0_low_3 -> eco_status_write_n
pin,spare_buffer_registers_0_nor2_1/B,spare_buffer_registers_0_low_3 -> _00407_
net,eco_single_clear,"made, driven by spare_buffer_registers_0_nor2_1/Y"
spare,spare_buffer_registers_0_nor2_1,"NOR2x1_ASAP7_75t_R clears single seen, drives eco_single_clear"
pin,spare_buffer_registers_0_nor2_2/A,spare_buffer_registers_0_low_3 -> _10798_
pin,spare_buffer_registers_0_nor2_2/B,spare_buffer_registers_0_low_3 -> eco_double_clear
net,eco_double_keep,"made, driven by spare_buffer_registers_0_nor2_2/Y"
spare,spare_buffer_registers_0_nor2_2,"NOR2x1_ASAP7_75t_R keeps double seen, drives eco_double_keep"
pin,_66162_/A2,_32547_ -> eco_double_keep
net,eco_single_seen_n,"made, driven by spare_buffer_registers_0_flop_0/QN"
spare,spare_buffer_registers_0_flop_0,"SDFHx1_ASAP7_75t_R holds single seen, drives eco_single_seen_n"
pin,spare_buffer_registers_0_nor2_3/A,spare_buffer_registers_0_low_3 -> eco_single_seen_n
pin,spare_buffer_registers_0_nor2_3/B,spare_buffer_registers_0_low_3 -> eco_single_clear
net,eco_single_keep,"made, driven by spare_buffer_registers_0_nor2_3/Y"
spare,spare_buffer_registers_0_nor2_3,"NOR2x1_ASAP7_75t_R keeps single seen, drives eco_single_keep"
pin,spare_buffer_registers_0_oai21_0/A1,spare_buffer_registers_0_low_4 -> eco_single_keep
pin,spare_buffer_registers_0_oai21_0/A2,spare_buffer_registers_0_low_4 -> _32657_
pin,spare_buffer_registers_0_oai21_0/B,spare_buffer_registers_0_low_4 -> _12090_
net,eco_single_next_n,"made, driven by spare_buffer_registers_0_oai21_0/Y"
spare,spare_buffer_registers_0_oai21_0,"OAI21x1_ASAP7_75t_R sets single seen, reset low, drives eco_single_next_n"
pin,spare_buffer_registers_0_inv1_0/A,spare_buffer_registers_0_low_1 -> eco_single_next_n
net,eco_single_next,"made, driven by spare_buffer_registers_0_inv1_0/Y"
spare,spare_buffer_registers_0_inv1_0,"INVx1_ASAP7_75t_R next state of single seen, drives eco_single_next"
pin,spare_buffer_registers_0_flop_0/D,spare_buffer_registers_0_low_0 -> eco_single_next
pin,spare_buffer_registers_0_inv1_1/A,spare_buffer_registers_0_low_1 -> eco_single_seen_n
net,eco_single_seen,"made, driven by spare_buffer_registers_0_inv1_1/Y"
spare,spare_buffer_registers_0_inv1_1,"INVx1_ASAP7_75t_R single seen, drives eco_single_seen"
pin,spare_buffer_registers_0_nand2_1/A,spare_buffer_registers_0_low_2 -> _12090_
pin,spare_buffer_registers_0_nand2_1/B,spare_buffer_registers_0_low_2 -> eco_single_seen
net,eco_single_read_n,"made, driven by spare_buffer_registers_0_nand2_1/Y"
spare,spare_buffer_registers_0_nand2_1,"NAND2x1_ASAP7_75t_R single seen out of reset, drives eco_single_read_n"
pin,spare_buffer_registers_0_oai21_1/A1,spare_buffer_registers_0_low_4 -> eco_status_access_n
pin,spare_buffer_registers_0_oai21_1/A2,spare_buffer_registers_0_low_4 -> eco_single_read_n
pin,spare_buffer_registers_0_oai21_1/B,spare_buffer_registers_0_low_4 -> _28493_
net,eco_read_next,"made, driven by spare_buffer_registers_0_oai21_1/Y"
spare,spare_buffer_registers_0_oai21_1,"OAI21x1_ASAP7_75t_R read data bit 1 with single seen, drives eco_read_next"
pin,u_ring_node.u_buffer_registers.read_data\[1\]$_SDFFE_PP0P_/D,_28494_ -> eco_read_next
pin,spare_buffer_registers_0_buf2_0/A,spare_buffer_registers_0_low_1 -> scan_enable_0_304
net,eco_single_seen_scan_enable,"made, driven by spare_buffer_registers_0_buf2_0/Y"
spare,spare_buffer_registers_0_buf2_0,"BUFx2_ASAP7_75t_R drives the scan enable of single seen, drives eco_single_seen_scan_enable"
pin,spare_buffer_registers_0_flop_0/SE,spare_buffer_registers_0_low_0 -> eco_single_seen_scan_enable
pin,spare_buffer_registers_0_flop_0/SI,spare_buffer_registers_0_low_0 -> _07947_
pin,u_queue_mgr.enqueue_class_q\[2\]$_DFF_P_/SI,_07947_ -> eco_single_seen_n
chain,12,"spare_buffer_registers_0_flop_0 at position 389, after u_ring_node.u_buffer_registers.dequeued\[1\]\[3\]$_SDFFE_PP0P_"
