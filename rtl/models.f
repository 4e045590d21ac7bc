rtl/macro_models/fakeram7_128x64.sv
rtl/macro_models/fakeram_256x128.sv
rtl/macro_models/fakeram7_256x256.sv
