# Cell choices

# Keep synthesis and repair off cells that the flow places itself or must not use: scan flops
# (swapped in after the floorplan), latches, three-state drivers, delay and antenna cells, fill and
# the clock gates. sg13g2_dfrbp_2 is barred as in the kit's own flow set-up.
set dont_use_cells {
  sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_sdfbbp_*
  sg13g2_dlhq_* sg13g2_dlhr_* sg13g2_dlhrq_* sg13g2_dllr_* sg13g2_dllrq_*
  sg13g2_ebufn_* sg13g2_einvn_*
  sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2
  sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}

# Delay cells are left to hold repair
set synthesis_only_dont_use {sg13g2_dlygate4sd*}

# Scan twins of the plain flops
set scan_twins {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
