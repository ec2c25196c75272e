# Coverage exclusions, each with its reason

# Lane access refused while it waits
[[coverage.exclude]]
module = "bxa_reg_decode"
text = ["assign refuse_lane = lane_refused ? active_lane : lane_index;", "if (lane_refused) begin"]
reason = "A lane enters core reset only after a LANE_RESET write, and its registered in-reset flag reaches the decode in the first cycle in which the next access can start, so every access to that lane is refused at its start and none is waiting when the lane enters reset."

[[coverage.exclude]]
module = "bxa_lane_regs"
text = ["if (hold) begin"]
reason = "The top forwards no access to a lane that is entering core reset (see the bxa_reg_decode exclusion), so the back-end hold never rises while a calibration access is in flight."

# Event queue write buffer never full
[[coverage.exclude]]
module = "bxa_event_queue"
text = ["if (write_ready) begin"]
reason = "The assembly engine pushes two words only with a closing event's last hit word and header, and every event has a cycle without a push after the previous close (the first take of lanes 1 to 3 can never complete a word on its own), so the four-word buffer holds at most two words and write_ready stays high."
