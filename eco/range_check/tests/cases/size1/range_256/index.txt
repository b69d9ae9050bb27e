coef_in_beats 589
twid_in_beats 1600
coef_out_beats 576
faults 0
transforms 9
flushes 4
frames 25
schedule_provisional 0
