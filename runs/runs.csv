level,run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,notes
ccal_tile,01,0610d14,synthesis,,,,,,6643,48 columns: 48465 cells; decided COLUMNS = 40
ccal_tile,02,f719d58,placement,162.6,0,7.8,0,,5952,40 columns; 58.0% at start; ideal clock; trial global route 0 overflow
ccal_top,01,63c66d2,placement,32.3,0,,0,,,ideal clock; 151 nets at the busiest cut; 14763 instances with the 8 tiles
ccal_top,02,6ceff28,detailed route,,,,0,129,1944,placed tile views; no repair; stopped at iteration 15; NDR width and M5 straps at the tile pins
ccal_top,03,6ceff28,detailed route,,,,0,0,1944,placed tile views; no repair; grid halo of two rows and trunk NDR of spacing only
ccal_top,04,e164eb8,global route,-241.8,-6712,10.4,0,,,tile views from its post-tree database; tile pins at 381 ps; flags routed on M2 to M4
ccal_top,05,e164eb8,clock tree,-186.5,,,,,,clock gates cloned to 16 registers each; dropped
ccal_top,06,e164eb8,global route,-4.7,-10.6,10.2,0,,,six-buffer trunk; gates on one BUFx16f; resistance-aware global route; stopped for the routed tile views
ccal_tile,04,e164eb8,sign-off,9.2,0,3.4,0,0,6586,first routed tile; whole signoff run: electrical (slew at 59 pins up to 374 ps) failed; IR 0.65%
ccal_top,07,e164eb8,sign-off,-16.4,-97.6,4.75,0,0,,tile views of run 04; ECO rerouted every net after 5 stuck violations; whole signoff: ir 6.74%, slack, electrical, clocks, equiv, rtl failed; trial
ccal_tile,05,1613b0d,sign-off,12.3,0,5.3,0,0,6641,routed again; ECO (4 slew and 4 hold buffers) and SLVT drivers on 4 nets; SIGNOFF PASS
ccal_top,08,1613b0d,sign-off,-40.1,-371.7,4.3,0,0,2159,first full pass to GDS; views of the tile before its ECO; whole signoff: slack electrical clocks levels failed; IR 0.40%
ccal_top,09,1613b0d,eco,1.9,0,-4.1,0,0,,60 ps setup margin at global route (routed +16.4 ps); ECO left hold -4.1 ps; Vt stage left 4 slew pins; stopped before fill
ccal_top,10,7c3dcec,sign-off,-28.8,-215,8.8,0,0,2383,clock gates without the flags (RTL); short leaves and a balance per gate; ECO setup repair made setup worse (-17.7 to -30.3); trial whole signoff: only setup failed; IR 1.47% with tile power
ccal_top,11,2f55d5a,sign-off,3.3,0,10.0,0,0,2389,SIGNOFF PASS; output gate without pix_ready (RTL); ECO with no setup repair: wide nets cut and drivers upsized (557 cells); first ECO attempt with setup repair went -14.7 to -35.1 and stopped (RSZ-0074)
ccal_tile,06,d1dc492,eco,12.8,0,5.4,,0,,trial from the working tree on run 05's routed database: the changed nets routed alone with the others held (27 nets); 0 violations in the ECO route; whole tile not checked again
ccal_tile,07,4022002,sign-off,12.8,0,5.4,0,9,6641,rebuilt from a clean checkout; ECO routed only its changed nets with the rest held as special wiring; whole signoff failed routing and drc (9 corner-spacing violations against held wires); ECO reverted to the whole-tile route (540bdba)
ccal_top,12,70095ae,sign-off,25.0,0,10.1,0,0,2545,pix_ready into one register and a two-entry output stage (RTL); ports held to the neighbours' clock in every repair; output hold by plain buffers; neighbour check met (SS +41.9, FF +5.6); first whole signoff failed only levels (tile RTL comment changed after tile run 05); second whole run SIGNOFF PASS, recorded; check-handoff misses swap_ctl hold at FF by 6.3 ps flat
ccal_tile,08,e299edd,release,12.3,0,5.3,0,0,6641,release run 01: rebuilt from a clean clone by make release (restarted at 399f8bc after the command refused --release with --record); same figures as run 05; SIGNOFF PASS recorded and with --release
ccal_top,13,e299edd,release,15.2,0,10.1,0,0,2555,release run 01 on tile run 08: ECO output margins 30 ps swap_ctl and 15 ps pixel outputs; SIGNOFF PASS recorded and with --release; all project checks and check-handoff pass; flat pix_data[88] hold at FF -0.9 ps against the neighbours (printed by check-handoff)
ccal_tile,09,cbe68f9,release,12.7,0,6.0,0,0,6640,release run 02: clean clone; ECO by Vt swaps alone (2 drivers to SLVT, 11 shift-path flops to RVT), no route (1.5 min against 58); SIGNOFF PASS recorded and with --release
ccal_top,14,cbe68f9,release,3.4,0,8.8,0,0,2545,release run 02 on tile run 09: ECO puts BUFx2 on the short branch of setup-bound outputs (73); SIGNOFF PASS recorded and with --release; all project checks and check-handoff (flat judged) pass; flat pix_data hold at FF +9.7 ps; setup down to +3.4 ps through a branch buffer on pix_data[75]
ccal_tile,10,bf8dc4d,release,12.8,0,7.9,0,0,6644,release run 03: M5 straps 0.216 um; power over the self-test window 45.33 mW; IR 0.576% VDD 0.504% VSS (limit 0.7%); SIGNOFF PASS recorded and with --release
ccal_top,15,bf8dc4d,release,-49.5,-224.6,10.1,0,0,,release run 03 on tile run 10: ECO hold repair split the output multiplexer's select net (BUFx2 for 26 loads judged on wire load models); SIGNOFF FAIL on setup at pix_data[78] (13 endpoints); IR 1.607% VSS; power 367.94 mW over the window
ccal_tile,11,3af7cd9,release,12.8,0,7.9,0,0,6644,release run 04: same inputs as tile run 10 and the same DEF and netlist; SIGNOFF PASS recorded and with --release
ccal_top,16,3af7cd9,release,18.3,0,10.0,0,0,2541,release run 04 on tile run 11: ECO hold repair with the neighbour-facing outputs as hold false paths; SIGNOFF PASS recorded and with --release; flat hold at FF -0.3 ps on raw_code[1680] into tile 3 fails the project's flat timing check; check-handoff passes (flat pix_data hold at FF +9.7 ps)
ccal_tile,12,154284c,release,12.8,0,7.9,0,0,6644,release run 05: same inputs as tile runs 10 and 11 and the same figures; SIGNOFF PASS recorded and with --release
ccal_top,17,154284c,release,18.3,0,10.0,0,0,2541,release run 05 on tile run 12 (release 1.1): Vt stage gives the 3848 raw input port buffers RVT; SIGNOFF PASS recorded and with --release; all project checks pass (flat hold at FF +1.7 ps on raw_code[1680] into tile 3; faults 14 of 14); check-handoff passes (flat pix_data hold at FF +9.7 ps)
ccal48_tile,01,348e6ba,eco,-4.1,,0.2,0,,8181,derivative first pass: 50298 cells at synthesis; outline 161.514 x 81.540 um at 58.0%; placed +160.4; global route -4.3 on ctl_mode into the capture registers; ECO route stopped on DRT-1231 after three attempts (first run killed by OOM); no final database; release's M7 straps
ccal48_top,01,348e6ba,placement,107.5,0,,,,,derivative trial top on views of the globally placed tile; centre stage; grid study (release grid 1.70% VDD in a static what-if; 1.6 um tile M7 straps 1.31%)
ccal48_top,02,348e6ba,final,29.5,0,-6.9,0,0,,derivative first pass on views of the routed tile before its ECO: tile pins balanced by Vt to 4.7 ps (SS) and 7.2 ps (FF); latest register 599.8 ps at SS; hold -6.9 ps on a shift path in the merge; no GDS or sign-off yet
ccal48_tile,02,bfbc80d,final,25.2,0,0.8,0,0,8155,derivative second pass: SLVT clock buffers; three wide broadcast trees rebuilt; GRT +46.3; ECO by Vt alone (routed repair off after DRT-1231); 1 slew miss 325.8/320 ps on a weight read-back net; GDS and views
ccal48_top,03,bfbc80d,final,16.1,0,2.0,0,0,,derivative second pass on tile run 02's views: SLVT trunk; tile pins within 6.2 ps SS / 11.7 ps FF; clk insertion 509.4 ps skew 81.0 ps (check-clock-tree); sign-off FAIL on drc (tile M7 width) levels record; IR 1.424%; neighbour raw_valid -77.3 ps; flat -2.4 setup / -10.6 hold on top ports
ccal48_tile,03,4eb3133,final,31.2,0,5.4,0,0,8213,derivative third tile pass: 44 M7 straps of 0.544 um a rail; raw inputs' setup 125 ps later in the flow; sign-off: M7 width and slew cleared, port skew 64.2 ps open, record open; top not built on it
ccal_tile,13,3d77875,signoff,43.8,0,2.6,0,0,6814,release run 06 (abandoned-block mend): sign-off FAIL on clocks only: 82.1 ps clock-pin slew at TT on u_command.update_code[6] (limit 60); route 2 h 24 min beside the derivative's; tree fix judged at global route 41.1 ps
ccal_top,18,3d77875,route,-45.0,-342,5.1,0,,,release run 06 on tile run 13: global route -45.0 ps at SS on raw_valid[7] into tile 7 against the neighbours' clock (tile's raw_valid path 393 ps); detailed route reached; no ECO or sign-off when the work stopped
ccal48_tile,05,7cb928e,route,,,,,,,derivative rebuild with the abandoned-block mend: detailed route killed by the out-of-memory killer in its second iteration (20744 violations after the first) beside release run 06
ccal_tile,14,0693dae,signoff,44.1,0,3.1,0,0,6815,release run 07: every sign-off group passes but clocks, which fails only on the pending slew row that covers nothing (row removed in d2e895e); clock pin slew 41.6 ps; route 2 h 35 min and 30 h of CPU; 59.7% at start
ccal_top,19,0693dae,grt,26.1,0,10.1,0,,,release run 07 on tile run 14: global route +26.1 ps setup and +10.1 ps hold at SS (raw_valid no longer limits); detailed route done at the landing, ECO running
ccal48_tile,06,0693dae,signoff,23.5,0,6.2,0,0,8115,derivative clean rebuild (release runs 07 and 08): marker repair stage routed nothing; sign-off under make signoff at nice 19 timed out in five timing groups, which pass when run again at nice 5; recorded run: 26 passed, failed only on the pending record row that covers nothing (row removed); clock pin slew 30.2 ps; port skew 25.6 ps; 58.95 mW; drop 0.543%
ccal_tile,15,9aebb68,signoff,14.9,0,4.9,0,0,6712,release run 08: SIGNOFF PASS (26 passed); ABC margin 24% and 58.5% at start; 41682 synth cells; routed -33.3 ps before the ECO and +14.9 ps after; clock pin slew 41.8 ps; port skew 31.9 ps; 45.69 mW; drop 0.609%; route 2 h 03 min and 23 h of CPU
ccal_top,20,9aebb68,eco,6.6,0,-2.0,0,,,release run 08 on tile run 15: global route +59.8 ps setup and +7.1 ps hold at SS; detailed route 19:34 to 20:28 with no violation; first ECO reading +6.6 ps setup and -2.0 ps hold (run 19: -40.9 and -9.9); ECO round 1 routing at the landing
ccal48_top,06,9090921,eco,7.0,0,-0.2,0,,,derivative top on tile run 06 beside release run 08: global route +30.8 ps and -9.3 ps hold; routed clean; first ECO reading +2.6 ps setup and -23.4 ps hold; second round reading +7.0 ps and -0.2 ps; both rounds routed clean; later stages not reached
ccal_tile,16,567d1e5,signoff,14.9,0,4.9,0,0,6712,release run 09: SIGNOFF PASS (26 recorded; 27 with the release bars); repeats tile run 15 stage for stage; detailed route 49 min and 10 h of CPU with nothing beside it
ccal_top,21,567d1e5,signoff,3.4,0,9.7,0,0,2558,release run 09 on tile run 16: SIGNOFF PASS (29 recorded; release run killed for memory beside the result checks and 30 passed when run again alone); 371.03 mW; drop 1.26% VDD and 1.62% VSS; flat hold +4.0 ps at FF; release 1.2
ccal48_tile,07,567d1e5,signoff,23.5,0,6.2,0,0,8115,derivative clean rebuild beside release run 09: repeats tile run 06; SIGNOFF PASS with the release bars (27 passed) and recorded (26 passed); route 1 h 39 min paused at times; marker repair found none of 662 markers again
ccal48_top,07,567d1e5,signoff,1.6,0,4.2,0,0,2804,derivative top on tile run 07: global route +30.8 and -9.3 ps; routed clean; ECO as top run 06; Vt stage 7.0 to 0.7 ps in the flow's reading; SIGNOFF PASS recorded (29 passed); 478.22 mW; drop 1.21% VDD; project checks and release run not reached at the record
ccal_top,22,7817c34,signoff,5.8,0,10.1,0,0,2558,top of 536c233 (sequencer return after an abort) on tile run 16; global route +36.5 and +8.7 ps (run 21: +59.8 and +7.1); routed clean; built at b1a52f2 and judged at 7817c34; SIGNOFF PASS recorded (29 passed) and with the release bars (30 passed); 370.95 mW; drop 1.260% VDD and 1.619% VSS; flat hold +10.5 ps across the boundary at FF; release 1.3
ccal48_tile,08,86c7e42,signoff,27.4,0,2.3,0,0,8106,derivative tile with the 145 ps raw-input margin (b1a52f2) and the Vt stage's setup step (3cd965b); routed -15.9 ps setup, +2.3 ps hold; after the step +27.4 ps with 23 cells to SLVT; SIGNOFF PASS recorded (26) and with the release bars (27); 58.78 mW; drop 0.492% VDD, 0.487% VSS; detailed route 2 h 02 min beside release run 10
ccal48_top,08,86c7e42,signoff,1.7,0,9.1,0,0,2856,derivative top of 536c233 on tile run 08; global route +23.9 and -21.5 ps (pix_data outputs); routed clean; two ECO rounds; SIGNOFF PASS recorded (29 passed) and with the release bars (30 passed); 477.26 mW; drop 1.211% VDD and 1.045% VSS; database checks pass; result checks and hand-off check not ended at the record
