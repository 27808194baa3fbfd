set scan_chains 8
set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_data_pin SCD
set scan_output_pin Q
set scan_enable_pin SCE
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set synchronizer_first_stage {^u_reset_sync\.stages\[0\]}
set scan_out_buffer sg13g2_buf_*
