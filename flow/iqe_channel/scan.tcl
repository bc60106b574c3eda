# Channel scan settings

set scan_enable scan_en
set scan_in scan_in
set scan_out scan_out
set chain_count 16
set chain_first_bit 0
set chain_limit 400

# Lockup latch between clock domains, open while the launching clock is low
set lockup_master sg13g2_dllrq_1

# First stages of the handshake and reset synchronizers, which may not end a chain
set synchronizer_first_stages {*_sync.stage1* *_reset.stage1*}

# No buffer at the end of a chain, as every port gets one after the stitch
set chain_end_buffer ""

# Rows of the serpentine that orders the flops of each domain
set serpentine_pitch 30.24
