run,level,stage,mode,wns_ps,tns_ps,hold_ps,overflow_edges,drc,area_um2,cells_synth,cells_placed,slvt_pct,record
sp-synth-1,ntt_stage_pair,synth,flow,,,,,,6478,35697,,38.9,stage_pair_place.rst
sp-place-1,ntt_stage_pair,place,func,-129.1,-11024,-2.1,,not run,7473,38948,41590,11.9,stage_pair_place.rst
sp-place-2,ntt_stage_pair,place,func,-87.8,-7298,-4.4,,not run,7606,41071,43685,16.6,stage_pair_place.rst
sp-place-3,ntt_stage_pair,place,func,-46.5,,,,not run,,35608,,,stage_pair_place.rst
sp-place-5,ntt_stage_pair,place,func,-38.9,-887,-1.4,0,not run,7645,36505,39114,4.6,stage_pair_place.rst
en-place-1,ntt_entry,place,func,,,,,not run,,25875,,,entry_place.rst
en-place-2,ntt_entry,place,func,5.7,0,4.4,4,not run,6155,25875,32299,1.5,entry_place.rst
en-place-3,ntt_entry,place,func,34.8,0,10.5,2,not run,6163,25946,32215,1.7,entry_place.rst
