run,date,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells
first_lane_place,2026-12-21 07:45,09b9d64+,ior_lane,detailed placement,-0.751,-49.156,-0.584,,,749613,27210
lane_grid,2026-12-21 08:41,28b2a9d+,ior_lane,power grid (PDN-0179),,,,,,,
clock_gating_off,2026-12-21 08:55,33cecf7+,ior_lane DESC_DEPTH 16,synthesis,,,,,,652576,24692
clock_gating_min8,2026-12-21 08:55,33cecf7+,ior_lane DESC_DEPTH 16,synthesis,,,,,,583815,16056
clock_gating_d8,2026-12-21 09:14,5c87f4b+,ior_lane DESC_DEPTH 8,synthesis,,,,,,524999,13465
clock_gating_d12,2026-12-21 09:15,5c87f4b+,ior_lane DESC_DEPTH 12,synthesis,,,,,,555636,14972
clock_gating_d16,2026-12-21 09:15,5c87f4b+,ior_lane DESC_DEPTH 16,synthesis,,,,,,584495,16030
clock_gating_d20,2026-12-21 09:16,5c87f4b+,ior_lane DESC_DEPTH 20,synthesis,,,,,,614401,17305
clock_gating_d24,2026-12-21 09:16,5c87f4b+,ior_lane DESC_DEPTH 24,synthesis,,,,,,643347,18580
placed_d16,2026-12-21 09:31,66d0b23+,ior_lane,detailed placement,0.087,0.000,-0.608,,,673466,18534
placed_d16,2026-12-21 09:36,66d0b23+,ior_top,detailed placement,0.222,0.000,-0.813,,,5004470,14930
placed_d8,2026-12-21 09:49,89d5d7e+,ior_lane,detailed placement,1.078,0.000,-0.580,,,596017,15281
placed_d8,2026-12-21 09:53,d8e6a34+,ior_top,detailed placement,0.132,0.000,-0.378,,,4407356,15042
lane_cts,2026-12-21 10:15,7c6f1ae+,ior_lane,clock tree and hold repair,-1.070,-33.674,0.021,,,668522,17320
lane_core_tree,2026-12-21 11:11,2c1e9bb+,ior_lane,clock tree and hold repair,0.761,0.000,0.016,,,653571,17501
top_cts,2026-12-21 11:19,2c1e9bb+,ior_top,clock tree and hold repair,0.011,0.000,-0.048,,,4449385,16620
top_balance,2026-12-21 13:26,5f3aedc+,ior_top,clock tree and hold repair,0.011,0.000,0.020,,,4449644,16635
lane_route_880,2026-12-21 13:30,5f3aedc+,ior_lane,global route (congested; trial),-1.533,-23.931,,581,,,
lane_route,2026-12-21 14:55,5f3aedc+,ior_lane,detailed route (before repair),-0.494,-1.956,-1.182,0,0,654850,17526
lane_route,2026-12-21 16:08,5f3aedc+,ior_lane,repair round fast (5_5),,,0.015,0,0,655750,
lane_route,2026-12-21 16:26,5f3aedc+,ior_lane,final (6_final),0.072,0.000,0.014,0,0,656066,17617
top_route,2026-12-21 17:43,5f3aedc+,ior_top,final with GDS (ECO on routed lane views),-0.016,-0.016,-0.108,0,0,4463949,18952
top_route_lane_views,2026-12-21 16:58,5f3aedc+,ior_top,clock tree (stopped on fanout),-1.386,-4.354,-1.111,,,4403796,
lane_close,2026-12-21 20:10,cfed821,ior_lane,shift-mode hold (4_4),0.546,0.000,0.043,,,664343,18037
lane_close,2026-12-21 23:11,09ee28a,ior_lane,final (6_final),0.315,0.000,0.068,0,0,671871,18724
top_close,2026-12-21 20:43,cfed821,ior_top,shift-mode hold (4_4),0.377,0.000,0.045,,,4456408,
top_close,2026-12-21 23:08,09ee28a,ior_top,final with GDS (6_final),-0.273,-0.769,-0.023,0,,4471584,19665
lane_ring,2026-12-22 02:26,a5af162,ior_lane,final (6_final),0.314,0.000,0.068,0,0,672312,18751
top_align,2026-12-22 03:31,c7d4da7,ior_top,global route (5_1),0.303,0.000,-0.222,0,,,
top_align,2026-12-22 06:16,be8d8d6,ior_top,final with GDS (6_final),-0.267,-0.641,-0.028,0,,4480846,20302
top_pinbuf,2026-12-22 18:22,ff4b4cf,ior_top,final with GDS (6_final),0.070,0.000,0.017,0,0,4500168,
lane_rebuild,2026-12-22 16:04,91732af,ior_lane,final (6_final; equals lane_ring),0.314,0.000,0.068,0,0,,
lane_rebuild,2026-12-22 21:10,ad17108,ior_lane,final (6_final; equals lane_ring),0.314,0.000,0.068,0,0,,
top_scangate,2026-12-22 23:24,505fa67,ior_top,final with GDS (6_final),0.164,0.000,0.052,0,0,4500549,
lane_freeze,2026-12-23 05:42,206b698,ior_lane,final (6_final),0.468,0.000,0.004,0,0,686347,19822
top_freeze,2026-12-23 07:15,9373220,ior_top,final with GDS (6_final),0.135,0.000,0.070,0,0,4566722,18599
lane_skew,2026-12-23 09:32,ddb145e,ior_lane,final (6_final),0.573,0.000,0.042,0,0,688854,19998
top_skew,2026-12-23 10:40,f474b8d,ior_top,final with GDS (6_final),0.116,0.000,0.058,0,0,4574611,19110
lane_idle,2026-12-23 17:30,8fbc8a9,ior_lane,global route (GRT-0116 after 4_4_shift_slow),,,0.104,2,,680074,
lane_root,2026-12-24 01:46,873de1e,ior_lane,final (6_final),0.485,0.000,0.054,0,0,699283,20541
top_root,2026-12-24 03:30,873de1e,ior_top,routed repair rounds (5_5_eco_fast done; 5_6_eco_slow running),-0.640,,0.049,0,0,4630524,20717
lane_outline,2026-12-24 08:37,ad847c2,ior_lane,final (6_final),0.042,0.000,0.029,0,0,703748,20886
top_outline,2026-12-24 10:46,11c30a1+6e086eb,ior_top,final (6_final; no GDS),0.111,0.000,0.051,0,0,4577078,
lane_sinks,2026-12-24 16:10,4e87e45,ior_lane,final (6_final) and whole sign-off: SIGNOFF PASS,0.042,0.000,0.035,0,0,703748,20884
top_ring,2026-12-24 17:00,4e87e45,ior_top,final (6_final) and whole sign-off: SIGNOFF PASS,0.116,0.000,0.078,0,0,4579147,21324
lane_mend,2026-12-25 05:26,7c6fa73,ior_lane,final (6_final) and whole sign-off: SIGNOFF PASS,0.260,0.000,0.063,0,0,696217,20352
top_mend,2026-12-25 06:07,5893f44,ior_top,final (6_final) and whole sign-off: SIGNOFF PASS,0.100,0.000,0.031,0,0,4575618,21300
lane_trees,2026-12-25 11:22,cbdd66c,ior_lane,final (6_final) and whole sign-off: SIGNOFF PASS,0.133,0.000,0.094,0,0,696841,20484
top_trees,2026-12-25 12:17,cbdd66c,ior_top,final (6_final) and whole sign-off: SIGNOFF PASS,0.129,0.000,0.030,0,0,4575618,21300
lane_repeat,2026-12-25 17:55,4320cb7,ior_lane,ECO on the final database of run lane_trees and whole sign-off: SIGNOFF PASS,0.133,0.000,0.094,0,0,696859,20486
top_repeat,2026-12-25 18:35,9728915,ior_top,stream with the partition of run lane_repeat and whole sign-off: SIGNOFF PASS,0.129,0.000,0.030,0,0,4575618,21300
