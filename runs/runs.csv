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
cts-1,2026-12-22,mlse_bank,clock tree (stopped),,,,,,,3722b6b (edited),placed partition views; balance aimed at each round's latest group and ratcheted; stopped after 12 rounds
cts-2,2026-12-22,mlse_bank,clock tree,-0.118,-0.118,0.012,,,,3722b6b (edited),routed partition views (insertion 207 ps at SS); partition pins fed from the spine ends; top registers lifted to 745 ps
cts-3,2026-12-22,mlse_bank,clock tree,-0.098,-0.098,0.010,,,95628,3722b6b (edited),partition pins fed one spine level up; port registers within 15.2/19.2/21.6 ps of the mean at SS/TT/FF; only failing path scan_in[17]
route-1,2026-12-22,mlse_bank,global route (failed),,,,25589,,,3722b6b (edited),west block logic outside its region: 1962 nets cross its east edge over 1068 tracks
route-2,2026-12-22,mlse_bank,GDS,-0.033,-0.033,0.014,2,0,95816,3722b6b (edited),trial floorplan with the west block grown over its logic (not committed); extracted SS and FF; only failing path scan_in[17]
route-1,2026-12-22,mlse_detector,detailed route (failed),0.000,0.000,0.000,0,,,3722b6b (edited),DRT-0073: 520 SRAM pins 24 or 42 nm off their M4 tracks; SRAMs flipped and core grown to 432 rows
route-2,2026-12-22,mlse_detector,GDS,0.000,0.000,0.000,0,0,4674,3722b6b (edited),signoff-1: setup +0.060 and hold +0.0095 ns; fails electrical (2 slow hold buffers; 5 unbuffered ports); clocks (94 ps SRAM leaf at TT); drc V1.S.3 x51; mutants
route-3,2026-12-22,mlse_detector,GDS,0.000,0.000,0.000,0,0,4663,3722b6b (edited),signoff-2: setup +0.066 and hold +0.012 ns; drop 0.61%; 26 checks pass; only mutants (bench) fails
place-5,2026-12-23,mlse_bank,detailed placement,0.000,0.000,,,,,288aa7d (edited),new synthesis; chains 3 and 11 hopped 184 and 262 um; bands split by strip; longest hop 177 um
route-3,2026-12-23,mlse_bank,GDS,0.000,0.000,0.005,416,0,95835,288aa7d (edited),committed flow with the west block grown; 582 tracks at first; port and clock buffers pushed out of the west block's fence
route-4,2026-12-23,mlse_bank,GDS,0.000,0.000,0.010,2,0,,288aa7d (edited),every repeater joins its cells' group; the join ran along the clock spine into far stage groups (north groups 882 to 898 ps); rejected
route-5,2026-12-23,mlse_bank,GDS,0.000,0.000,0.015,1,0,95835,288aa7d (edited),repeaters join a group only in its region; signoff-1: scan enable slew 336 ps and hclk slew 65.7 ps at TT
route-6,2026-12-23,mlse_bank,GDS,0.000,0.000,0.012,1,0,95840,288aa7d (edited),case ports repaired free; west block clock buffers at their loads' centre; port registers within 17.7 ps of the mean
route-4,2026-12-23,mlse_detector,GDS,0.000,0.000,0.000,0,0,4663,288aa7d (edited),rerun after the generic stage edits; final.def/.v/.lef/.lib unchanged
route-7,2026-12-23,mlse_bank,GDS,0.000,0.000,0.013,2,0,95848,288aa7d (edited),M7 straps at 5.4 um; signoff-3: 25 checks pass (drop 0.60%; drc 0); gatesim and crossings fail on RTL and synthesis; levels open; record has no rows yet
signoff-3,2026-12-23,mlse_detector,sign-off,0.066,0.000,0.012,0,0,4663,56fde97,SIGNOFF PASS: 27 checks; mutants 26/30 and 17/20; drop 0.61%
signoff-4,2026-12-23,mlse_bank,sign-off,0.175,0.000,0.011,2,0,129074,84f3143,SIGNOFF PASS: 29 checks with levels; drop 0.60% at 274 mW; mutants 28/30 and 18/20
place-6,2026-12-23,mlse_bank,finish (no GDS),0.000,0.000,0.013,2,0,,ced990b+stitch,approaches drawn before transit flops; transit at the column median; band crossings chosen as a pair; longest top hop 165.4 um (was 181.4); scan_hop_limit back to 180 um; partition stitch unchanged
eco-1,2026-12-23,mlse_bank_eco,repair (placement),-0.255,-4.224,,,,,3453f3d (edited),ECO on the base's routed top; length buffering after timing repair undid it; 16 port buffers legalized back into their far stage box (up to 101.6 um); rejected
eco-2,2026-12-23,mlse_bank_eco,GDS,0.000,0.000,0.011,0,0,,3453f3d (edited),871 cells added moved or resized; decisions met; est_power[0] +13.0 ps at SS (trial sign-off +15.2 ps); flat timing -2.1 ps FAIL
eco-3,2026-12-23,mlse_bank_eco,GDS,0.000,0.000,0.011,0,0,,3453f3d (edited),980 cells (392 added; 274 moved; 314 resized; 652 removed); decisions +142.4 ps (partition 0) to +211.9 ps (partition 7) at SS; estimate inputs +44.8 ps; own checks pass
signoff-5,2026-12-23,both,sign-off,0.066/0.175,0.000,0.012/0.011,,0,11759/129074,921b20b,clean checkout: SIGNOFF PASS at both levels; own checks pass; flat-timing self-test missed a top net entering a partition (fixed)
signoff-1,2026-12-23,mlse_bank_eco,sign-off,0.045,0.000,0.011,0,0,129074,3453f3d (edited),SIGNOFF FAIL: 26 pass; frozen and goals pass (980 cells); bench/coverage/mutants/gatesim fail on reset_both with the working tree's uncommitted testbench (pass on the committed one); record has no rows yet
signoff-2,2026-12-23,mlse_bank_eco,sign-off,0.045,0.000,0.011,0,0,129074,3453f3d (edited),SIGNOFF PASS: 30 checks with levels (--record); frozen logic/clock_tree/outline/ports unchanged; 980 cells of 2000; decisions +0.185 ns at worst; drop 0.60% at 274 mW; mutants 29/30 and 18/20
signoff-6,2026-12-23,all three,sign-off,0.066/0.137/0.045,0.000,0.012/0.011/0.011,,0,11759/129074/129074,02c90bf,release run from a clean checkout: SIGNOFF PASS at mlse_detector (28) mlse_bank (29) and mlse_bank_eco (30; 980 cells of 2000); own checks pass; own-check self-test missed the slowed crossing net (fixed in 0417bdd and re-run: 6 of 6)
signoff-7,2026-12-23,mlse_detector_950,sign-off,0.060,0.000,0.008,,0,11759,e87cb84,950 MHz grade (1.052 ns): SIGNOFF PASS 28 checks with --record; synthesized at the grade's period (30101 cells; SLVT 14.3%); 35.88 mW; drop 0.64%
signoff-7,2026-12-23,mlse_bank_950,sign-off,0.116,0.000,0.010,,0,129074,ed906d2,950 MHz grade: SIGNOFF PASS 29 checks with levels and goals (--record); 293.28 mW; drop 0.64%; scan hops regrouped at partitions 2 and 5 (e87cb84)
signoff-7,2026-12-23,mlse_bank_eco_950,sign-off,0.030,0.000,0.010,,0,129074,0fa0daa,950 MHz grade ECO: SIGNOFF PASS 30 checks with frozen levels and goals (--record); 1724 instances of 2000 (443/320/961); worst eq_data_1[6] in; decisions +0.062 ns
route-4,2026-12-23,mlse_bank_950,sign-off timing,0.006,,-0.079,,,129074,ed906d2 (edited),attempt: sample and estimate inputs left out of hold repair from the tree on; sign-off hold -79.2 ps at SS (eq_data_3[45]) and -61.6 ps at FF; taken back (record signoff-7)
signoff-8,2026-12-23,all six,sign-off,0.066/0.137/0.045/0.060/0.116/0.030,0.000,0.012/0.011/0.011/0.008/0.010/0.010,,0,11759/129074,ba55777,release 1.1 run from a clean checkout: both grades side by side (THREADS=4 each); SIGNOFF PASS at all six configurations with figures equal to the recorded ones; own checks and four hand-offs pass; own-check self-test failed its two flat cases on the constraints' path (mended in 9ec251c and 6 of 6 on the same build)
cts-4,2026-12-24,mlse_bank,sign-off timing,0.186,0.000,0.012,,,,0a776e8,top from the clock tree on with the extraction rules' estimates on release 1.1's placed top (slack/clocks/electrical only); hold cells 2031 -> 1845; ECO on the layer values +65.6 ps in the flow (attempt 2 with the rules: -10.3 ps)
cts-4,2026-12-24,mlse_bank_950,sign-off timing,0.142,0.000,0.010,,,,0a776e8,as above at 950 MHz; hold cells 2330 -> 1499; ECO on the layer values re-times no sample input (0 of 123) and changes 928 instances (1724 before)
signoff-9,2026-12-24,all six,sign-off,0.066/0.186/0.070/0.060/0.142/0.019,0.000,0.012/0.012/0.012/0.008/0.010/0.010,,0,11759/129074,0a776e8,release 1.1 run from a clean checkout with --record: both grades side by side (THREADS=4 each); SIGNOFF PASS at all six configurations; every step passed (own checks; four hand-offs; self-tests); partitions byte-identical to signoff-8; top estimates from the clock tree on (cts-4)
signoff-10,2026-12-24,all six,sign-off,0.066/0.186/0.070/0.060/0.142/0.019,0.000,0.012/0.012/0.012/0.008/0.010/0.010,,0,11759/129074,b5f10bb,release 1.1 run from a clean checkout with --release and the record compared: both grades side by side (THREADS=4 each); SIGNOFF PASS at all six configurations (record passed); every step passed; figures equal to signoff-9; extra rule-deck draws on the 850 MHz partition (seeds 2-13) and top (seeds 2-3) passed
drc-1,2026-12-24,mlse_detector_950/mlse_bank_950/mlse_bank_eco/mlse_bank_eco_950,rule deck,,,,,0,,b5f10bb,further rule-deck draws on release 1.1's layouts (signoff-10's GDS): partition 950 seeds 2-9 (94 of 120 windows with the run's draw); 950 top and both ECO revisions seeds 2-3 (571-576 of 1365); every draw passed
place-7,2026-12-24,mlse_detector_950/mlse_bank_950/mlse_bank_eco_950,sign-off timing,0.071/0.103/0.010,0.000,0.009/0.011/0.011,,,4704/1412/1390,776c067,setup repair of the 950 MHz partition without hold cells (HB*): rebuffer HB 345 -> 0; partition setup +0.060 -> +0.071 ns; top and ECO laid out again on the new views (ECO est_power[1] +0.010 ns behind six hold cells of the top); 850 MHz layouts byte-identical; figures recorded by signoff --only ... --record
signoff-11,2026-12-25,all six,sign-off,0.066/0.186/0.070/0.071/0.103/0.010,0.000,0.012/0.012/0.012/0.009/0.011/0.011,,0,11759/129074,2d878bd,release run with --release at 2d878bd (place-7 layouts at 950 MHz): SIGNOFF PASS at all six (record passed); 850 MHz every step passed; 950 MHz own flat-timing check failed (hold -1.1 ps at FF on haddr inputs of the top); not a release; the 950 MHz setting reverted, release 1.1 stays b5f10bb
flat-2,2026-12-25,mlse_bank/mlse_bank_950,flat timing,,,,,,,dacc093,flat timing check in the open timer with OpenROAD's extraction and the top's constraints read with the partition as its view; worst paths inside the top equal to sign-off's to 0.1 ps (16 a top: release 1.1 at both grades and dacc093 at 950 MHz); the old check read -46 to +0.2 ps apart; self-test 6 of 6
place-8,2026-12-25,all six,sign-off timing/power/placement,0.054/0.160/0.085/0.071/0.130/0.030,0.000,0.011/0.011/0.011/0.009/0.011/0.011,,,4691/1360/1344/4704/1392/1379,dacc093,hold cells barred from setup repair in both grades' partitions (setup_repair_dont_use {HB*}): partition HB 972/769 -> 498/515 (setup repair 392/345 -> 0); 950 MHz partition 35.88 -> 36.21 mW (clock network +0.22 mW) and 950 MHz top cell area 1392.2 um2, both above release 1.2's goals; top scan hop bar 180 -> 190 um; signoff --only slack,power,placement
hold-1,2026-12-25,mlse_bank/mlse_bank_eco/mlse_bank_950/mlse_bank_eco_950,sign-off timing,0.159/0.087/0.133/0.037,0.000,0.011/0.011/0.011/0.011,,,,9fea843,global-route hold repair of the top no longer pads sample and estimate inputs that meet the margin; hold-repair HB 1581/1526/1640/1630 -> 1169/1114/1126/1129; inputs' median hold at FF +43..+49 -> +28..+34 ps; aim (no input over one hold cell's delay) not met; signoff --only slack
power-1,2026-12-25,mlse_detector/mlse_detector_950,sign-off power/slack/electrical,0.063/0.042,0.000,0.011/0.011,,,,86a2397,power recovery in the partition (repair_timing -recover_power, 25 ps kept, global routes and extracted detailed routes), case_ports for the scan enable, leaf clusters of 64 within 60 um: partition power 33.58 -> 33.42 mW (850 MHz, standard cells -1.25% against release 1.1; aim 3% not met) and 36.21 -> 35.78 mW (950 MHz, -0.77% against release 1.1); electrical passes at 850 MHz again (scan-enable slew)
top-1,2026-12-25,mlse_bank/mlse_bank_eco/mlse_bank_950/mlse_bank_eco_950,sign-off timing/power/placement,0.167/0.110/-0.010/0.003,,0.008/0.011/-0.004/0.006,,,1354/1354/1355/1334,72fcc09,tops on the partitions of power-1 (signoff --only slack,power,placement,goals[,frozen]): power 272.51/272.65/292.06/292.12 mW under release 1.2's goals; 950 MHz base fails setup -10.0 ps (u_detector_4/rst_n) and hold -3.9 ps (est_subcarrier[2]), which the flat check reads too; flow's own timing read +9.9/+4.9 ps
top-1,2026-12-25,mlse_bank/mlse_bank_eco/mlse_bank_950/mlse_bank_eco_950,sign-off timing/power/placement,0.162/0.105/0.005/0.017,0.000,0.011/0.011/0.007/0.007,,,1359/1377/1384/1366,d667245,setup and hold repair on sign-off's parasitics at the end of the top's detailed-route stage: all four tops pass sign-off timing; power 272.51/272.69/292.11/292.18 mW and area under release 1.2's goals; 950 MHz top hold cells 2738 (release 1.1 2513); flat check of the 950 MHz base passed
repair-1,2026-12-25,all six,sign-off timing/placement/power,0.045/0.198/0.061/0.038/0.061/0.015,0.000,0.011/0.011/0.011/0.010/0.005/0.012,,,4651/1369/1387/4693/1371/1357,30da327,four RTL defects mended with tests that failed before (b297961; f2093b4): partition power-up reset, writes in a core reset, est_ready at reset entry, broadcast starvation; top scan hops within 180 um (165.1/148.3 um); detailed-route hold repair pads only ends below 8 ps (top area 1418/1416 -> 1369/1371 um2); partition power 33.72/36.16 mW over release 1.2's goals (trials e1 e2 e3 in the record)
signoff-12,2026-12-25,all six,whole sign-off,0.045/0.198/0.061/0.038/0.061/0.015,0.000,0.011/0.011/0.011/0.010/0.005/0.012,,0/0/0/0/0/0,4651/1369/1387/4693/1371/1357,7d3f59e,make signoff SIGNOFF_FLAGS=--record on the layouts of 30da327: SIGNOFF FAIL at all six on release 1.2's power goals alone (33.717/274.98/275.18/36.158/295.09/295.18 mW) and at the tops on levels; every other check passed; own checks passed; hand-off refused
mut_final,2026-12-25,mlse_bank,coverage and mutants,,,,,,,0776d47,signoff --only coverage,mutants -j 4 with case C of the broadcast test: top mutant 12 caught; 29 of 30 and 18 of 20 mutants; 99.7% of lines and branches; survivors 5 90 103
power-2,2026-12-25,mlse_detector/mlse_detector_950,sign-off placement/slack/electrical/power/clocks,0.046/0.068,0.000,0.012/0.009,,,4704/4728,e415bb2,each SRAM's clock behind its own gate opened by the chip enable (ba02c16) and hung on the register tree in place of its clock buffer (e415bb2): partition power 33.72 -> 30.33 mW (850 MHz) and 36.16 -> 32.34 mW (950 MHz); hold cells 525 -> 640 and 481 -> 603; ICGx8DC trial at 850 MHz 30.29 mW with 564 hold cells (not taken)
area-1,2026-12-26,mlse_bank_950/mlse_bank_eco_950,whole sign-off,0.009/0.003,0.000,0.012/0.012,,,1380/1385,4c38252,950 MHz top over its area goal (1399.5 um2) after the partition changed: power recovery on the global routes with cells sized only (57977f8; a trial that also removed buffers ended -264.7 ps); ECO estimate inputs -6.9 ps at SS mended by sizing down hold cells on their chains (511e5a4); ECO split 700/400/900 of its 2000 cells (4c38252)
signoff-13,2026-12-26,all six,whole sign-off,0.046/0.108/0.034/0.068/0.009/0.003,0.000,0.012/0.011/0.011/0.009/0.012/0.012,,0/0/0/0/0/0,4704/1374/1359/4728/1380/1385,c8051dc/511e5a4/4c38252,SIGNOFF PASS at all six (850 MHz and the 950 MHz partition by make signoff at c8051dc; the 950 MHz tops of area-1 at 511e5a4 and 4c38252); own checks passed at both grades; four hand-offs built
repair-2,2026-12-26,mlse_bank/mlse_bank_eco/mlse_bank_950/mlse_bank_eco_950,layout trials (make final-bank final-eco),,,,,,A 1435/1426/1443/1433; B 1435/1431/1391/1381,815e691,TARGET_P writes in a core reset kept in the register file: A with eight held entries beside the status copy (+95 flops) and B in the status copy of the table (+9 flops); both over release 1.2's area goals at 850 MHz; B taken; tests reset_targets and reset_target_edge failed before (146 and 221 wait states; 7 of 21 writes lost) and pass; review faults T1 and T2 mended at 8683a02 with test reset_twice and the held-data check
area-2,2026-12-26,mlse_bank/mlse_bank_eco/mlse_bank_950/mlse_bank_eco_950,layout trials (make final-bank final-eco),0.217/0.085/0.119/-0.003,,0.011/0.012/0.009/0.008,,,1316/1346/1216/1248,8fc5891,the router's cures against switching neighbours left out of the top from the clock tree on (the global-route limit repair had buffered 2124 to 2238 nets with about 2500 cells); the ECO's chain repair takes them back; flow figures on the router's extraction at 8683a02 (sign-off's in signoff-14)
signoff-14,2026-12-26,all six,whole sign-off,0.046/0.221/0.079/0.068/0.102/0.016,0.000,0.012/0.011/0.011/0.009/0.010/0.010,,0/0/0/0/0/0,4704/1316/1346/4728/1216/1248,8683a02/1d788d5,SIGNOFF PASS at all six: partitions by make signoff at 8683a02; tops by make signoff-grade with the tops' steps at 1d788d5 after the first top runs failed crossings on two unlisted register-file flops; own checks passed at both grades; four hand-offs built
repair-3,2026-12-26,mlse_bank/mlse_bank_eco/mlse_bank_950/mlse_bank_eco_950,layout and scratch sign-off (make final-bank final-eco; signoff --only timing and logic checks),0.170/0.055/0.006/0.010,0.000,0.011/0.011/0.011/0.009,,,1327/1373/1351/1359,f38e482,TARGET_P entries of a core reset: every reload transfer carries all held writes (4163ed8); held writes in own registers and kept 3 hclk after the reload; a TARGET write waits for the last one (a978487) and ends the reload (f38e482); tests reset_twice_late and reset_reload_time failed on a1833c5 and reset_edge_late and reset_crossed on later RTL and pass; flow bf6e58e: chain heads keep off their partition and constant outputs get port buffers
signoff-15,2026-12-26,all six,whole sign-off,0.046/0.170/0.055/0.068/0.006/0.010,0.000,0.012/0.011/0.011/0.009/0.011/0.009,,0/0/0/0/0/0,4704/1327/1372/4728/1351/1359,f38e482,SIGNOFF PASS at all six at f38e482: partitions by make signoff; the four tops by make signoff-bank and signoff-eco side by side (the 950 MHz ECO run again alone after running out of memory); then the rest of make signoff-grade; own checks passed at both grades; four hand-offs built
