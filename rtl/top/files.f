rtl/top/stat_pipe.sv
rtl/top/channel_link.sv
rtl/top/stat_client.sv
rtl/top/stat_reader.sv
rtl/top/mem_port_mux.sv
rtl/top/reg_if.sv
rtl/top/tap_tx.sv
rtl/top/sorgue_iqe.sv
