rtl/macros/fakeregfile_64x64.sv
rtl/macros/fakeram7_64x256.sv
