run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,note
P0,8f4336a,place,-3.283,-96.334,-0.643,,,395305,no setup repair; cmd_ready to cmd_gen
P1,8f4336a,place,0.005,0.000,-0.643,,,406521,setup repair after legalization; hold before tree
R1,54c7002,route,0.048,0.000,-0.077,12,0,449547,first pass of the new stages; strip beside the notch overflowed; extracted hold miss before post-route repair
R2,b0f9f15,grt,0.634,0.000,0.082,1-95,,,global routing shares tried with the page-1 stack 80 um from the notch
R3,b0f9f15,route,0.446,0.000,0.100,1,0,493883,first routed block of the RTL with depth 48; 53.6% of the L
R4,54f7d84,route,0.474,0.000,0.101,3,0,496391,outline sized from R3; sign-off electrical failed port_buffers on 28 ports
R5,54f7d84,route,0.509,0.000,0.100,3,0,496108,ports buffered; sign-off electrical failed one SRAM output at 67 fF of 64
R6,54f7d84,route,0.417,0.000,0.100,4,0,496284,15% load margin; slack electrical clocks pass; whole sign-off run
E0,5310934,eco-base,0.350,0.000,0.068,,0,496284,R6 under the second stepping's constraints; 55 slew pins over 0.8 ns on 24 nets
E1,2d0dc73,eco,0.413,0.000,0.078,,0,496518,ECO on R6; 44 cells changed (0.18%); no slew over 0.8 ns; quick sign-off passed
R7,54f7d84,route,0.234,0.000,0.100,4,1,,scan outputs gated by scan_en; one TopMetal1 marker left, routed again
R8,54f7d84,route,0.237,0.000,0.115,4,0,515727,no signal wire on Metal1; hold buffers 8.55% of cell area
R9,54f7d84,route,0.292,0.000,0.091,2,0,499777,scan outputs buffered; post-route hold margin 0.05 ns; hold buffers 7.39%; whole sign-off 28 passed, rtl failed (setup +0.437, hold +0.090)
E2,a37c145,eco-base,0.199,0.000,0.067,,0,499777,R9 under the second stepping's constraints; 101 slew pins over 0.8 ns on 60 nets
E3,a906102,eco,0.388,0.000,0.070,,0,500219,ECO on R9 in two rounds; 72 cells changed (0.29%); no slew over 0.8 ns; quick sign-off passed
O1,6b53fa2,route,0.354,0.000,0.080,2,0,485824,trial on the committed RTL; four columns of cuts in the supply via stacks; upright overflow gone; 2 Metal3 edges over in the engine band
O2,6b53fa2,route,0.102,0.000,0.094,2,0,488066,trial; two columns of cuts; same 2 Metal3 edges
O3,6b53fa2,route,0.326,0.000,0.094,0,0,488585,trial; four columns and a Metal3 share of 0.50; no overflow
O4,6b53fa2,route,0.404,0.000,0.091,19,0,495750,trial; four columns and 100 um between the bitmaps; hold buffers 8.12%
R10,66876ea,route,0.326,0.000,0.094,0,0,488585,O3 built at 8 threads; hold buffers 7.39%; 51.7% of the L; whole sign-off passed 29 (setup +0.407, hold +0.091); scan shift passes once the trace follows the scan_en gates
E4,b9d832f,eco,0.236,0.000,0.039,,0,,ECO on R10 in two rounds; ECO stage timing; 5 pins of one rerouted net at 1.112 ns; a slew repair sped up a hold end
E5,665040e,eco,0.405,0.000,0.071,,0,488868,ECO on R10 in three rounds with hold repaired after the slew repair; 54 cells changed (0.23%); no slew over 0.8 ns; quick sign-off passed; whole sign-off passed 30 (setup +0.405, hold +0.071)
T1,92159d4,route,,,,,,,trial on R10's placement; root and hub buffers and trunk; SRAM inputs short of hold by up to 0.71 ns before repair
T2,92159d4,route,0.788,0.000,0.089,0,,,trial on R10's placement; SRAM pins built 0.75 ns early as skew; core_clk 1.49 to 1.68 ns; hold buffers 2.9%
T3,92159d4,route,0.783,0.000,0.067,0,,,trial on R10's placement; 0.6 ns lead; wide rule on the root level only; core_clk 1.52 to 1.66 ns; hold buffers 3.2%
T4,d3e4a3e,route,0.664,0.000,0.068,18,,474756,new synthesis; core_clk 1.59 to 1.80 ns; skew 0.209 ns over its limit; 18 tracks over in the engine band
T5,0a6efc0,route,0.883,0.000,0.092,1,,,SRAM core_clk pins on their own branch at the hub; buf_4 to buf_16 trees; core_clk skew 0.202 ns; 1 track over
R11,0a6efc0,route,0.899,0.000,0.097,0,0,477788,T5 at a placement density of 0.55; core_clk 1.35 to 1.49 ns at slow and max RC; hold buffers 4.50%; sign-off setup +0.929 hold +0.102
E6,6077e52,eco,0.761,0.000,0.072,,0,478011,ECO on R11 in three rounds; 51 cells changed (0.22%); no slew over 0.8 ns; sign-off without function setup +0.959 hold +0.082
F1,e357579,eco,0.761,0.000,0.071,0,0,478383,flip fix on E6: 115 patch cells added and 80 swept; edit and two repair rounds; 203 cells changed against E6 (0.89%); sign-off setup +0.959 hold +0.081
G0,0f7a28e,route,-0.056,-0.059,0.071,0,0,478383,F1 timed at 6.430 ns before any rework; two slot search ends fail; sign-off slack check +0.142 hold +0.081
G1,a1612da,route,0.209,0.000,0.073,0,0,491425,trial; grade synthesized at 6.430 ns with the base flow; SRAM read of the working map -0.080 at global route; sign-off setup +0.237; power failed until the workload ran at 6.430 ns
G2,a1612da,route,0.050,0.000,0.081,0,0,,trial; capture flip-flops of all four core SRAMs held at their pins; slot search +0.050 behind the bitmaps' flip-flops
G3,a1612da,route,0.230,0.000,0.076,0,0,487041,working map's capture flip-flops at their pins; whole sign-off passed 31 (setup +0.441 hold +0.089); own clock check failed with core_clk skew 0.207 ns
G4,a1612da,route,0.242,0.000,0.073,17,0,490155,trial; early leaves delayed after the tree; skew 0.143 ns; global route 17 TopMetal1 edges one track over
G5,a1612da,grt,,,,17,,,trial; no TopMetal1 held back; 17 Metal2 edges one track over; stopped at global route
G6,13b4bee,route,0.230,0.000,0.076,0,0,487059,G3 with two early leaves delayed in the ECO stage; skew 0.149 ns; hold cells 5.13%; whole sign-off passed 31 (setup +0.441 hold +0.089; 36.72 mW)
LP1,d12e27a,route,0.505,0.000,0.067,0,0,487665,low-power patch first draft; 11.551 mW in the workload; own clock check failed with core_clk skew 0.390 ns (gated branches late); sign-off slack +0.645 hold +0.078
LP2,3d6bccb,route,0.630,0.000,0.075,0,0,485405,held page read enables; leaf buffers of buf_4 and buf_8; skew 0.167 ns; hold cells 4.98%; no leaf delayed in the ECO; whole sign-off passed 31 (setup +0.846 hold +0.081; 11.32 mW)
S1,7c80f0c,route,0.577,0.000,0.069,0,0,,spares trial (uncommitted settings); 280 um grid and 15 unit groups; 31 groups; largest reach of a kind 340 um
M1,7c80f0c,route,0.577,0.000,0.069,0,0,,metal ECO trial on S1; spares nearest the request synchronizer; three 255-270 um away
M2,7c80f0c,route,,,,,798,,metal ECO trial; detailed route held to Metal2-Metal4; 10328 markers then 798 and 130 antenna after 8 rounds; stopped
S2,08fa3c1,route,0.702,0.000,0.086,0,0,,300 um grid; units sharing groups; 8 groups added for reach; 31 groups; reach 319.5 um; spare clock pins left open (found in review)
M3,08fa3c1,route,0.702,0.000,0.086,0,0,,metal ECO on S2; spares nearest drivers and load; sign-off fanout check failed on a fab clock leaf (9 sinks)
M4,1c5b752,route,0.702,0.000,0.086,0,0,,spare flip-flop on a leaf with room; reviewed draft (flip after a stopped fab clock)
S3,1262c1d,route,0.650,0.000,0.092,0,0,501220,spare clock pins tied; 1.96% spare area; whole sign-off passed 31 (setup +0.879 hold +0.100; 11.56 mW)
M5,1262c1d,route,0.650,0.000,0.092,0,0,501220,read-enable fix with the request held by both stages; 9 spares; 28 nets; masks Via1 to Metal5; whole sign-off passed 31
M6,a6bd609,route,0.650,0.000,0.092,0,0,501220,metal-only read-enable fix as released; 7 spares; 22 nets; masks Via1 to Metal5; whole sign-off passed 31 (setup +0.879 hold +0.100; 11.565 mW)
C1,135ef38,grt,0.600,0.000,0.032,11,,,compact L with the page stack 80 um off the notch edge; TopMetal1 over the top page macro overflowed
C2,135ef38,route,0.578,0.000,0.084,0,0,,stack 120 um off the notch edge; command link's port buffers 450 um from a spare group
C3,1a96b1f,route,0.573,0.000,0.083,17,0,,pins counted for the spares' reach; TopMetal1 over the 256x64 macro overflowed at global routing
C4,1a96b1f,route,0.587,0.000,0.079,0,0,458392,160 um gap in the working map; draft patch; whole sign-off passed 30 (setup +0.705 hold +0.090; 10.79 mW); model runs failed 5 of 87
C5,0b326d5,route,0.495,0.000,0.066,0,0,463265,first revision of the patch (echo of request or due flip); review found a flip after a stopped clock
C6,29ce69f,route,0.577,0.000,0.076,0,0,461300,final patch; reach leaves out cells in macro halos; 29 spare groups; released
CM1,-,metal,0.577,0.000,0.076,0,0,461300,first plan with the page-valid fall held; whole sign-off FAIL on the bench's batch_fab_reset and the fanout limit; working files before 91713f5
CM2,-,metal,0.577,0.000,0.076,0,0,461300,fall flagged and rewrite start held; routed netlist hung in the batch reset test; working files
CM3,-,metal,0.577,0.000,0.076,0,0,461300,state enable held in IDLE; equivalence failed on the state register in COMMIT_DRAIN; working files
CM4,-,metal,0.577,0.000,0.076,0,0,461300,prewrite gated and state held in COMMIT_DRAIN; slew 0.84 ns on the prewrite term; working files
CM5,13c0c22,metal,0.577,0.000,0.076,0,0,461300,prewrite term buffered; whole sign-off PASS 31; released
RH1,aa33ffb,eco,0.760,0.000,0.072,,0,479535,launch hold by ECO on R11; 162 cells added, 7 reset buffers removed; whole sign-off PASS 30
FH1,aa33ffb,eco,0.761,0.000,0.071,,0,479902,launch hold by ECO on F1; 162 cells added, 7 removed; whole sign-off PASS 30
GH1,aa33ffb,eco,0.230,0.000,0.076,,0,488611,launch hold by ECO on G6; 162 cells added, 3 removed; whole sign-off PASS 30
LH1,aa33ffb,eco,0.630,0.000,0.075,,0,486834,launch hold by ECO on LP2; 162 cells added, 2 removed; whole sign-off PASS 30
SH1,aa33ffb,eco,0.650,0.000,0.092,,0,502485,launch hold by ECO on S3; 162 cells added, 2 removed; whole sign-off PASS 30
MH1,aa33ffb,metal,0.650,0.000,0.092,,0,502485,M6 metal change on SH1; 7 spares, 22 nets; whole sign-off PASS 30
CH1,aa33ffb,eco,0.577,0.000,0.076,,0,462668,launch hold by ECO on C6 with a new clock leaf; 163 cells added, 3 removed; whole sign-off PASS 30
CMH1,aa33ffb,metal,0.577,0.000,0.076,,0,462668,CM metal change on CH1; 24 spares, 56 nets; whole sign-off PASS 30
RH2,7e57a38,eco,0.760,0.000,0.072,,0,479700,launch hold by ECO on R11 with its 7 flip-flops on the scan chains; 164 cells added; whole sign-off PASS 30
FH2,7e57a38,eco,0.761,0.000,0.071,,0,480081,as RH2 on F1; 164 cells added; whole sign-off PASS 30
GH2,7e57a38,eco,0.230,0.000,0.076,,0,488707,as RH2 on G6; 164 cells added; whole sign-off PASS 30
LH2,7e57a38,eco,0.630,0.000,0.075,,0,487074,as RH2 on LP2; 164 cells added; whole sign-off PASS 30
SH2,7e57a38,eco,0.650,0.000,0.092,,0,502888,as RH2 on S3; 164 cells added; whole sign-off PASS 30
MH2,7e57a38,metal,0.650,0.000,0.092,,0,502888,M6 metal change on SH2; whole sign-off PASS 30; request_armed spare on no scan chain
CH2,7e57a38,eco,0.577,0.000,0.076,,0,462977,as RH2 on C6 with a new clock leaf; 165 cells added; whole sign-off PASS 30
CMH2,7e57a38,metal,0.577,0.000,0.076,,0,462977,CM metal change on CH2; whole sign-off PASS 30; 3 spare flip-flops on no scan chain
