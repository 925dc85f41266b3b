run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
01-trial-synthesis,6e2e635,synthesis,0,0,,,,12422
02-first-placement,6e2e635,placement,105.7,0,,,,14037
