# Functional constraints with one that matches nothing
source constraints/spadebill_func.sdc
set_false_path -from [get_ports no_such_port]
set_max_delay 5.0 -to [get_pins no_such_cell/D]
