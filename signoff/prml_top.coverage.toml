[[coverage.exclude]]
module = "prml_packer"
text = ["if (block_cycle == 6'd63)"]
reason = "blocks complete exactly 64 cycles apart while detection runs, and a stop clears the counter, so block_cycle is 63 only in the cycle in which the next block completes, and that branch takes priority"

[[coverage.exclude]]
module = "prml_memory_bist"
text = ["if (check[1] && (table_data != {32{expected[1]}}"]
reason = "the compare fails only when a memory returns other data than the March test wrote; the kit's memory models hold what was written, and while BIST runs the wrappers mask the functional ports and the pipelines are held in reset"

[[coverage.exclude]]
module = "prml_mbist"
text = ["if (checking[2] && ((read_data0 != {32{expect_ones[2]}})"]
reason = "the compare fails only when a deskew buffer returns other data than the March test wrote; the kit's memory models hold what was written, and while BIST runs the link FIFOs and deskew pointers are held in reset, so no functional write reaches the buffers"

[[coverage.exclude]]
module = "prml_registers"
text = ["link_losses <= link_losses_sum[16]"]
reason = "at the top no decision word is ever lost: each deskew buffer takes a word in every cycle from its two link FIFOs, which together receive twelve words in 64 cycles, so every credit returns within a few cycles and a partition's eight-word queue never fills; LINK_LOSS_COUNT stays 0 and cannot saturate"
