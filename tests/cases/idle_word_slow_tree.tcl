# Release 1.2's check on the ECO'd partition, run at that release's commit
# Fault case of the idle words' timing: a scan_en tree buffer 2 ns slow
set_assigned_delay -cell -from [get_pins scan_idle_buffer_south/A] -to [get_pins scan_idle_buffer_south/Y] 2000
