run,date,level,stage reached,wns_ns,tns_ns,hold_wns_ns,overflow,drc_count,area_um2,commit,note
syn-1,2026-12-22,mlse_detector,synthesis,0.055,0.000,,,,5338,fa111d7,N = 6; 29623 cells; SLVT 14.4%; slack from the synthesis estimate
syn-1,2026-12-22,mlse_bank,synthesis,0.068,0.000,,,,,fa111d7,4926 cells; partitions as black boxes
syn-2,2026-12-22,mlse_detector,synthesis,0.001,0.000,,,,5938,4af1db8,sizing at N = 7; 34160 cells (make sizing)
syn-3,2026-12-22,mlse_detector,synthesis,0.004,0.000,,,,6514,4af1db8,sizing at N = 8; 38235 cells (make sizing)
place-1,2026-12-22,mlse_detector,detailed placement,0.000,0.000,,,,,338468c,util 54.3%; worst slack +0.100 ns at SS; ideal clocks
place-1,2026-12-22,mlse_bank,detailed placement,-0.581,-4.083,,,,,338468c,long scan links from the west block; no timing repair at placement
place-2,2026-12-22,mlse_bank,detailed placement,-0.058,-0.106,,,,,338468c (edited),repair_timing added; target table write path left
place-3,2026-12-22,mlse_bank,detailed placement,-2.262,-3.128,,,,,fe441d4,table reset dropped; scan links across the die do not converge
place-4,2026-12-22,mlse_bank,detailed placement,0.000,0.000,,,,,fa24cf0,chains walk column by column; worst slack +0.123 ns at SS
place-4,2026-12-22,mlse_detector,detailed placement,0.000,0.000,,,,,fa24cf0,worst slack +0.098 ns at SS
