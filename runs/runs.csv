run,date,commit,level,stage reached,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,note
recon-place-1,2026-12-22,59b0321,eaves_recon,place,0.508,0.000,-0.266,,,366628.6,first placement of the real partition (working tree over this commit); ideal clocks; scan flops in and unstitched; not routed
top-place-1,2026-12-22,59b0321,eaves_dhr,place,0.549,0.000,-0.348,,,231443.0,first placement of the real top (working tree over this commit) on the placed partition's views; utilization 33.8% misses the 54% plan
recon-scan-1,2026-12-22,864de7c,eaves_recon,scan,-0.848,-73.439,-0.227,,,370707.3,working tree over this commit; two chains of 1329 and 1330 flops with lockup latches; flow constraints leave scan_mode and scan_enable free; worst path scan_enable into the scan enables; ideal clocks
recon-cts-1,2026-12-22,864de7c,eaves_recon,cts,0.054,0.000,0.050,,,389439.2,working tree over this commit; tree with leaves of at most 8 and branches within 0.1 ns; banks hung on leaf nets; 176 hold buffers (0.7% of area); placement estimates
recon-route-1,2026-12-22,864de7c,eaves_recon,final,0.317,0.000,-0.046,0,0,389656.9,working tree over this commit; extracted; fast hold miss at u_bank3 A_DIN (sign-off -0.008); 19 bank BIST pins over their slew limit in sign-off
recon-route-2,2026-12-22,864de7c,eaves_recon,final,0.337,0.000,0.013,0,0,391612.8,working tree over this commit; extracted; own clock buffer at each bank; repair_design after the tree and on global routes; hold margin 0.1 ns; 285 hold buffers (1.2% of area)
recon-route-3,2026-12-22,864de7c,eaves_recon,final,0.325,0.000,0.013,0,0,392835.7,working tree over this commit; extracted; repair keeps 35% of slew limits in hand; sign-off +0.464/+0.035 ns with 2 bank BIST pins over their slew limit
recon-route-4,2026-12-22,864de7c,eaves_recon,final,0.290,0.000,-0.022,0,0,398558.4,working tree over this commit; extracted; wires cut at 400 um on the global routes (409 buffers); sign-off +0.453/+0.010 ns and only gatesim failing
recon-route-5,2026-12-22,864de7c,eaves_recon,final,0.268,0.000,0.014,0,0,398868.6,working tree over this commit; extracted; hold margin 0.1 ns on the global routes too; hold buffers 5225 um2 (1.3% of area); the hand-off database
top-cts-1,2026-12-23,6128f87,eaves_dhr,cts,-1.288,-7.885,0.097,,,251895.0,working tree over this commit; first top chains (a TCK flop in chain 3) and tree; worst path scan_out[2] timed at 10 ns with the shift share
top-cts-2,2026-12-23,6128f87,eaves_dhr,cts,-0.044,-0.166,-0.253,,,251127.0,working tree over this commit; TCK flops off the chains (864 and 865 flops); misses only on the AHB bridge's reset crossing; 53.4% utilization
top-groute-1,2026-12-23,6128f87,eaves_dhr,groute,,not measured,,58937,,251127.0,working tree over this commit; 98 um strip; partitions closed below TopMetal1; overflow in the strip and over the partitions
top-groute-2,2026-12-23,6128f87,eaves_dhr,groute,,not measured,,23189,,250650.0,working tree over this commit; 140 um strip and a Metal5 feedthrough band along the partitions' pin edge; TopMetal1 overflow 14011 remains
top-groute-3,2026-12-23,6128f87,eaves_dhr,groute,,not measured,,34689,,251311.0,working tree over this commit; 98 um strip and the same band; TopMetal1 overflow 13962; outline kept
recon-route-6,2026-12-23,115052a,eaves_recon,final,0.028,0.000,0.034,0,0,400116.9,working tree over this commit; scan_capture_ports; Metal5 feedthrough band 3.78 to 183.78 um; routed clean
recon-route-7,2026-12-23,30d2124,eaves_recon,final,0.041,0.000,0.034,0,0,400623.0,pins along the middle 60% of the south edge and a 260 um feedthrough band; sign-off +0.302/+0.049 ns; SIGNOFF PASS
top-cts-3,2026-12-23,f03ba6c,eaves_dhr,cts,0.018,0.000,0.099,,,252305.0,reset notices and port capture in; pins spread on the partition; AHB and test pins moved east; strip stages placed freely; 53.7% utilization
top-cts-4,2026-12-23,76f3ea0,eaves_dhr,cts,0.015,0.000,0.099,,,254473.0,scan comparator off the chains (871 and 871 flops); 54.1% utilization
top-route-1,2026-12-23,76f3ea0,eaves_dhr,groute,-0.825,-1.064,-0.091,112,,,feedthrough band and router ceiling; 200 then 112 congested edges at the arm's west edge; antenna rounds each route the whole top again; detailed route not reached at the time of the record
top-route-2,2026-12-23,aa14222,eaves_dhr,groute,-0.548,not measured,-0.051,270,,,20 congestion iterations and one antenna round; antenna repair stopped in its incremental route on the congestion (GRT-0232)
top-route-3,2026-12-23,b21b30b,eaves_dhr,final,-0.893,-4.285,-0.019,,20,260952.5,antenna repair skipped at the top; detailed router bounded by set_routing_layers; 452 violations down to 20 markers; 66 antenna violations; extracted; GDS streamed with the partition's layout
signoff-top-1,2026-12-23,0008246,eaves_dhr,signoff,-2.362,not measured,-1.630,,20,260952.5,whole sign-off run of the routed top with --record; SIGNOFF OPEN with 21 checks passed; misses listed in signoff/pending
release-1,2026-12-23,4665a41,eaves_dhr,signoff,-2.362,not measured,-1.630,,20,260952.5,make signoff from a clean clone in 2 h 21 min at 4 threads; partition SIGNOFF PASS; top SIGNOFF OPEN with 21 passed; check-reset and check-scan pass; check-flat and check-targets fail
top-groute-4,2026-12-23,998b927,eaves_dhr,place,-1.557,not measured,,,,243627.0,"working tree over this commit; kernel SRAMs back to back, column open, TAP guided to its pins; combiner strung along the column; stopped at the tree"
top-groute-5,2026-12-23,998b927,eaves_dhr,groute,,not measured,,12745,,,"working tree over this commit; back to back, column blocked, TAP guided; HPWL 1.640 mm; stopped"
top-groute-6,2026-12-23,998b927,eaves_dhr,groute,,not measured,,1161,,,"working tree over this commit; middle band, upper SRAM 58 um lower; stopped"
top-groute-7,2026-12-23,998b927,eaves_dhr,groute,,not measured,,684,,,working tree over this commit; middle band with the height registers in it; stopped
top-groute-8,2026-12-23,998b927,eaves_dhr,groute,,not measured,,433,,,working tree over this commit; as top-groute-7 with the height pins at the notch's east end; stopped
top-groute-9,2026-12-23,998b927,eaves_dhr,groute,-0.988,not measured,-0.094,11,,,"working tree over this commit; back to back, column blocked, TDO flop fixed at its pin; kept"
top-route-4,2026-12-23,998b927,eaves_dhr,final,-0.682,-8.687,-0.279,16,0,275687.2,"working tree over this commit; tree cuts nets at 1000 um; routed with 0 markers and 49 antennas; sign-off setup met, hold -0.26 ns at two flops that the tree left on a branch net"
top-route-5,2026-12-23,998b927,eaves_dhr,final,-0.607,-10.077,0.012,14,0,274268.3,"working tree over this commit; stray clock sinks get their own buffer; 0 markers, 52 antennas; sign-off setup -0.348 ns at the combiner, hold met, IR 0.46%, crossings routing and clocks pass"
top-combiner-1,2026-12-23,ceac560,eaves_dhr,place,0.347,0.000,,,,243975.0,multiply split in two stages; guide variants in the run record
closure-1,2026-12-23,8041324,eaves_recon,final,0.158,0.000,0.034,0,0,386017.0,112 rows; shared ties; clustered scan-enable tree; branch sinks on leaves; 52.2% routed
closure-1,2026-12-23,8041324,eaves_dhr,final,0.010,0.000,0.034,0,0,281123.0,"28-row strip, 52 um column, upper reserves 5%; global route without overflow; ECO ends with no miss and no antenna; 53.7% routed"
signoff-closure-1,2026-12-23,8041324,eaves_recon,signoff,0.313,0.000,0.057,,0,386017.0,every check passes; failed only on its stale die-area pending row; figures recorded
signoff-closure-1,2026-12-23,8041324,eaves_dhr,signoff,0.072,0.000,0.050,,0,281120.0,port skew 0.601 ns against 0.5 at the height packer; DRC and LVS clean with the partition black-boxed; IR 0.49%; figures recorded
release-2,2026-12-23,8041324,eaves_dhr,signoff,0.072,0.000,0.050,0,0,281120.0,make signoff from a clean clone in 1 h 58 min at 4 threads; figures equal to signoff-closure-1; top port skew 0.601 ns; own checks pass
release-3,2026-12-23,5fc57a9,eaves_recon,signoff,0.282,0.000,0.050,0,0,386024.0,make signoff from a clean clone; branch sinks on leaves of their own; flop skew 0.257 ns (was 0.288); SIGNOFF PASS
release-3,2026-12-23,5fc57a9,eaves_dhr,signoff,0.155,0.000,0.067,0,0,278646.0,tree planned over the partitions; clk_core port skew 0.099 ns (was 0.601); failed electrical on 3 address pins of the upper kernel SRAM (1.42 ns slew); own checks pass
release-4,2026-12-23,bccea63,eaves_recon,signoff,0.329,0.000,0.067,0,1,386376.0,diodes beside the input pins; one M2.b marker (5 nm jog of _09899_); diodes withdrawn
release-4,2026-12-24,bccea63,eaves_dhr,eco,0.125,0.000,0.037,0,,278877.0,third ECO round clears the slews (electrical passed); stricter antenna deck clean; run stopped during DRC once the partition failed
release-5,2026-12-24,497f79c,eaves_recon,signoff,0.282,0.000,0.050,0,0,386024.0,make signoff from a clean clone with --record; partition as in release-3; SIGNOFF PASS
release-5,2026-12-24,497f79c,eaves_dhr,signoff,0.156,0.000,0.067,0,0,278761.0,make signoff from a clean clone with --record; SIGNOFF PASS; clk_core port skew 0.099 ns; 53.2% routed
closure-3A,2026-12-24,05c4cb1,eaves_recon,signoff timing,0.135,0.000,0.028,0,,,working tree over this commit; trial on release-5's scan database: CORDIC gate clocked through a sg13g2_buf_8; clock skew 0.243 ns; DRC not run
closure-3D,2026-12-24,05c4cb1,eaves_recon,signoff subset,0.241,0.000,0.060,0,0,386736.0,"working tree over this commit; trial A with a diode beside each input pin; clock skew 0.252 ns; DRC, LVS, antenna and routing pass"
closure-3E,2026-12-24,05c4cb1,eaves_recon,signoff subset,0.280,0.000,0.040,0,0,386812.0,"working tree over this commit; trial D with tree buffers over 0.12 ns of slew sized up (7); clock skew 0.229 ns, port skew 0.104 ns; DRC, LVS, antenna and routing pass"
closure-3T,2026-12-24,05c4cb1,eaves_dhr,signoff subset,,not measured,,0,0,277249.0,"working tree over this commit; release-5's top with 30 um TopMetal2 straps; IR 0.20% VDD and 0.16% VSS at the workload (0.48% before); grid, routing, power, IR, DRC and LVS pass"
closure-3TD,2026-12-24,05c4cb1,eaves_dhr,signoff timing,0.087,0.000,0.090,0,,,working tree over this commit; top of trial T on trial D's partition views; netlist equal to trial T's
release-6,2026-12-24,db408c0,eaves_recon,signoff,0.280,0.000,0.040,0,0,386812.0,make signoff from a clean clone with --record; SIGNOFF PASS; clock skew 0.229 ns; input diodes; --release PASS
release-6,2026-12-24,db408c0,eaves_dhr,signoff,0.049,0.000,0.065,0,0,279254.0,"make signoff from a clean clone with --record; SIGNOFF PASS; IR 0.162% at the workload, 0.568% both levels at the BIST load; flat setup +0.020 ns; stricter antenna deck clean; --release PASS"
eco-kernel-read-1a,2026-12-24,feba142,eaves_dhr,eco,,not measured,,,,,"working tree before this commit; kernel read ECO on release-6's top; diodes by repair_antennas and renamed; detailed routing stopped on DRT-0297"
eco-kernel-read-1b,2026-12-24,feba142,eaves_dhr,signoff,0.239,0.000,0.076,0,0,279806.0,"working tree before this commit; clock leaf left in place; SIGNOFF FAIL on goals (clock skew 0.321 ns against 0.296) and frozen (unmatched names)"
eco-kernel-read-1c,2026-12-24,feba142,eaves_dhr,signoff,0.239,0.000,0.076,0,0,279806.0,"clock leaf beside its new driver; every check passes but the clock skew goal (0.2995 ns against 0.296) and record"
eco-kernel-read-1d,2026-12-24,7ac284e,eaves_dhr,signoff subset,0.239,0.000,0.076,,,279833.0,"working tree before this commit; new driver sized up to sg13g2_buf_16; clock skew 0.287 ns; clocks, slack and frozen pass; equals release-7's ECO"
release-7,2026-12-24,7ac284e,eaves_recon,signoff,0.280,0.000,0.040,0,0,386812.0,"make signoff from a clean clone with --record; partition as in release-6; SIGNOFF PASS; --release PASS"
release-7,2026-12-24,7ac284e,eaves_dhr-eco,signoff,0.239,0.000,0.076,0,0,279833.0,"make signoff from a clean clone with --record; kernel read ECO on release 1.1's top; SIGNOFF PASS with frozen and its goals; flat +0.236/+0.022 ns"
spares-1,2026-12-24,3812555,eaves_recon,finish,0.263,0.000,0.038,0,0,391337.0,"working tree over this commit; 24 spare clusters, one tie per spare input before placement; flow's own final timing; signoff structure, equiv, constrained and gatesim PASS"
top-ties-1a,2026-12-24,3812555,eaves_dhr,groute,-0.001,-0.001,0.100,0,,272653.5,"working tree over this commit; shared ties, spares, strip of 28 rows; global route after repair; utilization 51.1% after the tree"
top-ties-1b,2026-12-24,3812555,eaves_dhr,groute,not measured,not measured,0.043,1,,268172.0,"same with a strip of 27 rows; global route stopped with one overflowing Metal5 edge at u_recon1's east edge (GRT-0116); figures after the tree; utilization 52.7% after the tree"
kernel-read-flow-1a,2026-12-24,3812555,eaves_dhr,finish,0.042,0.000,0.044,0,0,273892.8,"working tree over this commit; first read drivers (a new buffer behind the placer's buf_2) and clock beside the nearest leaf's parent; read_data1[13] +0.110 ns in the flow's timing"
kernel-read-flow-1b,2026-12-24,3812555,eaves_dhr,route,0.156,0.000,0.099,0,0,271986.0,"working tree over this commit; the placer's last buffer becomes the sg13g2_buf_8, clock climbs one level; upper read bits +0.941 to +1.058 ns on placement estimates of the routed top"
decap-fill-1,2026-12-24,74a0456,eaves_dhr,eco,not measured,not measured,not measured,0,,,"decaps in the route stage's fill; the ECO stage's detailed routing made no progress for 35 minutes in round 1 and was stopped; decaps moved to the finish stage"
release-8,2026-12-24,67ec6d1,eaves_recon,signoff,0.287,0.000,0.057,0,0,391337.0,"make signoff from a clean clone with --record; spares and decaps; SIGNOFF PASS"
release-8,2026-12-24,67ec6d1,eaves_dhr,signoff,0.371,0.000,0.057,0,0,273646.0,"make signoff from a clean clone with --record; spares, decaps, shared ties, kernel read rules in the flow; SIGNOFF PASS with the release goals"
release-9,2026-12-24,f9007c4,eaves_recon,signoff,0.112,0.000,0.058,0,0,392126.3,"make signoff from a clean clone with --record; tree stage cuts nets at 400 um before hold repair; SIGNOFF PASS"
release-9,2026-12-24,f9007c4,eaves_dhr,signoff,0.455,0.000,0.013,0,0,273869.2,"make signoff from a clean clone with --record; SIGNOFF FAIL on the hold goal (+0.013 ns at the upper kernel SRAM A_ADDR[2] against 0.050); check-flat hold -0.002 ns; stopped in sim-final (run record eco-hold-1)"
release-10,2026-12-24,51e6cde,eaves_recon,signoff,0.112,0.000,0.058,0,0,392126.3,"make signoff from a clean clone with --record; partition SIGNOFF PASS and --release PASS; the run was cut by a restart of the machine during the top's sign-off, so it is not counted"
release-10,2026-12-24,51e6cde,eaves_dhr,eco,not measured,not measured,not measured,0,,,"cut by a restart of the machine during the top's sign-off; the ECO ended after four rounds with no miss; no sign-off figures"
release-11,2026-12-25,ec1cb3a,eaves_recon,signoff,0.112,0.000,0.058,0,0,392126.3,"make signoff from a clean clone with --record; SIGNOFF PASS, --release PASS"
release-11,2026-12-25,ec1cb3a,eaves_dhr,signoff,0.461,0.000,0.080,0,0,273934.5,"make signoff from a clean clone with --record; four ECO rounds; SIGNOFF PASS with the release goals, --release PASS; flat setup +0.307 ns, hold +0.039 ns"
ir-trace-1,2026-12-25,ec1cb3a,eaves_recon,signoff,,,,,,392126.3,"IR check alone on release-11's partition and on release 1.2 built again from 7ac284e; the rise from 0.037% to 0.072% is the IR solver's slicing of Metal1 beside the decaps (0.039% with the decaps' pins off the net)"
skew-trace-1,2026-12-25,ec1cb3a,eaves_dhr,route,0.103,0.000,0.100,,,,"working tree over this commit from release-11's scan-stage database; tree stage with far leaves moved to a nearer parent (trial B); routed clk_core skew 0.201 ns against release-11's 0.422 ns at the same stage; not taken through ECO, finish or sign-off"
skew-trace-2,2026-12-25,ec1cb3a,eaves_dhr,signoff,0.437,0.000,0.083,0,0,,"working tree over this commit: trial B of skew-trace-1 through the top's ECO and finish stages and a full top sign-off on release-11's partition; SIGNOFF PASS with the release goals; clock_skew_ns 0.213 (release-11 0.476); flat setup +0.308, hold +0.039 ns; not a clean build, rules not in the flow"
dev-12,2026-12-25,ced5e19,eaves_dhr,eco,-0.191,-7.828,0.028,,,272109.2,"development build of the release 2.1 RTL and constraints; the partition signed off but for its record item (new capture endpoints); the top's ECO routing stalled in the router's guide-tiles flow and was stopped (record eco-stall-1)"
oldrtl-bench-1,2026-12-25,ce42ce6,eaves_dhr,bench,,,,,,,"release 2.1's testbench on release 2.0's RTL: the backpressure run fails on the combiner's assertion and the mbist run on 7 points of the hold-clear sweep, the other ten pass (record mends-2.1)"
sram-reset-1,2026-12-25,4f8a1ac,eaves_dhr,synth,,,,,,,"make check-sram-reset on the top's synthesized netlists: FAIL on release 2.0's (12 of 312 pin bits), PASS on release 2.1's (record mends-2.1)"
capture-enable-1,2026-12-25,ce42ce6,eaves_recon,signoff,0.371,,,,,,"capture-mode scan_enable check on the partition's routed netlist: 0 of 2659 scan flops timed with release 2.0's constraints, 2659 of 2659 with release 2.1's, worst +0.371 ns (record mends-2.1)"
release-12,2026-12-25,ce42ce6,eaves_dhr,eco,,,,,,,"make signoff from a clean clone; not counted: the top's ECO routing stalled exactly as in dev-12 and the run was stopped"
eco-stall-1,2026-12-25,40bf469,eaves_dhr,signoff,0.036,0.000,0.087,0,0,,"dev-12's routed top through the ECO routed in explicit router steps, finish and a full top sign-off on dev-12's partition: FAIL on one slew (A_DIN[25] 0.602 against 0.595 ns) and the setup goal (+0.036 ns, capture-mode scan_enable into the fabric's scan flops); flat capture setup -0.397 ns"
release-13,2026-12-25,3eaaee1,eaves_dhr,eco,,,,,,,"make signoff from a clean clone; not counted: stopped during the top's ECO once eco-stall-1 showed the slew left by its last round"
release-14,2026-12-25,da52fe0,eaves_recon,route,,,,,,,"make signoff from a clean clone; not counted: stopped during the partition's build once eco-stall-1's sign-off showed the setup goal miss"
release-15,2026-12-25,8421567,eaves_recon,synth,,,,,,,"make signoff from a clean clone; not counted: stopped at once when flat timing showed that the scan_enable budget, not the ECO's setup margin, had to change"
preview-16,2026-12-25,c4960a2,eaves_dhr,signoff,,,,0,,,"the top from synthesis with scan_enable at 40% outside, on dev-12's partition; ECO clean after four rounds and the antenna round; sign-off failed its sdc item, since the port limit asks for at least 50% (record eco-stall-1)"
release-16,2026-12-25,c4960a2,eaves_recon,signoff,,,,,,,"make signoff from a clean clone; not counted: stopped during the partition's sign-off once preview-16 showed that the 40% scan_enable budget breaks the port limit"
scan-enable-1,2026-12-25,392e92b,eaves_recon,cts,0.168,0.000,0.100,,,390170.0,"working tree over this commit from dev-12's placed partition; scan_enable tree of buf_4 and up, two stacked levels and buf_16 repeaters; enable pin to its worst flop 1.90 ns against 2.35 ns before, placement estimates (record scan-enable-1)"
scan-enable-1,2026-12-25,392e92b,eaves_dhr,cts,0.268,0.000,0.100,,,268702.0,"working tree over this commit from dev-12's synthesized top on dev-12's partition views; scan_enable pin at 2,600 um, the same tree as the partition's and the copies' pins on a repeated net of their own; pin to u_recon0's pin 1.10 ns against 1.50, to the fabric's worst flop 1.40 against 2.02 (record scan-enable-1)"
release-17,2026-12-25,ee9258f,eaves_recon,route,,,,,,,"make signoff from a clean clone; not counted: stopped during the partition's routing when the repeaters of scan-enable-1 were added"
release-18,2026-12-25,392e92b,eaves_dhr,signoff,,,,,,,"make signoff from a clean clone; not counted: both levels built and the partition's sign-off passed, stopped during the top's sign-off once preview-18 showed its antenna failure (record eco-antenna-1)"
preview-18,2026-12-25,392e92b,eaves_dhr,signoff,0.493,0.000,0.077,0,,,"release-18's databases in a clone beside the run: partition sign-off passed but for its record item; top sign-off failed antenna (one net at 311 against 200) besides levels and record; flat timing passed in every mode (capture slow +0.300 ns); check-targets passed (record scan-enable-1)"
replay-19,2026-12-25,6358fa6,eaves_dhr,eco,0.462,0.000,0.067,,0,,"the top's ECO run again on release-18's routed top with the antenna rounds on the router's own schedule: 0 antenna violations, 0 markers; identical to release-18 up to its last antenna round (record eco-antenna-1)"
preview-19,2026-12-25,6358fa6,eaves_dhr,signoff,0.493,0.000,0.080,0,0,276050.1,"replay-19's top finished and signed off beside release-19 on release-18's partition: every item passed but levels and record (non-record runs); flat timing passed in every mode; scan_enable worst flat slack +0.441 ns (fabric) and +0.583 ns (copies)"
release-19,2026-12-25,6358fa6,eaves_recon,signoff,0.131,0.000,0.078,0,0,395065.6,"make signoff from a clean clone with --record; SIGNOFF PASS, --release PASS"
release-19,2026-12-25,6358fa6,eaves_dhr,signoff,0.493,0.000,0.080,0,0,276050.1,"make signoff from a clean clone with --record; three ECO rounds and one antenna round; SIGNOFF PASS with the release goals, --release PASS; flat setup +0.300 ns, hold +0.046 ns, scan_enable timed to all 12,496 scan flops"
antenna-base-1,2026-12-26,b13af54,eaves_recon,finish,0.120,0.000,0.046,0,0,395065.6,"release 2.1's partition built again in a clean clone (flow figures after the ECO); make check-antenna on its GDS: 4 gate areas on two bank nets over 200 (225.1 and 212.6 from Metal3 on), 422 s (record antenna-macro-1)"
preview-20,2026-12-26,133435f,eaves_recon,signoff,0.034,0.000,0.069,0,0,400920.7,"diodes beside every SRAM pin and every gate that an SRAM drives (1,110 diodes); SIGNOFF PASS; worst setup the lockup latch to scan_out[0]; make check-antenna clean, 432 s (record antenna-macro-1)"
preview-20,2026-12-26,133435f,eaves_dhr,eco,0.033,0.000,0.061,0,0,279499.2,"flow figures; 1,381 diodes; a 0.60 ns delay cell behind scan_enable from the tree stage's hold repair; sign-off slack alone: setup +0.195 ns (capture, scan_enable into the fabric's flops); make check-antenna clean, 776 s (record release-20)"
release-20,2026-12-26,133435f,eaves_recon,signoff,0.034,0.000,0.069,0,0,400920.7,"make signoff from a clean clone with --record; SIGNOFF PASS; the partition equals preview-20's"
release-20,2026-12-26,133435f,eaves_dhr,signoff,0.195,0.000,0.080,0,0,279500,"SIGNOFF FAIL on clocks: 153.34 ps of clock-pin slew at the typical corner against 150 (fabric tree); flat capture setup -0.085 ns by hand on its outputs (delay cell behind scan_enable); stopped during check-scan (record release-20)"
preview-21,2026-12-26,ad5ce7c,eaves_dhr,eco,,,,,,,"hold repair keeps off the scan_enable trunk: no delay cell on the trunk at the tree stage (31 trunk nets kept); stopped in the ECO for the fabric tree's fix (record release-20)"
preview-22,2026-12-26,3dedd7c,eaves_dhr,signoff,0.320,0.000,0.082,0,0,279570.0,"fabric tree leaves held within 50 um of their flops (15 moved); every sign-off item passed but record (a run without --record); clock-pin slew 73.6 ps; flat setup +0.263 ns, hold +0.053 ns; scan_enable worst flat slack +0.612 ns (fabric) and +0.732 ns (copies); make check-antenna clean, 893 s"
release-22,2026-12-26,3dedd7c,eaves_recon,signoff,0.034,0.000,0.069,0,0,400920.7,"make signoff from a clean clone with --record; SIGNOFF PASS, --release PASS; the partition equals release-20's"
release-22,2026-12-26,3dedd7c,eaves_dhr,signoff,0.320,0.000,0.082,0,0,279570.0,"make signoff from a clean clone with --record; SIGNOFF PASS with the release goals, --release PASS; flat setup +0.263 ns, hold +0.053 ns; check-antenna failed on its script's relative report path and passed on the same GDS with the fixed script (764c80b) (record release-22)"
