run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,commit
place-tracker-ties,slot_tracker,place,19.3,0.0,,,,6245,,uncommitted
place-tracker-ties-fixed,slot_tracker,place,27.5,0.0,,,,6243,,uncommitted
place-tracker-split,slot_tracker,place,33.9,0.0,,3,,6247,28961,uncommitted
grid-bank-rails,epoch_bank,place,48.3,0.0,,0,,3403,14639,uncommitted
cts-tracker-scan-enable,slot_tracker,cts,11.9,0.0,10.1,,,,,uncommitted
place-bank-waiters128,epoch_bank,cts,70.8,0.0,10.5,0,,4040,18788,uncommitted
place-tracker-final,slot_tracker,cts,9.1,0.0,10.1,0,,6186,28381,uncommitted
top-lshape-1,cuyo_rou,route (L-shape probe),n/a,n/a,n/a,0,4,n/a,3,uncommitted
top-synth-1,cuyo_rou,synth (failed),n/a,n/a,n/a,n/a,n/a,n/a,n/a,uncommitted
top-floorplan-1,cuyo_rou,floorplan (failed),n/a,n/a,n/a,n/a,n/a,n/a,n/a,uncommitted
top-place-1,cuyo_rou,place (failed),n/a,n/a,n/a,n/a,n/a,n/a,n/a,uncommitted
top-check-1,cuyo_rou,place,134.7,0.0,n/a,0,n/a,n/a,n/a,uncommitted
top-place-2,cuyo_rou,place,-204.0,-937.4,n/a,n/a,n/a,n/a,n/a,uncommitted
top-place-3,cuyo_rou,place,101.1,0.0,20.1,0,n/a,788.6,5291,uncommitted
top-place-4,cuyo_rou,place,76.7,0.0,20.7,0,n/a,787.6,5257,uncommitted
grid-bank-m2-rails,epoch_bank,cts,33.8,0.0,10.1,0,,,,uncommitted
top-place-5,cuyo_rou,place,83.3,0.0,n/a,n/a,n/a,n/a,n/a,uncommitted
top-route-1,cuyo_rou,route,151.6,0.0,9.3,0,0,n/a,n/a,uncommitted
top-final-1,cuyo_rou,final,74.7,0.0,10.7,0,0,863.9,6262,uncommitted
eco-1,cuyo_rou,eco final (over 2% changed),115.6,0.0,10.9,0,0,n/a,6278,uncommitted
eco-2,cuyo_rou,eco final (port buffer removed),75.4,0.0,12.0,0,0,n/a,6338,uncommitted
eco-3,cuyo_rou,eco final,75.1,0.0,11.1,0,13,873.0,6342,uncommitted
route-bank-pin-tracks,epoch_bank,route,38.9,0.0,13.0,0,0,4078,19027,uncommitted
route-tracker-pin-tracks,slot_tracker,route (failed),n/a,n/a,n/a,0,565,n/a,n/a,uncommitted
route-bank-m5-through-pins,epoch_bank,route (failed),n/a,n/a,n/a,0,1646,n/a,n/a,uncommitted
route-macro-pin-access,epoch_bank,final,65.5,0.0,9.3,0,0,4085,19069,uncommitted
route-macro-pin-access,slot_tracker,final,26.7,0.0,10.7,0,0,6259,28981,uncommitted
signoff-bank-1,epoch_bank,signoff,68.0,0.0,8.1,0,0,4051,19069,uncommitted
signoff-tracker-1,slot_tracker,signoff,28.7,0.0,9.3,0,0,6205,29685,uncommitted
top-rails-1,cuyo_rou,final,104.3,0.0,11.9,0,0,46625,6290,d803b00
signoff-2,epoch_bank,signoff,68.0,0.0,8.1,0,0,4051,19069,26e3839
signoff-2,slot_tracker,signoff,28.7,0.0,9.3,0,0,6205,29685,b3b3bba
signoff-2,cuyo_rou,signoff,140.5,0.0,11.6,0,0,46625,6285,b3b3bba
signoff-2,cuyo_rou_eco,signoff,77.4,0.0,11.6,0,0,46636,6384,b3b3bba
signoff-3,epoch_bank,signoff,68.0,0.0,8.1,0,0,4051,19069,bcf6d1e
signoff-3,slot_tracker,signoff,28.7,0.0,9.3,0,0,6205,29685,bcf6d1e
signoff-3,cuyo_rou,signoff (record failed),66.8,0.0,11.9,0,0,46621,6286,bcf6d1e
signoff-3,cuyo_rou_eco,signoff (record failed),66.8,0.0,12.1,0,0,46632,6385,bcf6d1e
signoff-4,cuyo_rou,signoff,66.8,0.0,11.9,0,0,46621,6286,9f8cc5f
signoff-5,cuyo_rou_eco,signoff,66.8,0.0,12.1,0,0,46632,6385,9f8cc5f
signoff-6,epoch_bank,signoff,68.0,0.0,8.1,0,0,4085,19069,90709bd
signoff-6,slot_tracker,signoff,37.7,0.0,10.4,0,0,6257,29829,90709bd
signoff-6,cuyo_rou,signoff,148.5,0.0,7.2,0,0,46633,6349,90709bd
signoff-6,cuyo_rou_eco,signoff,122.0,0.0,7.2,0,0,46642,6434,90709bd
ci-6,all,ci,,,,,,,,9a8346c
a1-1,cuyo_rou_a1,eco,130.5,0.0,8.3,,0,,,a2b369e
a1-1,cuyo_rou_a1,signoff,148.9,0.0,7.2,0,0,46633,6349,55f9312
a1-1,cuyo_rou_eco_a1,signoff,121.4,0.0,7.2,0,0,46642,6434,55f9312
ci-7,all,ci,,,,,,,,5095957
signoff-7,epoch_bank,signoff,68.0,0.0,8.1,0,0,4085,19069,5095957
signoff-7,slot_tracker,signoff,37.7,0.0,10.4,0,0,6257,29829,5095957
signoff-7,cuyo_rou,signoff,148.5,0.0,7.2,0,0,46633,6349,5095957
signoff-7,cuyo_rou_eco,signoff,122.0,0.0,7.2,0,0,46642,6434,5095957
signoff-7,cuyo_rou_a1,signoff,148.9,0.0,7.2,0,0,46633,6349,5095957
signoff-7,cuyo_rou_eco_a1,signoff,121.4,0.0,7.2,0,0,46642,6434,5095957
grade-read-1,cuyo_rou_1ghz,flat,-91.7,-18129.6,10.9,,,,112478,0be5e89
grade-1,epoch_bank_1ghz,signoff,37.2,0.0,12.5,0,0,,18905,af0a096
grade-1,slot_tracker_1ghz,signoff,29.7,0.0,8.4,0,0,,30208,af0a096
grade-1,cuyo_rou_1ghz,signoff,137.4,0.0,9.1,0,0,,6497,45cd53b
ci-8,all,ci,,,,,,,,a12dfcc
ci-9,all,ci,,,,,,,,76f8cb3
signoff-8,epoch_bank,signoff,68.0,0.0,8.1,0,0,4085,19069,1271019
signoff-8,slot_tracker,signoff,37.7,0.0,10.4,0,0,6257,29829,1271019
signoff-8,cuyo_rou,signoff,148.5,0.0,7.2,0,0,46633,6349,1271019
signoff-8,cuyo_rou_eco,signoff,122.0,0.0,7.2,0,0,46642,6434,1271019
signoff-8,cuyo_rou_a1,signoff,148.9,0.0,7.2,0,0,46633,6349,1271019
signoff-8,cuyo_rou_eco_a1,signoff,121.4,0.0,7.2,0,0,46642,6434,1271019
signoff-8,epoch_bank_1ghz,signoff,37.2,0.0,12.5,0,0,,18905,1271019
signoff-8,slot_tracker_1ghz,signoff,29.7,0.0,8.4,0,0,,30208,1271019
signoff-8,cuyo_rou_1ghz,signoff,137.4,0.0,9.1,0,0,,6497,1271019
signoff-8,cuyo_rou_1ghz,flat,59.8,0.0,9.1,,,,112349,1271019
ci-10,all,ci,,,,,,,,1271019
signoff-9,epoch_bank,signoff,68.0,0.0,8.1,0,0,4085,19069,596efbf
signoff-9,slot_tracker,signoff,37.7,0.0,10.4,0,0,6257,29829,596efbf
signoff-9,cuyo_rou,signoff,148.5,0.0,7.2,0,0,46633,6349,596efbf
signoff-9,cuyo_rou_eco,signoff,122.0,0.0,7.2,0,0,46642,6434,596efbf
signoff-9,cuyo_rou_a1,signoff,148.9,0.0,7.2,0,0,46633,6349,596efbf
signoff-9,cuyo_rou_eco_a1,signoff,121.4,0.0,7.2,0,0,46642,6434,596efbf
signoff-9,epoch_bank_1ghz,signoff,37.2,0.0,12.5,0,0,,18905,596efbf
signoff-9,slot_tracker_1ghz,signoff,29.7,0.0,8.4,0,0,,30208,596efbf
signoff-9,cuyo_rou_1ghz,signoff,137.4,0.0,9.1,0,0,,6497,596efbf
signoff-10,epoch_bank,signoff,68.0,0.0,8.1,0,0,4085,19069,f3d530a
signoff-10,slot_tracker,signoff,37.7,0.0,10.4,0,0,6257,29829,f3d530a
signoff-10,cuyo_rou,signoff,148.5,0.0,7.2,0,0,46633,6349,f3d530a
signoff-10,cuyo_rou_eco,signoff,122.0,0.0,7.2,0,0,46642,6434,f3d530a
signoff-10,cuyo_rou_a1,signoff,148.9,0.0,7.2,0,0,46633,6349,f3d530a
signoff-10,cuyo_rou_eco_a1,signoff,121.4,0.0,7.2,0,0,46642,6434,f3d530a
signoff-10,epoch_bank_1ghz,signoff,37.2,0.0,12.5,0,0,,18905,f3d530a
signoff-10,slot_tracker_1ghz,signoff,29.7,0.0,8.4,0,0,,30208,f3d530a
signoff-10,cuyo_rou_1ghz,signoff,137.4,0.0,9.1,0,0,,6497,f3d530a
signoff-10,cuyo_rou_1ghz,flat,59.8,0.0,9.1,,,,112349,f3d530a
ci-11,all,ci,,,,,,,,f3d530a
drc-review-1,cuyo_rou_1ghz,drc,,,,,0,,,f3d530a
drc-review-1,cuyo_rou_a1,drc,,,,,0,,,f3d530a
drc-review-1,cuyo_rou_eco_a1,drc,,,,,0,,,f3d530a
drc-review-1,cuyo_rou,drc,,,,,0,,,f3d530a
drc-review-1,cuyo_rou_eco,drc,,,,,0,,,f3d530a
drc-review-1,epoch_bank,drc,,,,,0,,,f3d530a
drc-review-1,slot_tracker,drc,,,,,0,,,f3d530a
drc-review-1,epoch_bank_1ghz,drc,,,,,0,,,f3d530a
drc-review-1,slot_tracker_1ghz,drc,,,,,0,,,f3d530a
ci-12,all,ci,,,,,,,,a288527
power-read-1,epoch_bank,power,,,,,,,19069,f3d530a
power-read-1,slot_tracker,power,,,,,,,29829,f3d530a
power-read-1,cuyo_rou_a1,power,,,,,,,6349,f3d530a
signoff-11,epoch_bank,signoff,68.0,0.0,8.1,0,0,4085,19069,015e30b
signoff-11,slot_tracker,signoff,37.7,0.0,10.4,0,0,6257,29829,015e30b
signoff-11,cuyo_rou,signoff,148.5,0.0,7.2,0,0,46633,6349,015e30b
signoff-11,cuyo_rou_eco,signoff,122.0,0.0,7.2,0,0,46642,6434,015e30b
signoff-11,cuyo_rou_a1,signoff,148.9,0.0,7.2,0,0,46633,6349,015e30b
signoff-11,cuyo_rou_eco_a1,signoff,121.4,0.0,7.2,0,0,46642,6434,015e30b
signoff-11,epoch_bank_1ghz,signoff,37.2,0.0,12.5,0,0,,18905,015e30b
signoff-11,slot_tracker_1ghz,signoff,29.7,0.0,8.4,0,0,,30208,015e30b
signoff-11,cuyo_rou_1ghz,signoff,137.4,0.0,9.1,0,0,,6497,015e30b
signoff-11,cuyo_rou_1ghz,flat,59.8,0.0,9.1,,,,112349,015e30b
signoff-11,epoch_bank_b0,signoff,63.9,0.0,10.3,0,0,3657,12452,015e30b
signoff-11,slot_tracker_b0,signoff,27.1,0.0,10.3,0,0,6460,31583,015e30b
signoff-11,cuyo_rou_b0,signoff,94.5,0.0,6.4,0,0,,6601,015e30b
signoff-11,cuyo_rou_b0,flat,67.9,0.0,6.4,,,,88016,015e30b
b0-1,epoch_bank_b0,route,65.3,0.0,,,0,3657,12452,ff63d83
b0-1,slot_tracker_b0,route,22.1,0.0,,,0,6460,31583,ff63d83
b0-1,cuyo_rou_b0,route,81.9,0.0,,,0,42813,6601,ff63d83
ci-14,all,ci,,,,,,,,da56581
ci-15,all,ci,,,,,,,,55041b2
top-mends-1,cuyo_rou,final,36.5,0.0,12.0,,0,46621,,b391d1f
top-mends-1,cuyo_rou_1ghz,final,127.9,0.0,11.0,,0,46647,,b391d1f
top-mends-1,cuyo_rou_b0,final,60.4,0.0,12.9,,0,42810,,b391d1f
signoff-12,epoch_bank,signoff,68.0,0.0,8.1,0,0,,,b391d1f
signoff-12,slot_tracker,signoff,37.7,0.0,10.4,0,0,,,b391d1f
signoff-12,cuyo_rou,signoff,135.3,0.0,12.5,0,0,,,b391d1f
signoff-12,cuyo_rou_eco,signoff,90.1,0.0,12.5,0,0,,,b391d1f
signoff-12,cuyo_rou_a1,signoff,71.9,0.0,12.7,0,0,,,b391d1f
signoff-12,cuyo_rou_eco_a1,signoff,67.9,0.0,12.7,0,0,,,b391d1f
signoff-12,epoch_bank_1ghz,signoff,37.2,0.0,12.5,0,0,,,b391d1f
signoff-12,slot_tracker_1ghz,signoff,29.7,0.0,8.4,0,0,,,b391d1f
signoff-12,cuyo_rou_1ghz,signoff,129.3,0.0,10.7,0,0,,,b391d1f
signoff-12,epoch_bank_b0,signoff,63.9,0.0,10.3,0,0,,,b391d1f
signoff-12,slot_tracker_b0,signoff,27.1,0.0,10.3,0,0,,,b391d1f
signoff-12,cuyo_rou_b0,signoff,67.4,0.0,12.4,0,0,,,b391d1f
signoff-12,cuyo_rou,flat,51.2,0.0,10.9,,,,112386,b391d1f
signoff-12,cuyo_rou_1ghz,flat,59.8,0.0,10.7,,,,112296,b391d1f
signoff-12,cuyo_rou_b0,flat,67.4,0.0,10.3,,,,88021,b391d1f
ci-16,all,ci,,,,,,,,5aaaaf8
top-mends-2,cuyo_rou_a1,final,-17.2,-17.2,10.4,,0,,,uncommitted
top-mends-2,cuyo_rou,final,135.8,0.0,13.3,,0,46625,,64ac93f
top-mends-2,cuyo_rou_eco,final,103.9,0.0,13.3,,0,,,64ac93f
top-mends-2,cuyo_rou_a1,final,-10.5,-10.5,13.1,,0,,,uncommitted
top-mends-2,cuyo_rou_a1,final,91.7,0.0,13.2,,0,,,c63dd7c
top-mends-2,cuyo_rou_eco_a1,final,91.8,0.0,13.2,,0,,,c63dd7c
top-mends-2,cuyo_rou_1ghz,final,110.6,0.0,10.4,,0,46640,,64ac93f
top-mends-2,cuyo_rou_b0,final,69.9,0.0,11.9,,0,42811,,64ac93f
signoff-13,epoch_bank,signoff,68.0,0.0,8.1,0,0,,,47caa46
signoff-13,slot_tracker,signoff,37.7,0.0,10.4,0,0,,,47caa46
signoff-13,cuyo_rou,signoff,150.0,0.0,11.7,0,0,,,47caa46
signoff-13,cuyo_rou_eco,signoff,124.6,0.0,11.8,0,0,,,47caa46
signoff-13,cuyo_rou_a1,signoff,149.6,0.0,11.8,0,0,,,47caa46
signoff-13,cuyo_rou_eco_a1,signoff,124.7,0.0,11.9,0,0,,,47caa46
signoff-13,epoch_bank_1ghz,signoff,37.2,0.0,12.5,0,0,,,47caa46
signoff-13,slot_tracker_1ghz,signoff,29.7,0.0,8.4,0,0,,,47caa46
signoff-13,cuyo_rou_1ghz,signoff,139.5,0.0,9.6,0,0,,,47caa46
signoff-13,epoch_bank_b0,signoff,63.9,0.0,10.3,0,0,,,47caa46
signoff-13,slot_tracker_b0,signoff,27.1,0.0,10.3,0,0,,,47caa46
signoff-13,cuyo_rou_b0,signoff,76.2,0.0,10.7,0,0,,,47caa46
signoff-13,cuyo_rou,flat,51.2,0.0,10.9,,,,112365,47caa46
signoff-13,cuyo_rou_1ghz,flat,59.8,0.0,9.6,,,,112274,47caa46
signoff-13,cuyo_rou_b0,flat,68.0,0.0,10.3,,,,88079,47caa46
ci-17,all,ci,,,,,,,,8dcd70d
