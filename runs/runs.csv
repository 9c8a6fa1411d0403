run,level,stage,cells,cell_area_um2,utilization_pct,wns_ps,tns_ps,hold_ps,overflow,drc,note
001,pms_bank,synth,31888,4618,,,,,,,11889 registers; estimate misses 708 ps by 72 ps
001,pms_core,synth,56863,9328,,,,,,,19734 registers; estimate misses 708 ps by 117 ps
001,pms_top,synth,20530,,,,,,,,9141 registers; partitions as black boxes with placed views
001,pms_bank,place,41488,6861,62.7,-307.3,-86374.5,-6.3,not run,not run,SLVT 14.3%; die 368.064 x 183.6 um
001,pms_core,place,62128,11196,64.1,-100.6,-10541.2,-6.0,not run,not run,SLVT 9.1%; die 79.488 x 267.84 um
001,pms_top,place,26943,4939,,-665.5,-51572.5,-3.8,not run,not run,SLVT 8.0%; die 483.84 x 774.144 um
003,pms_top,place,26154,4823,,-46.2,-858.1,7.2,not run,not run,no regions (same netlist as the row below)
003,pms_top,place,34921,5548,,-4883.3,-434306.1,7.2,not run,not run,crossbar slices held in regions beside their banks; dropped
004,pms_bank,synth,27307,3650,,,,,,,8693 registers; estimate misses 708 ps by 64 ps
004,pms_core,synth,58180,9500,,,,,,,20052 registers; estimate misses 708 ps by 117 ps
004,pms_top,synth,21108,,,,,,,,9141 registers
004,pms_bank,place,31662,5325,62.4,-78.8,-687.4,-8.0,not run,not run,SLVT 5.7%; die 357.696 x 183.6 um; channels 21.08 um
004,pms_core,place,63379,11391,64.1,-22.4,-369.0,-5.8,not run,not run,SLVT 9.2%; die 79.488 x 272.16 um
004,pms_top,place,26410,4841,,-271.0,-5548.2,5.5,not run,not run,SLVT 5.2%; die 483.84 x 774.144 um
005,pms_bank,place,31633,5325,62.1,-6.5,-16.3,-8.0,not run,not run,timing repair at placement; SLVT 5.5%; die 357.696 x 183.6 um
005,pms_core,place,63708,11427,64.0,0.0,0.0,-5.8,not run,not run,timing repair at placement; SLVT 8.9%; die 79.488 x 272.16 um
005,pms_top,place,26532,5052,,-47.1,-114.7,4.9,not run,not run,timing repair at placement; SLVT 5.0%; slice RTL in revision; die 483.84 x 774.144 um
006,pms_bank,place,31633,5325,62.1,-6.5,-16.3,,not run,not run,clean checkout of 6a2c65f; same as 005
006,pms_core,place,,,64.0,0.0,0.0,,not run,not run,clean checkout of 6a2c65f
006,pms_top,place,,,,0.0,0.0,,not run,not run,clean checkout of 6a2c65f; slice RTL as committed
006,pms_core,place,64046,11456,64.0,-17.4,-31.0,,not run,not run,trial: core pins ordered by bit across initiators; rejected
006,pms_top,place,26320,5041,,-24.6,-127.7,,not run,not run,trial: slice with registered decode and the pin order above; rejected
007,pms_bank,cts,35447,5662,63,-65.7,-777.7,-7.4,not run,not run,LVT clock buffers; SRAMs on the register tree; 3054 hold buffers
007,pms_bank,grt,40376,6004,63,-60.2,-6753.4,3.6,0,not run,59 gcell edges over the adjusted capacity; M5 and M6 adjusted 0.15
007,pms_bank,final,40376,6004,63,-60.3,-6220.3,1.2,0,0,extracted; misses on treq_wdata and the entry gates
007,pms_core,cts,69998,11958,67,-39.0,-19271.3,4.4,not run,not run,LVT clock buffers; 4921 hold buffers
007,pms_core,grt,72913,12154,68,-37.9,-20382.7,2.3,0,not run,
007,pms_core,final,72913,12154,68,-31.9,-7566.1,4.8,0,0,extracted; misses on xreq_wdata and xreq_addr outputs
007,pms_top,cts,34316,5735,,-75.6,-2643.8,-1.4,not run,not run,placed on the placed partition views and timed with the routed ones; 7120 hold buffers
007,pms_top,grt,,,,,,,GRT-0116,not run,1949 nets across 1366 tracks between the core and banks 1 and 2
008,pms_top,place,28548,5024,,-1929.7,-42580.9,,not run,not run,trial: slices 1 and 2 grouped in channel regions beside the core's pins; groups not honoured; rejected
009,pms_bank,signoff,40376,6004,63,-54.7,-5448,1.0,0,0,whole sign-off: FAIL with 19 checks passed (drc and lvs pass); slack; clocks; electrical; gatesim open
010,pms_bank,place,31633,5325,62.1,-6.5,-16.3,,not run,not run,landing checks on a clean checkout of 42d0299
010,pms_bank,final,40376,6004,63,-60.2,-6220.3,,0,0,landing checks on a clean checkout of 42d0299
010,pms_core,place,64568,,64.0,-1.2,-1.2,,not run,not run,landing checks on a clean checkout of 42d0299; input buffers without clock gates
010,pms_core,final,,,,-42.4,-15917.5,,0,0,landing checks on a clean checkout of 42d0299
010,pms_top,place,25571,4800,,0.0,0.0,,not run,not run,landing checks on a clean checkout of 42d0299
010,pms_top,cts,,,,-58.2,-186.4,,not run,not run,landing checks on a clean checkout of 42d0299; global route stops with GRT-0116
011,pms_top,grt,,,,-436.1,,-298.7,0,0,slices held in the channel through the clock tree; 1324 ps slice register clock; detailed route clean
011,pms_top,grt,,,,,,,GRT-0116,not run,slices released before repair; 203% at the core's east edge without bit-ordered bank pins (scratch trial)
011,pms_bank,place,33565,5479,62,-39.8,-1078.4,16.7,not run,not run,port registers clocked from the tree; commit 0e1af24
011,pms_bank,final,42839,6184,63,-26.0,-3683.6,11.1,0,0,after the ECO stage (-37.9 before it); commit 0e1af24
011,pms_core,place,71891,12147,65,0.0,0.0,22.6,not run,not run,bit-ordered east-edge pins 8.64 um from the corners; commit 0e1af24
011,pms_core,final,80943,12833,68,-30.6,-242.5,10.0,0,0,after the ECO stage; xreq_valid outputs; commit 0e1af24
011,pms_top,place,35701,5693,79,0.0,0.0,33.5,not run,not run,slices 1 and 2 in the channel; commit 0e1af24
011,pms_top,final,53321,7101,80,-15.1,-71.3,13.1,0,0,first routed top; after the ECO stage (-30.2 before it); commit 0e1af24
012,pms_bank,signoff,,,,-23.0,,11.0,,pass,whole sign-off: 23 pass; open slack electrical record; commit 0e1af24
013,pms_core,signoff,,,,-7.0,-21.2,9.5,,pass,whole sign-off: 21 pass; slack and mutant bar missed; timing audit past its 60-minute time-out; commit 0e1af24
014,pms_top,signoff,,,,-30.1,-961.3,,,not run,whole sign-off not ended at the session's close: 14 pass; slack and electrical fail; clocks port skew 70.8 ps in the timing-only run; commit 0e1af24
015,pms_bank,final,40960,6070,63,-33.9,-3593.9,6.4,55,0,shift hold on scan inputs; input port buffers kept; commit 5ff5bcf
015,pms_core,final,82079,12885,69,-23.7,-159.7,10.0,1,0,command inputs at 413 ps; xreq_valid outputs; commit 5ff5bcf
015,pms_top,final,50476,6785,79,0.0,0.0,2.9,1,0,scan ports beside their chains; pre_ registers balanced at global route; commit 3945865
015,pms_bank,signoff,,,,-26.6,-2283.0,9.7,,not run,timing groups only: electrical and clocks pass; slack open; commit 5ff5bcf
015,pms_core,signoff,,,,-1.3,-7.4,,,not run,timing groups only: electrical passes; slack open; commit 5ff5bcf
014,pms_top,signoff,,,,-30.1,-961.3,,,not run,second whole run stopped by the out-of-memory killer after 2 h 8 min: crossings fail; lvs ir grid pass; commit 0e1af24
016,pms_top,signoff,,,,-13.4,-361.3,-21.2,,fail,whole sign-off: 24 pass; fail drc (V6 spacing in the top grid) and levels; open slack clocks electrical record; commit 3945865
018,pms_bank,final,40020,5953,63,-76.7,-7383.4,13.2,,0,r1: minimum input delays 25 ps and request budget 400 ps; repair stopped early on the response outputs (RSZ-9960)
018,pms_bank,final,43364,6290,63,-42.8,-398.4,13.9,,0,r2: with the write data enables and the repair settings; response outputs only
018,pms_bank,place,33721,5498,62,0.0,0.0,18.2,not run,not run,r3: response registers held at the west edge; commit be7746c
018,pms_bank,final,41558,6209,63,0.0,0.0,12.1,71,0,r3: setup met (worst +4.2 ps); 6053 delay cells; commit be7746c
018,pms_core,final,81899,12860,68,0.0,0.0,4.7,3,0,request valid registers at their edges and one leaf buffer early; bearer budget 378 ps; commit 0ef1e50
019,pms_core,place,71915,12135,64,0.0,0.0,7.4,not run,not run,growth 1.225: core 75.168 x 282.96 um; 64.24% placed; commit 0ef1e50
020,pms_top,final,46438,6675,80,-11.4,-491.5,-10.7,2,0,r5: bearer inputs into the core miss setup and hold on the same paths (core bearer budget 343 ps)
020,pms_top,final,49069,6874,80,0.0,0.0,11.4,5,0,r6: grid via pitch; port clock buffers of 10 registers; scan_en pin buffers; 45 ps shift hold margin from scan ports; 13019 delay cells; commit 0ef1e50
017,pms_top,acceptance,296395,,,,,,,,workload on the final netlists of all levels from random seed 1 and all ones: read_cycles 8 in both; first tone vector 101 cycles after its strobe (100 expected) so both fail after 41636 cycles; build 1850 s at 6.6 GB; runs 57 s and 55 s; testbench of commit 5e6483a
021,pms_bank,signoff,,6209,,9.5,0.0,11.3,,pass,SIGNOFF PASS: 28 pass; figures recorded in runs/signoff.csv; layout of be7746c; commit 6f49ade
022,flat,signoff,,,,1.2,0.0,10.0,,,flat timing in both modes at SS and FF: no miss; layouts of 0ef1e50
022,pms_core,signoff,,12860,,5.7,0.0,0.2,,pass,SIGNOFF FAIL only on the pending row of its old slack miss: 27 pass; record open; layout of 0ef1e50; commit d0c8bba
022,pms_top,signoff,,6874,,-20.7,-1032.0,,,pass,SIGNOFF FAIL: 23 pass; ir fails 2.31%; drc and clocks meet every item (stale pending rows); slack and electrical open; levels waits for the core; commit d0c8bba
023,pms_top,bench,,,,,,,,,testbench inputs one time step after each edge and monitors ahead of each clk edge (commit bcdcdf8): design bench and coverage pass; mutants 28 of 30 and 18 of 20; four-state simulator: resets and registers_and_commands pass and commands fails one sweep check with its own draws
023,pms_core,bench,,,,,,,,,same testbench: design bench and coverage pass; mutants 27 of 30 and 19 of 20
023,pms_bank,bench,,,,,,,,,same testbench: design bench and coverage pass; mutants 29 of 30 and 18 of 20
023,pms_top,acceptance,297200,,,,,,,,workload on the final netlists of all levels (top 05:32 md5 20c40905; core 05:16 md5 6011348d; bank 04:14 md5 bbf84834) from random seed 1 and all ones: read_cycles 8; first tone vector 100 cycles after its strobe; pass after 93273 cycles; build 1863 s at 6.7 GB with 3 jobs; runs 145 s and 91 s; fault and latency runs fail as they must; testbench of commit bcdcdf8
025,pms_top,acceptance,298033,,,,,,,,workload on the final netlists of all levels (top of 93acf05 md5 4addb758; core md5 6011348d; bank md5 bbf84834) from random seed 1 and all ones: read_cycles 8; first tone vector 100 cycles after its strobe; pass after 93273 cycles; build 1491 s at 7.1 GB with 3 jobs; runs 50 s and 97 s; latency fault run fails as it must; testbench of commit ac8f1ac
024,pms_top,final,49902,7041,79.7,0.0,0.0,2.6,0,0,rebuilt top: V6 cuts at 78 nm (four a crossing); scan_en pin nets held; routed repair aims at 25 ps (reached +22.7 ps); global route -29.0 ps and detailed route -27.1 ps before it; commit 93acf05
024,pms_top,grt,,,,-40.4,-2646.7,-13.1,,,trial: M7 pairs every 42 tracks; routed repair left -52.5 ps on 95 endpoints; dropped
024,flat,signoff,,,,9.7,0.0,9.5,,,flat timing of the layouts of 0ef1e50 on the sign-off command's parasitics: no miss in either mode (flow parasitics gave +1.2 ps)
024,pms_top,signoff,,7041,,3.5,0.0,10.5,,,timing-only run (electrical and slack) on the top of bf06d16 (BUFx16f scan_en pin buffers): slack passes; electrical fails on load_slew19773/A (test_mode tree) 346.9 ps and output4961/A 331.9 ps against 320 ps
025,pms_core,signoff,,12860,,5.7,0.0,0.2,,pass,SIGNOFF PASS: 28 pass; figures recorded in runs/signoff.csv; layout of 0ef1e50; commit 518034f
025,pms_top,signoff,,7041,,6.5,0.0,9.4,,pass,SIGNOFF FAIL: 27 pass; electrical fails (u_bank3/scan_en 332.3 ps against 242.9 ps; output4960/A 329.7 ps against 320 ps) and ir fails (2.01% and 2.06% against 2%); levels passes; layout of 93acf05; commit fe9da51
025,flat,signoff,,,,25.4,0.0,-1.4,,,flat timing on the sign-off command's parasitics of runs/021 and runs/025: func hold at FF -1.4 ps on 3 endpoints (cmd_valid into the core); setup +25.4 ps; shift hold +14.9 ps (SS) and +1.2 ps (FF)
026,pms_bank,final,41835,6174,63.2,3.0,0.0,13.6,0,0,scan outputs loaded with 40 fF and held to 160 ps (BUFx8 to BUFx12f port buffers); routed repair aims at 10 ps then threshold swaps at a 9% late derate (157 cells); 5750 hold cells; commit 69d8834
026,pms_bank,signoff,,6174,,-2.7,,,,pass,whole run on commit 1520a77 (no aim): SIGNOFF FAIL 27 pass; slack channel_read_data[476] to u_target.trsp_data[92]
026,pms_bank,signoff,,6174,,-0.05,,,,,whole run on commit 0c83b05 (aim 10 ps): slack channel_read_data[404] to u_target.trsp_data[20] (flow +17.8 ps); stopped after its slack check
026,pms_bank,signoff,,6174,,16.0,0.0,13.5,,pass,SIGNOFF PASS: 28 pass; recorded in runs/signoff.csv; commit 69d8834
026,pms_top,final,53084,7128,79.7,18.9,0.0,8.8,0,0,on the bank of 69d8834: test_mode tree repaired with its constant lifted and 20% slew margin; grid pair over the banks' middle; legs into the core balanced (72 of 135 changed); 15623 hold cells; commit cf37c15
026,pms_top,grt,,,,-51.4,,,,,trial: hold cells up to 25 ps at port-fed partition inputs (168 at the tree and 221 at global route); final setup -51.4 ps; dropped; commit 1520a77
026,pms_top,signoff,,,,-3.75,,-2.09,,,timing-only run (slack electrical ir) on the top of 273ac09: electrical load_slew22625/A 344.9 ps (test_mode tree); ir 0.40% and 0.35%
026,pms_top,signoff,,,,-2.76,,10.4,,,timing-only run on the top of 86fb446 (bank of 0c83b05; leg balancing against 25 and 10 ps): electrical load_slew17791/A 326.4 ps
026,pms_top,signoff,,,,7.6,,8.4,,,timing-only run on the top of cf37c15: slack and electrical pass
026,flat,signoff,,,,16.0,-130.4,-5.9,,,flat timing on the sign-off parasitics of the bank of 69d8834 the core of runs/025 and the top of cf37c15: func hold at FF -5.9 ps on 63 endpoints behind u_core/cmd_valid; shift hold at FF -2.5 ps on 13
026,flat,flow,,,,19.9,0.0,1.9,,,flat timing of the same layouts on the flow's parasitics: no miss (shift hold +4.5 ps at FF)
026,pms_top,acceptance,302323,,,,,,,,workload on the final netlists of all levels (top of cf37c15 md5 ca6e291a; bank of 69d8834 md5 7a262410; core md5 6011348d) from random seed 1 and all ones: read_cycles 8; pass after 93273 cycles; build 1435 s at 6.9 GB with 4 jobs; runs 79 s and 63 s; latency fault run fails as it must
026,pms_top,signoff,,7128,,7.6,0.0,8.4,,pass,SIGNOFF PASS: 29 pass; levels pass (bank of 69d8834 and core of runs/025); ir 1.04%; recorded in runs/signoff.csv; layout of cf37c15; commit ae33051
027,pms_bank,signoff,,6174,,16.0,,13.5,,pass,SIGNOFF PASS with the release bars: 29 pass; make signoff SIGNOFF_RELEASE=1 on a clean clone of release commit 32f3fd7; layout of 69d8834; testbench runs 41.2 s
027,pms_core,signoff,,12860,,5.7,,0.2,,pass,SIGNOFF PASS with the release bars: 29 pass; make signoff of release 1.0 (32f3fd7); layout of runs/025; testbench runs 39.2 s
027,pms_top,signoff,,7128,,7.6,0.0,8.4,,pass,SIGNOFF PASS with the release bars: 30 pass; levels pass on this run's partitions; ir 1.04%; make signoff of release 1.0 (32f3fd7); layout of cf37c15
027,flat,signoff,,,,16.0,-130.4,-5.9,,,flat timing on the release run's parasitics: func hold at FF -5.9 ps on 63 endpoints behind u_core/cmd_valid; shift hold at FF -2.5 ps on 13; the step fails
027,pms_top,acceptance,302323,,,,,,,,workload on the final netlists of all levels in make signoff of release 1.0: read_cycles 8 from random seed 1 and all ones; build 1866 s at 7.0 GB
027,pms_top,trial,42140,6351,,1.7,,7.45,,,trial 2: partition views from OpenROAD's extraction; timing-only sign-off run: slack pass (setup +1.7 ps hold +7.45 ps); electrical fails on load_slew18519/A 348.6 ps against 320 ps (test_mode tree); 6708 hold cells
027,flat,openroad,,,,11.4,0.0,9.5,,,flat timing of trial 2 on OpenROAD's extraction of every level: no miss (shift hold +9.5 ps at FF)
027,pms_top,trial,43872,6528,,-4.2,,7.29,,,trial 3: trial 2 with test_mode's constant lifted in the routed repair: setup -4.20 ps on cmd_data[9]; the same slew miss; dropped
027,pms_top,trial,44241,6482,,-2.6,,4.97,,,trial 4: trial 2 with 35% of each slew limit kept in the scan trees' repair; timing-only sign-off run: setup -2.63 ps on cmd_valid; test_mode slew 322.1 ps against 320 ps; dropped
028,pms_top,final,42145,6352,79.5,0.0,0.0,-2.58,0,0,on views from OpenROAD's extraction (commit 6cd9f06) with the test_mode crossing's five repeaters (commit 4d68cd3); flow timing on the router's extraction: setup met; hold -2.58 ps at FF on cmd_valid's leg into the core; 6708 hold cells; DEF md5 a9ad29ff
028,pms_top,signoff,,6352,,1.70,,7.45,,,timing-only run (slack electrical) on the top of 4d68cd3: slack and electrical pass; worst slew 204.5 ps at u_bank3/scan_en against 237.2 ps
028,flat,openroad,,,,11.4,0.0,9.5,,,flat timing of the layouts of 4d68cd3 on OpenROAD's extraction: no miss (shift hold +9.5 ps at FF)
028,pms_bank,signoff,,6174,,16.0,,13.5,,pass,SIGNOFF PASS: 28 pass; recorded; make signoff SIGNOFF_RECORD=1 on a clean clone of 4d68cd3; layout of 69d8834; testbench runs 42.1 s
028,pms_core,signoff,,12860,,5.7,,0.2,,pass,SIGNOFF PASS: 28 pass; recorded; make signoff of 4d68cd3; layout of runs/025; testbench runs 39.9 s
028,pms_top,acceptance,291384,,,,,,,,workload on the final netlists of all levels in make signoff of 4d68cd3: read_cycles 8 from random seed 1 and all ones
028,pms_top,signoff,,6352,,1.7,0.0,7.5,,pass,SIGNOFF PASS: 29 pass; recorded; levels pass on this run's partitions; ir 1.04%; make signoff of 4d68cd3; layout of 4d68cd3 (DEF a9ad29ff); testbench runs 42.5 s
028,flat,signoff,,,,11.4,0.0,9.5,,,flat timing on the closure run's parasitics (make signoff of 4d68cd3): no miss in either mode (func setup +11.4 ps at SS; hold +9.5 ps at FF in both modes); the step passes
029,pms_top,final,,,,0.0,0.0,-9.8,,0,commit 02abcc9: new flow gate fails hold_fast_pms_top (cmd_valid into the core); sign-off timing-only: setup +5.3 ps; hold -1.9 ps at FF on cmd_valid
029,pms_core,signoff-timing,,,,2.3,,-3.5,,,commit 8808f39: hold -3.5 ps at FF in mode shift from cfg_pilot_seq[217] into pilot_q
029,pms_core,final,,,,-2.7,-10.6,6.5,,0,commit fcaf1ac: data pins padded for shift hold on estimates; sign-off timing-only: setup +0.9 ps; shift hold -1.3 ps
029,pms_top,signoff-timing,,,,-0.6,,-4.2,,,commit 313b1bc: cmd_last setup and cmd_valid hold into the core; every command and bearer leg within 2 ps of both limits
029,pms_core,final,,,,-3.8,-7.2,2.7,,0,commit cdf90b1: -10 ps minimum input delay on cmd_valid and cmd_last; reverted
029,pms_bank,final,41835,6174,63.2,3.0,0.0,13.6,,0,commit 16fc656: layout unchanged (DEF 45bf9b37); flow gate pass
029,pms_core,final,81508,12940,67.4,2.7,0.0,2.3,,0,commit 16fc656 (DEF adf5bbbc); flow gate pass; sign-off timing-only: setup +3.0 ps; hold +0.46 ps
029,pms_top,final,48259,6655,79.6,0.0,0.0,4.9,,0,commit 16fc656 (DEF f79246fa); flow gate pass; sign-off timing-only: setup +10.7 ps; hold +11.5 ps
029,pms_bank,signoff,,6174,,16.0,,13.5,,pass,SIGNOFF PASS: 28 pass; recorded; commit 16fc656; testbench runs 39.7 s
029,pms_top,acceptance,297107,,,,,,,,workload on the final netlists of all levels of commit 16fc656: read_cycles 8 from random seed 1 and all ones
029,flat,signoff,,,,14.2,0.0,9.6,,,flat timing on the whole runs' parasitics of commit 16fc656: no miss in either mode
029,pms_core,signoff,,12940,,3.0,,0.46,,pass,SIGNOFF FAIL: 27 pass; goals fails (die area 23007 um2 against at most 23000); commit 16fc656; testbench runs 38.0 s
029,pms_top,signoff,,,,,,,,,whole run of commit 16fc656 not finished within the session: 21 checks reported; every one pass or not applicable
029,pms_core,final,80034,12827,67.0,1.7,0.0,3.8,,0,commit c966537: core held at 282.96 um (DEF a5110925; die area 22835 um2; placed 64.41%); flow gate pass; sign-off timing-only: setup +12.8 ps; hold +2.8 ps
029,pms_top,final,49999,6826,80.0,0.0,0.0,3.2,,0,commit c966537 (DEF b86a37a9); flow gate pass; sign-off timing-only: setup +8.7 ps; hold +10.4 ps
030,pms_bank,signoff,,6174,,16.0,,13.5,,pass,SIGNOFF PASS: 28 pass; recorded; make signoff of commit 3109fe0; layout unchanged (DEF 45bf9b37); testbench runs 38.1 s
030,pms_core,signoff,,12827,,12.8,,2.8,,pass,SIGNOFF FAIL: 27 pass; goals fails on the pending row of runs/029 for the die area alone (nothing failed under it); make signoff of commit 3109fe0 (DEF a5110925)
030,pms_core,signoff,,12827,,12.8,,2.8,,pass,SIGNOFF PASS: 28 pass; recorded; commit 91f5163 (DEF a5110925; die area 22835 um2); testbench runs 33.7 s
030,pms_top,signoff,,6826,,8.7,,10.4,,pass,SIGNOFF PASS: 29 pass; recorded; commit 91f5163 (DEF b86a37a9); levels pass on both partitions' runs of this round; 772.9 mW; IR drop 1.04%; testbench runs 33.9 s
030,pms_top,acceptance,297373,,,,,,,,workload on the final netlists of all levels (DEF 45bf9b37 a5110925 b86a37a9): read_cycles 8 from random seed 1 and all ones
030,flat,signoff,,,,16.0,0.0,8.0,,,flat timing on the whole runs' parasitics (commit 91f5163): no miss in either mode (func setup +16.0 ps at SS; hold +8.0 ps at FF in mode func and +8.3 ps in mode shift)
030,pms_top,handoff,,,,,,,,,make handoff with the scripts of commit 63cc812 on the layouts of runs/030: every view of every level read back and every check passes; make handoff-fault passes
