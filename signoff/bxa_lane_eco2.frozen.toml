# Frozen exceptions of bxa_lane_eco2, written by eco/eco2_frozen.py from
# the ECO's change report. Rewrite it with make eco2-frozen after the ECO changes.
[frozen]
reason = """eco2_clock_leaf_*: leaf buffers that ECO 2 adds for its new registers; 4 named cells: registers that ECO 2's patch adds, new sinks of the clock tree; 51 named start cells: gates left dead once the changed registers took their new cones; 42 named start cells: buffers that repair left on paths with setup slack, taken out to recover area"""
except = [
  "eco2_clock_leaf_*",
  # registers that ECO 2's patch adds, new sinks of the clock tree
  "u_front.u_elastic_buffer.u_read.word_break$_DFF_PP0_",
  "u_front.u_elastic_buffer.u_write.lock_lost$_DFF_PP1_",
  "u_front.u_frame_aligner.break_seen$_DFF_PP0_",
  "u_front.u_frame_aligner.resume$_DFFE_PP0P_",
  # gates left dead once the changed registers took their new cones
  "_25975_",
  "_30745_",
  "_30746_",
  "_30747_",
  "_30748_",
  "_30749_",
  "_30750_",
  "_30751_",
  "_30752_",
  "_30753_",
  "_30754_",
  "_30755_",
  "_30756_",
  "_33427_",
  "_33428_",
  "_33576_",
  "_33577_",
  "_33734_",
  "_33735_",
  "_33881_",
  "_33882_",
  "_34034_",
  "_34035_",
  "_34188_",
  "_34189_",
  "_34342_",
  "_34343_",
  "_34494_",
  "_34495_",
  "_43317_",
  "_43318_",
  "_43319_",
  "_43320_",
  "_45175_",
  "_45223_",
  "eco1_g1",
  "eco1_g10",
  "eco1_g11",
  "eco1_g12",
  "eco1_g13",
  "eco1_g14",
  "eco1_g15",
  "eco1_g16",
  "eco1_g2",
  "eco1_g3",
  "eco1_g4",
  "eco1_g6",
  "eco1_g7",
  "eco1_g8",
  "eco1_g9",
  "fanout2943",
  # buffers that repair left on paths with setup slack, taken out to recover area
  "load_slew2939",
  "hold721",
  "hold810",
  "hold718",
  "hold799",
  "hold724",
  "hold814",
  "hold677",
  "hold759",
  "fanout4189",
  "fanout2725",
  "hold706",
  "hold789",
  "rebuffer503",
  "fanout30",
  "fanout2467",
  "hold688",
  "hold763",
  "hold683",
  "hold761",
  "hold709",
  "hold787",
  "hold687",
  "hold764",
  "hold698",
  "hold771",
  "hold694",
  "hold774",
  "fanout160",
  "fanout2492",
  "fanout144",
  "hold689",
  "hold770",
  "hold723",
  "hold803",
  "hold681",
  "hold765",
  "fanout12",
  "hold727",
  "hold811",
  "rebuffer1020",
  "fanout4030",
]
