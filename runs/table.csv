run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,result,record
2026-12-21-bank-first-placement/synth,rlp_bank,synthesis,-58.5,-1786.6,,,,2616.7,synthesis timing estimate met with 4 ps,2026-12-21-bank-first-placement.rst
2026-12-21-bank-first-placement/place,rlp_bank,placement,23.1,0.0,,,,3065.4,early sign-off PARTIAL,2026-12-21-bank-first-placement.rst
2026-12-21-bank-first-placement/cts,rlp_bank,clock tree,5.6,0.0,5.1,,,3159.4,trial of the clock tree stage,2026-12-21-bank-first-placement.rst
2026-12-21-bank-equivalence/no-reset,rlp_bank,synthesis,,,,,,2616.7,equivalence inconclusive (exit 2),2026-12-21-bank-equivalence.rst
2026-12-21-bank-equivalence/reset,rlp_bank,synthesis,,,,,,2616.7,equivalent (exit 0),2026-12-21-bank-equivalence.rst
2026-12-21-top-first-placement/synth,ingham_rlp,synthesis,-169.2,-8439.4,,,,,synthesis timing estimate missed by 139 ps on core_clk_out,2026-12-21-top-first-placement.rst
2026-12-21-top-first-placement/spine,ingham_rlp,placement,-131.9,-243.9,13.7,,,2496.2,ring domain in the spine,2026-12-21-top-first-placement.rst
2026-12-21-top-first-placement/foot,ingham_rlp,placement,27.3,0.0,8.9,,,2488.0,early sign-off PARTIAL,2026-12-21-top-first-placement.rst
2026-12-21-top-first-placement/buffer,ingham_rlp,placement,40.0,0.0,8.9,,,2495.3,PLL output buffer fixed 6.2 um from clk_out,2026-12-21-top-first-placement.rst
2026-12-21-bank-backend/leaf-pins,rlp_bank,clock tree,-14.9,-94.2,10.1,,,3177.1,macro clock pins on register leaves missed setup,2026-12-21-bank-backend.rst
2026-12-21-bank-backend/first-route,rlp_bank,route,16.6,0.0,9.6,0,0,3196.5,sign-off FAIL with 135 ports unbuffered,2026-12-21-bank-backend.rst
2026-12-21-bank-backend/port-buffers,rlp_bank,route,18.0,0.0,8.0,0,0,3195.7,sign-off timing and routing PASS; structure and power and ir FAIL,2026-12-21-bank-backend.rst
2026-12-21-bank-backend/depth29-sizing,rlp_bank,route,-23.2,-4963.0,9.6,0,0,4258.5,QUEUE_DEPTH 29 routed with sizing and buffering only missed setup,2026-12-21-bank-backend.rst
2026-12-21-bank-backend/depth29-remap,rlp_bank,route,15.8,0.0,8.1,0,0,4408.4,sign-off OPEN on structure and power and ir; timing and routing and drc and lvs PASS,2026-12-21-bank-backend.rst
2026-12-21-top-backend/mixed-chains,ingham_rlp,clock tree,-164.2,-2093.1,16.8,,,3477.9,scan links between the ring and core domains missed setup,2026-12-21-top-backend.rst
2026-12-21-top-backend/off-track-macros,ingham_rlp,route,2.1,0.0,8.6,0,,3412.4,detailed route stopped with no access to 1195 macro pins,2026-12-21-top-backend.rst
2026-12-21-top-backend/south-bump,ingham_rlp,floorplan,,,,,,,VDDA drop 6.05% at SS,2026-12-21-top-backend.rst
2026-12-21-top-backend/shorted-forward-clock,ingham_rlp,route,39.3,0.0,5.0,0,0,3323.6,sign-off workload never left reset on the netlist with core_clk_out named twice,2026-12-21-top-backend.rst
2026-12-21-top-backend/feed-points,ingham_rlp,route,5.9,0.0,6.9,0,0,3375.7,sign-off timing and layout PARTIAL with all judged checks passed; own checks PASS,2026-12-21-top-backend.rst
2026-12-21-top-scan-order/behind-banks,ingham_rlp,route,26.7,0.0,5.1,0,,3383.6,chains run through each bank before the top's share; equivalence passes,2026-12-21-top-scan-order.rst
2026-12-21-top-reset-mux/and-or-mux,ingham_rlp,route,4.8,0.0,5.8,0,,3604.7,reset test mux as a kit cell; crossings listed,2026-12-21-top-reset-mux.rst
2026-12-21-top-signoff/whole-run,ingham_rlp,signoff,37.7,0.0,9.8,0,0,3604.7,sign-off FAIL on crossings (mended since) and ir and levels and record,2026-12-21-top-signoff.rst
2026-12-21-bank-signoff-pass/whole-run,rlp_bank,signoff,15.8,0.0,8.1,0,0,4408.4,sign-off PASS with the bank bench's two new runs,2026-12-21-bank-signoff-pass.rst
2026-12-21-top-grid/middle-straps,ingham_rlp,route,4.4,0.0,6.8,0,,3651.9,static drop 1.38% VDD and 0.96% VSS with the banks' power; flat timing passes,2026-12-21-top-grid.rst
2026-12-21-make-signoff/clean-checkout,ingham_rlp,signoff,34.0,0.0,9.3,0,0,3651.9,SIGNOFF PASS at both levels from a clean checkout; own checks pass,2026-12-21-make-signoff.rst
2026-12-21-release-closure/bank-first-release,rlp_bank,signoff,15.8,0.0,8.1,0,0,4408.4,release FAIL on mutants (25 of 30 on the top-level bench),2026-12-21-release-closure.rst
2026-12-21-release-closure/top-first-release,ingham_rlp,signoff,34.0,0.0,9.3,0,0,3651.9,release FAIL on levels (the bank's failed run) only,2026-12-21-release-closure.rst
2026-12-21-release-1.0/rlp_bank,rlp_bank,signoff,15.8,0.0,8.1,0,0,4408.4,release SIGNOFF PASS on its own bench,2026-12-21-release-1.0.rst
2026-12-21-release-1.0/ingham_rlp,ingham_rlp,signoff,34.0,0.0,9.3,0,0,3651.9,release SIGNOFF PASS; own checks pass; hand-off set built,2026-12-21-release-1.0.rst
2026-12-21-handoff-sdc/rlp_bank,rlp_bank,hand-off,,,,,,,hand-off SDCs within 0.001 ps of the sign-off constraints,2026-12-21-handoff-sdc.rst
2026-12-21-handoff-sdc/ingham_rlp,ingham_rlp,hand-off,,,,,,,hand-off SDCs within 0.001 ps of the sign-off constraints,2026-12-21-handoff-sdc.rst
2026-12-21-clock-gating/bank-unlifted,rlp_bank,signoff,29.2,0.0,6.7,0,0,4041.8,FAIL on the record only; macro gates 55 to 70 ps late,2026-12-21-clock-gating.rst
2026-12-21-clock-gating/top-unlifted,ingham_rlp,route,-8.2,,-11.7,0,0,,flat timing FAIL (forwarded clock window and FF input hold),2026-12-21-clock-gating.rst
2026-12-21-clock-gating/top-lifted,ingham_rlp,route,17.3,0.0,7.6,0,0,,flat timing pass after the macro gates were lifted,2026-12-21-clock-gating.rst
2026-12-21-release-1.1/rlp_bank,rlp_bank,signoff,22.4,0.0,8.1,0,0,3955.0,release SIGNOFF PASS; 11.62 mW,2026-12-21-release-1.1.rst
2026-12-21-release-1.1/ingham_rlp,ingham_rlp,signoff,3.2,0.0,8.5,0,0,3578.9,release SIGNOFF FAIL on mutants only (24 of 30); 87.75 mW; own checks pass; hand-off set built,2026-12-21-release-1.1.rst
2026-12-22-shift-constraints/rlp_bank,rlp_bank,signoff,21.8,0.0,7.6,0,0,3945.2,SIGNOFF PASS (recorded); scan_en held at the scan flops in shift; 11.62 mW,2026-12-22-shift-constraints.rst
2026-12-22-shift-constraints/ingham_rlp,ingham_rlp,signoff,43.6,0.0,8.4,0,0,3448.0,SIGNOFF OPEN on mutants only (24 of 30); 87.61 mW; hand-off check within 0.001 ps of the sign-off run,2026-12-22-shift-constraints.rst
2026-12-22-shift-constraints/release-rlp_bank,rlp_bank,signoff,21.8,0.0,7.6,0,0,3945.2,release SIGNOFF PASS from a fresh clone of 7dcf078,2026-12-22-shift-constraints.rst
2026-12-22-shift-constraints/release-ingham_rlp,ingham_rlp,signoff,43.6,0.0,8.4,0,0,3448.0,release SIGNOFF FAIL on mutants only (24 of 30); own checks and hand-off check pass,2026-12-22-shift-constraints.rst
2026-12-22-release-1.2/release-rlp_bank,rlp_bank,signoff,21.8,0.0,7.6,0,0,3945.2,release SIGNOFF PASS from a fresh clone of 27b10ed; mutants 26 of 30,2026-12-22-release-1.2.rst
2026-12-22-release-1.2/release-ingham_rlp,ingham_rlp,signoff,43.6,0.0,8.4,0,0,3448.0,release SIGNOFF PASS from a fresh clone of 27b10ed; mutants 26 of 30 and 18 of 20; hand-off check passes,2026-12-22-release-1.2.rst
2026-12-22-release-1.2-repeat/release-rlp_bank,rlp_bank,signoff,21.8,0.0,7.6,0,0,3945.2,release SIGNOFF PASS from a fresh clone of c2ec53e on a new build machine; mutants 26 of 30,2026-12-22-release-1.2.rst
2026-12-22-release-1.2-repeat/release-ingham_rlp,ingham_rlp,signoff,43.6,0.0,8.4,0,0,3448.0,release SIGNOFF PASS from a fresh clone of c2ec53e on a new build machine; mutants 26 of 30 and 18 of 20; hand-off check passes,2026-12-22-release-1.2.rst
2026-12-22-spare-cells/bank-r21,rlp_bank,finish,21.1,0.0,1.8,,,3997.0,14 clusters (238 spares); reach 36.0 um misses 30; hold lost 7.7 ps in detailed routing,2026-12-22-spare-cells.rst
2026-12-22-spare-cells/bank-r21-pins,rlp_bank,finish,21.5,0.0,11.0,,,4067.5,17 clusters (289 spares); reach 28.9 um; hold repaired to 14 ps,2026-12-22-spare-cells.rst
2026-12-22-spare-cells/bank-r19-pins,rlp_bank,finish,6.9,0.0,11.9,,,4054.7,23 clusters (391 spares); reach 22.7 um; kept,2026-12-22-spare-cells.rst
2026-12-22-spare-cells/top-gpl-r34,ingham_rlp,finish,19.3,0.0,9.0,,,3666.4,27 clusters (459 spares); reach 99.5 um misses 40,2026-12-22-spare-cells.rst
2026-12-22-spare-cells/top-repair1-r35,ingham_rlp,finish,25.5,0.0,9.6,,,3623.6,33 clusters (561 spares); reach 41.1 um misses 40,2026-12-22-spare-cells.rst
2026-12-22-spare-cells/top-repair1-r33,ingham_rlp,finish,4.5,0.0,-4.9,,,3591.8,37 clusters (629 spares); reach 53.8 um misses 40; forwarded clock window -4.9 ps,2026-12-22-spare-cells.rst
2026-12-22-spare-cells/top-repair1-r34-pins,ingham_rlp,finish,17.0,0.0,9.0,,,3582.8,34 clusters (578 spares); reach 40.7 um misses 40,2026-12-22-spare-cells.rst
2026-12-22-spare-cells/top-repair2-r35-pins,ingham_rlp,finish,22.8,0.0,9.3,,,3594.9,31 clusters (527 spares); reach 39.9 um; kept,2026-12-22-spare-cells.rst
2026-12-22-release-1.3/record-rlp_bank,rlp_bank,signoff,13.6,0.0,11.7,0,0,4054.7,SIGNOFF PASS with --record; spares in; 11.67 mW,2026-12-22-release-1.3.rst
2026-12-22-release-1.3/record-ingham_rlp,ingham_rlp,signoff,18.7,0.0,5.7,0,0,3594.9,SIGNOFF PASS with --record; spares in; 88.02 mW,2026-12-22-release-1.3.rst
2026-12-22-release-1.3/release-rlp_bank,rlp_bank,signoff,13.6,0.0,11.7,0,0,4054.7,release SIGNOFF PASS from a fresh clone of 8775415; mutants 26 of 30 and 19 of 20,2026-12-22-release-1.3.rst
2026-12-22-release-1.3/release-ingham_rlp,ingham_rlp,signoff,18.7,0.0,5.7,0,0,3594.9,release SIGNOFF PASS from a fresh clone of 8775415; mutants 26 of 30 and 18 of 20; flat shift hold -1.8 ps pending,2026-12-22-release-1.3.rst
2026-12-22-release-1.3/eco-rlp_bank,rlp_bank,signoff,7.3,0.0,11.7,0,0,4054.7,ECO PARTIAL: logic layout decks timing pass; frozen 0 cells changed; 16 nets rerouted,2026-12-22-eco-rlp_bank.rst
2026-12-22-release-1.3/eco-ingham_rlp,ingham_rlp,signoff,1.2,0.0,5.7,0,0,3594.9,ECO PARTIAL: logic layout decks timing pass; frozen 0 cells changed; 26 nets rerouted,2026-12-22-eco-ingham_rlp.rst
release-1.4/trial-bank-slvt,rlp_bank,route,36.3,0.0,9.3,0,,3973.4,flow report; SLVT repair and setup margins 20 and 15 ps without the stage gate branch; SLVT 4.5%,2026-12-23-release-1.4.rst
release-1.4/trial-bank-branch,rlp_bank,route,15.5,0.0,12.4,0,,4022.7,flow report; stage gate branch alone with LVT and release 1.3 margins,2026-12-23-release-1.4.rst
release-1.4/trial-bank-both,rlp_bank,route,27.6,0.0,11.0,0,,3958.7,flow report; stage gate branch with SLVT repair and margins (the release bank); SLVT 2.5%,2026-12-23-release-1.4.rst
release-1.4/trial-top-release-views,ingham_rlp,route,27.4,0.0,12.6,0,,3664.9,flow report; worst setup is the forwarded clock's window and data paths keep +44.2 ps; event port path +88.9 ps; SLVT 5.1%,2026-12-23-release-1.4.rst
release-1.4/trial-top-1.2-views,ingham_rlp,route,9.4,0.0,12.6,0,,3656.2,flow report; same top sources on release 1.2's bank views; worst is the forwarded clock's window and data paths keep +34.4 ps; event port path +93.3 ps,2026-12-23-release-1.4.rst
release-1.4/record-rlp_bank,rlp_bank,signoff,33.6,0.0,10.4,0,0,3958.7,SIGNOFF PASS with --record on a build of c07ca64; 11.68 mW,2026-12-23-release-1.4.rst
release-1.4/record-ingham_rlp,ingham_rlp,signoff,44.4,0.0,12.2,0,0,3664.9,SIGNOFF PASS with --record on a build of 0ff1561 beside the bank's own run; 88.41 mW,2026-12-23-release-1.4.rst
release-1.4/release-rlp_bank,rlp_bank,signoff,33.6,0.0,10.4,0,0,3958.7,release SIGNOFF PASS from a fresh clone of a745b65; mutants 26 of 30 and 19 of 20; 11.68 mW,2026-12-23-release-1.4.rst
release-1.4/release-ingham_rlp,ingham_rlp,signoff,44.4,0.0,12.2,0,0,3664.9,release SIGNOFF PASS from a fresh clone of a745b65; mutants 26 of 30 and 18 of 20; 88.41 mW; flat timing passes,2026-12-23-release-1.4.rst
release-1.4/eco-rlp_bank,rlp_bank,signoff,6.7,0.0,10.5,0,0,3958.7,ECO PARTIAL: logic layout decks timing pass; frozen 0 cells changed; 8 spares; 17 nets rerouted,2026-12-23-release-1.4.rst
release-1.4/eco-ingham_rlp,ingham_rlp,signoff,-46.6,0.0,12.2,0,0,3664.9,ECO FAIL on slack: event_valid to ready through spares in three clusters; frozen passes; 16 spares; 32 nets,2026-12-23-release-1.4.rst
release-1.5/trial-top,ingham_rlp,route,108.7,0.0,12.9,0,,3764.6,flow report; ports timed against core_clk_out on release 1.4's bank; the release layout; SLVT 11.9%,2026-12-23-release-1.5.rst
release-1.5/trial-top-1.2-views,ingham_rlp,route,113.3,0.0,12.4,0,,3692.2,flow report; same top sources on release 1.2's bank views; scheduler and event groups within 9.0 ps of the release layout in the flat check,2026-12-23-release-1.5.rst
release-1.5/record-ingham_rlp,ingham_rlp,signoff,111.1,0.0,12.2,0,0,3764.6,SIGNOFF PASS with --record on a build of dfa023a beside release 1.4's bank run; 88.52 mW,2026-12-23-release-1.5.rst
release-1.5/release-rlp_bank,rlp_bank,signoff,33.6,0.0,10.4,0,0,3958.7,release SIGNOFF PASS from a fresh clone of ec78feb; mutants 26 of 30 and 19 of 20; 11.68 mW,2026-12-23-release-1.5.rst
release-1.5/release-ingham_rlp,ingham_rlp,signoff,111.1,0.0,12.2,0,0,3764.6,release SIGNOFF PASS from a fresh clone of ec78feb; mutants 26 of 30 and 18 of 20; 88.52 mW; flat timing passes; 1431 nets rerouted for 791 changed cells,2026-12-23-release-1.5.rst
release-1.5/eco-rlp_bank,rlp_bank,signoff,6.7,0.0,10.5,0,0,3958.7,ECO PARTIAL: logic layout decks timing pass; 8 spares; 17 nets rerouted; limited by s6_verdict to vrd_retry[0],2026-12-23-release-1.5.rst
release-1.5/eco-ingham_rlp,ingham_rlp,signoff,65.9,0.0,7.1,0,0,3764.6,ECO PARTIAL: logic layout decks timing pass; 16 spares nearest first behind timed ports; 32 nets rerouted,2026-12-23-release-1.5.rst
release-1.6/trial-1-rlp_bank,rlp_bank,signoff,41.4,0.0,7.6,0,0,3882.0,SIGNOFF PASS on the RTL of 56b6564 (hold margin 14 ps at route); hold 0.4 ps under the 8 ps bar on scan_in[1],2026-12-24-release-1.6.rst
release-1.6/trial-1-ingham_rlp,ingham_rlp,signoff,62.2,0.0,12.3,0,0,3714.1,SIGNOFF FAIL on mutants (25 of 30 before the new bench checks) levels and record; RTL of 56b6564,2026-12-24-release-1.6.rst
release-1.6/trial-3-rlp_bank,rlp_bank,signoff,44.9,0.0,13.7,0,0,4156.3,RTL of d3f4260 with hold margin 17 ps; 3433 hold buffers; only record failed,2026-12-24-release-1.6.rst
release-1.6/trial-4-rlp_bank,rlp_bank,signoff,45.2,0.0,13.1,,,4051.7,--only slack; hold margin 15 ps; 2203 hold buffers,2026-12-24-release-1.6.rst
release-1.6/trial-5-rlp_bank,rlp_bank,signoff,45.0,0.0,11.2,0,0,4019.1,SIGNOFF PASS with --record at 822cf75 (4e745b9 and the benches of 5f377c8); 1824 hold buffers; 11.54 mW; CI then failed its spare reach (37.1 um),2026-12-24-release-1.6.rst
release-1.6/trial-5-ingham_rlp,ingham_rlp,signoff,78.0,0.0,12.5,0,0,3671.1,SIGNOFF PASS with --record at 822cf75; 87.58 mW; flat func SS +37.4 ps with the banks' macros at 10%,2026-12-24-release-1.6.rst
release-1.6/record-rlp_bank,rlp_bank,signoff,35.5,0.0,4.1,0,0,3927.3,SIGNOFF PASS with --record on the layout of 70f2455 (spares after the design repair); 795 hold buffers; hold under the 8 ps bar on scan_in[3]; 11.46 mW,2026-12-24-release-1.6.rst
release-1.6/record-ingham_rlp,ingham_rlp,signoff,89.5,0.0,12.3,0,0,3778.3,SIGNOFF PASS with --record on the layout of 70f2455; 87.50 mW; flat func SS +29.1 ps with the banks' macros at 10%,2026-12-24-release-1.6.rst
release-1.6/release-rlp_bank,rlp_bank,signoff,35.5,0.0,4.1,0,0,3927.3,release SIGNOFF PASS from a fresh clone of 83a969a; mutants 26 of 30 and 19 of 20; 11.46 mW; hold under the 8 ps bar on scan_in[3],2026-12-24-release-1.6.rst
release-1.6/release-ingham_rlp,ingham_rlp,signoff,89.5,0.0,12.3,0,0,3778.3,release SIGNOFF PASS from a fresh clone of 83a969a; mutants 26 of 30 and 18 of 20; 87.50 mW; flat timing passes; 1636 nets rerouted for 889 changed cells,2026-12-24-release-1.6.rst
release-1.6/eco-rlp_bank,rlp_bank,signoff,11.1,0.0,4.6,0,0,3927.3,ECO PARTIAL: logic layout decks timing pass; 17 nets rerouted,2026-12-24-release-1.6.rst
release-1.6/eco-ingham_rlp,ingham_rlp,signoff,39.2,0.0,3.4,0,0,3778.3,ECO FAIL on electrical: 5 pins over the 320 ps slew limit (355 ps at spare_10_nor2_1/A); 32 nets rerouted,2026-12-24-release-1.6.rst
release-1.7/first-rlp_bank,rlp_bank,signoff,32.8,0.0,11.5,0,0,3924.1,SIGNOFF PASS on the mended bank RTL of e8c0d93; the same layout as the release; 11.52 mW,2026-12-24-release-1.7.rst
release-1.7/rehearsal-ingham_rlp,ingham_rlp,signoff,86.9,0.0,12.0,0,0,3739.6,SIGNOFF FAIL on record alone (release 1.6's figures) at ef1f1af; the same layout as the release; 87.55 mW,2026-12-24-release-1.7.rst
release-1.7/rehearsal-eco-rlp_bank,rlp_bank,signoff,,,,0,0,,ECO PARTIAL: logic layout decks timing pass with release 1.6's patch; the ECO stage then left make signoff,2026-12-24-release-1.7.rst
release-1.7/rehearsal-eco-ingham_rlp,ingham_rlp,signoff,,,-11.4,0,0,,ECO FAIL with release 1.6's patch: crossings of the mended reset control; shift hold at FF on event_valid; slew on 5 pins (333 ps),2026-12-24-release-1.7.rst
release-1.7/record-rlp_bank,rlp_bank,signoff,32.8,0.0,11.5,0,0,3924.1,SIGNOFF PASS with --record on the sources of 55094ac; 11.52 mW,2026-12-24-release-1.7.rst
release-1.7/record-ingham_rlp,ingham_rlp,signoff,86.9,0.0,12.0,0,0,3739.6,SIGNOFF PASS with --record on the sources of 55094ac; 87.55 mW; flat func SS +26.6 ps,2026-12-24-release-1.7.rst
release-1.7/release-rlp_bank,rlp_bank,signoff,32.8,0.0,11.5,0,0,3924.1,release SIGNOFF PASS from a fresh clone of 4d4c742; mutants 26 of 30 and 19 of 20; 11.52 mW,2026-12-24-release-1.7.rst
release-1.7/release-ingham_rlp,ingham_rlp,signoff,86.9,0.0,12.0,0,0,3739.6,release SIGNOFF PASS from a fresh clone of 4d4c742; mutants 26 of 30 and 20 of 20; 87.55 mW; flat timing passes; 1513 nets rerouted for 766 changed cells,2026-12-24-release-1.7.rst
