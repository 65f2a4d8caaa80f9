model/macros/fakeregfile_128x64.sv
model/macros/fakeram_256x64.sv
model/macros/fakeram7_256x32.sv
model/cells/ICGx1_ASAP7_75t_R.sv
