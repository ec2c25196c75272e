run,date,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
001,2026-12-22,bxa_lane,detail_place,-1.019,-187.686,-0.422,0.0984,,1302948
002,2026-12-22,bxa_lane,detail_place,-1.206,-607.309,-0.502,0.0990,,1407762
003,2026-12-22,bxa_lane,detail_place,-0.383,-24.590,-0.468,0.0990,,1403415
004,2026-12-22,bxa_lane,detail_place,-0.117,-2.162,-0.413,0.0990,,1397346
005,2026-12-22,bxa_top,detail_place,-11.385,-988.558,-0.591,0.0986,,856831
006,2026-12-22,bxa_top,detail_place,0.167,0.000,-0.437,0.0992,,905304
007,2026-12-22,bxa_lane,detail_place,-0.144,-8.001,-0.441,,,
008,2026-12-22,bxa_lane,detail_place,0.057,0.000,-0.453,0.0992,,1403368
009,2026-12-22,bxa_lane,detail_place,0.058,0.000,-0.450,0.0991,,917580
010,2026-12-22,bxa_lane,synth,,,,,,807511
011,2026-12-22,bxa_lane,detail_place,-0.037,-0.872,-0.027,0.0997,,921833
012,2026-12-22,bxa_top,detail_place,0.055,0.000,-0.014,,,
013,2026-12-22,bxa_lane,formal,,,,,,
014,2026-12-22,bxa_lane,detail_place,0.054,0.000,-0.406,,,
014,2026-12-22,bxa_top,detail_place,0.055,0.000,-0.016,,,
015,2026-12-22,bxa_top,mutants,,,,,,
016,2026-12-22,bxa_top,detail_place,0.055,0.000,-0.016,,,
017,2026-12-22,bxa_lane,detail_place,-0.036,-0.846,-0.541,,,
017,2026-12-22,bxa_top,detail_place,0.038,0.000,-0.058,,,
018,2026-12-22,bxa_top,mutants,,,,,,
019,2026-12-22,bxa_lane,final,-0.016,-0.050,-0.046,0,0,
020,2026-12-22,bxa_top,mutants,,,,,,
020,2026-12-22,bxa_lane,mutants,,,,,,
020,2026-12-22,bxa_lane,gatesim,,,,,,
021,2026-12-22,bxa_lane,final,0.024,0.000,0.101,0,0,616214
021,2026-12-22,bxa_top,final,0.064,0.000,0.083,0,0,
022,2026-12-22,bxa_lane,signoff,0.024,0.000,0.101,0,0,616214
022,2026-12-22,bxa_top,signoff,0.066,0.000,0.096,0,0,578550
023,2026-12-22,bxa_lane,mutants,,,,,,
023,2026-12-22,bxa_top,mutants,,,,,,
024,2026-12-22,bxa_top,bench,,,,,,
024,2026-12-22,bxa_lane,bench,,,,,,
025,2026-12-22,bxa_lane,electrical,,,,,,
025,2026-12-22,bxa_top,place_timing,-1.353,,,,,
025,2026-12-22,bxa_top,place_timing,0.163,0.000,,,,
025,2026-12-22,bxa_lane,slack,0.025,0.000,0.103,,,1563831
025,2026-12-22,bxa_top,slack,-0.021,,,,,
025,2026-12-22,bxa_top,slack,0.044,0.000,0.109,,,8003681
025,2026-12-22,bxa_top,slack,0.106,0.000,0.112,,,8003681
025,2026-12-22,bxa_top,global_route,-8.100,-4227.984,0.061,,,8003681
026,2026-12-22,bxa_lane,signoff,0.025,0.000,0.103,,,1563831
026,2026-12-22,bxa_top,signoff,0.044,0.000,0.109,,,8003681
027,2026-12-23,bxa_top,slack,0.085,0.000,0.114,,,8003681
027,2026-12-23,bxa_top,mutants,,,,,,
027,2026-12-23,bxa_top,eco,-0.313,-3.765,0.137,,,8003681
028,2026-12-23,bxa_lane,signoff,0.025,0.000,0.103,,,1563831
028,2026-12-23,bxa_top,signoff,0.085,0.000,0.114,,1,8003681
029,2026-12-23,bxa_lane,signoff,0.025,0.000,0.103,,0,1563831
029,2026-12-23,bxa_top,signoff,0.085,0.000,0.114,,0,8003681
030,2026-12-23,bxa_lane,eco,0.031,0.000,0.104,,,1563831
030,2026-12-23,bxa_top,slack,0.082,0.000,0.118,,,8003681
030,2026-12-23,bxa_top,slack,0.108,0.000,0.105,,,8003681
030,2026-12-23,bxa_lane,signoff,0.025,0.000,0.103,,0,1563831
030,2026-12-23,bxa_top,signoff,0.108,0.000,0.105,,0,8003681
031,2026-12-23,bxa_lane,eco1,0.085,0.000,0.105,,0,1563831
031,2026-12-24,bxa_top,eco1,0.101,0.000,0.114,,0,8003681
032,2026-12-24,bxa_lane,bench,,,,,,
032,2026-12-24,bxa_top,bench,,,,,,
033,2026-12-25,bxa_lane,eco2,0.046,0.000,0.108,,0,1563831
033,2026-12-25,bxa_lane,signoff,0.059,0.000,0.104,,0,1563831
033,2026-12-25,bxa_top,eco2,,,,2%,,8003681
033,2026-12-25,bxa_top,final,-0.593,-123.655,0.117,,0,8083762
033,2026-12-25,bxa_top,final,0.048,0.000,0.097,,0,8083762
033,2026-12-25,bxa_top,final,-0.272,-19.505,0.095,,0,8057039
033,2026-12-25,bxa_top,final,0.058,0.000,0.131,,0,8057039
033,2026-12-25,bxa_top,slack,0.066,0.000,0.124,,,8057039
034,2026-12-25,bxa_lane,slack,0.059,0.000,0.104,,,1563831
034,2026-12-25,bxa_top,slack,0.066,0.000,0.124,,,8057039
035,2026-12-25,bxa_top,finish,0.060,0.000,0.127,,0,8057039
035,2026-12-25,bxa_top,slack,0.074,0.000,0.119,,,8057039
036,2026-12-26,bxa_lane,eco3,-0.042,-0.108,0.106,,0,1563831
036,2026-12-26,bxa_lane,final,0.026,0.000,0.097,,0,1563831
036,2026-12-26,bxa_top,finish,0.065,0.000,0.125,,0,8057039
037,2026-12-26,bxa_lane,slack,0.071,0.000,0.094,,,1563831
037,2026-12-26,bxa_top,slack,0.075,0.000,0.117,,,8057039
038,2026-12-26,bxa_lane,slack,0.071,0.000,0.094,,,1563831
038,2026-12-26,bxa_top,slack,0.075,0.000,0.117,,,8057039
