tb/currant_msu_tb_pkg.sv
tb/msu_stream_driver.sv
tb/msu_result_monitor.sv
tb/msu_port_checker.sv
tb/msu_gate_monitor.sv
tb/currant_msu_tb.sv
