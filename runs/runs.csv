run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
synth-L4,d97a9ef+tree,synthesis,,,,,,2810004
synth-L3,d97a9ef+tree,synthesis,,,,,,2429623
synth-L2,d97a9ef+tree,synthesis,,,,,,2064302
place-L2-1,d97a9ef+tree,detailed placement,-4.21,-2190.6,,,,
place-L2-2,d97a9ef+tree,detailed placement,-5.62,-4187.5,,,,2378120
cts-L2-2,d97a9ef+tree,clock tree and repair,-3.45,-118.1,0.10,,,2457609
route-L2-2,d97a9ef+tree,detailed route,-3.18,-108.6,0.10,0,0,2476284
final-L2-2,d97a9ef+tree,fill and GDS,-3.15,-111.0,0.10,0,0,2476284
synth-L2-3,20eee85+tree,synthesis,,,,,,1479388
place-L2-3,20eee85+tree,detailed placement,-6.32,-3643.5,,,,1692955
cts-L2-3,20eee85+tree,clock tree and repair,-4.41,-144.1,0.09,,,1747873
route-L2-3,20eee85+tree,detailed route,,,,0,0,1749660
final-L2-3,20eee85+tree,fill and GDS,-3.83,-132.4,0.06,0,0,1749660
synth-L2-4,e952540,synthesis,-0.67,-89.0,,,,1702414
place-L2-4,e952540,detailed placement (func slow ideal clocks),-1.121,-103.1,-0.650,,,
grt-L2-4,e952540,global route after tree and repair (func slow),0.218,0.0,0.214,0 edges short,,
signoff-3,e952540,whole sign-off on the final layout,0.2305,0.0,0.0436,0 edges short,0,
