source [file join [file dirname [info script]] .. .. .. flow sdc func.sdc]
set_false_path -to [get_ports no_such_port]
