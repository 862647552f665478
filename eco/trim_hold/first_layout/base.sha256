7cb50e7565227b825a51fbda98318f6d5a0179df488ba8a9699945faf36ed290  build/zenith_ical/final/final.gds
8b40bf595c5327d264d175074bbc7dd76833ee129b1f4ebb99e65a32e254dee0  build/zenith_ical/final/final.v
f134ddd62a8fab5dbe090baac7f41437ebd76c646a5449ac45bc4bdb0aa7db12  build/zenith_ical/handoff/zenith_ical.v
