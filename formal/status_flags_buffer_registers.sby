# STATUS flag proof of the buffer registers

[options]
mode prove
depth 4

[engines]
smtbmc yices

[script]
read_slang -D FORMAL --top oq_buffer_registers oq_sync.sv oq_buffer_registers.sv oq_status_flags_check.sv
prep -top oq_buffer_registers

# Paths are taken from the folder that sby runs in, the top of the tree
[files]
rtl/oq_sync.sv
rtl/oq_buffer_registers.sv
tb/oq_status_flags_check.sv
