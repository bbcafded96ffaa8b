# written by scripts/recovery_report from build/flow/results/asap7/kagu_rau/base/6_final.odb
figure,value
cells_logic,39816
area_logic_um2,3790.52298
cells_logic_lvt,8150
cells_logic_rvt,31666
cells_logic_added,5662
area_logic_added_um2,717.14646
cells_logic_added_lvt,2861
cells_logic_added_rvt,2801
cells_register,17627
area_register_um2,6452.2332
cells_register_lvt,846
cells_register_rvt,16781
cells_clock_gate,22
area_clock_gate_um2,6.09444
cells_clock_gate_lvt,0
cells_clock_gate_rvt,22
cells_clock_tree,1088
area_clock_tree_um2,259.524
cells_clock_tree_lvt,1088
cells_clock_tree_rvt,0
cells_hold,9196
area_hold_um2,708.01938
cells_hold_lvt,2
cells_hold_rvt,9194
cells_repair_buffer,10069
area_repair_buffer_um2,754.13592
cells_repair_buffer_lvt,4555
cells_repair_buffer_rvt,5514
cells_scan_enable,1245
area_scan_enable_um2,100.68948
cells_scan_enable_lvt,4
cells_scan_enable_rvt,1241
cells_tie,390
area_tie_um2,17.0586
cells_tie_lvt,0
cells_tie_rvt,390
cells_spare,0
area_spare_um2,0
cells_spare_lvt,0
cells_spare_rvt,0
cells_tap,9489
area_tap_um2,276.69924
cells_tap_lvt,9489
cells_tap_rvt,0
cells_filler,41135
area_filler_um2,849.09546
cells_filler_lvt,9904
cells_filler_rvt,31231
cells_decap,59091
area_decap_um2,12737.088
cells_decap_lvt,26732
cells_decap_rvt,32359
cells_macro,41
area_macro_um2,26651.604
cells_macro_lvt,0
cells_macro_rvt,0
cells_placed,85115
area_placed_um2,12805.42446
cells_lvt,17506
area_lvt_um2,2097.27468
cells_rvt,67609
area_rvt_um2,10708.14978
cells_slvt,0
area_slvt_um2,0
cells_sram,0
area_sram_um2,0
cells_slvt_all,0
power_macro_estimate_mw,115.2
power_tt_cells_internal_mw,21.120616
power_tt_cells_switching_mw,13.023363
power_tt_cells_leakage_mw,0.032431
power_tt_macro_views_internal_mw,72.616036
power_tt_macro_views_switching_mw,0.239412
power_tt_macro_views_leakage_mw,5.2849
power_tt_logic_mw,3.041416
power_tt_logic_leakage_mw,0.008461
power_tt_logic_added_mw,0.75718
power_tt_logic_added_leakage_mw,0.003775
power_tt_register_mw,16.226161
power_tt_register_leakage_mw,0.00731
power_tt_clock_gate_mw,0.028829
power_tt_clock_gate_leakage_mw,0.000007
power_tt_clock_tree_mw,8.825617
power_tt_clock_tree_leakage_mw,0.005092
power_tt_hold_mw,0.616335
power_tt_hold_leakage_mw,0.000908
power_tt_repair_buffer_mw,4.680657
power_tt_repair_buffer_leakage_mw,0.006662
power_tt_scan_enable_mw,0.000214
power_tt_scan_enable_leakage_mw,0.000214
power_tt_tie_mw,0
power_tt_tie_leakage_mw,0
power_tt_spare_mw,0
power_tt_spare_leakage_mw,0
power_tt_lvt_mw,13.501993
power_tt_lvt_leakage_mw,0.023484
power_tt_rvt_mw,20.674416
power_tt_rvt_leakage_mw,0.008946
power_tt_slvt_mw,0
power_tt_slvt_leakage_mw,0
power_tt_cells_mw,34.17641
power_tt_macro_mw,193.340348
power_tt_total_mw,227.516757
power_ss_cells_internal_mw,16.89956
power_ss_cells_switching_mw,10.277794
power_ss_cells_leakage_mw,0.353982
power_ss_macro_views_internal_mw,72.601038
power_ss_macro_views_switching_mw,0.237764
power_ss_macro_views_leakage_mw,5.2849
power_ss_logic_mw,2.552468
power_ss_logic_leakage_mw,0.094212
power_ss_logic_added_mw,0.655103
power_ss_logic_added_leakage_mw,0.038642
power_ss_register_mw,12.928725
power_ss_register_leakage_mw,0.083433
power_ss_clock_gate_mw,0.022565
power_ss_clock_gate_leakage_mw,0.000102
power_ss_clock_tree_mw,7.063374
power_ss_clock_tree_leakage_mw,0.055991
power_ss_hold_mw,0.495568
power_ss_hold_leakage_mw,0.012762
power_ss_repair_buffer_mw,3.809978
power_ss_repair_buffer_leakage_mw,0.065284
power_ss_scan_enable_mw,0.003555
power_ss_scan_enable_leakage_mw,0.003555
power_ss_tie_mw,0.000001
power_ss_tie_leakage_mw,0.000001
power_ss_spare_mw,0
power_ss_spare_leakage_mw,0
power_ss_lvt_mw,11.040664
power_ss_lvt_leakage_mw,0.233983
power_ss_rvt_mw,16.490672
power_ss_rvt_leakage_mw,0.119999
power_ss_slvt_mw,0
power_ss_slvt_leakage_mw,0
power_ss_cells_mw,27.531336
power_ss_macro_mw,193.323702
power_ss_total_mw,220.855038
power_tt_session_cells_mw,34.165778
power_tt_session_macro_views_mw,78.12535
power_tt_macro_views_mw,78.140348
