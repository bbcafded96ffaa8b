# written by scripts/recovery_report from build/flow/results/asap7/kagu_rau/base/6_final.odb
figure,value
cells_logic,41081
area_logic_um2,3987.00306
cells_logic_lvt,1148
cells_logic_rvt,39933
cells_logic_added,4575
area_logic_added_um2,531.67428
cells_logic_added_lvt,434
cells_logic_added_rvt,4141
cells_register,17627
area_register_um2,6459.61068
cells_register_lvt,1397
cells_register_rvt,16230
cells_clock_gate,22
area_clock_gate_um2,6.09444
cells_clock_gate_lvt,0
cells_clock_gate_rvt,22
cells_clock_tree,1133
area_clock_tree_um2,282.47292
cells_clock_tree_lvt,1133
cells_clock_tree_rvt,0
cells_hold,2228
area_hold_um2,161.92548
cells_hold_lvt,0
cells_hold_rvt,2228
cells_repair_buffer,10474
area_repair_buffer_um2,795.7764
cells_repair_buffer_lvt,350
cells_repair_buffer_rvt,10124
cells_scan_enable,1233
area_scan_enable_um2,100.25208
cells_scan_enable_lvt,2
cells_scan_enable_rvt,1231
cells_tie,390
area_tie_um2,17.0586
cells_tie_lvt,0
cells_tie_rvt,390
cells_spare,308
area_spare_um2,37.55808
cells_spare_lvt,0
cells_spare_rvt,308
cells_tap,9489
area_tap_um2,276.69924
cells_tap_lvt,9489
cells_tap_rvt,0
cells_filler,39899
area_filler_um2,817.83594
cells_filler_lvt,11622
cells_filler_rvt,28277
cells_decap,60488
area_decap_um2,13194.34596
cells_decap_lvt,28420
cells_decap_rvt,32068
cells_macro,41
area_macro_um2,26651.604
cells_macro_lvt,0
cells_macro_rvt,0
cells_placed,79071
area_placed_um2,12379.42602
cells_lvt,4464
area_lvt_um2,1028.89602
cells_rvt,74607
area_rvt_um2,11350.53
cells_slvt,0
area_slvt_um2,0
cells_sram,0
area_sram_um2,0
cells_slvt_all,0
power_macro_estimate_mw,115.2
power_tt_cells_internal_mw,20.789541
power_tt_cells_switching_mw,12.51079
power_tt_cells_leakage_mw,0.022073
power_tt_macro_views_internal_mw,72.616036
power_tt_macro_views_switching_mw,0.233307
power_tt_macro_views_leakage_mw,5.2849
power_tt_logic_mw,3.18243
power_tt_logic_leakage_mw,0.003923
power_tt_logic_added_mw,0.343275
power_tt_logic_added_leakage_mw,0.001057
power_tt_register_mw,16.322033
power_tt_register_leakage_mw,0.009075
power_tt_clock_gate_mw,0.029714
power_tt_clock_gate_leakage_mw,0.000007
power_tt_clock_tree_mw,8.949555
power_tt_clock_tree_leakage_mw,0.005674
power_tt_hold_mw,0.167852
power_tt_hold_leakage_mw,0.000184
power_tt_repair_buffer_mw,4.288983
power_tt_repair_buffer_leakage_mw,0.001903
power_tt_scan_enable_mw,0.000212
power_tt_scan_enable_leakage_mw,0.000212
power_tt_tie_mw,0
power_tt_tie_leakage_mw,0
power_tt_spare_mw,0.03835
power_tt_spare_leakage_mw,0.000038
power_tt_lvt_mw,10.885033
power_tt_lvt_leakage_mw,0.012518
power_tt_rvt_mw,22.437372
power_tt_rvt_leakage_mw,0.009556
power_tt_slvt_mw,0
power_tt_slvt_leakage_mw,0
power_tt_cells_mw,33.322405
power_tt_macro_mw,193.334243
power_tt_total_mw,226.656648
power_ss_cells_internal_mw,16.588728
power_ss_cells_switching_mw,9.854255
power_ss_cells_leakage_mw,0.254913
power_ss_macro_views_internal_mw,72.601038
power_ss_macro_views_switching_mw,0.231504
power_ss_macro_views_leakage_mw,5.2849
power_ss_logic_mw,2.60061
power_ss_logic_leakage_mw,0.051138
power_ss_logic_added_mw,0.285347
power_ss_logic_added_leakage_mw,0.01237
power_ss_register_mw,13.030432
power_ss_register_leakage_mw,0.099458
power_ss_clock_gate_mw,0.023156
power_ss_clock_gate_leakage_mw,0.000102
power_ss_clock_tree_mw,7.144104
power_ss_clock_tree_leakage_mw,0.061868
power_ss_hold_mw,0.13549
power_ss_hold_leakage_mw,0.002936
power_ss_repair_buffer_mw,3.44455
power_ss_repair_buffer_leakage_mw,0.023042
power_ss_scan_enable_mw,0.003535
power_ss_scan_enable_leakage_mw,0.003535
power_ss_tie_mw,0.000001
power_ss_tie_leakage_mw,0.000001
power_ss_spare_mw,0.030671
power_ss_spare_leakage_mw,0.000463
power_ss_lvt_mw,8.794298
power_ss_lvt_leakage_mw,0.126443
power_ss_rvt_mw,17.903598
power_ss_rvt_leakage_mw,0.128469
power_ss_slvt_mw,0
power_ss_slvt_leakage_mw,0
power_ss_cells_mw,26.697895
power_ss_macro_mw,193.317442
power_ss_total_mw,220.015337
power_tt_session_cells_mw,33.311902
power_tt_session_macro_views_mw,78.119245
power_tt_macro_views_mw,78.134243
