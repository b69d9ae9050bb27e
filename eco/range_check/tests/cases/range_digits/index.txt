coef_in_beats 4051
twid_in_beats 10688
coef_out_beats 3968
faults 0
transforms 62
flushes 21
frames 167
schedule_provisional 0
