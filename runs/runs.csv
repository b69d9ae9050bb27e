run,level,stage,mode,wns_ps,tns_ps,hold_ps,overflow_edges,drc,area_um2,cells_synth,cells_placed,slvt_pct,record
sp-synth-1,ntt_stage_pair,synth,flow,,,,,,6478,35697,,38.9,stage_pair_place.rst
sp-place-1,ntt_stage_pair,place,func,-129.1,-11024,-2.1,,not run,7473,38948,41590,11.9,stage_pair_place.rst
sp-place-2,ntt_stage_pair,place,func,-87.8,-7298,-4.4,,not run,7606,41071,43685,16.6,stage_pair_place.rst
sp-place-3,ntt_stage_pair,place,func,-46.5,,,,not run,,35608,,,stage_pair_place.rst
sp-place-5,ntt_stage_pair,place,func,-38.9,-887,-1.4,0,not run,7645,36505,39114,4.6,stage_pair_place.rst
en-place-1,ntt_entry,place,func,,,,,not run,,25875,,,entry_place.rst
en-place-2,ntt_entry,place,func,5.7,0,4.4,4,not run,6155,25875,32299,1.5,entry_place.rst
en-place-3,ntt_entry,place,func,34.8,0,10.5,2,not run,6163,25946,32215,1.7,entry_place.rst
sp-place-6,ntt_stage_pair,place,func,-22.4,,,,not run,7701,,,,stage_pair_route.rst
sp-place-7,ntt_stage_pair,place,func,-1.5,,,,not run,7692,,,,stage_pair_route.rst
sp-grt-4,ntt_stage_pair,grt,func,-176.4,,,0,not run,,,,,stage_pair_route.rst
sp-place-10,ntt_stage_pair,place,func,12.3,0,-8.0,,not run,7706,,39789,5.8,stage_pair_route.rst
sp-route-2,ntt_stage_pair,route,func,,,,0,818,,,,,stage_pair_route.rst
sp-route-5,ntt_stage_pair,final,func,-48.9,-19525,-22.6,0,0,8068,,43009,11.2,stage_pair_route.rst
en-place-4,ntt_entry,place,func,3.5,,,,not run,6367,,,,entry_route.rst
en-place-5,ntt_entry,place,func,25.6,,,,not run,6407,,,,entry_route.rst
en-grt-5,ntt_entry,grt,func,-42.8,,-75.9,failed,not run,,,,,entry_route.rst
en-place-9,ntt_entry,place,func,13.4,0,-6.7,,not run,6282,,34999,3.6,entry_route.rst
en-grt-9,ntt_entry,grt,func,-38.2,,-47.3,failed,not run,,,,,entry_route.rst
en-wide-1,ntt_entry,grt,func,-129.9,,-26.3,0,not run,,,,,entry_route.rst
en-wide-2,ntt_entry,route,func,,,,0,190,,,,,entry_route.rst
top-place-2,falaise_ntt,place,func,-328.9,-4728,,,not run,,14405,,,top_bus_channels.rst
top-place-3,falaise_ntt,place,func,-1689.9,-1116860,,,not run,,14405,,,top_bus_channels.rst
top-place-4,falaise_ntt,place,func,-2605.9,,,,not run,,14405,,,top_bus_channels.rst
top-place-5,falaise_ntt,place,func,-712.2,-59607,,,not run,,14405,,,top_bus_channels.rst
top-place-6,falaise_ntt,place,func,-412.4,-40582,,,not run,,14405,,,top_bus_channels.rst
top-place-7,falaise_ntt,place,func,-372.7,-10958,,,not run,,14405,,,top_bus_channels.rst
top-place-8,falaise_ntt,place,func,-349.7,-9028,,8,not run,6038,14405,82356,,top_bus_channels.rst
top-cts-1,falaise_ntt,cts,func,-473.2,-102793,1.3,,not run,,14405,,,top_bus_channels.rst
top-grt-2,falaise_ntt,grt,func,-428.6,-209121,6.9,36,not run,,14405,,,top_bus_channels.rst
top-place-9,falaise_ntt,place,func,-735.7,-15911,,1,not run,5698,14405,79893,,top_bus_channels.rst
sp-place-11,ntt_stage_pair,place,func,12.4,0,-8.1,,not run,7709,,39805,6.6,stage_pair_route.rst
sp-route-6,ntt_stage_pair,final,func,-23.2,-3253,-60.1,0,0,8055,,42735,8.0,stage_pair_route.rst
top-place-10,falaise_ntt,place,func,-184.5,-2332,,,not run,,14173,,,top_bus_repeaters.rst
top-place-11,falaise_ntt,place,func,-0.4,-0.4,,,not run,,14173,,,top_bus_repeaters.rst
top-grt-3,falaise_ntt,grt,func,-238.6,-39571,,31,not run,,14173,,,top_bus_repeaters.rst
top-place-12,falaise_ntt,place,func,-3.3,-3.3,,,not run,,14173,,,top_bus_repeaters.rst
top-grt-4,falaise_ntt,grt,func,-140.6,-22968,-1.7,16,not run,,14173,,,top_bus_repeaters.rst
top-cts-5,falaise_ntt,cts,func,-286.6,-7380,,,not run,,14173,,,top_bus_repeaters.rst
top-grt-6,falaise_ntt,grt,func,-230.2,-23218,-6.9,7,not run,,14173,,,top_bus_repeaters.rst
top-route-1,falaise_ntt,route,func,,,,7,84,,14173,,,top_bus_repeaters.rst
top-place-13,falaise_ntt,place,func,24.5,0,,,not run,,14173,,,top_bus_repeaters.rst
top-grt-7,falaise_ntt,grt,func,-102.5,-8973,-12.9,7,not run,,14173,,,top_bus_repeaters.rst
top-route-2,falaise_ntt,route,func,,,,7,18,,14173,,,top_bus_repeaters.rst
en-pins-1,ntt_entry,grt,func,,,,failed,not run,,25973,,,entry_route.rst
en-wide-3,ntt_entry,grt,func,,,,failed,not run,,25973,,,entry_route.rst
en-wide-4,ntt_entry,route,func,,,,0,9090,,25973,,,entry_route.rst
en-wide-5,ntt_entry,route,func,-76.4,-100467,-2.4,0,0,6958,25973,39683,14.7,entry_route.rst
en-route-1,ntt_entry,final,func,-76.5,-101423,-0.2,0,0,6985,25973,40036,14.5,entry_route.rst
sp-route-7,ntt_stage_pair,route,func,-80.3,-12054,-0.4,0,0,,36967,,,stage_pair_route.rst
sp-eco-1,ntt_stage_pair,final,func,-48.0,,0.9,0,0,,36967,,,stage_pair_route.rst
sp-eco-2,ntt_stage_pair,final,func,-37.2,-6474,-7.4,0,0,8136,36967,43222,35.2,stage_pair_route.rst
sp-eco-3,ntt_stage_pair,final,func,-44.2,-9524,-1.5,0,0,8133,36967,43623,2.6,stage_pair_route.rst
top-place-14,falaise_ntt,place,func,-0.9,-0.9,24.1,,not run,,14195,25128,10.5,top_west_gate.rst
top-place-15,falaise_ntt,place,func,45.4,0,24.5,,not run,,14195,24203,10.9,top_west_gate.rst
top-place-16,falaise_ntt,place,func,-22.2,-70.7,,,not run,,14195,,,top_west_gate.rst
flat-newest,flat,3_place/6_final/4_cts,func,-735.7,-11415.3,-12.2,,not run,,,,,flat_timing.rst
flat-top-grt,flat,5_1_grt/6_final/4_cts,func,-649.9,-684703.3,10.1,,not run,,,,,flat_timing.rst
flat-grt-2,flat,5_1_grt/6_final/6_final,func,-150.4,-7351.5,-9.3,,not run,,,,,flat_timing.rst
flat-route-1,flat,6_final/6_final/6_final,func,-35.2,-885.7,-54.9,,not run,,,,,flat_timing.rst
en-grt-10,ntt_entry,grt,func,-38.4,-3868.9,-11.4,,not run,,25973,40462,15.5,entry_signoff.rst
en-route-2,ntt_entry,eco,func,-24.8,,4.4,,0,,25973,,,entry_signoff.rst
en-route-3,ntt_entry,final,func,-1.4,-3.8,4.5,,0,7075,26083,41620,8.0,entry_signoff.rst
en-route-4,ntt_entry,final,func,0.6,0.0,-4.1,,0,,26083,41136,8.5,entry_signoff.rst
en-route-5,ntt_entry,final,func,-3.3,,-4.1,,0,7104,26083,41249,8.4,entry_signoff.rst
en-route-6,ntt_entry,final,func,-2.9,-5.5,-3.5,,0,7125,26083,41517,8.4,entry_signoff.rst
en-route-7,ntt_entry,final,func,-4.3,-22.5,1.1,,0,7187,26083,42236,8.1,entry_signoff.rst
en-route-8,ntt_entry,final,func,-8.4,-48.0,2.6,,0,7157,26083,41868,8.2,entry_signoff.rst
en-route-9,ntt_entry,final,func,-3.2,-9.7,10.5,,0,7002,26083,40500,11.9,entry_signoff.rst
en-route-10,ntt_entry,final,func,1.2,0.0,10.5,,0,7002,26083,40451,11.7,entry_signoff.rst
top-grt-8,falaise_ntt,grt,func,-146.6,,-8.0,30,not run,,14197,,,top_route.rst
top-grt-9,falaise_ntt,grt,func,-132.5,,-20.9,,not run,,14197,,,top_route.rst
top-grt-10,falaise_ntt,grt,func,-213.7,,7.9,,not run,,14197,,,top_route.rst
top-place-19,falaise_ntt,place,func,43.7,,,,not run,,14197,,,top_route.rst
top-grt-11,falaise_ntt,grt,func,-221.6,,0.9,25,not run,,14197,,,top_route.rst
top-route-3,falaise_ntt,route,func,,,,,0,,14197,,,top_route.rst
top-eco-1,falaise_ntt,eco,func,-63.5,-1455,-12.9,,0,5321,14197,,,top_route.rst
top-cts-8,falaise_ntt,cts,func,-103.2,,0.7,,not run,,14197,,,top_route.rst
top-grt-12,falaise_ntt,grt,func,-63.3,,5.1,2,not run,,14197,,,top_route.rst
top-place-20,falaise_ntt,place,func,49.6,,,,not run,,14197,,,top_route.rst
top-grt-13,falaise_ntt,grt,func,-62.7,,-0.9,19,not run,,14197,,,top_route.rst
top-route-4,falaise_ntt,route,func,,,,,0,,14197,,,top_route.rst
top-eco-2,falaise_ntt,eco,func,-22.0,-617,9.0,,0,,14197,39745,15.4,top_route.rst
sp-place-12,ntt_stage_pair,place,func,14.6,0,,,not run,6864,37147,39721,5.7,stage_pair_closure.rst
sp-grt-5,ntt_stage_pair,grt,func,-60.0,-1216.5,4.9,0,not run,7838,37147,41912,4.0,stage_pair_closure.rst
sp-place-13,ntt_stage_pair,place,func,7.3,0,,,not run,6915,37147,40354,6.9,stage_pair_closure.rst
sp-grt-6,ntt_stage_pair,grt,func,-68.2,-5617.3,-12.5,0,not run,8044,37147,42565,4.7,stage_pair_closure.rst
sp-grt-7,ntt_stage_pair,grt,func,-25.6,-411.9,1.5,0,not run,7525,37147,43585,3.5,stage_pair_closure.rst
sp-eco-4,ntt_stage_pair,final,func,0.6,0,9.2,0,0,8150,37147,43901,3.3,stage_pair_closure.rst
sp-eco-5,ntt_stage_pair,final,func,0.7,0,9.5,0,0,8152,37147,43921,3.3,stage_pair_closure.rst
sp-eco-6,ntt_stage_pair,final,func,4.4,0,11.2,0,0,,37147,,,stage_pair_closure.rst
sp-eco-7,ntt_stage_pair,final,func,9.4,0,5.7,0,0,8179,37147,44258,4.9,stage_pair_closure.rst
flat-route-2,flat,6_final/6_final/6_final,func,7.0,0.0,-7.5,,not run,,,,,flat_timing.rst
top-place-21,falaise_ntt,place,func,42.2,,,,not run,,14252,,,top_route.rst
top-grt-14,falaise_ntt,grt,func,-62.2,,7.2,6,not run,,14252,,,top_route.rst
top-eco-4,falaise_ntt,eco,func,-10.0,-128,9.0,,0,,14252,,,top_route.rst
top-place-22,falaise_ntt,place,func,47.5,,,,not run,,14252,,,top_route.rst
top-grt-15,falaise_ntt,grt,func,-91.5,,5.8,91,not run,,14252,,,top_route.rst
top-eco-5,falaise_ntt,eco,func,-9.1,-29,6.8,,0,,14252,,,top_route.rst
en-full-1,ntt_entry,signoff,func,18.0,,3.5,,0,6912,26083,40451,11.7,entry_signoff.rst
flat-route-3,flat,6_final/6_final/6_final,func,7.0,0.0,-7.5,,not run,,,,,flat_timing.rst
flat-route-4,flat,6_final/6_final/6_final,func,7.0,0.0,-7.5,,not run,,,,,flat_timing.rst
top-eco-6,falaise_ntt,eco,func,-9.1,-29,11.4,,0,,14252,,,top_route.rst
sp-eco-8,ntt_stage_pair,eco,func,5.5,,12.6,,0,,,,,signoff_correlation.rst
sp-eco-9,ntt_stage_pair,eco,func,5.3,,9.7,,0,,,,,signoff_correlation.rst
en-route-11,ntt_entry,eco,func,-1.8,,3.4,,0,,,,,signoff_correlation.rst
en-route-12,ntt_entry,eco,func,1.3,,3.6,,0,,,,,signoff_correlation.rst
en-route-13,ntt_entry,eco,func,4.1,,6.8,,0,,,,,signoff_correlation.rst
top-eco-7,falaise_ntt,eco,func,-490.2,,-1.1,,0,,,,,signoff_correlation.rst
top-eco-8,falaise_ntt,eco,func,-1.0,,1.7,,0,,,,,signoff_correlation.rst
top-eco-9,falaise_ntt,eco,func,-4.8,,9.4,,0,,,,,signoff_correlation.rst
top-eco-10,falaise_ntt,eco,func,8.2,,12.2,,0,,,,,signoff_correlation.rst
top-eco-11,falaise_ntt,eco,func,8.7,,12.1,,0,,,,,signoff_correlation.rst
flat-route-5,flat,6_final/6_final/6_final,func,2.1,0.0,6.4,,not run,,,,,signoff_correlation.rst
top-eco-12,falaise_ntt,eco,func,8.7,,12.1,,0,,,,,signoff_correlation.rst
flat-route-6,flat,6_final/6_final/6_final,func,-0.2,-0.2,9.3,,not run,,,,,signoff_correlation.rst
en-grt-10,ntt_entry,grt,func,,,,,not run,,26083,,,entry_route.rst
en-grt-11,ntt_entry,grt,func,-17.3,,-2.9,,0,,28501,,,entry_route.rst
en-grt-12,ntt_entry,grt,func,-100.0,,4.7,,3719,,,,,entry_route.rst
en-grt-13,ntt_entry,grt,func,-44.5,,-11.6,,not run,,,,,entry_route.rst
en-grt-14,ntt_entry,grt,func,-7.1,,4.3,,0,,,,,entry_route.rst
en-grt-15,ntt_entry,grt,func,-29.0,,4.0,,38,,26659,,,entry_route.rst
en-route-14,ntt_entry,eco,func,2.0,,4.0,,0,6950,26659,39512,13.0,entry_route.rst
top-eco-13,falaise_ntt,eco,func,12.6,,11.1,,0,,,,15.7,flat_timing.rst
flat-route-7,flat,6_final/6_final/6_final,func,4.1,0.0,3.8,,not run,,,,,flat_timing.rst
top-route-14,falaise_ntt,route,func,,,,,1805,,,,,top_route.rst
top-eco-15,falaise_ntt,eco,func,11.6,,9.9,,0,,,,,top_route.rst
top-eco-16,falaise_ntt,eco,func,6.6,,10.1,,0,,,,,top_route.rst
flat-route-8,flat,6_final/6_final/6_final,func,2.8,0.0,2.2,,not run,,,,,flat_timing.rst
sp-full-2,ntt_stage_pair,signoff,func,5.8,,10.1,,0,6491,37141,44193,4.7,signoff_correlation.rst
en-full-2,ntt_entry,signoff,func,2.9,,7.8,,0,6861,26659,39512,13.0,signoff_correlation.rst
top-full-4,falaise_ntt,signoff,func,4.8,,10.1,,0,5364,14227,35750,14.4,signoff_correlation.rst
sp-release-1,ntt_stage_pair,signoff,func,5.8,,10.1,,0,6491,37141,44193,4.7,handoff.rst
en-release-1,ntt_entry,signoff,func,2.9,,7.8,,0,6861,26659,39512,13.0,handoff.rst
top-release-1,falaise_ntt,signoff,func,4.8,,10.1,,0,5364,14227,35750,14.4,handoff.rst
sp-clean-1,ntt_stage_pair,signoff,func,5.8,,10.1,,0,6491,37141,44193,4.7,release.rst
en-clean-1,ntt_entry,signoff,func,2.9,,7.8,,0,6861,26659,39512,13.0,release.rst
top-clean-1,falaise_ntt,signoff,func,4.8,,10.1,,0,5364,14227,35750,14.4,release.rst
en-eco-7,ntt_entry,eco,func,-219.2,,27.9,,0,,,,,eco_range_check.rst
en-eco-8,ntt_entry,signoff,func,-219.1,,,,0,,,,12.9,eco_range_check.rst
en-eco-20,ntt_entry,signoff,func,3.9,,7.8,,0,6908,26963,,,eco_range_check.rst
en-eco-21,ntt_entry,signoff,func,2.7,,7.8,,0,6908,26963,40000,13.1,eco_range_check.rst
top-eco-21,falaise_ntt,signoff,func,4.8,,10.1,,0,5364,14224,,14.4,eco_range_check.rst
sp-clean-2,ntt_stage_pair,signoff,func,5.8,,10.1,,0,6491,37141,44193,4.7,release.rst
en-clean-2,ntt_entry,signoff,func,2.9,,7.8,,0,6861,26659,39512,13.0,release.rst
top-clean-2,falaise_ntt,signoff,func,4.8,,10.1,,0,5364,14227,35750,14.4,release.rst
en-eco-clean-2,ntt_entry,signoff,func,2.7,,7.8,,0,6908,26963,40000,13.1,release.rst
top-eco-clean-2,falaise_ntt,signoff,func,4.8,,10.1,,0,5364,14224,35750,14.4,release.rst
sp-clean-3,ntt_stage_pair,signoff,func,5.8,,10.1,,0,6491,37141,44193,4.7,release.rst
en-clean-3,ntt_entry,signoff,func,2.9,,7.8,,0,6861,26659,39512,13.0,release.rst
top-clean-3,falaise_ntt,signoff,func,4.8,,10.1,,0,5364,14227,35750,14.4,release.rst
en-eco-clean-3,ntt_entry,signoff,func,2.7,,7.8,,0,6908,26963,40000,13.1,release.rst
top-eco-clean-3,falaise_ntt,signoff,func,4.8,,10.1,,0,5364,14224,35750,14.4,release.rst
