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
