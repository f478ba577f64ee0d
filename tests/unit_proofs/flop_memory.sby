[tasks]
words128 proof
words64 proof
any_contents128 proof
any_contents64 proof
decode_words128 search fault decode
decode_words64 search fault decode
early_words128 search fault early
early_words64 search fault early
decode_any_contents128 search fault decode
decode_any_contents64 search fault decode
early_any_contents128 search fault early
early_any_contents64 search fault early

[options]
proof: mode prove
proof: depth 1
search: mode bmc
search: depth 8
timeout 600

[engines]
smtbmc yices

[script]
words128: read_slang -DSRAM_COLLISION_ASSUMED -G WORDS=128 clock_gate_cell.sv sram_256x32_checker.sv clock_gate.sv sram_256x32.sv clock_gate_cell.sv sram_256x32_checker.sv clock_gate.sv sram_256x32.sv flop_memory.sv flop_memory_shadow.sv flop_memory_proof.sv --top flop_memory_proof
words64: read_slang -DSRAM_COLLISION_ASSUMED -G WORDS=64 clock_gate_cell.sv sram_256x32_checker.sv clock_gate.sv sram_256x32.sv clock_gate_cell.sv sram_256x32_checker.sv clock_gate.sv sram_256x32.sv flop_memory.sv flop_memory_shadow.sv flop_memory_proof.sv --top flop_memory_proof
any_contents128: read_slang -DSRAM_COLLISION_ASSUMED -G WORDS=128 -G ANY_CONTENTS=1 clock_gate_cell.sv sram_256x32_checker.sv clock_gate.sv sram_256x32.sv flop_memory.sv flop_memory_shadow.sv flop_memory_proof.sv --top flop_memory_proof
any_contents64: read_slang -DSRAM_COLLISION_ASSUMED -G WORDS=64 -G ANY_CONTENTS=1 clock_gate_cell.sv sram_256x32_checker.sv clock_gate.sv sram_256x32.sv flop_memory.sv flop_memory_shadow.sv flop_memory_proof.sv --top flop_memory_proof
decode_words128: read_slang -DSRAM_COLLISION_ASSUMED -G WORDS=128 -G OUTPUTS_ONLY=1 clock_gate_cell.sv sram_256x32_checker.sv clock_gate.sv sram_256x32.sv clock_gate_cell.sv sram_256x32_checker.sv clock_gate.sv sram_256x32.sv flop_memory.sv flop_memory_shadow.sv flop_memory_proof.sv --top flop_memory_proof
decode_words64: read_slang -DSRAM_COLLISION_ASSUMED -G WORDS=64 -G OUTPUTS_ONLY=1 clock_gate_cell.sv sram_256x32_checker.sv clock_gate.sv sram_256x32.sv clock_gate_cell.sv sram_256x32_checker.sv clock_gate.sv sram_256x32.sv flop_memory.sv flop_memory_shadow.sv flop_memory_proof.sv --top flop_memory_proof
early_words128: read_slang -DSRAM_COLLISION_ASSUMED -G WORDS=128 -G OUTPUTS_ONLY=1 clock_gate_cell.sv sram_256x32_checker.sv clock_gate.sv sram_256x32.sv clock_gate_cell.sv sram_256x32_checker.sv clock_gate.sv sram_256x32.sv flop_memory.sv flop_memory_shadow.sv flop_memory_proof.sv --top flop_memory_proof
early_words64: read_slang -DSRAM_COLLISION_ASSUMED -G WORDS=64 -G OUTPUTS_ONLY=1 clock_gate_cell.sv sram_256x32_checker.sv clock_gate.sv sram_256x32.sv clock_gate_cell.sv sram_256x32_checker.sv clock_gate.sv sram_256x32.sv flop_memory.sv flop_memory_shadow.sv flop_memory_proof.sv --top flop_memory_proof
decode_any_contents128: read_slang -DSRAM_COLLISION_ASSUMED -G WORDS=128 -G ANY_CONTENTS=1 -G OUTPUTS_ONLY=1 clock_gate_cell.sv sram_256x32_checker.sv clock_gate.sv sram_256x32.sv clock_gate_cell.sv sram_256x32_checker.sv clock_gate.sv sram_256x32.sv flop_memory.sv flop_memory_shadow.sv flop_memory_proof.sv --top flop_memory_proof
decode_any_contents64: read_slang -DSRAM_COLLISION_ASSUMED -G WORDS=64 -G ANY_CONTENTS=1 -G OUTPUTS_ONLY=1 clock_gate_cell.sv sram_256x32_checker.sv clock_gate.sv sram_256x32.sv clock_gate_cell.sv sram_256x32_checker.sv clock_gate.sv sram_256x32.sv flop_memory.sv flop_memory_shadow.sv flop_memory_proof.sv --top flop_memory_proof
early_any_contents128: read_slang -DSRAM_COLLISION_ASSUMED -G WORDS=128 -G ANY_CONTENTS=1 -G OUTPUTS_ONLY=1 clock_gate_cell.sv sram_256x32_checker.sv clock_gate.sv sram_256x32.sv clock_gate_cell.sv sram_256x32_checker.sv clock_gate.sv sram_256x32.sv flop_memory.sv flop_memory_shadow.sv flop_memory_proof.sv --top flop_memory_proof
early_any_contents64: read_slang -DSRAM_COLLISION_ASSUMED -G WORDS=64 -G ANY_CONTENTS=1 -G OUTPUTS_ONLY=1 clock_gate_cell.sv sram_256x32_checker.sv clock_gate.sv sram_256x32.sv clock_gate_cell.sv sram_256x32_checker.sv clock_gate.sv sram_256x32.sv flop_memory.sv flop_memory_shadow.sv flop_memory_proof.sv --top flop_memory_proof
prep -top flop_memory_proof
flatten
memory_map
opt_clean
opt_dff -nodffe -nosdff -keepdc
formalff -declockgate
opt_clean
select -assert-none t:$dlatch

[files]
tests/unit_proofs/clock_gate_cell.sv
tests/unit_proofs/sram_256x32_checker.sv
tests/unit_proofs/flop_memory_shadow.sv
tests/unit_proofs/flop_memory_proof.sv
rtl/clock_gate.sv
rtl/sram_256x32.sv
~fault: rtl/sixmacro/flop_memory.sv
decode: flop_memory.sv build/sixmacro_proofs/faults/flop_memory_decode.sv
early: flop_memory.sv build/sixmacro_proofs/faults/flop_memory_early.sv
