tb/models/ICGx1_ASAP7_75t_R.sv
tb/models/AO22x1_ASAP7_75t_R.sv
tb/models/fakeram7_64x256.sv
tb/d2d_tb_pkg.sv
tb/d2d_channel.sv
tb/d2d_far_die.sv
tb/hackberry_d2d_tb.sv
tb/hackberry_d2d_probe.sv
