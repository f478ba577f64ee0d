[tasks]
rules induction rules_only solver_yices
valid_f3 induction cut solver_yices
valid_f4 induction cut solver_z3
valid_output induction cut solver_z3
fault_f3_address search planted_fft planted_address rules_only solver_yices
fault_f4_write search cut planted_fft planted_write solver_yices

[options]
induction: mode prove
induction: depth 1
search: mode bmc
search: depth 8
timeout 600

[engines]
solver_yices: smtbmc yices
solver_z3: smtbmc z3

[script]
rules: read_slang -G RULES_ONLY=1 clock_gate_cell.sv fft64_sixmacro_macros.sv sram_256x32_checker.sv spadebill_tables_pkg.sv clock_gate.sv flop_memory_shadow.sv sram_512x32.sv sram_256x32.sv flop_memory.sv delay_ring.sv sdf_butterfly.sv twiddle_multiplier.sv fft64_lp.sv fft64_sixmacro.sv fft64_sixmacro_proof.sv --top fft64_sixmacro_proof
valid_f3: read_slang -DSRAM_COLLISION_ASSUMED -G PART=1 clock_gate_cell.sv fft64_sixmacro_macros.sv sram_256x32_checker.sv spadebill_tables_pkg.sv clock_gate.sv flop_memory_shadow.sv sram_512x32.sv sram_256x32.sv flop_memory.sv delay_ring.sv sdf_butterfly.sv twiddle_multiplier.sv fft64_lp.sv fft64_sixmacro.sv fft64_sixmacro_proof.sv --top fft64_sixmacro_proof
valid_f4: read_slang -DSRAM_COLLISION_ASSUMED -G PART=2 clock_gate_cell.sv fft64_sixmacro_macros.sv sram_256x32_checker.sv spadebill_tables_pkg.sv clock_gate.sv flop_memory_shadow.sv sram_512x32.sv sram_256x32.sv flop_memory.sv delay_ring.sv sdf_butterfly.sv twiddle_multiplier.sv fft64_lp.sv fft64_sixmacro.sv fft64_sixmacro_proof.sv --top fft64_sixmacro_proof
valid_output: read_slang -DSRAM_COLLISION_ASSUMED -G PART=3 clock_gate_cell.sv fft64_sixmacro_macros.sv sram_256x32_checker.sv spadebill_tables_pkg.sv clock_gate.sv flop_memory_shadow.sv sram_512x32.sv sram_256x32.sv flop_memory.sv delay_ring.sv sdf_butterfly.sv twiddle_multiplier.sv fft64_lp.sv fft64_sixmacro.sv fft64_sixmacro_proof.sv --top fft64_sixmacro_proof
fault_f3_address: read_slang -G RULES_ONLY=1 clock_gate_cell.sv fft64_sixmacro_macros.sv sram_256x32_checker.sv spadebill_tables_pkg.sv clock_gate.sv flop_memory_shadow.sv sram_512x32.sv sram_256x32.sv flop_memory.sv delay_ring.sv sdf_butterfly.sv twiddle_multiplier.sv fft64_lp.sv fft64_sixmacro.sv fft64_sixmacro_proof.sv --top fft64_sixmacro_proof
fault_f4_write: read_slang -DSRAM_COLLISION_ASSUMED -G FROM_INVARIANTS=1 clock_gate_cell.sv fft64_sixmacro_macros.sv sram_256x32_checker.sv spadebill_tables_pkg.sv clock_gate.sv flop_memory_shadow.sv sram_512x32.sv sram_256x32.sv flop_memory.sv delay_ring.sv sdf_butterfly.sv twiddle_multiplier.sv fft64_lp.sv fft64_sixmacro.sv fft64_sixmacro_proof.sv --top fft64_sixmacro_proof
prep -top fft64_sixmacro_proof
~rules_only: cutpoint w:released.u_twiddle1.product_rr w:released.u_twiddle1.product_ii w:released.u_twiddle1.product_ri w:released.u_twiddle1.product_ir w:released.u_twiddle2.product_rr w:released.u_twiddle2.product_ii w:released.u_twiddle2.product_ri w:released.u_twiddle2.product_ir w:revised.u_twiddle1.product_rr w:revised.u_twiddle1.product_ii w:revised.u_twiddle1.product_ri w:revised.u_twiddle1.product_ir w:revised.u_twiddle2.product_rr w:revised.u_twiddle2.product_ii w:revised.u_twiddle2.product_ri w:revised.u_twiddle2.product_ir
cutpoint w:released.u_f1.read_data w:released.u_f2.read_data w:revised.u_f1.read_data w:revised.u_f2.read_data
cut: cutpoint w:released.u_f3.read_data w:released.u_f4.read_data w:revised.u_f3.read_data w:revised.u_f4.read_data
flatten
memory_map
opt_clean
opt_dff -nodffe -nosdff -keepdc
formalff -declockgate
opt_clean
select -assert-none t:$dlatch

[files]
tests/unit_proofs/clock_gate_cell.sv
tests/unit_proofs/fft64_sixmacro_macros.sv
tests/unit_proofs/sram_256x32_checker.sv
tests/unit_proofs/flop_memory_shadow.sv
tests/unit_proofs/fft64_sixmacro_proof.sv
rtl/spadebill_tables_pkg.sv
rtl/clock_gate.sv
rtl/sram_512x32.sv
rtl/sram_256x32.sv
rtl/lp/delay_ring.sv
rtl/sdf_butterfly.sv
rtl/twiddle_multiplier.sv
rtl/lp/fft64_lp.sv
rtl/sixmacro/flop_memory.sv
~planted_fft: rtl/sixmacro/fft64_sixmacro.sv
planted_address: fft64_sixmacro.sv build/sixmacro_proofs/faults/fft64_sixmacro_address.sv
planted_write: fft64_sixmacro.sv build/sixmacro_proofs/faults/fft64_sixmacro_write.sv
