[tasks]
depth4 proof
depth8 proof
depth16 proof
depth32 proof
depth4_resets search
depth8_resets search
depth16_resets search
depth32_resets search
depth4_refilled proof
depth8_refilled proof
depth16_refilled proof
depth32_refilled proof
fault_depth8 search fault
fault_refilled_depth8 search fault

[options]
proof: mode prove
proof: depth 1
search: mode bmc
search: depth 40
timeout 600

[engines]
smtbmc z3

[script]
depth4: read_slang -G DEPTH=4 clock_gate_cell.sv clock_gate.sv ring_map.sv delay_line_flops.sv delay_ring.sv delay_ring_proof.sv --top delay_ring_proof
depth8: read_slang -G DEPTH=8 clock_gate_cell.sv clock_gate.sv ring_map.sv delay_line_flops.sv delay_ring.sv delay_ring_proof.sv --top delay_ring_proof
depth16: read_slang -G DEPTH=16 clock_gate_cell.sv clock_gate.sv ring_map.sv delay_line_flops.sv delay_ring.sv delay_ring_proof.sv --top delay_ring_proof
depth32: read_slang -G DEPTH=32 clock_gate_cell.sv clock_gate.sv ring_map.sv delay_line_flops.sv delay_ring.sv delay_ring_proof.sv --top delay_ring_proof
depth4_resets: read_slang -G DEPTH=4 -G LATER_RESETS=1 -G OUTPUTS_ONLY=1 clock_gate_cell.sv clock_gate.sv ring_map.sv delay_line_flops.sv delay_ring.sv delay_ring_proof.sv --top delay_ring_proof
depth8_resets: read_slang -G DEPTH=8 -G LATER_RESETS=1 -G OUTPUTS_ONLY=1 clock_gate_cell.sv clock_gate.sv ring_map.sv delay_line_flops.sv delay_ring.sv delay_ring_proof.sv --top delay_ring_proof
depth16_resets: read_slang -G DEPTH=16 -G LATER_RESETS=1 -G OUTPUTS_ONLY=1 clock_gate_cell.sv clock_gate.sv ring_map.sv delay_line_flops.sv delay_ring.sv delay_ring_proof.sv --top delay_ring_proof
depth32_resets: read_slang -G DEPTH=32 -G LATER_RESETS=1 -G OUTPUTS_ONLY=1 clock_gate_cell.sv clock_gate.sv ring_map.sv delay_line_flops.sv delay_ring.sv delay_ring_proof.sv --top delay_ring_proof
fault_depth8: read_slang -G DEPTH=8 -G OUTPUTS_ONLY=1 clock_gate_cell.sv clock_gate.sv ring_map.sv delay_line_flops.sv delay_ring.sv delay_ring_proof.sv --top delay_ring_proof
depth4_refilled: read_slang -G DEPTH=4 -G LATER_RESETS=1 -G REFILLED=1 clock_gate_cell.sv clock_gate.sv ring_map.sv delay_line_flops.sv delay_ring.sv delay_ring_proof.sv --top delay_ring_proof
depth8_refilled: read_slang -G DEPTH=8 -G LATER_RESETS=1 -G REFILLED=1 clock_gate_cell.sv clock_gate.sv ring_map.sv delay_line_flops.sv delay_ring.sv delay_ring_proof.sv --top delay_ring_proof
depth16_refilled: read_slang -G DEPTH=16 -G LATER_RESETS=1 -G REFILLED=1 clock_gate_cell.sv clock_gate.sv ring_map.sv delay_line_flops.sv delay_ring.sv delay_ring_proof.sv --top delay_ring_proof
depth32_refilled: read_slang -G DEPTH=32 -G LATER_RESETS=1 -G REFILLED=1 clock_gate_cell.sv clock_gate.sv ring_map.sv delay_line_flops.sv delay_ring.sv delay_ring_proof.sv --top delay_ring_proof
fault_refilled_depth8: read_slang -G DEPTH=8 -G LATER_RESETS=1 -G REFILLED=1 -G OUTPUTS_ONLY=1 clock_gate_cell.sv clock_gate.sv ring_map.sv delay_line_flops.sv delay_ring.sv delay_ring_proof.sv --top delay_ring_proof
prep -top delay_ring_proof
flatten
memory_map
opt_clean
opt_dff -nodffe -nosdff -keepdc
formalff -declockgate
opt_clean
select -assert-none t:$dlatch

[files]
tests/unit_proofs/clock_gate_cell.sv
tests/unit_proofs/ring_map.sv
tests/unit_proofs/delay_ring_proof.sv
rtl/clock_gate.sv
rtl/delay_line_flops.sv
~fault: rtl/lp/delay_ring.sv
fault: delay_ring.sv build/unit_proofs/faults/delay_ring.sv
