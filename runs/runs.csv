run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
01-trial-synthesis,6e2e635,synthesis,0,0,,,,12422
02-first-placement,6e2e635,placement,105.7,0,,,,14037
03-cell-flavors,6e2e635,placement,91.4,0,,,,14044
04-clock-trees,6e2e635,clock tree,6.5,0,9.1,,,14955
05-first-route,6e2e635,detailed route,,,,87,327,15158
05-first-route-trial,6e2e635,eco,0.1,0,8.4,149,0,15248
05-first-route-trial-2,6e2e635,eco,11.6,0,8.6,132,0,15243
06-shift-mode-and-port-buffers,0344f72,global route,2.8,0,9.8,175,,15252
06-shift-mode-and-port-buffers-trial,0344f72,eco,12.4,0,10.0,64,0,15515
07-first-signoff,086a06d,eco,76.3,0,10.0,236,0,15546
08-grid-and-chains,fb230d4,eco,71.2,0,8.9,176,0,15243
09-sram-grid-and-eco,93026e3,eco,112.8,0,10.0,238,0,15475
10-sram-taps-bands-scan-heads,cee8c2e,eco,15.7,0,7.6,231,0,15399
11-grid-m7-m8,cee8c2e,global route,,,,224,,
12-readers-in-bands,cee8c2e,global route,,,,602,,
13-grid-m8-m9,cee8c2e,eco,32.0,0,8.3,172,0,15370
14-bands-without-other-logic,cee8c2e,global route,,,,620,,
15-lane-roots,2e80d16,eco,35.6,0,8.4,183,0,15443
16-closing-attempt,08459b4,signoff,50.6,0,7.5,183,0,15443
17-closing-run,9b49ff2,signoff,50.6,0,7.5,183,0,15443
18-mutant-93-proof,658ed55,signoff,50.6,0,7.5,183,0,15443
19-release-1.1-trials,6dc27be,signoff (partial),,,-11.6,,,14391
20-first-clean-signoff,67ce8b4,signoff,62.4,0,7.8,127,0,14407
21-closing-run,0b26b51,signoff,62.4,0,7.8,127,0,14407
22-release-1.2-eco,17be5bd,signoff,64.8,0,7.7,,0,
23-release-1.3-merge,258041f,function,,,,,,
24-first-spare-layout,5f286ac,signoff,30.3,0,8.1,,0,
25-closing-run,be69540,signoff,93.2,0,2.0,,0,
26-first-metal-fix,4bec562,eco-layout,93.6,0,2.0,,,
27-fix-equivalence,4bec562,signoff-eco,93.6,0,2.0,,3,
28-closing-run,6b1a326,signoff,93.4,0,3.1,,0,
29-south-first-layout,cf0ceec,signoff-south,77.6,0,4.5,0,0,9910
30-closing-attempt,46a9fdc,signoff-disk-full,,,,,,
31-closing-run,bf9c806,signoff-south,77.6,0,4.5,0,0,9910
32-clock-trial-D,93e57d1,final,65.9,0,10.1,0,0,
32-clock-trial-D-south,93e57d1,final-south,63.8,0,10.1,0,0,
33-both-blocks-first,88e025a,signoff,120.9,0,6.0,0,0,9899
33-both-blocks-first-south,88e025a,signoff-south,114.4,0,6.4,0,0,9972
34-closing-run,0c961e2,signoff,120.9,0,6.0,0,0,9899
34-closing-run-south,0c961e2,signoff-south,114.4,0,6.4,0,0,9972
35-first-closing-attempt,e81624e,signoff-south,,,,,,
36-second-closing-attempt,0139e3c,own-checks,,,,,,
37-closing-run,b99a19e,signoff,96.3,0,4.7,0,0,9933
37-closing-run-south,b99a19e,signoff-south,89.2,0,7.2,0,0,10061
38-first-closing-attempt,033ac2a,signoff-south,,,,,,
39-second-closing-attempt,38f693b,signoff-south,,,,,,
40-closing-run,c61ab37,signoff,68.9,0,6.2,0,0,9940
40-closing-run-south,c61ab37,signoff-south,81.6,0,7.9,0,0,10015
