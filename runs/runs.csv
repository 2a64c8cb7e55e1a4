run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,commit,record
tile-evaluators-2,mvpp_tile,synth,,,,,,201082,14285,uncommitted,tile/first-placement.rst
tile-evaluators-1,mvpp_tile,synth,,,,,,150143,10012,uncommitted,tile/first-placement.rst
tile-planned-size,mvpp_tile,place,-0.23,-8.52,,not run,not run,259147,,uncommitted,tile/first-placement.rst
tile-planned-size,mvpp_tile,cts,,,0.05,not run,not run,305618,21248,uncommitted,tile/first-placement.rst
tile-free-registers,mvpp_tile,place,-0.09,-0.65,,,not run,,,uncommitted,tile/edge-registers.rst
tile-free-registers,mvpp_tile,grt,,,,stopped: east edge,not run,,,uncommitted,tile/edge-registers.rst
tile-edge-regions,mvpp_tile,place,-0.21,-4.85,,,not run,,,uncommitted,tile/edge-registers.rst
tile-edge-regions,mvpp_tile,grt,,,,stopped: about 720 cells at west edge,not run,,,uncommitted,tile/west-edge-congestion.rst
tile-pin-pitch,mvpp_tile,place,-0.03,-0.07,,,not run,255460,18178,uncommitted,tile/west-edge-congestion.rst
tile-pin-pitch,mvpp_tile,cts,-0.38,-20.79,0.06,,not run,286760,20072,uncommitted,tile/west-edge-congestion.rst
tile-pin-pitch,mvpp_tile,grt,,,,stopped: about 350 cells at west strip,not run,,,uncommitted,tile/west-edge-congestion.rst
tile-round1,mvpp_tile,place,-0.20,-3.72,-0.60,,not run,257837,18435,uncommitted,tile/west-edge-congestion.rst
tile-round1,mvpp_tile,cts,-0.69,-36.80,0.05,,not run,287528,20133,uncommitted,tile/west-edge-congestion.rst
tile-round1,mvpp_tile,grt,,,,stopped: about 470 cells at west strip,not run,,,uncommitted,tile/west-edge-congestion.rst
top-first-synthesis,mvpp,synth,,,,,,285300,14855,uncommitted,top/first-synthesis.rst
top-standin-column,mvpp,place,0.46,0,0.002,6406,not run,,,uncommitted,top/column-congestion.rst
top-views-column,mvpp,place,0.09,0,0.069,2367,not run,285600,15415,uncommitted,top/column-congestion.rst
top-middle-column,mvpp,place,0.08,0,0.013,3,not run,284300,15343,uncommitted,top/column-congestion.rst
top-ties-fixed,mvpp,place,0.56,0,0.023,0,not run,284600,15480,uncommitted,top/placement-round1.rst
top-links-kept,mvpp,place,0.62,0,0.002,0,not run,,,uncommitted,top/placement-round1.rst
top-round1,mvpp,place,0.25,0,0.001,44,not run,291400,16222,uncommitted,top/placement-round1.rst
flat-a,flat,cts,-1.374,,-0.143,,,,,uncommitted,flat/flat-timing-round1.rst
flat-b,flat,route (tile) / cts (top),-0.301,,-0.097,,,,,uncommitted,flat/flat-timing-round1.rst
flat-c,flat,cts,-0.370,,-0.097,,,,,uncommitted,flat/flat-timing-round1.rst
top-ties-grouped,mvpp,place,,,,55,not run,,,uncommitted,top/vector-channels.rst
top-vector-channels,mvpp,place,,,,0,not run,291273,16160,uncommitted,top/vector-channels.rst
top-tree-metal2-clocks,mvpp,grt,-0.39,-3.59,-0.44,0,not run,,,uncommitted,top/clock-tree-and-route.rst
top-tree-round1,mvpp,cts,0.55,0,0.04,,not run,329408,18829,uncommitted,top/clock-tree-and-route.rst
top-tree-round1,mvpp,grt,0.11,0,-0.058,0,not run,333182,19270,uncommitted,top/clock-tree-and-route.rst
top-tree-round1,mvpp,route,,,,0,stopped: 122 after 16 passes,,,uncommitted,top/clock-tree-and-route.rst
top-route-3-passes,mvpp,route,0.29,0,-0.11,0,892,333568,19341,uncommitted,top/clock-tree-and-route.rst
tile-pin-aligned,mvpp_tile,place,0.05,0.00,,0,not run,241248,16843,uncommitted,tile/pin-aligned-registers.rst
tile-pin-aligned,mvpp_tile,cts,0.00,0.00,0.05,0,not run,271173,18513,uncommitted,tile/pin-aligned-registers.rst
tile-pin-aligned,mvpp_tile,grt,-0.60,-3.7,0.05,0,not run,276297,,uncommitted,tile/pin-aligned-registers.rst
tile-pin-aligned,mvpp_tile,signoff,-0.158,-0.275,-0.005,0,0,276645,19019,uncommitted,tile/pin-aligned-registers.rst
tile-clock-buffered,mvpp_tile,cts,-1.25,-74.9,0.08,stopped in grt,not run,,,uncommitted,tile/signoff-fixes.rst
tile-config-free,mvpp_tile,cts,-0.05,-0.0,0.08,0,not run,274379,18604,uncommitted,tile/signoff-fixes.rst
tile-config-free,mvpp_tile,grt,-0.54,-4.6,0.08,0,not run,278661,,uncommitted,tile/signoff-fixes.rst
tile-config-free,mvpp_tile,signoff,-0.124,-0.439,-0.005,0,0,279053,19009,uncommitted,tile/signoff-fixes.rst
tile-useful-skew,mvpp_tile,cts,0.01,0.0,0.08,0,not run,,,uncommitted,tile/signoff-fixes.rst
tile-useful-skew,mvpp_tile,grt,-0.31,-2.4,0.08,0,not run,278289,,uncommitted,tile/signoff-fixes.rst
tile-useful-skew,mvpp_tile,signoff,-0.031,-0.073,-0.008,0,0,278676,19011,uncommitted,tile/signoff-fixes.rst
tile-corner-rc,mvpp_tile,place,0.16,0.00,,0,not run,242814,16945,uncommitted,tile/signoff-fixes.rst
tile-corner-rc,mvpp_tile,cts,0.02,0.0,0.08,0,not run,278601,18915,uncommitted,tile/signoff-fixes.rst
tile-corner-rc,mvpp_tile,grt,-0.33,-1.8,0.07,0,not run,282669,19265,uncommitted,tile/signoff-fixes.rst
tile-corner-rc,mvpp_tile,signoff,0.115,0.0,0.010,0,0,282881,19304,uncommitted,tile/signoff-fixes.rst
tile-record,mvpp_tile,signoff,0.115,0,0.010,0,0,282881,14438,374a351,tile/signoff-pass.rst
tile-corner-rc-noskew,mvpp_tile,grt,-0.53,-5.1,0.07,0,not run,,,uncommitted,tile/signoff-fixes.rst
tile-corner-rc-noskew,mvpp_tile,signoff,0.003,0.0,0.007,0,not run,282056,19256,uncommitted,tile/signoff-fixes.rst
top-scan-r2,mvpp,place,-0.73,-0.8,,0,not run,352532,16929,bb04589,top/scan-and-routing.rst
top-scan-r2,mvpp,cts,0.088,0,0.05,,not run,388770,19484,bb04589,top/scan-and-routing.rst
top-scan-r2,mvpp,grt,-2.262,-2.3,0.047,0,not run,394737,20095,bb04589,top/scan-and-routing.rst
top-channel-r3,mvpp,place,,,,0,not run,351714,16823,463669d,top/scan-and-routing.rst
top-channel-r3,mvpp,cts,0.165,0,0.150,,not run,397990,20003,463669d,top/scan-and-routing.rst
top-channel-r3,mvpp,grt,0.084,0,0.050,0,not run,404152,21083,463669d,top/scan-and-routing.rst
top-channel-r3,mvpp,route,,,,0,0,404228,21097,463669d,top/scan-and-routing.rst
top-channel-r3,mvpp,signoff,-0.281,-1.632,-0.089,0,see record,404228,21097,463669d,top/scan-and-routing.rst
top-r4,mvpp,place,,,,0,not run,,,0066157,top/eco-and-signoff.rst
top-r4,mvpp,cts,0.165,0,0.150,,not run,,,0066157,top/eco-and-signoff.rst
top-r4,mvpp,route,,,,0,0,413329,21647,0066157,top/eco-and-signoff.rst
top-r4,mvpp,signoff-partial,-1.007,-7.36,0.021,0,not run,413329,21647,0066157,top/eco-and-signoff.rst
top-eco1,mvpp,eco,-0.258,-0.666,0.021,0,0,,,0c07f5f,top/eco-and-signoff.rst
top-eco2,mvpp,eco,0.049,0,0.064,0,see record,420654,22391,ed04a23,top/eco-and-signoff.rst
top-eco3,mvpp,eco,0.046,0,0.071,0,not run,,,e807a29,top/electrical-eco.rst
top-pins-repair,mvpp,eco,-0.259,-0.591,0.101,0,not run,,,uncommitted,top/electrical-eco.rst
top-pins,mvpp,signoff,0.173,0,0.101,0,0,421360,22441,e807a29,top/electrical-eco.rst
tile-52,mvpp_tile,grt,-0.434,-34.1,,0,not run,286780,,uncommitted,tile/outline-52.rst
tile-52,mvpp_tile,signoff-partial,0.089,0,0.040,0,0,287009,19828,uncommitted,tile/outline-52.rst
tile-52-d100,mvpp_tile,grt,-0.390,-32.4,,0,not run,282257,,uncommitted,tile/outline-52.rst
tile-52-final,mvpp_tile,signoff,0.117,0,0.042,0,0,282502,19612,06beda4,tile/outline-52.rst
top-tree-study,mvpp,cts,,,,,not run,,,uncommitted,top/clock-tree-cause.rst
top-52-r1,mvpp,grt,,,,25,not run,,,uncommitted,top/vector-gap.rst
top-52,mvpp,grt,,,,0,not run,,,66fd68b,top/vector-gap.rst
top-52,mvpp,route,0.011,,0.005,0,3,,,66fd68b,top/vector-gap.rst
top-52-eco,mvpp,eco,-0.200,,0.089,0,0,,,285901a,top/clock-tree-cause.rst
top-52-pins,mvpp,eco,,,,0,0,,,uncommitted,top/clock-tree-cause.rst
top-52-trim,mvpp,signoff-partial,0.268,0,0.084,0,not run,,,285901a,top/clock-tree-cause.rst
top-52-release,mvpp,signoff-release,0.268,0,0.084,0,0,406264,,a3c1694,top/signoff-52.rst
rebuild-1.0,mvpp_tile,release,0.117,0,0.042,0,0,282502,,a3c1694,release/rebuild-1.0.rst
rebuild-1.0,mvpp,release,0.264,0,0.100,0,0,406574,,a3c1694,release/rebuild-1.0.rst
edge-stripes-1,mvpp,route,,,,0,2,,,uncommitted,top/edge-stripes.rst
edge-stripes-2,mvpp,grt,,,,0,not run,,,uncommitted,top/edge-stripes.rst
top-52-drc-extra,mvpp,drc,,,,,0,,,a3c1694,top/signoff-52.rst
edge-stripes-3,mvpp,route,0.155,0,0.102,0,0,406157,,uncommitted,top/edge-stripes.rst
edge-stripes-4,mvpp,eco,0.263,0,0.094,0,,408013,,uncommitted,top/edge-stripes.rst
edge-stripes-4-whole,mvpp,signoff,0.263,0,0.094,0,0,408013,,uncommitted,release/rebuild-3.rst
rebuild-2,mvpp_tile,signoff,0.117,0,0.042,0,0,282502,,3f092f4,release/rebuild-2.rst
rebuild-2,mvpp,signoff,0.264,0,0.100,0,0,406574,,3f092f4,release/rebuild-2.rst
rebuild-3,mvpp_tile,release,0.117,0,0.042,0,0,282502,,44d544d,release/rebuild-3.rst
rebuild-3,mvpp,release,0.263,0,0.094,0,0,408013,,44d544d,release/rebuild-3.rst
rebuild-2,mvpp,release,0.264,0,0.100,0,0,406574,,3f092f4,release/rebuild-2.rst
eco1-hold-all,mvpp_tile,eco-route,,,,0,7,,,uncommitted,eco1/eco1.rst
eco1-hold-near-pins,mvpp_tile,eco-route,,,,0,19,,,uncommitted,eco1/eco1.rst
eco1-hold-near-gates,mvpp_tile,eco-route,,,,0,2,,,uncommitted,eco1/eco1.rst
eco1-tile,mvpp_tile,signoff,0.118,0,0.042,0,0,282520,19614,ebc8839,eco1/eco1.rst
eco1-top,mvpp,signoff,0.263,0,0.095,0,0,408013,,4376754,eco1/eco1.rst
rebuild-4,mvpp,signoff,0.263,0,0.095,0,0,408013,,4376754,release/rebuild-4.rst
power-base-tile,mvpp_tile,signoff,0.118,0,0.042,0,,282520,,95581ff,power/breakdown.rst
power-base-top,mvpp,signoff-power,,,,,,,,95581ff,power/breakdown.rst
power-tree-a,mvpp_tile,grt,-0.576,,,,,279354,,uncommitted,power/plan.rst
power-tree-g,mvpp_tile,grt,-0.705,,,,,278265,,uncommitted,power/plan.rst
power-tile-a,mvpp_tile,signoff,0.063,0,0.017,0,0,276727,14182,uncommitted,power/attempt-1.rst
power-top-a,mvpp,cts,,,,,,,,uncommitted,power/plan.rst
power-top-tree-b4,mvpp,cts,,,,,,,,uncommitted,power/plan.rst
power-tile-d,mvpp_tile,signoff,0.0065,0,0.028,0,0,278028,14182,2535533,power/attempt-1.rst
power-top-d,mvpp,signoff-nodrc,0.186,0,0.102,0,,397460,12532,2535533,power/attempt-1.rst
power-tile-bal,mvpp_tile,grt,-0.492,,,,,,,uncommitted,power/attempt-1.rst
power-tile-c1,mvpp_tile,grt,-0.387,,,,,,,uncommitted,power/attempt-2.rst
power-tile-c2,mvpp_tile,grt,-0.394,,,,,,,uncommitted,power/attempt-2.rst
power-tile-c3,mvpp_tile,grt,-0.383,,,,,,,uncommitted,power/attempt-2.rst
power-top-t1,mvpp,cts,,,,,,,,uncommitted,power/attempt-2.rst
power-top-t2,mvpp,cts,,,,,,,,uncommitted,power/attempt-2.rst
power-top-t3,mvpp,cts,,,,,,,,uncommitted,power/attempt-2.rst
power-tile-e,mvpp_tile,signoff,0.006277,0,0.0298,0,0,276955,14182,ba18ba6,power/attempt-2.rst
power-top-e1,mvpp,eco,,,,,,,,ba18ba6,power/attempt-2.rst
power-top-e2,mvpp,eco,,,,,,,,uncommitted,power/attempt-2.rst
power-top-e,mvpp,signoff,0.164,0,0.077,0,0,385823,12015,ba18ba6,power/attempt-2.rst
power-tile-e-release,mvpp_tile,release,0.006277,0,0.0298,0,0,276955,14182,ba18ba6,power/attempt-2.rst
power-top-e-release,mvpp,release,0.164,0,0.077,0,0,385823,12015,d851209,power/attempt-2.rst
power-base-top-whole,mvpp,signoff,0.263,0,0.095,0,0,408013,14862,95581ff,release/rebuild-5.rst
rebuild-5,mvpp_tile,signoff,0.006277,0,0.0298,0,0,276955,14182,d851209,release/rebuild-5.rst
rebuild-5,mvpp,signoff,0.164,0,0.077,0,0,385823,12015,d851209,release/rebuild-5.rst
rebuild-6-condition,mvpp,cts,,,,,,,12101,fa83fb3,release/rebuild-6.rst
rebuild-6,mvpp_tile,signoff,0.006277,0,0.0298,0,0,276955,14182,0659224,release/rebuild-6.rst
rebuild-6,mvpp,signoff,0.164,0,0.077,0,0,385823,12015,0659224,release/rebuild-6.rst
rebuild-6-release,mvpp_tile,release,0.006277,0,0.0298,0,0,276955,14182,0659224,release/rebuild-6.rst
rebuild-6-release,mvpp,release,0.164,0,0.077,0,0,385823,12015,0659224,release/rebuild-6.rst
rebuild-7-tile-a,mvpp_tile,signoff,-0.10422,-0.1948,0.038657,0,0,282020,14182,3099aa1,release/rebuild-7.rst
rebuild-7-tile-b,mvpp_tile,signoff,-0.022988,-0.04153,0.033188,0,0,283670,14182,21aba88,release/rebuild-7.rst
rebuild-7,mvpp_tile,signoff,0.042325,0,0.033431,0,0,283683,14182,64a4aa7,release/rebuild-7.rst
rebuild-7,mvpp,signoff,0.1048,0,0.023,0,,,12015,64a4aa7,release/rebuild-7.rst
rebuild-7-final4,mvpp,eco,0.25844,,0.10126,,,,,uncommitted,release/rebuild-7.rst
tile-wide,mvpp_tile,route,0.17,0,,,0,277777,,uncommitted,release/rebuild-8.rst
rebuild-8,mvpp_tile,signoff,0.144811,0,0.02347,0,0,280325,14182,53f3343,release/rebuild-8.rst
rebuild-8-final,mvpp,signoff,0.179554,0,0.09483,0,,407590,12015,53f3343,release/rebuild-8.rst
rebuild-8,mvpp,signoff,0.179554,0,0.09483,0,,,12015,8d127f3,release/rebuild-8.rst
