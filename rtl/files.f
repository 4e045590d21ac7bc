rtl/msu_clock_gate.sv
rtl/msu_sram_128x64.sv
rtl/msu_sram_256x128.sv
rtl/msu_sram_256x256.sv
rtl/msu_skid.sv
rtl/msu_decoder.sv
rtl/msu_sequencer.sv
rtl/msu_pixel_buffer.sv
rtl/msu_neighbor.sv
rtl/msu_predictor.sv
rtl/msu_masks.sv
rtl/msu_lane.sv
rtl/msu_rank.sv
rtl/currant_msu.sv
