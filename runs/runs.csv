run,date,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
p01-power-grid,2026-12-22,floorplan,,,,,,
p02-first-placement,2026-12-22,place,0.638,0.000,-0.714,0,,528050
p03-middle-row-crossing,2026-12-22,place,-1.495,,,,,535297
p04-unit-regions,2026-12-22,place,-0.126,,,18,,
p05-port-registers,2026-12-22,place,-0.523,-7.263,-0.695,15,,
p06-setup-repair,2026-12-22,place,0.861,0.000,-0.716,12,,544302
t01-first-top-placement,2026-12-22,place,-15.434,-6402.469,0.366,,,
t02-unit-names,2026-12-22,place,-1.832,-145.910,0.372,,,
t03-crossing-exceptions,2026-12-22,place,-15.441,-378.025,0.414,,,
t04-region-buffers,2026-12-22,place,0.579,0.000,0.346,4125,,
t05-reaspected-partition,2026-12-22,place,1.368,0.000,0.213,1206,,549464
t06-channel-straps,2026-12-22,place,1.067,0.000,0.241,1527,,547570
p07-outline,2026-12-22,place,0.777,0.000,-0.711,42,,543445
p08-clock-tree,2026-12-22,cts,1.096,0.000,0.094,,,568967
p09-routed,2026-12-22,final,0.615,0.000,0.059,81,0,575087
p10-frozen-rtl,2026-12-22,final,0.848,0.000,0.026,,0,587296
t07-first-route,2026-12-22,final,1.149,0.000,-1.462,,0,
p10-rebuilt,2026-12-22,final,0.848,0.000,0.026,143,0,587298
p11-hold-margin,2026-12-22,final,0.822,0.000,0.068,141,0,594178
m01-multipliers,2026-12-22,synth,,,,,,471848
t08-port-buffers,2026-12-22,final,1.542,0.000,0.023,2418,0,610250
t09-partition-p11,2026-12-22,final,1.587,0.000,0.049,2270,0,611598
t10-scan-out-names,2026-12-22,final,1.587,0.000,0.049,2270,0,611598
k01-kit-trial,2026-12-22,final,0.678,0.000,0.080,,0,594178
k02-eco-trial,2026-12-22,eco,0.375,0.000,0.160,,0,692010
u01-clock-slew,2026-12-22,grt,0.816,0.000,0.143,122,,583012
u02-hold-buffers,2026-12-22,final,0.805,0.000,0.097,136,0,582139
u03-synthesis-effort,2026-12-22,grt,0.796,0.000,0.150,163,,580046
t11-partition-u02,2026-12-23,final,1.416,0.000,0.038,2267,0,610484
t12-route-reserve-hook,2026-12-23,grt,1.475,0.000,0.059,3077,,611593
t13-strip-straps,2026-12-23,grt,1.337,0.000,0.063,961,,612099
t14-strip-pair-topmetal1,2026-12-23,final,1.309,0.000,-0.000,759,0,614706
k03-eco-u02,2026-12-23,eco,0.401,0.000,0.156,,0,679199
u04-front-gap,2026-12-23,grt,0.712,0.000,0.150,1,,583217
u05-east-margin,2026-12-23,final,0.930,0.000,0.220,0,248,582617
u06-core-edge-blockage,2026-12-23,final,0.805,0.000,0.108,0,0,581947
k04-eco-reference,2026-12-23,eco,,,,,,679199
k05-eco-hold-margin,2026-12-23,eco,0.405,0.000,0.131,,,665154
k06-eco-hold-buffers,2026-12-23,eco,0.400,0.000,0.071,,,660387
k07-eco-downsizing,2026-12-23,eco,0.404,0.000,0.080,,,658547
k08-eco-signoff,2026-12-23,eco,0.404,0.000,0.080,,0,658547
e01-top-eco-t11,2026-12-23,eco,1.087,0.000,0.127,,0,674957
t15-strip-regions,2026-12-23,final,1.211,0.000,0.067,10,0,609303
t16-dealer-spread,2026-12-23,grt,0.768,0.000,,37,,
k09-eco-u06,2026-12-23,eco,0.174,0.000,0.083,,0,660100
e02-top-eco-t15,2026-12-23,eco,0.923,0.000,0.105,,0,677334
m02-multipliers-updated-kit,2026-12-23,synth,,,,,,537035
k10-eco-correlation,2026-12-23,eco,0.149,0.000,0.029,,0,656504
e03-top-eco-correlation,2026-12-23,eco,0.760,0.000,0.106,,0,671099
g01-grade-first-layout,2026-12-23,grt,0.780,0.000,,0,,648833
g02-grade-routed,2026-12-23,final,0.831,0.000,0.089,0,0,649660
g11-top-grade-synthesis,2026-12-23,synth,,,,,,500716
g12-top-grade-first-layout,2026-12-23,final,0.922,0.000,0.064,8,0,634572
g13-top-grade-routed,2026-12-23,final,1.168,0.000,0.061,89,0,669472
b02-rate-at-eight,2026-12-23,synth,,,,,,501101
g21-grade-own-checks,2026-12-23,final,0.807,0.000,0.015,,,
g14-top-grade-overflow,2026-12-23,grt,1.13,0.000,0.10,70,,
g15-top-grade-local-straps,2026-12-24,final,0.970,0.000,0.063,18,0,671303
g31-grade-mutants,2026-12-24,rtl,,,,,,
f01-survivor-proofs,2026-12-24,rtl,,,,,,
n01-revision-cases,2026-12-24,rtl,,,,,,
m03-metal-revision,2026-12-24,final,0.638,0.000,0.043,0,0,655376
g41-grade-partition-spares,2026-12-24,final,0.639,0.000,0.043,0,0,655376
g51-grade-top-spares,2026-12-24,final,0.655,0.000,0.051,10,0,674911
m11-revised-top,2026-12-24,final,0.657,0.000,0.051,10,0,674911
o01-order-fifo,2026-12-24,rtl,,,,,,
o02-invalidate-fold,2026-12-25,rtl,,,,,,
m21-revision-b,2026-12-25,final,0.657,0.000,0.051,10,0,674911
r07-release-1.3,2026-12-25,final,0.657,0.000,0.051,10,0,674911
g52-grade-top-overflow,2026-12-25,final,1.167,0.000,0.055,72,0,685212
q01-packet-phase,2026-12-25,rtl,,,,,,
q02-packet-phase-stalls,2026-12-25,rtl,,,,,,
o03-fold-in-rtl,2026-12-25,rtl,,,,,,
s02-shift-mode-checks,2026-12-25,rtl,,,,,,
r08-release-1.4,2026-12-25,final,1.229,0.000,0.097,116,0,678555
r09-release-1.5,2026-12-25,final,1.184,0.000,0.060,30,0,689516
