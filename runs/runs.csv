run,stage reached,WNS ps,TNS ps,hold WNS ps,overflow,DRC count,area um2,utilization %,date,commit
synth-1,synthesis (48217 cells at NUM_BANKS 6),+4,,,,,7658,,2026-12-20,78d71de
place-1,placement and trial global route (246 x 123 um),+17.4,0,,0,,,44.8,2026-12-20,78d71de
synth-2,synthesis at NUM_BANKS 4 to 7 (42836 cells at 6),+4,,,,,6475,,2026-12-20,fe71954
place-2,placement (228 x 114 um; CI run),+19.5,0,,,,7746,48.5,2026-12-20,8fdf368
cts-1,clock tree (stopped: no SRAM tap),,,,,,,,2026-12-20,b9b0c72
cts-2,clock tree (stopped: no SRAM tap),,,,,,,,2026-12-20,b9b0c72
cts-3,clock tree,+26.1,0,+5.2,,,,,2026-12-20,b9b0c72
cts-4,clock tree,+19.3,0,+5.1,,,,,2026-12-20,b9b0c72
route-1,GDS,+28.7,0,+2.1,0,0,8097.9,40.5,2026-12-20,35a7c5d
signoff-1,sign-off (stopped: netlist read),,,,,,,,2026-12-20,35a7c5d
route-2,GDS,+28.7,0,+2.1,0,0,8097.9,40.5,2026-12-20,1b0d136
signoff-2,sign-off (FAIL: structure and record),+35.9,0,+2.9,0,0,8097.9,40.5,2026-12-20,1b0d136
route-3,clock tree (stopped: SRAM lead),,,,,,,,2026-12-20,098eef9
route-4,GDS,+27.8,0,+1.6,3,0,8085.7,50.6,2026-12-20,b49f6b4
eco-1,ECO (stock hold repair),+27.8,0,+7.9,3,0,8152.8,51.0,2026-12-20,b49f6b4
eco-2,ECO GDS,+27.8,0,+5.0,3,0,8086.6,50.6,2026-12-20,b49f6b4
signoff-3,sign-off (FAIL: record only),+32.1,0,+4.2,3,0,8086.6,50.6,2026-12-20,b49f6b4
eco-3,ECO GDS,+27.8,0,+5.0,3,0,8086.0,50.6,2026-12-20,b49f6b4
signoff-4,sign-off (FAIL: record only),+32.1,0,+4.2,3,0,8086.0,50.6,2026-12-20,b49f6b4
signoff-5,sign-off (PASS; figures recorded),+32.1,0,+4.2,3,0,8086.0,50.6,2026-12-20,b49f6b4
signoff-6,sign-off from a clean checkout (PASS),+32.1,0,+4.2,3,0,8086.0,50.6,2026-12-20,8fdf368
views-1,hand-off views of the base (signoff-6 layout),,,,,,,,2026-12-20,b168de7
hold-1,ECO GDS (chains in clock-tree order; hold repair at global route on endpoints under the margin),+27.5,0,+5.2,4,0,7891.2,49.4,2026-12-20,0799af5
hold-2,sign-off slack and electrical only (PASS) on hold-1,+35.0,0,+3.3,4,,7891.2,49.4,2026-12-20,0799af5
signoff-7,sign-off of hold-1 (FAIL: equiv; stopped before drc and gatesim),,,,,,,,2026-12-20,0cc4836
hold-3,ECO GDS (restitch tail below shared buffers),+39.6,0,+5.2,2,0,7892,49.4,2026-12-20,7076ef6
signoff-8,sign-off of hold-3 (PASS; figures recorded),+44.6,0,+3.8,2,0,7891.8,49.4,2026-12-20,7076ef6
drop-place-1,placement and trial global route of the final RTL drop,+20.8,0,,0,,8141,51.0,2026-12-20,0d9d54f
drop-1,ECO GDS of the final RTL drop,+35.9,0,+5.0,2,0,8286.8,51.9,2026-12-20,7076ef6
drop-signoff-1,sign-off of drop-1 (PASS; figures recorded; frozen pins and outline),+41.4,0,+1.5,2,0,8286.8,51.9,2026-12-20,7076ef6
views-2,hand-off views of the base (hold-3 layout; signoff-8),,,,,,,,2026-12-20,0afa63b
views-3,hand-off views of the final RTL drop (drop-1 layout; drop-signoff-1),,,,,,,,2026-12-20,0afa63b
release-base,release 1.0 from a clean clone: make signoff and --release (PASS),+44.6,0,+3.8,2,0,7891.8,49.4,2026-12-21,0afa63b
release-drop,release 1.0 from a clean clone: make signoff (PASS; own checks but utilization) and --release (PASS),+41.4,0,+1.5,2,0,8286.8,51.9,2026-12-21,0afa63b
drop-overflow-1,layouts through global route after the tree with eight-input cells padded (base 0 edges over; drop 1 edge M4),,,,1,,,,2026-12-21,working tree before c91e68a
drop-overflow-2,drop through global route with six-input cells padded (3 edges M6 over adjusted capacity),,,,3,,,,2026-12-21,working tree before c91e68a
spares-1,base 1.1 layout to GDS with spares and the crossing delay cells (own checks PASS),+28.1,0,+5.2,0,0,7990.8,50.0,2026-12-21,c91e68a
drop-spares-1,drop 1.1 layout to GDS with spares and the crossing delay cells (own checks PASS),+28.3,0,+5.1,0,0,8390.5,52.5,2026-12-21,c91e68a
signoff-9,sign-off of spares-1 (PASS; 29 checks),+36.4,0,+3.4,0,0,7990.8,50.0,2026-12-21,c91e68a
drop-signoff-2,sign-off of drop-spares-1 (PASS; 30 checks; frozen against spares-1),+37.6,0,+1.7,0,0,8390.5,52.5,2026-12-21,c91e68a
slot-base,frozen-only sign-off of spares-1 against release 1.0's base layout (4 of 4),,,,,,,,2026-12-21,fc58b56
slot-drop,frozen-only sign-off of drop-spares-1 against release 1.0's base layout (4 of 4),,,,,,,,2026-12-21,fc58b56
rehearsal-1,metal-only ECO of the rehearsal change on drop-spares-1 (setup miss on clk_read_data[8]),-34.1,,+3.7,,0,8390.5,52.5,2026-12-21,working tree before 97add94
rehearsal-2,the same with swaps and moves of spares,+0.4,0,+5.1,,0,8390.5,52.5,2026-12-21,working tree before 97add94
rehearsal-3,the same with the routed netlist's pins weighted eight times,+12.0,0,+5.1,,0,8390.5,52.5,2026-12-21,97add94
rehearsal-signoff-1,sign-off of rehearsal-3 (FAIL: rtl on axi_request_address[8] and [9]; gatesim 15 of 24),,,,,,8390.5,52.5,2026-12-21,97add94
rehearsal-4,the window move on the clk-domain loads alone (flow figures),+7.2,0,+5.1,,0,8390.5,52.5,2026-12-21,ab0197c
views-4,hand-off views of the base (spares-1 layout; signoff-9),,,,,,,,2026-12-21,ab0197c
views-5,hand-off views of the final RTL drop (drop-spares-1 layout; drop-signoff-2),,,,,,,,2026-12-21,ab0197c
rehearsal-signoff-2,sign-off of rehearsal-4 (FAIL: electrical port_buffers on rst_n; stopped before its last checks),,,,,,8390.5,52.5,2026-12-21,ab0197c
rehearsal-5,rst_n taken behind its input buffer (flow figures),+11.5,0,+5.1,,0,8390.5,52.5,2026-12-21,853089c
rehearsal-signoff-3,sign-off of rehearsal-5 (29 passed; record had no row; frozen base_layers 0 changes; 81 nets rerouted),+36.7,0,+1.7,0,0,8390.5,52.5,2026-12-21,853089c
release-1.1-base,release 1.1 from a clean clone: make signoff (PASS; record 17/17; own checks PASS) and --release (PASS),+36.4,0,+3.4,0,0,7990.8,50.0,2026-12-21,ab0197c
release-1.1-drop,release 1.1 from a clean clone: make signoff (PASS; frozen 4/4; record 17/17; own checks PASS) and --release (PASS),+37.6,0,+1.7,0,0,8390.5,52.5,2026-12-21,ab0197c
release-1.1-rehearsal,release clone: rehearsal-eco and its sign-off (PASS; frozen 5/5 with base_layers; record 17/17),+36.7,0,+1.7,0,0,8390.5,52.5,2026-12-21,77321ca
rehearsal-equiv-trial-1,equivalence before routing of rehearsal-5's patched netlist: register map with the drop's hints (undecided at 1032 s),,,,,,,,2026-12-21,working tree before dfde4a0
rehearsal-equiv-trial-2,equivalence before routing of rehearsal-5's patched netlist: the rehearsal's hints without the register map (undecided at 1113 s),,,,,,,,2026-12-21,working tree before dfde4a0
rehearsal-equiv-1,equivalence before routing of rehearsal-5's patched netlist: register map and the rehearsal's hints (equal in 23 s),,,,,,,,2026-12-21,dfde4a0
rehearsal-equiv-bad-1,the same on a copy with one AO22's inputs exchanged (undecided at 1200 s: a fail),,,,,,,,2026-12-21,dfde4a0
rehearsal-equiv-bad-2,the same on a copy with one AO21's inputs exchanged (undecided at 1200 s: a fail),,,,,,,,2026-12-21,8694e9c
fast-base-place,spares-1's placed base layout timed under the grade's flow constraints (109 clk endpoints failing),-38.4,-1120.5,,,,,,2026-12-21,dc54182
fast-1,grade synthesized and laid out at 888.9 ps to GDS through the ECO (placement +21.7 ps),+15.7,0,+5.1,0,0,8079.2,50.6,2026-12-21,dc54182
fast-signoff-1,sign-off of fast-1 (FAIL: clocks on scan_lockup_15_0/CLK slew 87 ps at TT; record had no row),+21.9,0,+4.9,0,0,8079.2,50.6,2026-12-21,dc54182
fast-2,lockup latches at the launching flop; crossing hold repair without ports,+32.3,0,+5.1,0,0,8093.6,50.7,2026-12-21,f63412c
fast-signoff-2,sign-off of fast-2 (PASS; 29 checks; hold +0.3 ps on scan_in[13]),+36.5,0,+0.3,0,0,8093.6,50.7,2026-12-21,f63412c
fast-3,hold repaired to 10 ps in every stage (own checks PASS),+31.0,0,+10.0,0,0,8106.7,50.8,2026-12-21,c10d34f
fast-signoff-3,sign-off of fast-3 (PASS; 29 checks; frozen 4 of 4 against spares-1; --record),+35.1,0,+5.9,0,0,8106.7,50.8,2026-12-21,c10d34f
views-6,hand-off views of the speed grade (fast-3 layout; fast-signoff-3),,,,,,,,2026-12-21,c10d34f
rebuild-1.1-check,base and drop rebuilt from a clean clone after the grade's changes to shared scripts (final DEFs byte for byte release 1.1's),,,,,,,,2026-12-21,f63412c
clock-report-base-12,clock report with register paths only on spares-1's final layout (PASS; lead 40.3 / lag 60.6 ps at FF; crossing setup +125.0 ps at SS),,,,,,,,2026-12-21,be50c01
clock-report-drop-12,clock report with register paths only on drop-spares-1's final layout (PASS; lead 43.8 / lag 60.9 ps at FF; crossing setup +95.4 ps at SS),,,,,,,,2026-12-21,be50c01
ci-12,CI dry run (make ci: base and drop function checks and placement; grade synthesis to placement with its early checks) in a clean clone with an empty home (rc 0 in 1598 s beside sign-off and layout runs),,,,,,,,2026-12-21,91fcb94
ci-12b,CI dry run (make ci) on a replaced machine of the same kind in a clean clone with an empty home (rc 0 in 1193 s beside the release build),,,,,,,,2026-12-21,2c5f285
views-12,hand-off views of base drop and grade in the release 1.2 build (layouts byte for byte spares-1 drop-spares-1 fast-3; crossing slacks as views-4 to views-6),,,,,,,,2026-12-21,2c5f285
units-12,placement-by-unit pictures of base drop and grade in the release 1.2 build,,,,,,,,2026-12-21,2c5f285
rehearsal-equiv-2,equivalence before routing of the rehearsal's patched netlist in the release 1.2 build from the drop's rebuilt layout (equal in 45 s),,,,,,,,2026-12-21,2c5f285
release-1.2-base,release 1.2 from a clean clone: make signoff (PASS; lock 3/3; record 17/17; own checks PASS; DEF byte for byte spares-1) and --release (PASS),+36.4,0,+3.4,0,0,7990.8,50.0,2026-12-21,2c5f285
release-1.2-drop,release 1.2 from a clean clone: make signoff (PASS; frozen 4/4; record 17/17; own checks PASS; DEF byte for byte drop-spares-1) and --release (PASS),+37.6,0,+1.7,0,0,8390.5,52.5,2026-12-21,2c5f285
release-1.2-fast,release 1.2 from a clean clone: make signoff (PASS; frozen 4/4; record 17/17; own checks PASS; DEF byte for byte fast-3) and --release (PASS),+35.1,0,+5.9,0,0,8106.7,50.8,2026-12-21,2c5f285
release-1.2-rehearsal,release clone: rehearsal-eco on the drop's rebuilt layout and its sign-off (PASS; frozen 5/5 with base_layers; record 17/17),+36.7,0,+1.7,0,0,8390.5,52.5,2026-12-21,2c5f285
ci-12c,CI dry run (make ci) at the release record's last commit in a clean clone with an empty home (rc 0 in 1427 s),,,,,,,,2026-12-21,d6bf836
7bank-synth-1,derivative's synthesis at NUM_BANKS 7 (44925 cells; 11878 registers; SLVT 4.7%),0,,,,,16560.7,,2026-12-21,cca6a8b
7bank-function-1,derivative's function checks (lock design bench coverage mutants PASS; 12 runs; 99.7% lines and branches; mutants 28/30 and 19/20),,,,,,,,2026-12-21,b59aba0
7bank-trial-1,both SRAM arrangements placed at the plan's outline 239.76 x 119.88 um with trial global routes (0 over in both; east +21.0 ps and west +17.1 ps at placement),+17.1,0,,0,,,,2026-12-21,working tree before 6e69763
7bank-1,derivative's first layout to GDS with bank 6 east at 239.76 x 119.88 um (1 M2 edge over after the tree),+25.7,0,+10.0,1,0,8456.7,48.7,2026-12-21,working tree before 6e69763
rebuild-1.2-check,base drop and grade laid out again after the derivative's changes to shared scripts (final DEFs byte for byte release 1.2's: 0b3ef5a8 9f72f7b0 6c72a0d0),,,,,,,,2026-12-21,6e69763
7bank-2,derivative's layout to GDS with bank 6 east at 240.192 x 120.096 um (6 edges over after the tree on M6 and M7),+23.0,0,+10.0,6,0,8472.7,50.1,2026-12-21,working tree before 90c2230
7bank-west-2,the mirror image (bank 6 west) at 240.192 x 120.096 um to detailed routing (0 over in the trial and after the tree),+24.9,0,,0,0,,,2026-12-21,working tree before 90c2230
7bank-trial-2,usage maps and bank 6 paths of both arrangements at the final outline (placements of 7bank-2 and 7bank-west-2; spares 16.45 / 12.31 um),+15.8,0,,0,,,,2026-12-21,working tree before 90c2230
7bank-3,derivative's layout to GDS with bank 6 west (the derivative; own checks PASS),+36.8,0,+10.0,0,0,8469.2,50.1,2026-12-21,90c2230
7bank-signoff-1,sign-off of 7bank-3 (28 passed; record failed: no row yet; the clock report expected 12 SRAMs),+43.1,0,+7.0,0,0,8469.2,50.1,2026-12-21,working tree before 90c2230
7bank-signoff-2,sign-off of 7bank-3 with --record (PASS; 28 checks; record written; IR 1.12%; power 107.19 mW),+43.1,0,+7.0,0,0,8469.2,50.1,2026-12-21,90c2230
views-13,hand-off views of the derivative (7bank-3 layout; 7bank-signoff-2; 16 chains of 746 to 747 flops flushed),,,,,,,,2026-12-21,90c2230
rehearsal-equiv-3,equivalence before routing in the working build of release 1.3 on the drop's layout rebuilt byte for byte (equal in 20 s; 25 s with the reference),,,,,,,,2026-12-21,working tree at cca6a8b
rehearsal-equiv-trial-3,the check on the rehearsal's synthesized netlist with profile_written fed from its own output (undecided at 392 s of a 400 s budget; clocks not in step; suspect the faulty flop's data input),,,,,,,,2026-12-21,working tree at cca6a8b
rehearsal-equiv-trial-4,the same with a reset counting one tick of each clock (undecided at 400 s),,,,,,,,2026-12-21,working tree at cca6a8b
rehearsal-equiv-bad-2b,rehearsal-equiv-bad-2 repeated to read its report (undecided at 1197 s: hints serve no point; clocks not in step),,,,,,,,2026-12-21,working tree at cca6a8b
rehearsal-equiv-trial-5,rehearsal_equiv_error_inverted.patch with a reset counting one tick of each clock (undecided at 1200 s),,,,,,,,2026-12-21,working tree at 6e69763
rehearsal-equiv-bad-3,the check on a copy whose error gate takes the status read in place of its complement (undecided at 1193 s; no counterexample),,,,,,,,2026-12-21,working tree at 6e69763
rehearsal-equiv-trial-6,the same as trial-5 without hints (undecided at 1197 s; clocks not in step),,,,,,,,2026-12-21,working tree at 90c2230
release-1.3-base,release 1.3 from a clean clone: make signoff (PASS; lock not applicable there and passed with --only lock; record 17/17; own checks PASS; DEF byte for byte spares-1) and --release (PASS; lock 3/3),+36.4,0,+3.4,0,0,7990.8,50.0,2026-12-21,f3ad68c
release-1.3-drop,release 1.3 from a clean clone: make signoff (PASS; lock 2/2; frozen 4/4; record 17/17; own checks PASS; DEF byte for byte drop-spares-1) and --release (PASS; lock not applicable),+37.6,0,+1.7,0,0,8390.5,52.5,2026-12-21,f3ad68c
release-1.3-fast,release 1.3 from a clean clone: make signoff (PASS; lock 3/3; frozen 4/4; record 17/17; own checks PASS; DEF byte for byte fast-3) and --release (PASS; lock 3/3),+35.1,0,+5.9,0,0,8106.7,50.8,2026-12-21,f3ad68c
release-1.3-7bank,release 1.3 from a clean clone: make signoff (PASS; lock 3/3; record 17/17; own checks PASS; DEF byte for byte 7bank-3) and --release (PASS; lock not applicable),+43.1,0,+7.0,0,0,8469.2,50.1,2026-12-21,f3ad68c
ci-13,CI dry run (make ci with the derivative) in a clean clone with an empty home beside three sign-off runs of the release build (rc 0 in 2889 s),,,,,,,,2026-12-21,c08acc9
ci-13b,CI dry run (make ci with the derivative) in a clean clone with an empty home alone on the machine (rc 0 in 1841 s),,,,,,,,2026-12-21,c08acc9
wide-synth-1,synthesis of the wide derivative (43243 cells with six fakeram_256x128; 43237 as sign-off counts),+1,,,,,14917.2,,2026-12-21,660c26f
wide-function-1,wide derivative's function checks (lock design bench coverage mutants PASS; 99.7% lines and branches; mutants 28/30 and 19/20),,,,,,,,2026-12-21,660c26f
wide-kit-model-1,bench on the kit's fakeram_256x128 model (ORs writes): workload spacing arithmetic fail on update mismatches; target passes,,,,,,,,2026-12-21,660c26f
wide-kit-model-2,wide-kit-model given the project's model: the three runs pass and the target fails as it must,,,,,,,,2026-12-21,660c26f
wide-comb-1,comb placement and trial global route (endpoints within 52.3 ps: 42 86 11 27; bank 5's registers 1.3% in its column),+20.6,0,,0,,,,2026-12-21,660c26f
wide-back-to-back-1,back to back placement and trial global route (endpoints within 52.3 ps: 8 9 3 0; banks 0 and 5 at 40.1% and 56.7% in their columns),+31.3,0,,0,,,,2026-12-21,660c26f
wide-cts-1,first trees of both arrangements: SRAM taps on branches; least SRAM lead at FF 41.7 ps comb and 29.8 ps back to back (clock report FAIL),+6.3,0,,,,,,2026-12-21,660c26f
wide-cts-2,trees of both with every SRAM on the root: least SRAM lead at FF 87.8 ps comb and 88.6 ps back to back; no hold buffer on SRAM inputs,+23.5,0,+10.0,,,,,2026-12-21,1e25927
wide-route-1,comb laid out to its ECO (route after the tree without overflow),+48.6,0,+10.1,0,0,7998.5,50.1,2026-12-21,1e25927
wide-back-to-back-route-1,back to back laid out to its ECO (one M2 gcell edge over capacity after the tree),+28.7,0,+10.1,1,0,8039.6,50.3,2026-12-21,1e25927
wide-signoff-1,sign-off of wide-route-1's comb: 27 passed; frozen (start DEF holds fakeram_256x64) clocks (lockup latch slew 62.1 ps at TT) and record failed,+56.9,0,+7.6,,,7998.5,,2026-12-21,1e25927
wide-comb-2,whole bank columns as regions: global placement stopped (band 126% full),,,,,,,,2026-12-21,8b1d2f1
wide-comb-3,bank regions of 4.5 um: every bank in its column; two M2 edges over capacity at bank 2's column foot after the tree,+29.2,0,+10.0,2,0,8108.0,50.8,2026-12-21,e42e177
wide-comb-4,soft blockage under each column foot: route after the tree without overflow,+47.9,0,+10.0,0,0,8125.3,50.9,2026-12-21,ffe966d
wide-5,lockup latches at their launching flops: one M2 edge over capacity in the band after the tree,+31.2,0,+10.0,1,0,8131.0,50.9,2026-12-21,542ba19
wide-6,trial in a clone (not kept): band placement density capped at 55%; detailed placement 34753 sites short,,,,,,,,2026-12-21,542ba19
wide-7,final wide layout (wide-comb-4's settings; DEF bc21f6bf),+47.9,0,+10.0,0,0,8125.3,50.9,2026-12-21,383f6a2
wide-signoff-2,sign-off of wide-7 with --record: SIGNOFF PASS 29 checks; 77.24 mW; IR 1.01%; frozen 5/5; own checks PASS (wide-final-checks-1),+54.5,0,+6.5,0,0,8125.3,50.9,2026-12-21,383f6a2
views-14-wide,hand-off views of wide-7 (403 pins; LEF 228 x 114; 16 chains flushed),,,,,,,,2026-12-21,c734b45
hold-classes-7bank-1,hold buffers of 7bank-3 by path: 1117 stock / 1319 all (input ports 822/909),,,,,,,,2026-12-21,d019308
hold-classes-fast-1,hold buffers of fast-3 by path: 602 stock / 866 all (input ports 432/532),,,,,,,,2026-12-21,d019308
e2-trial-1,7bank-3 again in a clone with every SRAM clocked from the root: 773 hold buffers after the tree; slack check +26.5/+7.7 ps,+20.1,0,+9.9,0,,8426.4,49.8,2026-12-21,20f8157
7bank-4,seven-bank derivative laid out again with every SRAM on the root of the tree (DEF a30a3779),+20.1,0,+9.9,0,0,8426.4,49.8,2026-12-21,1e25927
7bank-signoff-3,sign-off of 7bank-4: SIGNOFF PASS 29 checks; own checks PASS,+26.5,0,+7.7,0,0,8426.4,49.8,2026-12-21,1e25927
7bank-signoff-4,sign-off of 7bank-4 with --record (SIGNOFF PASS 28),+26.5,0,+7.7,0,0,8426.4,49.8,2026-12-21,cc7b62e
hold-classes-7bank-2,hold buffers of 7bank-4 by path: 798 stock / 1015 all (input ports 599/692),,,,,,,,2026-12-21,cc7b62e
bytecheck-7bank-lead100,7bank rebuilt with the shared scripts of release 1.4 and with SRAM_CLOCK_LEAD_SLOW=100: final DEF byte for byte release 1.3's (84236505),,,,,,,,2026-12-21,cc7b62e
bytecheck-base,base rebuilt with the shared scripts of release 1.4: final DEF byte for byte release 1.3's (0b3ef5a8),,,,,,,,2026-12-21,cc7b62e
congestion-7bank-e5,seven-bank usage map with the shared SRAM geometry: mouth table and picture byte for byte as recorded,,,,,,,,2026-12-21,d62a8b1
rehearsal-equiv-tie-1,rehearsal equivalence with axi_clk tied to clk on both sides: EQUIVALENT in 20 s (registers not paired one to one),,,,,,,,2026-12-21,7e72681
rehearsal-equiv-tie-bad-1,tied check on rehearsal_equiv_ao22_swapped: NOT EQUIVALENT at axi_rdata[0] (rerun as -bad-1b),,,,,,,,2026-12-21,7e72681
rehearsal-equiv-tie-bad-2,tied check on rehearsal_equiv_read_data_swapped: NOT EQUIVALENT at axi_rdata[0],,,,,,,,2026-12-21,7e72681
rehearsal-equiv-tie-bad-3,tied check on rehearsal_equiv_error_inverted: NOT EQUIVALENT at axi_rresp[1],,,,,,,,2026-12-21,7e72681
bytecheck-fast,speed grade rebuilt with the shared scripts of release 1.4: final DEF byte for byte release 1.3's (6c72a0d0),,,,,,,,2026-12-21,cc7b62e
bytecheck-drop,final RTL drop rebuilt with the shared scripts of release 1.4: final DEF byte for byte release 1.3's (9f72f7b0),,,,,,,,2026-12-21,cc7b62e
pins-14,DIEAREA and PINS sections of final DEFs compared by digest: 7bank-4 equals release 1.3's 7bank-3; wide-7 equals the base's final layout; wide-7's M9 stripes equal the base's,,,,,,,,2026-12-21,e30126b
ci-14,CI dry run (make ci with both derivatives) in a clean clone with an empty home beside the release 1.4 build (rc 0 in 3671 s; load 25 to 32 on 15 cores),,,,,,,,2026-12-22,c734b45
release-1.4-base,release 1.4 from a clean clone where the lock check applies: make signoff (PASS; lock 3/3; record 17/17; own checks PASS; DEF byte for byte spares-1) and --release (PASS; lock 3/3),+36.4,0,+3.4,0,0,7990.8,50.0,2026-12-22,c734b45
release-1.4-drop,release 1.4 from a clean clone: make signoff (PASS; lock 2/2; frozen 4/4; record 17/17; own checks PASS; DEF byte for byte drop-spares-1) and --release (PASS; lock 2/2),+37.6,0,+1.7,0,0,8390.5,52.5,2026-12-22,c734b45
release-1.4-fast,release 1.4 from a clean clone: make signoff (PASS; lock 3/3; frozen 4/4; record 17/17; own checks PASS; DEF byte for byte fast-3) and --release (PASS; lock 3/3),+35.1,0,+5.9,0,0,8106.7,50.8,2026-12-22,c734b45
release-1.4-7bank,release 1.4 from a clean clone: make signoff (PASS; lock 3/3; record 17/17; own checks PASS; DEF byte for byte 7bank-4) and --release (PASS; lock 3/3),+26.5,0,+7.7,0,0,8426.4,49.8,2026-12-22,c734b45
release-1.4-wide,release 1.4 from a clean clone: make signoff (PASS; lock 3/3; frozen 5/5; record 17/17; own checks PASS; DEF byte for byte wide-7) and --release (PASS; lock 3/3; frozen 5/5),+54.5,0,+6.5,0,0,8125.3,50.9,2026-12-22,c734b45
wide-f1-1,wide layout rebuilt after the F1 mends (macros_wide.tcl one block; slot_def reads with sram_floorplan.section; wide.mk comment): DEF byte for byte wide-7 (bc21f6bf); base slot byte for byte (d063b6cc),,,,,,,,2026-12-22,e20c39c
drop-fast-synth-1,synthesis of the drop's sources at 888.9 / 1777.8 ps (45384 cells with SRAMs and port buffers; 45372 as sign-off counts; 12005 registers; SLVT 7.1%),+3,,,,,15260.1,,2026-12-22,f80acbc
drop-fast-function-1,sign-off function checks of the drop's grade (lock 3/3 design 14/14 bench 16/16 coverage 774/776 and 307/308 mutants 28/30 and 19/20),,,,,,,,2026-12-22,f80acbc
drop-at-grade-place,the drop's placed layout (drop-spares-1) timed under constraints/fast/flow.sdc: 92 failing endpoints (27 multiplier halves; 38 excess products; 3 reciprocal; 24 other),-28.1,-1075.9,,,,,,2026-12-22,d61f498
drop-fast-1,first layout of the drop's grade (DEF 37318bac): 1 M2 gcell edge over after the tree at (74.1 55.3),+31.2,0,+10.0,1,0,8479.8,53.1,2026-12-22,f80acbc
drop-fast-signoff-1,sign-off of drop-fast-1: FAIL electrical (7 axi_wdata ports without a buffer) and record (no row yet); setup +42.1 hold +7.8; 100.2 mW,+42.1,0,+7.8,1,0,8479.8,53.1,2026-12-22,f80acbc
drop-fast-2,AO32 cells padded (PLACE_PADDING_MORE): no overflow after the tree; same ports without buffers at placement,+19.8,0,+10.0,0,0,8489.5,53.2,2026-12-22,f80acbc
classes-cts-drop-fast-2,path classes on drop-fast-2's tree database: crossings 162 within 200 ps (worst +41.2; profile writes +175.4),+16.0,0,,,,,,2026-12-22,f80acbc
drop-fast-3,port buffers under dont_touch: 17 endpoints failing at placement (-43.6 ps); stopped at the tree (scan reorder at a dont_touch scan_out buffer),-43.6,-354.5,,,,,,2026-12-22,d61f498
drop-fast-4,input ports buffered again after the placement repair (28 ports; PLACE_PORT_BUFFERS_AGAIN); final layout (DEF 0a0ced02; built twice with the same DEF),+22.3,0,+9.5,0,0,8455.0,52.9,2026-12-22,d61f498
classes-cts-drop-fast-4,path classes on drop-fast-4's tree database: crossings 147 within 200 ps (worst +67.2; profile writes +182.5); 117 delay cells,+20.4,0,,,,,,2026-12-22,d61f498
drop-fast-cones-4,SLVT in the fan-in cones of drop-at-grade-place's 92 endpoints on drop-fast-4's placement: 2110 of 11010 (19.2%),+20.2,0,,,,,,2026-12-22,d61f498
drop-cones-place,SLVT in the same cones on the drop's placement: 1687 of 10961 (15.4%),,,,,,,,2026-12-22,d61f498
drop-power-1,signoff --only power on the drop's released layout (9f72f7b0): 94.31 mW; workload 4791.6 ns; 451.9 nJ; SRAMs 71.98 mW,,,,,,,,2026-12-22,f80acbc
drop-fast-signoff-2,sign-off of drop-fast-4 with --record: SIGNOFF PASS 29 checks; 99.89 mW; 451.2 nJ; IR 1.19%; frozen 4/4,+26.9,0,+7.2,0,0,8455.0,52.9,2026-12-22,d61f498
drop-fast-final-checks-4,own checks on drop-fast-4: floorplan 36/36 (52.9%); spares 40 groups 15.94/12.23 um; Vt 9.7%; scan shift 16 chains; xprop; clock report (SRAM lead 63.7 ps FF; phase 62.6/39.6 ps FF),,,,,,8455.0,52.9,2026-12-22,d61f498
spares-drop-fast-4,spare check on drop-fast-4's placed and final DEFs: 40 groups; 15.94 / 12.23 um,,,,,,,,2026-12-22,d61f498
spares-drop,spare check on the drop's placed and final DEFs (drop-spares-1): 40 groups; 15.94 / 12.23 um,,,,,,,,2026-12-22,d61f498
hold-classes-drop-fast-4,hold buffers of drop-fast-4 by path: 912 (682 stock; 117 crossing delay cells; 83 global route; 30 ECO); none on an SRAM input,,,,,,,,2026-12-22,d61f498
views-15-drop-fast,views of drop-fast-4 in the working build: 403 pins; LEF 228 x 114; three Liberty corners one a session; 16 chains flushed; crossing hold FF +11.0 ps,,,,,,,,2026-12-22,d2c1906
ci-15,CI dry run (make ci in lanes; six levels) in a clean clone with an empty home alone on the machine (rc 0 in 1311 s),,,,,,,,2026-12-22,94b1afd
release-1.5-base,release 1.5 from a clean clone where the lock check applies: make signoff SIGNOFF_FLAGS=--release (PASS; release bars; lock 3/3; record 17/17; own checks PASS; DEF byte for byte spares-1),+36.4,0,+3.4,0,0,7990.8,50.0,2026-12-22,d2c1906
release-1.5-drop,release 1.5 from a clean clone: --release (PASS; lock 2/2; frozen 4/4; record 17/17; own checks PASS; DEF byte for byte drop-spares-1),+37.6,0,+1.7,0,0,8390.5,52.5,2026-12-22,d2c1906
release-1.5-fast,release 1.5 from a clean clone: --release (PASS; lock 3/3; frozen 4/4; record 17/17; own checks PASS; DEF byte for byte fast-3),+35.1,0,+5.9,0,0,8106.7,50.8,2026-12-22,d2c1906
release-1.5-drop-fast,release 1.5 from a clean clone: --release (PASS; lock 3/3; frozen 4/4; record 17/17; own checks PASS; DEF byte for byte drop-fast-4),+26.9,0,+7.2,0,0,8455.0,52.9,2026-12-22,d2c1906
release-1.5-7bank,release 1.5 from a clean clone: --release (PASS; lock 3/3; record 17/17; own checks PASS; DEF byte for byte 7bank-4),+26.5,0,+7.7,0,0,8426.4,49.8,2026-12-22,d2c1906
release-1.5-wide,release 1.5 from a clean clone: first run FAIL frozen (no base slot); after 0c999f9 make wide-revision-signoff --release PASS (lock 3/3; frozen 5/5; record 17/17; own checks PASS; DEF byte for byte wide-7),+54.5,0,+6.5,0,0,8125.3,50.9,2026-12-22,0c999f9
ci-16,CI (.ci/run; make ci in lanes; six levels) in a clean clone of ed9c76c with an empty home and a bare environment alone on the machine (rc 0 in 1419 s; lanes 271 to 611 s),,,,,,,,2026-12-22,ed9c76c
bench-31,locked bench with the core reset run's scan shift case: core_reset FAIL on base/drop/7bank/wide/rehearsal with the RTL of c8c28e4 (cc_regs assertions); every run PASS in both simulators on all five after the assertion change; netlists of all five byte for byte,,,,,,,,2026-12-23,c8c313e
release-1.5.1-base,release 1.5.1 from a clean clone where the lock check applies: make signoff (PASS; lock 3/3; record 17/17; own checks PASS; DEF byte for byte spares-1),+36.4,0,+3.4,0,0,7990.8,50.0,2026-12-23,d243ceb
release-1.5.1-drop,release 1.5.1 from a clean clone: make signoff (PASS; lock 2/2; frozen 4/4; record 17/17; own checks PASS; DEF byte for byte drop-spares-1),+37.6,0,+1.7,0,0,8390.5,52.5,2026-12-23,d243ceb
release-1.5.1-fast,release 1.5.1 from a clean clone: make signoff (PASS; lock 3/3; frozen 4/4; record 17/17; own checks PASS; DEF byte for byte fast-3),+35.1,0,+5.9,0,0,8106.7,50.8,2026-12-23,d243ceb
release-1.5.1-drop-fast,release 1.5.1 from a clean clone: make signoff (PASS; lock 3/3; frozen 4/4; record 17/17; own checks PASS; DEF byte for byte drop-fast-4),+26.9,0,+7.2,0,0,8455.0,52.9,2026-12-23,d243ceb
release-1.5.1-7bank,release 1.5.1 from a clean clone: make signoff (PASS; lock 3/3; record 17/17; own checks PASS; DEF byte for byte 7bank-4),+26.5,0,+7.7,0,0,8426.4,49.8,2026-12-23,d243ceb
release-1.5.1-wide,release 1.5.1 from a clean clone: make signoff (PASS; lock 3/3; frozen 5/5; record 17/17; own checks PASS; DEF byte for byte wide-7),+54.5,0,+6.5,0,0,8125.3,50.9,2026-12-23,d243ceb
release-1.5.1-rehearsal,release 1.5.1 clone: make rehearsal-signoff after make signoff (PASS; lock 2/2; frozen 5/5; bench 16/16; gatesim 24/24; 15 min),+36.7,0,+1.7,0,0,8390.5,,2026-12-23,d243ceb
ci-17,CI (.ci/run; make ci in lanes; six levels) in a clean clone of b4c4af6 with an empty home and a bare environment beside the rehearsal sign-off (rc 0 in 811 s; lanes 147 to 352 s),,,,,,,,2026-12-23,b4c4af6
