run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,commit_or_note
warp_lane-01,lane,synthesis,0.14,0,,,,181874,12530,slack by the synthesis estimate; area of standard cells without the banks
warp_lane-02,lane,floorplan,,,,,,,,power grid stopped with Metal5 straps over the logic
warp_lane-03,lane,detailed placement,0.014,0,-0.394,,,,,capture registers free; 192 read data pins over their limit (platform Liberty)
warp_lane-03,lane,detailed placement,0.217,0,-0.394,,,,,capture registers fenced in the channels; 12 read data pins over their limit
warp_lane-04,lane,detailed placement,-3.489,-118.984,-0.293,,,,,capture registers fixed at their pins; reset chained by repair
warp_lane-05,lane,global placement,0.696,0,-0.462,0.0997,,224808,14712,own reset and scan enable trees; ideal clocks
warp_lane-05,lane,detailed placement,0.867,0,-0.358,,,226083,14888,ideal clocks; hold not yet repaired
warp_top-01,top,global placement,-2.476,-77.398,-0.682,0.0989,,1210727,,hresetn into a clk synchronizer against the 7.0 ns bound; scan limit raised to 2700 for four chains; ideal clocks
warp_top-01,top,detailed placement,-2.479,-62.065,-0.650,,,1214570,,tag unit allocation paths -0.76 ns; hold at slow before the clock tree
warp_top-02,top,global placement,-1.009,-3.995,-0.647,0.0985,,1217736,,sequencer registers in a region under the grid SRAMs
warp_top-02,top,detailed placement,-0.728,-7.734,-0.651,,,1221271,,sequencer registers in a region under the grid SRAMs
warp_top-02,top,global placement,-0.048,-0.048,-0.665,0.0996,,1215844,60278,same netlist without the region
warp_top-02,top,detailed placement,0.129,0,-0.690,,,1218529,60641,same netlist without the region; region dropped
warp_top-03,top,global placement,-0.337,-0.337,-0.590,0.0993,,1213502,60538,no core reset tree
warp_top-03,top,detailed placement,0.065,0,-0.635,,,1219360,61209,no core reset tree; worst recovery 0.428 ns through 28 cells
warp_top-03,top,global placement,0.218,0,-0.602,0.0988,,1215568,60390,core reset tree of five levels
warp_top-03,top,detailed placement,0.302,0,-0.619,,,1219195,60868,core reset tree; worst recovery 3.404 ns through 6 cells
warp_top-05,top,global placement,-1.613,-7.666,-0.606,0.0999,,1211074,59703,capture registers fixed at the SRAM pins; nine clk chains; ideal clocks
warp_top-05,top,detailed placement,0.294,0,-0.605,,,1213861,60075,ideal clocks; hold not yet repaired; early sign-off check passes
warp_top-05,top,detailed placement,-0.190,-0.289,-0.662,,,1212368,59953,netlist of 52651 cells after the lane's views changed; tag lookup
warp_top-05,top,detailed placement,-0.608,-2.187,-0.618,,,1214567,60280,netlist of 52602 cells after the lane's views changed; tag lookup
warp_top-06,top,floorplan,,,,,,,,power grid stopped with Metal5 straps over the strip's logic (PDN-0179)
warp_top-07,top,global placement,-0.545,-1.437,-0.608,0.0998,,1210771,59494,lane's views from its routed database; ideal clocks
warp_top-07,top,detailed placement,-0.464,-0.535,-0.651,,,1213463,59880,tag unit resolve to lookup loop 27 cells; hold not yet repaired
warp_lane-06,lane,clock tree,0.40,0,0.05,,,,,capture fences kept: tree skew 0.911 ns; 268 hold buffers
warp_lane-06,lane,clock tree,1.29,0,0.10,,,,,capture fences removed before the tree: skew 0.242 ns; 115 hold buffers
warp_lane-07,lane,global route,,,,13607,,,,banks flat; 815 nets across the bank stack against 484 tracks; stopped
warp_lane-08,lane,global route,0.699,0,,2,,,,banks upright; flow's estimate at the slow corner
warp_lane-08,lane,detailed route,0.75,0,,,0,231467,15256,flow's final report; cells and area without fill and banks
warp_lane-08,lane,sign-off slack,0.361,0,0.048,,0,231467,15256,signoff --only slack electrical; both modes and corners
warp_lane-09,lane,whole sign-off,0.361,0,0.048,,0,231467,15256,SIGNOFF FAIL: bench checks lacked the top's memories (pass again with --only); record open
warp_top-08,top,global placement,0.159,0,-0.654,0.0992,,1299120,62811,tag unit pipelined: queue of four before the resolve stage; key copies per quarter; pos_ready from a register; flow of warp_top-07; tag unit worst 1.411 ns
warp_top-08,top,detailed placement,0.253,0,-0.654,,,1301570,63150,flow of warp_top-07; worst path in the spline evaluator; tag unit worst 1.501 ns; hold not yet repaired
warp_top-08,top,global placement,0.546,0,-0.694,0.0985,,1299120,62857,same netlist with rows split around every macro and a 0.2 ns setup margin; tag unit worst 1.401 ns
warp_top-08,top,detailed placement,0.714,0,-0.678,,,1301910,63247,rows split and 0.2 ns margin; worst path in the spline evaluator; tag unit worst 1.451 ns; rows 63.6 % full
warp_top-09,top,clock tree,0.72,0,0.10,,,,,hand-off lane views; RTL 49fd983; flow estimate after repair; 2443 clk buffers; 356 hold buffers
warp_top-09,top,global route,0.61,0,0.10,274,,,,none of the 245 edges short of tracks; 700 lane input and 56 lane output diodes
warp_top-09,top,detailed route,0.30,0,,,6,,,6 Metal1 shorts: two rows left whole under the delay FIFO SRAMs
warp_top-10,top,detailed route,0.47,0,,444,0,,,rows split around every macro; flow final report
warp_top-10,top,sign-off slack,0.116,0,0.038,,0,,,signoff --only slack electrical; lane clk min_period -8.05 ns from the hand-off views
warp_top-11,top,clock tree,0.92,0,0.10,,,,,top's own views of the routed lane; 776 hold buffers
warp_top-11,top,global route,0.99,0,0.10,225,,,,none of the 208 edges short of tracks
warp_top-11,top,detailed route,0.53,0,,,0,,,flow final report
warp_top-11,top,sign-off slack,0.090,0,-0.013,,0,,,hold miss into u_dfifo_hi A_ADDR[4] at fast; setup on the tag lookup
warp_top-12,top,clock tree,0.84,0,0.15,,,,,hold margin 0.15 and setup margin 0.2 ns; 3138 hold buffers
warp_top-12,top,global route,1.13,0,0.15,211,,,,none of the 197 edges short of tracks; 679 hold buffers
warp_top-12,top,detailed route,0.97,0,,,0,1293404,67349,flow final report; cells without fill; lanes and SRAMs aside
warp_top-12,top,sign-off slack,0.517,0,0.065,,0,1293404,67349,signoff --only slack electrical; both modes and corners
warp_top-13,top,whole sign-off,0.517,0,0.065,,0,1293404,67349,SIGNOFF FAIL: mutants; rtl (hresetn sync); structure (unread AHB inputs; passes listed); levels; record; rtl at 49fd983
warp_top-14,top,clock tree,1.11,0,0.15,,,,,pipelined tag unit (RTL 8f65c71); 55587 cells and 11773 flops synthesized; 3612 hold buffers
warp_top-14,top,global route,1.00,0,0.15,215,,,,none of the 202 edges short of tracks; 573 hold buffers
warp_top-14,top,detailed route,1.09,0,,,0,1378051,70534,flow final report; cells without fill; lanes and SRAMs aside
warp_top-14,top,sign-off slack,0.614,0,0.055,,0,1378051,70534,signoff --only slack electrical pass; --only size fails at 53384 cells against 51000
warp_lane-10,lane,whole sign-off,0.361,0,0.048,,0,231467,15256,SIGNOFF PASS with --record
warp_top-15,top,whole sign-off,0.614,0,0.055,,0,1378100,70534,27 checks pass; size open (53384 cells); record written
warp_top-16,top,synthesis,0.02,,,,,,54201,high effort for area: 51959 logic cells against 53392 at medium; same area; size still open
warp_top-17,top,floorplan,,,,,,,,strip of 182 rows from the netlist (187 at 52 %); die 3836.64 x 1549.80 um 2.476:1; 53.6 % at the start; placed lane views
warp_top-17,top,detailed placement,0.335,0,-0.725,,,,,placed lane views; ideal clocks; core_regs flush bit into the tag unit through 3.1 mm
warp_top-18,top,detailed placement,0.423,0,-0.719,,,,,routed lane views; ideal clocks; spline evaluator operand
warp_top-18,top,clock tree,0.66,0,0.15,,,1334110,64515,flow estimate after repair; 2521 clk buffers; 3917 hold buffers
warp_top-18,top,global route,0.77,0,0.15,113,,1385680,70366,none of the 107 edges short of tracks; 889 hold buffers
warp_top-18,top,detailed route,0.75,0,0.089,,0,1385700,70369,flow final report; cells without fill
warp_top-18,top,sign-off slack,0.604,0,0.063,,0,1385700,70369,signoff --only slack electrical pass; size 52235 logic cells against 51000
warp_top-19,top,floorplan,,,,,,,,lane 937.44 x 842.94 um; strip of 185 rows at 51.9 %; die 3878.88 x 1549.80 um 2.503:1
warp_top-19,top,detailed placement,0.945,0,-0.672,,,,,ideal clocks; spline evaluator operand
warp_top-19,top,clock tree,1.02,0,0.15,,,1333510,64272,flow estimate after repair; 2506 clk buffers; 3994 hold buffers
warp_top-19,top,global route,1.08,0,0.15,129,,1379950,69537,none of the 120 edges short of tracks; 651 hold buffers
warp_top-19,top,detailed route,1.08,0,0.120,,0,1379960,69538,flow final report; cells without fill
warp_top-19,top,sign-off slack,0.653,0,0.088,,0,1379960,69538,signoff --only slack electrical pass; size 51943 logic cells against 51000
warp_lane-11,lane,detailed placement,0.677,0,-0.369,,,224570,14729,lane 926.88 x 854.28 um; every pin over the logic block; ideal clocks; hold not yet repaired
warp_lane-11,lane,global route,1.044,0,0.10,284,,,,every pin over the logic block; 114 tracks horizontal along the north edge on port nets; none short of tracks
warp_lane-11,lane,global route,0.748,0,0.10,137,,,,command and fill pins over the band above the middle banks; overflow vertical in channel A; none short of tracks
warp_lane-11,lane,detailed route,0.83,0,,,0,232837,15276,flow's final report; cells and area without fill banks and diodes
warp_lane-11,lane,sign-off slack,0.716,0,0.068,,0,232837,15276,signoff --only slack electrical; both modes and corners
warp_lane-11,lane,whole sign-off,0.716,0,0.068,,0,232837,15276,SIGNOFF FAIL on record only (figures moved); lane shaped again for the strip of warp_top-18
warp_lane-12,lane,hand-off views,,,,,,,,SPEF as sign-off extracts it; slow view minimum period 13.164 ns with the kit's max rules and 6.557 ns now; sign-off 6.557 ns
warp_lane-13,lane,detailed placement,0.868,0,-0.380,,,,,lane 937.44 x 842.94 um; ideal clocks; hold not yet repaired
warp_lane-13,lane,clock tree,0.78,0,0.10,,,,,318 clock buffers; skew 0.26 ns; 206 hold buffers
warp_lane-13,lane,global route,0.618,0,0.10,92,,,,overflow vertical in both channels; none short of tracks
warp_lane-13,lane,detailed route,0.52,0,,,0,232475,15321,flow's final report; cells and area without fill banks and diodes
warp_lane-13,lane,sign-off slack,0.229,0,0.044,,0,232475,15321,signoff --only slack electrical; capture_shift to window taps through both channels
warp_lane-13,lane,sign-off slack,0.132,0,0.026,150,0,,,SLEW_MARGIN 50 tried and taken out
warp_lane-13,lane,whole sign-off,0.229,0,0.044,,0,232475,15321,28 checks pass; record fails on moved figures; run again with --record
warp_lane-13,lane,whole sign-off,0.229,0,0.044,,0,232475,15321,SIGNOFF PASS with --record
warp_top-20,top,whole sign-off,0.653,0,0.088,,0,1379960,69538,SIGNOFF OPEN with --record: 29 pass; size open (51943 cells); own flat timing fails shift slow -0.467 ns (rst_n into lane 2 and 3 resets)
warp_top-21,top,clock tree,1.02,0,0.15,,,,,shift-mode repair of rst_n to the lane pins after the tree: lane 3 pin 5.62 to 3.53 ns; first try with every move left func setup at -0.78 and was dropped
warp_top-21,top,sign-off slack,0.911,0,0.083,,0,,,signoff --only slack electrical
warp_top-21,top,whole sign-off,0.911,0,0.083,,0,1380150,69542,SIGNOFF OPEN with --record: 29 pass; size open (51943 cells); own flat timing passes (shift slow +2.108 ns)
warp_lane-14,lane,global route,0.80,0,,99,,,,window region beside channel B; transitions held to 1.0 ns
warp_lane-14,lane,detailed route,0.61,0,,,0,,,flow's final report
warp_lane-14,lane,sign-off slack,0.398,0,0.010,,0,,,signoff --only slack electrical sdc clocks; worst tap path +0.858 (was +0.229); worst data transition 0.920 ns (was 1.870)
warp_top-22,top,sign-off slack,,,,,,,,first layout: 52 lane pins over their 20 fF budget (limit must add the lane's own pin wire)
warp_top-22,top,sign-off slack,,,,,,,,second layout: reset tree pins up to 2.904 ns and 606.8 fF against 1.0 ns and 600 fF
warp_top-22,top,sign-off slack,,,,,,,,third and fourth layouts: scan enable pins at 2.136 and 1.499 ns
warp_top-22,top,global route,0.99,0,,179,,,,result stations above their lanes; trees released after the clock tree
warp_top-22,top,sign-off slack,0.751,0,0.082,,0,,,fifth layout: slack electrical sdc clocks constrained pass; worst data transition 0.880 ns; flow against sign-off within 0.001 ns
warp_lane-14,lane,whole sign-off,0.398,0,0.010,,0,238049,15838,SIGNOFF PASS with --record; clean checkout of 4289a08
warp_top-22,top,whole sign-off,0.751,0,0.082,,0,1427310,75417,SIGNOFF PASS with --record; clean checkout of 4289a08; own floorplan check failed on the parity of inverters on a scan net and was mended
warp_lane-14,lane,whole sign-off,0.398,0,0.010,,0,238049,15838,make signoff from a clean checkout of bf91aec: SIGNOFF PASS (29 checks)
warp_top-22,top,whole sign-off,0.751,0,0.082,,0,1427310,75417,make signoff from a clean checkout of bf91aec: SIGNOFF PASS (31 checks); own checks pass
warp_lane-15,lane,whole sign-off,0.443,0,0.061,,0,238472,15829,SIGNOFF PASS with --record; budgets re-derived from the routed top; working build of ed971fb
warp_top-23,top,whole sign-off,1.062,0,0.117,,0,1397928,73184,SIGNOFF PASS with --record; lane views on sign-off's extraction; lane of warp_lane-15; working build of ed971fb
warp_lane-15,lane,whole sign-off,0.443,0,0.061,,0,238472,15829,make signoff from a clean checkout of 35ab806: SIGNOFF PASS (29 checks); final DEF equal to the working build's
warp_top-23,top,whole sign-off,1.062,0,0.117,,0,1397928,73184,make signoff from a clean checkout of 35ab806: SIGNOFF PASS (31 checks); own checks pass; 28 minutes for the whole target
warp_lane-15,lane,release sign-off,0.443,0,0.061,,0,238472,15829,signoff run --release on that build: SIGNOFF PASS (29 checks)
warp_top-23,top,release sign-off,1.062,0,0.117,,0,1397928,73184,signoff run --release on that build: SIGNOFF PASS (31 checks)
warp_lane-16,lane,slack (sign-off),0.399,0,0.085,,,239789,,banks' inputs 0.2 ns more hold margin (0.1 and 0.3 as runs 16a and 16b); fill into the banks +0.260 ns at fast
crosstalk-bound-1,both,own check,-0.849,-2.618,0.075,,,,,release 1.0 layouts under the crosstalk bound: FAIL on 5 crossings into lane 3; hold -0.016 inside the top
crosstalk-bound-2,both,own check,,,,,,,,every coupling entry removed (XTALK_DAMAGE=no-coupling): FAIL as it must
crosstalk-bound-3,both,own check,,,,,,,,clock nets scaled as data (XTALK_DAMAGE=clock-nets): FAIL as it must
warp_top-24,top,detailed route,,,,95,0,,,repeaters and guides on double spacing: 21888 Via4 cuts on the run nets; crossings +0.831 ns under the bound (release 1.0 lane)
warp_top-25,top,detailed route,,,,76,0,,,the same on single spacing: 11430 Via4 cuts; crossings +0.799 ns under the bound; one lane pin at 0.529 ns transition
warp_lane-17,lane,detailed route,0.213,0,0.078,,0,,,spares and bank hold margin on the release 1.0 lane; budgets 1.7 to 1.8 ns (quick sign-off)
warp_top-26,top,detailed route,0.390,0,0.090,,0,,,steps count climb and drop, pitch 800 um, strong source registers (152 sized back by placement); layout figures of the budget derivation
warp_lane-18,lane,whole sign-off,0.542,0,0.070,,0,243670,16145,release 1.1 lane: budgets 2.2 ns; SIGNOFF PASS with --record (28 checks)
warp_top-27,top,whole sign-off,0.863,0,0.073,91,0,1474518,74450,release 1.1 top; every check passes but levels (lane recorded after); crossings +0.748 ns under the crosstalk bound
bus-plan-8,both,own check,,,,,,,,release 1.1: every lane budget kept nominally and under the bound; least spare under the bound 0.029 ns (scan_out lane 0)
crosstalk-bound-6,both,own check,0.748,0,0.090,,,,,release 1.1: PASS; hold at every endpoint +0.051 ns under the bound
flat-timing-6,both,own check,1.154,0,0.160,,,,,release 1.1 layouts flat: PASS in both modes at both corners; shift setup +2.114
latency-6,both,own check,,,,,,,,routed netlists of warp_top-27 and warp_lane-18: E + 3 on 224 beats and p + 11 on 256 pixels
views-2,both,own check,,,,,,,,hand-off views of release 1.1: PASS; port paths within 5 ps; rst_n 0.232 ns pessimistic
warp_lane-18,lane,whole sign-off,0.542,0,0.070,,0,243670,16145,make signoff from a clean checkout of d18cc50: SIGNOFF PASS (29 checks); final DEF equal to the working build's
warp_top-27,top,whole sign-off,0.863,0,0.073,91,0,1474518,74450,make signoff from a clean checkout of d18cc50: SIGNOFF PASS (31 checks); own checks pass; 39 minutes for the whole target
warp_lane-18,lane,release sign-off,0.542,0,0.070,,0,243670,16145,signoff run --release on that build: SIGNOFF PASS (29 checks)
warp_top-27,top,release sign-off,0.863,0,0.073,91,0,1474518,74450,signoff run --release on that build: SIGNOFF PASS (31 checks)
crosstalk-bound-7,both,own check,-0.211,,0.051,,,,,release 1.1 layouts with every endpoint judged: FAIL (36 endpoints; lane vertical filter sums -0.211 ns; top tag unit -0.055 ns); nets named per failing path
warp_lane-19,lane,whole sign-off,0.541,0,0.070,,0,243710,16141,crosstalk repair on the detailed routes (8 cells resized; bounded setup -0.211 to +0.004 ns): SIGNOFF PASS (28 checks; --record)
warp_top-28,top,whole sign-off,0.955,0,0.121,,0,1495312,75916,crosstalk repair on the detailed routes (24 cells; bounded setup -0.202 to +0.128 ns): SIGNOFF PASS (30 checks; --record)
warp_lane-20,lane,trial,0.61,,,,,,,fill input buffers at the pins as sg13g2_buf_4; top setup +0.423 ns at its quick sign-off; command spare +0.033 ns under the bound and res_data hold budget missed by 0.020 ns (bus-plan-10); not kept; sign-off stopped before its verdict
flat-timing-7,both,own check,1.635,0,0.184,,,,,release 1.2 working build with the typical corner: PASS (6 runs); func setup +1.635/+2.378/+2.772 ns at slow/typ/fast
crosstalk-bound-8,both,own check,0.004,0,0.095,,,,,release 1.2 working build: PASS at every endpoint; top +0.128 ns; lanes +0.004 ns; crossings +1.363 ns setup and +0.097 ns hold
bus-plan-9,both,own check,,,,,,,,release 1.2 working build: PASS; least spare under the bound +0.122 ns (command; lane 3); scan_out of lane 0 +0.639 ns
bus-plan-10,both,own check,,,,,,,,warp_lane-20 trial: FAIL; res_data hold budget of lane 1 missed by 0.020 ns (0.032 under the bound); command spare +0.033 ns
noise-bound-1,both,own check,,,,,,,,release 1.1: FAIL; 627 of 190876 judged receivers at or over their DC margin (resets; scan_en; crossings)
noise-bound-2,both,own check,,,,,,,,release 1.2 working build: FAIL; 701 of 195692; clocks; SRAM controls and test_mode pass
noise-bound-3,both,own check,,,,,,,,release 1.1 with one reset net's coupling raised: FAIL as it must (651)
antenna-strict-1,both,own check,,,,,,,,kit's stricter antenna deck: 0 violations in the lane and the top of release 1.1 and of the 1.2 working build; the 1.1 top without its 756 lane-pin diodes: 496 violations (FAIL as it must)
density-1,both,own check,,,,,,,,kit's density deck: no maximum rule broken at either level (1.1 and the 1.2 working build); every metal below its minimum without fill; the lane under a Metal1 plate fails M1.k and M1Fil.k as it must
signoff-own-12,both,own check,,,,,,,,make signoff-own on the 1.2 working build: every own check passes but noise-bound (701 receivers); top-correlation within 1 ps
equiv-top-mac-1,top,own check,,,,,,,,release 1.1 final netlist register by register: undecided (exit 2; AHB write-data bits 27 to 31 unpaired)
equiv-top-mac-2,top,own check,,,,,,,,1.2 final netlist register by register with the synthesis stages as hints: undecided on the same registers
equiv-top-mac-3,top,own check,,,,,,,,1.2 final netlist in mode replace from the reset with hints: EQUIVALENT in 23 s (certificate accepted); make equiv-top-mac
equiv-top-mac-fault-1,top,own check,,,,,,,,one gate before u_spline_eval.u_mac.accumulator[40] with two inputs swapped: suspect named; undecided after about 20 minutes (exit 2); not yet seen to fail
warp_lane-19,lane,whole sign-off,0.541,0,0.070,,0,243710,16141,make signoff from a clean checkout of 0e6854b: final DEF equal to the working build's; SIGNOFF PASS (29 checks; records compared)
warp_top-28,top,whole sign-off,0.955,0,0.121,,0,1495312,75916,make signoff from a clean checkout of 0e6854b: final DEF equal to the working build's; SIGNOFF PASS (31 checks; records compared)
ci-12,both,CI,,,,,,,,.ci/run on 0e6854b from a clean clone with an empty HOME: CI PASS in 10.5 minutes
equiv-top-mac-4,top,own check,,,,,,,,release 1.1 final netlist from the reset with the stages as hints: EQUIVALENT in 20 s; make equiv-top-mac on build/r11
equiv-top-mac-fault-2,top,own check,,,,,,,,release 1.1 final netlist; the gate 9 before u_spline_eval.u_mac.accumulator[40] swapped; 240 s budget: suspect named; undecided (exit 2) after 232 s
equiv-top-mac-fault-3,top,own check,,,,,,,,as equiv-top-mac-fault-2 but register by register: undecided (exit 2) after 41 s on registers that no name pairs
equiv-top-mac-fault-4,top,own check,,,,,,,,release 1.1 final netlist; the gate 1 before u_ahb_slave.hrdata[16] swapped: difference at hrdata[16] in frame 48; exit 1 in 43 s
equiv-top-mac-fault-5,top,own check,,,,,,,,release 1.1 final netlist; the gate 1 before u_spline_eval.fetch_address[0] swapped: difference at the grid SRAM's A_ADDR[0] in frame 10; exit 1 in 41 s; make equiv-top-mac-fault
equiv-top-mac-fault-6,top,own check,,,,,,,,release 1.1 final netlist; the gate 9 before u_spline_eval.fetch_address[3] swapped: suspect named; undecided (exit 2) after 1243 s; runs made the gate differ but no register took it
warp_lane-21,lane,quick sign-off,0.615,0,0.085,,,,,every data port's buffer fixed beside its pin as buf_4 (186; at most 18.3 um away); a tie of its own for each spare flop's reset; slack and electrical only
warp_lane-22,lane,quick sign-off,0.582,0,0.070,,,,,the command budget 2.3 ns from figures measured again on release 1.1; a buffer added where repair left an inverter on a port net (scan_out[1]); slack and electrical only
warp_lane-23,lane,whole sign-off,0.582,0,0.070,,0,244520,,the same lane routed again after the crosstalk repair's hook changed (the lane takes no bound); SIGNOFF PASS (28 checks); figures recorded
warp_top-29,top,quick sign-off,1.061,0,0.118,,,,,lanes of warp_lane-21; spare reset ties; scan-enable tree buffers given their built size back (1051 of 1715); slack and electrical only
noise-bound-4,both,own check,,,,,,,,warp_lane-21 and warp_top-29 on their quick sign-off parasitics: 238 failing (213 crossing on 100 nets; 25 scan_en)
noise-bound-5,both,own check,,,,,,,,the same layouts; coupling within the victim's own net left out: 145 failing (141 crossing on 69 nets; 4 scan_en)
warp_top-30,top,quick sign-off,0.794,0,0.047,,,,,lanes of warp_lane-22; every buffer of the scan-enable tree restored (added ones at least buf_4); bus plan on it: scan_out of lane 0 -0.027 ns nominally and -0.779 under the bound
noise-bound-6,both,own check,,,,,,,,warp_lane-22 and warp_top-30: 207 failing (all crossing; 86 nets); scan_en and reset pass
warp_top-31,top,floorplan,,,,,,,,trial: bus repeaters buf_8 every 400 um; stopped at the floorplan (no free slot for a repeater)
warp_top-32,top,route,,,,,,,,trial: bus repeaters buf_16 every 400 um (2675); not signed off; bus plan on its views: command +0.098 ns under the bound; runs 0.42 to 0.58 ns/mm
noise-bound-7,both,own check,,,,,,,,warp_top-32 on its views' parasitics: 9 failing (8 crossing on 5 nets, worst 1.23 of the margin; 1 scan_en)
warp_top-33,top,floorplan,,,,,,,,trial: bus repeaters buf_16 every 350 um; stopped at the floorplan (no free slot for a repeater)
warp_top-34,top,route,,,,,,,,trial: bus repeaters buf_16 every 450 um (2421); not signed off
noise-bound-8,both,own check,,,,,,,,warp_top-34 on its views' parasitics: 45 failing (24 crossing on 13 nets, worst 1.95; 21 reset behind a repair buffer of size 1)
warp_top-35,top,route,,,,,,,,scan-output bound set 2.9 ns too tight; stopped in detailed routing
warp_top-36,top,whole sign-off,0.941,0,0.098,,0,1564400,,placement of warp_top-35; reset and scan-enable trees restored (4121 of 5597; added buffers at least buf_8); lanes' scan outputs bound for repair; SIGNOFF PASS (30 checks); the bound left in the stage constraints cut the views' scan_out arcs (views-check failed)
noise-bound-9,both,own check,,,,,,,,warp_lane-23 and warp_top-36: 203 failing (all crossing on 88 nets, worst 2.45 of the margin); clock, reset, SRAM, scan_en, test_mode pass
fill-1,both,own check,,,,,,,,release 1.1 layouts: filled top passes every density rule; filled lane misses M2.j (Metal2 34.15 %); setup -0.15 ns lane, -0.28 ns top; hold met
warp_lane-24,lane,whole sign-off,0.582,0,0.070,,0,244519,16182,warp_lane-23 routed again by make views after the repair hook changed (same inputs for the lane); SIGNOFF PASS (28 checks); figures recorded
warp_top-37,top,whole sign-off,0.918,0,0.099,,0,1553219,76429,warp_top-36 from the clock tree with the scan-output bound taken off after each repair (views-check passes); SIGNOFF PASS (30 checks); 130.69 mW; IR 0.092 %; figures recorded
flat-timing-8,both,own check,1.164,0,0.172,,,,,warp_lane-24 and warp_top-37: func setup +1.164/+2.095/+2.596 ns and hold +0.535/+0.304/+0.172 ns at slow/typical/fast; shift setup +2.438 ns at slow
crosstalk-bound-9,both,own check,0.093,0,0.014,,,,,warp_lane-24 and warp_top-37: func setup at slow under the bound top +0.296 lanes +0.093 crossings +0.895; hold at fast top +0.014 lanes +0.067 crossings +0.115; PASS
bus-plan-11,both,own check,,,,,,,,warp_lane-24 and warp_top-37: no budget exceeded; least spare under the bound +0.127 ns (res_data lane 1); command +0.571; scan_out lane 0 +0.676
noise-bound-10,both,own check,,,,,,,,warp_lane-24 and warp_top-37: 192 of 194860 judged receivers fail; all on 84 bus runs across the lane boundaries (183 at fast); every clock/reset/SRAM/scan_en/test_mode net passes
fill-2,both,own check,,,,,,,,trial on warp_lane-23 and warp_top-36; not used in the notes
fill-3,both,own check,0.456,0,0.076,,,,,warp_lane-24 and warp_top-37: filled top passes every density rule; filled lane misses M2.j (Metal2 33.97 %); setup -0.125 ns lane, -0.098 ns top; hold met
equiv-top-mac-5,top,own check,,,,,,,,warp_top-37 final netlist from the reset with hints: EQUIVALENT in 22 s
equiv-top-mac-fault-7,top,own check,,,,,,,,warp_top-37 final netlist; the gate 1 before u_spline_eval.fetch_address[0] swapped: difference found (exit 1) in 36 s
signoff-own-13,both,own check,,,,,,,,make signoff-own on warp_lane-24 and warp_top-37: every own check passes but noise-bound and fill; decks run apart (antenna-strict 0 violations both levels)
ci-13,both,CI,,,,,,,,.ci/run on 076c465 from a clean clone with an empty HOME: CI PASS in 9.2 minutes
rebuild-13,both,clean checkout,,,,,,,,make lane-final top-final from a clean checkout of 91040ce: both final DEFs byte for byte equal to those of warp_lane-24 and warp_top-37; sign-off not run again on that checkout
warp_top-38,top,detailed route,,,,,,,,trial: noise repair in 2 rounds (292 and 122 nets; 414 repeaters); timed on its hand-off extraction only
noise-bound-11,both,own check,,,,,,,,warp_lane-24 and warp_top-38 (hand-off parasitics): 15 judged receivers fail on 7 bus runs
crosstalk-bound-10,both,own check,0.093,0,0.013,,,,,warp_lane-24 and warp_top-38: top setup under the bound +0.199 ns; PASS
bus-plan-12,both,own check,,,,,,,,warp_lane-24 and warp_top-38: no budget exceeded; least spare under the bound +0.126 ns (rst_n lane 3)
warp_top-39,top,detailed route,,,,,,,,trial: noise repair in 5 rounds (477 repeaters); timed on its hand-off extraction only
noise-bound-12,both,own check,,,,,,,,warp_lane-24 and warp_top-39 (hand-off parasitics): 1 judged receiver fails (bus_run_560 into lane 1; 0.545 V against 0.539 V)
crosstalk-bound-11,both,own check,0.093,0,0.014,,,,,warp_lane-24 and warp_top-39: top setup under the bound +0.244 ns; PASS
bus-plan-13,both,own check,,,,,,,,warp_lane-24 and warp_top-39: no budget exceeded; least spare under the bound +0.131 ns (res_data lane 1)
warp_top-40,top,detailed route,,,,,,,,trial: noise repair until no net is listed (7 rounds; 483 repeaters); timed on its hand-off extraction only
noise-bound-13,both,own check,,,,,,,,warp_lane-24 and warp_top-40 (hand-off parasitics): PASS; none of 194860 judged receivers; worst crossing 0.859 of its margin
crosstalk-bound-12,both,own check,0.093,0,0.014,,,,,warp_lane-24 and warp_top-40: top setup +0.243 lanes +0.093 crossings +0.820; hold +0.014/+0.067/+0.113; PASS
bus-plan-14,both,own check,,,,,,,,warp_lane-24 and warp_top-40: no budget exceeded; least spare under the bound +0.131 ns (res_data lane 1); command +0.404
warp_top-41,top,whole sign-off,0.913,0,0.100,,0,1575124,76912,working build from cd6ce46's flow (final DEF equal to warp_top-40); SIGNOFF PASS (30 checks); 131.31 mW; IR 0.092 %; figures recorded
noise-bound-14,both,own check,,,,,,,,warp_lane-24 and warp_top-41 (sign-off parasitics): PASS; none of 194860 judged receivers; worst crossing 0.859 of its margin (bus_repeater_60/A at fast)
crosstalk-bound-13,both,own check,0.093,0,0.014,,,,,warp_lane-24 and warp_top-41: func setup at slow under the bound top +0.243 lanes +0.093 crossings +0.820; hold at fast top +0.014 lanes +0.067 crossings +0.113; PASS
bus-plan-15,both,own check,,,,,,,,warp_lane-24 and warp_top-41: no budget exceeded; least spare under the bound +0.131 ns (res_data lane 1); command +0.404; weights +0.324; scan_out lane 0 +0.654
flat-timing-9,both,own check,1.126,0,0.170,,,,,warp_lane-24 and warp_top-41: func setup +1.126/+2.074/+2.584 ns and hold +0.527/+0.302/+0.170 ns at slow/typical/fast; shift setup +2.414 ns at slow
fill-4,both,own check,0.442,0,0.076,,,,,copies of warp_lane-24 and warp_top-37 with the lane's Metal2 fill cut to the gaps: filled lane and top pass every density rule and the kit's filler table; lane Metal2 39.03 %; setup -0.139 ns lane (0.581 to 0.442) and -0.075 ns top (0.917 to 0.842); hold met; fill-3's unfilled and bound top timing had come from an earlier top layout (stale input copy) and is replaced by these figures; bad inputs FILL_DAMAGE=Metal3 and FILL_FITTED_DAMAGE=1 fail
fill-5,both,own check,0.442,0,0.076,,,,,rebuild-14 (warp_lane-24 and warp_top-41 layouts): filled lane and top pass every density rule and the kit's filler table; top Metal2 38.72 %; setup -0.139 ns lane and -0.074 ns top; hold met
rebuild-14,both,clean checkout,,,,,,,,make signoff from a clean checkout of a1f01a0 (decks and fill started beside it once the flows were built): final DEFs equal to warp_lane-24 and warp_top-41; SIGNOFF PASS warp_lane (29 checks) and warp_top (31 checks); every own check passes (noise-bound, crosstalk-bound, flat-timing, bus-plan, antenna-strict 0 violations both levels, density no maximum broken, fill); flows 15 min then make signoff 33 min
warp_lane-25,lane,release sign-off,0.582,0,0.070,,0,244519,16182,signoff run --release on rebuild-14: SIGNOFF PASS (29 checks); 16.03 mW; IR 0.050 %
warp_top-42,top,release sign-off,0.913,0,0.100,,0,1575124,76912,signoff run --release on rebuild-14: SIGNOFF PASS (31 checks); 131.31 mW; IR 0.092 %
ci-14,both,CI,,,,,,,,.ci/run on ad3046c (build files as a1f01a0) from a clean clone with an empty HOME: CI PASS in 9.0 minutes
eco1-bench-1,top,bench,,,,,,,,signoff run signoff/warp_top_eco1.toml --only lock,design,bench,coverage,mutants on the patched copy: all pass; lines 99.73 %; branches 99.48 %; mutants 28 of 30; control 19 of 20
eco1-bench-2,top,bench,,,,,,,,signoff run signoff/warp_top_eco1.toml --only faults: PASS; the write-only clear caught by the overrun run on its OVERRUN_COUNT line
eco1-bench-3,top,bench,,,,,,,,signoff run signoff/warp_top_eco1.toml --only lock,design,bench on the final patch: PASS; 0.8016 pixels per cycle; base warp_top lock,design,bench PASS
eco1-bench-4,top,bench,,,,,,,,patched bench in Verilator at seeds 1 to 4: all twelve runs pass; overrun 33 read as 33; resets 1075 to 1123 beats during 48 reads; an AHB reset loses DROP_COUNT from hclk edge 3 of a read
eco1-probe-1,top,bench,,,,,,,,copy of the patched bench reading the core registers' request and event signals: 31 to 43 DROP_COUNT reads and 1 to 3 OVERRUN_COUNT reads met their event at the clearing edge (seeds 1 to 4); copy not kept
eco1-probe-2,top,bench,,,,,,,,copy of the patched bench moving an AHB reset across a DROP_COUNT read in 120 steps of 0.4 ns: every reset before edge C + 1 kept the count and every later one lost it; copy not kept
eco1-fault-1,top,bench,,,,,,,,the fault eco1_write_only_clear applied by hand to a copy: overrun and resets fail on OVERRUN_COUNT and DROP_COUNT lines; the other ten runs pass; no ID check fails
warp_top_eco1-1,top,ECO sign-off (part),,,,,,,,frozen; slack; electrical; equiv; rtl; structure on the first patch: equiv and rtl fail on 9 drop_count registers (the clear built twice); electrical fails at 1.036 ns on spare_16_3_mux/S (word 0's NAND4_1 on 100 um more wire)
warp_top_eco1-2,top,ECO sign-off (part),,,,,,,,frozen and equiv on the drop fix: PASS; stopped before rtl to take the ID bit 1 change
warp_top_eco1-3,top,ECO sign-off (part),0.913,0,0.100,,,,,frozen 11 of 11; equiv 6 of 6; rtl 7 of 7; electrical 19 of 19; slack 48 of 48 on the final patch
warp_top_eco1-4,top,ECO sign-off (part),,,,,,,,logic; timing; layout groups pass; drc and lvs not run (the GDS had been removed by a remake of the DEF alone)
warp_top_eco1-5,top,ECO sign-off (part),,,,,,,0,drc and lvs pass on the ECO'd GDS
synth-views-1,top,synthesis,,,,,,,,the top's RTL synthesized again against each lane view (4 threads): release 1.1's view gives release 1.1's netlist byte for byte (54109 cells by synthesis's count); release 1.2's view gives release 1.2's (54581); the Liberty decides it through its arcs and pins
warp_top_eco1-6,top,ECO sign-off,0.913,0,0.100,,0,1575124,76912,whole signoff run of warp_top_eco1 on the working build with --record: SIGNOFF PASS (32 checks); frozen 11 of 11; cells added; removed; moved; resized 0; nets rerouted 23; 131.31 mW
signoff-own-eco1-1,top,own checks,,,,,,,,every own check of the top on the ECO'd top of the working build (warp_top_eco1-6): views-check; scan shift (18 chains); four-state run on the patched RTL; flat timing; crosstalk bound; bus plan; noise bound; latencies; layout check with the spares in use; correlation within 0.001 ns; multiply-accumulate proof (15 s); strict antenna 0 violations; density no maximum broken; filled copy passes; all pass
flat-timing-10,both,own check,1.126,0,0.170,,,,,ECO'd top (warp_top_eco1-6) and warp_lane-24: func setup +1.126 / +2.074 / +2.584 ns and hold +0.527 / +0.302 / +0.170 ns at slow / typical / fast; as flat-timing-9
crosstalk-bound-14,both,own check,0.093,0,0.014,,,,,ECO'd top: setup at slow top +0.243 lanes +0.093 crossings +0.820 ns; hold at fast +0.014 / +0.067 / +0.113 ns; as crosstalk-bound-13
bus-plan-16,both,own check,,,,,,,,ECO'd top: least spare under the bound +0.131 ns (res_data lane 1); command +0.404; scan_out lane 0 +0.654 ns; as bus-plan-15
noise-bound-15,both,own check,,,,,,,,ECO'd top: none of 194860 judged receivers fails; worst crossing 0.859 of its margin; as noise-bound-14
latency-7,both,own check,,,,,,,,ECO'd top's routed netlist: fill written at E + 3 and command at p + 11; pass
views-eco1-1,top,own check,,,,,,,,views of the ECO'd top written into build/views_eco1 and make views-check-eco1: pass
equiv-top-mac-6,top,own check,,,,,,,,the ECO'd hand-off netlist proved whole against the patched RTL with the multiply-accumulate in 15 s; the proof keeps the six spares in use
antenna-strict-2,top,own check,,,,,,,0,strict antenna deck on the ECO'd GDS: 0 violations
density-2,top,own check,,,,,,,,density deck on the ECO'd GDS: no maximum rule broken
fill-6,top,own check,0.838,0,0.102,,,,,filled copy of the ECO'd top: every density rule and the filler table pass; setup +0.912 unfilled and +0.838 ns filled; hold +0.099 and +0.102 ns; as fill-5
top-check-eco1-bad,top,own check,,,,,,,,layout check of the ECO'd database: passes with the list of spares in use; fails with an unused spare added to the list (drives nothing; every input tied) and without the list (10 spare inputs not tied; 6 outputs with loads)
ci-15,both,CI,,,,,,,,.ci/run on ed04613 from a clean clone with an empty HOME: CI PASS in 10.1 minutes; bench checks of warp_top and of warp_top_eco1
rebuild-15,all,clean checkout,,,,,,,,make signoff from a clean checkout of 92fb21b (after the flows; ECO 1 and both sets of views; 16 min): final DEFs equal to warp_lane-24; warp_top-41 and warp_top_eco1-6; SIGNOFF PASS warp_lane (29 checks); warp_top (31) and warp_top_eco1 (33); every own check passes on both tops; 90 min; the early deck streams ran the ECO's antenna deck and release 1.2's top density deck a second time beside make signoff's own and were stopped
warp_lane-26,lane,release sign-off,0.582,0,0.070,,0,244519,16182,signoff run --release on rebuild-15: SIGNOFF PASS (29 checks); 16.03 mW; IR 0.050 %; as warp_lane-25
warp_top-43,top,release sign-off,0.913,0,0.100,,0,1575124,76912,signoff run --release on rebuild-15 (release 1.2's top): SIGNOFF PASS (31 checks); 131.31 mW; IR 0.092 %; as warp_top-42
warp_top_eco1-7,top,release sign-off,0.913,0,0.100,,0,1575124,76912,signoff run --release on rebuild-15 (the ECO'd top): SIGNOFF PASS (33 checks); frozen 11 of 11; cells added; removed; moved; resized 0; nets rerouted 23; 131.31 mW; IR 0.092 %
flat-timing-11,both,own check,0.587,0,0.170,,,,,grade first run: release 1.3's lane and ECO'd top at 6.734 ns: PASS; func setup +0.587/+1.535/+2.045 ns at slow/typ/fast (each -0.539); hold as flat-timing-10
crosstalk-bound-15,both,own check,-0.446,-20.187,0.014,,,,,grade first run at 6.734 ns: FAIL; func setup top +0.373/-0.295 lanes +0.042/-0.446 crossings +0.587/+0.281; 128 lane and 21 top endpoints; hold as crosstalk-bound-14
noise-bound-16,both,own check,,,,,,,,grade first run at 6.734 ns: PASS; none of 194860 judged receivers; report equal to noise-bound-15 (no dependence on the period)
bus-plan-17,both,own check,,,,,,,,grade first run at 6.734 ns: FAIL on the ceiling as it then read (a third of the period rounded down to 2.2 ns; command budget 2.3 ns); no budget exceeded; least spare under the bound +0.131 ns (res_data lane 1)
warp_lane_148mhz-1,lane,sign-off slack,0.043,0,0.070,,,,,grade first run: release 1.3's lane (warp_lane-24) timed at 6.734 ns with the grade's constraints (--only slack clocks sdc): pass; worst row_result[0] to partial_low[23]; each clk setup 0.539 ns below release 1.3
warp_top_148mhz-1,top,sign-off slack,0.374,0,0.100,,,,,grade first run: release 1.3's ECO'd top (warp_top_eco1-6) at 6.734 ns (--only slack clocks sdc frozen): pass; worst spline accumulator[8] to sigma[34]; frozen pins pin_order outline TopMetal2 0 changes
flat-timing-12,both,own check,1.126,0,0.170,,,,,grade targets on release 1.3's layouts and constraints: PASS; equal to flat-timing-10
crosstalk-bound-16,both,own check,0.093,0,0.014,,,,,grade targets with release 1.3's constraints: PASS; equal to crosstalk-bound-14
noise-bound-17,both,own check,,,,,,,,grade targets with release 1.3's constraints: PASS; equal to noise-bound-15
bus-plan-18,both,own check,,,,,,,,grade targets with release 1.3's constraints: PASS; equal to bus-plan-16
flat-timing-13,both,own check,-1.147,-5.909,0.170,,,,,FLAT_DAMAGE=period at the grade (6.734 to 5 ns): FAIL as it must (func slow and typ)
flat-timing-14,both,own check,,,,,,,,FLAT_DAMAGE=period on constraints with clk at 4.0 ns: FAIL at the guard (period not above the cut)
crosstalk-bound-17,both,own check,,,,,,,,XTALK_DAMAGE=no-coupling at the grade: FAIL as it must (4 of 4 runs)
noise-bound-18,both,own check,,,,,,,,NOISE_DAMAGE=reset-coupling at the grade: FAIL as it must (8 receivers)
bus-plan-19,both,own check,,,,,,,,bus plan at the grade on a crosstalk bound run of release 1.3's constraints: FAIL as it must
bus-plan-20,both,own check,,,,,,,,least spare 0.2 ns: FAIL as it must (res_data lane 1 +0.131; reset lane 3 +0.178)
bus-plan-21,both,own check,,,,,,,,least spare given as text: FAIL as it must
bus-plan-24,both,own check,,,,,,,,grade first run again with the ceiling bounding each derived sum (2.245 ns): pass; sums 2.178 / 2.223 / 2.123 ns; least spare under the bound +0.131 ns
lane-budgets-1,lane,own check,,,,,,,,scripts/lane_budgets.py --check on the grade's constraints with the period given as 6.0 ns: OVER CEILING for fill; command and weights (2.000 ns); exit 3; which the bus plan fails on
released-1,all,clean checkout,,,,,,,,make released-layouts from a clean checkout of 11e4bb3 (11.3 min): final DEFs of warp_lane; warp_top and warp_top_eco1 equal to the release 1.3 record; RELEASED LAYOUTS PASS
released-fault-1,all,clean checkout,,,,,,,,the same checkout with the lane's PLACE_DENSITY 0.62: lane DEF e51e5137f941 against 4185d52aaf59; RELEASED LAYOUTS FAIL; make released-layouts stopped at ECO 1's patch (net7632 not driven by rebuffer7642/X)
warp_lane_148mhz-2,lane,sign-off slack,0.083,0,0.090,,0,,,grade lane: synthesis at 6.734 ns (12;674 cells; area +0.2 %); the flow's crosstalk repair from -1.008 to +0.022 ns bounded in two rounds; slack and electrical pass; worst scan_in[0] to spare_added_0_flop/SCD
warp_top_148mhz-2,top,sign-off slack,0.672,0,0.114,,0,,,grade top on the grade lane's views: synthesis at 6.734 ns (54;291 cells); slack; electrical and frozen (4 of 4) pass; worst grid0 A_DOUT[4] to grid0_q[4]
warp_lane_148mhz-3,lane,whole sign-off,0.083,0,0.090,,0,250224,16662,grade lane: SIGNOFF PASS (28 checks; --record); 17.03 mW; IR 0.054 %
warp_top_148mhz-3,top,whole sign-off,0.672,0,0.114,,0,1557133,75561,grade top: SIGNOFF PASS (31 checks; --record); 139.04 mW; IR 0.102 %; frozen 4 of 4
flat-timing-15,both,own check,0.877,0,0.146,,,,,warp_lane_148mhz-3 and warp_top_148mhz-3: func setup +0.877 / +1.676 / +2.129 and hold +0.446 / +0.249 / +0.146 ns at slow / typical / fast; pass
crosstalk-bound-18,both,own check,0.012,0,0.085,,,,,warp_lane_148mhz-3 and warp_top_148mhz-3: func setup at slow under the bound top +0.012 lanes +0.104 crossings +0.630; hold at fast top +0.085 lanes +0.089 crossings +0.106; pass
bus-plan-22,both,own check,,,,,,,,warp_lane_148mhz-3 and warp_top_148mhz-3: no budget exceeded; no spare under the bound below 0.1 ns; derived sums within 2.245 ns
noise-bound-19,both,own check,,,,,,,,warp_lane_148mhz-3 and warp_top_148mhz-3: FAIL; 4 receivers (load_slew9007/A on the scan_en port net; glitch 1.080 V against 0.567 V at fast); the tree's root had moved 1.7 mm from its pin
warp_top_148mhz-4,top,detailed route,0.032,0,0.068,,0,,,grade top with the scan enable's tree root moved back to its pin before repair (1727.5 um): noise bound pass (noise-bound-20 on the hand-off SPEF); crosstalk bound top +0.032 lanes +0.104 (crosstalk-bound-19)
warp_top_148mhz-5,top,whole sign-off,0.695,0,0.118,,0,1559676,75696,grade top: SIGNOFF PASS (31 checks; --record); 139.21 mW; IR 0.100 %; frozen 4 of 4; worst delay FIFO B_DOUT[31] to capture[31]
flat-timing-16,both,own check,1.104,0,0.179,,,,,warp_lane_148mhz-3 and warp_top_148mhz-5: func setup +1.104 / +1.806 / +2.200 and hold +0.576 / +0.316 / +0.179 ns at slow / typical / fast; shift setup +2.113 ns at slow; pass
crosstalk-bound-20,both,own check,0.032,0,0.068,,,,,warp_lane_148mhz-3 and warp_top_148mhz-5: func setup at slow under the bound top +0.032 lanes +0.104 crossings +0.913; hold at fast top +0.068 lanes +0.089 crossings +0.139; pass
bus-plan-23,both,own check,,,,,,,,warp_lane_148mhz-3 and warp_top_148mhz-5: no budget exceeded; no spare under the bound below 0.1 ns; derived sums within 2.245 ns; pass
noise-bound-21,both,own check,,,,,,,,warp_lane_148mhz-3 and warp_top_148mhz-5: none of 193852 judged receivers fails; worst crossing 0.857 of its margin; scan_en 0.727; pass
ci-16,both,CI,,,,,,,,.ci/run on d154bdf from a clean clone with an empty HOME: CI PASS in 21.4 minutes beside make signoff; bench checks of warp_top; warp_top_eco1; warp_top_148mhz and warp_lane_148mhz in one stream (5.4 minutes each)
ci-17,both,CI,,,,,,,,.ci/run on c97d2c1 with the grade's bench checks in a stream of their own: CI PASS in 11.9 minutes beside make signoff
rebuild-16,all,clean checkout,,,,,,,,make signoff from a clean checkout of d154bdf: RELEASED LAYOUTS PASS; SIGNOFF PASS warp_lane (29); warp_top (31); warp_top_eco1 (33); warp_lane_148mhz (29) and warp_top_148mhz (32); grade DEFs equal to the working build's; own checks and three release runs then failed on a full disk and passed when run again in that checkout (run record rebuild-16)
warp_lane-27,lane,release sign-off,0.582,0,0.070,,0,244519,16182,signoff run --release on rebuild-16: SIGNOFF PASS (29 checks); 16.03 mW; IR 0.050 %; as warp_lane-26
warp_top-44,top,release sign-off,0.913,0,0.100,,0,1575124,76912,signoff run --release on rebuild-16 (release 1.2's top): SIGNOFF PASS (31 checks); 131.31 mW; IR 0.092 %; as warp_top-43
warp_lane_148mhz-4,lane,release sign-off,0.083,0,0.090,,0,250224,16662,signoff run --release on rebuild-16: SIGNOFF PASS (29 checks); 17.03 mW; IR 0.054 %; as warp_lane_148mhz-3
warp_top_148mhz-6,top,release sign-off,0.695,0,0.118,,0,1559676,75696,signoff run --release on rebuild-16: SIGNOFF PASS (32 checks); frozen pins; pin_order; outline and TopMetal2 0 changes; 139.21 mW; IR 0.100 %; as warp_top_148mhz-5
signoff-own-148mhz-1,both,own check,1.104,0,0.179,,,,,every own check of both grade levels in rebuild-16 (run again after the full disk): views; views check; scan shift; four-state; latencies; layout checks (start 52.10 % and 52.02 %); proofs; spare cells; flat timing; crosstalk bound (+0.032 / +0.104 / +0.913); noise bound; bus plan; flow against sign-off (0.001 ns); decks and fill: pass (filled copy lane +0.070 and top +0.647 ns; run again alone after a hung first rerun)
warp_top_eco1-8,top,release sign-off,0.913,0,0.100,,0,1575124,76912,signoff run --release on rebuild-16 (the ECO'd top; run alone after a run beside four deck and fill streams was killed when memory ran out): SIGNOFF PASS (33 checks); frozen 11 of 11; nets rerouted 23; as warp_top_eco1-7
