rtl/common/iqe_pkg.sv
rtl/common/iqe_sync2.sv
rtl/common/iqe_reset_sync.sv
rtl/common/iqe_clock_gate.sv
rtl/common/iqe_sram_2p_256x32.sv
rtl/common/iqe_sram_1p_64x64.sv
rtl/common/iqe_sram_1p_256x64.sv
rtl/common/iqe_sram_1p_256x48.sv
