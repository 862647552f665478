e6efb722fb3b0faa9f4fa89630f0d1a4549795b584397da7b182109ea9de4646  build/zenith_ical/final/final.gds
a39b597fc09c1dc57e8e2b6c376432f7b72a8030be7a7925a92d8f32b46b0af4  build/zenith_ical/final/final.v
c86ddfff67dfc83d2e9b2d2303d3419eb93d4c6cc31844fdb49213a7f00397e3  build/zenith_ical/handoff/zenith_ical.v
