[[coverage.exclude]]
module = "prml_packer"
text = ["if (block_cycle == 6'd63)"]
reason = "blocks complete exactly 64 cycles apart while detection runs, and a stop clears the counter, so block_cycle is 63 only in the cycle in which the next block completes, and that branch takes priority"
