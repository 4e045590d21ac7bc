tb/currant_msu_tb_pkg.sv
tb/msu_stream_driver.sv
tb/msu_result_monitor.sv
tb/currant_msu_power_tb.sv
