# Frozen exceptions of bxa_top_eco1, written by eco/eco1_frozen.py from
# the ECO's change report. Rewrite it with make eco1-frozen after the ECO changes.
[frozen]
reason = """10 named start cells: gates left dead once the changed registers took their new cones"""
except = [
  # gates left dead once the changed registers took their new cones
  "_21419_",
  "_21422_",
  "_21429_",
  "_21430_",
  "_21447_",
  "_21454_",
  "_21473_",
  "rebuffer6750",
  "rebuffer7937",
  "rebuffer9572",
]
