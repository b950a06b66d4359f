run,revision,liberty,mode,corner,setup_wns_ns,hold_worst_ns
021,platform,0.1.3,func,slow_1p08V_125C,0.000,0.313
021,platform,0.1.3,func,typ_1p20V_25C,0.000,0.195
021,platform,0.1.3,func,fast_1p32V_m40C,0.000,0.098
021,platform,0.1.3,shift,slow_1p08V_125C,0.000,0.218
021,platform,0.1.3,shift,typ_1p20V_25C,0.000,0.120
021,platform,0.1.3,shift,fast_1p32V_m40C,0.000,0.098
021,platform,0.1.3,bist,slow_1p08V_125C,0.000,0.313
021,platform,0.1.3,bist,typ_1p20V_25C,0.000,0.195
021,platform,0.1.3,bist,fast_1p32V_m40C,0.000,0.098
021,kit,0.1.4,func,slow_1p08V_125C,0.000,0.255
021,kit,0.1.4,func,typ_1p20V_25C,0.000,0.150
021,kit,0.1.4,func,fast_1p32V_m40C,0.000,0.067
021,kit,0.1.4,shift,slow_1p08V_125C,0.000,0.139
021,kit,0.1.4,shift,typ_1p20V_25C,0.000,0.060
021,kit,0.1.4,shift,fast_1p32V_m40C,0.000,0.055
021,kit,0.1.4,bist,slow_1p08V_125C,0.000,0.255
021,kit,0.1.4,bist,typ_1p20V_25C,0.000,0.150
021,kit,0.1.4,bist,fast_1p32V_m40C,0.000,0.067
