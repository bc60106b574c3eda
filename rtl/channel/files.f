rtl/channel/window_rom.sv
rtl/channel/twiddle_rom.sv
rtl/channel/mult_datapath.sv
rtl/channel/capture.sv
rtl/channel/frame_seq.sv
rtl/channel/window.sv
rtl/channel/fft_agu.sv
rtl/channel/butterfly.sv
rtl/channel/accumulate.sv
rtl/channel/stat_port.sv
rtl/channel/iqe_channel.sv
