run,date_utc,commit,level,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,cells,note
chain-synth-1,2026-12-21T07:59Z,f89c35d,ksme_chain,synth,0,,,,,6236,42242,flow scripts before their first commit; 8885 registers; 13 macros not counted; slack is synthesis's own estimate
top-synth-1,2026-12-21T08:00Z,f89c35d,kithara_sme,synth,3,,,,,6177,41033,partition as a black box; 12003 registers; 8 CSI banks not counted; slack is synthesis's own estimate
chain-place-1,2026-12-21T08:00Z,f89c35d,ksme_chain,place,12.0,0,-37.0,,,,,ideal clocks at SS; flow scripts before their first commit
chain-synth-2,2026-12-21T08:10Z,f40634b,ksme_chain,synth,0,,,,,5993,40594,8109 registers; SLVT 10.8% of cells; 13 macros not counted
chain-place-2,2026-12-21T08:10Z,f40634b,ksme_chain,place,-20.1,-57.0,-36.4,,,6843,43892,ideal clocks at SS; one repair before legalizing; worst path LTF read data to the accumulator
top-synth-2,2026-12-21T08:11Z,f40634b,kithara_sme,synth,1,,,,,6206,41915,timed against the SS view of chain-place-2; 4 partitions and 8 CSI banks not counted
chain-place-3,2026-12-21T08:13Z,0f57728,ksme_chain,place,18.5,0,-36.4,,,6855,43845,ideal clocks at SS; second setup repair after legalizing; RTL of f40634b; SLVT 10.9%
top-synth-3,2026-12-21T08:14Z,0f57728,kithara_sme,synth,0,,,,,6181,41110,timed against the SS view of chain-place-3; RTL of f40634b; 12003 registers; 4 partitions and 8 CSI banks not counted
chain-synth-3,2026-12-21T08:18Z,b8de967,ksme_chain,synth,0,,,,,5993,40594,RTL changed only in comments since chain-synth-2; same netlist size; 37 s
chain-place-4,2026-12-21T08:18Z,b8de967,ksme_chain,place,18.5,0,-36.4,,,6855,43845,ideal clocks at SS; same figures as chain-place-3; floorplan 1 s and placement 19 s; utilization 66.7%
top-synth-4,2026-12-21T08:19Z,b8de967,kithara_sme,synth,3,,,,,6183,41048,timed against the SS view of chain-place-4; 12009 registers; 4 partitions and 8 CSI banks not counted; 32 s
top-place-1,2026-12-21T08:24Z,a3a08d2,kithara_sme,place,-78.2,-2791.7,-6.4,0,,7609,47144,ideal clocks at SS; netlist of top-synth-4 and view of chain-place-4; bus registers fenced; 154 failing ends; die 359.10 x 365.85 um; spine rows 36.1% used
top-place-2,2026-12-21T08:34Z,d1d524f,kithara_sme,place,-22.5,-134.9,2.2,0,,7553,46553,ideal clocks at SS; same netlist and view; no fences; 10 failing ends all rpt_tready to the packer's counters; spine rows 35.8% used; tightest routing area 113%
top-clock-1,2026-12-21T09:10Z,b6fe4e5,kithara_sme,clock,,,,,,8056,48535,trial view with clk pin at 3 fF and latency 0; gated trees built first then the register tree; top register skew 33.9 ps against 69.3 with the register tree alone; tap spread 1.1 ps; placement estimates at SS
top-route-1,2026-12-21T09:36Z,d3997ed,kithara_sme,route,-222.8,-4330.9,5.1,0,697,8409,52526,trial view; M4 and M6 tracks mirrored under the upper partitions; 690 violations are shorts with the partition's obstruction at its pins; failing setup ends are partition scan_in pins in func; tap spread 1.2 ps at SS and FF; cells and area before fill
top-route-2,2026-12-21T10:05Z,b737f6b,kithara_sme,route,-123.9,-7082.9,10.3,0,1701,8490,53216,views of the routed partition (snapshot of 41cdcbd); 1060 violations are shorts with the partition's obstruction at its pins; sign-off setup -133.9 ps at SS on scan_in into the partitions; rpt_tready to the packer -79.1 ps; flat skew 85.2 ps and insertion 447.5 ps at SS; tap spread 1.1 ps
top-route-3,2026-12-21T10:44Z,b4e4a87,kithara_sme,route,-128.0,-6528.4,11.4,0,1465,8613,55143,gated and free registers balanced by delay at the earlier root; ports buffered; flat skew 60.3 ps and insertion 419.2 ps at SS; tap spread 1.4 ps; 1066 partition-edge shorts; a trial LEF with the edge band free of obstruction routed to 0 violations
top-route-4,2026-12-21T11:30Z,b58a593,kithara_sme,route,-95.5,-2304.7,2.8,0,1342,8519,54355,scan_en given a buffer tree by lifting its case analysis for slew repair; sign-off electrical met and setup -91.2 ps at SS on 57 ends (scan_in into the partitions and rpt_tready); hold met; flat skew 55.5 ps and insertion 413.5 ps at SS; tap spread 1.7 ps SS and 1.6 ps FF; 1064 partition-edge violations
chain-synth-4,2026-12-21T09:49Z,d71f9bf,ksme_chain,synth,0,,,,,5982,40534,RTL of 98ad961; 8109 registers; inner stages written for the equivalence check; slack is synthesis's own estimate; 37 s
chain-place-5,2026-12-21T10:16Z,813eac4,ksme_chain,place,18.0,0,-11.3,,,6865,43723,ideal clocks at SS; 16 scan chains of 506 and 507 stitched after global placement; each chain ends next to its scan_out pin; scan_en tree of 339 buffers; 274 port buffers; first stitching gave -66.1 ps at scan_out
chain-clock-1,2026-12-21T10:16Z,813eac4,ksme_chain,clock,1.3,0,10.0,,,7111,46031,estimates at SS TT FF; SS insertion 203 to 230 ps and skew 27 ps; SRAM clock pins on 13 buffers of their own (on the nearest leaf the port registers lay 48 ps off the mean); 2204 hold buffers
chain-route-1,2026-12-21T10:16Z,813eac4,ksme_chain,route,9.7,0,8.3,0,0,7180,46859,extracted in the ECO stage; pins one track below the north edge and M3 M5 kept free of vias at the engine banks' pins (1462 then 1348 router violations before); no ECO needed
chain-final-1,2026-12-21T11:24Z,a87cdc8,ksme_chain,final,2.2,0,8.5,0,0,7201,47179,extracted by the flow; M5 straps 2.7 um apart after a drop of 1.12% on VSS; sign-off setup +13.5 ps and hold +8.1 ps; drop 0.49% VSS and 0.52% VDD; equivalent to the RTL
top-route-5,2026-12-21T11:35Z,b6179b8,kithara_sme,route,,,,0,509,,,trial only: partition abstract rewritten from its final DEF with the default bloat instead of full obstruction; 451 violations remain at the partition edge where its own M3 and M4 wires crowd its pins; the partition needs a free band along its spine-facing edge
top-route-6,2026-12-21T11:50Z,01148ef,kithara_sme,route,-93.0,-1107.8,7.4,0,1208,8533,53899,top's registers balanced to the partitions' mean (latest less 34 ps); sign-off electrical met and setup -68.8 ps at SS on 27 ends of scan_in into the partitions; hold met (+8.0 ps); flat hold met; flat skew 56.6 ps and insertion 403.0 ps at SS; tap spread 4.6 ps SS and 3.8 ps FF; 1196 violations at the partition edges and 12 in the spine
chain-synth-engines,2026-12-21T12:17Z,8d49c72,ksme_chain,synth,,,,,,11248.6,25687,ENGINES=1 for the sizing decision; plain synthesis flags on LVT SS; 5029 registers; area includes the 5 fakeram_256x128 and 4 fakeregfile_128x64; with ENGINES=2 the same flags gave 43052 cells (7813 registers); 2 is nearer the 65000 planned
chain-final-2,2026-12-21T12:44Z,c37b745,ksme_chain,final,2.2,0,8.5,0,0,7201,47179,rebuilt from an empty build folder on a new machine; the same figures as chain-final-1; synthesis to views in 4 min 24 s on 8 threads
top-route-7,2026-12-21T12:58Z,5c79196,kithara_sme,route,-7.4,-102.6,5.4,0,947,8956,59691,top's own flops in 12 chains on clk and one on ring_clk; partition LEF with merged edge shapes over the pins; router stopped after 5 rounds; setup and hold are the repair stage's; rpt_tready into the packer failing
top-route-8,2026-12-21T12:58Z,cffb83d,kithara_sme,route,32.9,0,8.4,0,0,8856,58645,skid register at the report port; unmerged edge shapes; 64 rounds allowed and 14 used; slack at global route; sign-off setup +35.1 ps and hold +7.9 ps; whole sign-off FAIL on gatesim crossings routing ir drc clocks levels record
chain-final-3,2026-12-21T14:38Z,75e8553,ksme_chain,final,2.2,0,8.5,0,0,7201,47179,RTL of ec7c288 (checks armed by reset; synthesis keeps no register for them) and the LEF with the partition's own metal over each pin joined to the pin; whole sign-off PASS with setup +13.5 ps and hold +8.1 ps; drop 0.52%
top-route-9,2026-12-21T15:10Z,2905bc1,kithara_sme,route,24.5,0,8.2,0,0,8929,58253,14 own chains (13 on clk at 949 flops and one on ring_clk); M7 straps 5.4 um apart; clock aim 70 ps at SS; each CSI bank on its own clock buffer; slack at global route
top-route-10,2026-12-21T16:28Z,69985ab,kithara_sme,route,19.0,0,6.9,0,0,8993,59275,M8 and M9 at 2 um 6.25 um apart and bumps as 16 um pads; partition LEF with its cuts near the outline; slack at global route; 0 violations in 11 rounds
chain-final-4,2026-12-21T20:50Z,ff5506e,ksme_chain,final,0.2,0,8.9,0,0,7036,45859,frozen outline 181.44 x 148.50 um and RTL of 824382e without dead logic; utilization 62.5%; whole sign-off 28 passed and record failed on the moved figures; sign-off setup +7.1 ps and hold +8.7 ps; drop 0.45%
top-route-11,2026-12-21T20:55Z,ff5506e,kithara_sme,route,23.7,0,8.8,0,0,8870,58296,die 372.924 x 377.19 um; M7 as VDD/VSS pairs over the partitions' feed line at 5.471 um and bump columns fitted to it; whole sign-off passed all but record and levels (the partition's run had failed record) and the two pending rows that no longer failed; drop 1.75% VDD and 1.76% VSS; sign-off setup +43.8 ps and hold +4.9 ps
release-1,2026-12-21T22:30Z,105d198,ksme_chain,final,0.2,0,8.9,0,0,7036,45859,make release in a clean clone from an empty build folder; the layout repeats chain-final-4 exactly; whole run SIGNOFF PASS (28) and release run SIGNOFF PASS (29)
release-1,2026-12-21T22:45Z,105d198,kithara_sme,route,23.7,0,8.8,0,0,8899,58756,make release in a clean clone from an empty build folder; same netlist and placement as top-route-11 but a final DEF of 532920 against 533231 components; sign-off setup +31.7 ps and hold +8.8 ps; release run SIGNOFF PASS (30) at d7e6af0
eco1-1,2026-12-22T06:39Z,e129ebd,kithara_sme_eco1,eco,32.2,0,7.9,,0,,,"counter-read ECO on the release layouts of release-1; 40 capture registers on their own clock leaf in chain 70 (989 flops); 224 cells added and 1147 fillers removed; 512 nets rerouted and no other net changed; own extraction and timing; sign-off frozen and placement passed, routing and slack without a verdict (out of memory)"
eco1-2,2026-12-22T20:30Z,a65dc92,kithara_sme_eco1,eco,46.7,0,20.6,,0,8901,,counter-read ECO on the release 1.1 top with its routes kept off the tracks beside the clock tree on M4 to M7 in a first routing pass; 607 nets rerouted and no other net changed; own timing; sign-off setup +41.6 ps at SS (+40.6 before the fix) and hold +6.7 ps; mean clock arrival at SS within 0.1 ps of the frozen top's (+4.5 ps before)
release-1-1,2026-12-22T23:00Z,13e31b8,ksme_chain,final,0.2,0,8.9,0,0,7036,45859,make release in a clean clone from an empty build folder; final DEF 66fbd9a8 as top-repeat-1; whole run with record SIGNOFF PASS (28) and release run SIGNOFF PASS (29)
release-1-1,2026-12-23T00:00Z,13e31b8,kithara_sme,route,23.7,0,8.8,0,0,8870,58296,make release in a clean clone; final DEF 20f0b072 as top-repeat-1; release run SIGNOFF PASS (30); sign-off setup +43.8 ps and hold +4.9 ps; 510.8 mW; drop 1.75% VDD and 1.77% VSS
release-1-1,2026-12-22T23:40Z,13e31b8,kithara_sme_eco1,eco,46.7,0,20.6,,0,8901,,make release in a clean clone; final DEF 8573175c as eco1-2; release run stopped after 18 passing checks; sign-off setup +41.6 ps against the goal of +42.8 ps (listed) and hold +6.7 ps
drc-seeds-top,2026-12-23T02:45Z,77b025a,kithara_sme,drc,,,,,0,,,rule deck under seeds 6 to 9 on the release 1.1 top (final DEF 20f0b072) with -j 5 each; 0 violations; with the default draw and seeds 2 to 5 at least 781 of 1444 windows checked (scripts/drc_windows.py)
eco-ref2,2026-12-23T02:15Z,a1b57da,kithara_sme_eco1,eco,43.6,0,4.4,,,8901,,sign-off slack sdc clocks constrained exceptions electrical on the unchanged ECO layout 8573175c with port budgets counted from the frozen top's reference registers; setup +43.6 ps at SS (+41.6 with the ECO's own pick)
release-1-2,2026-12-23T04:40Z,7878cbb,kithara_sme,route,,,,0,0,8870,,make release in a clean clone from an empty build folder; final DEF 20f0b072; release run SIGNOFF PASS (30); sign-off setup +43.8 ps and hold +4.9 ps; 510.8 mW; partition release SIGNOFF PASS (29) on 66fbd9a8
release-1-2,2026-12-23T05:50Z,7878cbb,kithara_sme_eco1,eco,,,,,0,8901,,make release in a clean clone; final DEF 8573175c; release run 30 passed and failed record only (timed_endpoints never recorded for this level); goals 14 of 14; sign-off setup +43.6 ps and hold +4.4 ps; 823 nets rerouted
release-1-2,2026-12-23T11:02Z,2de18d8,ksme_chain,route,,,,0,0,7035.5,,make release in a clean clone from an empty build folder; final DEF 66fbd9a8; recorded run SIGNOFF PASS (28) and release run SIGNOFF PASS (29); sign-off setup +7.1 ps and hold +8.7 ps; 110.1 mW
release-1-2,2026-12-23T11:02Z,2de18d8,kithara_sme,route,,,,0,0,8870,,make release in a clean clone from an empty build folder; final DEF 20f0b072; release run SIGNOFF PASS (30); sign-off setup +43.8 ps and hold +4.9 ps; 510.8 mW
release-1-2,2026-12-23T11:02Z,2de18d8,kithara_sme_eco1,eco,,,,,0,8901,,make release in a clean clone from an empty build folder; final DEF 8573175c; release run SIGNOFF PASS (31); goals 14 of 14; sign-off setup +43.6 ps and hold +4.4 ps; 823 nets rerouted; own checks 19 of 19
top-route-12,2026-12-23T14:20Z,1307c71,kithara_sme,route,41.7,0,7.0,0,0,8947,,release 1.3's top around the gated SRAMs; the first route left 62 M6 faults in the spine's east part; half of M6 in the spine left to the grid's via stacks routes clean; clock balance on the new partition view (spread 7.6 ps and delay step 30 ps) gives 25.3 ps of flat skew at SS; sign-off setup and hold from a run stopped after its timing checks
eco1-2,2026-12-23T15:05Z,38b8e75,kithara_sme_eco1,eco,1.7,0,4.7,,0,8981,,counter-read ECO on top-route-12; frozen cells locked during the repair and displaced fillers refilled; resp_rdata clocked a buffer later; 247 cells added (21 from the repair) and 435 nets with changed wires of 716 touched; sign-off frozen 11 of 11; flat setup -15.5 ps at SS on the read patch path (own check)
release-1-3,2026-12-23T17:10Z,5b76807,ksme_chain,route,4.8,0,9.2,0,0,6959.8,,make release in a clean clone from an empty build folder; final DEF 9cac1df9; recorded run SIGNOFF PASS (28) and release run SIGNOFF PASS (29); 42.55 mW against 110.11 mW in release 1.2
release-1-3,2026-12-23T18:20Z,5b76807,kithara_sme,route,41.7,0,7.0,0,0,8947,,make release in a clean clone from an empty build folder; final DEF 83a5f4cd; release run SIGNOFF PASS (30) with the power goal; 212.26 mW against 510.84 mW in release 1.2
release-1-3,2026-12-23T18:41Z,5b76807,kithara_sme_eco1,eco,1.7,0,4.7,,0,8981,,make release in a clean clone from an empty build folder; final DEF 0937d973; release run SIGNOFF PASS (31) with goals and power 212.41 mW; own checks 18 of 19 (flat timing of this level -15.5 ps setup at SS); make release exit 2
port-references-1,2026-12-24T01:13Z,849eef5,ksme_chain,final,5.8,0,1.1,0,0,6982,45186,parasitics read before the constraints in every timed stage; placement unchanged; final DEF d6b36181; hold at FF on scan_in[14] into an SI pin whose wire global routing read 9 ps short; no sign-off
port-references-1,2026-12-24T01:30Z,849eef5,kithara_sme,route,48.0,0,6.9,0,0,8985,58711,parasitics read before the constraints in every timed stage; on release 1.3's layouts the old order picked registers up to 3.1 ps off the mean (11.1 ps with one corner loaded) and with sign-off's SPEF the new order gives sign-off's hold at FF; no sign-off of this layout
scan-enable-1,2026-12-24T01:56Z,84d0f51,kithara_sme,route,51.3,0,0.7,0,0,8948,58234,scan_en free in shift and with arcs in the partition's views; sign-off slack 36 of 36 with setup +43.2 ps at SS and hold +3.1 ps at FF; scan_en settling at sign-off 1694.1 ps at SS and 952.6 ps at FF through a partition's view
top-route-13,2026-12-24T03:00Z,66a46de,ksme_chain,final,5.8,0,1.1,0,0,,,partition laid out again by the flow change alone (parasitics before constraints; scan_en timed in shift); final DEF d6b36181; flow hold at FF on scan_in[14] into an SI pin
top-route-13,2026-12-24T03:00Z,66a46de,kithara_sme,route,51.5,0,8.5,0,0,8585,53878,"repaired reception (start at (0,0); gap time-outs 256 and 12288); report slot carried with each beat; window opens the cycle after the transfer; final DEF 0ad81c4b; sign-off slack run setup +49.3 ps at SS and hold +5.0 ps at FF; cells without taps"
eco1-3,2026-12-24T05:58Z,74c864b,kithara_sme_eco1,eco,29.0,0,8.5,,0,,,read patch fed by its own decode registers; violations left by the route rerouted (one M4 short); final DEF 6a1e28f5; changed registers two clock buffers behind their leaf; flat setup +5.8 ps at SS and hold +6.2 ps at FF (own check); sign-off slack and frozen run before the reroute setup +21.6 ps and hold +5.1 ps with 215 cells added and 776 nets rerouted
release-1-4,2026-12-24T12:06Z,6927eb8,ksme_chain,route,11.1,0,5.1,0,0,6982.3,45186,whole sign-off run with --record on final DEF d6b36181: SIGNOFF PASS (28); 42.55 mW; drop 0.17%/0.32%; mutants 93.3% and 75%; release run at 166531b had passed 11 checks and not ended
release-1-4,2026-12-24T13:35Z,6927eb8,kithara_sme,route,49.3,0,5.0,0,0,9056.6,59234,recorded checks (11 passed) on final DEF 0ad81c4b; 211.66 mW; release run at 166531b had passed 25 checks (drop 0.68%/0.68%) and not ended; not signed off
release-1-4,2026-12-24T13:35Z,6927eb8,kithara_sme_eco1,eco,20.2,0,5.1,,0,9090.2,59449,recorded checks (11 passed) on final DEF 6a1e28f5; 211.86 mW; 215 cells added and 777 nets rerouted; release run at 166531b had passed 16 checks and not ended; not signed off
eco1-3,2026-12-24T21:13Z,688643a,kithara_sme_eco1,eco,51.0,0,6.7,,0,9090.5,,new registers clock leaf split in two of 22 (one leaf of 44 on one BUFx6f gave 60.2 ps clock slew at TT in the release run at cb0f0dc); final DEF d44bf4f8; sign-off setup +49.2 ps and hold +4.9 ps and clock slew 33.9 ps; flat setup +12.9 ps at SS and hold +4.9 ps at FF (own check); 218 cells added and 770 nets rerouted
release-1-4,2026-12-24T20:40Z,cb0f0dc,ksme_chain,route,11.1,0,5.1,0,0,6982.3,45186,release run on final DEF d6b36181: SIGNOFF PASS (29); 42.55 mW; drop 0.17%/0.32%; coverage 99.6%/99.4%; mutants 93.3% and 75%; 57 of 285 rule-deck windows
release-1-4,2026-12-24T22:16Z,cb0f0dc,kithara_sme,route,49.3,0,5.0,0,0,9056.6,59234,release run on final DEF 0ad81c4b: SIGNOFF PASS (30); 211.66 mW; drop 0.68%/0.68%; coverage 99.7%/99.3%; mutants 93.3% and 95%; 289 of 1444 rule-deck windows
release-1-4,2026-12-25T00:23Z,13ce0cc,kithara_sme_eco1,eco,49.2,0,4.9,,0,9090.5,59452,release run on final DEF d44bf4f8 (split clock leaf): SIGNOFF PASS (31); 211.87 mW; 218 cells added and 770 nets rerouted; clock slew 33.9 ps; drop 0.68%/0.68%; coverage 99.7%/99.4%; mutants 93.3% and 95%; the release run of DEF 6a1e28f5 at cb0f0dc failed clocks (60.2 ps at TT) and was stopped
