date,commit,block,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,note
2026-12-22,f65a6cd,aoa_part,place,0.354,0.000,,0.100,,827619,first full partition; utilization 60.0% with a placement growth of 1.08
2026-12-22,f65a6cd,aoa_part,place,0.348,0.000,,0.099,,827495,placement growth set to the measured 1.035; utilization 61.8%
2026-12-22,5f15e1e,aoa_top,place,-12.980,-505.857,,0.099,,1464937,band logic placed in the sample strip; unrepaired long wires
2026-12-22,5f15e1e,aoa_top,place,-1.778,-355.461,,0.099,,1457997,strip open only below the sample pins; repair at 800 um wire length
2026-12-22,514b828,aoa_part,place,0.366,0.000,,0.099,,718971,early sign-off PARTIAL
2026-12-22,514b828,aoa_top,place,-1.530,-71.630,,0.099,,1375540,early sign-off PARTIAL; utilization of the top's own area 62.1%
2026-12-22,514b828,aoa_top,place,-1.904,-74.577,,0.099,,1374472,placement growth set to the measured 1.04; utilization of the top's own area 63.9%
2026-12-22,87fd71a,aoa_top,place,-1.556,-43.982,,,,1377661,RTL timing baseline; worst path manifold RAM to its capture register
2026-12-22,68f2235,aoa_top,place,-0.908,-15.591,,,,1407811,RAM read registers and operand stages without the squarer select register; worst path search best_score to best_row
2026-12-22,68f2235,aoa_top,place,-1.700,-19.768,,,,1407250,RTL timing fixes; worst path result queue hold flag to desc_ready
2026-12-22,f5aeb09,aoa_top,place,-37.380,-5688.368,,,,1453209,trial: unit regions kept through placement; buffers and glue cells pushed out of the regions
2026-12-22,f5aeb09,aoa_top,place,-1.047,-15.437,,,,1409321,unit regions seed the floorplan but placement starts from scratch; worst path search best_score to best_row
2026-12-22,f5aeb09,aoa_top,place,-2.179,-142.946,,,,1412461,trial: seeded placement with the descriptor at the west edge and the time stamp at the east edge; worst path chunk_now to the time stamp
2026-12-22,f5aeb09,aoa_top,place,-1.310,-38.927,,,,1411790,trial: seeded placement with the descriptor mid-west and the time stamp at the east edge
2026-12-22,f5aeb09,aoa_top,place,-0.355,-1.028,,,,1414579,seeded placement (start from the seed not yet in the committed flow); worst path partition 3 scan input; eigen state -0.18
2026-12-22,068f660,aoa_part,clock,0.580,0.000,0.100,,,740551,tree at 8 levels without buffer distance (26 levels and 3.6 ns insertion with 150 um)
2026-12-22,8807986,aoa_part,route,0.590,0.000,0.004,0,0,741919,first route; sign-off slack FAIL (shift hold -0.082 ns) and electrical FAIL (10 ports without buffer)
2026-12-22,68f2235,aoa_part,route,0.675,0.000,0.060,0,0,742859,port buffers kept and chain ends buffered; sign-off slack and electrical PASS (+0.804 / +0.062 ns); offsets within 0.142 ns
2026-12-22,68f2235,aoa_top,route,0.208,0.000,0.052,0,0,1457417,first top route; loop group 0.153 ns off at slow
2026-12-22,68f2235,aoa_top,route,0.193,0.000,0.091,0,0,1452231,loop group tuned to 0.05 ns at slow; still 0.174 ns off after routing; sram within 0.137 ns
2026-12-22,68f2235,aoa_part,signoff,0.677,0.000,0.040,0,0,742840,whole run FAIL: 27 passed; gatesim (top RTL assertion from a random start) and record open
2026-12-22,68f2235,aoa_top,route,-0.077,-0.092,0.088,0,0,1451141,"every bare input buffered; sign-off electrical PASS, setup -0.039 ns at one eigen endpoint"
2026-12-23,06ffd65,aoa_part,route,0.047,0.000,0.048,0,0,745292,2:1 outline (core 1097.28 um wide); offsets within 0.139 ns; layout check pass
2026-12-23,06ffd65,aoa_top,route,0.507,0.000,0.085,0,0,1469571,supply ring; loop tuned short by routing drift; offsets within 0.138 ns; layout check pass; flat timing +0.047 / +0.048 ns
2026-12-23,06ffd65,aoa_part,signoff,0.107,0.000,0.060,0,0,745230,whole run FAIL: electrical (snapshot RAM output 277 fF over 64 fF after a detour round the RAM); gatesim now passes
2026-12-23,0a7921a,aoa_part,route,0.047,0.000,0.048,0,0,745239,ECO round on extracted wires adds one buffer; no capacitance or slew miss
2026-12-23,90e82a1,aoa_part,signoff,0.107,0.000,0.060,0,0,745240,whole run SIGNOFF PASS (28 checks); recorded in runs/signoff.csv
2026-12-23,a13ce27,aoa_top,route,0.486,0.000,0.019,0,0,,built at 8 threads from an empty folder: loop group 0.154 ns off at slow (placed differently from the 7-thread layout)
2026-12-23,88bf90b,aoa_part,signoff,0.107,0.000,0.060,0,0,745240,8-thread layout with routed retuning and the extra bench held: whole run SIGNOFF PASS (28 checks)
2026-12-23,7c3c012,aoa_part,route,0.047,0.000,0.048,0,0,745239,ECO rounds resize 8 port cells; worst offset error 0.139 ns; layout check pass
2026-12-23,7c3c012,aoa_top,route,0.250,0.000,0.028,0,0,1453519,"ECO rounds: 3 SRAM cells, 24 loop cells resized, 3 removed; worst offset error 0.138 ns; layout and flat checks pass"
2026-12-23,6e7e741,aoa_part,signoff,0.107,0.000,0.060,0,0,745240,GDS without time stamps: whole run SIGNOFF PASS (28 checks)
2026-12-23,6e7e741,aoa_top,signoff,0.007,0.000,0.053,0,0,1453500,whole run SIGNOFF OPEN: 29 checks pass; rtl open (tool: random runs cannot start the power iteration)
2026-12-23,7b3fd6f,aoa_part,eco,0.687,0.000,0.071,0,0,745544,flow timed as sign-off (platform Liberty; max RC slow; min RC fast; extraction as sign-off); 2 ECO rounds; worst offset error 0.121 ns
2026-12-23,7b3fd6f,aoa_top,eco,0.410,0.000,0.047,0,0,1474394,same flow; result queue of 7c3c012 (placed WNS -1.675); 3 ECO rounds; worst offset error 0.140 ns (sram fast)
2026-12-23,7b3fd6f,aoa_part,signoff,0.687,0.000,0.070,,,745544,--only slack and electrical on the eco layout; flow within 0.013 ns at each corner
2026-12-23,7b3fd6f,aoa_top,signoff,0.410,0.000,0.045,,,1474394,--only slack and electrical on the eco layout; flow within 0.003 ns at each corner
2026-12-23,59e02e5,aoa_top,bench,,,,,,,bench before shortening: 11 runs; 1396707 core cycles; 113 s (102 s earlier) by the sign-off's figure; lines 99.1% branches 98.0%; mutants 27 of 30 and 19 of 20
2026-12-23,27c8948,aoa_top,bench,,,,,,,shortened cases and reset loads: 705354 core cycles; 59 s back to back with the 113 s; same coverage; same draw with 27 of 30 and 19 of 20 caught; partition 29 of 30 and 19 of 20 as before
2026-12-23,27c8948,aoa_top,bench,,,,,,,tests/run_bench.sh --long +test=sf12: BENCH PASS; about 4.2 million core cycles (33 ms); 368 s CPU
2026-12-23,a64ebda,aoa_part,signoff,0.655,0.000,0.092,,0,750175,make signoff in a fresh clone with --record: SIGNOFF PASS; flow final +0.655/+0.075
2026-12-23,a64ebda,aoa_top,signoff,0.146,0.000,0.026,,0,1462942,make signoff in a fresh clone with --record: SIGNOFF PASS; placed +0.369; every own check passed
2026-12-23,0c47b4d,aoa_part,release,0.655,0.000,0.092,,0,750175,signoff run --release: SIGNOFF PASS
2026-12-23,0c47b4d,aoa_top,release,0.146,0.000,0.026,,0,1462942,signoff run --release: SIGNOFF PASS
2026-12-23,e675b11,aoa_part,timing,0.655,0.000,0.092,,,,1.0 layout with the 1.1 constraints (signoff --only electrical/sdc/exceptions/constrained/slack): slew over 0.75 ns on 768 pins (201 nets) at slow; the rest passes
2026-12-23,e675b11,aoa_top,timing,0.146,0.000,0.026,,,,1.0 layout with the 1.1 constraints: slew over 0.75 ns on 7353 pins (2013 nets) at slow; make check-crossings passes (Gray count +1.223 ns)
2026-12-23,e4633ab,aoa_top,views,,,,,,,make views-ports on the 1.0 views: PASS at all corners; scan_in[38] 0.0397 ns from sign-off at slow against 0.0848 ns (0.035 plus its 0.0498 ns pin wire)
2026-12-23,81f5005,aoa_top,bench,,,,,,,own simulation scripts in the simulator: top bench 11 of 11 and partition bench 12 of 12 pass with the results of Verilator (tests/run_bench.sh --verilator); 186 s of CPU against 206; SF12 96 s against 383
2026-12-23,46f0853,aoa_part,place,0.393,0.000,,,,734162,spare cells: 42 clusters (13945 um2; 1.95% of cells); utilization 62.7% (61.9% without)
2026-12-23,46f0853,aoa_part,final,0.693,0.000,0.039,,0,762090,spare cells; worst register 136.9 um from a full cluster; make check-layout passes
2026-12-23,46f0853,aoa_top,place,0.451,0.000,,,,1429566,spare cells: 62 clusters (20586 um2; 1.47% of cells); own-area utilization 64.5% (63.8% without)
2026-12-23,46f0853,aoa_top,final,0.565,0.000,0.053,,0,1505292,spare cells; worst register 139.3 um from a full cluster; make equiv-ci passes with unused spares removed before the paired proof
2026-12-23,382b142,aoa_top,spare-dry-run,-1.843,,-1.073,,0,1505292,ERRORS clear change on the 46f0853 spare build with 4 spares (2 NAND2; 2 AND2) and no new cell; design slacks under newer constraints and unchanged by the edit; edited paths +3.46 setup and +0.65 hold; proof of the edited layout refused (used spare)
2026-12-24,6d6b6c6,aoa_part,final,0.652,0.000,0.051,,0,764848,make signoff --record in a fresh clone: SIGNOFF PASS; 42 spare clusters (1.26% of cells); worst data slew 0.710 ns; utilization 64.4% (63.9% without spares)
2026-12-24,6d6b6c6,aoa_top,final,0.612,0.000,0.055,,0,1530831,make signoff --record in a fresh clone: SIGNOFF PASS and every own check passed (37 min); 65 spare clusters (0.97%); worst data slew 0.745 ns; crossings worst +0.991 ns
2026-12-24,8f1564c,aoa_part,release,0.652,0.000,0.051,,0,764848,signoff --release on the 6d6b6c6 layouts: SIGNOFF PASS (12 min)
2026-12-24,8f1564c,aoa_top,release,0.612,0.000,0.055,,0,1530831,signoff --release on the 6d6b6c6 layouts: SIGNOFF PASS (21 min)
2026-12-24,6d6b6c6,aoa_top,spare-dry-run,0.612,,0.048,,0,1530831,ERRORS clear change on the release's final top: 5 spares from 3 clusters; 31 pin connections; edited top proved equal to the patched netlist
2026-12-24,25f0b2f,aoa_top,views,,,,,,,make views-ports on the 1.1 views with joint inputs off for the timing models: PASS at all corners (desc_valid had failed by 0.6 ps with them on)
2026-12-24,6d6b6c6,aoa_top,drc,,,,,0,,the kit's whole DRC deck with extra rules (aoa_top_drc.toml --only drc): PASS in 4638 s with no marker; partition GDS the same file as its 2002 s PASS
2026-12-24,6d6b6c6,aoa_top,density,,,,,,,density deck alone on both final GDS: every metal under its minimum (block carries no fill); Activ 34.6% and 33.7% against 35%
2026-12-24,6d6b6c6,aoa_top,antenna,,,,,0,,stricter copy of the kit's antenna deck (no credit for a diode joined only from a higher metal) on the final top GDS with the partitions: no marker (41 min); 186 markers on a copy with the diode cell emptied
2026-12-24,4912d4e,aoa_top_eco,eco,0.611,,0.048,,0,1530831,ERRORS clear per count on the 1.1 top: 5 spares of 3 clusters; 31 pin connections; 16 nets rerouted with every other net held; clock pins within 0.709 ps (slow) and 0.249 ps (fast) of 1.1; changed layers Via1 to Metal5
2026-12-24,4912d4e,aoa_top_eco,signoff,0.612,,0.055,,0,1530831,make signoff --record in a fresh clone (79 min): partition; 1.1 top and 1.2 top SIGNOFF PASS; frozen 0 cells added/removed/moved/resized and 16 nets rerouted; every own check of both tops passed
2026-12-24,4912d4e,aoa_top_eco,drc,,,,,0,,the kit's whole DRC deck with extra rules (aoa_top_eco_drc.toml --only drc) on the 1.2 GDS: PASS in 4808 s with no marker
2026-12-24,4912d4e,aoa_top_eco,antenna,,,,,0,,stricter copy of the kit's antenna deck on the 1.2 top GDS with the partitions: no marker (49 min)
2026-12-24,2b123f8,aoa_top_eco,release,0.612,,0.055,,0,1530831,signoff run signoff/aoa_top_eco.toml --release in the record run's clone: SIGNOFF PASS with the partition's 1.1 report; bench runs 91 s of CPU
2026-12-24,51240fd,aoa_part,power,,,,,,,release 1.2's RTL rebuilt as a full layout: sign-off power check 59.64 mW
2026-12-24,b51fda4,aoa_part,power,,,,,,,pairing store in place and tracker/finish/FIFO gates: sign-off power check 53.83 mW
2026-12-24,9b2e040,aoa_part,power,0.633,,0.082,,,767660,lane gates: sign-off power 45.25 mW
2026-12-24,9b79337,aoa_part,signoff,0.580,,0.071,,0,767203,record of make signoff: partition SIGNOFF PASS at 44.41 mW (gates beside banks and buf_4 leaves; tree 7.01 to 6.11 mW)
2026-12-24,9b79337,aoa_top,signoff,0.438,,0.062,,0,1504510,record of make signoff: 217.63 mW; gate-level runs fail on one random power-up state in four (reset never falls in a partition); mutants 80%
2026-12-24,39eab19,aoa_part,eco,-0.096,,0.052,,,772274,reset term in 15 partition gate enables: ECO rounds end at -0.096 ns on reset recovery; run stopped
2026-12-24,29570d2,aoa_part,signoff,0.118,,0.034,,0,763390,reset banks back on the free clock: 46.18 mW; electrical fails on 2 slew pins (0.86 ns on a 2735 um wire round the snapshot RAM); top gate-level runs 24 of 24
2026-12-24,493c255,aoa_part,eco,0.302,,0.034,,,,six ECO rounds: the same 0.86 ns miss stays through rounds 4 to 6; run stopped
2026-12-24,a4a96c0,aoa_part,signoff,0.053,,0.034,,0,764006,make signoff --record in a fresh clone: SIGNOFF PASS at 46.19 mW; 26 detour buffers in two ECO rounds; check-layout failed on the superseded route-stage DRC report and passed after 74d9e2a
2026-12-24,a4a96c0,aoa_top,signoff,0.498,,0.077,,0,1497161,make signoff --record in a fresh clone: SIGNOFF OPEN (mutants 76.7% of 85%) at 224.92 mW; gate-level runs 24 of 24; flat timing +0.334/+0.034 ns
2026-12-24,a4a96c0,aoa_part,shift-power,,,,,,,make shift-power: 19.60 mW and 0.179% drop in scan shift
2026-12-24,a4a96c0,aoa_top,shift-power,,,,,,,make shift-power: 117.73 mW with partitions and 0.459% drop in scan shift
2026-12-24,a4a96c0,aoa_part,drc,,,,,0,,the kit's whole DRC deck (aoa_part_drc.toml --only drc) on the 1.3 GDS: PASS in 1367 s
2026-12-24,9091a15,aoa_part,release,0.053,,0.034,,0,764006,signoff run signoff/aoa_part.toml --release in the record run's clone: SIGNOFF PASS
2026-12-24,9091a15,aoa_top,release,0.498,,0.077,,0,1497161,signoff run signoff/aoa_top.toml --release in the record run's clone: SIGNOFF FAIL on mutants alone (76.7% of 85%)
2026-12-24,9091a15,aoa_top,views,,,,,,,make views pass; make views-ports fails the top's slow and typical views on desc_valid (view 0.151 to 0.158 ns pessimistic)
2026-12-24,a4a96c0,aoa_top,drc,,,,,,,the kit's whole DRC deck on the 1.3 top GDS: ERROR after 7516 s (extra4 killed by signal 9); back-end deck marked 10240 metal1_pin_Offgrid vertices inside the partitions' SRAM copies (cells named $1); rerun not ended at landing
2026-12-24,17b1a31,both,ci,,,,,,,.ci/run in a fresh clone with an empty HOME at 8 threads: exit 0 in 40 min; make fingerprint on its layouts equals signoff/fingerprint at both levels
2026-12-24,17b1a31,aoa_top,timing,0.498,,0.077,,,,signoff run signoff/aoa_top.toml --only timing on the same layouts: 8 checks passed
2026-12-24,17b1a31,aoa_top,drc,,,,,0,,the kit's whole DRC deck with extra rules on the 1.3 top GDS: PASS in 4712 s (862 rules; partitions black-boxed on their drc and lvs report of the same GDS)
2026-12-24,17b1a31,aoa_top,views,,,,,,,make views pass; make views-ports fails the top's desc_valid as in the record; cause: input buffer 708 um from the pin (0.114 pF lumped on the pin)
2026-12-24,17b1a31,aoa_part,drc,,,,,0,,the kit's whole DRC deck with extra rules on the 1.3 partition GDS of the same build: PASS in 1021 s
2026-12-24,17b1a31,aoa_part,timing,0.053,,0.034,,,,signoff run signoff/aoa_part.toml --only timing on the same layouts: 8 checks passed; make views-ports passes the partition at every corner
2026-12-25,c50ef52,aoa_top,final,0.621,0.000,0.071,,0,1499792,reset-domain mend (four-phase handshakes); partition views copied from a build of 760eeb0; make check-crossings and sign-off crossings pass
2026-12-25,30c818d,aoa_top,final,0.498,0.000,0.077,,0,1497161,"rebuild of the 1.3 flow and RTL; the layout check's new flat items fail: core_clk skew over both levels 0.846 ns at slow, port group -0.190 to -0.027 ns from the top's mean"
2026-12-25,a2a9ec9,aoa_top,final,0.440,0.000,0.087,,0,1495200,"partition offset group, RTL of 30c818d: flat skew 0.462 ns slow, 0.220 ns fast; port group +0.198 to +0.324 ns"
2026-12-25,50e9f33,aoa_top,final,0.412,0.000,0.027,,0,1490384,"function repairs without the begin chunk, partition of 30c818d: flat skew 0.472 ns; result RAM hold +0.027 ns, so the ECO hold margin went to 0.05 ns"
2026-12-25,1598674,aoa_part,final,0.602,0.000,0.058,,0,765470,trial of the release RTL with the begin chunk
2026-12-25,1598674,aoa_top,final,0.517,0.000,0.099,,0,1504889,"trial of the release RTL: flat skew 0.480 ns slow, 0.224 ns fast"
2026-12-25,6e75597,aoa_part,signoff,0.603,,0.058,,0,765470,make signoff --record in a fresh clone: SIGNOFF PASS at 46.31 mW
2026-12-25,6e75597,aoa_top,signoff,0.517,,0.098,,0,1504889,"make signoff --record in a fresh clone: SIGNOFF OPEN (mutants 83.3% of 85%) at 226.27 mW; every own check passed; core_clk over both levels 0.480 ns slow, 0.224 ns fast"
2026-12-25,1f37f10,aoa_part,release,0.603,,0.058,,0,765470,signoff run signoff/aoa_part.toml --release in the record run's clone: SIGNOFF PASS
2026-12-25,1f37f10,aoa_top,release,0.517,,0.098,,0,1504889,"signoff run signoff/aoa_top.toml --release in the record run's clone: SIGNOFF PASS, mutants 90.0% (27 of 30) with the bench checks of the survivors"
2026-12-25,6e75597,aoa_top,views,,,,,,,"make views pass; make views-ports fails the top's desc_valid in hold at every corner (view 0.101 to 0.267 ns pessimistic), its buffer 60 um from the pin"
2026-12-25,6e75597,aoa_part,drc,,,,,0,,the kit's whole DRC deck (aoa_part_drc.toml --only drc) on the 1.4 GDS: PASS in 3158 s on a loaded machine
2026-12-25,6e75597,aoa_top,drc,,,,,,,"the kit's whole DRC deck on the 1.4 top GDS, partitions black-boxed: back-end, front-end and well decks without a marker; the extra-rules deck had not ended after two hours when the release was recorded"
2026-12-26,34ddee2,aoa_top,bench,,,,,,,"PRDATA = 0 checked on every PSLVERR response and write (top bench, APB unit bench): 12 of 12 runs pass in the simulator and in Verilator; three faults of error_done each fail (runs/2026-12-26-apb-error-data.rst)"
