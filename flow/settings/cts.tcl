set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8
set clock_fanout_max 8
set cts_max_skew 0.15
set cts_load_ratio 0.45
set clock_gate_master sg13g2_slgcp_1
set clock_gate_sinks_max 5
set clock_gate_buffer sg13g2_buf_4
set clock_gate_reach 300
set sram_clock_pin A_CLK
set sram_clock_pins {A_CLK A_BIST_CLK}
set sram_clock_lead 0.40
set sram_clock_tolerance 0.05
set sram_clock_buffer sg13g2_buf_16
set sram_clock_buffer_share 0.3
set sram_clock_buffer_delay 0.15
