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
search: depth 50
timeout 900

[engines]
proof: smtbmc z3
induction: smtbmc z3
taint_proof: abc pdr
search: smtbmc yices

[script]
proof: read_slang clock_gate_cell.sv sram_macros.sv spadebill_tables_pkg.sv clock_gate.sv ring_map.sv taint_shadow.sv sram_512x32.sv sram_256x32.sv delay_line_flops.sv delay_ring.sv sdf_butterfly.sv twiddle_multiplier.sv fft64.sv fft64_lp.sv fft64_proof.sv --top fft64_proof
resets: read_slang -G LATER_RESETS=1 -G OUTPUTS_ONLY=1 -G PLAIN_DATA=1 -G STEADY=1 -G RESET_AT=16 clock_gate_cell.sv sram_macros.sv spadebill_tables_pkg.sv clock_gate.sv ring_map.sv taint_shadow.sv sram_512x32.sv sram_256x32.sv delay_line_flops.sv delay_ring.sv sdf_butterfly.sv twiddle_multiplier.sv fft64.sv fft64_lp.sv fft64_proof.sv --top fft64_proof
taint: read_slang -G LATER_RESETS=1 -G TAINT_ONLY=1 clock_gate_cell.sv sram_macros.sv spadebill_tables_pkg.sv clock_gate.sv ring_map.sv taint_shadow.sv sram_512x32.sv sram_256x32.sv delay_line_flops.sv delay_ring.sv sdf_butterfly.sv twiddle_multiplier.sv fft64.sv fft64_lp.sv fft64_proof.sv --top fft64_proof
valid_resets: read_slang -G LATER_RESETS=1 -G OUTPUTS_ONLY=1 -G VALID_ONLY=1 -G TAINTED=1 clock_gate_cell.sv sram_macros.sv spadebill_tables_pkg.sv clock_gate.sv ring_map.sv taint_shadow.sv sram_512x32.sv sram_256x32.sv delay_line_flops.sv delay_ring.sv sdf_butterfly.sv twiddle_multiplier.sv fft64.sv fft64_lp.sv fft64_proof.sv --top fft64_proof
fault: read_slang -G OUTPUTS_ONLY=1 -G PLAIN_DATA=1 -G STEADY=1 clock_gate_cell.sv sram_macros.sv spadebill_tables_pkg.sv clock_gate.sv ring_map.sv taint_shadow.sv sram_512x32.sv sram_256x32.sv delay_line_flops.sv delay_ring.sv sdf_butterfly.sv twiddle_multiplier.sv fft64.sv fft64_lp.sv fft64_proof.sv --top fft64_proof
fault_valid_resets: read_slang -G LATER_RESETS=1 -G OUTPUTS_ONLY=1 -G VALID_ONLY=1 -G TAINTED=1 -G PLAIN_DATA=1 -G STEADY=1 clock_gate_cell.sv sram_macros.sv spadebill_tables_pkg.sv clock_gate.sv ring_map.sv taint_shadow.sv sram_512x32.sv sram_256x32.sv delay_line_flops.sv delay_ring.sv sdf_butterfly.sv twiddle_multiplier.sv fft64.sv fft64_lp.sv fft64_proof.sv --top fft64_proof
prep -top fft64_proof
flatten
cutpoint -blackbox
memory_map
opt_clean
opt_dff -nodffe -nosdff -keepdc
formalff -declockgate
opt_clean
select -assert-none t:$dlatch

[files]
tests/unit_proofs/clock_gate_cell.sv
tests/unit_proofs/sram_macros.sv
tests/unit_proofs/ring_map.sv
tests/unit_proofs/taint_shadow.sv
tests/unit_proofs/fft64_proof.sv
rtl/spadebill_tables_pkg.sv
rtl/clock_gate.sv
rtl/sram_512x32.sv
rtl/sram_256x32.sv
rtl/delay_line_flops.sv
rtl/sdf_butterfly.sv
rtl/twiddle_multiplier.sv
rtl/fft64.sv
rtl/lp/fft64_lp.sv
~planted: rtl/lp/delay_ring.sv
planted: delay_ring.sv build/unit_proofs/faults/delay_ring.sv
