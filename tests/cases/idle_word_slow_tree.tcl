# Fault case of the idle words' timing: a scan_en inverter 2 ns slow
set_assigned_delay -cell -from [get_pins scan_idle_inverter/A] -to [get_pins scan_idle_inverter/Y] 2000
