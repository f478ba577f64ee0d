[tasks]
proof
resets search
taint taint_proof
valid_resets induction
fault search planted
fault_valid_resets search planted

[options]
proof: mode prove
proof: depth 1
induction: mode prove
induction: depth 1
taint_proof: mode prove
search: mode bmc
search: depth 30
timeout 900

[engines]
proof: smtbmc z3
induction: smtbmc z3
taint_proof: abc pdr
search: smtbmc yices

[script]
proof: read_slang clock_gate_cell.sv spadebill_tables_pkg.sv clock_gate.sv ring_map.sv taint_shadow.sv delay_line_flops.sv delay_ring.sv sdf_butterfly.sv twiddle_multiplier.sv fft16.sv fft16_lp.sv fft16_proof.sv --top fft16_proof
resets: read_slang -G LATER_RESETS=1 -G OUTPUTS_ONLY=1 -G PLAIN_DATA=1 clock_gate_cell.sv spadebill_tables_pkg.sv clock_gate.sv ring_map.sv taint_shadow.sv delay_line_flops.sv delay_ring.sv sdf_butterfly.sv twiddle_multiplier.sv fft16.sv fft16_lp.sv fft16_proof.sv --top fft16_proof
taint: read_slang -G LATER_RESETS=1 -G TAINT_ONLY=1 clock_gate_cell.sv spadebill_tables_pkg.sv clock_gate.sv ring_map.sv taint_shadow.sv delay_line_flops.sv delay_ring.sv sdf_butterfly.sv twiddle_multiplier.sv fft16.sv fft16_lp.sv fft16_proof.sv --top fft16_proof
valid_resets: read_slang -G LATER_RESETS=1 -G OUTPUTS_ONLY=1 -G VALID_ONLY=1 -G TAINTED=1 clock_gate_cell.sv spadebill_tables_pkg.sv clock_gate.sv ring_map.sv taint_shadow.sv delay_line_flops.sv delay_ring.sv sdf_butterfly.sv twiddle_multiplier.sv fft16.sv fft16_lp.sv fft16_proof.sv --top fft16_proof
fault: read_slang -G OUTPUTS_ONLY=1 -G PLAIN_DATA=1 clock_gate_cell.sv spadebill_tables_pkg.sv clock_gate.sv ring_map.sv taint_shadow.sv delay_line_flops.sv delay_ring.sv sdf_butterfly.sv twiddle_multiplier.sv fft16.sv fft16_lp.sv fft16_proof.sv --top fft16_proof
fault_valid_resets: read_slang -G LATER_RESETS=1 -G OUTPUTS_ONLY=1 -G VALID_ONLY=1 clock_gate_cell.sv spadebill_tables_pkg.sv clock_gate.sv ring_map.sv taint_shadow.sv delay_line_flops.sv delay_ring.sv sdf_butterfly.sv twiddle_multiplier.sv fft16.sv fft16_lp.sv fft16_proof.sv --top fft16_proof
prep -top fft16_proof
flatten
induction: cutpoint t:$mul
memory_map
opt_clean
opt_dff -nodffe -nosdff -keepdc
formalff -declockgate
opt_clean
select -assert-none t:$dlatch

[files]
tests/unit_proofs/clock_gate_cell.sv
tests/unit_proofs/ring_map.sv
tests/unit_proofs/taint_shadow.sv
tests/unit_proofs/fft16_proof.sv
rtl/spadebill_tables_pkg.sv
rtl/clock_gate.sv
rtl/delay_line_flops.sv
rtl/sdf_butterfly.sv
rtl/twiddle_multiplier.sv
rtl/fft16.sv
rtl/lp/fft16_lp.sv
~planted: rtl/lp/delay_ring.sv
planted: delay_ring.sv build/unit_proofs/faults/delay_ring.sv
