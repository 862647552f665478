c07a79e309f2b6248117d504e473eef9508ddc484f5d7a47d52bbc49c5275b74  build/zenith_ical/final/final.gds
7e480ef851c6f296cfdcf408b8eb4403137e649c0c5190e49af6ba3a418c85c0  build/zenith_ical/final/final.v
5af429193fd046a5a56b19633b927dc06ff7ff5c688956501ebdaae18226dcae  build/zenith_ical/handoff/zenith_ical.v
