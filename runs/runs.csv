level,run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
top,top_backend_01,4062e3a-dirty,place,-761.8,-434208,51.7,,,118919
top,top_backend_02,4062e3a-dirty,place,-77.0,-4061,52.7,,,118878
top,top_backend_02,4062e3a-dirty,cts,-107.6,-6725,9.7,,,119119
top,top_backend_02,4062e3a-dirty,global_route,-117.4,-6919,10.9,0,,
top,top_backend_02,4062e3a-dirty,final,-91.7,-2106,-27.3,0,0,119837
top,top_backend_02,4062e3a-dirty,signoff_timing,-105.2,-5674,7.8,0,0,119837
tile,tile_backend_01,4062e3a-dirty,cts,-152.0,-142610,2.1,,,8378
tile,tile_backend_01,4062e3a-dirty,global_route,-150.8,-147121,5.4,0,,8450
tile,tile_backend_01,4062e3a-dirty,final,-145.5,-135718,2.0,0,0,8450
tile,tile_backend_01,4062e3a-dirty,signoff_timing,-140.3,-123000,2.2,0,0,8450
tile,tile_backend_02,57c4881-dirty,cts,-27.3,-4409,9.1,,,8536
tile,tile_backend_02,57c4881-dirty,global_route,-33.8,-7559,7.1,0,,
tile,tile_backend_02,57c4881-dirty,final,-29.0,-4530,3.7,0,0,8603
tile,tile_backend_02,57c4881-dirty,signoff_timing,-24.8,,3.1,0,0,8603
tile,tile_backend_03,7c522a1-dirty,cts,-5.9,-10,10.0,,,8575
tile,tile_backend_03,7c522a1-dirty,global_route,-6.0,-122,10.2,0,,
tile,tile_backend_03,7c522a1-dirty,final,-1.6,-5,7.3,0,0,8661
tile,tile_backend_03,7c522a1-dirty,signoff_timing,3.1,,29.3,0,0,8661
tile,tile_backend_03_margin,7c522a1-dirty,global_route,-3.1,-29,10.0,0,,
tile,tile_backend_03_margin,7c522a1-dirty,final,-2.2,-10,6.9,0,0,8727
tile,tile_backend_04,0b7b1d7-dirty,cts,-14.7,-1212,7.4,,,8616
tile,tile_backend_04,0b7b1d7-dirty,global_route,-20.4,-3540,5.8,0,,
tile,tile_backend_04,0b7b1d7-dirty,final,-13.4,-1085,6.8,0,0,8692
tile,tile_backend_05,0b7b1d7-dirty,cts,-4.3,-21,9.9,,,8662
tile,tile_backend_05,0b7b1d7-dirty,global_route,-13.6,-1204,10.0,0,,
tile,tile_backend_05,0b7b1d7-dirty,final,-4.4,-39,8.6,0,0,8730
tile,tile_backend_05,0b7b1d7-dirty,signoff_timing,1.1,0,8.0,0,0,8730
tile,tile_backend_06,4ff0834-dirty,place,10.4,0,-3.2,,,
tile,tile_backend_06,4ff0834-dirty,cts,-18.0,-3298,8.1,,,8608
tile,tile_backend_06,4ff0834-dirty,final,-22.9,-3842,5.9,0,0,8777
tile,tile_backend_07,4ff0834-dirty,cts,20.5,0,9.6,,,8608
tile,tile_backend_07,4ff0834-dirty,global_route,11.4,0,9.9,0,,
tile,tile_backend_07,4ff0834-dirty,final,19.4,0,6.0,0,0,8675
top,top_backend_03,d7ce647,cts,30.5,0,9.8,,,127928
top,top_backend_03,d7ce647,global_route,18.4,0,10.7,0,,
top,top_backend_03,9cad265,final,28.0,0,6.5,0,0,128508
top,top_backend_03,9cad265,flat_timing,18.3,,5.9,,,
top,top_backend_04,ec5f7da,cts,29.2,0,10.0,,,127785
top,top_backend_04,ec5f7da,global_route,-19.9,-44,17.5,0,,
top,top_backend_04,ec5f7da,final,19.7,0,2.7,0,0,129794
top,top_backend_05,e59ab0f,cts,24.3,0,10.0,,,127850
top,top_backend_05,e59ab0f,global_route,-28.1,-197,18.8,0,,
top,top_backend_05,e59ab0f,final,4.1,0,13.9,0,0,129816
top,top_backend_06,e0bebb0,global_route,-25.1,-51,14.4,0,,
top,top_backend_06,e0bebb0,final,-7.3,-11,14.2,0,0,129709
top,top_backend_07a,e0bebb0-dirty,global_route,-142.4,-1130,-3.9,,,
top,top_backend_07b,e0bebb0-dirty,global_route,-256.5,-4539,10.5,,,
top,top_backend_07,e4653e4,eco,17.2,0,14.3,0,0,
top,top_backend_07,e4653e4,final,17.2,0,14.3,0,0,129784
tile,tile_backend_08,6d7bfc9-dirty,place,3.6,0,-3.0,,,8193
tile,tile_backend_08,6d7bfc9-dirty,cts,13.5,0,10.0,,,8583
tile,tile_backend_08,6d7bfc9-dirty,global_route,6.8,0,10.1,0,,
tile,tile_backend_08,6d7bfc9-dirty,final,11.6,0,8.1,0,0,8651
tile,tile_backend_08,6d7bfc9-dirty,signoff_timing,17.6,0,7.3,0,0,8651
tile,tile_backend_09,6d7bfc9-dirty,eco,20.9,0,12.0,,0,
top,tile_backend_09,6d7bfc9-dirty,global_route,-113.2,-3631.5,-2.1,,,
tile,tile_backend_09,6d7bfc9-dirty,eco,19.4,0,6.0,,0,8675
top,top_grid_01_landed,6d7bfc9,global_route,-25.1,-51.3,14.4,0,,
top,top_grid_01_landed,6d7bfc9,route,,,,,0,
top,top_grid_01a,6d7bfc9-dirty,global_route,-85.9,-1415.5,-15.9,0,,
top,top_grid_01a,6d7bfc9-dirty,route,,,,,0,
top,top_grid_01,6d7bfc9-dirty,global_route,-117.7,-737.7,-7.9,0,,
top,top_grid_01,6d7bfc9-dirty,route,,,,,0,
top,top_grid_01,6d7bfc9-dirty,final,-18.6,-23.5,-26.6,0,0,130110
top,top_backend_08a,57aeb01-dirty,global_route,-90.7,-1723,-15.6,30498,,
top,top_backend_08a,57aeb01-dirty,route,,,,,84,
top,top_backend_08b,57aeb01-dirty,global_route,-138.7,-3839,-17.3,12388,,
top,top_backend_08c,57aeb01-dirty,global_route,-35.3,-52,12.2,4597,,
top,top_backend_08c,57aeb01-dirty,eco,2.1,0,7.9,,0,
top,top_backend_08d,57aeb01-dirty,global_route,-234.1,-13383,-23.2,21297,,
top,top_backend_08e,57aeb01-dirty,global_route,-90.1,-1693,0.2,16297,,
top,top_backend_08e,57aeb01-dirty,eco,-1.8,-2,2.5,,0,
top,top_backend_08f,30a1998-dirty,global_route,-65.1,-955,15.9,11790,,
top,top_backend_08f,30a1998-dirty,eco,-137.1,-3945,4.8,,0,
top,top_backend_08g,7d18ef6,global_route,-40.1,-208,15.3,10224,,
top,top_backend_08g,7d18ef6,eco,5.5,0,1.3,,0,
top,top_backend_08g,7d18ef6,final,5.5,0,1.3,,0,129933
top,top_backend_09A,205b8af-dirty,global_route,-74.4,-4054.9,1.7,890,,
top,top_backend_09A,205b8af-dirty,eco,-24.8,-68.8,-2.3,,0,
top,top_backend_09B,205b8af-dirty,global_route,-72.2,-3251.5,0.9,5992,,
top,top_backend_09C,205b8af-dirty,global_route,-85.9,-1453.4,5.6,1353,,
top,top_backend_09C,205b8af-dirty,eco,-1.6,-2.3,14.0,,0,
top,top_backend_09D,205b8af-dirty,eco,4.9,0,14.0,,0,
top,top_backend_09E,205b8af-dirty,global_route,-101.4,-4495.2,-13.3,9353,,
top,top_backend_09F,205b8af-dirty,eco,-3.6,-3.6,-2.5,,0,
top,top_backend_09G,205b8af-dirty,eco,9.2,0,7.9,,0,
top,top_backend_09M2,205b8af-dirty,global_route,-114.3,-4429.1,9.6,1084,,
top,top_backend_09S,1c93a82-dirty,eco,9.1,0,9.1,,0,
top,top_backend_10A,bd7ed4d-dirty,eco,27.8,0,11.0,11060,0,
top,top_backend_10B,bd7ed4d-dirty,global_route,-470.7,-29842.3,-15.3,12937,,
top,top_backend_10C,bd7ed4d-dirty,global_route,-150.6,-24557.3,-20.3,7805,0,
top,top_backend_10D,bd7ed4d-dirty,global_route,-131.5,-4961.2,-30.1,4633,246,
top,top_backend_10E,bd7ed4d-dirty,global_route,-201.4,-14524.7,-46.9,9350,375,
top,top_backend_10H,bd7ed4d-dirty,eco,7.9,0,17.6,,0,
top,top_backend_11A,2b69b8d-dirty,eco,2.5,0,16.0,,,
top,top_backend_11B,2b69b8d-dirty,global_route,-98.7,-3122.0,10.9,,,
top,top_backend_11C,2b69b8d-dirty,global_route,-62.9,-2084.5,12.3,,,
top,top_backend_11C,2b69b8d-dirty,eco,5.4,0,4.3,,,
top,top_backend_11D,2b69b8d-dirty,global_route,-66.7,-1148.5,6.7,,,
top,top_backend_11D,2b69b8d-dirty,eco,6.2,0,16.3,,,
top,top_backend_11E,2b69b8d-dirty,global_route,-57.8,-1228.9,8.3,,,
top,top_backend_11E,2b69b8d-dirty,eco,0.7,0,7.9,,,
top,top_backend_11F,2b69b8d-dirty,eco,5.0,0,6.6,,,
top,top_backend_11F,2b69b8d-dirty,signoff_timing,2.3,,9.5,,,
top,top_backend_11G,2b69b8d-dirty,eco,5.9,0,6.6,,,
tile,tile_backend_10,2b69b8d-dirty,place,3.6,0,-3.0,,,8193
tile,tile_backend_10,2b69b8d-dirty,cts,34.7,0,10.0,,,8720
tile,tile_backend_10,2b69b8d-dirty,global_route,22.6,0,10.0,0,,
tile,tile_backend_10,2b69b8d-dirty,eco,25.0,0,8.8,,0,
tile,tile_backend_10,2b69b8d-dirty,final,25.0,0,8.8,0,0,8791
tile,tile_backend_10,2b69b8d-dirty,signoff_timing,32.5,0,8.1,0,0,8791
tile,tile_backend_10a,2b69b8d-dirty,cts,34.7,0,10.0,,,8720
tile,tile_backend_10a,2b69b8d-dirty,global_route,11.8,0,10.0,0,,
tile,tile_backend_10a,2b69b8d-dirty,final,13.7,0,8.5,0,0,8769
tile,tile_backend_10b,2b69b8d-dirty,cts,13.5,0,10.0,,,8583
top,tile_backend_10,1dd881c,global_route,-107.5,-1057.6,-0.2,,,
top,tile_backend_10,1dd881c-floor130,eco,-10.1,-12.3,12.0,,,
top,top_backend_12,f726d4f,global_route,-78.0,-3976.0,10.9,57012,,
top,top_backend_12,f726d4f,eco,7.7,0,16.3,,0,
top,top_backend_12A,f726d4f-dirty,cts,32.4,0,10.0,,,
top,top_backend_12A,f726d4f-dirty,global_route,-3.8,-3.8,16.1,47316,,
top,top_backend_12A,f726d4f-dirty,eco,9.6,0,17.2,,0,
top,top_backend_12B,f726d4f-dirty,eco,7.4,0,18.2,,0,
top,top_backend_12C,f726d4f-dirty,eco,6.7,0,18.2,,0,
top,top_backend_12D,f726d4f-dirty,eco,4.2,0,19.7,,0,
top,top_backend_12F,1baebea-dirty,cts,20.7,0,10.0,,,
top,top_backend_12F,1baebea-dirty,global_route,-145.1,-16350.2,1.1,,,
tile,tile_resolution_02,f726d4f-dirty,final,13.1,0,7.0,0,0,
top,tile_resolution_02,f726d4f-dirty,cts,42.4,0,10.0,,,
top,tile_resolution_02,f726d4f-dirty,global_route,-200.6,-6584.3,-24.1,45556,,
top,tile_resolution_02,f726d4f-dirty-floor300,eco,5.2,0,15.5,,,
top,tile_resolution_02D,f726d4f-dirty-floor300,eco,,,,,1706,
top,tile_resolution_02G,1baebea-dirty,global_route,-95.4,-7068.5,5.9,,,
top,top_backend_13A-R,cd8b7e9-dirty,cts,30.0,0,10.0,,,
top,top_backend_13A-R,cd8b7e9-dirty,global_route,-155.3,-10515.1,11.6,,,
top,top_backend_13A-E,cd8b7e9-dirty,cts,42.7,0,10.0,,,
top,top_backend_13A-E,cd8b7e9-dirty,global_route,-94.4,-1968.2,-2.9,,,
top,top_backend_13B-R,cd8b7e9-dirty,cts,28.0,0,10.0,,,
top,top_backend_13B-R,cd8b7e9-dirty,global_route,-45.1,-501.4,19.7,,,
top,top_backend_13B-R,cd8b7e9-dirty,eco,17.5,0,8.3,,,129250
top,top_backend_13B-E,cd8b7e9-dirty,cts,34.3,0,10.0,,,
top,top_backend_13B-E,cd8b7e9-dirty,global_route,-81.0,-547.5,7.5,,,
top,top_backend_13B-E,cd8b7e9-dirty,eco,14.7,0,6.6,,,129118
tile,top_backend_13EM,cd8b7e9-dirty,cts,25.6,0,10.0,,,8708
tile,top_backend_13EM,cd8b7e9-dirty,global_route,18.0,,10.0,,,8791
tile,top_backend_13EM,cd8b7e9-dirty,eco,24.7,0,5.4,,0,8791
top,top_backend_13B-EM,cd8b7e9-dirty,cts,23.2,0,10.0,,,
top,top_backend_13B-EM,cd8b7e9-dirty,global_route,-23.4,-34.6,19.7,,,
top,top_backend_13B-EM,cd8b7e9-dirty,eco,50.9,0,20.1,,,129434
top,top_backend_13B-EM-2edge,cd8b7e9-dirty,eco,48.4,0,18.9,,,
top,top_backend_13B-EM-slew,cd8b7e9-dirty,eco,49.6,0,18.0,,,129432
top,top_backend_14-m14,100b11e-dirty,cts,28.3,0,10.0,,,
top,top_backend_14-m14,100b11e-dirty,global_route,-27.3,-86.8,20.0,,,
top,top_backend_14-m14,100b11e-dirty,eco,26.5,0,20.4,,0,129578
top,top_backend_14,100b11e-dirty,eco,26.3,0,20.2,,0,129556
top,top_backend_14-pass2-new-target,100b11e-dirty,eco,26.5,0,20.4,,,
top,top_backend_14-pass2-kept-target,100b11e-dirty,eco,26.3,0,20.4,,,
top,power_02-first,90bdccd,eco,32.0,0,18.0,,0,129661
top,power_02,051b6f0,eco,34.3,0,8.9,,0,129389
top,top_backend_15,c99dfe3,eco,37.4,0,14.0,,0,
