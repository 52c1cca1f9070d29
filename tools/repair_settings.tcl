# laypnr: repair keeps every port buffer
set_opt_config -keep_port_buffers 1
