# Coverage exclusions for the bench, each with the reason the bench cannot reach the item

[[coverage.exclude]]
module = "lane_fifo"
text = ["(drop_count == 32'hFFFF_FFFF) ? drop_count"]
reason = "The loss count of one overflow saturates only after 2^32 dropped words, which is 13.8 s of a lane at full rate and far beyond any bench run."

[[coverage.exclude]]
module = "lane_fifo"
text = ["end else if (wr_idle_core) begin"]
reason = "The write side idles only in answer to rd_active going low, which only a core reset causes, and that reset clears running first. The branch guards against a write side that is seen idle out of turn, which a zero-delay simulation never shows."

[[coverage.exclude]]
module = "lane_fifo"
text = ["if (fetch_bad) begin"]
reason = "Parity is generated from the word as it is written, so only a fault in the register file reads back bad parity. The bench drives the ports only and cannot plant such a fault."

[[coverage.exclude]]
module = "resequencer"
text = ["lost_sum[24] ? 24'hFFFFFF"]
reason = "The pending loss count saturates only when more than 2^24 numbers wait to be counted into ML_LOST. A jump adds at most 2^23 and the count drains one a cycle, so two near-maximal jumps within 10 ms would be needed."
