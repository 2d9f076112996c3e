model,source_cm,transmit_deg,first_past_rho,first_past_cm,below_focus_mm,refused
plane,0,0.0,26601,10.24,,
plane,0,22.5,26483,10.20,,
plane,0,40.1,26403,10.17,,
front,2,0.0,26594,10.24,82.39,
front,2,22.5,26475,10.19,81.93,
front,2,40.1,26391,10.16,81.61,
front,3,0.0,26590,10.24,72.37,
front,3,22.5,26470,10.19,71.91,
front,3,40.1,26383,10.16,71.57,
front,4,0.0,26584,10.23,62.35,
front,4,22.5,26462,10.19,61.88,
front,4,40.1,26372,10.15,61.53,
front,5,0.0,26576,10.23,52.32,
front,5,22.5,26453,10.18,51.84,
front,5,40.1,26357,10.15,51.47,
front,6,0.0,26564,10.23,42.27,
front,6,22.5,26438,10.18,41.79,
front,6,40.1,26335,10.14,41.39,
front,7,0.0,26545,10.22,32.20,
front,7,22.5,26414,10.17,31.69,
front,7,40.1,,,,channel 3 breaks the lag rule after the jump: p = 19099 > n - 48 = 19093
front,8,0.0,26508,10.21,22.06,
front,8,22.5,26370,10.15,21.52,
front,8,40.1,,,,channel 5 breaks the lag rule after the jump: p = 21693 > n - 48 = 21691
front,9,0.0,26413,10.17,11.69,
front,9,22.5,26250,10.11,11.06,
front,9,40.1,,,,channel 14 breaks the lag rule after the jump: p = 24283 > n - 48 = 24280
front,10,0.0,25924,9.98,-0.19,
front,10,22.5,,,,channel 3 breaks the lag rule after the jump: p = 26894 > n - 48 = 26893
front,10,40.1,,,,w_j = 2055 does not fit 11 bits
behind,1,0.0,26603,10.24,,
behind,1,22.5,26485,10.20,,
behind,1,40.1,26407,10.17,,
behind,2,0.0,26605,10.24,,
behind,2,22.5,26488,10.20,,
behind,2,40.1,26411,10.17,,
