run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
part-1,prml_part,place,-1.62,-234.70,-0.37,,,622488,4 channels (first RTL); stock design repair; wirelength-driven placement; overflow not measured
part-2,prml_part,place,-3.32,-234.98,-0.54,,,,4 channels (revised RTL); as part-1; SRAM grid found open by check_flow.tcl
part-3,prml_part,place,0.91,0.00,-0.58,0,,625429,4 channels; 1 ns / 0.15 pF design repair; timing-driven placement; setup repair
top-1,prml_top,place,-0.31,-6.36,-0.70,37871,,481623,16 tracks; strip 358 um; global route did not converge
part-4,prml_part,place,1.00,0.00,-0.59,0,,488487,3 channels; strip of 520 um in the partition's shape; test-mode nets repaired; core 909.60 x 1357.02 um; utilization 49.2%
top-2,prml_top,place,-0.54,-7.59,-0.65,,,,12 tracks; first database held the stale 4-channel partition LEF; 14-buffer rebuffer chain on the worst path
top-3,prml_top,detail place,,,,,,,failed: check_placement crashed (vector range check) with a fence around the deskew read registers
top-4,prml_top,place,0.84,0.00,-0.66,0,,388924,12 tracks; die 3804.48 x 1902.24 um; strip 515 um; read registers moved under the SRAM pins; no rebuffering
