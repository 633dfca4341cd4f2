source constraints/func.sdc

# A false path on a port that the design lacks must stop the flow.
set_false_path -from [get_ports no_such_port]
