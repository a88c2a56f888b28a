# Coverage exclusions of the slice, with the reason each is unreachable

[[coverage.exclude]]
module = "l2_march"
text = ["if (outstanding == '0) begin"]
reason = "the engine never waits in FINISH: it gets there after the reinitialization, at least 8 grants one every second cycle after the last March read, and a read's result returns 4 cycles after its grant, so none is outstanding"

[[coverage.exclude]]
module = "l2_slice_pipeline"
text = ["if (writeback_conflict) begin"]
reason = "with LINE_BUFFERS at 2 an install issues only while the one other buffer is free for its victim, so no other buffer can hold its line in a write-back state at its compare; remove this entry with more buffers"
