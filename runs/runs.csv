run,design,stage,setup_wns_ns,setup_tns_ns,hold_worst_ns,gpl_overflow,grt_overflow,drc,cell_area_um2,utilization_pct,result
001,stand-in core (36895 cells),placement,-0.510,-7.078,-0.599,0.0988,,,494498,57.8,scripts brought up on a stand-in core; pads needed keeping and the grid needed its own pad straps
002,RTL 32e14b5 (54104 cells),placement,-3.452,-9.263,-0.598,0.0989,,,1019014,57.6,func failed on the rst_n bound and on bond pad pins; func.sdc bounds rst_n and bist_start to clocks only
003,RTL (52222 cells),placement,-0.795,-0.795,-0.612,0.0995,,,1021587,57.7,a lockup latch joined clk_smp to clk_spi; equivalence failed while the pads hid the scan_en constant
004,RTL (52222 cells),placement,0.000,0.000,-0.605,0.0995,,,1021658,57.7,all modes meet setup (clk_core +0.72 ns); placed netlist equivalent to RTL; floorplan check passes
005,RTL a7c13ab,global route,0.000,0.000,0.100,0.0988,32,,,,trees from the clk pad and both test clock muxes; SRAMs built 0.8 ns early; 32 tracks over the adjusted capacity at the spine corners
006,RTL ab8dcdc (52291 cells),detailed route,0.000,0.000,-0.029,0.0991,2,205,1024744,57.7,signal nets route clean; all 205 markers on grid vias; shift hold -0.029 ns at a sample port; router extraction loads port nets with 1.62 pF
007,RTL ab8dcdc (52291 cells),detailed route,0.000,0.000,0.026,0.0991,3,205,1024397,57.7,test clock mux inputs moved up the core tree; every mode meets setup and hold; clk_core skew 0.305 ns slow from the mux wires; all 205 markers on grid vias
008,RTL ab8dcdc (52291 cells),detailed route,0.000,0.000,0.048,0.0991,1,0,,,pad strap vias split around the grid's own; nested TopVia1 removed; test clock muxes fed through buffers; clk_core skew 0.095 ns slow; flow constraints miss -1.488 ns at two lockup latches
009,RTL ab8dcdc (52291 cells),whole sign-off (no fill),0.000,0.000,0.060,0.0991,1,98,1056600,57.9,first whole sign-off run: crossings unlisted and rst_n merged into the synchronized resets; port budgets counted from the tree; port pins on TopMetal2; spi_miso pad load 10.25 pF; density rules without fill
010,RTL af3163f (52206 cells),whole sign-off,0.000,0.000,0.079,0.0991,3,0,1047424,57.7,every check passes but the two listed items (port pins on TopMetal2 and the spi_miso pad load); abutting SRAM rows leave spacing markers inside the black boxes
011,RTL af3163f (52206 cells),whole sign-off,0.000,0.000,0.068,0.0990,12,0,1053462,57.8,SRAM rows 2 um apart; SIGNOFF OPEN with 27 checks passed and the two listed items open; recorded in runs/signoff.csv
012,RTL af3163f (52206 cells),pad survey on run 011,,,,,,,,,no tri-state or bidirectional pad of the kit stays within its tables at 10 pF plus its own pin; sg13g2_IOPadTriOut16mA stays with 4.51 ns of slack at 10.25 pF
013,RTL af3163f (52206 cells),electromigration at 125 C on run 011,,,,,,,,,limits derated from 105 C by Black's equation (factor 0.583); worst grid wire 31.6% of the 125 C limit
014,RTL af3163f (52206 cells),NWell markers of run 011,,,,,,,,,the NW.b1 markers lie in sign-off's black-box stream only; every SRAM supply pin reached; no NW.b1 on the whole final stream
015,RTL af3163f (52206 cells),hold ECO and final,0.000,0.000,0.079,0.0990,5,0,1047800,57.7,flow timing on sign-off's Liberty; lockup latches on clk_scan only in the flow's constraints (flow WNS -1.539 to 0.000); 54 SRAM inputs get a delay cell; worst reg-to-reg setup clk_core 1.252 ns; SRAM read 1.878 ns
016,RTL af3163f (52206 cells),whole sign-off,0.000,0.000,0.079,0.0990,5,0,1047794,57.7,SIGNOFF OPEN with 27 checks passed and the two listed items open (top_layer as tool:; spi_miso pad load); outline goal met; hold equals the flow report; recorded in runs/signoff.csv
017,RTL af3163f (52206 cells),release 1.0 make signoff from a clean clone of 163bf85,0.000,0.000,0.079,0.0990,4,0,1047794,57.7,SIGNOFF OPEN with 28 checks passed incl. the record check and the two listed items open; same layout as run 015; mutants 27/30 and 14/20; bench 44 s; all own checks pass; 53 min 41 s
018,RTL af3163f,mutant comparison (RTL only),,,,,,,,,make mutant-compare: the three reset and clock survivors give the RTL's output pin changes for six seeds; the SPI clock mux control differs in every seed
019,RTL af3163f (51986 cells),floorplan and placement,0.000,0.000,-0.603,0.0992,,,,57.2,SRAM straps from each macro's supply pins as placed; the flipped macros' 384 short VDD! shapes get 48 Via4 cuts instead of 18
020,RTL af3163f (52206 cells),hold ECO rounds on the release 1.0 routed database,0.000,0.000,0.079,,,0,,,three rounds and 59 delay cells; every SRAM input meets 0.12 ns; A_BIST_DIN[37] +0.1975 ns fast
021,RTL af3163f (51986 cells),whole flow and sign-off on one cell revision,0.000,0.000,0.098,0.0992,6,0,1057636,57.9,SIGNOFF FAIL on the record only (two figures moved) with the two listed items open; record renewed; hold positive under Liberty 0.1.3 and 0.1.4 in every mode and corner (runs/timing_by_revision.csv); ECO 100 cells in two rounds
022,RTL af3163f (51986 cells),release 1.0.1 make signoff from a clean clone of e5caccf,0.000,0.000,0.098,0.0992,6,0,1057636,57.9,SIGNOFF OPEN with 28 checks passed incl. the record check and the two listed items open; same final DEF and netlist as run 021; bench 54 s; all own checks and hand-off checks pass; 75 min 34 s
023,RTL af3163f (51986 cells),cells by structure from the release 1.0.1 netlist,,,,,,,,,multiplexers 45% of the cells; 6658 enable flops; four arrays about 12300 cells
024,RTL 38de10b (33122 cells),release 1.1 RTL recovery in synthesis,,,,,,,,,clock gates on register banks and restructured arrays; bench passes at 64 cycles per symbol and a 23-cycle loop; target 42000 met
025,RTL 4d62962 (33245 cells),floorplan trials through global route on the 2818 um outline,,,,,3,,,,channels and band shares tried; overflow lay under TopMetal1 straps; straps at 134.4 um gave 4 to 5 tracks and 2 with two-cut stacks
026,RTL 38de10b (33122 cells),release 1.1 first full pass to GDS and whole sign-off,0.000,0.000,0.051,,3,0,989140,60.8,SIGNOFF FAIL on mutants (25 of 30) crossings (lockup after a synchronizer) clocks (shift port skew 1.27 ns) electrical (gated tree fanout) and record; power 36.99 mW; clock network 15.16 mW; em-check fails on Metal1 rails
027,RTL 38de10b (33122 cells),clock tree census of run 026 and ten clock-stage trials,,,,,,,,,7222 tree cells of which 5324 cloned leaf inverters; gated trees from buffers without sg13g2_buf_16 and slew aimed at 0.14 ns: 1944 cells and 9.7 mW estimated
028,RTL 38de10b (33122 cells),bench time of releases 1.0.1 and 1.1 back to back,,,,,,,,,243 s against 60 s (4.0 times); the gate latches run in every simulator pass; no setting helps
029,RTL 38de10b (33122 cells),mutant tests and comparison,,,,,,,,,25 of 30 and 14 of 20; test=reset_stopped catches survivor 25 on the RTL but not in sign-off's mutant netlist; mutant-compare passes
030,RTL 38de10b (33122 cells),full run with the new clock tree and whole sign-off,0.000,0.000,0.084,,3,0,873363,58.2,SIGNOFF FAIL on three pending rows left with nothing to hold and a 69.9 fF SRAM output; clock network 9.03 mW of 30.67 mW; em-check passes; overflow cleared by band B at 1.15 in a trial
031,RTL 38de10b (33122 cells),release 1.1 closing run to GDS and whole sign-off with the record renewed,0.000,0.000,0.060,,0,0,884770,58.4,SIGNOFF OPEN on mutants (listed tool row) routing (top_layer) and electrical (spi_miso pad only); power 30.88 mW; clock network 9.10 mW; em-check passes; no global route overflow
032,RTL 38de10b (33122 cells),release 1.1 make signoff from a clean clone of 3bbe90a,0.000,0.000,0.060,,0,0,884770,58.4,SIGNOFF OPEN on mutants routing and electrical (all listed); record 21 of 21; final DEF and netlist equal to run 031; every own check and the hand-off read-back pass; 61 min 33 s
034,RTL 38de10b with eco/ patches (release 1.1 layout + 27 cells),functional ECO edit and finish on the release 1.1 database,0.000,0.000,0.060,,0,0,,,frozen trial 27 added 0 removed 0 moved 91 rerouted; SRAM hold rounds added nothing; ECO sign-off not finished
035,RTL 38de10b with eco/ patches (release 1.1 layout + 27 cells),whole ECO sign-off of the run 034 layout with the record written,0.000,0.000,0.060,,0,0,885937,58.5,SIGNOFF FAIL on mutants (same draw and survivors as release 1.1) and equiv (44 multiplier registers undecided against the resynthesized netlist) before their ECO rows; frozen 27 added 0 removed 0 moved 91 rerouted; own equivalence proves the final netlist; new flops clocked 0.10 ns after the release spread (gate moved after this run); 72 min
036,RTL 38de10b with eco/ patches (release 1.1 layout + 27 cells),release 1.2 make signoff from a clean clone of ae0f2a2 (release 1.1 rebuilt then the ECO),0.000,0.000,0.060,,0,0,885937,58.5,release 1.1 level SIGNOFF OPEN on its three listed items with final DEF and netlist equal to run 031; ECO level SIGNOFF OPEN on mutants routing electrical and equiv (all listed); frozen 27 added 0 removed 0 moved 92 rerouted; eco-compare within 2%; every own check and hand-off read-back pass in both; 230 min 52 s on a shared machine
037,RTL 38de10b (33122 cells),release 1.1 final layout timed at the 133 MHz grade (7.5 ns) with sign-off slack clocks sdc constrained and electrical only,-0.383,-4.562,0.060,,,,,,SIGNOFF FAIL on slack with 28 endpoints under 0 at slow in func and bist (demapper 10 block decoder 11 complex multiplier 5 sync tracker 2); margins at 7.5 ns register -0.383 SRAM read 0.307 SRAM inputs 1.883 ns; hold as at 8.695 ns; status outputs 3.09 ns or more; clocks sdc and constrained pass; electrical fails on the spi_miso pad only (not listed for the grade)
038,RTL of release 1.1 with the holding register (34043 cells at 7.5 ns),synthesis at 7.5 ns then clock tree and global route trials on one placement,0.000,0.000,0.100,,0,,828181,57.2,trials base a b c d: skew bound 0.12 ns took clk_core skew at estimates from 0.186 to 0.156 ns; lead aimed at 1.0 ns gave 0.88 to 0.91 ns at slow against 0.59 in release 1.1; soft blockages at the spine mouths took global route overflow from 3 edges to none; no clk_core endpoint under 0.45 ns at global route
039,RTL of release 1.1 with the holding register,bench time traced in the simulator (callgrind on test=sf7),,,,,,,,,16.14 G instructions: the locked bench's variable delays force zero-delay scheduling (-15.6% without it) and its pins.irq assignment adds an act pass each clk edge (-13.2%); 287 gated clocks leave 4.99 G; no project-side fix; listed
040,RTL of release 1.1 with the holding register (34043 cells at 7.5 ns),trial d to the finished layout; sign-off of both levels stopped early,0.000,0.000,0.074,,0,0,885962,58.5,margins at 7.5 ns register 0.639 SRAM read 0.927 ns; slack 63 of 63 at both levels; equiv failed: the sample test clock mux was fed from a bin store gate's tree (fixed in 6b31120)
041,RTL of release 1.1 with the holding register (34043 cells at 7.5 ns),layout at 7.5 ns with the test mux fix; whole sign-off at both levels with the record written,0.000,0.000,0.071,,0,0,888541,58.5,lauderdale SIGNOFF OPEN on release 1.1's three listed items; lauderdale_133 FAIL on test=meet's consequences (gatesim coverage mutants; listed after the run); margins at 7.5 ns register 0.584 SRAM read 0.917 ns; lead 0.905 ns slow; skew 0.241 ns slow (missed); power 31.12 and 33.86 mW; clock 9.07 and 10.33 mW; IR 0.35 and 0.39%; every own check passes
042,RTL of release 1.1 with the holding register (34043 cells at 7.5 ns),test clock tap trials g1 to g8 from run 041's placement and the last one to the finished stream,0.000,0.000,0.066,,1,0,892021,58.6,taps now chosen under the shift constraints at slow with distance weighed; sample registers in shift -0.162 ns from the core mean at slow (run 041 +1.086); clock report gives the skew between talking registers (0.193 ns slow; spread 0.245); power recovery changed no cell; one track of global route overflow on one edge routed with 0 markers
043,RTL of release 1.1 with the holding register (34043 cells at 7.5 ns),release 1.3 make signoff from a clean clone of 85d6937,0.000,0.000,0.066,,1,0,892021,58.6,both levels SIGNOFF OPEN on listed items only (lauderdale: mutants routing electrical; lauderdale_133: also bench coverage mutants gatesim from test=meet); same layout as run 042; margins at 7.5 ns register 0.668 SRAM read 0.902 ns; port skew in shift 0.454 ns; power 31.28 and 34.02 mW; IR 0.36 and 0.40%; EM 50.1% cell pin; every own check and hand-off check passes; 152 min 15 s
044,RTL with the CH_TIMEOUT and self-test result mends (33563 cells at 7.5 ns),layout at 7.5 ns from synthesis with the release's settings; whole sign-off at both levels,0.000,0.000,0.056,,1,0,897551,58.7,both levels SIGNOFF OPEN on listed items only; skew bound 0.12 ns padded the core tree with 613 delay buffers: clock power 13.05 and 14.94 mW and power 34.87 and 38.25 mW against 9.10/10.37 and 31.28/34.02 in release 1.3; timing under the kit's later cell views -0.006 ns at spi_miso in shift; 70 min 57 s
045,RTL with the CH_TIMEOUT and self-test result mends (33563 cells at 7.5 ns),run 044's placement from the clock tree with the skew bound at 0.16 ns; sign-off stopped after the own checks,0.000,0.000,0.067,,1,0,,,core tree 501 buffers; clock power 9.06 and 10.32 mW and power 30.97 and 33.71 mW summed from sign-off's power tables; stream merge from a deeper folder missed the cells' LEF and failed LVS (merge redone and make merge-check added); timing under the kit's later cell views -0.044 ns at spi_miso in shift (SPI registers 0.086 ns after the core mean in shift); cell area not reported because the run was stopped
046,RTL with the CH_TIMEOUT and self-test result mends (33563 cells at 7.5 ns),run 044's placement from the clock tree with the SPI shift tap aimed 0.25 ns ahead; whole sign-off at both levels with the record written,0.000,0.000,0.067,,1,0,888337,58.5,both levels SIGNOFF OPEN on listed items only (lauderdale: mutants routing electrical; lauderdale_133: also bench coverage mutants gatesim from test=meet); margins at 7.5 ns register 0.696 SRAM read 0.871 ns; talking-register skew 0.177 ns slow; power 31.00 and 33.74 mW; clock 9.04 and 10.30 mW; IR 0.34 and 0.38%; EM 46.4% cell pin; every own check and hand-off check passes; 69 min 58 s
047,RTL with the CH_TIMEOUT and self-test result mends (33563 cells at 7.5 ns),whole flow from the floorplan with the core ring's wires 5 um apart on both top metals; pad straps at most 28 um; finish stage takes out close fill; sign-off with the kit's extra rules stopped after 60 min,0.000,0.000,0.064,,,0,,,extra rules passed drc at the specification's level (3536 s); make wide-space passes; the outer TopMetal1 ring wire moved 2 um and the placement changed (149713 of 184693 cell instances): talking-register skew 0.239 ns and spread 0.269 ns at slow against 0.177 and 0.214; dropped for run 048
048,RTL with the CH_TIMEOUT and self-test result mends (33563 cells at 7.5 ns),whole flow from the floorplan with the core ring's TopMetal2 wires 5 um apart and its TopMetal1 wires 3 um apart; pad straps at most 28 um; finish stage takes out close fill; whole sign-off at both levels with the kit's extra rules and the record written,0.000,0.000,0.067,,1,0,888337,58.5,both levels SIGNOFF OPEN on listed items only with the extra rules passing drc (3723 and 3717 s); every cell and every shape from Metal1 to TopVia1 as in run 046; make wide-space passes; IR 0.35 and 0.39%; EM 46.3% cell pin; every other figure run 046's; every own check and hand-off check passes; 91 min 3 s
