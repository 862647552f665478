674fd4d85be6f72105241768f6fcd1fe6b91a778eea59b9e986dbab2ce1fe29a  build/zenith_ical/final/final.gds
00a3106879bfaa0fa15076442e3e4dbfbe3b9512afb91e904ebf04e33f14cc5b  build/zenith_ical/final/final.v
6e9e11c4e6802b15959ad4e55038516ed8f21582f129e2683c54a202bffc64cf  build/zenith_ical/handoff/zenith_ical.v
