tb/iqe_tb_pkg.sv
tb/sorgue_iqe_tb.sv
