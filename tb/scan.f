tb/currant_msu_scan_tb.sv
