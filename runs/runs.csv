run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2
quad-01,2026-12-22,2fa978b+,detail_place,-2.028,,-0.157,,,519236
quad-02,2026-12-22,2fa978b+,detail_place,1.074,0.000,-0.163,,,515770
quad-03,2026-12-22,8ea3b0f+,gds,1.279,0.000,0.088,0,0,417561
quad-04,2026-12-22,8ea3b0f+,gds,0.921,0.000,0.086,0,0,410844
quad-05,2026-12-22,8ea3b0f+,gds,0.495,0.000,0.082,0,0,411885
top-01,2026-12-22,8ea3b0f+,detail_place,-0.802,-1.600,-0.273,,,246751
top-02,2026-12-22,8ea3b0f+,detail_place,1.297,0.000,-0.271,,,246174
top-03,2026-12-22,8ea3b0f+,detail_route,0.249,0.000,0.074,0,32,268274
top-04,2026-12-22,8ea3b0f+,gds,-0.068,-0.155,0.069,0,0,274827
top-05,2026-12-22,857b688+,gds,-1.968,-6.873,0.011,0,0,281248
top-06,2026-12-22,857b688+,gds,0.288,0.000,0.095,0,0,279762
quad-06,2026-12-22,464747f+,gds,1.039,0.000,0.077,0,0,415010
top-07,2026-12-22,99685de+,detail_route,0.969,0.000,0.057,0,0,280963
top-08,2026-12-22,f1dafe6+,gds,0.812,0.000,0.084,0,0,280769
quad-07,2026-12-22,104bc97+,gds,1.039,0.000,0.097,0,0,415871
top-09,2026-12-22,a560e00+,gds,0.859,0.000,0.063,0,0,281109
top-10,2026-12-22,9bdf540,gds,0.356,0.000,0.069,0,0,280967
top-11,2026-12-22,ab15deb,gds,0.862,0.000,0.104,0,0,279436
eco-01,2026-12-23,b7bf57d,gds,0.697,0.000,0.104,0,0,304349
gate-01-quad,2026-12-23,f718933,gds,1.177,0.000,0.086,0,0,420387
gate-01-top,2026-12-23,f718933,gds,0.584,0.000,0.072,0,0,313485
signoff-05-quad,2026-12-23,a8d32ae,gds,1.177,0.000,0.086,0,0,420387
signoff-05-top,2026-12-23,a8d32ae,gds,0.584,0.000,0.072,0,0,313485
grade-01-quad,2026-12-23,44f3d44,gds,0.420,0.000,0.081,0,0,421752
grade-01-top,2026-12-23,44f3d44,gds,0.588,0.000,0.120,0,0,317346
signoff-06-quad,2026-12-23,2ae9123,gds,0.449,0.000,0.081,0,0,423581
signoff-06-top,2026-12-23,2ae9123,gds,0.575,0.000,0.110,0,0,314149
signoff-07-quad,2026-12-24,03c03c9,gds,0.436,0.000,0.070,0,0,412019
signoff-07-top,2026-12-24,03c03c9,gds,0.257,0.000,0.052,0,0,316945
quad-08,2026-12-24,8b02061,gds,0.367,0.000,0.097,0,0,415492
top-12,2026-12-24,f896a01,gds,0.441,0.000,0.087,0,0,314497
signoff-08-quad,2026-12-24,36f348d,gds,0.448,0.000,0.089,0,0,416915
signoff-08-top,2026-12-24,36f348d,gds,1.012,0.000,0.094,0,0,321963
signoff-09-quad,2026-12-24,9d18387,gds,0.448,0.000,0.089,0,0,416915
signoff-09-top-eco,2026-12-24,9d18387,metal_eco,0.918,0.000,0.090,0,0,321963
quad-09,2026-12-25,b686e36,fill,0.426,0.000,0.096,0,0,425201
top-13,2026-12-25,b686e36,final,0.719,0.000,0.097,0,0,330640
signoff-10-quad,2026-12-25,966aa14,gds,0.317,0.000,0.065,0,0,425201
signoff-10-top,2026-12-25,966aa14,gds,0.600,0.000,0.090,0,0,330640
