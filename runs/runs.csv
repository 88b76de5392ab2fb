run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,utilization_pct,cells,slvt_pct,record
r01,nmt_bank-base,3_place,7.4,0.0,-10.1,-,-,3907.0,51.8,17589,11.0,r01_bank_placement.rst
r02,nmt_msg_engine-base,3_place,94.8,0.0,-10.1,-,-,3624.0,50.1,14920,3.3,r02_engine_placement.rst
r03,gunwale_nmt-base,3_place,-509.0,-462724.2,9.3,0.0992,-,41300.6,87.5,20631,11.0,r03_top_placement.rst
r04,gunwale_nmt-base,3_place,-367.7,-10345.8,9.3,-,-,41318.7,87.6,20389,5.5,r03_top_placement.rst
r05,gunwale_nmt-base,3_6_place_repair_timing,-73.8,-690.9,9.7,-,-,41275.9,87.5,20227,7.3,r03_top_placement.rst
r05b,gunwale_nmt-base,3_6_place_repair_timing,-332.7,-2513.3,4.7,-,-,41201.8,87.3,19254,5.9,r03_top_placement.rst
r05c,gunwale_nmt-base,3_6_place_repair_timing,56.5,0.0,9.9,-,-,41222.9,87.4,19608,5.9,r03_top_placement.rst
r05d,gunwale_nmt-revb,3_6_place_repair_timing,-117.0,-401.0,9.1,-,-,40529.9,87.1,19231,4.9,r03_top_placement.rst
r06,nmt_bank-base,3_6_place_repair_timing,41.5,0.0,1.1,0.0989,-,3927.6,51.8,18171,12.6,r01_bank_placement.rst
r07,nmt_msg_engine-base,3_6_place_repair_timing,94.2,0.0,0.5,0.0986,-,3559.9,49.2,14355,0.2,r02_engine_placement.rst
r08,nmt_msg_engine-revb,3_6_place_repair_timing,63.4,0.0,0.6,0.0992,-,3555.0,54.1,14320,0.2,r02_engine_placement.rst
r09,gunwale_nmt-base,3_6_place_repair_timing,60.4,0.0,10.0,0.0994,-,41232.3,87.4,19655,6.3,r03_top_placement.rst
r10,gunwale_nmt-revb,3_6_place_repair_timing,62.1,0.0,9.1,0.0998,-,40597.5,87.3,20257,7.0,r03_top_placement.rst
r11,nmt_bank-base,4_cts,16.6,0.0,10.0,0.0992,-,4072.9,52.7,19427,1.7,r04_outlines_after_tree.rst
r12,nmt_msg_engine-base,4_cts,20.5,0.0,5.8,0.0994,-,3907.6,50.3,18058,2.2,r04_outlines_after_tree.rst
r13,nmt_msg_engine-revb,4_cts,10.2,0.0,4.4,0.0998,-,3905.2,55.6,17922,0.3,r04_outlines_after_tree.rst
r14,gunwale_nmt-base,3_6_place_repair_timing,65.5,0.0,10.6,0.0997,-,42300.4,87.4,19350,4.0,r04_outlines_after_tree.rst
r15,gunwale_nmt-revb,3_6_place_repair_timing,54.3,0.0,9.7,0.0994,-,41566.7,87.3,19490,4.1,r04_outlines_after_tree.rst
r16,nmt_bank-base,4_cts,32.7,0.0,10.0,0.0984,-,4862.4,52.3,22000,0.4,r04_outlines_after_tree.rst
r17,nmt_msg_engine-base,4_cts,24.3,0.0,6.5,0.0986,-,3895.4,49.7,17967,0.5,r04_outlines_after_tree.rst
r18,nmt_msg_engine-revb,4_cts,5.1,0.0,4.6,0.0997,-,3899.9,54.8,17877,0.5,r04_outlines_after_tree.rst
r19,gunwale_nmt-base,3_6_place_repair_timing,22.2,0.0,10.1,0.0996,-,48838.2,87.8,19390,3.9,r04_outlines_after_tree.rst
r20,gunwale_nmt-revb,3_6_place_repair_timing,27.7,0.0,9.4,0.0987,-,48125.2,87.7,19455,4.4,r04_outlines_after_tree.rst
r21,nmt_bank-base,5_2_route,52.2,0.0,-,0,893,-,-,-,-,r06_partition_routing.rst
r22,nmt_msg_engine-base,5_1_grt,-,-,-,57008,-,-,-,-,-,r06_partition_routing.rst
r23,nmt_msg_engine-base,5_2_route,23.4,0.0,-,16,4632,-,-,-,-,r06_partition_routing.rst
r24,nmt_msg_engine-base,5_1_grt,-,-,-,8823,-,-,-,-,-,r06_partition_routing.rst
r25,nmt_bank-base,6_final,51.4,0.0,9.2,0,0,4828.2,51.8,21681,0.3,r06_partition_routing.rst
r26,nmt_msg_engine-base,6_final,28.9,0.0,7.3,641,0,3974.7,50.8,19143,1.7,r06_partition_routing.rst
r27,nmt_msg_engine-revb,6_final,16.3,0.0,8.3,4612,0,3980.7,56.4,19108,2.4,r06_partition_routing.rst
r28,gunwale_nmt-base,5_1_grt,-,-,-,100611,-,-,-,-,-,r07_top_routing.rst
r29,gunwale_nmt-base,5_1_grt,-,-,-,59037,-,-,-,-,-,r07_top_routing.rst
r30,gunwale_nmt-base,5_1_grt,-,-,-,-,-,-,-,-,-,r07_top_routing.rst
r31,gunwale_nmt-base,6_final,-143.8,-,0.1,254,0,-,-,-,-,r07_top_routing.rst
r32,gunwale_nmt-base,6_final,-143.8,-990.9,0.1,254,0,48925.0,74.2,21297,3.3,r07_top_routing.rst
r33,gunwale_nmt-revb,6_final,-41.3,-,-3.6,17,0,-,-,-,-,r07_top_routing.rst
r34,gunwale_nmt-revb,6_final,-5.7,-7.2,-0.4,17,0,48148.7,74.4,21410,3.1,r07_top_routing.rst
r35,nmt_bank-base,6_final,46.9,0.0,9.2,0,0,4828.2,51.8,21681,0.3,r08_layout_signoff.rst
r36,nmt_msg_engine-base,6_final,28.2,0.0,5.5,593,0,4001.4,51.1,19419,2.3,r08_layout_signoff.rst
r37,nmt_msg_engine-revb,6_final,22.3,0.0,2.2,4499,0,4006.2,56.8,19351,2.4,r08_layout_signoff.rst
r38,gunwale_nmt-base,6_final,41.5,0.0,4.2,508,0,48944.6,74.2,21247,3.1,r08_layout_signoff.rst
r39,gunwale_nmt-revb,6_final,37.1,0.0,9.2,246,0,48208.1,74.5,21535,3.3,r08_layout_signoff.rst
r40,nmt_bank-base,signoff,53.7,0.0,9.1,-,0,4828.2,51.8,21681,0.3,r09_partition_signoff.rst
r41,nmt_msg_engine-base,signoff,30.6,0.0,5.9,-,0,4001.4,51.1,19419,2.3,r09_partition_signoff.rst
r42,nmt_msg_engine-revb,signoff,17.9,0.0,6.6,-,0,4006.2,56.8,19351,2.4,r09_partition_signoff.rst
r43,gunwale_nmt-base,signoff,40.3,0.0,7.6,-,0,48944.6,74.2,21247,3.1,r09_partition_signoff.rst
r44,gunwale_nmt-revb,6_final,37.1,0.0,9.8,246,0,48208.4,74.5,21539,3.3,r08_layout_signoff.rst
r45,nmt_bank-base,6_final,54.9,0.0,8.0,0,0,4830.2,53.0,21678,0.8,r10_closure.rst
r46,nmt_msg_engine-base,6_final,23.0,0.0,8.9,614,0,4029.9,50.4,19736,2.2,r10_closure.rst
r47,nmt_msg_engine-revb,6_final,32.6,0.0,7.8,2345,0,3994.7,54.9,19189,2.4,r10_closure.rst
r48,nmt_bank-base,6_final,14.4,0.0,9.6,0,0,4921.4,54.0,22780,8.7,r10_closure.rst
r49,nmt_msg_engine-base,6_final,-25.7,-657.5,3.8,570,0,4023.9,50.4,19626,2.8,r10_closure.rst
r50,nmt_msg_engine-revb,6_final,-32.9,-542.5,2.4,3459,0,4006.1,55.1,19477,2.1,r10_closure.rst
r51,nmt_bank-base,6_final,20.7,0.0,7.8,0,0,4838.1,53.1,21756,0.2,r10_closure.rst
r52,nmt_msg_engine-base,6_final,43.4,0.0,7.1,962,0,4012.6,50.2,19665,1.8,r10_closure.rst
r53,nmt_msg_engine-revb,6_final,8.6,0.0,2.4,4517,0,4006.1,55.1,19477,2.1,r10_closure.rst
r54,gunwale_nmt-base,6_final,-,-,-,-,2,-,-,-,-,r10_closure.rst
r55,gunwale_nmt-revb,5_2_route,-,-,-,-,11,-,-,-,-,r10_closure.rst
r56,gunwale_nmt-base,5_1_grt,-,-,-,-,-,-,-,-,-,r10_closure.rst
r57,gunwale_nmt-revb,5_1_grt,-,-,-,127,-,-,-,-,-,r10_closure.rst
r58,gunwale_nmt-base,6_final,19.5,0.0,12.1,213,7,48255.0,73.8,21018,0.7,r10_closure.rst
r59,gunwale_nmt-revb,6_final,34.0,0.0,7.4,260,7,47538.2,74.0,20878,2.1,r10_closure.rst
r60,gunwale_nmt-base,6_final,50.0,0.0,10.4,276,0,48286.0,73.9,21148,1.6,r10_closure.rst
r61,gunwale_nmt-revb,6_final,18.6,0.0,12.1,324,0,47491.4,74.0,20900,1.0,r10_closure.rst
r62,nmt_bank-base,signoff,22.5,0.0,9.1,-,0,4838.1,53.1,21756,0.2,r10_closure.rst
r63,nmt_msg_engine-base,signoff,40.0,0.0,8.9,-,0,4012.6,50.2,19665,1.8,r10_closure.rst
r64,nmt_msg_engine-revb,signoff,9.2,0.0,7.9,-,0,4006.1,55.1,19477,2.1,r10_closure.rst
r65,gunwale_nmt-base,signoff,51.0,0.0,9.5,-,0,48286.0,73.9,21148,1.6,r10_closure.rst
r66,gunwale_nmt-revb,signoff,25.0,0.0,8.8,-,0,47491.4,74.0,20900,1.0,r10_closure.rst
r67,gunwale_nmt-base,6_final,50.1,0.0,10.4,276,0,48285.9,73.9,21147,1.6,r10_closure.rst
r68,gunwale_nmt-revb,6_final,17.7,0.0,12.1,324,0,47491.5,74.0,20901,1.0,r10_closure.rst
r69,gunwale_nmt-base,signoff,51.0,-,9.5,-,-,-,-,-,-,r10_closure.rst
r70,gunwale_nmt-revb,signoff,24.1,-,8.8,-,-,-,-,-,-,r10_closure.rst
r71,nmt_bank-base,signoff,22.5,0.0,9.1,0,0,4838.1,53.1,21756,0.2,r10_closure.rst
r72,nmt_msg_engine-base,signoff,40.0,0.0,8.9,962,0,4012.6,50.2,19665,1.8,r10_closure.rst
r73,nmt_msg_engine-revb,signoff,9.2,0.0,7.9,4517,0,4022.8,55.3,19522,2.6,r10_closure.rst
r74,gunwale_nmt-base,signoff,51.0,0.0,9.5,276,0,48285.9,73.9,21147,1.6,r10_closure.rst
r75,gunwale_nmt-revb,signoff,24.1,0.0,8.8,324,0,47491.5,74.0,20901,1.0,r10_closure.rst
r76,nmt_msg_engine-revb,5_1_grt,15.0,-,-,2324,-,-,-,-,-,r13_engine_revb_route.rst
r77,nmt_msg_engine-revb,5_1_grt,5.0,-,-,2482,-,-,-,-,-,r13_engine_revb_route.rst
r78,nmt_msg_engine-revb,5_1_grt,16.0,-,-,2115,-,-,-,-,-,r13_engine_revb_route.rst
r79,nmt_msg_engine-revb,signoff,37.4,0.0,6.9,2115,0,4004.1,55.0,19522,0.6,r13_engine_revb_route.rst
r80,gunwale_nmt-revb,signoff,49.2,0.0,9.9,23,0,47543.0,74.0,20913,1.7,r13_engine_revb_route.rst
r81,nmt_bank-base,signoff,22.5,0.0,9.1,0,0,4838.1,53.1,21756,0.2,r14_release_1_1.rst
r82,nmt_msg_engine-base,signoff,40.0,0.0,8.9,962,0,4012.6,50.2,19665,1.8,r14_release_1_1.rst
r83,nmt_msg_engine-revb,signoff,37.4,0.0,6.9,2115,0,4004.1,55.0,19522,0.6,r14_release_1_1.rst
r84,gunwale_nmt-base,signoff,51.0,0.0,9.5,276,0,48285.9,73.9,21147,1.6,r14_release_1_1.rst
r85,gunwale_nmt-revb,signoff,49.2,0.0,9.9,23,0,47543.0,74.0,20913,1.7,r14_release_1_1.rst
r86,nmt_msg_engine-revb,5_1_grt,12.4,-,-,1679,-,-,-,-,-,r14_release_1_1.rst
r87,nmt_msg_engine-revb,6_final,-,-,-,2115,-,-,55.0,-,-,r15_release_1_2.rst
r88,nmt_bank-base,signoff,22.5,0.0,9.1,0,0,4838.1,53.1,21756,0.2,r15_release_1_2.rst
r89,nmt_msg_engine-base,signoff,40.0,0.0,8.9,962,0,4012.6,50.2,19665,1.8,r15_release_1_2.rst
r90,nmt_msg_engine-revb,signoff,25.2,0.0,7.8,1679,0,4020.5,55.3,19682,0.6,r15_release_1_2.rst
r91,gunwale_nmt-base,signoff-stopped,51.0,0.0,9.5,276,0,48285.9,73.9,21147,1.6,r15_release_1_2.rst
r92,gunwale_nmt-revb,signoff-stopped,67.0,0.0,9.6,18,0,47531.4,74.0,20860,0.8,r15_release_1_2.rst
r93,nmt_bank-base,signoff,22.5,0.0,9.1,0,0,4838.1,53.1,21756,0.2,r15_release_1_2.rst
r94,nmt_msg_engine-base,signoff,40.0,0.0,8.9,962,0,4012.6,50.2,19665,1.8,r15_release_1_2.rst
r95,nmt_msg_engine-revb,signoff,25.2,0.0,7.8,1679,0,4020.5,55.3,19682,0.6,r15_release_1_2.rst
r96,gunwale_nmt-base,signoff,51.0,0.0,9.5,276,0,48285.9,73.9,21147,1.6,r15_release_1_2.rst
r97,gunwale_nmt-revb,signoff,67.0,0.0,9.6,18,0,47531.4,74.0,20860,0.8,r15_release_1_2.rst
r98,nmt_bank-eco1,signoff,6.3,0.0,9.1,-,0,4858.0,53.3,21979,0.5,r16_eco1.rst
r99,gunwale_nmt-eco1-base,signoff-stopped,51.1,0.0,9.6,-,0,48289.8,73.9,21186,1.6,r16_eco1.rst
r100,gunwale_nmt-eco1-revb,signoff-stopped,66.9,0.0,9.6,-,0,47535.5,74.0,20902,0.8,r16_eco1.rst
r101,gunwale_nmt-revb,signoff-slack,67.0,0.0,9.6,18,-,-,-,-,-,r15_release_1_2.rst
r102,gunwale_nmt-eco1-base,signoff-record,51.1,0.0,9.6,-,-,-,-,-,-,r17_release_1_3.rst
r103,gunwale_nmt-eco1-revb,signoff-record,66.9,0.0,9.6,-,-,-,-,-,-,r17_release_1_3.rst
r104,nmt_bank-base,signoff,22.5,0.0,9.1,0,0,4838.1,53.1,21756,0.2,r17_release_1_3.rst
r105,nmt_msg_engine-base,signoff,40.0,0.0,8.9,962,0,4012.6,50.2,19665,1.8,r17_release_1_3.rst
r106,nmt_msg_engine-revb,signoff,25.2,0.0,7.8,1679,0,4020.5,55.3,19682,0.6,r17_release_1_3.rst
r107,gunwale_nmt-base,signoff,51.0,0.0,9.5,276,0,48285.9,73.9,21147,1.6,r17_release_1_3.rst
r108,gunwale_nmt-revb,signoff,67.0,0.0,9.6,18,0,47531.4,74.0,20860,0.8,r17_release_1_3.rst
r109,nmt_bank-eco1,signoff,6.3,0.0,9.1,-,0,4858.0,53.3,21979,0.5,r17_release_1_3.rst
r110,gunwale_nmt-eco1-base,signoff,51.1,0.0,9.6,-,0,48289.8,73.9,21186,1.6,r17_release_1_3.rst
r111,gunwale_nmt-eco1-revb,signoff,66.9,0.0,9.6,-,0,47535.5,74.0,20902,0.8,r17_release_1_3.rst
r112,nmt_msg_engine-base,signoff-power,-,-,-,-,-,-,-,-,-,r18_release_1_3_power.rst
r113,nmt_msg_engine-revb,signoff-power,-,-,-,-,-,-,-,-,-,r18_release_1_3_power.rst
r114,gunwale_nmt-eco1-base,signoff-power,-,-,-,-,-,-,-,-,-,r18_release_1_3_power.rst
r115,gunwale_nmt-eco1-revb,signoff-power,-,-,-,-,-,-,-,-,-,r18_release_1_3_power.rst
r116,nmt_bank-base,6_final,20.3,0.0,7.1,-,0,3422.8,57.0,19736,0.5,r19_release_2_0_layout.rst
r117,nmt_bank-base,6_final,32.6,0.0,8.1,-,0,3391.2,52.7,19637,4.0,r19_release_2_0_layout.rst
r118,gunwale_nmt-base,5_2_route,-,-,-,440,18,-,-,-,-,r19_release_2_0_layout.rst
r119,gunwale_nmt-revb,5_2_route,-,-,-,22,18,-,-,-,-,r19_release_2_0_layout.rst
r120,nmt_msg_engine-revb,6_final,-,-,-,-,0,2539.5,54.2,18890,-,r19_release_2_0_layout.rst
r121,nmt_msg_engine-revb,6_final,-,-,-,-,0,2574.0,55.5,-,-,r19_release_2_0_layout.rst
r122,nmt_msg_engine-base,6_final,26.5,0.0,5.7,-,0,2583.4,49.9,19380,2.1,r19_release_2_0_layout.rst
r123,nmt_msg_engine-revb,6_final,38.5,0.0,2.4,-,0,2567.5,55.0,19240,0.5,r19_release_2_0_layout.rst
r124,gunwale_nmt-base,6_final,29.4,0.0,10.4,253,0,2750.4,-,20890,1.3,r19_release_2_0_layout.rst
r125,gunwale_nmt-revb,6_final,26.2,0.0,5.0,36,0,2695.3,-,20885,1.3,r19_release_2_0_layout.rst
r126,nmt_bank-base,signoff,34.6,0.0,8.2,8,0,3353.9,52.7,18356,4.2,r20_release_2_0_signoff.rst
r127,nmt_msg_engine-base,signoff,29.2,0.0,5.0,805,0,2583.4,49.9,18070,2.3,r20_release_2_0_signoff.rst
r128,nmt_msg_engine-revb,signoff,31.9,0.0,7.4,1795,0,2567.5,55.0,18014,0.5,r20_release_2_0_signoff.rst
r129,gunwale_nmt-base,signoff,32.9,0.0,6.9,253,0,2629.5,-,16742,1.6,r20_release_2_0_signoff.rst
r130,gunwale_nmt-revb,signoff,15.7,0.0,9.7,36,0,2575.1,-,16765,1.6,r20_release_2_0_signoff.rst
r131,nmt_bank-base,signoff,34.6,0.0,8.2,-,0,3353.9,52.7,18356,-,r21_release_2_0.rst
r132,nmt_msg_engine-base,signoff,29.2,0.0,5.0,-,0,2545.2,49.9,18070,-,r21_release_2_0.rst
r133,nmt_msg_engine-revb,signoff,31.9,0.0,7.4,-,0,2531.8,55.0,18014,-,r21_release_2_0.rst
r134,gunwale_nmt-base,signoff,32.9,0.0,6.9,-,0,2629.5,-,16742,-,r21_release_2_0.rst
r135,gunwale_nmt-revb,signoff,15.7,0.0,9.7,-,0,2575.1,-,16765,-,r21_release_2_0.rst
r136,nmt_bank-base,signoff,34.6,0.0,8.2,-,0,3353.9,52.7,18356,-,r22_release_2_0_rebuilt.rst
r137,nmt_msg_engine-base,signoff,29.2,0.0,5.0,-,0,2545.2,49.9,18070,-,r22_release_2_0_rebuilt.rst
r138,nmt_msg_engine-revb,signoff,31.9,0.0,7.4,-,0,2531.8,55.0,18014,-,r22_release_2_0_rebuilt.rst
r139,gunwale_nmt-base,signoff,32.9,0.0,6.9,-,0,2629.5,-,16742,-,r22_release_2_0_rebuilt.rst
r140,gunwale_nmt-revb,signoff,15.7,0.0,9.7,-,0,2575.1,-,16765,-,r22_release_2_0_rebuilt.rst
r141,nmt_bank-base,6_final,32.0,0.0,7.6,-,0,-,-,-,-,r23_release_2_0_1.rst
r142,nmt_msg_engine-base,6_final,23.0,0.0,7.4,-,0,-,-,-,-,r23_release_2_0_1.rst
r143,nmt_msg_engine-revb,6_final,44.4,0.0,7.3,-,0,-,-,-,-,r23_release_2_0_1.rst
r144,gunwale_nmt-base,6_final,22.0,0.0,11.0,-,0,-,-,-,-,r23_release_2_0_1.rst
r145,gunwale_nmt-revb,6_final,36.4,0.0,4.5,-,0,-,-,-,-,r23_release_2_0_1.rst
r146,gunwale_nmt-base,6_final,21.2,0.0,5.8,-,0,-,-,-,-,r23_release_2_0_1.rst
r147,gunwale_nmt-revb,6_final,25.4,0.0,12.1,-,0,-,-,-,-,r23_release_2_0_1.rst
r148,nmt_msg_engine-revb,6_final,31.6,0.0,7.3,2534,0,-,-,-,-,r23_release_2_0_1.rst
r149,gunwale_nmt-revb,6_final,34.1,0.0,12.0,-,0,-,-,-,-,r23_release_2_0_1.rst
r150,gunwale_nmt-base,6_final,20.1,0.0,9.1,-,0,-,-,-,-,r23_release_2_0_1.rst
r151,gunwale_nmt-revb,6_final,46.4,0.0,12.1,-,0,-,-,-,-,r23_release_2_0_1.rst
r152,nmt_bank-base,signoff,34.6,0.0,8.2,-,0,3353.9,52.7,18356,-,r23_release_2_0_1.rst
r153,nmt_msg_engine-base,signoff,21.5,0.0,7.3,-,0,2628.0,50.9,18827,-,r23_release_2_0_1.rst
r154,nmt_msg_engine-revb,signoff,35.0,0.0,6.1,-,0,2531.7,55.0,17850,-,r23_release_2_0_1.rst
r155,gunwale_nmt-base,signoff,27.5,0.0,9.3,-,0,2609.2,-,16959,-,r23_release_2_0_1.rst
r156,gunwale_nmt-revb,signoff,56.9,0.0,7.0,-,0,2607.1,-,16849,-,r23_release_2_0_1.rst
r157,nmt_bank-base,signoff,34.6,0.0,8.2,-,0,3353.9,52.7,18356,-,r23_release_2_0_1.rst
r158,nmt_msg_engine-base,signoff,21.5,0.0,7.3,-,0,2628.0,50.9,18827,-,r23_release_2_0_1.rst
r159,nmt_msg_engine-revb,signoff,35.0,0.0,6.1,-,0,2531.7,55.0,17850,-,r23_release_2_0_1.rst
r160,gunwale_nmt-base,signoff,30.0,0.0,9.6,-,0,2553.0,-,16704,-,r23_release_2_0_1.rst
r161,gunwale_nmt-revb,signoff,27.2,0.0,10.0,-,0,2706.6,-,17593,-,r23_release_2_0_1.rst
r162,nmt_msg_engine-base,6_final,-,-,-,-,0,2506.0,48.9,-,-,r24_release_2_0_1_engine.rst
r162,nmt_msg_engine-revb,6_final,-,-,-,-,0,2422.3,53.0,-,-,r24_release_2_0_1_engine.rst
r163,nmt_msg_engine-base,6_final,-,-,-,-,0,2446.7,49.2,-,-,r24_release_2_0_1_engine.rst
r163,nmt_msg_engine-revb,6_final,-,-,-,-,0,2444.7,55.3,-,-,r24_release_2_0_1_engine.rst
r164,nmt_msg_engine-base,6_final,30.0,0.0,8.3,-,0,2452.0,49.9,-,-,r24_release_2_0_1_engine.rst
r164,nmt_msg_engine-revb,6_final,27.8,0.0,3.6,-,0,2461.3,55.5,-,-,r24_release_2_0_1_engine.rst
r165,nmt_msg_engine-base,6_final,22.1,0.0,9.2,690,0,2445.1,49.8,-,-,r24_release_2_0_1_engine.rst
r165,nmt_msg_engine-revb,6_final,39.4,0.0,8.7,5037,0,2447.2,54.8,-,-,r24_release_2_0_1_engine.rst
r166,gunwale_nmt-base,6_final,11.2,0.0,8.8,245,0,-,-,-,-,r24_release_2_0_1_engine.rst
r166,gunwale_nmt-revb,6_final,56.1,0.0,9.8,0,0,-,-,-,-,r24_release_2_0_1_engine.rst
r167,nmt_bank-base,signoff,34.6,0.0,8.2,-,0,3353.9,52.7,18356,-,r25_release_2_0_1_signed_off.rst
r168,nmt_msg_engine-base,signoff,22.1,0.0,9.2,-,0,2407.6,49.7,16907,-,r25_release_2_0_1_signed_off.rst
r169,nmt_msg_engine-revb,signoff,39.4,0.0,8.7,-,0,2411.9,54.8,17139,-,r25_release_2_0_1_signed_off.rst
r170,gunwale_nmt-base,signoff,11.2,0.0,8.8,-,0,2704.2,-,17575,-,r25_release_2_0_1_signed_off.rst
r171,gunwale_nmt-revb,signoff,56.1,0.0,9.8,-,0,2651.3,-,17456,-,r25_release_2_0_1_signed_off.rst
r172,nmt_bank-base,signoff,34.6,0.0,8.2,-,0,3353.9,52.7,18356,-,r25_release_2_0_1_signed_off.rst
r173,nmt_msg_engine-base,signoff,22.1,0.0,9.2,-,0,2407.6,49.7,16907,-,r25_release_2_0_1_signed_off.rst
r174,nmt_msg_engine-revb,signoff,39.4,0.0,8.7,-,0,2411.9,54.8,17139,-,r25_release_2_0_1_signed_off.rst
r175,gunwale_nmt-base,signoff,11.2,0.0,8.8,-,0,2704.2,-,17575,-,r25_release_2_0_1_signed_off.rst
r176,gunwale_nmt-revb,signoff,56.1,0.0,9.8,-,0,2651.3,-,17456,-,r25_release_2_0_1_signed_off.rst
