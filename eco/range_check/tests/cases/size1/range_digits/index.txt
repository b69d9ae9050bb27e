coef_in_beats 4051
twid_in_beats 9344
coef_out_beats 3968
faults 0
transforms 62
flushes 21
frames 146
schedule_provisional 0
