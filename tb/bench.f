+incdir+tb
tb/tb_inject_pkg.sv
tb/l1d_ref_pkg.sv
tb/models/fakeram7_256x34_model.sv
tb/models/fakeram_256x128_model.sv
tb/l2_model.sv
tb/pagosa_l1d_tb.sv
