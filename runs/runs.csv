run,level,stage,WNS_ps,TNS_ps,hold_ps,overflow,drc,area_um2,cells,commit,note
port-synth-01,rif_port,synth,-53,-106,,,,1809,10225,30eb700,first synthesis at SS; 3896 registers; misses on rst_n to valid outputs
port-fp-01,rif_port,floorplan,,,,,,2091,10212,before 4e7b90d,channel rows of 13.99 um dropped by the 14 um row limit; 82 rows left
port-place-01,rif_port,place,-37.9,-75.6,-9.5,0.099,,2183,11126,before 4e7b90d,repair moved 3600 flops off LVT; rst_n paths miss
port-place-02,rif_port,place,-55.9,-97.0,-7.8,0.099,,2176,11112,e6cd02d,flops kept on LVT; only rst_n paths miss; checks and equivalence pass
port-cts-01,rif_port,cts,-115.8,-316.0,-35.2,,,2451,14067,before 605e6ae,chains cross clock gates; 2587 hold buffers at the limit; SRAM advance 11 to 30 ps
port-cts-02,rif_port,cts,-116.8,-390.4,-41.9,,,2418,13599,before 605e6ae,chains grouped by clock gate; 2171 hold buffers; SRAM advance 8 to 32 ps
port-place-03,rif_port,place,-52.8,-90.8,-7.8,0.099,,2167,11024,605e6ae,chains grouped by clock gate; checks and equivalence pass
port-cts-03,rif_port,cts,-117.5,-392.9,-42.3,,,2386,13080,605e6ae,SRAM advance 51 to 61 ps; 1663 hold buffers at port registers; only rst_n port paths miss
top-synth-01,wagga_rif,synth,-164,,,,,5441,35325,f1aa976,partitions by a provisional Liberty view; 10433 registers; ideal clocks and fan-out wires
top-place-01,wagga_rif,place,84.2,0,,0.105,,5813,39714,f1aa976,provisional partition abstract from port-place-02; strip 63.1% and band 4.3% full; die 457.65 x 220.05 um
port-route-01,rif_port,route,,,,,2,2323,12588,before f2ce29f,two M4 spacing faults at the abutted SRAMs; fill stopped on RVT rows
port-place-04,rif_port,place,118.1,0.0,-0.2,,,2154,10883,f2ce29f,79.97 x 190.62 um sized with SRAMs counted; rst_n budget 200 ps; checks and equivalence pass
port-cts-04,rif_port,cts,16.1,0.0,11.1,,,2309,12270,f2ce29f,1241 hold buffers; SRAM advance 41 to 77 ps
port-route-02,rif_port,route,71.2,0.0,8.9,,0,2334,12542,f2ce29f,routed and extracted at SS and FF; no router fault; 141714 um of wire
top-synth-02,wagga_rif,synth,-561,,,,,5370,33888,1ab398c,partition's own SS view; cpl_data arcs set the worst path
top-place-02,wagga_rif,place,-121.1,-31116,,0.114,,5817,39105,1ab398c,partition's own views; only cpl<p>_data miss; strip 63.2% band 4.3% full; die 457.65 x 220.05 um
top-cts-01,wagga_rif,cts,-201.0,-77292,5.9,,,6192,42656,1ab398c,only cpl<p>_data miss (partition arc 939 ps); top's own paths and partition inputs meet
top-place-03,wagga_rif,place,-39.2,-26985,,0.117,,5981,40824,1ab398c,resized partition's routed views (79.97 x 190.62 um); only cpl<p>_data miss; strip 42.5% band 2.9%; die 699.46 x 220.05 um
top-cts-02,wagga_rif,cts,-117.0,-81997,6.2,,,6317,44152,1ab398c,cpl<p>_data (partition arc) and 74 slice counter ends (920 ps clear and increment) miss
top-signoff-01,wagga_rif,final,11.6,0,16.4,,6785,7687,58993,fa731ba,sign-off run without drc; routing markers at partition edges; lvs cell mismatch from the GDS fold; scan_out untimed in shift
port-signoff-01,rif_port,final,86.3,0,7.9,,0,2420,13361,162dc01,SIGNOFF PASS (b2 at e86c4c5 and b3 at 162dc01); power 16.43 mW estimate; IR 0.19%
top-signoff-02,wagga_rif,final,-8.3,-15.5,-545.2,,67438,7939,54469,e86c4c5,routing clean; shift hold from the bare scan edge; V6 spacing in rail stacks; lvs wells inside partitions; 2 slews 350 ps
top-signoff-03,wagga_rif,final,19.6,0,16.4,,0,8071,57602,3cf5931,SIGNOFF OPEN (lvs wells inside partitions only, tool row); b3 at 162dc01 also OPEN with +16.8/+13.2 ps; flat timing met in both modes; power 141.1 mW; IR 0.39%
port-fp-02,rif_port,final,62.3,0,7.6,,0,2420,13391,6a5a3ea,outline 78.624 x 190.62 um from the measured growth of 1.16; utilization 53.99%; every sign-off check but record passes (b5)
top-eco-01,wagga_rif,final,44.8,0,7.7,,,7038,42994,0b86151,clock balance and hold repair on extracted wires in the ECO; 1258 hold buffers (15647 in b4); core_clk skew 35.2 ps; sign-off without drc passes (rel)
port-hold-01,rif_port,final,86.8,0,7.0,,0,2363,12685,cad891e,hold repair only where an end misses the margin and again on extracted wires; 768 hold buffers (1474); utilization 53.61%; SIGNOFF PASS (b7)
top-eco-02,wagga_rif,final,85.7,0,2.7,,,7063,42639,ffd4332,fifth skew attempt (record top-eco-01): ring measured again and topped up; scan_clk4 skew 41.8 to 30.0 ps SS; every own check passes; sign-off without drc passes (b8)
release-1.0,rif_port,final,86.8,0,7.0,,0,2363,12685,52e0209,release run r4 from a clean checkout; SIGNOFF PASS under the release bars; record within 2%
release-1.0,wagga_rif,final,85.7,0,2.7,,0,7063,42639,52e0209,release run r4; SIGNOFF PASS under the release bars; every own check passes; tree skew 30.0 ps SS; IR 0.94% with both levels
port-hold-02,rif_port,final,90.7,0,6.2,,0,2344,12475,9d37291,input hold repaired at the ECO on extracted wires with delay cells; 447 hold cells (768); width 77.814 um from growth 1.12; utilization 54.04%; SIGNOFF PASS in three modes (b8)
flow-reference-01,wagga_rif,final,5.5,0,4.1,,,7085,43017,9d37291,a mode for each mode and corner and the ECO reading its constraints again; flow reads port-path hold at FF from -54.6 to +10.8 ps of sign-off; ring outputs in shift +20.6 ps (flow) against +60.5 (sign-off) (b8)
capture-signoff-01,wagga_rif,final,632.9,0,5.1,,,7085,43017,9d37291,capture mode at both levels; scan_en bound 11.7 ns met by 7.28 ns at SS; top func setup SS +5.5 ps; tree skew 37.6 ps SS (own miss); sign-off without drc passes (b8)
release-1.1,rif_port,final,90.7,0,6.2,,0,2344,12475,69d0f37,release run r5 from a clean checkout; SIGNOFF PASS in func shift and capture under the release bars; record within 2%
release-1.1,wagga_rif,final,5.5,0,4.1,,0,7085,43017,69d0f37,release run r5; SIGNOFF PASS in three modes under the release bars; own checks pass but the listed tree skew (37.6 ps SS); IR 0.92% with both levels
clock-structure-01,wagga_rif,final,57.5,0,1.9,,0,7044,42866,0e5faf7,two trunks from the north centre; subtrees to a planned aim within the sizes' reach and offset rounds that read it (b13 on r8's routed top): strip 17.9 ps SS 22.8 FF; offset -2.5/+2.3 ps; flat setup +65.7 ps; top recorded
release-1.2,rif_port,final,82.7,0,7.6,,0,2340,12458,0e40d73,release run r9 from a clean checkout; SIGNOFF PASS in func shift and capture under the release bars; record within 2%; layout equal to r8's
release-1.2,wagga_rif,final,57.5,0,1.9,,0,7044,42866,0e40d73,release run r9; SIGNOFF PASS in three modes under the release bars; every own check passes; strip tree 17.9 ps SS; offset -2.5 ps SS; 874 hold cells; IR 0.97% with both levels
eco-lost-01,wagga_rif_eco,final,57.0,0,2.0,,0,7071,43102,5183f53,LOG_STATUS ECO on release 1.2's routed top (b14); five runs; 236 cells added 7 resized 0 moved; flat setup +67.5 ps; recorded
release-1.3,rif_port,final,82.7,0,7.6,,0,2340,12458,f3646be,release run r10 from a clean checkout; SIGNOFF PASS under the release bars; equal to r9
release-1.3,wagga_rif,final,57.5,0,1.9,,0,7044,42866,f3646be,release run r10; base top SIGNOFF PASS under the release bars; equal to r9; every own check passes
release-1.3,wagga_rif_eco,final,57.0,0,2.0,,0,7071,43102,f3646be,release run r10; ECO top SIGNOFF PASS under the release bars with frozen and record; every own check passes on its layout; 82 minutes
grade-close-01,wagga_rif,6_eco,35.1,0,8.0,,,,,2712c74,flow at 1.2 GHz after the trim of hold cells; flat +52.4 ps; sign-off hold -2.7 ps on the header inputs
grade-close-01,wagga_rif,6_eco,28.0,0,8.2,,,,,7cf6c8d,6 ps more hold margin at the partitions' clock pins and trim of resized cells; flat +44.1 ps; sign-off +40.0 ps setup and +3.6 ps hold (build b16)
release-2.0,rif_port,final,13.9,0,5.8,,0,2346,12499,904ea35,release run r11; SIGNOFF PASS at both grades under the release bars (+98.9 ps setup at 1 GHz); record compared
release-2.0,wagga_rif,final,40.0,0,3.6,,0,7216,43589,904ea35,release run r11 at 1.2 GHz; SIGNOFF FAIL on the setup goal alone (+42 ps); every own check passes; flat +44.1 ps
top-eco-02,wagga_rif,6_eco,32.5,0,8.4,,,7158,42519,5ba229e,build b17; 38 scan-hop hold cells and the slew buffer sized for setup; flat +51.8 ps at 1.2 GHz; sign-off +47.7 ps setup and +6.3 ps hold
top-eco-03,wagga_rif,6_eco,30.6,0,8.1,,,7164,42574,f94c456,build b17; the early subtrees at FF take a buffer and SLVT together; strip tree 20.6 / 19.9 ps at SS / FF (was 17.4 / 30.1); flat +48.7 ps at 1.2 GHz
release-2.1,rif_port,final,13.9,0,5.8,,0,2346,12499,4d494a8,release run r13 from a clean clone of f94c456; SIGNOFF PASS at both grades under the release bars; record compared
release-2.1,wagga_rif,final,46.9,0,6.4,,0,7164,42574,4d494a8,release run r13 at 1.2 GHz; SIGNOFF PASS at both grades under the release bars (31 checks; +139.9 ps at 1 GHz); every own check passes; flat +48.7 ps
