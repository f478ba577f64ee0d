# Read F3 one word ahead
s/\.read_address  ({1'b0, f3_read_address})/.read_address  ({1'b0, 7'(f3_read_address + 7'd1)})/
