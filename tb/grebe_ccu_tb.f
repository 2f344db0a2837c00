rtl/ccu_pkg.sv
models/fakeregfile_128x64.v
models/ICGx1_ASAP7_75t_R.v
rtl/ccu_sram_2p.sv
rtl/ccu_clock_gate.sv
rtl/ccu_sync.sv
rtl/ccu_ring_node.sv
rtl/ccu_top_regs.sv
rtl/ccu_ingress_queue.sv
rtl/ccu_ingress.sv
rtl/ccu_slice_queue.sv
rtl/ccu_slice_regs.sv
rtl/ccu_notice_picker.sv
rtl/ccu_divider.sv
rtl/ccu_rate.sv
rtl/ccu_window_bank.sv
rtl/ccu_window.sv
rtl/ccu_slice.sv
rtl/ccu_sched_regs.sv
rtl/ccu_sched_queue.sv
rtl/ccu_insert_lane.sv
rtl/ccu_drain_groups.sv
rtl/ccu_calendar.sv
rtl/ccu_dest_table.sv
rtl/ccu_vc_pick.sv
rtl/ccu_inject.sv
rtl/ccu_sched.sv
rtl/grebe_ccu.sv
tb/ccu_ref_pkg.sv
tb/ccu_ring_pkg.sv
tb/grebe_ccu_tb.sv
