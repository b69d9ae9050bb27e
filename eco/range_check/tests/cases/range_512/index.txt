coef_in_beats 905
twid_in_beats 3968
coef_out_beats 896
faults 0
transforms 7
flushes 2
frames 62
schedule_provisional 0
