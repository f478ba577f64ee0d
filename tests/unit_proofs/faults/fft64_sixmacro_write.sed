# Write F4 with stage 3's data
/u_f4 (/,/);/s/\.write_data    (stage4_delay_in)/.write_data    (stage3_delay_in)/
