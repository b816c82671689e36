run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
place-p01,reduce_partition,place,>=0,0,-6.71,5,not run,4681
place-p02,reduce_partition,place,>=0,0,-6.95,4,not run,4664
place-p03,reduce_partition,place,>=0,0,-6.56,4,not run,4667
place-p04,reduce_partition,place,46.4,0,-6.57,2,not run,4665
place-p05,reduce_partition,place,38.4,0,-6.58,1,not run,4664
place-p06,reduce_partition,place,41.7,0,-6.61,0,not run,5282
place-t01,reduce_slice,place,-69.5,-94.7,-7.80,361,not run,43014
place-t02,reduce_slice,place,-155.1,-5966.3,-9.41,62,not run,43188
place-t03,reduce_slice,place,-38.5,-87.8,5.83,20,not run,42727
place-t04,reduce_slice,place,24.4,0,-1.66,25,not run,42737
place-t05,reduce_slice,place,-20.9,-55.0,-0.95,28,not run,47493
place-t06,reduce_slice,place,63.4,0,-5.64,202,not run,47252
place-t07,reduce_slice,place,57.1,0,-5.37,44,not run,47256
cts-p01,reduce_partition,cts,27.0,0,14.8,not run,not run,5363
groute-p01,reduce_partition,groute,17.2,0,12.4,7,not run,5375
final-p01,reduce_partition,final,26.2,0,10.5,7,0,5375
signoff-p01,reduce_partition,signoff,14.2,0,-40.5,7,0,5375
cts-p02,reduce_partition,cts,34.4,0,14.9,not run,not run,5366
groute-p02,reduce_partition,groute,23.8,0,14.1,2,not run,5377
final-p02,reduce_partition,final,39.7,0,14.1,2,0,5378
signoff-p02,reduce_partition,signoff,38.0,0,14.0,2,0,5378
final-p03,reduce_partition,final,39.7,0,14.5,2,0,5378
signoff-p03,reduce_partition,signoff,47.3,0,14.0,2,0,5378
final-p04,reduce_partition,final,5.2,0,13.3,1,0,5407
signoff-p04,reduce_partition,signoff,10.0,0,12.1,1,0,5407
cts-p05,reduce_partition,cts,40.4,0,14.8,not run,not run,5371
groute-p05,reduce_partition,groute,35.2,0,12.4,7,not run,5387
final-p05,reduce_partition,final,43.6,0,14.2,7,0,5387
signoff-p05,reduce_partition,signoff,51.3,0,13.8,7,0,5387
place-t08,reduce_slice,place,49.7,0,-5.01,137,not run,47228
cts-t01,reduce_slice,cts,34.2,0,15.03,not run,not run,47229
groute-t01,reduce_slice,groute,28.7,0,13.03,97,not run,47626
route-t01,reduce_slice,route,not run,not run,not run,not run,4788,47626
cts-t02,reduce_slice,cts,34.1,0,14.88,not run,not run,47230
groute-t02,reduce_slice,groute,30.0,0,12.90,100,not run,47628
route-t02,reduce_slice,route,not run,not run,not run,not run,4783,47628
cts-t03,reduce_slice,cts,34.1,0,14.88,not run,not run,47231
groute-t03,reduce_slice,groute,30.1,0,12.82,87,not run,47631
route-t03,reduce_slice,route,not run,not run,not run,not run,4788,47631
signoff-t01,reduce_slice,signoff,-1008.3,-282800,6.79,not run,5735,47565
signoff-t02,reduce_slice,signoff,39.2,0,10.67,not run,not run,47626
signoff-t03,reduce_slice,signoff,36.5,0,10.57,not run,not run,47628
signoff-t04,reduce_slice,signoff,47.5,0,9.11,not run,not run,47631
signoff-t05,reduce_slice,signoff,not run,not run,not run,not run,5743,47631
flat-t01,reduce_slice,flat,15.3,0,12.49,not run,not run,not run
final-p06,reduce_partition,final,16.8,0,13.8,not run,0,5377
signoff-p06,reduce_partition,signoff,27.0,0,14.2,not run,0,5377
route-t04,reduce_slice,route,not run,not run,not run,not run,422,47672
route-t05,reduce_slice,route,not run,not run,not run,not run,322,47672
final-t06,reduce_slice,final,68.5,0,12.5,not run,0,47673
signoff-t06,reduce_slice,signoff,79.2,0,12.4,not run,0,47673
flat-t02,reduce_slice,flat,15.3,0,12.49,not run,not run,not run
final-t07,reduce_slice,final,68.0,0,12.5,not run,0,47673
signoff-p07,reduce_partition,signoff,27.0,0,14.2,not run,0,5377
signoff-t07,reduce_slice,signoff,79.1,0,12.4,not run,0,47673
signoff-p08,reduce_partition,signoff,27.0,0,14.2,not run,0,5377
signoff-t08,reduce_slice,signoff,79.1,0,12.4,not run,0,47673
slack-p01,reduce_partition,signoff,27.0,0,14.2,not run,not run,not run
slack-t01,reduce_slice,signoff,79.1,0,12.4,not run,not run,not run
flat-t03,reduce_slice,flat,-14.0,-384.2,12.49,not run,not run,not run
final-t08,reduce_slice,final,29.6,0,4.7,not run,0,47668
final-t09,reduce_slice,final,7.3,0,3.0,not run,0,not read
final-t10,reduce_slice,final,51.3,0,14.3,not run,0,not read
final-t11,reduce_slice,final,46.2,0,13.6,not run,0,47686
final-t12,reduce_slice,final,71.3,0,12.6,not run,0,47689
final-t13,reduce_slice,final,68.8,0,14.6,not run,0,47696
flat-t04,reduce_slice,flat,-14.0,-384.2,8.26,not run,not run,not run
signoff-p09,reduce_partition,signoff,27.0,0,14.2,not run,0,5377
signoff-t09,reduce_slice,signoff,90.0,0,13.6,not run,0,47696
handoff-01,reduce_slice,handoff,82.1,not run,14.6,not run,not run,not run
signoff-p10,reduce_partition,signoff,27.0,0,14.2,not run,0,5377
signoff-t10,reduce_slice,signoff,90.0,0,13.6,not run,0,47696
flat-t05,reduce_slice,flat,-14.0,-384.2,8.26,not run,not run,not run
handoff-02,reduce_slice,handoff,82.1,not run,14.6,not run,not run,not run
flat-t06,reduce_slice,flat,22.05,0,8.26,not run,not run,not run
slack-p02,reduce_partition,signoff,26.9,0,14.2,not run,not run,not run
signoff-p11,reduce_partition,signoff,35.4,0,13.2,not run,0,5339
signoff-t11,reduce_slice,signoff,48.5,0,4.9,not run,0,47173
flat-t07,reduce_slice,flat,6.52,0,12.42,not run,not run,not run
signoff-p12,reduce_partition,signoff,35.4,0,13.2,not run,0,5339
signoff-t12,reduce_slice,signoff,48.5,0,4.9,not run,0,47173
flat-t08,reduce_slice,flat,6.52,0,12.42,not run,not run,not run
handoff-03,reduce_slice,handoff,39.1,not run,10.8,not run,not run,not run
signoff-p13,reduce_partition,signoff,27.2,0,9.2,not run,0,5322
signoff-t13,reduce_slice,signoff,29.3,0,11.1,not run,0,46967
record-t14,reduce_slice,signoff,6.2,0,13.1,not run,not run,46955
signoff-p15,reduce_partition,signoff,27.2,0,9.2,not run,0,5322
signoff-t15,reduce_slice,signoff,6.2,0,13.1,not run,0,46955
flat-t09,reduce_slice,flat,-18.50,-261.53,12.90,not run,not run,not run
handoff-04,reduce_slice,handoff,0.4,not run,13.5,not run,not run,not run
trace-r11,reduce_slice,clock-trace,not run,not run,not run,not run,not run,not run
trace-r12,reduce_slice,clock-trace,not run,not run,not run,not run,not run,not run
trace-t10,reduce_slice,clock-trace,not run,not run,not run,not run,not run,not run
flat-t10,reduce_slice,flat,16.82,0,12.90,not run,not run,not run
record-t16,reduce_slice,signoff,85.6,0,13.1,not run,0,not run
signoff-p16,reduce_partition,signoff,27.2,0,9.2,not run,0,not run
signoff-t17,reduce_slice,signoff,85.6,0,13.1,not run,0,not run
flat-t11,reduce_slice,flat,16.82,0,12.90,not run,not run,not run
handoff-05,reduce_slice,handoff,67.6,not run,13.5,not run,not run,not run
trace-t11,reduce_slice,clock-trace,not run,not run,not run,not run,not run,not run
leakage-p01,reduce_partition,leakage,17.44,0,10.04,not run,not run,not run
leakage-t01,reduce_slice,leakage,30.00,0,13.04,not run,not run,not run
record-p17,reduce_partition,signoff,27.8,0,9.2,not run,0,not run
record-t18,reduce_slice,signoff,32.1,0,13.1,not run,0,not run
signoff-p17,reduce_partition,signoff,27.8,0,9.2,not run,0,not run
signoff-t18,reduce_slice,signoff,32.1,0,13.1,not run,0,not run
flat-t12,reduce_slice,flat,17.44,0,13.27,not run,not run,not run
handoff-06,reduce_slice,handoff,23.7,not run,13.5,not run,not run,not run
trace-t12,reduce_slice,clock-trace,not run,not run,not run,not run,not run,not run
leakage-t02,reduce_slice,leakage,40.00,0,8.71,not run,not run,not run
signoff-p18,reduce_partition,signoff,27.8,0,9.2,not run,0,not run
signoff-t19,reduce_slice,signoff,34.0,0,12.2,not run,0,not run
flat-t13,reduce_slice,flat,17.44,0,12.44,not run,not run,not run
handoff-07,reduce_slice,handoff,40.0,not run,12.4,not run,not run,not run
trace-t13,reduce_slice,clock-trace,not run,not run,not run,not run,not run,not run
