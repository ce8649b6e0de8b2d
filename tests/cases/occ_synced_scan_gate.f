sim/ICGx1_ASAP7_75t_R.sv
sim/OR2x2_ASAP7_75t_R.sv
rtl/oq_sync.sv
rtl/oq_clock_gate.sv
rtl/oq_clock_mux.sv
tests/cases/occ_synced_scan_gate.sv
tb/occ_tb.sv
