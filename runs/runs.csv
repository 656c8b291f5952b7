run,date,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
p01-power-grid,2026-12-22,floorplan,,,,,,
p02-first-placement,2026-12-22,place,0.638,0.000,-0.714,0,,528050
p03-middle-row-crossing,2026-12-22,place,-1.495,,,,,535297
p04-unit-regions,2026-12-22,place,-0.126,,,18,,
p05-port-registers,2026-12-22,place,-0.523,-7.263,-0.695,15,,
p06-setup-repair,2026-12-22,place,0.861,0.000,-0.716,12,,544302
