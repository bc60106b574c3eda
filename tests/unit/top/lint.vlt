`verilator_config

// Kit models and shared wrappers are checked by their own owners
lint_off -file "*/sg13g2_sram/*"
lint_off -file "*tb/models/*"
lint_off -file "*rtl/common/*"

// The top level's own scan inputs stay open until the chains are stitched
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/sorgue_iqe.sv" -match "*'scan_in'[71:64]*"

// Rounding to the link format looks at bit 7 and above only
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/reg_if.sv" -match "*'value'[6:0]*"
