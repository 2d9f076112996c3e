model,source_cm,transmit_deg,line,line_deg,target_cm,null_left_deg,null_right_deg,ideal_psl_db,ideal_sidelobe_deg,rounded_psl_db,rounded_excess_db,bit_exact_psl_db,bit_exact_sidelobe_deg,difference_db,excess_db,rms_db,ungained_psl_db,ungained_difference_db,repeat_psl_db,repeat_difference_db,gain_removed_psl_db,gain_removed_difference_db,peak_shift,advance,advance_profile,jump_offset,window_margin_bits,echo_last_bit,positions_past_window,result
front,2,0.0,1,-1.19,1.00,-4.16,4.15,-14.82,-4.31,-14.86,+0.26,-14.89,-4.31,-0.07,+0.26,0.15,-14.89,-0.06,-14.82,+0.00,-14.87,-0.04,+2,1.00,1.00 to 1.00,,23727,2745,0,pass
front,2,0.0,3,3.58,3.00,-3.63,3.65,-13.93,3.84,-13.94,+0.11,-13.82,-3.82,+0.10,+0.72,0.27,-13.71,+0.22,-13.87,+0.05,-13.80,+0.13,+2,0.99,0.99 to 1.00,,18525,7944,0,pass
front,2,0.0,0,-3.58,4.00,-3.63,3.61,-13.90,-3.84,-13.86,+0.09,-13.48,3.82,+0.43,+0.47,0.19,-13.41,+0.49,-13.44,+0.46,-13.47,+0.43,+2,0.99,0.99 to 1.00,,15934,10534,0,pass
front,2,0.0,1,-1.19,5.00,-3.60,3.60,-13.93,-3.83,-13.82,+0.11,-13.71,3.82,+0.22,+0.44,0.23,-13.71,+0.22,-13.66,+0.27,-13.71,+0.22,+2,1.00,1.00 to 1.00,,13361,13107,0,pass
front,2,0.0,2,1.19,6.00,-3.59,3.60,-13.93,3.83,-13.75,+0.29,-13.19,3.83,+0.73,+0.73,0.38,-13.19,+0.73,-13.20,+0.73,-13.20,+0.72,+2,1.00,1.00 to 1.00,,10765,15703,0,pass
front,2,0.0,3,3.58,7.00,-3.59,3.61,-13.92,3.84,-13.88,+0.10,-13.77,3.84,+0.14,+0.34,0.18,-13.77,+0.14,-13.75,+0.17,-13.77,+0.14,+2,1.00,1.00 to 1.00,,8149,18319,0,pass
front,2,0.0,0,-3.58,8.00,-3.60,3.59,-13.91,-3.84,-13.91,+0.08,-13.49,-3.84,+0.43,+0.43,0.24,-13.49,+0.43,-13.47,+0.45,-13.49,+0.43,+2,1.00,1.00 to 1.00,,5553,20915,0,pass
front,2,0.0,1,-1.19,9.00,-3.59,3.59,-13.93,-3.83,-13.64,+0.31,-13.61,3.82,+0.33,+0.45,0.31,-13.61,+0.33,-13.59,+0.34,-13.61,+0.33,+2,1.00,1.00 to 1.00,,2974,23493,0,pass
front,2,0.0,2,1.19,10.00,-3.59,3.59,-13.94,3.83,-13.69,+0.45,-13.64,3.83,+0.30,+0.41,0.30,-13.64,+0.30,-13.61,+0.33,-13.64,+0.30,+2,1.00,1.00 to 1.00,,378,26090,0,pass
front,2,0.0,0,-3.58,1.94,-3.73,3.72,-13.33,-3.84,-13.30,+0.21,-12.53,4.30,+0.80,+2.25,1.24,-12.04,+1.29,-12.66,+0.67,-12.67,+0.66,+2,0.71,0.50 to 0.91,+146,21167,5083,0,pass
front,2,0.0,3,3.58,2.06,-3.70,3.71,-13.63,-3.82,-13.28,+0.46,-13.39,3.84,+0.24,+1.64,0.62,-11.96,+1.67,-12.52,+1.11,-13.51,+0.12,+2,0.73,0.50 to 0.91,-166,20915,5598,0,pass
front,2,22.5,2,23.80,1.00,-4.33,4.46,-13.53,4.79,-13.60,+0.30,-13.39,-4.62,+0.14,+0.51,0.35,-13.39,+0.14,-13.45,+0.08,-13.35,+0.18,+2,1.00,0.99 to 1.00,,23616,2855,0,pass
front,2,22.5,0,18.67,3.00,-3.79,3.88,-13.56,4.08,-13.43,+0.26,-13.27,4.08,+0.29,+0.51,0.28,-13.32,+0.24,-12.98,+0.58,-13.27,+0.29,+2,1.00,0.98 to 1.00,,18445,8025,0,pass
front,2,22.5,1,21.21,4.00,-3.82,3.92,-13.63,4.16,-13.65,+0.06,-13.38,4.16,+0.26,+0.55,0.30,-13.38,+0.25,-13.35,+0.28,-13.38,+0.25,+2,1.00,1.00 to 1.00,,15851,10616,0,pass
front,2,22.5,2,23.80,5.00,-3.88,4.00,-13.67,4.25,-13.59,+0.08,-13.46,4.25,+0.21,+0.57,0.29,-13.46,+0.21,-13.43,+0.24,-13.46,+0.21,+2,1.00,1.00 to 1.00,,13244,13225,0,pass
front,2,22.5,3,26.44,6.00,-3.95,4.09,-13.69,4.35,-13.37,+0.32,-13.31,4.35,+0.38,+0.61,0.31,-13.31,+0.38,-13.33,+0.36,-13.31,+0.38,+2,1.00,1.00 to 1.00,,10627,15842,0,pass
front,2,22.5,0,18.67,7.00,-3.75,3.83,-13.78,4.08,-13.70,+0.19,-13.41,-3.99,+0.37,+0.40,0.26,-13.41,+0.37,-13.41,+0.37,-13.41,+0.37,+2,1.00,1.00 to 1.00,,8069,18399,0,pass
front,2,22.5,1,21.21,8.00,-3.80,3.90,-13.78,4.16,-13.75,+0.12,-13.31,4.16,+0.47,+0.47,0.17,-13.31,+0.47,-13.30,+0.48,-13.32,+0.46,+2,1.00,1.00 to 1.00,,5467,21002,0,pass
front,2,22.5,2,23.80,9.00,-3.87,3.98,-13.79,4.25,-13.77,+0.14,-13.63,-4.11,+0.15,+0.51,0.21,-13.63,+0.15,-13.62,+0.16,-13.63,+0.15,+2,1.00,1.00 to 1.00,,2856,23611,0,pass
front,2,22.5,3,26.44,10.00,-3.94,4.08,-13.79,4.35,-13.35,+0.49,-13.37,-4.19,+0.43,+0.59,0.37,-13.37,+0.43,-13.35,+0.45,-13.37,+0.43,+2,1.00,1.00 to 1.00,,240,26228,0,pass
front,2,22.5,3,26.44,1.94,-4.04,4.18,-12.75,4.35,-12.66,+0.50,-11.55,-5.22,+1.20,+3.28,1.61,-11.51,+1.25,-10.89,+1.86,-11.68,+1.07,+0,0.70,0.50 to 0.91,+144,21036,5183,0,pass
front,2,22.5,0,18.67,2.06,-3.85,3.93,-13.01,4.08,-13.00,+0.31,-12.86,-3.99,+0.16,+2.24,0.81,-11.43,+1.59,-10.64,+2.38,-12.90,+0.12,+2,0.72,0.50 to 0.91,-168,20830,5685,0,pass
front,2,40.1,3,45.00,1.00,-5.11,5.58,-11.62,5.69,-11.67,+0.05,-11.42,5.69,+0.20,+0.67,0.27,-11.27,+0.35,-11.08,+0.54,-11.35,+0.27,+2,0.99,0.98 to 1.00,,23544,2928,0,pass
front,2,40.1,1,38.59,3.00,-4.48,4.78,-13.25,5.07,-13.21,+0.09,-12.89,-4.74,+0.36,+0.40,0.24,-12.89,+0.37,-12.93,+0.32,-12.89,+0.36,+2,1.00,1.00 to 1.00,,18367,8101,0,pass
front,2,40.1,2,41.72,4.00,-4.65,5.01,-13.39,5.35,-13.38,+0.06,-13.45,5.35,-0.07,+0.04,0.30,-13.45,-0.07,-13.44,-0.05,-13.45,-0.07,+2,1.00,1.00 to 1.00,,15760,10708,0,pass
front,2,40.1,3,45.00,5.00,-4.87,5.33,-13.47,5.69,-13.43,+0.07,-13.21,-5.18,+0.26,+0.40,0.24,-13.21,+0.26,-13.22,+0.25,-13.21,+0.26,+2,1.00,1.00 to 1.00,,13138,13331,0,pass
front,2,40.1,0,35.60,6.00,-4.30,4.54,-13.60,4.85,-13.54,+0.08,-13.65,4.85,-0.04,+0.25,0.21,-13.65,-0.04,-13.67,-0.07,-13.65,-0.04,+2,1.00,1.00 to 1.00,,10582,15886,0,pass
front,2,40.1,1,38.59,7.00,-4.46,4.75,-13.64,5.07,-13.60,+0.06,-13.50,5.07,+0.14,+0.39,0.22,-13.50,+0.14,-13.50,+0.14,-13.50,+0.14,+2,1.00,1.00 to 1.00,,7983,18485,0,pass
front,2,40.1,2,41.72,8.00,-4.64,5.00,-13.66,5.35,-13.53,+0.14,-13.71,-4.93,-0.05,+0.61,0.28,-13.71,-0.05,-13.71,-0.06,-13.71,-0.05,+2,1.00,1.00 to 1.00,,5373,21095,0,pass
front,2,40.1,3,45.00,9.00,-4.86,5.32,-13.67,5.69,-13.67,+0.22,-13.54,5.69,+0.13,+0.37,0.21,-13.54,+0.13,-13.54,+0.13,-13.54,+0.13,+2,1.00,1.00 to 1.00,,2753,23715,0,pass
front,2,40.1,0,35.60,10.00,-4.29,4.54,-13.74,4.85,-13.54,+0.36,-13.43,4.85,+0.31,+0.66,0.30,-13.43,+0.31,-13.44,+0.30,-13.43,+0.31,+2,1.00,1.00 to 1.00,,195,26273,0,pass
front,2,40.1,0,35.60,1.94,-4.38,4.63,-13.53,-4.57,-13.26,+1.14,-13.73,-4.57,-0.20,+20.72,7.34,-11.47,+2.06,-11.41,+2.12,-13.80,-0.27,+2,0.65,0.50 to 0.90,+140,20970,5198,0,pass
front,2,40.1,3,45.00,2.06,-4.92,5.37,-13.10,5.69,-13.15,+0.57,-13.07,5.69,+0.03,+14.62,5.34,-10.87,+2.23,-12.11,+1.00,-12.94,+0.16,+0,0.68,0.50 to 0.93,-175,20683,5843,0,pass
front,4,0.0,1,-1.19,1.00,-4.16,4.15,-14.86,-4.31,-14.77,+0.10,-14.27,-4.31,+0.58,+0.58,0.37,-14.27,+0.58,-14.47,+0.39,-14.28,+0.58,+2,0.99,0.99 to 1.00,,23726,2745,0,pass
front,4,0.0,2,1.19,2.00,-3.71,3.71,-13.87,3.83,-13.70,+0.28,-13.65,3.83,+0.23,+0.46,0.24,-13.65,+0.22,-13.81,+0.06,-13.62,+0.25,+2,1.00,1.00 to 1.00,,21145,5324,0,pass
front,4,0.0,3,3.58,3.00,-3.63,3.65,-13.77,3.84,-13.76,+0.25,-13.50,-3.82,+0.27,+0.45,0.29,-13.63,+0.14,-13.30,+0.48,-13.63,+0.14,+2,0.99,0.98 to 1.00,,18574,7899,0,pass
front,4,0.0,1,-1.19,5.00,-3.60,3.60,-13.96,-3.83,-13.67,+0.35,-13.76,-3.83,+0.20,+0.52,0.25,-13.77,+0.19,-13.83,+0.13,-13.77,+0.19,+2,1.00,0.99 to 1.00,,13357,13112,0,pass
front,4,0.0,2,1.19,6.00,-3.59,3.60,-13.94,3.83,-13.74,+0.21,-13.70,3.83,+0.25,+0.66,0.32,-13.69,+0.25,-13.65,+0.29,-13.69,+0.25,+2,1.00,1.00 to 1.00,,10763,15706,0,pass
front,4,0.0,3,3.58,7.00,-3.59,3.61,-13.92,3.84,-13.84,+0.25,-13.36,3.84,+0.56,+0.69,0.41,-13.36,+0.56,-13.49,+0.44,-13.36,+0.56,+2,1.00,0.99 to 1.00,,8133,18336,0,pass
front,4,0.0,0,-3.58,8.00,-3.60,3.59,-13.92,-3.84,-13.85,+0.09,-13.70,3.82,+0.22,+0.43,0.28,-13.70,+0.22,-13.69,+0.23,-13.70,+0.22,+2,1.00,1.00 to 1.00,,5540,20929,0,pass
front,4,0.0,1,-1.19,9.00,-3.59,3.59,-13.93,-3.83,-13.64,+0.31,-13.31,3.82,+0.63,+0.64,0.30,-13.31,+0.63,-13.31,+0.62,-13.31,+0.63,+2,1.00,1.00 to 1.00,,2973,23495,0,pass
front,4,0.0,2,1.19,10.00,-3.59,3.59,-13.94,3.83,-13.69,+0.45,-13.45,3.83,+0.48,+0.48,0.28,-13.45,+0.48,-13.47,+0.47,-13.45,+0.48,+2,1.00,1.00 to 1.00,,377,26091,0,pass
front,4,0.0,0,-3.58,3.94,-3.63,3.61,-13.60,-3.84,-13.51,+0.89,-13.89,-3.84,-0.29,+24.29,12.19,-11.35,+2.25,-12.98,+0.63,-13.81,-0.21,+2,0.61,0.53 to 0.89,+135,15822,10114,0,pass
front,4,0.0,3,3.58,4.06,-3.61,3.63,-13.78,3.84,-13.72,+0.45,-13.90,3.84,-0.12,+24.85,12.91,-11.37,+2.41,-11.93,+1.85,-14.09,-0.31,+4,0.62,0.52 to 0.89,-176,15606,10938,0,pass
front,4,22.5,2,23.80,1.00,-4.33,4.46,-13.56,4.79,-13.59,+0.30,-13.43,-4.62,+0.13,+0.56,0.36,-13.43,+0.13,-13.08,+0.48,-13.40,+0.16,+2,1.00,0.99 to 1.00,,23616,2855,0,pass
front,4,22.5,3,26.44,2.00,-4.03,4.17,-13.13,4.35,-13.09,+0.19,-13.11,-4.19,+0.02,+0.31,0.18,-13.10,+0.03,-13.15,-0.02,-13.10,+0.03,+2,1.00,0.98 to 1.00,,21030,5440,0,pass
front,4,22.5,0,18.67,3.00,-3.79,3.88,-13.61,4.08,-13.57,+0.19,-13.50,4.08,+0.11,+0.23,0.20,-13.47,+0.14,-12.50,+1.11,-13.48,+0.13,+2,0.98,0.97 to 0.99,,18500,7973,0,pass
front,4,22.5,2,23.80,5.00,-3.88,4.00,-13.70,4.25,-13.73,+0.13,-13.52,-4.11,+0.17,+0.34,0.17,-13.54,+0.15,-13.49,+0.21,-13.54,+0.15,+2,1.00,0.99 to 1.00,,13238,13230,0,pass
front,4,22.5,3,26.44,6.00,-3.95,4.09,-13.71,4.35,-13.57,+0.28,-13.33,-4.19,+0.38,+0.83,0.37,-13.28,+0.43,-13.37,+0.34,-13.32,+0.39,+2,0.98,0.98 to 1.00,,10600,15869,0,pass
front,4,22.5,0,18.67,7.00,-3.75,3.83,-13.78,4.08,-13.70,+0.19,-13.55,-3.99,+0.23,+0.69,0.27,-13.55,+0.23,-13.58,+0.20,-13.55,+0.23,+2,1.00,1.00 to 1.00,,8050,18418,0,pass
front,4,22.5,1,21.21,8.00,-3.80,3.90,-13.78,4.16,-13.76,+0.07,-13.58,-4.05,+0.20,+0.52,0.26,-13.58,+0.20,-13.52,+0.26,-13.59,+0.19,+2,1.00,1.00 to 1.00,,5465,21003,0,pass
front,4,22.5,2,23.80,9.00,-3.87,3.98,-13.79,4.25,-13.66,+0.14,-13.74,-4.11,+0.05,+0.46,0.23,-13.74,+0.05,-13.73,+0.05,-13.74,+0.05,+2,1.00,1.00 to 1.00,,2855,23613,0,pass
front,4,22.5,3,26.44,10.00,-3.94,4.08,-13.79,4.35,-13.64,+0.16,-13.60,4.35,+0.20,+0.48,0.25,-13.60,+0.20,-13.60,+0.20,-13.60,+0.20,+2,1.00,1.00 to 1.00,,227,26241,0,pass
front,4,22.5,3,26.44,3.94,-3.96,4.10,-13.30,4.35,-13.22,+0.19,-13.86,4.35,-0.56,+22.20,13.59,-10.92,+2.39,-11.66,+1.64,-13.77,-0.47,-2,0.59,0.50 to 0.88,+131,15673,10200,0,pass
front,4,22.5,0,18.67,4.06,-3.77,3.85,-13.48,-3.99,-13.48,+0.08,-12.85,-3.99,+0.63,+23.84,13.61,-10.64,+2.85,-11.59,+1.89,-12.88,+0.60,+4,0.62,0.50 to 0.89,-178,15508,11038,0,pass
front,4,40.1,3,45.00,1.00,-5.11,5.58,-11.65,5.69,-11.67,+0.08,-11.75,-5.18,-0.10,+0.35,0.19,-11.75,-0.10,-11.75,-0.10,-11.76,-0.11,+2,1.00,0.99 to 1.00,,23539,2932,0,pass
front,4,40.1,0,35.60,2.00,-4.37,4.62,-13.01,4.85,-13.13,-0.04,-12.93,4.85,+0.07,+0.31,0.18,-13.01,-0.01,-12.86,+0.15,-12.90,+0.11,+2,1.00,0.98 to 1.00,,20994,5476,0,pass
front,4,40.1,1,38.59,3.00,-4.48,4.78,-13.23,5.07,-13.43,+0.29,-13.27,-4.74,-0.04,+0.40,0.23,-13.29,-0.06,-13.00,+0.23,-13.28,-0.05,+2,1.00,0.98 to 1.00,,18377,8093,0,pass
front,4,40.1,3,45.00,5.00,-4.87,5.33,-13.51,5.69,-13.40,+0.29,-13.43,-5.18,+0.08,+0.09,0.36,-13.26,+0.25,-11.93,+1.58,-13.26,+0.25,+2,0.97,0.97 to 0.99,,13069,13406,0,pass
front,4,40.1,0,35.60,6.00,-4.30,4.54,-13.60,4.85,-13.59,+0.09,-13.53,4.85,+0.07,+0.24,0.16,-13.60,-0.01,-13.60,-0.00,-13.48,+0.12,+2,1.00,0.98 to 1.00,,10547,15923,0,pass
front,4,40.1,1,38.59,7.00,-4.46,4.75,-13.64,5.07,-13.60,+0.06,-13.23,-4.74,+0.41,+0.59,0.27,-13.23,+0.41,-13.23,+0.41,-13.23,+0.41,+2,1.00,1.00 to 1.00,,7980,18488,0,pass
front,4,40.1,2,41.72,8.00,-4.64,5.00,-13.66,5.35,-13.59,+0.17,-13.39,-4.93,+0.27,+0.53,0.27,-13.39,+0.27,-13.40,+0.26,-13.39,+0.27,+2,1.00,1.00 to 1.00,,5371,21097,0,pass
front,4,40.1,3,45.00,9.00,-4.86,5.32,-13.68,5.69,-13.72,+0.23,-13.13,5.69,+0.55,+0.69,0.42,-12.99,+0.69,-12.94,+0.73,-13.14,+0.53,+2,0.98,0.98 to 1.00,,2731,23737,0,pass
front,4,40.1,0,35.60,10.00,-4.29,4.54,-13.74,4.85,-13.54,+0.35,-13.20,4.85,+0.54,+0.68,0.43,-13.20,+0.54,-13.25,+0.50,-13.20,+0.54,+2,1.00,0.98 to 1.00,,179,26289,0,pass
front,4,40.1,0,35.60,3.94,-4.31,4.56,-13.74,-4.57,-13.47,+0.59,-14.49,-4.57,-0.74,+28.61,16.78,-10.99,+2.76,-12.02,+1.73,-14.51,-0.77,+4,0.58,0.50 to 0.85,+123,15578,10188,0,pass
front,4,40.1,3,45.00,4.06,-4.88,5.33,-13.52,5.69,-13.37,+0.17,-13.58,5.69,-0.06,+39.34,18.21,-11.29,+2.23,-12.66,+0.87,-13.66,-0.13,+2,0.62,0.50 to 0.91,-193,15307,11247,0,pass
front,6,0.0,1,-1.19,1.00,-4.16,4.15,-14.86,-4.31,-14.91,+0.30,-14.68,4.30,+0.19,+0.42,0.28,-14.68,+0.19,-14.46,+0.40,-14.68,+0.19,+2,1.00,1.00 to 1.00,,23727,2745,0,pass
front,6,0.0,2,1.19,2.00,-3.71,3.71,-13.89,3.83,-13.69,+0.29,-13.59,-3.82,+0.30,+0.42,0.26,-13.59,+0.30,-13.73,+0.16,-13.58,+0.30,+2,1.00,1.00 to 1.00,,21145,5324,0,pass
front,6,0.0,3,3.58,3.00,-3.63,3.65,-13.82,3.84,-13.70,+0.16,-13.76,3.84,+0.06,+0.58,0.21,-13.88,-0.06,-13.78,+0.04,-13.81,+0.01,+2,1.00,0.98 to 1.00,,18556,7914,0,pass
front,6,0.0,0,-3.58,4.00,-3.63,3.61,-13.83,-3.84,-13.91,+0.03,-13.72,-3.84,+0.11,+0.32,0.22,-13.84,-0.01,-13.91,-0.09,-13.70,+0.13,+2,1.00,0.98 to 1.00,,15977,10493,0,pass
front,6,0.0,1,-1.19,5.00,-3.60,3.60,-13.87,-3.83,-13.63,+0.25,-13.64,3.82,+0.23,+0.66,0.31,-13.66,+0.22,-13.60,+0.27,-13.65,+0.23,+2,1.00,0.98 to 1.00,,13372,13098,0,pass
front,6,0.0,3,3.58,7.00,-3.59,3.61,-13.94,3.84,-13.76,+0.27,-13.38,3.84,+0.56,+0.56,0.37,-13.33,+0.61,-12.56,+1.38,-13.47,+0.47,+2,0.97,0.95 to 0.99,,8061,18414,0,pass
front,6,0.0,0,-3.58,8.00,-3.60,3.59,-13.94,-3.84,-13.92,+0.13,-13.76,3.82,+0.18,+0.24,0.15,-13.83,+0.12,-13.32,+0.63,-13.67,+0.27,+2,1.00,0.98 to 1.00,,5502,20969,0,pass
front,6,0.0,1,-1.19,9.00,-3.59,3.59,-13.94,-3.83,-13.63,+0.32,-13.56,3.82,+0.38,+0.60,0.37,-13.56,+0.38,-13.52,+0.42,-13.56,+0.38,+2,1.00,1.00 to 1.00,,2970,23498,0,pass
front,6,0.0,2,1.19,10.00,-3.59,3.59,-13.94,3.83,-13.69,+0.45,-13.60,3.83,+0.35,+0.79,0.40,-13.60,+0.35,-13.68,+0.27,-13.59,+0.36,+2,1.00,1.00 to 1.00,,375,26094,0,pass
front,6,0.0,0,-3.58,5.94,-3.61,3.59,-13.70,-3.84,-13.32,+0.39,-12.90,-3.84,+0.80,+107.00,40.76,-10.30,+3.40,-11.26,+2.45,-13.00,+0.71,-0,0.56,0.50 to 0.85,+125,10469,15146,0,pass
front,6,0.0,3,3.58,6.06,-3.59,3.61,-13.83,3.84,-13.54,+0.32,-13.65,3.84,+0.18,+54.44,26.22,-11.13,+2.70,-12.82,+1.01,-13.93,-0.10,+4,0.59,0.50 to 0.89,-186,10270,16289,0,pass
front,6,22.5,2,23.80,1.00,-4.33,4.46,-13.56,4.79,-13.59,+0.30,-13.30,-4.62,+0.26,+0.59,0.39,-13.30,+0.26,-13.11,+0.45,-13.27,+0.29,+2,1.00,0.99 to 1.00,,23616,2856,0,pass
front,6,22.5,3,26.44,2.00,-4.03,4.17,-13.14,4.35,-13.06,+0.18,-12.81,4.35,+0.34,+0.45,0.22,-12.82,+0.33,-12.77,+0.38,-12.82,+0.33,+2,1.00,0.99 to 1.00,,21026,5443,0,pass
front,6,22.5,0,18.67,3.00,-3.79,3.88,-13.60,4.08,-13.41,+0.31,-13.35,-3.99,+0.24,+0.73,0.42,-13.42,+0.18,-13.21,+0.38,-13.33,+0.27,+2,1.00,0.98 to 1.00,,18480,7990,0,pass
front,6,22.5,1,21.21,4.00,-3.82,3.92,-13.62,4.16,-13.58,+0.09,-13.27,4.16,+0.35,+0.40,0.23,-13.27,+0.35,-13.12,+0.50,-13.27,+0.35,+2,1.00,1.00 to 1.00,,15857,10611,0,pass
front,6,22.5,2,23.80,5.00,-3.88,4.00,-13.61,4.25,-13.76,+0.18,-13.46,4.25,+0.15,+0.37,0.19,-13.47,+0.15,-13.45,+0.16,-13.47,+0.14,+2,1.00,0.98 to 1.00,,13256,13214,0,pass
front,6,22.5,0,18.67,7.00,-3.75,3.83,-13.75,-3.99,-13.84,+0.17,-13.65,4.08,+0.11,+0.60,0.22,-13.75,+0.00,-12.65,+1.11,-13.56,+0.19,+2,0.97,0.95 to 0.99,,7969,18508,0,pass
front,6,22.5,1,21.21,8.00,-3.80,3.90,-13.79,4.16,-13.78,+0.07,-13.77,-4.05,+0.02,+0.65,0.27,-13.77,+0.02,-13.77,+0.02,-13.77,+0.02,+2,1.00,1.00 to 1.00,,5460,21009,0,pass
front,6,22.5,2,23.80,9.00,-3.87,3.98,-13.79,4.25,-13.76,+0.14,-13.54,-4.11,+0.25,+0.41,0.25,-13.54,+0.26,-13.57,+0.22,-13.54,+0.26,+2,1.00,0.99 to 1.00,,2852,23617,0,pass
front,6,22.5,3,26.44,10.00,-3.94,4.08,-13.80,4.35,-13.92,-0.10,-13.79,-4.19,+0.01,+0.21,0.20,-13.83,-0.02,-13.75,+0.05,-13.83,-0.02,+2,1.00,0.99 to 1.00,,203,26266,0,pass
front,6,22.5,3,26.44,5.94,-3.95,4.09,-13.86,4.35,-13.76,+0.10,-14.04,4.35,-0.18,+138.30,59.11,-11.32,+2.55,-10.04,+3.82,-14.25,-0.38,+6,0.56,0.50 to 0.87,+119,10304,15217,0,pass
front,6,22.5,0,18.67,6.06,-3.75,3.84,-13.63,-3.99,-13.61,+0.01,-13.22,-3.99,+0.40,+45.94,25.35,-10.51,+3.12,-12.08,+1.55,-13.14,+0.49,+4,0.59,0.50 to 0.89,-190,10160,16401,0,pass
front,6,40.1,3,45.00,1.00,-5.11,5.58,-11.66,5.69,-11.57,+0.09,-11.55,5.69,+0.11,+0.20,0.11,-11.69,-0.03,-11.36,+0.30,-11.53,+0.13,+4,1.00,0.98 to 1.00,,23539,2932,0,pass
front,6,40.1,0,35.60,2.00,-4.37,4.62,-13.00,4.85,-12.71,+0.37,-12.53,4.85,+0.48,+0.72,0.50,-12.53,+0.48,-12.33,+0.67,-12.53,+0.48,+2,1.00,0.98 to 1.00,,20990,5480,0,pass
front,6,40.1,1,38.59,3.00,-4.48,4.78,-13.24,5.07,-13.22,+0.24,-13.12,-4.74,+0.12,+0.57,0.32,-13.12,+0.12,-13.18,+0.06,-13.13,+0.11,+2,1.00,1.00 to 1.00,,18373,8095,0,pass
front,6,40.1,2,41.72,4.00,-4.65,5.01,-13.35,5.35,-13.19,+0.17,-12.84,5.35,+0.50,+0.50,0.22,-12.84,+0.50,-12.86,+0.49,-12.84,+0.50,+2,1.00,1.00 to 1.00,,15768,10700,0,pass
front,6,40.1,3,45.00,5.00,-4.87,5.33,-13.38,5.69,-13.34,+0.14,-13.43,5.69,-0.05,+0.50,0.31,-13.26,+0.12,-13.24,+0.14,-13.37,+0.01,+2,0.94,0.94 to 0.96,,13303,13182,0,pass
front,6,40.1,1,38.59,7.00,-4.46,4.75,-13.63,-4.74,-13.55,+0.09,-13.28,-4.74,+0.35,+0.35,0.21,-13.32,+0.31,-13.22,+0.41,-13.32,+0.31,+2,1.00,0.98 to 1.00,,7966,18503,0,pass
front,6,40.1,2,41.72,8.00,-4.64,5.00,-13.67,5.35,-13.68,-0.00,-13.52,5.35,+0.15,+0.26,0.17,-13.58,+0.09,-13.43,+0.24,-13.53,+0.14,+2,1.00,0.99 to 1.00,,5364,21105,0,pass
front,6,40.1,3,45.00,9.00,-4.86,5.32,-13.69,5.69,-13.68,+0.18,-13.53,-5.18,+0.16,+0.41,0.22,-13.59,+0.10,-12.22,+1.46,-13.48,+0.21,+2,1.00,0.98 to 1.00,,2683,23787,0,pass
front,6,40.1,0,35.60,10.00,-4.29,4.54,-13.74,4.85,-13.53,+0.34,-13.42,-4.57,+0.32,+0.41,0.33,-13.41,+0.33,-13.29,+0.44,-13.41,+0.33,+2,1.00,0.98 to 1.00,,146,26323,0,pass
front,6,40.1,0,35.60,5.94,-4.30,4.54,-13.48,-4.57,-13.25,+0.28,-13.16,-4.57,+0.32,+69.80,28.69,-10.79,+2.69,-10.26,+3.22,-13.32,+0.16,+2,0.54,0.50 to 0.85,+107,10181,15178,0,pass
front,6,40.1,3,45.00,6.06,-4.87,5.33,-13.66,5.69,-13.56,+0.13,-14.19,5.69,-0.53,+110.34,43.70,-11.32,+2.34,-14.12,-0.45,-14.32,-0.66,+6,0.58,0.50 to 0.91,-212,9907,16659,0,pass
front,8,0.0,1,-1.19,1.00,-4.16,4.15,-14.87,-4.31,-14.94,+0.30,-14.64,4.30,+0.23,+0.44,0.25,-14.63,+0.24,-14.39,+0.48,-14.64,+0.23,+2,1.00,1.00 to 1.00,,23727,2745,0,pass
front,8,0.0,2,1.19,2.00,-3.71,3.71,-13.89,3.83,-13.70,+0.29,-13.63,-3.82,+0.26,+0.38,0.22,-13.63,+0.26,-13.65,+0.24,-13.62,+0.27,+2,1.00,1.00 to 1.00,,21145,5324,0,pass
front,8,0.0,3,3.58,3.00,-3.63,3.65,-13.83,3.84,-13.94,+0.20,-14.00,-3.82,-0.17,+0.47,0.26,-14.04,-0.21,-13.62,+0.21,-13.90,-0.07,+2,1.00,0.98 to 1.00,,18553,7917,0,pass
front,8,0.0,0,-3.58,4.00,-3.63,3.61,-13.85,-3.84,-13.84,+0.15,-13.85,3.82,-0.01,+0.56,0.22,-13.85,-0.01,-13.86,-0.02,-13.85,-0.01,+2,1.00,0.98 to 1.00,,15966,10503,0,pass
front,8,0.0,1,-1.19,5.00,-3.60,3.60,-13.90,-3.83,-13.79,+0.25,-13.57,-3.83,+0.34,+0.34,0.18,-13.57,+0.34,-13.39,+0.52,-13.56,+0.35,+2,1.00,1.00 to 1.00,,13366,13103,0,pass
front,8,0.0,2,1.19,6.00,-3.59,3.60,-13.90,3.83,-13.93,+0.20,-13.92,-3.82,-0.02,+0.41,0.26,-13.92,-0.02,-13.71,+0.19,-13.92,-0.02,+2,1.00,0.99 to 1.00,,10774,15696,0,pass
front,8,0.0,3,3.58,7.00,-3.59,3.61,-13.83,3.84,-13.77,+0.26,-13.68,-3.82,+0.15,+0.38,0.18,-13.64,+0.19,-12.17,+1.66,-13.64,+0.19,+2,0.95,0.94 to 0.97,,8307,18177,0,pass
front,8,0.0,1,-1.19,9.00,-3.59,3.59,-13.93,-3.83,-13.72,+0.37,-13.52,3.82,+0.41,+0.44,0.29,-13.54,+0.39,-13.58,+0.35,-13.54,+0.39,+2,1.00,0.98 to 1.00,,2957,23513,0,pass
front,8,0.0,2,1.19,10.00,-3.59,3.59,-13.95,3.83,-13.69,+0.34,-13.52,3.83,+0.43,+0.43,0.25,-13.55,+0.40,-13.53,+0.42,-13.55,+0.40,+2,1.00,0.99 to 1.00,,368,26101,0,pass
front,8,0.0,0,-3.58,7.94,-3.60,3.59,-13.84,-3.84,-13.80,+0.38,-13.86,-3.84,-0.02,+107.16,40.93,-11.18,+2.66,-12.44,+1.40,-13.83,+0.01,+6,0.55,0.50 to 0.86,+116,5114,20179,0,pass
front,8,0.0,3,3.58,8.06,-3.59,3.60,-13.85,3.84,-13.71,+1.99,-13.90,3.84,-0.04,+226.64,98.75,-10.82,+3.04,-14.20,-0.35,-14.01,-0.15,+6,0.58,0.50 to 0.89,-196,4923,21643,0,pass
front,8,22.5,2,23.80,1.00,-4.33,4.46,-13.57,4.79,-13.59,+0.30,-13.36,-4.62,+0.21,+0.53,0.35,-13.36,+0.21,-13.27,+0.30,-13.32,+0.25,+2,1.00,0.99 to 1.00,,23616,2856,0,pass
front,8,22.5,3,26.44,2.00,-4.03,4.17,-13.15,4.35,-13.07,+0.08,-12.96,-4.19,+0.19,+0.67,0.30,-13.06,+0.10,-12.65,+0.50,-13.00,+0.15,+2,0.99,0.99 to 1.00,,21025,5444,0,pass
front,8,22.5,0,18.67,3.00,-3.79,3.88,-13.59,4.08,-13.60,+0.11,-13.31,4.08,+0.28,+0.28,0.24,-13.31,+0.28,-13.59,+0.01,-13.30,+0.29,+2,1.00,0.99 to 1.00,,18476,7994,0,pass
front,8,22.5,1,21.21,4.00,-3.82,3.92,-13.62,4.16,-13.65,+0.15,-13.68,-4.05,-0.05,+0.33,0.19,-13.68,-0.06,-13.57,+0.05,-13.68,-0.05,+2,1.00,1.00 to 1.00,,15856,10612,0,pass
front,8,22.5,2,23.80,5.00,-3.88,4.00,-13.64,4.25,-13.60,+0.11,-13.68,-4.11,-0.04,+0.21,0.14,-13.68,-0.04,-13.72,-0.08,-13.68,-0.04,+2,1.00,1.00 to 1.00,,13250,13219,0,pass
front,8,22.5,3,26.44,6.00,-3.95,4.09,-13.63,4.35,-13.54,+0.11,-13.37,4.35,+0.27,+0.43,0.30,-13.40,+0.23,-13.22,+0.41,-13.38,+0.25,+2,0.99,0.97 to 0.99,,10713,15760,0,pass
front,8,22.5,0,18.67,7.00,-3.75,3.83,-13.81,4.08,-13.62,+0.37,-13.87,4.08,-0.06,+0.24,0.27,-13.91,-0.10,-13.00,+0.81,-13.82,-0.01,+2,0.94,0.92 to 0.96,,8247,18238,0,pass
front,8,22.5,2,23.80,9.00,-3.87,3.98,-13.80,-4.11,-13.77,+0.17,-13.74,-4.11,+0.06,+0.35,0.19,-13.73,+0.07,-13.60,+0.21,-13.73,+0.07,+2,0.99,0.98 to 1.00,,2835,23634,0,pass
front,8,22.5,3,26.44,10.00,-3.94,4.08,-13.81,6.03,-13.36,+0.62,-13.02,-4.19,+0.79,+0.80,3.24,-13.08,+0.73,-12.82,+0.99,-13.08,+0.73,+2,0.98,0.97 to 0.99,,133,26340,6,pass
front,8,22.5,3,26.44,7.94,-3.94,4.08,-13.88,4.35,-13.75,+0.59,-13.61,4.35,+0.27,+251.00,90.43,-10.94,+2.94,-12.65,+1.23,-13.87,+0.01,+2,0.53,0.50 to 0.87,+107,4933,20233,0,pass
front,8,22.5,0,18.67,8.06,-3.75,3.83,-13.70,-3.99,-13.71,+0.15,-13.47,-3.99,+0.24,+64.40,27.20,-10.71,+2.99,-13.51,+0.19,-13.24,+0.47,+8,0.58,0.50 to 0.88,-202,4802,21767,0,pass
front,8,40.1,3,45.00,1.00,-5.11,5.58,-11.66,5.69,-11.73,+0.20,-11.47,-5.18,+0.20,+0.41,0.25,-11.46,+0.20,-11.55,+0.11,-11.46,+0.20,+2,1.00,1.00 to 1.00,,23538,2932,0,pass
front,8,40.1,0,35.60,2.00,-4.37,4.62,-13.00,4.85,-12.92,+0.35,-12.95,-4.57,+0.04,+0.71,0.40,-12.95,+0.04,-13.06,-0.06,-12.96,+0.04,+2,1.00,1.00 to 1.00,,20988,5481,0,pass
front,8,40.1,1,38.59,3.00,-4.48,4.78,-13.24,5.07,-13.09,+0.25,-13.08,-4.74,+0.15,+0.54,0.23,-13.08,+0.15,-13.06,+0.18,-13.09,+0.15,+2,1.00,1.00 to 1.00,,18373,8096,0,pass
front,8,40.1,2,41.72,4.00,-4.65,5.01,-13.35,5.35,-13.19,+0.20,-13.09,5.35,+0.26,+0.45,0.26,-13.09,+0.26,-13.12,+0.23,-13.09,+0.26,+2,1.00,1.00 to 1.00,,15766,10702,0,pass
front,8,40.1,3,45.00,5.00,-4.87,5.33,-13.42,5.69,-13.42,+0.26,-12.98,5.69,+0.44,+0.44,0.28,-13.05,+0.37,-13.36,+0.06,-13.02,+0.40,+2,1.00,0.98 to 1.00,,13219,13253,0,pass
front,8,40.1,0,35.60,6.00,-4.30,4.54,-13.62,4.85,-13.50,+0.16,-13.61,-4.57,+0.01,+0.60,0.32,-13.61,+0.02,-12.49,+1.13,-13.61,+0.01,+2,0.97,0.97 to 0.99,,10697,15778,0,pass
front,8,40.1,1,38.59,7.00,-4.46,4.75,-13.62,5.07,-13.59,+0.12,-13.52,-4.74,+0.10,+0.67,0.40,-13.36,+0.26,-13.34,+0.28,-13.49,+0.13,+2,0.98,0.98 to 1.00,,8014,18458,0,pass
front,8,40.1,3,45.00,9.00,-4.86,5.32,-13.72,-5.18,-13.65,+0.19,-13.80,-5.18,-0.08,+0.50,0.32,-13.71,+0.01,-10.89,+2.83,-13.72,-0.01,+2,0.91,0.89 to 0.96,,2483,24005,0,pass
front,8,40.1,0,35.60,10.00,-4.29,4.54,-11.94,-4.57,-12.00,+0.38,-11.66,-5.13,+0.28,+131.26,42.40,-11.67,+0.27,-11.75,+0.19,-11.57,+0.36,+2,0.97,0.97 to 0.99,,54,26420,8,pass
front,8,40.1,0,35.60,7.94,-4.30,4.54,-13.60,-4.57,-13.47,+0.46,-14.18,-4.57,-0.58,+74.74,31.87,-11.07,+2.53,-13.38,+0.22,-14.08,-0.49,+4,0.52,0.50 to 0.86,+91,4782,20167,0,pass
front,8,40.1,3,45.00,8.06,-4.86,5.32,-13.74,5.69,-13.46,+0.28,-14.27,5.69,-0.53,+63.93,26.28,-11.13,+2.61,-10.73,+3.01,-14.28,-0.54,+6,0.56,0.50 to 0.90,-231,4500,22072,0,pass
front,9.5,0.0,1,-1.19,1.00,-4.16,4.15,-14.87,-4.31,-14.95,+0.31,-14.57,-4.31,+0.30,+0.60,0.30,-14.57,+0.30,-14.35,+0.52,-14.55,+0.32,+2,1.00,1.00 to 1.00,,23727,2745,0,pass
front,9.5,0.0,2,1.19,2.00,-3.71,3.71,-13.89,3.83,-13.69,+0.29,-13.53,-3.82,+0.36,+0.45,0.22,-13.53,+0.36,-13.64,+0.25,-13.53,+0.36,+2,1.00,1.00 to 1.00,,21145,5324,0,pass
front,9.5,0.0,3,3.58,3.00,-3.63,3.65,-13.83,3.84,-13.69,+0.15,-13.52,3.84,+0.31,+0.36,0.20,-13.64,+0.19,-12.53,+1.31,-13.47,+0.36,+2,1.00,0.98 to 1.00,,18552,7918,0,pass
front,9.5,0.0,0,-3.58,4.00,-3.63,3.61,-13.85,-3.84,-13.85,+0.03,-13.60,3.82,+0.25,+0.33,0.19,-13.55,+0.30,-13.55,+0.30,-13.68,+0.18,+2,0.99,0.99 to 1.00,,15963,10506,0,pass
front,9.5,0.0,1,-1.19,5.00,-3.60,3.60,-13.91,-3.83,-13.83,+0.20,-13.73,-3.83,+0.18,+0.30,0.18,-13.73,+0.18,-13.74,+0.17,-13.73,+0.18,+2,1.00,1.00 to 1.00,,13366,13103,0,pass
front,9.5,0.0,2,1.19,6.00,-3.59,3.60,-13.90,3.83,-13.64,+0.30,-13.61,-3.82,+0.29,+0.60,0.33,-13.72,+0.19,-13.97,-0.07,-13.62,+0.29,+2,1.00,0.99 to 1.00,,10771,15698,0,pass
front,9.5,0.0,3,3.58,7.00,-3.59,3.61,-13.87,3.84,-13.59,+0.27,-13.57,-3.82,+0.29,+0.42,0.30,-13.61,+0.25,-13.50,+0.37,-13.59,+0.27,+2,0.99,0.98 to 1.00,,8227,18245,0,pass
front,9.5,0.0,0,-3.58,8.00,-3.60,3.59,-13.85,-3.84,-13.86,+0.10,-13.64,3.82,+0.21,+0.85,0.40,-13.64,+0.21,-13.47,+0.39,-13.62,+0.23,+2,0.97,0.95 to 0.97,,5695,20784,0,pass
front,9.5,0.0,1,-1.19,9.00,-3.59,3.59,-13.86,-3.83,-13.63,+0.24,-13.53,-3.83,+0.33,+0.83,0.35,-13.33,+0.53,-12.05,+1.81,-13.49,+0.37,+2,0.95,0.95 to 1.00,,3033,23446,0,pass
front,9.5,0.0,2,1.19,10.00,-3.59,3.59,-13.94,-3.82,-13.82,+0.30,-13.71,-3.82,+0.23,+46.54,17.59,-13.70,+0.24,-12.99,+0.95,-13.86,+0.08,+2,0.97,0.95 to 0.99,,335,26141,7,pass
front,9.5,0.0,0,-3.58,9.44,-3.60,3.59,-13.85,-3.84,-13.71,+0.64,-13.52,-3.84,+0.33,+60.55,24.74,-10.76,+3.09,-11.63,+2.23,-13.69,+0.16,+2,0.53,0.50 to 0.87,+108,1098,23953,2,pass
front,9.5,0.0,3,3.58,9.56,-3.59,3.60,-13.87,3.84,-13.71,+1.77,-14.08,3.84,-0.22,+207.62,95.95,-11.06,+2.81,-13.36,+0.50,-14.04,-0.17,+2,0.56,0.50 to 0.89,-204,911,25660,3,pass
front,9.5,22.5,2,23.80,1.00,-4.33,4.46,-13.57,4.79,-13.58,+0.30,-13.62,-4.62,-0.05,+0.38,0.22,-13.62,-0.05,-13.57,-0.01,-13.58,-0.01,+2,1.00,0.99 to 1.00,,23616,2856,0,pass
front,9.5,22.5,3,26.44,2.00,-4.03,4.17,-13.15,4.35,-13.12,+0.18,-12.94,-4.19,+0.21,+0.53,0.29,-12.94,+0.21,-12.87,+0.28,-12.94,+0.21,+2,1.00,1.00 to 1.00,,21025,5445,0,pass
front,9.5,22.5,0,18.67,3.00,-3.79,3.88,-13.59,4.08,-13.62,+0.07,-13.54,4.08,+0.05,+0.05,0.15,-13.54,+0.05,-13.25,+0.34,-13.53,+0.06,+2,1.00,0.99 to 1.00,,18475,7995,0,pass
front,9.5,22.5,1,21.21,4.00,-3.82,3.92,-13.63,4.16,-13.64,+0.16,-13.55,-4.05,+0.08,+0.37,0.17,-13.55,+0.08,-13.47,+0.16,-13.55,+0.08,+2,1.00,1.00 to 1.00,,15855,10613,0,pass
front,9.5,22.5,2,23.80,5.00,-3.88,4.00,-13.65,4.25,-13.60,+0.11,-13.12,-4.11,+0.52,+0.59,0.30,-13.12,+0.52,-13.10,+0.54,-13.12,+0.52,+2,1.00,1.00 to 1.00,,13249,13220,0,pass
front,9.5,22.5,3,26.44,6.00,-3.95,4.09,-13.65,4.35,-13.29,+0.35,-13.22,-4.19,+0.43,+0.49,0.25,-13.06,+0.59,-13.34,+0.31,-13.15,+0.49,+2,0.99,0.98 to 1.00,,10688,15783,0,pass
front,9.5,22.5,0,18.67,7.00,-3.75,3.83,-13.80,4.08,-13.79,+0.32,-13.81,-3.99,-0.01,+0.83,0.29,-13.77,+0.03,-14.09,-0.29,-13.67,+0.13,+2,0.99,0.97 to 0.99,,8157,18315,0,pass
front,9.5,22.5,1,21.21,8.00,-3.80,3.90,-13.78,4.16,-13.80,+0.11,-13.45,-4.05,+0.32,+0.43,0.24,-13.43,+0.34,-13.47,+0.30,-13.58,+0.19,+2,0.98,0.98 to 1.00,,5486,20984,0,pass
front,9.5,22.5,2,23.80,9.00,-3.87,3.98,-13.72,4.25,-13.74,+0.32,-13.51,-4.11,+0.21,+0.34,0.21,-13.45,+0.27,-13.32,+0.40,-13.38,+0.34,+2,0.96,0.95 to 0.99,,2925,23556,0,pass
front,9.5,22.5,3,26.44,10.00,,,,,,,,,,,,,,,,,,,,,,,26656,13,"not judged (echo ends at bit 26656, past the last bit of the window, 26623)"
front,9.5,22.5,3,26.44,9.44,-3.94,4.08,-13.89,4.35,-13.85,+0.70,-13.58,4.35,+0.31,+152.38,69.25,-10.81,+3.08,-10.39,+3.50,-13.69,+0.20,-6,0.53,0.50 to 0.88,+98,904,23996,5,pass
front,9.5,22.5,0,18.67,9.56,-3.75,3.83,-13.62,-4.97,-13.41,+0.21,-13.36,-3.99,+0.26,+256.43,105.84,-10.30,+3.32,-12.46,+1.17,-13.25,+0.37,+0,0.56,0.50 to 0.88,-211,781,25791,5,pass
front,9.5,40.1,3,45.00,1.00,-5.11,5.58,-11.67,5.69,-11.73,+0.20,-11.47,5.69,+0.20,+0.46,0.27,-11.47,+0.20,-11.32,+0.35,-11.47,+0.20,+2,1.00,1.00 to 1.00,,23538,2933,0,pass
front,9.5,40.1,0,35.60,2.00,-4.37,4.62,-13.00,4.85,-12.71,+0.35,-12.77,4.85,+0.23,+0.35,0.25,-12.77,+0.23,-12.80,+0.20,-12.77,+0.23,+2,1.00,1.00 to 1.00,,20987,5482,0,pass
front,9.5,40.1,1,38.59,3.00,-4.48,4.78,-13.24,5.07,-13.22,+0.24,-13.03,5.07,+0.21,+0.83,0.37,-13.03,+0.21,-13.07,+0.17,-13.04,+0.20,+2,1.00,1.00 to 1.00,,18373,8096,0,pass
front,9.5,40.1,2,41.72,4.00,-4.65,5.01,-13.36,5.35,-13.28,+0.18,-13.15,-4.93,+0.21,+0.35,0.23,-13.15,+0.21,-13.16,+0.20,-13.15,+0.21,+2,1.00,1.00 to 1.00,,15766,10703,0,pass
front,9.5,40.1,3,45.00,5.00,-4.87,5.33,-13.43,5.69,-13.45,+0.14,-13.57,5.69,-0.14,+0.09,0.22,-13.41,+0.02,-13.62,-0.20,-13.55,-0.12,+2,0.98,0.98 to 1.00,,13205,13266,0,pass
front,9.5,40.1,0,35.60,6.00,-4.30,4.54,-13.62,4.85,-13.61,+0.12,-13.16,-4.57,+0.45,+0.57,0.35,-13.24,+0.37,-12.56,+1.05,-13.10,+0.52,+2,1.00,0.98 to 1.00,,10663,15808,0,pass
front,9.5,40.1,1,38.59,7.00,-4.46,4.75,-13.63,5.07,-13.54,+0.15,-13.24,-4.74,+0.39,+0.45,0.29,-13.26,+0.37,-13.37,+0.26,-13.26,+0.37,+2,1.00,0.98 to 1.00,,7998,18471,0,pass
front,9.5,40.1,2,41.72,8.00,-4.64,5.00,-13.62,5.35,-13.53,+0.24,-13.60,-4.93,+0.02,+0.58,0.27,-13.65,-0.03,-13.58,+0.04,-13.49,+0.13,+2,1.00,0.98 to 1.00,,5402,21069,0,pass
front,9.5,40.1,3,45.00,9.00,-4.86,5.32,-13.59,5.69,-13.40,+0.28,-13.59,5.69,+0.00,+1.63,0.66,-12.23,+1.36,-7.39,+6.20,-13.49,+0.10,+2,0.76,0.59 to 0.92,,3395,23144,0,pass
front,9.5,40.1,0,35.60,10.00,,,,,,,,,,,,,,,,,,,,,,,26807,14,"not judged (echo ends at bit 26807, past the last bit of the window, 26623)"
front,9.5,40.1,0,35.60,9.44,-4.30,4.54,-12.30,-5.13,-12.28,+0.54,-12.73,-4.57,-0.43,+38.39,19.22,-9.28,+3.02,-11.36,+0.94,-12.79,-0.49,+2,0.52,0.50 to 0.87,+79,733,23909,6,pass
front,9.5,40.1,3,45.00,9.56,-4.86,5.32,-58.37,-7.62,-58.27,+0.10,-20.00,-5.18,+38.36,+296.11,210.49,-21.11,+37.26,-20.43,+37.94,-19.78,+38.58,-0,0.55,0.50 to 0.85,-244,443,26133,9,miss
behind,1,0.0,1,-1.19,1.00,-4.16,4.15,-14.90,-4.31,-14.76,+0.14,-14.40,-4.31,+0.50,+0.50,0.36,-14.40,+0.50,-14.41,+0.49,-14.42,+0.48,+2,0.99,0.99 to 1.00,,23726,2745,0,pass
behind,1,0.0,2,1.19,2.00,-3.71,3.71,-13.91,3.83,-13.68,+0.31,-13.47,-3.82,+0.44,+0.67,0.36,-13.47,+0.44,-13.57,+0.34,-13.46,+0.45,+2,1.00,1.00 to 1.00,,21144,5325,0,pass
behind,1,0.0,3,3.58,3.00,-3.63,3.65,-13.87,3.84,-13.84,+0.15,-13.61,3.84,+0.26,+0.64,0.29,-13.61,+0.26,-13.62,+0.24,-13.61,+0.26,+2,1.00,1.00 to 1.00,,18541,7927,0,pass
behind,1,0.0,0,-3.58,4.00,-3.63,3.61,-13.88,-3.84,-13.88,+0.30,-13.81,3.82,+0.07,+0.78,0.27,-13.81,+0.07,-13.83,+0.06,-13.81,+0.07,+2,1.00,1.00 to 1.00,,15946,10522,0,pass
behind,1,0.0,1,-1.19,5.00,-3.60,3.60,-13.93,-3.83,-13.82,+0.11,-13.78,3.82,+0.15,+0.23,0.11,-13.78,+0.15,-13.88,+0.05,-13.77,+0.16,+2,1.00,1.00 to 1.00,,13362,13106,0,pass
behind,1,0.0,2,1.19,6.00,-3.59,3.60,-13.92,3.83,-13.75,+0.29,-13.65,3.83,+0.28,+0.50,0.25,-13.65,+0.28,-13.87,+0.05,-13.65,+0.28,+2,1.00,1.00 to 1.00,,10766,15702,0,pass
behind,1,0.0,3,3.58,7.00,-3.59,3.61,-13.91,3.84,-13.88,+0.10,-13.67,3.84,+0.24,+0.36,0.21,-13.67,+0.24,-13.66,+0.24,-13.67,+0.24,+2,1.00,1.00 to 1.00,,8158,18310,0,pass
behind,1,0.0,0,-3.58,8.00,-3.60,3.59,-13.91,-3.84,-13.91,+0.08,-13.61,-3.84,+0.31,+0.44,0.24,-13.61,+0.31,-13.59,+0.33,-13.61,+0.31,+2,1.00,1.00 to 1.00,,5562,20906,0,pass
behind,1,0.0,1,-1.19,9.00,-3.59,3.59,-13.93,-3.83,-13.64,+0.31,-13.69,3.82,+0.23,+0.55,0.30,-13.69,+0.23,-13.68,+0.25,-13.69,+0.23,+2,1.00,1.00 to 1.00,,2975,23492,0,pass
behind,1,0.0,2,1.19,10.00,-3.59,3.59,-13.94,3.83,-13.69,+0.45,-13.64,3.83,+0.30,+0.58,0.31,-13.64,+0.30,-13.62,+0.32,-13.64,+0.30,+2,1.00,1.00 to 1.00,,379,26089,0,pass
behind,1,22.5,2,23.80,1.00,-4.33,4.46,-13.59,4.79,-13.29,+0.30,-13.20,4.79,+0.39,+0.70,0.35,-13.20,+0.39,-13.25,+0.34,-13.19,+0.41,+2,1.00,1.00 to 1.00,,23615,2856,0,pass
behind,1,22.5,3,26.44,2.00,-4.03,4.17,-13.19,4.35,-13.13,+0.18,-12.93,-4.19,+0.26,+0.40,0.24,-12.93,+0.26,-12.82,+0.37,-12.93,+0.26,+2,1.00,1.00 to 1.00,,21018,5450,0,pass
behind,1,22.5,0,18.67,3.00,-3.79,3.88,-13.58,4.08,-13.55,+0.17,-13.31,4.08,+0.27,+0.55,0.28,-13.31,+0.27,-13.13,+0.45,-13.30,+0.28,+2,1.00,1.00 to 1.00,,18463,8006,0,pass
behind,1,22.5,1,21.21,4.00,-3.82,3.92,-13.63,4.16,-13.56,+0.07,-13.50,-4.05,+0.14,+0.66,0.25,-13.50,+0.14,-13.51,+0.13,-13.49,+0.15,+2,1.00,1.00 to 1.00,,15853,10615,0,pass
behind,1,22.5,2,23.80,5.00,-3.88,4.00,-13.66,4.25,-13.59,+0.07,-13.33,4.25,+0.33,+0.33,0.21,-13.33,+0.33,-13.35,+0.31,-13.33,+0.33,+2,1.00,1.00 to 1.00,,13245,13223,0,pass
behind,1,22.5,3,26.44,6.00,-3.95,4.09,-13.68,4.35,-13.37,+0.31,-13.42,4.35,+0.27,+0.43,0.31,-13.42,+0.27,-13.40,+0.28,-13.42,+0.27,+2,1.00,1.00 to 1.00,,10638,15830,0,pass
behind,1,22.5,0,18.67,7.00,-3.75,3.83,-13.78,4.08,-13.57,+0.21,-13.47,4.08,+0.31,+0.40,0.27,-13.47,+0.31,-13.47,+0.31,-13.47,+0.31,+2,1.00,1.00 to 1.00,,8079,18389,0,pass
behind,1,22.5,1,21.21,8.00,-3.80,3.90,-13.79,4.16,-13.82,+0.12,-13.41,-4.05,+0.38,+0.41,0.24,-13.41,+0.38,-13.47,+0.32,-13.42,+0.37,+2,1.00,1.00 to 1.00,,5468,21001,0,pass
behind,1,22.5,2,23.80,9.00,-3.87,3.98,-13.78,4.25,-13.78,+0.15,-13.38,-4.11,+0.41,+0.43,0.26,-13.38,+0.41,-13.38,+0.40,-13.38,+0.41,+0,1.00,1.00 to 1.00,,2857,23610,0,pass
behind,1,22.5,3,26.44,10.00,-3.94,4.08,-13.79,4.35,-13.64,+0.16,-13.45,4.35,+0.34,+0.58,0.31,-13.45,+0.34,-13.45,+0.34,-13.45,+0.34,+2,1.00,1.00 to 1.00,,250,26218,0,pass
behind,1,40.1,3,45.00,1.00,-5.11,5.58,-11.70,5.69,-11.63,+0.10,-11.58,5.69,+0.12,+0.21,0.13,-11.58,+0.12,-11.60,+0.10,-11.57,+0.13,+2,1.00,1.00 to 1.00,,23535,2935,0,pass
behind,1,40.1,0,35.60,2.00,-4.37,4.62,-12.99,4.85,-12.72,+0.35,-12.71,4.85,+0.27,+0.56,0.38,-12.71,+0.27,-12.70,+0.28,-12.71,+0.27,+2,1.00,1.00 to 1.00,,20979,5489,0,pass
behind,1,40.1,1,38.59,3.00,-4.48,4.78,-13.24,5.07,-13.21,+0.45,-13.02,-4.74,+0.22,+0.72,0.35,-13.02,+0.22,-12.97,+0.28,-13.01,+0.23,+2,1.00,1.00 to 1.00,,18370,8098,0,pass
behind,1,40.1,2,41.72,4.00,-4.65,5.01,-13.37,5.35,-13.38,-0.01,-12.82,5.35,+0.55,+0.55,0.27,-12.82,+0.55,-12.81,+0.56,-12.82,+0.55,+0,1.00,1.00 to 1.00,,15762,10706,0,pass
behind,1,40.1,3,45.00,5.00,-4.87,5.33,-13.46,5.69,-13.43,+0.14,-13.34,5.69,+0.12,+0.46,0.20,-13.34,+0.12,-13.35,+0.11,-13.34,+0.12,+2,1.00,1.00 to 1.00,,13157,13311,0,pass
behind,1,40.1,0,35.60,6.00,-4.30,4.54,-13.61,4.85,-13.54,+0.09,-13.22,4.85,+0.38,+0.38,0.22,-13.22,+0.38,-13.23,+0.38,-13.22,+0.38,+2,1.00,1.00 to 1.00,,10598,15871,0,pass
behind,1,40.1,1,38.59,7.00,-4.46,4.75,-13.63,5.07,-13.55,+0.12,-13.26,-4.74,+0.37,+0.41,0.19,-13.26,+0.37,-13.26,+0.37,-13.26,+0.37,+2,1.00,1.00 to 1.00,,7984,18483,0,pass
behind,1,40.1,2,41.72,8.00,-4.64,5.00,-13.66,5.35,-13.53,+0.14,-13.36,5.35,+0.30,+0.45,0.28,-13.36,+0.30,-13.36,+0.30,-13.36,+0.30,+2,1.00,1.00 to 1.00,,5375,21093,0,pass
behind,1,40.1,3,45.00,9.00,-4.86,5.32,-13.67,5.69,-13.68,+0.22,-13.62,5.69,+0.05,+0.38,0.21,-13.62,+0.05,-13.63,+0.04,-13.62,+0.05,+2,1.00,1.00 to 1.00,,2769,23699,0,pass
behind,1,40.1,0,35.60,10.00,-4.29,4.54,-13.74,4.85,-13.54,+0.35,-13.44,4.85,+0.30,+0.39,0.25,-13.44,+0.30,-13.43,+0.32,-13.44,+0.30,+2,1.00,1.00 to 1.00,,209,26259,0,pass
behind,2,0.0,1,-1.19,1.00,-4.16,4.15,-14.89,-4.31,-15.07,+0.31,-14.89,4.30,-0.00,+0.21,0.17,-14.89,-0.00,-15.09,-0.20,-14.89,-0.00,+2,1.00,1.00 to 1.00,,23727,2745,0,pass
behind,2,0.0,2,1.19,2.00,-3.71,3.71,-13.90,3.83,-13.67,+0.30,-13.48,3.83,+0.42,+0.44,0.30,-13.48,+0.42,-13.53,+0.37,-13.47,+0.43,+2,1.00,1.00 to 1.00,,21144,5325,0,pass
behind,2,0.0,3,3.58,3.00,-3.63,3.65,-13.86,3.84,-13.83,+0.45,-13.76,3.84,+0.10,+0.56,0.31,-13.76,+0.10,-13.70,+0.17,-13.76,+0.10,+2,1.00,1.00 to 1.00,,18543,7926,0,pass
behind,2,0.0,0,-3.58,4.00,-3.63,3.61,-13.88,-3.84,-13.88,+0.16,-13.44,3.82,+0.44,+0.51,0.32,-13.44,+0.44,-13.46,+0.42,-13.44,+0.44,+2,1.00,1.00 to 1.00,,15948,10520,0,pass
behind,2,0.0,1,-1.19,5.00,-3.60,3.60,-13.92,-3.83,-13.72,+0.31,-13.78,-3.83,+0.14,+0.40,0.21,-13.78,+0.14,-13.77,+0.15,-13.78,+0.14,+2,1.00,1.00 to 1.00,,13363,13106,0,pass
behind,2,0.0,2,1.19,6.00,-3.59,3.60,-13.92,3.83,-13.74,+0.21,-13.70,-3.82,+0.22,+0.45,0.24,-13.70,+0.22,-13.73,+0.19,-13.70,+0.22,+2,1.00,1.00 to 1.00,,10767,15702,0,pass
behind,2,0.0,3,3.58,7.00,-3.59,3.61,-13.91,3.84,-13.88,+0.10,-13.62,-3.82,+0.29,+0.50,0.31,-13.62,+0.29,-13.61,+0.30,-13.62,+0.29,+2,1.00,1.00 to 1.00,,8160,18308,0,pass
behind,2,0.0,0,-3.58,8.00,-3.60,3.59,-13.91,-3.84,-13.91,+0.07,-13.65,-3.84,+0.26,+0.26,0.19,-13.65,+0.26,-13.64,+0.27,-13.65,+0.26,+2,1.00,1.00 to 1.00,,5564,20905,0,pass
behind,2,0.0,1,-1.19,9.00,-3.59,3.59,-13.93,-3.83,-13.61,+0.33,-13.59,-3.83,+0.35,+0.61,0.37,-13.59,+0.35,-13.58,+0.36,-13.59,+0.35,+2,1.00,1.00 to 1.00,,2976,23492,0,pass
behind,2,0.0,2,1.19,10.00,-3.59,3.59,-13.93,3.83,-13.83,+0.22,-13.64,-3.82,+0.29,+0.35,0.23,-13.64,+0.29,-13.63,+0.30,-13.64,+0.29,+2,1.00,1.00 to 1.00,,379,26089,0,pass
behind,2,22.5,2,23.80,1.00,-4.33,4.46,-13.58,4.79,-13.57,+0.31,-13.56,4.79,+0.03,+0.31,0.20,-13.56,+0.03,-13.51,+0.08,-13.56,+0.02,+2,1.00,1.00 to 1.00,,23616,2856,0,pass
behind,2,22.5,3,26.44,2.00,-4.03,4.17,-13.18,4.35,-13.11,+0.19,-13.05,-4.19,+0.13,+0.40,0.30,-13.05,+0.13,-13.21,-0.03,-13.04,+0.14,+2,1.00,1.00 to 1.00,,21020,5449,0,pass
behind,2,22.5,0,18.67,3.00,-3.79,3.88,-13.58,4.08,-13.44,+0.27,-13.26,4.08,+0.32,+0.54,0.30,-13.26,+0.32,-13.27,+0.32,-13.26,+0.32,+2,1.00,1.00 to 1.00,,18465,8004,0,pass
behind,2,22.5,1,21.21,4.00,-3.82,3.92,-13.63,4.16,-13.64,+0.07,-13.63,4.16,-0.00,+0.28,0.21,-13.63,-0.00,-13.62,+0.01,-13.63,-0.00,+2,1.00,1.00 to 1.00,,15853,10615,0,pass
behind,2,22.5,2,23.80,5.00,-3.88,4.00,-13.66,4.25,-13.60,+0.11,-13.42,-4.11,+0.24,+0.42,0.21,-13.42,+0.24,-13.41,+0.25,-13.42,+0.24,+2,1.00,1.00 to 1.00,,13245,13223,0,pass
behind,2,22.5,3,26.44,6.00,-3.95,4.09,-13.68,4.35,-13.37,+0.31,-13.26,4.35,+0.42,+0.42,0.27,-13.26,+0.42,-13.25,+0.43,-13.26,+0.42,+2,1.00,1.00 to 1.00,,10640,15828,0,pass
behind,2,22.5,0,18.67,7.00,-3.75,3.83,-13.79,4.08,-13.57,+0.21,-13.58,4.08,+0.21,+0.50,0.26,-13.58,+0.21,-13.58,+0.21,-13.58,+0.21,+2,1.00,1.00 to 1.00,,8081,18387,0,pass
behind,2,22.5,1,21.21,8.00,-3.80,3.90,-13.79,4.16,-13.78,+0.06,-13.59,4.16,+0.20,+0.55,0.24,-13.59,+0.20,-13.59,+0.20,-13.59,+0.20,+2,1.00,1.00 to 1.00,,5468,21000,0,pass
behind,2,22.5,2,23.80,9.00,-3.87,3.98,-13.79,4.25,-13.67,+0.14,-13.56,-4.11,+0.22,+0.38,0.28,-13.56,+0.22,-13.56,+0.22,-13.56,+0.22,+2,1.00,1.00 to 1.00,,2858,23610,0,pass
behind,2,22.5,3,26.44,10.00,-3.94,4.08,-13.79,4.35,-13.35,+0.49,-13.60,-4.19,+0.18,+0.55,0.37,-13.60,+0.18,-13.59,+0.19,-13.60,+0.18,+2,1.00,1.00 to 1.00,,253,26215,0,pass
behind,2,40.1,3,45.00,1.00,-5.11,5.58,-11.69,5.69,-11.63,+0.09,-11.55,5.69,+0.15,+0.30,0.20,-11.55,+0.15,-11.24,+0.45,-11.54,+0.15,+2,1.00,1.00 to 1.00,,23536,2935,0,pass
behind,2,40.1,0,35.60,2.00,-4.37,4.62,-12.99,4.85,-12.89,+0.30,-12.94,-4.57,+0.05,+0.61,0.36,-12.94,+0.05,-12.74,+0.25,-12.94,+0.05,+2,1.00,1.00 to 1.00,,20981,5488,0,pass
behind,2,40.1,1,38.59,3.00,-4.48,4.78,-13.24,5.07,-13.09,+0.23,-12.91,-4.74,+0.34,+0.46,0.26,-12.91,+0.34,-12.90,+0.34,-12.91,+0.33,+2,1.00,1.00 to 1.00,,18371,8098,0,pass
behind,2,40.1,2,41.72,4.00,-4.65,5.01,-13.37,5.35,-13.28,+0.17,-13.23,-4.93,+0.14,+0.53,0.24,-13.23,+0.14,-13.25,+0.12,-13.23,+0.14,+2,1.00,1.00 to 1.00,,15762,10706,0,pass
behind,2,40.1,3,45.00,5.00,-4.87,5.33,-13.45,5.69,-13.47,+0.16,-12.99,-5.18,+0.46,+0.51,0.36,-12.99,+0.46,-12.98,+0.47,-12.99,+0.46,+2,1.00,1.00 to 1.00,,13160,13309,0,pass
behind,2,40.1,0,35.60,6.00,-4.30,4.54,-13.61,4.85,-13.61,+0.05,-13.32,-4.57,+0.29,+0.40,0.21,-13.32,+0.29,-13.31,+0.30,-13.32,+0.29,+2,1.00,1.00 to 1.00,,10600,15868,0,pass
behind,2,40.1,1,38.59,7.00,-4.46,4.75,-13.63,5.07,-13.56,+0.12,-13.15,-4.74,+0.48,+0.52,0.27,-13.15,+0.48,-13.15,+0.48,-13.15,+0.48,+2,1.00,1.00 to 1.00,,7985,18483,0,pass
behind,2,40.1,2,41.72,8.00,-4.64,5.00,-13.65,5.35,-13.59,+0.17,-13.48,-4.93,+0.17,+0.37,0.31,-13.48,+0.17,-13.48,+0.17,-13.48,+0.17,+2,1.00,1.00 to 1.00,,5376,21093,0,pass
behind,2,40.1,3,45.00,9.00,-4.86,5.32,-13.67,5.69,-13.65,+0.04,-13.11,-5.18,+0.56,+0.59,0.29,-13.11,+0.56,-13.12,+0.55,-13.11,+0.56,+2,1.00,1.00 to 1.00,,2773,23696,0,pass
behind,2,40.1,0,35.60,10.00,-4.29,4.54,-13.74,4.85,-13.67,+0.24,-13.63,-4.57,+0.11,+0.50,0.27,-13.63,+0.11,-13.61,+0.13,-13.63,+0.11,+2,1.00,1.00 to 1.00,,213,26256,0,pass
