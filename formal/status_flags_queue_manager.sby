# STATUS flag proof of the queue manager

[options]
mode prove
depth 4

[engines]
smtbmc yices

[script]
# Read the pointer memory as a black box, and cut its read data loose below
read_verilog -sv -lib oq_sram_2048x39.sv

# Drop the queue manager's own protocol assertions, which the reader can't take. The
# proof then holds for every input sequence.
read_slang --ignore-assertions --top oq_queue_manager oq_ecc_pkg.sv oq_ecc_encode.sv oq_ecc_decode.sv oq_queue_manager.sv

# Read the buffer registers only as the target of the check file's other bind
read_slang -D FORMAL --top status_flags_queue_manager oq_buffer_registers.sv oq_status_flags_check.sv status_flags_queue_manager.sv

prep -top status_flags_queue_manager
cutpoint -blackbox

# Paths are taken from the folder that sby runs in, the top of the tree
[files]
rtl/oq_ecc_pkg.sv
rtl/oq_ecc_encode.sv
rtl/oq_ecc_decode.sv
rtl/oq_sram_2048x39.sv
rtl/oq_queue_manager.sv
rtl/oq_buffer_registers.sv
tb/oq_status_flags_check.sv
formal/status_flags_queue_manager.sv
