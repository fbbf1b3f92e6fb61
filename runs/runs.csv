run,level,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,utilization_pct,cells,note
slice_place_1,voq_slice,placement,25.2,0,-5.2,,,5308,54.6,35098,SS; ideal clocks; scan stitched; RVT and LVT only
slice_place_2,voq_slice,placement,61.7,0,-5.9,,,5273,54.5,35059,SS; ideal clocks; grid straps M5 1.8 um and M6 2.7 um
slice_place_3,voq_slice,placement,43.9,0,-6.2,,,4629,52.8,31231,SS; ideal clocks; later RTL (28509 cells at synthesis); same outline
top_place_1,voq_top,placement,-2046.5,-2346931,1.3,,,3565,86.3,30706,SS; ideal clocks; slice abstract from its placement; end units fenced in global placement
slice_route_1,voq_slice,detailed route,21.3,0,8.8,0,21,5153,54.2,,global-route estimate; 600 ps inner budgets; register files and data macro rows too close for the router
slice_route_2,voq_slice,final,28.8,0,-0.2,0,0,5097,54.0,,SS and FF extracted; macro gaps in the floorplan; hold missed at ing_data[215] FF
slice_route_3,voq_slice,final,25.6,0,10.8,0,0,,,,SS and FF extracted; hold repaired on extracted wires
slice_route_4,voq_slice,final,-38.4,-552,1.6,0,0,5109,54.1,,inner budgets 900 ps; sign-off setup -35.7 ps on 20 inner-edge inputs; 9 ports without buffer
slice_route_5,voq_slice,final,-51.8,-520,5.9,0,0,5116,54.1,,inner budgets 900 ps; port buffers kept by the repairs
slice_route_6,voq_slice,final,-43.8,-371,0.2,0,0,5217,54.4,38096,inner budgets 900 ps; every port buffered before the tree; sign-off setup -46.6 ps (24 endpoints) and hold -0.9 ps at cfg_addr[1] FF
slice_route_7,voq_slice,final,-46.4,-426,4.9,0,0,5217,54.4,38097,inner budgets 900 ps; routed hold repair may give up setup; 5947 hold buffers
top_place_2a,voq_top,placement,-562.2,-128651,-1.1,,,,,,SS; ideal clocks; functional constraints; stages and copies in RTL; synchronous reset tree
top_place_2b,voq_top,placement,-150.3,-8018,6.2,,,3345,86.3,,SS; ideal clocks; functional constraints; buffers redone with long nets on M6 and M7
top_place_2c,voq_top,placement,-255.2,-40156,6.4,,,2935,86.2,,SS; ideal clocks; functional constraints; copies fed from the sequencer's next state
top_place_2d,voq_top,placement,-144.3,-12693,6.6,,,3272,86.1,,SS; ideal clocks; functional constraints; registered copies; asynchronous-assert reset tree
top_place_2e,voq_top,placement,-112.1,-112,6.0,,,3164,86.2,,SS; ideal clocks; functional constraints; arbiter grants decoded from registers
top_place_2f,voq_top,placement,52.3,0,6.2,,,3193,86.2,27090,SS; ideal clocks; functional constraints; per-slice gate AND; marker apart from arrivals
top_place_2,voq_top,placement,21.1,0,2.7,,,3116,86.2,25699,SS; ideal clocks; functional constraints (func_sw_off +1.0); slice views from its routed database
top_route_1a,voq_top,scan stitched,-16.6,-53,,3390 nets over 1466 tracks,,,86.0,,SS; ideal clocks; layout constraints; 2405 scan flops in chains 0 to 7; east end 15 um
top_route_1b,voq_top,clock tree,-245.1,-8366,-129.1,3483 nets over 1299 tracks,,,87.0,,SS and FF; from top_route_1a; tree latency 851 to 1185 ps; clock gates clocked up to 690 ps before their enable registers
top_route_1c,voq_top,scan stitched,-139.4,-8200,,3497 nets over 1476 tracks,,,86.0,,SS; ideal clocks; east end sized for the scan flops (16 um); global route fails at the east end
slice_route_8,voq_slice,final,-17.1,-87,4.8,0,0,,56.2,,RTL 8d9787b (inner-edge inputs into flops); outline 311.472 x 118.8 um from the netlist; setup misses at hold-padded inner-edge inputs
top_route_2a,voq_top,scan stitched,-114.8,-252,,,,,85.4,,SS; ideal clocks; layout constraints; scan flops kept in their end fences; east end 27 um from the units' area at 35%; die 1321.1 x 277.6 um
top_route_2b,voq_top,clock tree,-190.0,-2551,1.8,,,,85.9,,SS and FF; from top_route_2a; every port buffered; BUFx12 to BUFx24 at 60 um a stage; latency 738 to 1058 ps; divider gate 620 ps before its registers
top_route_2c,voq_top,global route,-450.6,-745519,-124.4,0 over capacity (205 channel M2 edges over the adjusted capacity),176535 after the first pass,,86.3,,SS and FF; long nets held to M6 and M7; detailed route stopped with 141298 M6 shorts in the channel
top_route_2d,voq_top,detailed route,-241.1,-180056,1.2,0,0,,86.4,,SS and FF; layer rule of the long nets dropped before global route
top_route_2e,voq_top,final,-241.0,-178781,0.9,0,0,,86.6,67714,SS and FF extracted; single corner func SS -241.0 ps and -25.9 ns; FF hold +1.0 ps; 25435 hold buffers
top_route_2f,voq_top,clock tree,,,,,,,,,divider gate held at the west end: latency 1033 to 1344 ps and gate 1299 ps before its registers; stopped and taken back
top_route_2g,voq_top,final,-241.0,-52569,3.8,0,0,,86.5,66149,SS and FF extracted; copies placed behind their inverters; placement +39.2 ps; single corner func SS -241.0 ps and -36.7 ns; FF hold +3.3 ps; 23524 hold buffers
slice_route_9,voq_slice,final,20.2,0,9.9,0,0,,56.0,37099,SS and FF extracted; RTL 8d9787b from an empty build folder; inner-edge inputs with 80 ps minimum delay; sign-off +33.3 ps (slice_signoff_2)
top_route_3a,voq_top,final,-346.1,-131181,2.9,0,0,,86.0,,SS and FF extracted; layout mode; second run's RTL on slice_route_9 views; die 1321.1 x 268.9 um; link pins closed up after an off-die pin; sign-off func -367.5 ps
top_route_3b,voq_top,global route,,,,1553 nets over 1431 tracks into the east end,,,,,lanes registered and credit read on clk_core; 2163 cells named after the top outside the fences
top_route_3c,voq_top,final,-313.0,-604322,4.3,0,0,,86.0,,SS and FF extracted; layout mode; top-named cells in the east end (29.0 um); sign-off func -323.9 ps at u_slice4 lanes
top_route_3d,voq_top,clock tree,,,-8876.0,,,,,,scan inputs as 9 and 8 cycle multicycle paths in the layout mode; hold checked 8 core periods late into clk_ctrl; stopped
top_route_3e,voq_top,final,-246.7,-124087,8.3,0,0,,86.0,,SS and FF extracted; layout mode; scan inputs false in functional modes and bounded at 10 ns in layout; chain ends beside their ports; die 1323.088 x 268.92 um
slice_route_10,voq_slice,final,21.3,0,5.7,0,0,,56.0,,SS and FF extracted; RTL b0bc978 (deep from six cells; memory assertion waits for reset); sign-off +50.5 ps (slice_signoff_3)
top_route_4e,voq_top,final,-314.7,-520568,7.7,0,0,,86.0,,SS and FF extracted; layout mode; stages on every die-crossing path; trunk clock; new bump grid; sign-off func -268.3 ps at the credit read enable; flat -226.7 ps
top_route_5,voq_top,final,-360.2,-233007,4.8,0,0,,86.0,,SS and FF extracted; layout mode; credit read phase staged; chain ends ANDed with scan_en; sign-off func -102.6 ps and shift hold -25.8 ps at FF; flat -103.3 ps; 17498 hold cells
top_eco_1,voq_top,eco,,,5.9,0,0,,86.0,,ECO stage on top_route_5: hold pads on the input ports' own legs in func and shift; sign-off setup +1.9 ps and hold +5.9 ps in every mode; flat func_sw_off -14.1 ps
top_route_6,voq_top,final,-224.3,-150124,8.2,0,0,,86.0,,east end units at 36% of its rows; die 1323.088 x 268.92 um; flat -121.6 ps at u_sequencer.count in the west end; not taken
top_bist_1,voq_top,gatesim,,,,,,,,,memory BIST on the final netlists of top_eco_1 and slice_signoff_3 (152 macros) through AXI4-Lite: 152 pass; a stuck cell in slice 5 u_tail_a fails the run and is named
top_upf_1,voq_top,final,,,,,,,,,UPF check on the layout of top_eco_1: 2,336 switched outputs and clamps; 103 outputs reach a repair cell before their clamp and 63 named clamps are gone; bad cases fail
top_route_7a,voq_top,final,-230.2,-345300,8.0,0,0,,86.0,,east end at 36% and the sequencer in a box of its own; die 1323.088 x 268.92 um; isolation gates held; setup repaired again in func_sw_off at routing; sign-off setup -20.5 ps and hold -1.7 ps and 2093 ports unbuffered; flat +5.7 ps (func) and +6.4 ps (func_sw_off)
top_route_7b,voq_top,final,-93.3,-63900,8.0,0,0,,86.0,,as 7a from the tree: port buffers behind the held gates and the ECO's ingress rule on the port registers; sign-off setup +3.6 ps and hold +4.8 ps in every mode; rst_core_n unbuffered; flat -0.01 ps at u_sequencer.settle[1]
top_route_7c,voq_top,final,-93.0,-62975,7.6,0,0,,86.0,,as 7b with port buffers kept by the repairs and 10 ps setup in hand at global route; sign-off setup +1.4 ps and hold +6.1 ps and electrical pass; flat -10.5 ps at egr4_data[91] (func) and -0.5 ps at u_sch_rx.credit_amount[3]; clock arrivals 63.6 and +2.9 ps at SS
buffer_power_1,voq_top,final,,,,,,,,,whole buffer at SS on top_eco_1 and slice_signoff_3 final netlists: full load cells 122.35 mW (VDD 69.38 / VDD_SW 52.97) and memories 509.87 mW; idle cells 27.10 mW = 22.15% (fails 15%); estimate
ir_125_1,voq_top,final,,,,,,,,,drop at 1.25 x full load: top VDD 2.13% VDD_SW 1.25% VSS 1.10% with VDD_SW off 2.13%; slice 0.32%; sums 2.44% 1.56% 1.39% within 3%
top_audit_2,voq_top,final,,,,,,,,,constraint audit alone with signoff 1.6d on top_eco_1: func 8586 + 5558 of 2 x 8586 port searches in 125 min; shift not started; stopped
top_route_8,voq_top,final,,,,0,,,86.0,,layout of b2a3298: library issues by name; clamp input nets held; ECO threshold step (40 cells); die 1323.088 x 268.92; sign-off setup +7.7 ps hold +5.3 ps; flat func -3.0 ps (egr4 ports) func_sw_off +13.5 ps hold +5.7 ps; UPF check passes
buffer_power_2,voq_top,final,,,,,,,,,whole buffer on top_route_8 and slice_signoff_4: full load cells 121.86 mW memories 509.87 mW; idle cells 26.32 mW = 21.60% (fails 15%); estimate
ir_125_2,voq_top,final,,,,,,,,,drop at 1.25 x full load on top_route_8: top VDD 1.97% VDD_SW 1.25% VSS 1.31% (VDD_SW off 1.97%); slice 0.32%/0.29%; sums 2.29% 1.56% 1.60%
slice_signoff_4,voq_slice,signoff,50.5,0,5.7,0,0,4980.1,56.1,37144,clean make signoff of b2a3298: SIGNOFF PASS (27 passed); same layout as slice_signoff_3; recorded
top_signoff_3,voq_top,signoff,7.7,0,5.3,0,0,7337.6,,,clean make signoff of b2a3298 on top_route_8: SIGNOFF OPEN (24 passed; audit open, stopped after 47 min); DRC 0 in 719 windows; die 355805 um2; IR 1.78/1.95/1.97%; recorded
top_route_9,voq_top,final,,,,0,,,,,layout of e4a58a5: four outer enable copies per switched slice; ECO hold threshold step (21 cells); sign-off setup +6.0 ps hold +2.1 ps (slack and electrical only); flat func +14.6 ps func_sw_off +7.7 ps hold +2.4 ps; UPF and isolation checks pass
buffer_power_3,voq_top,final,,,,,,,,,whole buffer on top_route_9 and the slice of slice_signoff_5: full load cells 121.93 mW memories 509.87 mW; idle cells 14.45 mW = 11.85% (passes 15%); upstream holds ingress buses without valid; estimate
ir_125_3,voq_top,final,,,,,,,,,drop at 1.25 x full load on top_route_9: top VDD 2.06% VDD_SW 1.25% VSS 1.26% (VDD_SW off 2.06%); slice 0.32%/0.29%; sums 2.38% 1.56% 1.55%; bad cases fail
slice_signoff_5,voq_slice,signoff,50.5,0,5.7,0,0,4980.1,56.1,37144,clean make signoff of e4a58a5: SIGNOFF PASS (27 passed); same layout as slice_signoff_4; recorded
top_signoff_4,voq_top,signoff,6.0,0,2.1,0,0,7122.9,86.1,63992,clean make signoff of e4a58a5 on top_route_9: SIGNOFF PASS (28 passed; constraint audit passes in about 2 h 40 min a mode); DRC 0 in 719 windows; die 355805 um2; IR 1.79/1.95/1.97%; flat timing and every project check pass; recorded
ir_125_4,voq_top,final,,,,,,,,,load models and grids at full load (steady window): router's solver VSS 1.02% against sign-off 2.05% on release 1.0's top; slice grid wide M5 over register files (sign-off 0.44/0.41% -> 0.18/0.20%); top centre-line M7 pair (sign-off VDD/VDD_SW/VSS 1.85/2.02/2.05% -> 1.63/1.75/1.65%)
buffer_power_4,voq_top,final,,,,,,,,,whole buffer on the layouts of 4b7ba0e: full load cells 123.35 mW memories 509.82 mW; idle 14.84 mW = 12.03%; busiest slice 13.30 mW; estimate
top_route_10,voq_top,final,2.4,0,8.1,,0,,,,grids of ir_125_4 and 74 scan-input delay cells in the ECO stage; sign-off slack run setup +2.4 ps hold +8.1 ps (first build -2.7 ps hold into a scan input)
slice_signoff_6,voq_slice,signoff,29.1,0,9.6,0,0,5007.5,56.1,37733,clean make signoff of 3ef8401 and of 3b29e29: SIGNOFF PASS (27 passed) at the steady window; drop 0.18/0.20%; recorded
top_signoff_5,voq_top,signoff,,,,,,,,,clean make signoff of 3b29e29 not ended in session (19 sign-off checks passed by 19:50); project checks in the working build pass but clock arrivals 107.0 ps at SS (limit 100 ps)
ir_125_5,voq_top,final,,,,,,,,,drop at 1.25 x full load on top_route_10 in two sessions (router power; OpenROAD grid without Liberty): top VDD 2.04% VDD_SW 2.18% VSS 2.06% (VDD_SW off 2.05%); slice 0.22%/0.26%; sums 2.26% 2.40% 2.32%; slice bad case fails; working build
slice_route_12,voq_slice,final,9.8,0,6.7,,,,,,register files under M5 straps of 0.12 um at 0.9 um (halo 0.5 um); flow figures at SS; the slice's registers 272.1 ps after its clock pin in the top (262.0 before)
top_route_11,voq_top,final,8.4,0,2.6,,,,,,on slice_route_12: clock branch cells fixed; copies of far shared inverters; chain ends traced; 272 super-low cells and 18 ps pad reserve in the ECO stage; sign-off slack run; flat +4.9/+2.5 ps setup +6.6 ps hold; clock arrivals 80.2 ps at SS
slice_signoff_8,voq_slice,signoff,39.3,0,5.0,0,0,4982.8,56.1,,release 1.0.1: clean make signoff of 8180533: SIGNOFF PASS (27 passed); drop 0.256/0.269%; recorded
top_signoff_7,voq_top,signoff,8.4,0,2.6,0,0,7310.7,,24135,release 1.0.1: clean make signoff of 8180533 in 1 h 40 min: SIGNOFF PASS (28 passed) with every project check, power, drops and hand-off; drop 1.70/1.75/1.65%; recorded
top_signoff_6,voq_top,signoff,8.4,0,2.6,,,,,,clean make signoff of 88c401f in 1 h 36 min: slice PASS; top FAIL only through three net names (fixed in 613e9fe)
slice_route_13,voq_slice,final,,,,,,,,,mended RTL (BIST start holds ing_ready in its deciding cycle; re-insertion of a repeated row from this grant's increment); byte-identical in the clean run of cdfe8fd
top_route_12,voq_top,final,5.8,0,3.0,,,,,,mended RTL (16-bit marker number; AXI request at the handshake's next edge; 16-bit credit counters); ECO super-low reach 40 ps (488 cells), input-leg hold pads to 30 ps, hold twins within 30 ps; sign-off figures of top_signoff_8; flat +30.3/+29.7/+408.8 ps setup, +2.9/+0.6/+2.7 ps hold
slice_signoff_9,voq_slice,signoff,13.7,0,4.5,0,0,4962.3,,28069,clean make signoff of cdfe8fd: SIGNOFF PASS (27 passed); drop 0.269% worst; every slice check passed
top_signoff_8,voq_top,signoff,5.8,0,3.0,,0,,,25142,clean make signoff of cdfe8fd: 20 checks passed (slack, DRC on 719 windows, LVS, equivalence, benches); constraint audit of two modes and drop check still running when recorded; every project check passed
slice_signoff_10,voq_slice,signoff,13.7,0,4.5,0,0,4962.3,,28069,clean make signoff of 51192f5: SIGNOFF PASS (27 passed); drop 0.269% worst; every slice check passed; layout byte for byte slice_route_13
top_signoff_9,voq_top,signoff,5.8,0,3.0,,0,,,25142,clean make signoff of 51192f5: SIGNOFF FAIL (26 passed; clocks: port skew 62.1 ps over 55.6 ps at SS; goals: die 356,070 um2 over 355,806); drop 1.61/1.75/1.65%; every project check passed
top_route_13,voq_top,final,17.8,0,5.1,,,,,,outline at RTL freeze (1323.088 x 268.92 um); ECO keeps tree cells' threshold; port-load buffers; ingress hold buffers off within 40 ps; link windows at low threshold; 1259 super-low cells; sign-off figures of top_signoff_10
slice_signoff_11,voq_slice,signoff,13.7,0,4.5,0,0,4962.3,,28069,clean make signoff of 2404ee5: SIGNOFF PASS (27 passed); drop 0.269% worst; every slice check passed; layout byte for byte slice_route_13
top_signoff_10,voq_top,signoff,17.8,0,5.1,,0,7361.1,,25134,clean make signoff of 2404ee5: SIGNOFF PASS (28 passed); port skew 30.0 ps at SS; drop 1.80/1.75/1.65%; flat hold -1.2 ps at FF (failed project check)
top_route_14,voq_top,final,11.0,0,6.3,,,,,,tree balanced to the slice insertion measured flat (249 ps); super-low round without further reach behind ports; 1212 super-low cells; 21280 hold buffers; sign-off figures of top_signoff_11
top_signoff_11,voq_top,signoff,11.0,0,6.3,,0,7710.3,,25134,clean make signoff of 0bac3fa: SIGNOFF FAIL (27 passed; ir: VDD 2.01% over 2.0% in the north strip over slice 4); top-ir-125 failed (VDD 2.53% over the top's 2.5%); flat timing passed (+17.5/+7.8 ps); slice SIGNOFF PASS as slice_signoff_11
top_route_15,voq_top,final,15.0,0,6.3,,,,,,as top_route_14 with VDD bumps over the middle of slices 4 and 7 (48 VDD and 33 VDD_SW bumps); sign-off figures of top_signoff_12
slice_signoff_12,voq_slice,signoff,13.7,0,4.5,0,0,4962.3,,28069,clean make signoff of c50e15a: SIGNOFF PASS (27 passed); drop 0.269% worst; every slice check passed; layout byte for byte slice_route_13
top_signoff_12,voq_top,signoff,15.0,0,6.3,,0,7710.3,,25134,clean make signoff of c50e15a: SIGNOFF PASS (28 passed); port skew 31.3 ps at SS; drop 1.61/1.92/1.65%; every project check passed (flat +17.5/+7.8 ps; drop at 1.25 times full load 2.01/2.40/2.06%)
