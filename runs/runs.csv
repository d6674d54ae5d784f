run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,commit,notes
slice_trial_synthesis,nlm_slice,synthesis,,,,,,341784,6a4f9be,"DIST_BITS 7: 25,258 cells without buffers and ties (26,525 total); DIST_BITS 6: 23,533; DIST_BITS 8: 27,048"
slice_first_place,nlm_slice,detailed placement,-0.046,-0.142,0.064,,,402628,9a200d2,"58.2% utilisation, ideal clocks, slow corner with OCV and 0.25 ns uncertainty"
top_first_place,nlm_top,detailed placement,0.149,,-0.711,,,,9a200d2,"6,895 cells without buffers; hold misses on m_axis against the tone-mapping clock, SRAM inputs and scan_out before the clock tree"
flat_first_checks,flat,"slice 4_cts, top 3_place",-30.902,-15891.139,-32.950,,,,0bcbbca,"estimated parasitics; top has no clock tree; channel u_slice2-u_slice3 40.32 um; slice utilisation 63.4% at the tree; scan and four-state pass"
nlm_slice_clock_tree,nlm_slice,clock tree,0.084,0.000,0.014,,,397802,b1a3c54,"placement estimates; clk_pix registers 1.50 to 1.99 ns at slow; tree area 31,752 to 15,642 um2 with buf_4 leaves and no dummy loads; free branches 0.1 ns early"
nlm_slice_first_route,nlm_slice,signed off,0.334,0.000,-0.035,0,0,414808,716fd73,"die 699.84 x 960.12 um, 63.6% routed; removal -0.035 and hold -0.025 ns at fast on free pin registers; clock 8.77 of 20.14 mW"
nlm_slice_second_route,nlm_slice,signed off,0.272,0.000,-0.013,0,0,400179,b1a3c54,"die 699.84 x 1016.82 um, 57.9% routed; one hold miss cfg_load to load_q at fast; clock pins without driving cell"
nlm_slice_hold_eco,nlm_slice,signed off,0.256,0.000,0.042,0,0,400322,1deffb1,"hold ECO added 3 delay cells; every check passed, only stale pending rows failed; clock 1.78 ns, skew 0.32 ns at slow"
nlm_slice_signoff,nlm_slice,signed off,0.256,0.000,0.042,0,0,400322,5bc2c58,"SIGNOFF PASS, 28 checks passed, 6 not applicable"
nlm_top_first_route,nlm_top,signoff run (partial),-1.522,-31.91,0.000,0,0,207589,aa4eac5,"routed clean; hold ECO 46 cells; final netlist unreadable (channel_0 wire and cell); 194 nets without full parasitics; clk_pix skew 1.015 ns with derates"
nlm_top_signoff,nlm_top,signed off,0.132,0.000,0.028,0,0,212043,b28faa1,"SIGNOFF PASS, 30 checks passed; ECO: 21 drivers strengthened, scan_en line, clock trim, 11 hold cells, 5 diodes; make checks: all pass but clk_pix skew 0.637 ns at slow"
scan_en_ring_slice,nlm_slice,signed off,0.295,0.000,0.029,0,0,400142,947c995,"scan_en into the ring flops held to 6.5 ns; a first run without the pre-tree allowance stopped after the tree at -0.219 ns on 24 endpoints; SIGNOFF PASS, recorded"
nlm_top_limits_round_before,nlm_top,signoff run,0.053,0.000,0.005,0,0,213220,947c995,"top on the new slice views; SIGNOFF FAIL on electrical alone: loads of 317 and 308 fF (limit 300) on two nets rerouted by the hold and antenna rounds"
nlm_top_limits_round,nlm_top,signed off,0.122,0.000,0.008,0,0,213502,fd3160b,"ECO round 4 strengthened 14 drivers, antenna rounds after it 3 diodes; SIGNOFF PASS, recorded; make flat-timing passes in both modes"
release_run_3,both,signoff (clean checkout),0.122,0.000,0.008,0,0,213502,fd3160b,"make signoff PASS in 6,082 s: SIGNOFF PASS nlm_slice (setup +0.295, hold +0.029) and nlm_top; every project check passes, flat timing +0.122 / +0.008 ns; release 1.1"
antenna_strict_slice,nlm_slice,strict antenna deck (by hand),,,,,0,,fd3160b,"kit antenna deck without diode credit on the slice's own GDS: 0 items in 287 s on one thread; largest ratio 170.3 (Metal3, clkbuf_leaf_51_u_config.clk_load/A)"
merged_drc,nlm_top,sign-off DRC decks on the merged GDS (by hand),,,,,5926,,fd3160b,"nine deck runs, 2 h 3 min on at most six threads; 806 M1.b where the two SRAMs of each bank abut (project, floorplan gap proposed), 5,120 metal1_pin_Offgrid of the kit's SRAMs; nothing in or at the slices"
spare_cells_slice,nlm_slice,signed off,0.232,0.000,0.052,0,0,408982,00ccc8a,"20 spare clusters, 8,237 um2 (2.01%), farthest register 128.1 um; earlier attempts stopped in the clock tree hook (spare gate without output net) and failed sign-off on tie net names and unconnected supplies; SIGNOFF PASS, recorded"
merged_drc_gap,nlm_top,DRC by hand,,,,,5120,,b06d384,"sign-off main tables on the merged GDS after the SRAM gap: M1.b 806 to 0, 5,120 off-grid pins of the kit's SRAMs; wells deck 0; 1,142 s and 399 s"
release_run_4,both,signoff (clean checkout),0.143,0.000,0.006,0,0,219470,b06d384,"make signoff FAIL in 5,504 s: SIGNOFF PASS nlm_slice with release bars; nlm_top FAIL on the clock slew of spare_c27_sdfrbpq_1_0 (242 ps at typical) and on its unrecorded figures; every project check passed"
spare_clock_top,nlm_top,signed off,0.039,0.000,0.010,0,0,219693,710c336,"each top spare flop on the clock of its nearest register (c27 on clk_ring); SIGNOFF PASS, recorded; worst setup u_stream_in.step_column[0] to u_ring_ctrl.u_config.status_flags[2]"
release_run_5,both,signoff (clean checkout),0.039,0.000,0.010,0,0,219690,710c336,"make signoff PASS in 5,864 s: SIGNOFF PASS nlm_slice and nlm_top with release bars; every project check passes, spares included; flat timing +0.039 / +0.010 ns; skew 0.501 ns; release 1.2"
long_flag_trial_1,nlm_top_long_flag,metal-only change (trial),0.024,0.000,,0,,219693,eef085a,"four spares of c17, in_last direct: its flop drives 359 fF (limit 300); extracted parasitics of the routed trial, slow"
long_flag_eco,nlm_top_long_flag,signed off,0.263,0.000,0.010,0,0,219693,9788f12,"release 1.3 change on release 1.2's database: six spares (c04, c05, c17), 22 pins moved, 22 nets rerouted, no cell added, removed, resized or moved; SIGNOFF PASS, recorded (runs/long_flag_eco)"
release_run_6,all,signoff (clean checkout),0.263,0.000,0.010,0,0,219693,fe95464,"release 1.3, begun at 7773e07: stopped at the change's first stage (folders), make signoff again at ef82036: SIGNOFF PASS nlm_slice, nlm_top and nlm_top_long_flag with release bars, every project check on both tops; the change's views at fe95464 after the stamps took VIEWS_VARIANT; every faulty input refused"
merged_lvs_slice,nlm_slice,LVS of the slice's GDS (make merged-lvs),,,,,,,192db0a,"kit's KLayout LVS, deep mode, against write_cdl of 6_final.odb: PASS, 27,695 nets and 27,599 instances of nlm_slice matched, nothing unmatched; extraction 1,065 s on one thread"
merged_lvs_1_2,nlm_top,LVS of the merged GDS (make merged-lvs),,,,,,,192db0a,"release 1.2: PASS, 110 of 110 circuits, 55,550 nets and 41,118 instances matched, SRAMs at their pins (kit's SRAM GDS does not match its CDL in RSC_IHPSG13_CDLYX1_DUMMY and RSC_IHPSG13_WLDRVX8); extraction 2,959 s; merged-lvs-bad refused two nets swapped at an SRAM"
merged_lvs_1_3,nlm_top_long_flag,LVS of the merged GDS (make merged-lvs),,,,,,,192db0a,"release 1.3: PASS, 110 of 110 circuits, 55,550 nets and 41,118 instances matched, SRAMs at their pins; extraction 2,986 s"
release_run_7,all,signoff (clean checkout),0.263,0.000,0.010,0,0,219693,7a9e152,"release 1.3, one uninterrupted make signoff PASS in 6,842 s: SIGNOFF PASS nlm_slice, nlm_top and nlm_top_long_flag with release bars, every project check on both tops, views of both tops; digests equal the sixth run; every faulty input refused"
load_reset_trial_1,nlm_top_load_reset,metal-only change (trial),-1.526,-14.440,,0,0,219693,e54a708,"every load of bypass on passing: in_valid to the SRAMs' A_MEN through the new a21oi misses at 16 endpoints; fanout 9 on the flop's reset and scan_en branches (limit 8); extracted parasitics of the sign-off, slow"
load_reset_eco,nlm_top_load_reset,metal-only change,0.253,0.000,0.010,0,0,219693,4b6cefd,"release 1.4 change on release 1.3's database: four spares (c17, c18) and the ring synchroniser's reset pin on a tie-high, 27 pins moved, 17 nets rerouted, no cell added, removed, resized or moved; sign-off checks that could run without the slice's folder pass (runs/load_reset_eco)"
merged_lvs_1_4,nlm_top_load_reset,LVS of the merged GDS (make merged-lvs),,,,,,,4b6cefd,"release 1.4: PASS, 110 of 110 circuits, 55,550 nets and 41,118 instances matched, SRAMs at their pins; extraction 5,254 s beside the release run"
release_run_8,all,signoff (clean checkout),0.253,0.000,0.010,0,0,219693,d8ae5c9,"release 1.4: SIGNOFF PASS nlm_slice, nlm_top and nlm_top_long_flag with release bars; nlm_top_load_reset failed only on record (no row), passed (32) when run again on the same build after 1a9d157 recorded the row; checks, checks-long-flag and checks-load-reset PASS (flat +0.253 / +0.010 ns), clock hand-off and views of release 1.2 and clock hand-off of 1.3 PASS; views of 1.3 and 1.4, 1.4's clock hand-off and the faulty inputs unfinished at 18:41 UTC, when the session had to land"
merged_decks_1_4,nlm_top,merged DRC and antenna decks,,,,,0,,8257f5c,"release 1.4 merged GDS 4752d212e9890650: 12 of 12 decks PASS; only the kit's 5,120 metal1_pin_Offgrid vertices inside its SRAMs; antenna and strict antenna 0 items, margin copy largest ratio 189.3 at the top; back/front/wells commands from the ninth run's release sign-off, extra0-5 from a drc-only run of the working build"
ring_reset_timing_1_4,nlm_top,ring reset timing report,,,,,,,ec566aa,"make ring-reset-timing on release 1.4's sign-off folder: assertion at the five move-deciding pins 3.918-5.567 ns (slow) and 1.556-2.183 ns (fast) after the clk_ring edge; removal slack >= 2.471 (slow) and 0.835 (fast), recovery >= 35.360 ns"
release_run_9,all,signoff (clean checkout),0.253,0.000,0.010,0,0,219693,8257f5c,"release 1.4, one uninterrupted make signoff PASS in 13,864 s: SIGNOFF PASS nlm_slice (29), nlm_top (31), nlm_top_long_flag (32) and nlm_top_load_reset (32) with release bars; checks, checks-long-flag and checks-load-reset PASS (1.4 flat +0.253 / +0.010 ns); clock hand-off and views of the three tops PASS; digests equal the seventh and eighth runs; every faulty input refused, ring-spread PASS and ring-spread-bad refused, done after 15,364 s; both ECO stages ran a second time after their sign-offs (design description written after the stage), same digests"
release_run_10,all,signoff (clean checkout),0.253,0.000,0.010,0,0,219693,d8c5cf8,"release 1.4, one uninterrupted make signoff PASS in 16,078 s: SIGNOFF PASS nlm_slice (29), nlm_top (31), nlm_top_long_flag (32) and nlm_top_load_reset (32) with release bars; checks, checks-long-flag and checks-load-reset PASS (1.4 flat +0.253 / +0.010 ns); clock hand-off and views of the three tops PASS; each ECO stage ran once; digests equal the seventh to ninth runs; every faulty input refused, ring-spread PASS and ring-spread-bad refused, done after 17,809 s"
