Mutant draws of the top-level testbench
=======================================

Runs: ``signoff run signoff/vervain_itm.toml --only bench,mutants`` with the default draw,
first at 9f3642d and again at bb5515b and in CI at 1bf3a96; once with ``--seed 2`` at bb5515b.

The first draw passed the bar over all modules (27 of 30, bar 26) and missed the control
bar (12 of 20, bar 14). The testbench was then given directed checks for the survivors it
could reach, one commit each:

====================================================== =========== ====================================
Survivor                                               Caught by   Check added
====================================================== =========== ====================================
slice 1 QUEUE_INDEX bit 1 inverted                     9e1bcc6     reset value, then 0x55 and 0x2a
slice 0 queue head view frozen (read_was_grant at 1)   f3b943c     two one-cell queues, head = tail
slice 0 queue 61, 'more' inverted in empty_after_grant 0079793     16-cell trains to every queue
slice 1 QUEUE_LENGTH bit 7 stuck at 0                  bb5515b     queues filled past 128 cells
====================================================== =========== ====================================

The default draw now catches 29 of 30 and 18 of 20. The three survivors change nothing at
the ports or registers, and each was run through all twelve bench runs to confirm it:

* slice 3, ``result_full`` reset to 1 in the select. The round-robin pointer moves only on a
  taken grant, and the first grant comes a cycle after ``result_valid`` has loaded a real
  result, so the reset value is never read.
* slice 2, the chip enable of one cell SRAM stuck on. The extra reads land in data that
  nobody uses, and the writes that the stuck enable lets through carry data the cell
  already holds or go to a free cell.
* plane 7's ``link_enable`` stuck on. The link's next-beat value is zero whenever no beat is
  being sent, so the register it gates loads the same value either way.

With ``--seed 2`` the draw passes both bars (26 of 30 with one proved equal, 17 of 20). Its
seven survivors have not been worked on yet: a slice PADS_OUT decode bit, the distributor's
promise release offset, bit 20 of CORE_RESETS, a free-list push data bit, the fetch load
condition on ``frame_phase[0]``, ``arvalid`` stuck at 1 in the AXI read handshake, and
``enq_pending`` stuck at 1 in slice 1.

The partition configurations first ran the workload alone, so the slice's own draw caught
only 18 of 30 and 8 of 20. With all twelve runs (79f6752) it catches 26 of 30 and 18 of 20. Its survivors (a select
length bit, one cell-buffer write data bit, a CELLS_OUT address bit, a round-robin pointer
bit, the link SRAM's test-mode gate and a frame-start phase term) are next work.
