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
fp-today-1,be41b7c,detailed placement (func slow ideal clocks),-1.121,-103.1,-0.650,,,
fp-today-1,be41b7c,global route after tree and repair (func slow),0.218,0.0,0.214,1686 tracks on 593 edges,,
fp-today-1,be41b7c,detailed route and fill (func slow extracted),0.296,0.0,0.147,,0,
fp-today-2,be41b7c,detailed placement (func slow ideal clocks),-1.140,-111.6,-0.654,,,
fp-today-2,be41b7c,global route after tree and repair (func slow),0.278,0.0,0.217,1700 tracks on 654 edges,,
fp-today-2,be41b7c,detailed route and fill (func slow extracted),0.267,0.0,0.141,,0,
fp-rows-1,be41b7c+rows,detailed placement (func slow ideal clocks),-2.705,-537.5,-0.622,,,
fp-rows-1,be41b7c+rows,global route,,,,13908 tracks; stopped (GRT-0116),,
fp-islands-1,be41b7c+islands,detailed placement (func slow ideal clocks),-1.857,-275.9,-0.656,,,
fp-islands-1,be41b7c+islands,global route after tree and repair (func slow),0.367,0.0,0.206,946 tracks on 422 edges,,
fp-islands-1,be41b7c+islands,detailed route and fill (func slow extracted),0.402,0.0,0.116,,0,
fp-islands-2,be41b7c+islands,detailed placement (func slow ideal clocks),-1.855,-278.1,-0.658,,,
fp-islands-2,be41b7c+islands,global route after tree and repair (func slow),0.396,0.0,0.376,664 tracks on 330 edges,,
fp-islands-2,be41b7c+islands,detailed route and fill (func slow extracted),0.372,0.0,0.347,,0,
stitch-1,4ad2b59,slack and electrical sign-off checks on the routed layout,0.2549,0.0,0.0233,0 edges short,0,
hold-15,4ad2b59+hold 0.15,slack and electrical sign-off checks on the routed layout,0.2169,0.0,0.0451,0 edges short,0,
tdp-1,4ad2b59+timing-driven placement,slack and electrical sign-off checks (2 ports without buffer),0.3170,0.0,0.0387,0 edges short,0,
tdp-2,4ad2b59+no buffer removal+hold 0.2,slack and electrical sign-off checks (hold cells 3.78%),0.4332,0.0,0.0950,0 edges short,0,
tdp-3,4ad2b59+macro hold uncertainty+hold 0.1,slack and electrical sign-off checks (hold and capacitance miss),0.2975,0.0,-0.0088,0 edges short,0,
tdp-4,4ad2b59+wire capacitance by corner+hold 0.1,slack and electrical sign-off checks,0.5167,0.0,0.0361,0 edges short,0,
tdp-5,4ad2b59+wire capacitance by corner+hold 0.15,slack and electrical sign-off checks,0.7596,0.0,0.0945,0 edges short,0,
islands-1,731b1a8,slack and electrical sign-off checks on the routed layout,1.0285,0.0,0.1066,0 edges short,0,
signoff-4,731b1a8,whole sign-off from a clean checkout (make signoff),1.0285,0.0,0.1066,0 edges short,0,1967577
signoff-5,1c47c27,whole sign-off and project checks from a clean checkout (make signoff),1.0285,0.0,0.1066,0 edges short,0,1967577
cts-gate-1,881ddae+copies of 8+inverters,clock tree step (builder's estimate),,,,,,
cts-gate-2,881ddae+copies of 8+buffers only,clock tree step (builder's estimate),,,,,,
cts-gate-3,881ddae+copies of 8+buffers only+sink slew 0.19,clock tree step (builder's estimate),,,,,,
cts-gate-4,881ddae+copies of 8+buffers only+load ratio 1.0,clock tree step (builder's estimate),,,,,,
cts-gate-5,881ddae+copies of 8+buffers only+load ratio 0.8,clock tree step (builder's estimate),,,,,,
cts-gate-6,881ddae+copies within 60 um+buffers only,clock tree step (builder's estimate),,,,,,
gated-1,593dd5b,slack and electrical sign-off checks on the routed layout,0.8093,0.0,0.0621,0 edges short,0,
gated-2,22dd2bc,slack and electrical sign-off checks on the routed layout,0.8198,0.0,0.1070,0 edges short,0,2000104
cts-skew-1,22dd2bc+max skew 0.08,clock tree step (builder's estimate),,,,,,
cts-skew-2,22dd2bc+max skew 0.10,clock tree step (builder's estimate),,,,,,
cts-skew-3,22dd2bc+max skew 0.10+no timing,clock tree step (builder's estimate),,,,,,
cts-skew-4,22dd2bc+no skew on purpose,clock tree step (builder's estimate),,,,,,
cts-rct-1,22dd2bc+tree repair before the macro branch,clock tree step (builder's estimate),,,,,,
bench-compare-1,1c47c27 against 881ddae,bench check on both RTLs (printed lines compared),,,,,,
ir-workload-1,22dd2bc,sign-off power and ir with the workload as load (configuration copy with [power] at the workload's window),,,,,,
signoff-6,22dd2bc,whole sign-off from a clean checkout (make signoff; the project's utilization check then failed),0.8198,0.0,0.1070,0 edges short,0,2000300
cts-gate-7,22dd2bc+copies of 16 within 120 um,clock tree step (builder's estimate),,,,,,
cts-gate-8,22dd2bc+no copies,clock tree step (builder's estimate),,,,,,
gated-3,546797b+one gate per enable,slack and electrical sign-off checks on the routed layout,0.4556,0.0,0.0813,0 edges short,0,1946701
gated-4,7c13a20,slack and electrical sign-off checks on the routed layout,0.7827,0.0,0.1022,0 edges short,0,1965371
ir-workload-2,75f7904,sign-off power and ir with the workload as load (configuration copy with [power] at the workload's window),,,,,,
signoff-7,75f7904,whole sign-off and project checks from a clean checkout (make signoff --record),0.7827,0.0,0.1022,0 edges short,0,1965610
eco-1,74ed632+first cone edits,ECO layout: sign-off frozen equiv slack electrical,-14.143,,,,,
eco-2,74ed632+changed cones by anchors and biased vectors,ECO layout: sign-off frozen equiv slack electrical,-4.961,,,,,
eco-3,74ed632+word rule and far-load buffers,ECO layout: sign-off frozen equiv slack electrical,-3.718,,0.1016,,,
eco-4,74ed632+exact reuse and register-weighted placement,ECO layout: sign-off frozen equiv slack electrical,-0.198,,0.1024,,,
eco-5,74ed632+repair margins 50%,ECO layout: sign-off frozen equiv slack electrical,-0.866,,0.1023,,,
eco-6,74ed632+repair stage on the routed database,ECO layout: sign-off frozen equiv slack electrical,0.1239,0.0,0.1019,,,
eco-7,74ed632+setup repaired to 1.2 ns,ECO layout: sign-off frozen equiv slack electrical,0.4202,0.0,0.1021,,,
eco-8,0305c10,ECO layout: sign-off frozen equiv slack electrical,0.5997,0.0,0.1025,,,
eco-9,ca3cf7b,ECO layout: sign-off frozen equiv slack electrical,0.6630,0.0,0.1022,,,1968199
eco-10,1a6c787+buffers for far loads at sg13g2_buf_1,ECO layout: sign-off frozen equiv slack electrical placement,0.2181,0.0,0.1002,,,1967374
signoff-8,73c5001,whole sign-off from a clean checkout (make signoff --record); stopped by the out-of-memory killer before DRC and LVS ended,,,,0 edges short,0,
signoff-9,1a6c787,whole sign-off and project checks from a clean checkout (make signoff --record),0.6630,0.0,0.1022,0 edges short,0,1968199
clk-7,20d0b1f+tree in progress on release 1.1's placement,clock top: root sizes buf_16 buf_8 buf_4 (routed extracted skew 0.197 ns mean insertion 1.923 ns),,,,,,
clk-8,20d0b1f+gates copied per region,clock top on release 2.0's placement without spares (skew 0.209 ns mean 1.800 ns),,,,,,
layout-2,20d0b1f+spares and tree in progress,sign-off slack electrical clocks structure placement (structure error: net and cell names; fanout 23; clock slew 276 ps typ),0.3723,0.0,-0.1389,,,2136300
layout-8,f7aebce+roots split before the balance,sign-off slack electrical clocks structure placement (skew 0.328 ns; 3371 buf_16 in the tree; workload 111.1 mW),0.6493,0.0,0.1122,,,2137104
layout-10,48e5c76,sign-off slack electrical (skew 0.467 ns mean 1.947 ns; workload 99.6 mW; sink slew 156 ps typ in the aborted closing run),0.2156,0.0,0.0557,,,2023869
layout-11,d1d5b91 (cts and route on layout-10's placement),global route (sink slew 0.134 ns typ; skew 0.384 ns mean 2.023 ns),0.643,0.0,0.150,,,
signoff-10,0551073 (layout stages built at d1d5b91),whole sign-off and project checks from a clean checkout (make signoff --record); the clock slew check failed at the slow corner,0.6772,0.0,0.0889,0 edges short,0,2026649
eco21-1,3aa6ef4,ECO edits and route on release 2.0's routed database; sign-off slack electrical clocks (13 endpoints missed from the hold's synchroniser; clock slew 0.314 ns),-0.216,-1.495,,,0,
eco21-2,da99d06 (hold release gates beside the root; log net at three times the spacing),sign-off slack electrical routing antenna frozen crossings (tail link hold 0.039 ns),0.629,0.0,0.0389,,0,
eco21-3,1241f9d,sign-off slack; netlist checks and equivalence pass; clock slew 0.304 ns on the final layout; two counter flops on early leaves,0.628,0.0,0.0636,,0,
eco21-4a,1241f9d+spare buf_4 on both branches and spacing,sign-off slack (clock slew 0.279 ns),0.515,0.0,0.0170,,0,
eco21-4c,1241f9d+spare buf_4 on the north branch and spacing,sign-off slack (clock slew 0.279 ns),0.493,0.0,0.0143,,0,
signoff-11a,9d861e9,whole sign-off from a clean checkout (first closing attempt): SIGNOFF FAIL on clocks (16 clock pins of buf_1 leaves at 171 ps typical),0.6291,0.0,0.0636,0 edges short,0,2026649
signoff-11b,b5a82bc,whole sign-off (second closing attempt) stopped after slack: hold -0.088 ns into u_tracker/log_slot at the fast corner,,,-0.0877,,,
signoff-11,315b540 (release 2.0 stages linked from signoff-11a's checkout),whole sign-off and project checks (make signoff --record): SIGNOFF OPEN on the parasitics tool row; the clock slew check failed at the slow corner,0.5771,0.0,0.0889,0 edges short,0,2026649
clk30-1,04dc891 (release 2.0's flow on the mainline),final (clock slew 0.449 ns slow),,,,,0,
clk30-3,4bc82bd,sign-off slack/electrical/clocks (clock slew 0.213 ns slow),0.6404,0.0,0.0862,,0,
clk30-4,4bc82bd+rule at 0.22 ns,final (clock slew 0.298 ns slow),,,,,0,
clk30-5,4bc82bd+rule after global routing on guides,route (fill placement check failed),,,,,,
clk30-6,9fed145 (rule after global routing),final (clock slew 0.264 ns slow),,,,,0,
spares30,873a537,final with the new spare groups (scan wire 4.01% with the old stitch),0.805,0.0,0.113,,0,
stitch30,9fed145+Q-net pricing,final (scan wire 4.02%; dropped),0.76,,,,0,
bal30-1,4e4ae44,sign-off slack (skew 0.135 ns),0.4961,0.0,0.0217,,0,
bal30-2,4e4ae44+guard hold 0.1 ns,route (skew 0.258 ns),,,,,0,
bal30-3,4e4ae44+hold repair 0.1 ns,sign-off slack (scan wire 4.00%),0.4957,0.0,0.0644,,0,
bal30-4,a19b8a5,sign-off slack/electrical/clocks (skew 0.135 ns; scan wire 3.92%),0.4952,0.0,0.0613,,0,
signoff-12,f4513c2,whole sign-off and project checks from a clean checkout (make signoff --record): SIGNOFF OPEN on the parasitics tool row,0.4952,0.0,0.0613,0 edges short,0,2072148
lay31-1,126b089,route slack after the balance (skew 0.346 ns),0.2134,,0.0197,,0,
lay31-2,126b089+final repairs with buffers,route slack (setup repair lost 0.1 ns once routed),0.1121,,0.1125,,0,
lay31-3,126b089+final repairs by sizing,route slack,0.3171,,0.1125,,0,
lay31-4,126b089+sizing and cell moves,route slack (no cell moved),0.3171,,0.1125,,0,
lay31-5,f2bcec2+setup margin 0.9 ns,route slack (skew 0.130 ns),0.7202,,0.1129,,0,
lay32-0,fd489ea,release 3.1 rebuilt: clock slew check on sign-off's extraction (0.313 ns at one pin; slow),,,,,,
lay32-1,fd489ea+buf_8 repeater after the balance rounds,balance stage's sign-off view (clock report skew 0.245 ns),0.721,,0.113,,,
lay32-2,fd489ea+driver move before the rounds,balance stage's sign-off view (nothing moved; 0.313 ns stays),0.720,,0.113,,,
lay32-3,fd489ea+driver move after the rounds,stopped in the balance stage (ODB-0359: FIRM buffer),,,,,,
lay32-4,42a8d0e,route slack (worst clock pin 0.282 ns; skew 0.130 ns),0.720,,0.113,,0,
