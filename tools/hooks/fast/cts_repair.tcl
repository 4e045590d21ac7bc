# Fast grade: cts repair

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] reset_ports.tcl]
source [file join [file dirname [info script]] stream_inputs.tcl]
pad_stream_inputs {wb_data* src_data* inter_data*} $::env(HOLD_SLACK_MARGIN) $::env(STREAM_HOLD_PADS) BUFx2_ASAP7_75t_SL
route_reset_high
