run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
r01,partition,placement,-3120.1,-3151.6,,,,,
r02,partition,placement,37.5,0,8.1,,,2959,18537
r02,partition,global route,53.1,0,20.0,5,,3330,22601
r03,partition,placement,84.2,0,5.2,,,2976,18522
r03,partition,global route,75.4,0,20.0,3,,3293,22034
r04,partition,placement,59.6,0,5.1,,,2983,18567
r04,partition,global route,77.0,0,20.0,9,,3359,22714
r05,partition,placement,81.6,0,6.8,,,2984,18623
r05,partition,global route,54.1,0,20.0,12,,3299,22048
r06,partition,placement,67.5,0,5.4,,,2973,18436
r06,partition,global route,73.6,0,20.0,7,,3326,22303
r07,partition,placement,81.6,0,5.3,,,2976,18480
r07,partition,global route,75.5,0,20.0,4,,3339,22335
r08,partition,placement,94.1,0,7.3,,,2979,18121
r08,partition,global route,77.9,0,20.0,3,,3380,22579
r09,partition,placement,89.8,0,6.0,,,2978,18117
r09,partition,global route,43.0,0,20.0,0,,3310,21824
r10,partition,placement,89.8,0,6.0,,,2978,18117
r10,partition,global route,43.0,0,20.0,0,,3310,21824
r10,partition,routed,62.1,0,10.9,0,0,3310,21824
c01,cluster,placement,58.9,0,,,,,
c01,cluster,global route,,,,18,,,
c02,cluster,placement,62.3,0,,,,,
c02,cluster,global route,,,,136,,,
c03,cluster,placement,-49.6,-1258.7,,,,,
c03,cluster,global route,,,,50,,,
c04,cluster,placement,-259.6,-6071.8,,,,,
c04,cluster,global route,,,,7,,,
c05,cluster,placement,47.7,0,,,,,
c05,cluster,global route,,,,9,,,
c06,cluster,placement,-50.1,-890.8,,,,,
c06,cluster,global route,,,,1,,,
c07,cluster,placement,114.6,0,,,,,
c07,cluster,global route,,,,4,,,
c08,cluster,placement,78.2,0,,,,,
c08,cluster,global route,,,,2,,,
c09,cluster,placement,103.4,0,,,,,
c09,cluster,global route,,,,2,,,
c10,cluster,placement,-114.1,-1218.0,,,,,
c10,cluster,global route,,,,6,,,
c11,cluster,placement,-79.7,-642.8,,,,,
c11,cluster,global route,,,,2,,,
c12,cluster,placement,-4.1,-4.1,,,,,
c12,cluster,global route,,,,1,,,
c13,cluster,placement,-2.2,-2.2,,,,6208,41565
c13,cluster,global route,,,,0,,,
c14,cluster,placement,73.8,0,,,,6030,40809
c14,cluster,global route,,,,0,,,
r11,partition,global route,42.9,0,10.3,0,,3187,20335
r11,partition,routed,53.9,0,7.7,0,0,3187,20335
r11,partition,sign-off,62.8,0,6.9,,0,3187,20335
r12,partition,global route,43.8,0,,0,,3211,20287
r12,partition,routed,47.1,0,5.4,0,0,3211,20287
r12,partition,sign-off,59.5,0,4.4,,0,3211,20287
r13,partition,placement,67.0,0,9.2,,,2979,18169
r13,partition,global route,58.5,0,,0,,3131,19480
r13,partition,routed,73.7,0,5.8,0,0,3131,19480
r13,partition,sign-off,64.4,0,9.5,,0,3131,19480
c15,cluster,global route,4.3,0,9.6,5,,,
c16,cluster,global route,-26.8,,2.7,10,,,
c17,cluster,global route,-17.6,,3.5,10,,,
c17,cluster,route,-9.5,-269.2,5.9,,0,6828,52199
c18,cluster,route,0.7,0,10.5,,0,7058,55857
c19,cluster,global route,-5.9,,1.5,13,,,
c19,cluster,route,1.1,0,10.5,,0,7054,56130
d06,cluster,route,2.6,0,10.0,,0,7671,62993
c20,cluster,route,1.1,0,10.5,,0,7055,56144
c21,cluster,route,0.1,0,10.4,,0,7046,56043
c22,cluster,global route,-14.5,,,9,,,
c22,cluster,route,5.0,0,8.7,,0,7105,56642
c19,cluster,sign-off,-0.8,-0.9,,,,7054,56130
r14,partition,sign-off,64.4,0,9.5,,0,3100,19480
c22,cluster,sign-off,6.3,0,8.6,,,7105,56642
r15,partition,sign-off,64.4,0,9.5,,0,3100,19480
r16,partition,sign-off,64.4,0,9.5,,0,3100,19480
c22,cluster,whole sign-off,6.3,0,8.6,,4,7105,56642
c22,cluster,second whole sign-off,6.3,0,8.6,,4,7105,56642
r17,partition,sign-off,64.4,0,9.5,,0,3100,19480
c23,cluster,route,20.4,0,4.0,,0,,48361
c24,cluster,route,52.9,0,2.7,,0,,45435
c24,cluster,sign-off timing,43.6,0,3.7,,,,45435
c24,cluster,whole sign-off,43.6,0,3.7,,0,5927,45435
c25,cluster,route,46.9,0,0.7,,0,,45213
r17,partition,make signoff,64.4,0,9.5,,0,3100,19480
c25,cluster,make signoff,41.2,0,0.9,,0,5914,45213
e1,partition,eco sign-off,64.4,0,9.5,,0,3108,19542
c25,cluster,release run,41.2,0,0.9,,0,5914,45213
e1,cluster,eco sign-off,41.2,0,0.9,,0,5914,45213
k01,cluster,global route,,,,,,,
k02,cluster,global route,5.5,0,,220,,,46034
k03,cluster,global route,-151.4,,,17170,,,50681
k04,cluster,global route,-47.5,,,2,,,45229
k05,cluster,global route,-8.5,,,2,,,45373
k06,cluster,global route,-44.9,,,424,,,46194
k07,cluster,global route,-4.2,,,26,,,47383
k08,cluster,global route,-78.5,,,29346,,,51995
k09,cluster,global route,,,,stopped,,,
k10,cluster,global route,,,,stopped,,,
k11,cluster,global route,-12.4,,,2,,,46588
k12,cluster,global route,-34.5,,,5286,,,48986
k13,cluster,global route,-47.2,,,5,,,46321
k14,cluster,global route,-60.3,,,178,,,52060
k15,cluster,global route,-56.3,,,8548,,,46516
k16,cluster,global route,-30.9,,,12,,,48208
k17,cluster,global route,7.7,,,4,,,46146
k18,cluster,global route,-25.9,,,19,,,46835
k19,cluster,route,14.3,0,6.0,,0,,48280
k20,cluster,global route,-89.2,,,19,,,47180
k21,cluster,global route,-23.7,,,20,,,49674
k22,cluster,route,63.5,0,6.1,,0,,45136
k23,cluster,route,31.4,0,6.1,,0,,45403
k24,cluster,route,63.5,0,6.1,,0,,45136
k25,cluster,global route,33.2,,,1,,,44371
k26,cluster,route,50.8,0,10.1,,0,,45053
k26,cluster,release run,41.7,0,8.7,,0,5972,45053
k27,cluster,hold ECO on k26,41.7,0,8.7,,0,5972,45054
k27,cluster,release run,41.7,0,8.7,,0,5972,45054
e2,cluster,ECO on k27,46.3,0,8.7,,0,5984,45152
e2,cluster,make signoff --release (clean checkout; record row missing),46.3,0,8.7,,0,5984,45152
e3,cluster,hold ECO on e2,46.3,0,8.7,,0,5984,45155
e3,cluster,record run,46.3,0,8.7,,0,5984,45155
e4,cluster,ECO on e3,27.2,0,8.7,,,5985,45163
e4,cluster,record run,27.2,0,8.7,,0,5985,45163
e5,cluster,ECO on e4,27.2,0,8.7,,,5985,45164
e5,cluster,record run,27.2,0,8.7,,0,5985,45164
