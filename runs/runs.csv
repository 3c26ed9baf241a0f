run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,record
standin_1,2026-12-20,dab5b55,3_2 detailed,0.655,0.000,-0.455,0,,799207,42029,first_placement.rst
real_1,2026-12-20,fd21c8b,3_2 detailed,0.604,0.000,-0.455,,,813561,43031,first_placement.rst
coef_w8,2026-12-20,116c2f1,synthesis,,,,,,580252,28444,coef_trials.rst
coef_w9,2026-12-20,116c2f1,synthesis,,,,,,600418,30421,coef_trials.rst
coef_w10,2026-12-20,116c2f1,synthesis,,,,,,609480,31163,coef_trials.rst
coef_w11,2026-12-20,116c2f1,synthesis,,,,,,627704,33007,coef_trials.rst
coef_w12,2026-12-20,116c2f1,synthesis,,,,,,639613,34058,coef_trials.rst
real_2,2026-12-20,3de8d02,3_2 detailed,0.597,0.000,-0.455,0,,828473,45053,first_placement.rst
routed_standin,2026-12-20,afa280c,6_final,0.697,0.000,0.045,0,0,815313,42248,clock_tree_structure.rst
routed_real_1,2026-12-20,c785499,6_final,0.262,0.000,0.051,0,0,831993,43757,first_routed_design.rst
routed_real_2,2026-12-20,141bd74,6_final,0.442,0.000,0.029,0,0,828488,43363,scan_chain_heads.rst
routed_real_3,2026-12-20,dfa48c4,6_final,0.340,0.000,0.018,0,0,831772,43462,clock_tree_structure.rst
signoff_first_full,2026-12-20,f254db8,sign-off (stopped in DRC),-15.998,-85.130,-0.052,0,0 of main decks,,,signoff_first_full.rst
signoff_timing_b,2026-12-20,89f89c7,sign-off slack electrical structure crossings,0.319,0.000,0.002,0,,,,signoff_first_full.rst
signoff_pass,2026-12-20,187d1dd,sign-off PASS,0.319,0.000,0.002,0,0,830239,43136,signoff_pass.rst
signoff_test_hold,2026-12-20,ead5be3,sign-off slack electrical structure crossings clocks,0.343,0.000,0.028,0,0,833115,43411,test_mode_hold.rst
signoff_pass_2,2026-12-20,50fd252,sign-off PASS,0.343,0.000,0.028,0,0,833114,43411,signoff_pass.rst
closing,2026-12-21,0741e54,sign-off PASS,0.543,0.000,0.089,0,0,839937,44471,closure_signoff.rst
drc_extra_rules,2026-12-21,0741e54,drc with the extra rules,,,,,0,,,drc_extra_rules.rst
release_1_0,2026-12-21,a624050,sign-off PASS with the release bars and views,0.543,0.000,0.089,0,0,839937,44471,release_1_0.rst
closing_1_1,2026-12-21,e0112b5,sign-off PASS,0.621,0.000,0.109,0,0,866138,47350,closure_1_1.rst
drc_extra_rules_1_1,2026-12-21,e0112b5,drc with the extra rules,,,,,0,,,drc_extra_rules_1_1.rst
release_1_1,2026-12-21,0c7259b,sign-off PASS with the release bars and views,0.621,0.000,0.109,0,0,866138,47350,release_1_1.rst
eco_chip_code,2026-12-21,32b5bd8,fifteen-bit IDCODE patch from 1.2 (scratch),0.621,0.000,0.110,0,0,,,eco_chip_code.rst
closing_1_2,2026-12-21,138bbd4,sign-off PASS of the metal-only revision (recorded),0.621,0.000,0.109,0,0,866138,47350,closure_1_2.rst
release_1_2,2026-12-21,98545b6,sign-off PASS of the metal-only revision with the release bars and views,0.621,0.000,0.109,0,0,866138,47350,release_1_2.rst
drc_extra_rules_1_2,2026-12-21,98545b6,drc with the extra rules on the 1.2 layout,,,,,0,,,drc_extra_rules_1_2.rst
recorded_1_3_placer_pins,2026-12-21,4a91242,sign-off PASS (recorded) with pins left to the placer; not released,0.670,0.000,0.107,0,0,824451,41791,closure_1_3.rst
closing_1_3,2026-12-21,a90b73a,sign-off PASS (recorded) with release 1.1's pins,0.689,0.000,0.108,0,0,828776,42286,closure_1_3.rst
eco_chip_code_1_3,2026-12-21,36f4006,fifteen-bit IDCODE patch from 1.3 (scratch),0.689,0.000,0.108,0,0,,,eco_chip_code_1_3.rst
drc_extra_rules_1_3,2026-12-21,a90b73a,drc with the extra rules on the 1.3 layout,,,,,0,,,drc_extra_rules_1_3.rst
release_1_3,2026-12-21,e7d9b74,sign-off PASS with the release bars and views,0.689,0.000,0.108,0,0,828776,42286,release_1_3.rst
release_1_3_1,2026-12-21,75978ca,sign-off PASS with the release bars and views by mode,0.689,0.000,0.108,0,0,828776,42286,release_1_3_1.rst
model_check_tables,2026-12-21,45f54e4,timing model check at each table's corners (release 1.3.1's models failed 156 per mode),,,,,,,,model_check_tables.rst
release_1_3_2,2026-12-21,45f54e4,sign-off PASS with the release bars and corrected timing models,0.689,0.000,0.108,0,0,828776,42286,release_1_3_2.rst
trial_1_4_margin_011,2026-12-22,2f4d7ad,6 final (routed hold margin 0.11 ns; fast hold below the 0.10 ns target),0.759,0.000,0.0925,0,0,818721,41123,closure_1_4.rst
trial_1_4_margin_013,2026-12-22,18810ba,6 final (routed hold margin 0.13 ns),0.761,0.000,0.104,0,0,824251,41761,closure_1_4.rst
record_1_4,2026-12-22,30d90b4,sign-off PASS recorded (RTL of f570811),0.722,0.000,0.105,0,0,834575,42287,closure_1_4.rst
release_1_4,2026-12-22,35f47d7,sign-off PASS with the release bars and views,0.722,0.000,0.105,0,0,834575,42287,release_1_4.rst
signoff_c7874ca,2026-12-22,c7874ca,sign-off PASS on the release 1.4 layout (crossing reasons corrected; not a release run),0.722,0.000,0.105,0,0,834575,42287,reset_repairs.rst
