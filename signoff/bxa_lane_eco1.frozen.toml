# Frozen exceptions of bxa_lane_eco1, written by eco/eco1_frozen.py from
# the ECO's change report. Rewrite it with make eco1-frozen after the ECO changes.
[frozen]
reason = """eco1_*: cells and nets that ECO 1 adds (cone gates, repair and leaf buffers, fill); u_regs.tot_min[*: the new TOT_MIN register; u_regs.low_tot_step[*: the new LOW_TOT event step; u_regs.g_counter[14].*: the new LOW_TOT counter; 169 named start cells: gates left dead once the changed registers took their new cones; 169 named start cells: buffers that repair left on paths with setup slack, taken out to recover area"""
except = [
  "eco1_*",
  "u_regs.tot_min[*",
  "u_regs.low_tot_step[*",
  "u_regs.g_counter[14].*",
  # gates left dead once the changed registers took their new cones
  "_25734_",
  "_25735_",
  "_25742_",
  "_25745_",
  "_25748_",
  "_25749_",
  "_25766_",
  "_25773_",
  "_25777_",
  "_25877_",
  "_25878_",
  "_25886_",
  "_25887_",
  "_25888_",
  "_25889_",
  "_25893_",
  "_25894_",
  "_25899_",
  "_25900_",
  "_25901_",
  "_25905_",
  "_25908_",
  "_25911_",
  "_25912_",
  "_25917_",
  "_25918_",
  "_25919_",
  "_25922_",
  "_25923_",
  "_25927_",
  "_25928_",
  "_25929_",
  "_25930_",
  "_25931_",
  "_25941_",
  "_25942_",
  "_25943_",
  "_25944_",
  "_25946_",
  "_25947_",
  "_25948_",
  "_25949_",
  "_25955_",
  "_25956_",
  "_25958_",
  "_25959_",
  "_25963_",
  "_25964_",
  "_25965_",
  "_25966_",
  "_25970_",
  "_25971_",
  "_25973_",
  "_25974_",
  "_25976_",
  "_25978_",
  "_25979_",
  "_25980_",
  "_25981_",
  "_25985_",
  "_25986_",
  "_25987_",
  "_25988_",
  "_25990_",
  "_25991_",
  "_25992_",
  "_25993_",
  "_25999_",
  "_26000_",
  "_26001_",
  "_26002_",
  "_26004_",
  "_26005_",
  "_26006_",
  "_26007_",
  "_26011_",
  "_26012_",
  "_26013_",
  "_26014_",
  "_26016_",
  "_26017_",
  "_26018_",
  "_26019_",
  "_26023_",
  "_26024_",
  "_26026_",
  "_26028_",
  "_26029_",
  "_26030_",
  "_26031_",
  "_26035_",
  "_26036_",
  "_26037_",
  "_26039_",
  "_26040_",
  "_26041_",
  "_26042_",
  "_26046_",
  "_26047_",
  "_26048_",
  "_26050_",
  "_26051_",
  "_26052_",
  "_26053_",
  "_26057_",
  "_26058_",
  "_26059_",
  "_26061_",
  "_26062_",
  "_26063_",
  "_26064_",
  "_26068_",
  "_26069_",
  "_26070_",
  "_26072_",
  "_26073_",
  "_26074_",
  "_26075_",
  "_26079_",
  "_26080_",
  "_26081_",
  "_26083_",
  "_26084_",
  "_26085_",
  "_26086_",
  "_26090_",
  "_26091_",
  "_26092_",
  "_29516_",
  "_29517_",
  "_29518_",
  "_29519_",
  "_29520_",
  "_29521_",
  "_29522_",
  "_29523_",
  "_29524_",
  "_29525_",
  "_29526_",
  "_29527_",
  "_43321_",
  "_43322_",
  "_43323_",
  "_43324_",
  "_45324_",
  "_45325_",
  "_45326_",
  "_45329_",
  "_45330_",
  "_45331_",
  "_45341_",
  "_45342_",
  "_45345_",
  "_45355_",
  "_45356_",
  "fanout126",
  "fanout3033",
  "fanout3886",
  "rebuffer5543",
  "rebuffer5544",
  "rebuffer5685",
  "rebuffer5689",
  "rebuffer5690",
  "rebuffer5691",
  "rebuffer5692",
  "rebuffer5693",
  "rebuffer5694",
  "rebuffer5826",
  "rebuffer5835",
  # buffers that repair left on paths with setup slack, taken out to recover area
  "load_slew1362",
  "load_slew1363",
  "load_slew1364",
  "load_slew1366",
  "load_slew1477",
  "load_slew2130",
  "load_slew2131",
  "load_slew2248",
  "load_slew2341",
  "load_slew2350",
  "load_slew2374",
  "load_slew2382",
  "load_slew2941",
  "load_slew2865",
  "fanout3004",
  "load_slew2874",
  "load_slew2937",
  "load_slew2846",
  "load_slew2814",
  "load_slew2838",
  "load_slew2912",
  "load_slew2822",
  "load_slew2818",
  "load_slew2830",
  "fanout2585",
  "load_slew2908",
  "load_slew2834",
  "rebuffer959",
  "rebuffer1389",
  "fanout3643",
  "rebuffer1384",
  "fanout3717",
  "hold1448",
  "hold751",
  "fanout72",
  "rebuffer1388",
  "hold733",
  "hold821",
  "hold1463",
  "hold813",
  "hold1464",
  "hold780",
  "fanout3846",
  "hold1460",
  "hold748",
  "hold750",
  "hold1461",
  "hold1462",
  "hold749",
  "rebuffer5268",
  "rebuffer182",
  "rebuffer75",
  "fanout3181",
  "rebuffer987",
  "rebuffer6521",
  "rebuffer472",
  "hold825",
  "fanout129",
  "fanout2645",
  "hold824",
  "hold737",
  "hold819",
  "hold738",
  "hold820",
  "hold823",
  "hold711",
  "hold792",
  "fanout27",
  "hold716",
  "hold798",
  "hold730",
  "hold809",
  "fanout2695",
  "fanout4115",
  "fanout21",
  "fanout2686",
  "rebuffer204",
  "hold739",
  "hold822",
  "fanout2727",
  "rebuffer1030",
  "hold729",
  "hold812",
  "hold728",
  "hold806",
  "hold736",
  "hold816",
  "hold696",
  "hold776",
  "hold731",
  "hold815",
  "hold678",
  "hold762",
  "fanout17",
  "hold735",
  "hold818",
  "rebuffer1414",
  "hold708",
  "hold793",
  "hold719",
  "hold808",
  "fanout152",
  "hold707",
  "hold790",
  "fanout4075",
  "fanout11",
  "rebuffer201",
  "rebuffer956",
  "fanout2547",
  "hold734",
  "hold817",
  "fanout149",
  "hold726",
  "hold800",
  "hold717",
  "hold797",
  "fanout145",
  "hold720",
  "hold807",
  "rebuffer342",
  "fanout24",
  "hold732",
  "hold804",
  "hold715",
  "hold801",
  "hold714",
  "hold795",
  "hold712",
  "hold796",
  "hold703",
  "hold784",
  "fanout2471",
  "fanout127",
  "rebuffer192",
  "hold699",
  "hold782",
  "rebuffer1415",
  "fanout136",
  "fanout139",
  "rebuffer191",
  "fanout20",
  "fanout22",
  "fanout19",
  "rebuffer5230",
  "fanout18",
  "rebuffer6210",
  "hold700",
  "hold777",
  "rebuffer284",
  "fanout74",
  "rebuffer1146",
  "rebuffer1391",
  "rebuffer205",
  "rebuffer962",
  "rebuffer988",
  "rebuffer541",
  "fanout2537",
  "fanout10",
  "hold713",
  "hold794",
  "fanout23",
  "fanout103",
  "rebuffer995",
  "rebuffer1383",
  "fanout3622",
  "fanout2560",
  "hold802",
  "hold725",
  "fanout4276",
]
