run,commit,stage,wns_ns,tns_ns,hold_ns,overflow_tracks,drc,area_um2
synth-first-16,877ee58,synthesis,-2.29,-4.35,,,,2109644
synth-first-8,877ee58,synthesis,-2.29,-47.89,,,,2028577
place-first,7eb88f1,placement,-4.04,-4.04,,,,2150635
grt-passages,877ee58+969cee7,global route,-2.85,-2.85,0.05,54,,2366277
shift-hold,877ee58+969cee7,global route,-2.88,-2.88,-0.24,3,,
layout-1,877ee58+969cee7,sign-off,-2.77,-2.77,0.011,3,0,2324616
layout-2,97301bb+969cee7,detailed route,1.18,0,0.05,5,0,2321731
layout-3,97301bb+f0b311c,detailed route,1.09,0,0.06,9,0,2335169
layout-4,97301bb+f0b311c,detailed route,1.09,0,0.06,5,0,2334387
layout-5,97301bb+f0b311c,detailed route,1.05,0,0.06,42,0,2328632
layout-6,e556d98,sign-off,1.12,0,0.064,8,0,2349993
grt-channel,e556d98+bda0877,global route,1.06,0,0.05,0,,2341877
layout-7,e556d98+bda0877,ECO,1.06,0,0.05,0,0,2343938
layout-8,41a16ad,sign-off,1.10,0,0.068,0,0,2343947
layout-9,0d1391c,sign-off,1.06,0,0.068,0,0,2348700
layout-10,bed7e73,sign-off,1.09,0,0.066,0,0,2348950
release-1.0,24981d0,sign-off,1.09,0,0.066,0,0,2348955
layout-11,490ab53,final,1.12,0,0.063,6,0,2202364
release-1.1,6b724e3,sign-off,1.12,0,0.063,6,0,2202364
release-1.2,cf5a4ef,sign-off,1.05,0,0.064,2,0,2229703
release-1.3,b307cc6,sign-off,1.05,0,0.064,,0,2229703
layout-2.0-first,0b72111,sign-off timing (--only),0.23,0,0.069,0,0,2232637
release-2.0,3584469,sign-off,0.23,0,0.069,0,0,2232637
release-2.0.1,0f2f695,sign-off,0.23,0,0.069,0,0,2232637
layout-2.1-target-0.078,09ea2d8,sign-off timing (--only),0.237,0,0.050,,0,
layout-2.1-target-0.050,d6b1153,sign-off timing (--only),0.230,0,0.044,1,0,2212561
release-2.1,caf19eb,sign-off,0.230,0,0.044,1,0,2212561
layout-2.2-first,88abb89,sign-off timing (--only),0.224,0,0.053,4,0,2214157
release-2.2,962426b,sign-off,0.224,0,0.053,4,0,2214157
