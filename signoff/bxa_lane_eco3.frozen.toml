# Frozen exceptions of bxa_lane_eco3, written by eco/eco2_frozen.py from
# the ECO's change report. Rewrite it with make eco3-frozen after the ECO changes.
[frozen]
except = []
