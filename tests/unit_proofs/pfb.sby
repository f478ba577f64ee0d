[tasks]
proof
fault search

[options]
proof: mode prove
proof: depth 1
search: mode bmc
search: depth 40
timeout 900

[engines]
proof: smtbmc z3
search: smtbmc yices

[script]
proof: read_slang clock_gate_cell.sv spadebill_tables_pkg.sv clock_gate.sv pfb.sv pfb_lp.sv pfb_proof.sv --top pfb_proof
fault: read_slang -G OUTPUTS_ONLY=1 clock_gate_cell.sv spadebill_tables_pkg.sv clock_gate.sv pfb.sv pfb_lp.sv pfb_proof.sv --top pfb_proof
prep -top pfb_proof
flatten
proof: cutpoint t:$mul
memory_map
opt_clean
opt_dff -nodffe -nosdff -keepdc
formalff -declockgate
opt_clean
select -assert-none t:$dlatch

[files]
tests/unit_proofs/clock_gate_cell.sv
tests/unit_proofs/pfb_proof.sv
rtl/spadebill_tables_pkg.sv
rtl/clock_gate.sv
rtl/pfb.sv
~fault: rtl/lp/pfb_lp.sv
fault: pfb_lp.sv build/unit_proofs/faults/pfb_lp.sv
