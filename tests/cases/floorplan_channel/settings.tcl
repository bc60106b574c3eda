# Settings of the drawn routed case

set signal_layers Metal2-Metal5
set utilization 0.52
set margin_y 3.78
set halo_x 5.28
set halo_y 7.56
set scan_in scan_in
set scan_out scan_out
set chain_count 2
set chain_first_bit 0
set chain_limit 400
set lockup_master sg13g2_dllrq_1
set synchronizer_first_stages {*_sync.stage1*}
