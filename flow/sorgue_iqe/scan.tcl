# Top-level scan settings

# The top level's own eight chains use scan_in and scan_out bits 64 to 71, after the partitions' 64.
set scan_enable scan_en
set scan_in scan_in
set scan_out scan_out
set chain_count 8
set chain_first_bit 64
set chain_limit 400

# Lockup latch between clock domains, open while the launching clock is low
set lockup_master sg13g2_dllrq_1

# First stages of the two-flop synchronizers, which may not end a chain
set synchronizer_first_stages {*sync*stage1*}

# Scan-out buffer at the end of each chain
set chain_end_buffer sg13g2_buf_2

# Rows of the serpentine that orders the flops of each domain
set serpentine_pitch 30.24
