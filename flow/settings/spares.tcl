# one group: name, master, count, level of the tied inputs
set spare_cells {
  inv sg13g2_inv_1 2 low
  nand2 sg13g2_nand2_1 2 high
  nor2 sg13g2_nor2_1 2 low
  aoi21 sg13g2_a21oi_1 1 low
  oai21 sg13g2_o21ai_1 1 low
  xor2 sg13g2_xor2_1 1 low
  mux2 sg13g2_mux2_1 1 low
  buf4 sg13g2_buf_4 1 low
  delay sg13g2_dlygate4sd3_1 1 low
  flop sg13g2_sdfrbpq_1 2 low
}
# a spare flip-flop's clock, scan enable and scan data are connected like any other's, its reset is tied high
set spare_clock_port clk_core
set spare_flop_free_pins {CLK SCE SCD}
set spare_flop_high_pins {RESET_B}
set spare_tie_high sg13g2_tiehi
set spare_tie_low sg13g2_tielo
set spare_tie_loads_max 7
set spare_tie_wire_max 40.0
set spare_groups 26
set spare_reach 200.0
# room for the moves of the later stages
set spare_reach_margin 15.0
set spare_group_rows 3
