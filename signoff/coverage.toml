# Coverage exclusions, each with its reason

# Calibration access cut by a core reset
[[coverage.exclude]]
module = "bxa_lane_regs"
text = ["if (hold) begin"]
reason = "A lane enters core reset only after a LANE_RESET write at the top, and its in-reset flag reaches the top's decode in the first cycle in which the next access can start. The top refuses that access at its start, so no calibration access is in flight in the lane when the back-end hold rises."
