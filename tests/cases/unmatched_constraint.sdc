set_false_path -from [get_ports in_prim_missing]
