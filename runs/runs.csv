run,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,area_um2,cells,note
001,placement,-28.0,-111.7,not run,not run,not run,23999,60799,"8 knees, ideal clocks, SS hi"
002,gds,31.4,0.0,6.8,0,0,not read,65691,"SS hi setup, hold worst of SS and FF in hi; sign-off electrical fails port_buffers"
003,gds,25.7,0.0,1.1,0,0,24486,65739,"flow's own SS hi setup and worst hold at FF (shift); sign-off setup 32.7 ps, hold 0.3 ps, DRC 0"
004,gds,29.6,0.0,5.7,0,0,24522,66112,"flow's own SS hi setup and worst hold at FF (all modes); sign-off setup 35.8 ps, hold 5.6 ps"
005,signoff,35.8,0.0,5.6,0,0,24522,66112,"full sign-off on the frozen RTL; every check passed but exceptions, which met an SDC line shift during the run"
006,signoff,35.8,0.0,5.6,0,0,24522,66112,"whole sign-off repeated on the same layout: SIGNOFF PASS"
007,signoff,35.8,0.0,5.6,0,0,24522,66112,"make signoff on a clean checkout of 2bda469: SIGNOFF PASS and every own check passed"
008,gds,42.5,0.0,8.2,0,0,24221,62777,"hold buffers traced to their cause: chains by clock leaf keeping their last flops, SRAM clocks on the tree's third level, 5 ps SRAM derate margin, setup aim 20 ps; 1,309 hold buffers against 4,654; flow's own SS hi setup and worst hold at FF"
009,signoff,48.5,0.0,7.9,0,0,24221,62777,"whole sign-off on the layout of run 008 (commit fa38ae2) with --record: SIGNOFF PASS with the latency and outline goals"
010,signoff,48.5,0.0,7.9,0,0,24221,62777,"make signoff on a clean checkout of 54b6898: SIGNOFF PASS with record 21 of 21 and every own check passed"
011,signoff,48.5,0.0,7.9,0,0,24221,62777,"first release candidate: make signoff RELEASE=1 on a clean checkout of f383c7a, SIGNOFF PASS under the release bars, every own check passed, nine timing views held to the layout"
012,signoff,48.4,0.0,9.0,0,0,24243,62974,"scan capture timed: ring tree delayed at its root, capture hold repaired after the tree (138 buffers); whole sign-off with --record: SIGNOFF PASS, capture hold +9.2 ps at FF"
013,signoff,48.4,0.0,9.0,0,0,24243,62974,"release 1.0: make signoff RELEASE=1 on a clean checkout of 73d4b13, SIGNOFF PASS under the release bars with record 21 of 21, every own check passed, capture hold +9.2 ps at FF"
014,signoff,48.4,0.0,9.0,0,0,24243,62974,"power and IR of the release 1.0 layout under the release 1.1 limits: power_mw 67.49, logic 32.09 mW over the streaming window, IR 0.71%; own lo and idle measurements added"
015A,power,not run,not run,not run,not run,not run,24243,62974,"Vt recovery alone on the release 1.0 layout (6,868 cells to LVT, 3.3% SLVT): logic 31.56 mW, power_mw 66.96; power measured only"
015B,gds,20.3,0.0,6.5,0,0,23914,58967,"gates of the plan (copies, ring, cursor buffer) and Vt stage: logic 28.10 mW misses 28.0, power_mw 61.02; clk_pix skew at SS 82.2 ps misses 80; sign-off slack and hold"
015C,gds,15.0,0.0,24.4,0,0,23913,59307,"two more gates below the root (cursor write path, curve write data): logic 26.77 mW, power_mw 59.72, skew at SS 75.9 ps; flow's own SS hi setup after the Vt stage and SS hold"
016,signoff,20.5,0.0,6.7,0,0,23913,59307,"whole sign-off on attempt C of run 015: every check passed but rtl, which met a $mem_v2 cell from the gated FIFO entries; SIGNOFF FAIL; the pins had moved against release 1.0"
017,signoff,20.1,0.0,10.2,0,0,23934,59328,"whole sign-off with --record after the packed FIFO and the pins of release 1.0: SIGNOFF PASS, power_mw 59.90, logic 26.96 mW; 3,028 hold buffers, 1,076 of them at the cursor buffer inputs"
018,signoff,18.5,0.0,4.7,0,0,23890,58499,"release 1.1 layout, cursor buffer gate tapped a level nearer the root: whole sign-off with --record, SIGNOFF PASS, power_mw 59.84, logic 26.90 mW, 2,291 hold buffers, every own check passed"
019,signoff,18.5,0.0,4.7,0,0,23890,58499,"release 1.1: make signoff RELEASE=1 on a clean checkout of 5165a75, SIGNOFF PASS under the release bars with record 22 of 22, every own check passed, DEF equal to run 018"
020,signoff,20.1,0.0,8.0,0,0,24072,59109,"base of release 1.2 with 46 spare clusters (966 cells): whole sign-off with --record, SIGNOFF PASS, power_mw 60.02, logic 27.08 mW, skew 48.1 ps at SS, 2,870 hold buffers, every own check passed"
021,signoff,20.1,0.0,7.2,0,0,24072,59155,"ECO 1 on the run 020 base, 46 spares used and 92 nets rerouted in M1 to M7: whole sign-off of signoff/ovl_eco.toml with --record, SIGNOFF PASS, frozen base layers, pins, outline, V7 to M9, every own check passed"
022,signoff,20.1,0.0,7.2,0,0,24072,59155,"release 1.2: make signoff RELEASE=1 on a clean checkout of 11f4574 (128 min), base and ECO layout both SIGNOFF PASS under the release bars with record 22 of 22, every own check passed on both, DEFs equal to runs 020 and 021"
023,gds,15.1,0.0,8.2,0,0,,61783,"revision 2 (ECO 1 folded in) at clk_hi 841 ps: placed -35.3 ps (cursor stage 30), Vt stage to 5.4% SLVT; sign-off power, ir, slack, clocks, electrical passed at both grades: logic 27.50 mW at 943 ps, 30.76 mW at 841 ps, setup +18.0 ps at 841 ps, hold +8.2 ps, 2,490 hold buffers; area not kept"
024,gds,15.0,0.0,9.7,0,0,,62453,"blender stage 20/21 and cursor stage 30/31 rebalanced across their registers: placed -50.0 ps (tone map gain fanout before repair), routed +29.2 ps before the Vt stage; sign-off at 943 ps power_mw 60.39, logic 27.46 mW, hold +9.7 ps; 2,709 hold buffers; area not kept"
025,gds,15.0,0.0,9.0,0,0,24263,61903,"no hold margin of its own at the SRAM clock pins: 2,417 hold buffers (SRAM write data 655 from 896); sign-off at 943 ps power_mw 60.36, logic 27.43 mW, hold +9.0 ps; release 2.0 candidate"
026,signoff,19.7,0.0,9.0,0,0,,61903,"whole sign-off of run 025 at both grades with --record: both SIGNOFF PASS, 28 checks each; setup +121.7 ps at 943 ps and +19.7 ps at 841 ps; 60.36/27.43 mW and 67.82/30.68 mW; own clock check failed at SS in hi, 84.2 ps over every sink (two curve SRAMs early)"
027,signoff,19.4,0.0,7.9,0,0,,62389,"SRAM clock lead bounded at 50 ps at SS by delay buffers on the SRAM's own net (4 SRAMs, one each): own skew at SS 64.0 ps; both SIGNOFF PASS with --record, 60.35/27.42 mW and 67.81/30.67 mW; 2,751 hold buffers (SRAM write data 655 to 878); area not kept"
028,signoff,19.0,0.0,6.4,0,0,24279,62367,"hold repair margin 0 at both repairs (trial with 0 at the tree only: 2,297 buffers, not signed off): 2,084 hold buffers, 22 fewer cells (setup repair remapped 1,815); both SIGNOFF PASS with --record, 60.35/27.42 mW and 67.81/30.67 mW, own skew 62.9 ps, every own check passed; release 2.0 candidate"
029,signoff,19.0,0.0,6.4,0,0,24279,62367,"release 2.0: make signoff RELEASE=1 on a clean checkout of 34b0cb7 (58 min), ovl and ovl_1188 both SIGNOFF PASS under the release bars with record 22 of 22, every own check passed, DEF equal to run 028; CI from a fresh clone passed in 6 min 38 s"
030,bench,not run,not run,not run,not run,not run,not run,not run,"setting coverage of the cases (make check-settings): 144 of 1,526 setting bits not checked at both values on the seven cases, none with the new settings_sweep case; --only lock,design,bench,coverage,mutants at both grades on ff525c3: mutants 30 of 30 and 19 of 20 (survivor 90 alone, run 028's survivor 4 caught as number 5), lines 756 of 762, branches 263 of 268"
031,power,not run,not run,not run,not run,not run,24279,62367,"scan shift power of the run 028 layout, make power-shift: 10.32 mW at TT and clk_scan 100 MHz over 684 clocks of random shift after a random fill, 4.01 mW SRAMs (Liberty), 6.30 mW logic, chain flops toggling 50.14% of clocks; second seed 10.29 mW; power-shift-fault failed all six broken inputs"
032,gds,15.0,0.0,4.0,0,0,24134,60659,"hold buffers and remapped cells of run 028 traced (1,402 of 2,084 buffers not needed once routed, 7,515 cells changed by the global-route repair on paths that met); trials A to H: gain register copy per channel (placed -46.2 ps), hold repairs pad only misses, repairs change failing paths only, capture only between trees, placement repair below -4% (placed -20.4 ps), routed hold repairs at 4 ps; trial H 797 hold buffers, hold at FF +4.0 ps by the flow; trials D to F missed hold, C to G not kept"
033,signoff,17.5,0.0,1.9,0,0,24134,60659,"release 2.1 candidate, trial H of run 032 built from commit 012357b: both SIGNOFF PASS with --record, 60.38/27.46 mW and 67.84/30.72 mW, setup +119.5 and +17.5 ps, hold +1.9 ps, 797 hold buffers, 59,630 routed cells, placed -20.4 ps, own skew 72.0 ps, every own check passed"
034,signoff,17.5,0.0,1.9,0,0,24134,60659,"release 2.1: make signoff RELEASE=1 on a clean checkout of a78c39f (46 min), ovl and ovl_1188 both SIGNOFF PASS under the release bars with record 22 of 22, every own check passed, DEF equal to run 033; CI from a fresh clone passed in 5 min 56 s"
035,review,-14.5,-69.1,not run,16,not run,9438,not read,"compact outline at placement and on global routes, trials A to H3: density 0.70 placed -41.2 ps (cells over the last SRAM), 0.78 -10.6 ps, lower stopping overflow and routing capacity seen by placement worse, pins from release 1.0's table packed below the cursor buffer 54 tracks of overflow, spread over the east edge (H3) -20.3 ps placed and -14.5 ps on global routes with the spare grid cut at the band's edge; setup and overflow on global routes, area of placed cells"
036,analysis,not run,not run,not run,not run,not run,not read,not read,"own skew rise of release 2.1 (62.9 to 72.0 ps at SS) traced on run 028 and 033 databases and four trees: the tree builder's answer to a placement moved up to 1 um by the placement repair; no script fault, base unchanged"
037,signoff,18.3,0.0,2.7,0,0,24132,60548,"release 3.0 candidate: four whole sign-offs with --record, all SIGNOFF PASS; base DEF equal to run 033 (figures unchanged); compact: setup +120.2 and +18.3 ps, hold +2.7 ps, 60.39/27.45 and 67.84/30.69 mW, IR 0.87% and 0.98%, 649 hold buffers, 59,740 routed cells, own skew 74.3 ps; peaks 18.1, 19.3, 16.7 and 16.7 GB side by side by outline; every own check of the compact layout passed"
038,signoff,17.5,0.0,1.9,0,0,24134,60659,"release 3.0: make signoff RELEASE=1 on a clean checkout of 5138b0c (67 min), ovl, ovl_1188, ovl_compact and ovl_compact_1188 all SIGNOFF PASS under the release bars with record, base DEF equal to run 033, compact DEF equal to run 037, peaks 17.2/17.5/16.4/16.8 GB, every own check of both layouts passed; CI from a fresh clone passed in 9 min 19 s"
039,signoff,19.3,0.0,2.0,0,0,not read,not read,"release 3.1 candidate (mends of release 3.0's RTL): plane valid masked and cleared when disabled, clock mux v2.2 (30 flops), curve FIFO pointer cleared only under the link reset, ring-side copies reset two ring clocks late; both layouts rebuilt; four whole sign-offs with --record all SIGNOFF PASS: setup +122.1/+20.1 ps base, +121.3/+19.3 ps compact, hold +2.0/+2.0 ps; 60.41/27.48 and 67.87/30.74 mW base, 60.26/27.34 and 67.70/30.57 mW compact; survivors 96 and 102 (102 killed by case ring_reset_values after this run)"
040,signoff,19.3,0.0,2.0,0,0,24124,62007,"release 3.1: make signoff RELEASE=1 on a clean checkout of e3216ec (71 min), ovl, ovl_1188, ovl_compact and ovl_compact_1188 all SIGNOFF PASS under the release bars with record against run 039, DEFs equal to run 039's; every own check of both layouts passed: own skew at SS 34.7 ps base and 41.3 ps compact, hold buffers 2,487 and 1,396 (1,461 and 502 on SRAM write data), SLVT 5.5% and 5.6%, scan shift 10.40 and 10.20 mW; survivor 96 alone; peaks 17.1/21.6/17.2/17.4 GB; CI from a fresh clone passed in 9 min 29 s; area is sign-off's cell area plus the macros and cells the own placed count, both of the base"
041,signoff,19.3,0.0,2.0,0,0,24124,62007,"release 3.2 (documents only against 3.1: interface 6 and 11, block specification 5.3 and 6.1): make signoff RELEASE=1 on a clean checkout of 473a2d4 (68 min), ovl, ovl_1188, ovl_compact and ovl_compact_1188 all SIGNOFF PASS under the release bars with record, DEFs equal to runs 039 and 040, sign-off figures and every own check result line equal to run 040's; survivor 96 alone; peaks 17.3/17.9/19.1/16.3 GB; area is sign-off's cell area plus the macros and cells the own placed count, both of the base"
