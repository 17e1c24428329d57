State read against a write-back
===============================

A state table read waited only for a cycle without a sample read on port A.
Behind a train of samples it could therefore fall on the edge of a sample's
port B write-back of the same word, where the macro's read data is
undefined. The bench SRAM model returns the inverted word in that case.

The bench run ``test=state_read`` (seed 12) reads a state word while a
sample of the same strip and cell is in flight, held behind a train of 1 to
10 samples, which moves the read in single cycles from five edges before the
write-back to four after it, from five start offsets. Every read must return
the word before or after the sample. On the RTL of the freeze (c4d8c8a) the
run failed six times, each at the sixth sample of the train, where the read
meets the write-back::

    ERROR 125508.4 ns edge 14811: state read of lane 0 entry 225 behind 6 samples from start 4 gave 0x00007aaa, not the word before (0x8555) or after (0xfe16) the sample
    BENCH FAIL test=state_read: 6 errors

A state read now waits also for a cycle without a port B write-back
(c1cf121), and the interface gives the outcome: the read returns the word
before or after the write-back. With that change all twelve bench runs pass
(``signoff run signoff/kinglet_cal.toml --only lock,design,bench``). The
change also holds a state read behind a whole train of samples, so under
sustained traffic it needs a cycle free on both ports.
