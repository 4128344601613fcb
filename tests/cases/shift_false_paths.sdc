set_false_path\
    -from [list [get_ports {scan_in[0]}]\
           [get_ports {scan_in[1]}]]
set_false_path\
    -to [list [get_ports {scan_out[0]}]\
           [get_ports {scan_out[1]}]]
