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
