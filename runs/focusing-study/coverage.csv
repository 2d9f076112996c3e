model,source_cm,transmit_deg,first_past_rho,first_past_cm,below_focus_mm,line0_past_rho,line1_past_rho,line2_past_rho,line3_past_rho,refused
plane,0,0.0,26601,10.24,,26601,26614,26614,26601,
plane,0,22.5,26483,10.20,,26521,26508,26496,26483,
plane,0,40.1,26403,10.17,,26441,26428,26415,26403,
front,1,0.0,26598,10.24,92.40,26598,26614,26614,26598,
front,1,22.5,26480,10.19,91.95,26518,26508,26496,26480,
front,1,40.1,26398,10.16,91.63,26436,26428,26415,26398,
front,2,0.0,26594,10.24,82.39,26594,26613,26613,26594,
front,2,22.5,26475,10.19,81.93,26514,26507,26495,26475,
front,2,40.1,26391,10.16,81.61,26431,26427,26414,26391,
front,3,0.0,26590,10.24,72.37,26590,26613,26613,26590,
front,3,22.5,26470,10.19,71.91,26509,26507,26494,26470,
front,3,40.1,26383,10.16,71.57,26424,26426,26413,26383,
front,4,0.0,26584,10.23,62.35,26584,26612,26612,26584,
front,4,22.5,26462,10.19,61.88,26502,26506,26493,26462,
front,4,40.1,26372,10.15,61.53,26414,26425,26412,26372,
front,5,0.0,26576,10.23,52.32,26576,26611,26611,26576,
front,5,22.5,26453,10.18,51.84,26493,26505,26492,26453,
front,5,40.1,26357,10.15,51.47,26401,26424,26410,26357,
front,6,0.0,26564,10.23,42.27,26564,26610,26610,26564,
front,6,22.5,26438,10.18,41.79,26479,26504,26491,26438,
front,6,40.1,26335,10.14,41.39,26382,26422,26408,26335,
front,7,0.0,26545,10.22,32.20,26545,26607,26607,26545,
front,7,22.5,26414,10.17,31.69,26457,26501,26488,26414,
front,7,40.1,26298,10.12,31.25,26350,26418,26404,26298,
front,8,0.0,26508,10.21,22.06,26508,26604,26604,26508,
front,8,22.5,26370,10.15,21.52,26415,26496,26483,26370,
front,8,40.1,26228,10.10,20.98,26290,26411,26397,26228,
front,9,0.0,26413,10.17,11.69,26413,26593,26593,26413,
front,9,22.5,26250,10.11,11.06,26303,26483,26470,26250,
front,9,40.1,26040,10.03,10.25,26128,26391,26376,26040,
front,9.5,0.0,26272,10.11,6.15,26272,26577,26577,26272,
front,9.5,22.5,26063,10.03,5.34,26132,26464,26450,26063,
front,9.5,40.1,25741,9.91,4.10,25874,26361,26344,25741,
front,10,0.0,25924,9.98,-0.19,25924,26497,26497,25924,
front,10,22.5,25914,9.98,-0.23,25917,26347,26327,25914,
front,10,40.1,25882,9.96,-0.35,25894,26156,26123,25882,
behind,1,0.0,26603,10.24,,26603,26614,26614,26603,
behind,1,22.5,26485,10.20,,26524,26508,26496,26485,
behind,1,40.1,26407,10.17,,26444,26428,26416,26407,
behind,2,0.0,26605,10.24,,26605,26614,26614,26605,
behind,2,22.5,26488,10.20,,26526,26509,26496,26488,
behind,2,40.1,26411,10.17,,26448,26429,26416,26411,
